# MACRO CLOCK PINS ON THE REGISTER TREE
# Each macro whose clock pins were held off the tree (pre_cts.tcl) gets a leaf buffer of its own, fed
# from the net that feeds the nearest register leaf of the same clock port, so that the macro is
# clocked at the level of the registers and never behind a clock gate. Its two clock pins load a
# leaf with some 50 fF, twice a register leaf's load, hence the strong buffer.
proc tree_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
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

    set macro_pins {}
    foreach detached $::detached_clock_pins {
        lassign $detached iterm old_net
        dict lappend macro_pins [list [[$iterm getInst] getName] $old_net] $iterm
    }
    set master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
    dict for {key iterms} $macro_pins {
        lassign $key name old_net
        set port [tree_port [$block findNet $old_net]]
        if {![dict exists $leaves $port]} {
            error "post_cts: no register leaf of the tree of $port for $name"
        }
        set pin_x 0
        set pin_y 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
            incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
        }
        set best {}
        foreach leaf [dict get $leaves $port] {
            lassign $leaf x y inst
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $inst]
            }
        }
        set parent [[[lindex $best 1] findITerm A] getNet]

        # The buffer stands by the macro's clock pins, on the side away from the macro; detailed
        # placement below makes it legal
        set buffer [odb::dbInst_create $block $master "clkbuf_macro_[string map {. _ / _} $name]"]
        set net [odb::dbNet_create $block "clknet_macro_[string map {. _ / _} $name]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        set macro_box [[$block findInst $name] getBBox]
        set gap [expr {2 * [$block getDbUnitsPerMicron]}]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - [$master getWidth] - $gap}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "Clock tree: %s fed from %s, beside the leaf buffer %s %.1f um away" $name [$parent getName] \
            [[lindex $best 1] getName] [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}]]
    }
    detailed_placement
}

# PORT BUDGETS ON THE TREE
# Port delays count from the registers' mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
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
