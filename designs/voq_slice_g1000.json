{
  "top": "voq_slice",
  "files": [
    "build/g1000/rtl/common/voq_sram_2p.sv",
    "build/g1000/rtl/common/voq_clock_gate.sv",
    "build/g1000/rtl/common/voq_sync.sv",
    "build/g1000/rtl/slice/voq_fifo.sv",
    "build/g1000/rtl/slice/voq_request_buffer.sv",
    "build/g1000/rtl/slice/voq_linker.sv",
    "build/g1000/rtl/slice/voq_dequeue.sv",
    "build/g1000/rtl/slice/voq_walker.sv",
    "build/g1000/rtl/slice/voq_flush_list.sv",
    "build/g1000/rtl/slice/voq_scanner.sv",
    "build/g1000/rtl/slice/voq_credit.sv",
    "build/g1000/rtl/slice/voq_queue_state.sv",
    "build/g1000/rtl/slice/voq_table_init.sv",
    "build/g1000/rtl/slice/voq_table_ports.sv",
    "build/g1000/rtl/slice/voq_bank_arbiter.sv",
    "build/g1000/rtl/slice/voq_drop_path.sv",
    "build/g1000/rtl/slice/voq_slice_regs.sv",
    "build/g1000/rtl/slice/voq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/g1000/rtl/top/voq_reset_sync.sv",
      "build/g1000/rtl/top/voq_reset_pipe.sv",
      "build/g1000/rtl/top/voq_cell_bus.sv",
      "build/g1000/rtl/top/voq_steer.sv",
      "build/g1000/rtl/top/voq_port_order.sv",
      "build/g1000/rtl/top/voq_desc_merge.sv",
      "build/g1000/rtl/top/voq_credit_fanout.sv",
      "build/g1000/rtl/top/voq_return_buffer.sv",
      "build/g1000/rtl/top/voq_return_merge.sv",
      "build/g1000/rtl/top/voq_drop_merge.sv",
      "build/g1000/rtl/top/voq_time_base.sv",
      "build/g1000/rtl/top/voq_top_regs.sv",
      "build/g1000/rtl/top/voq_reg_bus.sv",
      "build/g1000/rtl/top/voq_ring_node.sv",
      "build/g1000/rtl/top/voq_top.sv",
      "build/g1000/tb/voq_ref_model.sv",
      "build/g1000/tb/voq_tb.sv"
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
      "+test=scan_window",
      "+test=walk_losses,flush_hold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g1000/tb/voq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/voq_slice_g1000/config.mk",
    "sdc": [
      "constraints/voq_slice_g1000.sdc"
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
