# THE 1000 MHZ GRADE: CONSTRAINTS AND OPEN PORT BUDGETS OF THE TOP
[[mode]]
name = "func"
sdc = ["constraints/voq_top_g1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voq_top_g1000.sdc"]

# PORT BUDGETS
# Ports for which the specification gives no figure take their interface's, as the constraints do:
# the grade's figures, at 0.9 of the 900 MHz ones.
[[timing.port]]
name = ["link_ready"]
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["ret_credit*"]
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = ["drop_ready"]
modes = ["func"]
input_ns = [0.0, 0.360]
