# MODE
# Sign-off names the mode in SIGNOFF_MODE. Without it the file serves the flow: functional clocks,
# test_mode low and scan_en left free, so that hold repair also covers the shift paths.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# GRADE
# A speed grade's own constraints set voq_clk_period (ps) and grade_budgets, read this file and then
# give their own budgets on clk. Without them the file constrains the 900 MHz top.
if {![info exists voq_clk_period]} {
    set voq_clk_period 1111.1
}

# CLOCKS
# In shift mode both clock ports carry the 10 ns test clock under their own names.
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : $voq_clk_period}]
set ring_period [expr {$sdc_mode eq "shift" ? 10000.0 : 4000.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# CASE ANALYSIS
if {$sdc_mode eq "shift"} {
    # Shift mode holds the scan enable high
    set_case_analysis 1 [get_ports scan_en]
    # and bypasses the reset synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets high while it shifts. With scan_en high every scan register takes
    # its scan input, and test_mode takes the resets past the synchronizers, so nothing that shifts
    # reads them.
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    # Functional mode, and the flow, keep the reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    if {$sdc_mode eq "func"} {
        # Functional mode holds the scan enable low
        set_case_analysis 0 [get_ports scan_en]
    }
}

# DRIVERS AND LOADS
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

proc input_budget {clock_words budget ports} {
    set_input_delay {*}$clock_words -max $budget $ports
    set_input_delay {*}$clock_words -min 0 $ports
}

proc output_budget {clock_words budget ports} {
    set_output_delay {*}$clock_words -max $budget $ports
    set_output_delay {*}$clock_words -min 0 $ports
}

# The 900 MHz top's budgets on clk
if {![info exists grade_budgets]} {
    # Cell bus, west in and east out
    input_budget $outside 600 [get_ports {cell_in[*]}]
    output_budget $outside 600 [get_ports {cell_out[*]}]

    # Chunk link and dequeue, west; link_ready takes the link's figure
    input_budget $outside 400 [get_ports {link_valid link_data[*]}]
    output_budget $outside 400 [get_ports link_ready]
    input_budget $outside 450 [get_ports {deq_req_valid deq_req_queue[*] deq_desc_ready}]
    output_budget $outside 450 [get_ports {deq_req_ready deq_desc_valid deq_desc_data[*]}]

    # Credits and chunk returns, east; ret_credit takes the returns' figure
    input_budget $outside 500 [get_ports {credit_valid credit_data[*]}]
    output_budget $outside 550 [get_ports {ret_valid[*] ret_chunk[*]}]
    input_budget $outside 550 [get_ports {ret_credit[*]}]

    # Drop report, south; drop_ready takes the report's figure
    output_budget $outside 400 [get_ports {drop_valid drop_data[*]}]
    input_budget $outside 400 [get_ports drop_ready]
}

# Register ring, south, on ring_clk
input_budget $ring_outside 1600 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
output_budget $ring_outside 1600 [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]

# Scan ports, south. They shift at 10 ns, but the flow times them at the functional clock, so they
# take 300 ps and leave their wires across the die room; the last chain holds the ring_clk flops.
input_budget $outside 300 [get_ports scan_en]
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    input_budget $outside 300 [get_ports "scan_in\[$chain\]"]
    output_budget $outside 300 [get_ports "scan_out\[$chain\]"]
}
input_budget $ring_outside 300 [get_ports "scan_in\[$ring_chain\]"]
output_budget $ring_outside 300 [get_ports "scan_out\[$ring_chain\]"]

# RESETS
# Both resets assert asynchronously and are released through their synchronizers. Shift mode holds
# them by case analysis above.
if {$sdc_mode ne "shift"} {
    # Every path from rst_n is its assertion: into the synchronizers' clear pins, and on into the
    # synchronously reset clk registers and the port readies. The timer does not trace the clear
    # arc, but it traces the test bypass's own input from rst_n, which shares the route from the
    # bypass on. One clk period makes every register take the assertion at one of two adjacent edges.
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
    # Assertion of rst_n has no hold or removal relation to clk
    set_false_path -hold -from [get_ports rst_n]
    # Every path from ring_rst_n is its assertion into the ring synchronizers' clear pins, the
    # synchronously reset ring_clk registers and ring_in_ready, by the same two routes, bounded by one
    # ring_clk period for the same reason
    set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
    # Assertion of ring_rst_n has no hold or removal relation to ring_clk
    set_false_path -hold -from [get_ports ring_rst_n]
}

# CLOCK CROSSINGS
# The register access handshake is the only crossing between clk and ring_clk. Its request and
# acknowledge pass through two-flop synchronizers, and the address, write data and response beside
# them are held until the synchronized request or acknowledge is seen. Sign-off names these
# registers alone, so that a new path between the two clocks is not excepted with them.
if {$sdc_mode eq "flow"} {
    # The flow swaps the flops for their scan twins after the floorplan, which drops an exception
    # that names them, so it bounds each direction by clock. Into ring_clk that also takes scan_en,
    # which the flow leaves free and times at clk, to the scan enables and clock gates of the
    # ring_clk flops.
    set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $clk_period
    # The two clocks are asynchronous, so a path into ring_clk has no hold relation
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # The handshake into clk is bounded by clock in the flow for the same reason
    set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $clk_period
    # The two clocks are asynchronous, so a path into clk has no hold relation
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
    set to_ring_from [get_cells {u_reg_bus.ack* u_reg_bus.rdata* u_reg_bus.error*}]
    set to_ring_to [get_cells {u_ring_node.u_acknowledge_sync.first_stage* u_ring_node.data*
                               u_ring_node.header*}]
    set to_clk_from [get_cells {u_ring_node.request_held* u_ring_node.header* u_ring_node.data*}]
    set to_clk_to [get_cells {u_reg_bus.u_request_sync.first_stage* u_reg_bus.address*
                              u_reg_bus.wdata* u_reg_bus.write*}]

    # The acknowledge and the response into ring_clk are bounded by the clk period. The response
    # is loaded a clk cycle or more before the acknowledge rises, so it settles before that is seen.
    set_max_delay -ignore_clock_latency -from $to_ring_from -to $to_ring_to $clk_period
    # The two clocks are asynchronous, so the handshake into ring_clk has no hold relation
    set_false_path -hold -from $to_ring_from -to $to_ring_to
    # The request and its held address and data into clk are bounded by the clk period. They are
    # loaded a ring_clk cycle before the request rises, so they settle before the request is seen.
    set_max_delay -ignore_clock_latency -from $to_clk_from -to $to_clk_to $clk_period
    # The two clocks are asynchronous, so the handshake into clk has no hold relation
    set_false_path -hold -from $to_clk_from -to $to_clk_to
}
