# LIBRARIES OF ONE CORNER AND THE DESIGN
# project: the routed database with its parasitics, and at the top the slice's views, as sign-off
# reads them. handoff: the netlist and parasitics of the hand-off folder, and at the top the slice's
# LEF and Liberty from the same folder.
set corner $::env(SDC_TIMING_CORNER)
set level $::env(SDC_TIMING_LEVEL)
set constraints $::env(SDC_TIMING_SDC)
set reading $::env(SDC_TIMING_READ)
set mode $::env(SDC_TIMING_MODE)
source [file dirname [file normalize [info script]]]/../flow/scripts/corner_libraries.tcl
if {$reading eq "project"} {
    set slice $::env(SDC_TIMING_SLICE)
    set parasitics $::env(SDC_TIMING_SPEF)
} else {
    set slice $::env(SDC_TIMING_VIEWS)
    set parasitics $::env(SDC_TIMING_VIEWS)/$level.spef
}
if {$level eq "voq_top"} {
    read_lef $slice/voq_slice.lef
    read_liberty $slice/voq_slice_$corner.lib
}
if {$reading eq "project"} {
    read_db $::env(SDC_TIMING_DB)
} else {
    read_verilog $::env(SDC_TIMING_VIEWS)/$level.v
    link_design $level
}
source $platform/setRC.tcl
read_spef $parasitics

# CONSTRAINTS
# project: the constraint file of the named mode as sign-off reads it, from the project's root with
# the mode in the environment and the tree marked built, the clocks then propagated and the
# parasitics read again. handoff: a hand-off file as a chip team reads it, alone, with nothing
# else set. The hand-off file may hold no command that reads another file, the environment or this
# machine's sign-off installation.
if {$reading eq "project"} {
    set ::env(SIGNOFF_MODE) $mode
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    source $constraints
    set_propagated_clock [all_clocks]
    read_spef $parasitics
} elseif {$reading eq "handoff"} {
    set file [open $constraints]
    set title [format "# %s, %s mode, %s corner" $level [dict get {func functional shift shift} $mode] $corner]
    if {[gets $file] ne $title} {
        error "handoff_sdc_timing: $constraints is not the file of $level in $mode mode at $corner"
    }
    set number 1
    set refused {}
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {/opt/|env\(|clock_tree_built|SIGNOFF_} $line]
                || (![string match #* [string trim $line]] && [regexp {(^|[;\[\{])\s*source\s} $line])} {
            lappend refused "$number: $line"
        }
    }
    close $file
    if {[llength $refused]} {
        error "handoff_sdc_timing: $constraints does not stand alone, lines [join [lrange $refused 0 4] {; }]"
    }
    foreach variable {SIGNOFF_MODE SDC_NO_DRIVERS SLICE_ECO_HEADROOM SLICE_ECO2_HEADROOM} {
        if {[info exists ::env($variable)]} {
            error "handoff_sdc_timing: $variable is set in the environment of a hand-off reading"
        }
    }
    read_sdc $constraints
    if {[info exists ::clock_tree_built] || [llength [info commands at_mean_arrival]]
            || [namespace exists ::clock_arrival]} {
        error "handoff_sdc_timing: reading $constraints loaded the sign-off installation's helper"
    }
} else {
    error "handoff_sdc_timing: SDC_TIMING_READ is project or handoff, not $reading"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT AND GROUP FIGURES
# The worst setup and hold slack of any path from each input port and to each output port, and of
# each path group, in ps to 0.001. The supply ports are in the database but not in the netlist.
proc worst_slack {side arguments} {
    set slacks [lmap path [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] {$path slack}]
    if {![llength $slacks]} {
        return none
    }
    return [format %.3f [sta::time_sta_ui [tcl::mathfunc::min {*}$slacks]]]
}

set record [open $::env(SDC_TIMING_OUT) w]
puts $record "reading $reading level $level mode $mode corner $corner"
set timed 0
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set object [get_ports $port]
    set direction [dict get {input -from output -to power {} ground {}} [get_property $object direction]]
    if {$direction eq ""} {
        continue
    }
    foreach side {max min} kind {setup hold} {
        set slack [worst_slack $side [list $direction $object]]
        puts $record "port $port $kind $slack"
        if {$slack ne "none"} {
            incr timed
        }
    }
}
foreach side {max min} kind {setup hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set group [string map {" " _} [$path path_group_name]]
        puts $record [format "group %s %s %.3f" $group $kind [sta::time_sta_ui [$path slack]]]
    }
}
close $record
if {$timed == 0} {
    error "handoff_sdc_timing: no port of $level is timed under $constraints"
}
