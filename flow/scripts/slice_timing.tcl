# LIBRARIES
# The slow and the fast corner in one session, as the flow and the ECO stage time the slice, or the
# one corner that TIMING_CORNERS names, as sign-off times it
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
set corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    set views [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,SL}VT_${tag}_nldm_2*]
    foreach view [lsort $views] {
        read_liberty -corner $corner $view
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(TIMING_DB)

# CONSTRAINTS AND PARASITICS
# TIMING_MODE func or shift holds scan_en as sign-off does; flow leaves it free. A SPEF named once
# serves both corners, as in the flow's final report and the ECO stage; TIMING_SPEF_FAST gives the
# fast corner a file of its own.
if {$::env(TIMING_MODE) ne "flow"} {
    set ::env(SIGNOFF_MODE) $::env(TIMING_MODE)
}
proc read_parasitics {corners} {
    if {$::env(TIMING_SPEF) eq "global_routing"} {
        estimate_parasitics -global_routing
    } elseif {[info exists ::env(TIMING_SPEF_FAST)] && $::env(TIMING_SPEF_FAST) ne "" && [llength $corners] == 2} {
        read_spef -corner slow $::env(TIMING_SPEF)
        read_spef -corner fast $::env(TIMING_SPEF_FAST)
    } else {
        read_spef $::env(TIMING_SPEF)
    }
}

# The port budgets' reference register is chosen when the constraints are read, on the parasitics
# loaded then. TIMING_SPEF_FIRST reads the extraction before, as sign-off does.
set spef_first [expr {[info exists ::env(TIMING_SPEF_FIRST)] && $::env(TIMING_SPEF_FIRST)}]
source $platform/setRC.tcl
if {$spef_first} {
    read_parasitics $corners
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {!$spef_first} {
    read_parasitics $corners
}
set written [file rootname $::env(TIMING_OUT)].sdc
write_sdc $written
set handle [open $written]
set reference_pins {}
foreach {- pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $handle]] {
    lappend reference_pins $pin
}
set reference_pins [lsort -unique $reference_pins]
close $handle

# WORST SLACKS
set out [open $::env(TIMING_OUT) w]
foreach pin $reference_pins {
    puts $out "reference $pin"
}
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
        set line [format "slack %s %s %s %.1f %s" $::env(TIMING_MODE) $corner $check \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        puts $out $line
        puts $line
    }
}

# ENDPOINTS
# The worst endpoints of each check at each corner, and the slack of every endpoint named in
# TIMING_ENDPOINTS, so that another timer's worst paths can be set beside these
set count [expr {[info exists ::env(TIMING_COUNT)] ? $::env(TIMING_COUNT) : 20}]
foreach corner $corners {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
            puts $out [format "endpoint %s %s %s %.1f %s %s" $::env(TIMING_MODE) $corner $check \
                [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
}
if {[info exists ::env(TIMING_ENDPOINTS)] && [file exists $::env(TIMING_ENDPOINTS)]} {
    set named_paths {}
    set handle [open $::env(TIMING_ENDPOINTS)]
    foreach line [split [read $handle] \n] {
        if {[scan $line "%s %s %s" corner check name] != 3 || $corner ni $corners} continue
        set delay [dict get {setup max hold min} $check]
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            puts $out "named $corner $check missing $name"
            continue
        }
        set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
        if {![llength $path]} {
            puts $out "named $corner $check untimed $name"
            continue
        }
        puts $out [format "named %s %s %.1f %s" $corner $check [get_property $path slack] $name]
        with_output_to_variable text {
            report_checks -to $pin -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 2
        }
        lappend named_paths "named path $corner $check $name\n$text"
    }
    close $handle
}

# FULL PATHS
# The worst hold path at the fast corner and the worst setup path at the slow one
foreach {corner check delay} {fast hold min slow setup max} {
    if {$corner ni $corners} continue
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -fields {slew cap fanout} -digits 2
    }
    puts $out "path $corner $check\n$text"
}
if {[info exists named_paths]} {
    puts $out [join $named_paths \n]
}
close $out
