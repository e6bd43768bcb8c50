# ONE CORNER
# Each corner's view is written in a session of its own: with several corners loaded, the fast view
# takes the slow clock-to-output. The SDC is read without its driving cells, which the model would
# otherwise count into every arc.
set corner $::env(ABSTRACT_CORNER)
source [file dirname [file normalize [info script]]]/corner_libraries.tcl
read_db $::env(ABSTRACT_DB)

# TIMING
set ::env(SDC_NO_DRIVERS) 1
set stage [string index [file tail $::env(ABSTRACT_DB)] 0]
if {$stage >= 4} {
    set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source $platform/setRC.tcl
if {$stage >= 6 && [file exists $::env(ABSTRACT_SPEF)]} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# INSERTION DELAY
# The registers' mean clock arrival, by which the top clocks this slice early
if {$stage >= 4} {
    set record [open $::env(ABSTRACT_OUT)/voq_slice_$corner.clock w]
    puts $record [format "insertion_ps clk %.1f" [mean_clock_arrival clk]]
    close $record
}

# VIEWS
write_timing_model -library_name voq_slice_$corner $::env(ABSTRACT_OUT)/voq_slice_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)/voq_slice.lef
}
