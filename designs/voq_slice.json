{
  "top": "voq_slice",
  "files": [
    "rtl/common/voq_sram_2p.sv",
    "rtl/common/voq_clock_gate.sv",
    "rtl/common/voq_sync.sv",
    "rtl/slice/voq_fifo.sv",
    "rtl/slice/voq_request_buffer.sv",
    "rtl/slice/voq_linker.sv",
    "rtl/slice/voq_dequeue.sv",
    "rtl/slice/voq_walker.sv",
    "rtl/slice/voq_flush_list.sv",
    "rtl/slice/voq_scanner.sv",
    "rtl/slice/voq_credit.sv",
    "rtl/slice/voq_queue_state.sv",
    "rtl/slice/voq_table_init.sv",
    "rtl/slice/voq_table_ports.sv",
    "rtl/slice/voq_bank_arbiter.sv",
    "rtl/slice/voq_drop_path.sv",
    "rtl/slice/voq_slice_regs.sv",
    "rtl/slice/voq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "voq_tb",
    "files": [
      "rtl/top/voq_reset_sync.sv",
      "rtl/top/voq_reset_pipe.sv",
      "rtl/top/voq_cell_bus.sv",
      "rtl/top/voq_steer.sv",
      "rtl/top/voq_port_order.sv",
      "rtl/top/voq_desc_merge.sv",
      "rtl/top/voq_credit_fanout.sv",
      "rtl/top/voq_return_buffer.sv",
      "rtl/top/voq_return_merge.sv",
      "rtl/top/voq_drop_merge.sv",
      "rtl/top/voq_time_base.sv",
      "rtl/top/voq_top_regs.sv",
      "rtl/top/voq_reg_bus.sv",
      "rtl/top/voq_ring_node.sv",
      "rtl/top/voq_top.sv",
      "tb/voq_ref_model.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=stress",
      "+test=ring",
      "+test=errors",
      "+test=directed_a",
      "+test=directed_b",
      "+test=directed_c",
      "+test=scan_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/voq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voq_slice/config.mk",
    "sdc": [
      "constraints/voq_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
