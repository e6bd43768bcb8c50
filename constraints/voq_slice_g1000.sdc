# THE 1000 MHZ GRADE OF THE SLICE
# The grade's clock period, then the 900 MHz slice's constraints, which leave their port budgets to
# this file. The grade's budgets are its own: the time that the grade's routed top takes on its side
# of each slice pin, group by group, as the 900 MHz slice's are, and the same figures stand in the
# grade's sign-off configuration.
set voq_clk_period 1000.0
set grade_budgets 1
source [file join [file dirname [info script]] voq_slice.sdc]

# PORT BUDGETS
# Each figure is the top side of its group on the grade's routed top of run G11 (release 2.0), plus
# 60 ps, rounded up to 10 ps, as at 900 MHz. The top rebuilt on a slice of these figures keeps 40 ps of
# each only with the top's port budget guard (top_port_guard.tcl): without it the top's side of
# reg_rdata grew by 47 ps (run G14), with it every group keeps 72.8 ps or more (run G17; Port
# budgets in the grade's engineering notes).

# Link and dequeue, west group
input_budget $outside 630 [get_ports {link_valid link_data[*] deq_valid deq_queue[*]}]
output_budget $outside 670 [get_ports {link_ready deq_ready}]
output_budget $outside 670 [get_ports desc_valid]
output_budget $outside 600 [get_ports {desc_data[*]}]
input_budget $outside 400 [get_ports desc_ready]

# Register bus, time base, reset and test, middle group
input_budget $outside 450 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
output_budget $outside 590 [get_ports reg_ack]
output_budget $outside 480 [get_ports {reg_rdata[*]}]
input_budget $outside 250 [get_ports {time_now[*] time_load}]
input_budget $outside 220 [get_ports rst_n]
# The top ties slice_id, so it takes no time there; the figure is the group's with rst_n of run G4,
# which leaves the slice_id to desc_data feedthrough of two buffers and a gate room in the period
input_budget $outside 210 [get_ports {slice_id[*]}]
output_budget $outside 490 [get_ports init_done]
input_budget $outside 650 [get_ports {scan_en scan_in[*]}]
output_budget $outside 690 [get_ports {scan_out[*]}]

# Credits, returns and drop reports, east group
input_budget $outside 220 [get_ports {credit_valid credit_queue[*]}]
output_budget $outside 330 [get_ports {ret_valid ret_chunk[*]}]
input_budget $outside 180 [get_ports ret_ready]
output_budget $outside 640 [get_ports drop_valid]
output_budget $outside 600 [get_ports {drop_data[*]}]
input_budget $outside 330 [get_ports drop_ready]
