proc input_budget {clock_words budget ports} {
    set_input_delay {*}$clock_words -max $budget $ports
    set_input_delay {*}$clock_words -min 0 $ports
}

proc output_budget {clock_words budget ports} {
    set_output_delay {*}$clock_words -max $budget $ports
    set_output_delay {*}$clock_words -min 0 $ports
}

# Link and dequeue, west group
input_budget $outside 660 [get_ports {link_valid link_data[*] deq_valid deq_queue[*]}]
output_budget $outside 620 [get_ports {link_ready deq_ready}]
output_budget $outside 750 [get_ports desc_valid]
output_budget $outside 670 [get_ports {desc_data[*]}]
input_budget $outside 530 [get_ports desc_ready]

# Register bus, time base, reset and test, middle group
input_budget $outside 470 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
output_budget $outside 620 [get_ports reg_ack]
output_budget $outside 440 [get_ports {reg_rdata[*]}]
input_budget $outside 250 [get_ports {time_now[*] time_load}]
input_budget $outside 190 [get_ports {rst_n slice_id[*]}]
output_budget $outside 610 [get_ports init_done]
input_budget $outside 610 [get_ports {scan_en scan_in[*]}]
output_budget $outside 750 [get_ports {scan_out[*]}]

# Credits, returns and drop reports, east group
input_budget $outside 430 [get_ports {credit_valid credit_queue[*]}]
output_budget $outside 550 [get_ports {ret_valid ret_chunk[*]}]
input_budget $outside 390 [get_ports ret_ready]
output_budget $outside 800 [get_ports drop_valid]
output_budget $outside 620 [get_ports {drop_data[*]}]
input_budget $outside 400 [get_ports drop_ready]
