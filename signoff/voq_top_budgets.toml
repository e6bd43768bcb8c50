# THE 900 MHZ TOP: CONSTRAINTS AND OPEN PORT BUDGETS
[[mode]]
name = "func"
sdc = ["constraints/voq_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top.sdc"]

# PORT BUDGETS
# Ports for which the specification gives no figure take their interface's, as the constraints do.
[[timing.port]]
name = ["link_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ret_credit*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["drop_ready"]
modes = ["func"]
input_ns = [0.0, 0.400]
