rtl/models/fakeregfile_128x64.sv
rtl/common/voq_sram_2p.sv
rtl/common/voq_clock_gate.sv
rtl/common/voq_sync.sv
rtl/slice/voq_fifo.sv
rtl/slice/voq_request_buffer.sv
rtl/slice/voq_linker.sv
rtl/slice/voq_dequeue.sv
rtl/slice/voq_walker.sv
rtl/slice/voq_flush_list.sv
rtl/slice/voq_scanner.sv
rtl/slice/voq_credit.sv
rtl/slice/voq_queue_state.sv
rtl/slice/voq_table_init.sv
rtl/slice/voq_table_ports.sv
rtl/slice/voq_bank_arbiter.sv
rtl/slice/voq_drop_path.sv
rtl/slice/voq_slice_regs.sv
rtl/slice/voq_slice.sv
