# ROUTED SLICE AT THE SLOW CORNER
# Functional mode, with the sign-off's constraints and the extracted parasitics
set corner slow
source [file dirname [file normalize [info script]]]/../flow/scripts/corner_libraries.tcl
read_db $::env(WALK_DB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(WALK_SDC)
read_spef $::env(WALK_SPEF)
set_propagated_clock [all_clocks]

# WALK LOOP
# From a bank's read clock through its read data to the read address and enable of the next bank, and
# to the enable of that bank's read clock gate where the design has one
set banks [get_pins -quiet u_bank*.u_macro/rclk]
if {[llength $banks] != 4} {
    error "walk_loop: found [llength $banks] bank read clocks, not 4"
}
foreach {label pattern} {
    address u_bank*.u_macro/raddr_in*
    enable u_bank*.u_macro/ren_in
    gate u_bank*.u_read_gate.u_cell/ENA
} {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
        if {$label eq "gate"} {
            puts "walk_loop slow func $label: no read clock gates"
            continue
        }
        error "walk_loop: no pins match $pattern"
    }
    set paths [find_timing_paths -from $banks -to $pins -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "walk_loop: no path from the bank read clocks to $pattern"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "walk_loop slow func %s: slack %.1f ps to %s" $label $slack \
        [get_full_name [get_property $path endpoint]]]
    if {$slack < $::env(WALK_AIM_PS)} {
        lappend short $label
    }
}
# The loop must keep the aimed slack on every path
if {[info exists short]} {
    puts "walk_loop: MISS, [join $short {, }] under $::env(WALK_AIM_PS) ps"
    exit 1
}
puts "walk_loop: every path keeps at least $::env(WALK_AIM_PS) ps"
