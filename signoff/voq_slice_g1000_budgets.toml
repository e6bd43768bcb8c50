# THE 1000 MHZ GRADE: CONSTRAINTS AND PORT BUDGETS OF THE SLICE
[[mode]]
name = "func"
sdc = ["constraints/voq_slice_g1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_g1000.sdc"]

# PORT BUDGETS
# The grade's own, as its constraints give them: the most top side of each group on the grade's
# routed tops of runs G4 to G6, plus 60 ps, rounded up to 10 ps. The same figures serve the shift mode, where they are far
# inside the 10 ns period.
[[timing.port]]
name = ["link_valid", "link_data*", "deq_valid", "deq_queue*"]
input_ns = [0.0, 0.660]

[[timing.port]]
name = ["link_ready", "deq_ready"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["desc_valid"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["desc_data*"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = ["desc_ready"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_ack"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["time_now*", "time_load"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = ["init_done"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.710]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["credit_valid", "credit_queue*"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = ["ret_valid", "ret_chunk*"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ret_ready"]
input_ns = [0.0, 0.270]

[[timing.port]]
name = ["drop_valid"]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["drop_data*"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["drop_ready"]
input_ns = [0.0, 0.380]
