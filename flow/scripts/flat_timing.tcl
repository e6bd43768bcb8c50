# Times the routed top with the routed slices flat, in one mode at one corner: each level's final
# netlist with its own parasitics, the slices' under their instance paths.

# LIBRARIES
set corner $::env(FLAT_CORNER)
source [file dirname [file normalize [info script]]]/corner_libraries.tcl

# DESIGN
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier voq_top
read_spef $::env(FLAT_TOP_SPEF)
# Linking gives each copy a module name of its own (voq_slice_u_slice_1 and so on)
set slices {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![string match */* $name] && [string match voq_slice* [get_property $cell ref_name]]} {
        lappend slices $name
    }
}
foreach slice [lsort $slices] {
    read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints in the named mode, on the built trees. The slices' SRAMs take the derate of
# their typical-only view here as in the slice's own constraints.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# REPORTS
# Every driver with a load has parasitics; the SRAMs' unused read data and spare tie outputs have no
# wire, and so none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
    set name [lindex $line 0]
    if {$name eq "" || $name eq "Found"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $slices] != 8 || [llength $missing]} {
    error "flat_timing: [llength $slices] slices linked; no parasitics on [llength $missing] loaded nets: [lrange $missing 0 9]"
}
set record [open $::env(FLAT_OUT)/$::env(FLAT_MODE)_$corner.txt w]
puts $record "slices [llength $slices]"
puts $record [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $record [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $record [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $record [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $record
sta::redirect_file_begin $::env(FLAT_OUT)/$::env(FLAT_MODE)_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min -fields {slew capacitance fanout}
sta::redirect_file_end

# A negative slack fails the run once the reports are written
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    error "flat_timing: $::env(FLAT_MODE) at $corner misses setup or hold"
}
