# PORT BUDGETS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before the macro gates are placed on the tree and timing is
# repaired. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO PORT GATES ON THE REGISTER TREE
# A macro clocked behind the registers adds that delay to its own 55 ps of hold on every input,
# which takes hold buffers, while the setup of its inputs has room to spare. The tree builder would
# clock the port gates with the registers and buffer each gate's output, two cell delays late. So
# each macro's gates, held off the tree (pre_cts.tcl), stand by its clock pins and share a buffer of
# their own, which is fed from the tree net nearest the register leaf closest to it at which both
# clock pins arrive CTS_MACRO_LEAD ps ahead of the registers' mean at the slow corner. The gates
# joined straight to upper nets were tried first: their load there made the whole tree later.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc tree_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set block [ord::get_db_block]
if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        set registers 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {!$registers} continue
        set port [tree_port $net]
        if {$port eq ""} continue
        lassign [$inst getLocation] x y
        dict lappend leaves $port [list $x $y $inst]
    }

    # Gates beside their pins, on the side away from the macro; detailed placement below makes
    # them legal
    set macro_gates {}
    set gap [expr {[$block getDbUnitsPerMicron] / 2}]
    foreach detached $::detached_clock_pins {
        lassign $detached iterm old_net macro_pin
        lassign [split $macro_pin /] macro_name pin_name
        set gate [$iterm getInst]
        set macro [$block findInst $macro_name]
        set pin_box [[$macro findITerm $pin_name] getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set macro_box [$macro getBBox]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set gate_x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth] - $gap}]
        } else {
            set gate_x [expr {[$macro_box xMax] + $gap}]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
        dict lappend macro_gates [list $macro_name $old_net] [list $iterm $macro_pin $gate_x $pin_y]
    }

    set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
    set targets {}
    dict for {key gates} $macro_gates {
        lassign $key name old_net
        set port [tree_port [$block findNet $old_net]]
        if {![dict exists $leaves $port]} {
            error "post_cts: no register leaf of the tree of $port for $name"
        }
        if {![dict exists $targets $port]} {
            dict set targets $port [expr {[mean_clock_arrival $port slow] - $::env(CTS_MACRO_LEAD)}]
        }
        set target [dict get $targets $port]

        # Buffer amid the gates
        set buffer_x 0
        set buffer_y 0
        foreach gate $gates {
            incr buffer_x [expr {[lindex $gate 2] / [llength $gates]}]
            incr buffer_y [expr {[lindex $gate 3] / [llength $gates]}]
        }
        set label [string map {. _ / _} $name]
        set buffer [odb::dbInst_create $block $master "clkbuf_macro_$label"]
        set net [odb::dbNet_create $block "clknet_macro_$label"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach gate $gates {
            [lindex $gate 0] connect $net
        }
        $buffer setLocation $buffer_x $buffer_y
        $buffer setPlacementStatus PLACED

        set best {}
        foreach leaf [dict get $leaves $port] {
            lassign $leaf x y inst
            set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }

        # Up the tree from the leaf buffer's input net until both clock pins arrive in time
        set input [$buffer findITerm A]
        set feed [[[lindex $best 1] findITerm A] getNet]
        for {set level 1} {1} {incr level} {
            $input connect $feed
            estimate_parasitics -placement
            set arrival 0
            foreach gate $gates {
                set arrival [expr {max($arrival, [get_property [get_pins [lindex $gate 1]] arrival_max_rise])}]
            }
            set driver [net_driver $feed]
            if {$arrival <= $target || $driver eq "NULL"} break
            $input disconnect
            set feed [[$driver findITerm A] getNet]
        }
        puts [format "Clock tree: %s fed from %s, %d levels above the leaf buffer %s, arrives at %.1f ps against %.1f" \
            $name [$feed getName] $level [[lindex $best 1] getName] $arrival $target]
        if {$arrival > $target} {
            error "post_cts: $name arrives at $arrival ps even from the clock port, later than $target"
        }
    }
    detailed_placement
    estimate_parasitics -placement
}

# SCAN ORDER BY CLOCK ARRIVAL
# Chained by place, a shift runs between registers on different leaves of the tree, and wherever the
# capturing register is clocked later than the launching one by more than its clock-to-output, the
# hop needs hold buffers. Each chain keeps its registers and ports and is walked again leaf by leaf,
# latest leaf first by the early arrival of the fast corner, where hold is closed, so that every hop
# between leaves runs towards an earlier clock; within a leaf the walk goes to the nearest register
# next. The chain record is written again for the ECO and the
# shift simulation.
if {[info exists ::env(SCAN_ORDER_BY_CLOCK)] && $::env(SCAN_ORDER_BY_CLOCK)} {
    set record_path $::env(RESULTS_DIR)/scan_chains.txt
    set handle [open $record_path]
    set chains {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) from} $line -> chain clock length]} {
            dict set chains $chain clock $clock
            dict set chains $chain members {}
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            dict with chains $chain {
                lappend members $name
            }
        } elseif {![regexp {^(to scan_out\[[0-9]+\]|)$} $line]} {
            error "post_cts: $record_path: unparsed line: $line"
        }
    }
    close $handle

    set handle [open $record_path w]
    set port_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
    dict for {chain entry} $chains {
        set leaves {}
        foreach name [dict get $entry members] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "post_cts: chain $chain names $name, which is not in the design"
            }
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set ranked {}
        dict for {leaf insts} $leaves {
            set arrival 0.0
            foreach inst $insts {
                set arrival [expr {$arrival + [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]}]
            }
            lappend ranked [list [expr {$arrival / [llength $insts]}] $leaf]
        }

        set order {}
        set here [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
        set here [list $here [[[$block findBTerm "scan_in\[$chain\]"] getBBox] yMin]]
        foreach leaf [lsort -real -decreasing -index 0 $ranked] {
            set rest [dict get $leaves [lindex $leaf 1]]
            while {[llength $rest]} {
                set nearest 0
                set best -1
                set index 0
                foreach inst $rest {
                    lassign [$inst getLocation] x y
                    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set nearest $index
                    }
                    incr index
                }
                set inst [lindex $rest $nearest]
                set rest [lreplace $rest $nearest $nearest]
                lappend order $inst
                set here [$inst getLocation]
            }
        }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set net [$scan_in getNet]
        puts $handle "chain $chain clock [dict get $entry clock] length [llength $order] from scan_in\[$chain\]"
        foreach inst $order {
            set serial [$inst findITerm SI]
            $serial disconnect
            $serial connect $net
            set net [[$inst findITerm QN] getNet]
            puts $handle "  [$inst getName]"
        }

        # The last flop's QN also feeds logic, so the port keeps a buffer of its own. Placement put one
        # before each scan_out, which now takes the new last flop's QN. Moving the port instead left
        # that buffer driving nothing and the port on the flop's net.
        set port_net [$scan_out getNet]
        set port_buffer NULL
        if {$port_net ne "NULL" && [llength [$port_net getITerms]] == 1} {
            set driver [[lindex [$port_net getITerms] 0] getInst]
            if {[string match BUF* [[$driver getMaster] getName]]} {
                set port_buffer $driver
            }
        }
        if {$port_buffer eq "NULL"} {
            set port_buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
            set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
            [$port_buffer findITerm Y] connect $port_net
            $scan_out disconnect
            $scan_out connect $port_net
            $port_buffer setLocation [[$scan_out getBBox] xMin] [[$block getCoreArea] yMin]
            $port_buffer setPlacementStatus PLACED
        }
        [$port_buffer findITerm A] disconnect
        [$port_buffer findITerm A] connect $net
        puts $handle "to scan_out\[$chain\]"
        puts "Scan chain $chain walked again over [dict size $leaves] leaves"
    }
    close $handle
    estimate_parasitics -placement
}

# PORT BUDGETS ON THE FINISHED TREE
# The register that the port budgets count from is chosen when the constraints are read, on the
# parasitics loaded then. Read at the top of this hook, they chose it from the tree before the SRAM
# gates joined it and before its wires were estimated, and in the slice port hold at FF read 2 ps
# better on average in the repair than in sign-off (runs HM2 and HM3). With REFERENCE_AFTER_TREE
# they are read again on the finished tree.
if {[info exists ::env(REFERENCE_AFTER_TREE)] && $::env(REFERENCE_AFTER_TREE)} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# REPAIR
# A level whose settings give PORT_GUARD_TCL has its slices' port budgets guarded in the repair
# (top_port_guard.tcl)
if {[info exists ::env(PORT_GUARD_TCL)] && $::env(PORT_GUARD_TCL) ne ""} {
    source $::env(PORT_GUARD_TCL)
}
repair_timing_helper
detailed_placement

# INSERTION DELAY
# The mean clock arrival at the registers, at each corner, which the level above needs to clock this
# one early by as much
estimate_parasitics -placement
set record [open $::env(REPORTS_DIR)/4_cts_clock.txt w]
foreach clock [all_clocks] {
    foreach corner {slow fast} {
        puts $record [format "insertion_ps %s %s %.1f" [get_name $clock] $corner \
            [mean_clock_arrival [get_name $clock] $corner]]
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        puts $record [format "macro_pin_ps %s late %.1f early %.1f" [get_full_name $pin] \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
close $record
report_clock_skew
report_clock_skew -hold
