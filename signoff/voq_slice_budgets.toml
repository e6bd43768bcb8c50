# THE 900 MHZ SLICE: CONSTRAINTS AND PORT BUDGETS
[[mode]]
name = "func"
sdc = ["constraints/voq_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_slice.sdc"]

# PORT BUDGETS
# The slice's budgets are the time that the top takes on its side of each pin, as the constraints
# give them, group by group; the same figures serve the shift mode, where they are far inside the
# 10 ns period.
[[timing.port]]
name = ["link_valid", "link_data*", "deq_valid", "deq_queue*"]
input_ns = [0.0, 0.770]

[[timing.port]]
name = ["link_ready", "deq_ready"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["desc_valid"]
output_ns = [0.0, 0.790]

[[timing.port]]
name = ["desc_data*"]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["desc_ready"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr*", "reg_wdata*"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = ["reg_ack"]
output_ns = [0.0, 0.620]

[[timing.port]]
name = ["reg_rdata*"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["time_now*", "time_load"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = ["rst_n", "slice_id*"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["init_done"]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["scan_en", "scan_in*"]
input_ns = [0.0, 0.710]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["credit_valid", "credit_queue*"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["ret_valid", "ret_chunk*"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ret_ready"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["drop_valid"]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["drop_data*"]
output_ns = [0.0, 0.680]

[[timing.port]]
name = ["drop_ready"]
input_ns = [0.0, 0.460]
