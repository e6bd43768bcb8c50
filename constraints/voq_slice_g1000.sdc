# THE 1000 MHZ GRADE OF THE SLICE
# The grade's clock period, then the 900 MHz slice's constraints, which leave their port budgets to
# this file. The grade's budgets are its own: the time that the grade's routed top takes on its side
# of each slice pin, group by group, as the 900 MHz slice's are, and the same figures stand in the
# grade's sign-off configuration.
set voq_clk_period 1000.0
set grade_budgets 1
source [file join [file dirname [info script]] voq_slice.sdc]

# PORT BUDGETS
# Each figure is the top side of its group on the grade's routed tops, plus 60 ps, rounded up to 10 ps.
# The first figures came from the 900 MHz top of record run R5r. The grade's tops of runs G4, G5 and
# G6, each rebuilt on the slice of the figures before, moved groups by up to 127 ps, so that each
# figure set from the last top alone left others too little. These figures take the most of the
# three tops for each group, and desc_ready, which the top of run G9 left 34.1 ps, is raised by the
# same rule from that top (Port budgets in the grade's engineering notes).

# Link and dequeue, west group
input_budget $outside 660 [get_ports {link_valid link_data[*] deq_valid deq_queue[*]}]
output_budget $outside 670 [get_ports {link_ready deq_ready}]
output_budget $outside 650 [get_ports desc_valid]
output_budget $outside 650 [get_ports {desc_data[*]}]
input_budget $outside 430 [get_ports desc_ready]

# Register bus, time base, reset and test, middle group
input_budget $outside 560 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
output_budget $outside 620 [get_ports reg_ack]
output_budget $outside 520 [get_ports {reg_rdata[*]}]
input_budget $outside 270 [get_ports {time_now[*] time_load}]
input_budget $outside 260 [get_ports rst_n]
# The top ties slice_id, so it takes no time there; the figure is the group's with rst_n of run G4,
# which leaves the slice_id to desc_data feedthrough of two buffers and a gate room in the period
input_budget $outside 210 [get_ports {slice_id[*]}]
output_budget $outside 560 [get_ports init_done]
input_budget $outside 710 [get_ports {scan_en scan_in[*]}]
output_budget $outside 710 [get_ports {scan_out[*]}]

# Credits, returns and drop reports, east group
input_budget $outside 260 [get_ports {credit_valid credit_queue[*]}]
output_budget $outside 360 [get_ports {ret_valid ret_chunk[*]}]
input_budget $outside 270 [get_ports ret_ready]
output_budget $outside 710 [get_ports drop_valid]
output_budget $outside 620 [get_ports {drop_data[*]}]
input_budget $outside 380 [get_ports drop_ready]
