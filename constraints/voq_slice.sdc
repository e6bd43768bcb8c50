# MODE
# Sign-off names the mode in SIGNOFF_MODE. Without it the file serves the flow: functional clocks with
# scan_en left free, so that hold repair also covers the shift paths.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

# GRADE
# A speed grade's own constraints set voq_clk_period (ps) and grade_budgets, read this file and then
# give their own port budgets. Without them the file constrains the 900 MHz slice.
if {![info exists voq_clk_period]} {
    set voq_clk_period 1111.1
}

# CLOCK
set clk_period [expr {$sdc_mode eq "shift" ? 10000.0 : $voq_clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CASE ANALYSIS
if {$sdc_mode eq "func"} {
    # Functional mode holds the scan enable low
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode holds the scan enable high
    set_case_analysis 1 [get_ports scan_en]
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
# The SRAM has a typical view only, so its delays carry 10% each way, and its setup and hold checks
# both grow by 10%, which makes either check harder to meet
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# ECO 1 HEADROOM
# ECO 1 puts the walk's bank request ahead of the dequeue's grant, whose paths the change can neither
# move nor resize. The base flow times the walker's paths to the banks' read pins SLICE_ECO_HEADROOM
# ps short, so that the walker's request decode, which the base alone leaves slow, is fast enough
# for the change. It applies from the clock tree on, once the scan flops stand. Sign-off, synthesis and
# the ECO stage leave the variable unset and time the period.
if {$sdc_mode eq "flow" && [info exists ::env(SLICE_ECO_HEADROOM)] && [info exists ::clock_tree_built]
        && $::clock_tree_built} {
    set_max_delay [expr {$clk_period - $::env(SLICE_ECO_HEADROOM)}] -from [get_cells {u_walker.*}] \
        -to [get_pins {u_bank*.u_macro/ren_in u_bank*.u_macro/raddr_in* u_bank*.u_read_gate.u_cell/ENA}]
}

# ECO 2 HEADROOM
# A metal change adds a spare gate to a path and can neither resize nor buffer around it. ECO 2 puts
# one gate after the pending-flush list's offer, whose paths end at the list's walking bits and at the
# walker's registers that a start loads, and one before the register block's read data register. The
# base flow times the paths into those registers SLICE_ECO2_HEADROOM ps short, once the tree stands.
if {$sdc_mode eq "flow" && [info exists ::env(SLICE_ECO2_HEADROOM)] && [info exists ::clock_tree_built]
        && $::clock_tree_built} {
    set_max_delay [expr {$clk_period - $::env(SLICE_ECO2_HEADROOM)}] \
        -to [get_pins {u_flush_list/walking*/D u_walker.state*/D u_walker.queue*/D u_walker.entry_index*/D
                       u_regs/reg_rdata*/D}]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {clock_words budget ports} {
    set_input_delay {*}$clock_words -max $budget $ports
    set_input_delay {*}$clock_words -min 0 $ports
}

proc output_budget {clock_words budget ports} {
    set_output_delay {*}$clock_words -max $budget $ports
    set_output_delay {*}$clock_words -min 0 $ports
}

# The 900 MHz slice's budgets
if {![info exists grade_budgets]} {
    # Each figure is a routed top's side of the group plus 60 ps, rounded up to 10 ps, and is raised the
    # same way where a later top exceeds it or leaves it less than the 40 ps margin that the port budget
    # check asks. Tops moved a group by over 100 ps between rebuilds; desc_ready, drop_ready and
    # drop_valid were raised so from the tops of runs TP6 and R4r, and the register bus group from that
    # of run PB11 (Port budgets in the physical design notes).

    # Link and dequeue, west group
    input_budget $outside 770 [get_ports {link_valid link_data[*] deq_valid deq_queue[*]}]
    output_budget $outside 750 [get_ports {link_ready deq_ready}]
    output_budget $outside 790 [get_ports desc_valid]
    output_budget $outside 670 [get_ports {desc_data[*]}]
    input_budget $outside 560 [get_ports desc_ready]

    # Register bus, time base, reset and test, middle group
    input_budget $outside 530 [get_ports {reg_valid reg_write reg_addr[*] reg_wdata[*]}]
    output_budget $outside 620 [get_ports reg_ack]
    output_budget $outside 530 [get_ports {reg_rdata[*]}]
    input_budget $outside 260 [get_ports {time_now[*] time_load}]
    input_budget $outside 250 [get_ports {rst_n slice_id[*]}]
    output_budget $outside 660 [get_ports init_done]
    input_budget $outside 710 [get_ports {scan_en scan_in[*]}]
    output_budget $outside 750 [get_ports {scan_out[*]}]

    # Credits, returns and drop reports, east group
    input_budget $outside 430 [get_ports {credit_valid credit_queue[*]}]
    output_budget $outside 550 [get_ports {ret_valid ret_chunk[*]}]
    input_budget $outside 470 [get_ports ret_ready]
    output_budget $outside 850 [get_ports drop_valid]
    output_budget $outside 680 [get_ports {drop_data[*]}]
    input_budget $outside 460 [get_ports drop_ready]
}
