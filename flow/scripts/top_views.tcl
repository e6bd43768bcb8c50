# LIBRARIES OF ONE CORNER
# Each corner's model is written in a session of its own: with several corners loaded, the fast view
# takes the slow clock-to-output. The slices are timed by their own views of the same corner.
set corner $::env(VIEWS_CORNER)
source [file dirname [file normalize [info script]]]/corner_libraries.tcl
read_lef $::env(VIEWS_SLICE)/voq_slice.lef
read_liberty $::env(VIEWS_SLICE)/voq_slice_$corner.lib
read_db $::env(VIEWS_DB)

# TIMING
# The constraints of the flow's mode, without driving cells, on the built trees and their parasitics.
# That mode leaves scan_en free, so the model also carries the scan enable's arcs.
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# INSERTION DELAY
set record [open $::env(VIEWS_OUT)/voq_top_$corner.clock w]
foreach clock {clk ring_clk} {
    puts $record [format "insertion_ps %s %.1f" $clock [mean_clock_arrival $clock]]
}
close $record

# VIEWS
write_timing_model -library_name voq_top_$corner -cell_name voq_top $::env(VIEWS_OUT)/voq_top_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/voq_top.lef
}
