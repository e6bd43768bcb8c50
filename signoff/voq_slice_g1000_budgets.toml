# THE 1000 MHZ GRADE: CONSTRAINTS AND PORT BUDGETS OF THE SLICE
[[mode]]
name = "func"
sdc = ["constraints/voq_slice_g1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice_g1000.sdc"]

# PORT BUDGETS
# The grade's own, as its constraints give them: the top side of each group on the grade's routed top
# of run G11 (release 2.0), plus 60 ps, rounded up to 10 ps. The same figures serve the shift mode,
# where they are far inside the 10 ns period.
[[timing.port]]
name = ["link_valid", "link_data*", "deq_valid", "deq_queue*"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["link_ready", "deq_ready"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["desc_valid"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["desc_data*"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["desc_ready"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["reg_ack"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["time_now*", "time_load"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.220]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.210]

[[timing.port]]
name = ["init_done"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.650]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.690]

[[timing.port]]
name = ["credit_valid", "credit_queue*"]
input_ns = [0.0, 0.220]

[[timing.port]]
name = ["ret_valid", "ret_chunk*"]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["ret_ready"]
input_ns = [0.0, 0.180]

[[timing.port]]
name = ["drop_valid"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = ["drop_data*"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["drop_ready"]
input_ns = [0.0, 0.330]
