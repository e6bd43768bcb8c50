# LIBRARIES AND LAYOUT
source [file dirname [file normalize [info script]]]/../flow/scripts/slow_fast_libraries.tcl
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/eco2_layout.txt w]
source $::env(ECO_CHANGE)

proc note {line} {
    global record
    puts $record $line
    puts $line
}

proc stop {message} {
    global record
    puts $record "stopped: $message"
    close $record
    error "eco2_layout: $message"
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Masters and places of the start, which a metal-only change must leave as they are
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# TIMING OF THE START
# The parasitics come before the constraints, whose port budgets take their reference register from
# the clock arrivals as they are read; read the other way, port paths time up to 5 ps off sign-off.
if {$::env(ECO_BASE_SPEF) ne "-"} {
    read_spef -corner slow $::env(ECO_BASE_SPEF)
    read_spef -corner fast $::env(ECO_BASE_SPEF)
}
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
note [format "start setup_wns_ps %.1f" [sta::worst_slack -max]]
note [format "start hold_wns_ps %.1f" [sta::worst_slack -min]]

# SPARE CELLS
# A spare is free while each of its inputs other than clock and scan sits on a tie net and its output
# drives nothing but the scan chain. Its kind is its master's name up to the drive strength.
proc kind_of {master_name} {
    if {![regexp {^([A-Za-z0-9]+?)x[0-9]} $master_name -> kind]} {
        return $master_name
    }
    return $kind
}

proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}]
}

proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {![is_tie_net $net]} {
                return 0
            }
        } elseif {$net ne "NULL" && ![string match SDF* [[$inst getMaster] getName]]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

set free_spares {}
set spare_count 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    incr spare_count
    if {[spare_is_free $inst]} {
        dict lappend free_spares [kind_of [[$inst getMaster] getName]] $inst
    }
}
note "spares $spare_count"
foreach kind [lsort [dict keys $free_spares]] {
    note "spares_free $kind [llength [dict get $free_spares $kind]]"
}

# INPUTS BEHIND THE HOLD BUFFERS
# From the slice's port, through the input buffer and any hold buffers, to each net on which a gate of
# the module reads it. Each such net carries the port's value with the full delay of the buffers.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc reading_nets {instance port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "the slice has no port $port"
    }
    set found {}
    set front [list [$bterm getNet]]
    while {[llength $front]} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        set reads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match $instance/* [$inst getName]]} {
                set reads 1
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend front [$output getNet]
                    }
                }
            }
        }
        if {$reads} {
            lappend found $net
        }
    }
    if {![llength $found]} {
        stop "no gate of $instance reads port $port"
    }
    return $found
}

proc reading_points {net instance} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $instance/* [[$iterm getInst] getName]]} {
            lappend points [location [$iterm getInst]]
        }
    }
    return $points
}

# Signal name to its candidate nets, each with the places of the module's gates that read it
set input_nets {}
foreach {signal reference} $eco_inputs {
    lassign $reference instance port
    foreach net [reading_nets $instance $port] {
        dict lappend input_nets $signal [list $net [reading_points $net $instance]]
    }
    note "input $signal [llength [dict get $input_nets $signal]] nets"
}

# CUT POINTS
# The net of a kept module's output port is the one that the slice's synthesized netlist connects to
# the port, kept whole through repair by the base flow. Its driver is cut.
proc port_net_name {netlist instance port} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    if {![regexp "\\s$instance \\((\[^;\]*)\\);" $text -> connections]
            || ![regexp "\\.$port\\((\[^()\]*)\\)" $connections -> name]} {
        stop "no connection of $instance.$port in $netlist"
    }
    return [string trim $name]
}

set signal_nets {}
set cut_pins {}
foreach cut $eco_driver_cuts {
    lassign $cut instance module port new_signal old_signal
    set name [port_net_name $::env(ECO_BASE_NETLIST) $instance $port]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        stop "the layout has no net $name, which carries $instance.$port"
    }
    set output [driver_of $net]
    if {$output eq "NULL" || ![string match $instance/* [[$output getInst] getName]]} {
        stop "net $name of $instance.$port has no driver inside $instance"
    }
    dict set signal_nets $old_signal $net
    dict set cut_pins $new_signal $output
    note "cut driver [[$output getInst] getName] [[$output getMTerm] getName] of $name"
}

foreach cut $eco_load_cuts {
    lassign $cut register pin new_signal old_signal
    set matches {}
    foreach inst [$block getInsts] {
        set name [plain_name [$inst getName]]
        if {$name eq $register || [string first "$register\$" $name] == 0} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        stop "[llength $matches] cells are register $register"
    }
    set iterm [[lindex $matches 0] findITerm $pin]
    dict set signal_nets $old_signal [$iterm getNet]
    dict set cut_pins $new_signal $iterm
    note "cut load [[lindex $matches 0] getName] $pin of [[$iterm getNet] getName]"
}

# CHOICE OF SPARES
# Gates are taken one at a time, the one with the most known places among its signals first, each from
# the free spares of its kind nearest the mean of those places. A gate that names signals to stay near
# counts only theirs, and takes the strongest spare of its kind within 3 um of the nearest. A kind that
# has run out stops the stage.
proc drive_of {inst} {
    regexp {x([0-9]+)} [[$inst getMaster] getName] -> drive
    return $drive
}

set chosen {}
set known_points {}
foreach {signal candidates} $input_nets {
    foreach candidate $candidates {
        dict lappend known_points $signal {*}[lindex $candidate 1]
    }
}
foreach {signal net} $signal_nets {
    foreach iterm [$net getITerms] {
        dict lappend known_points $signal [location [$iterm getInst]]
    }
}
foreach {signal iterm} $cut_pins {
    dict lappend known_points $signal [location [$iterm getInst]]
}

set waiting [dict keys $eco_cells]
while {[llength $waiting]} {
    set best ""
    set best_points {}
    foreach cell $waiting {
        set points {}
        set anchors [lindex [dict get $eco_cells $cell] 2]
        foreach {pin signal} [lindex [dict get $eco_cells $cell] 1] {
            if {[llength $anchors] && $signal ni $anchors} continue
            if {[dict exists $known_points $signal]} {
                lappend points {*}[dict get $known_points $signal]
            }
        }
        if {$best eq "" || [llength $points] > [llength $best_points]} {
            set best $cell
            set best_points $points
        }
    }
    set kind [lindex [dict get $eco_cells $best] 0]
    if {![dict exists $free_spares $kind] || ![llength [dict get $free_spares $kind]]} {
        stop "cell $best needs a spare of kind $kind, and none is free"
    }
    set target {0 0}
    if {[llength $best_points]} {
        set x 0.0
        set y 0.0
        foreach point $best_points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set target [list [expr {$x / [llength $best_points]}] [expr {$y / [llength $best_points]}]]
    }
    set spare ""
    foreach candidate [dict get $free_spares $kind] {
        if {$spare eq "" || [distance [location $candidate] $target] < [distance [location $spare] $target]} {
            set spare $candidate
        }
    }
    if {[llength [lindex [dict get $eco_cells $best] 2]]} {
        set reach [expr {[distance [location $spare] $target] + 3.0 * $dbu}]
        foreach candidate [dict get $free_spares $kind] {
            if {[distance [location $candidate] $target] <= $reach && [drive_of $candidate] > [drive_of $spare]} {
                set spare $candidate
            }
        }
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
    dict set chosen $best $spare
    foreach {pin signal} [lindex [dict get $eco_cells $best] 1] {
        dict lappend known_points $signal [location $spare]
    }
    set waiting [lsearch -all -inline -not -exact $waiting $best]
    lassign [location $spare] x y
    note [format "use %s %s %s at %.2f %.2f um, %.1f um from its signals" $best [$spare getName] \
        [[$spare getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [expr {[distance [list $x $y] $target] / $dbu}]]
}

# EDITS
# Global routes follow every edit from here on. Nets whose pins change lose their wires below.
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
set touched {}

proc signal_net {signal near} {
    global signal_nets input_nets block touched
    if {[dict exists $signal_nets $signal]} {
        return [dict get $signal_nets $signal]
    }
    if {[dict exists $input_nets $signal]} {
        set best ""
        set best_distance 0
        foreach candidate [dict get $input_nets $signal] {
            foreach point [lindex $candidate 1] {
                if {$best eq "" || [distance $point $near] < $best_distance} {
                    set best [lindex $candidate 0]
                    set best_distance [distance $point $near]
                }
            }
        }
        return $best
    }
    set net [odb::dbNet_create $block eco2_$signal]
    $net setSigType SIGNAL
    dict set signal_nets $signal $net
    return $net
}

proc move_pin {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched [$net getName]
}

foreach {signal iterm} $cut_pins {
    move_pin $iterm [signal_net $signal {0 0}]
}

# Outputs first: a spare flop's output keeps its scan net, which becomes the signal's net, and every
# other output takes its signal's net. Inputs follow.
foreach direction {output input} {
    foreach {cell spare} $chosen {
        foreach {pin signal} [lindex [dict get $eco_cells $cell] 1] {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} {
                stop "spare [$spare getName] has no pin $pin"
            }
            if {[$iterm isOutputSignal] != ($direction eq "output")} continue
            if {$direction eq "output" && [$iterm getNet] ne "NULL"} {
                if {[dict exists $signal_nets $signal]} {
                    stop "signal $signal has a net already, and spare [$spare getName] drives [[$iterm getNet] getName]"
                }
                dict set signal_nets $signal [$iterm getNet]
                lappend touched [[$iterm getNet] getName]
                continue
            }
            move_pin $iterm [signal_net $signal [location $spare]]
        }
    }
}

# Every net that the edit touched has one driver, or a port, wherever it has a load
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    set drivers [llength [$net getBTerms]]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers > 1 || ($loads && !$drivers)} {
        stop "net $name has $drivers drivers and $loads loads after the edit"
    }
}

# ROUTING
# The wires of every touched net are taken out and routed again from new global routes. A pin without
# an access point (DRT-1231) can stop the router on a net that the edit did not touch: the wires of
# the nets that the message names are then taken out as well and the route runs again.
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
note "nets_rerouted $rerouted"
global_route -end_incremental

set arguments [list -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/eco2_drc.rpt]
if {[catch {detailed_route {*}$arguments} message]} {
    if {![string match *DRT-1231* $message]} {
        stop "the router failed: $message"
    }
    note "router stopped: $message"
    foreach word [regexp -all -inline {\S+} $message] {
        set net [$block findNet [string trim $word ".,;:'\""]]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            note "wires also taken out of [$net getName]"
        }
    }
    detailed_route {*}$arguments
}
set antenna_nets [check_antennas -report_file $reports/eco2_antennas.log]
note "antenna_nets $antenna_nets"
if {$antenna_nets > 0} {
    stop "$antenna_nets nets break the antenna rule, and a metal-only change can add no diode"
}

# CELLS AGAINST THE START
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_cells]} {
    stop "$changed cells differ from the start, which a metal-only change may not do"
}

# TIMING OF THE CHANGE
# Every path through a used spare, and every path to the cut register, keeps at least the gap
# between this stage's timing and the sign-off's, measured on the base at each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco2_layout.spef
read_spef -corner slow $results/eco2_layout.spef
read_spef -corner fast $results/eco2_layout.spef
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
note [format "after setup_wns_ps %.1f" [sta::worst_slack -max]]
note [format "after hold_wns_ps %.1f" [sta::worst_slack -min]]

set setup_floor $::env(ECO_MIN_SETUP_PS)
set hold_floor $::env(ECO_MIN_HOLD_PS)
set worst_setup ""
set worst_hold ""
foreach {cell spare} $chosen {
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$spare getName]/[[$iterm getMTerm] getName]
        }
    }
    set setup [find_timing_paths -through [get_pins $output] -path_delay max -corner slow]
    set hold [find_timing_paths -through [get_pins $output] -path_delay min -corner fast]
    if {[llength $setup] == 0 || [llength $hold] == 0} {
        stop "no timed path through $cell ($output)"
    }
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    note [format "path %s %s setup_ps %.1f to %s hold_ps %.1f to %s" $cell [$spare getName] $setup_slack \
        [get_full_name [get_property $setup endpoint]] $hold_slack [get_full_name [get_property $hold endpoint]]]
    if {$worst_setup eq "" || $setup_slack < $worst_setup} {
        set worst_setup $setup_slack
    }
    if {$worst_hold eq "" || $hold_slack < $worst_hold} {
        set worst_hold $hold_slack
    }
}
set read_pin [dict get $cut_pins read_next]
set read_pin [get_pins [[$read_pin getInst] getName]/[[$read_pin getMTerm] getName]]
set setup [find_timing_paths -to $read_pin -path_delay max -corner slow]
set hold [find_timing_paths -to $read_pin -path_delay min -corner fast]
note [format "path read_register setup_ps %.1f hold_ps %.1f" [get_property $setup slack] [get_property $hold slack]]
note [format "change worst_setup_ps %.1f floor %s worst_hold_ps %.1f floor %s" $worst_setup $setup_floor \
    $worst_hold $hold_floor]
if {$worst_setup < $setup_floor || $worst_hold < $hold_floor} {
    stop [format "a path through the change keeps %.1f ps of setup and %.1f ps of hold, under the floors of %s and %s ps" \
        $worst_setup $worst_hold $setup_floor $hold_floor]
}

close $record
write_db $results/6_1_fill.odb
