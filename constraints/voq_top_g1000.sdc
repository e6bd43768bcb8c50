# THE 1000 MHZ GRADE OF THE TOP
# The grade's clock period, then the 900 MHz top's constraints, which leave their budgets on clk to
# this file. Each budget keeps the share of the period that the specification gives it at 900 MHz
# (x 0.9, to 5 ps), the ports that the specification leaves open taking their interface's figure as at
# 900 MHz. The register ring and the scan ports keep the 900 MHz figures, which the 900 MHz file sets.
set voq_clk_period 1000.0
set grade_budgets 1
source [file join [file dirname [info script]] voq_top.sdc]

# Cell bus, west in and east out
input_budget $outside 540 [get_ports {cell_in[*]}]
output_budget $outside 540 [get_ports {cell_out[*]}]

# Chunk link and dequeue, west; link_ready takes the link's figure
input_budget $outside 360 [get_ports {link_valid link_data[*]}]
output_budget $outside 360 [get_ports link_ready]
input_budget $outside 405 [get_ports {deq_req_valid deq_req_queue[*] deq_desc_ready}]
output_budget $outside 405 [get_ports {deq_req_ready deq_desc_valid deq_desc_data[*]}]

# Credits and chunk returns, east; ret_credit takes the returns' figure
input_budget $outside 450 [get_ports {credit_valid credit_data[*]}]
output_budget $outside 495 [get_ports {ret_valid[*] ret_chunk[*]}]
input_budget $outside 495 [get_ports {ret_credit[*]}]

# Drop report, south; drop_ready takes the report's figure
output_budget $outside 360 [get_ports {drop_valid drop_data[*]}]
input_budget $outside 360 [get_ports drop_ready]
