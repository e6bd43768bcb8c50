rtl/top/voq_reset_sync.sv
rtl/top/voq_reset_pipe.sv
rtl/top/voq_cell_bus.sv
rtl/top/voq_steer.sv
rtl/top/voq_port_order.sv
rtl/top/voq_desc_merge.sv
rtl/top/voq_credit_fanout.sv
rtl/top/voq_return_buffer.sv
rtl/top/voq_return_merge.sv
rtl/top/voq_drop_merge.sv
rtl/top/voq_time_base.sv
rtl/top/voq_top_regs.sv
rtl/top/voq_reg_bus.sv
rtl/top/voq_ring_node.sv
rtl/top/voq_top.sv
