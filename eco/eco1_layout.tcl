# LIBRARIES AND BASE LAYOUT
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set record [open $reports/eco1_layout.txt w]
set_dont_use $::env(ECO_DONT_USE)

# Master and place of every cell of the base, against which the record counts what changed. The cells
# stay locked until the end, since repair and legalization otherwise shift old cells beside new ones.
set base_layout {}
set locked {}
foreach inst [$block getInsts] {
    dict set base_layout [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

proc new_cells {} {
    global block base_layout
    set cells {}
    foreach inst [$block getInsts] {
        if {![dict exists $base_layout [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# TIMING OF THE BASE
# The walk loop runs from the banks' read clocks to their read address and enable pins
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ECO_BASE_SPEF)

proc report_timing_figures {label} {
    global record
    set walk_from [get_pins u_bank*.u_macro/rclk]
    set walk_to [get_pins {u_bank*.u_macro/raddr_in[*] u_bank*.u_macro/ren_in}]
    set walk [find_timing_paths -from $walk_from -to $walk_to -path_delay max -group_path_count 1 -corner slow]
    set lines [list \
        [format "%s walk_loop_slack_ps %.1f %s" $label [get_property $walk slack] \
            [get_full_name [get_property $walk endpoint]]] \
        [format "%s setup_wns_ps %.1f" $label [sta::worst_slack -max]] \
        [format "%s hold_wns_ps %.1f" $label [sta::worst_slack -min]]]
    foreach line $lines {
        puts $record $line
        puts $line
    }
}

report_timing_figures before

# ARBITER NETLISTS
# Each netlist's module is read as a dictionary of cells: name to master and pin-to-net pairs. Names
# lose their escape; bus ports are listed bit by bit.
set arbiter $::env(ECO_INSTANCE)
set module $::env(ECO_MODULE)

proc read_module {file module} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "module $module\(" $text]
    if {$start < 0} {
        error "eco1_layout: no module $module in $file"
    }
    set body [string range $text $start [string first endmodule $text $start]]
    set cells {}
    foreach {- master name pins} [regexp -all -inline {\n\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $body] {
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
            dict set connections $pin [string trimleft [string trim $net] \\]
        }
        dict set cells [string trimleft $name \\] [list $master $connections]
    }
    set ports {}
    foreach {- direction width name} [regexp -all -inline {\n\s+(input|output)\s+(\[[0-9]+:0\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $body] {
        if {[regexp {\[([0-9]+):0\]} $width -> high]} {
            for {set bit 0} {$bit <= $high} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        } else {
            dict set ports $name $direction
        }
    }
    return [list $cells $ports]
}

proc is_register {master} {
    return [regexp {^(DFF|SDF)} $master]
}

# The driving cell and pin of each net of a module
proc net_drivers {cells} {
    set drivers {}
    dict for {name cell} $cells {
        lassign $cell master connections
        dict for {pin net} $connections {
            set lib_pin [get_lib_pins -quiet */$master/$pin]
            if {[llength $lib_pin] && [get_property [lindex $lib_pin 0] direction] eq "output"} {
                dict set drivers $net [list $name $pin]
            }
        }
    }
    return $drivers
}

lassign [read_module $::env(ECO_BASE_NETLIST) $module] base_cells base_ports
lassign [read_module $::env(ECO_NETLIST) $module] eco_cells eco_ports
if {$base_ports ne $eco_ports} {
    error "eco1_layout: the ports of $module differ between the netlists"
}
set base_drivers [net_drivers $base_cells]
set eco_drivers [net_drivers $eco_cells]

# CHANGED CONES
# An output or register input of the arbiter keeps its routed logic if its cone in the new netlist
# reads the same inputs and registers as in the old one and has the same truth table. Cones of more
# than 16 inputs, and all that read a new register, are taken as changed.
proc cone {cells drivers net} {
    set leaves {}
    set gates {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        if {![dict exists $drivers $current]} {
            dict set leaves $current "in:$current"
            continue
        }
        lassign [dict get $drivers $current] name
        lassign [dict get $cells $name] master connections
        if {[is_register $master]} {
            dict set leaves $current "reg:$name"
            continue
        }
        dict set gates $name 1
        dict for {pin input} $connections {
            if {![dict exists $drivers $input] || [lindex [dict get $drivers $input] 0] ne $name} {
                lappend pending $input
            }
        }
    }
    return [list [lsort -unique [dict values $leaves]] [dict keys $gates] $leaves]
}

proc truth_table {cells drivers net variables mask memo_name} {
    upvar $memo_name memo
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    if {[dict exists $variables $net]} {
        return [dict get $variables $net]
    }
    lassign [dict get $drivers $net] name out_pin
    lassign [dict get $cells $name] master connections
    set function [get_property [lindex [get_lib_pins */$master/$out_pin] 0] function]
    array set values {}
    dict for {pin input} $connections {
        if {[get_property [lindex [get_lib_pins */$master/$pin] 0] direction] eq "input"} {
            set values($pin) [truth_table $cells $drivers $input $variables $mask memo]
        }
    }
    set expression [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$values(\1)}]
    set memo($net) [expr "([string map {! ~ * & + |} $expression]) & \$mask"]
    return $memo($net)
}

proc same_function {base_net eco_net} {
    global base_cells base_drivers eco_cells eco_drivers
    lassign [cone $base_cells $base_drivers $base_net] base_support - base_leaves
    lassign [cone $eco_cells $eco_drivers $eco_net] eco_support - eco_leaves
    if {$base_support ne $eco_support || [llength $eco_support] > 16} {
        return 0
    }
    foreach support $eco_support {
        if {[string match reg:* $support] && ![dict exists $base_cells [string range $support 4 end]]} {
            return 0
        }
    }
    set rows [expr {1 << [llength $eco_support]}]
    set mask [expr {(1 << $rows) - 1}]
    set index 0
    set base_variables {}
    set eco_variables {}
    foreach support $eco_support {
        set span [expr {1 << $index}]
        set pattern [expr {((1 << $span) - 1) << $span}]
        for {set period [expr {2 * $span}]} {$period < $rows} {set period [expr {2 * $period}]} {
            set pattern [expr {$pattern | ($pattern << $period)}]
        }
        foreach {variables leaves} [list base_variables $base_leaves eco_variables $eco_leaves] {
            dict for {net leaf} $leaves {
                if {$leaf eq $support} {
                    dict set $variables $net $pattern
                }
            }
        }
        incr index
    }
    array set base_memo {}
    array set eco_memo {}
    set base_table [truth_table $base_cells $base_drivers $base_net $base_variables $mask base_memo]
    set eco_table [truth_table $eco_cells $eco_drivers $eco_net $eco_variables $mask eco_memo]
    return [expr {$base_table == $eco_table}]
}

set endpoints {}
dict for {port direction} $eco_ports {
    if {$direction eq "output"} {
        dict set endpoints $port [list $port $port]
    }
}
dict for {name cell} $eco_cells {
    lassign $cell master connections
    if {![is_register $master]} continue
    set base_net ""
    if {[dict exists $base_cells $name]} {
        set base_net [dict get [lindex [dict get $base_cells $name] 1] D]
    }
    dict set endpoints "$name/D" [list $base_net [dict get $connections D]]
}
set changed {}
set copied {}
dict for {endpoint nets} $endpoints {
    lassign $nets base_net eco_net
    if {$base_net ne "" && [same_function $base_net $eco_net]} continue
    lappend changed $endpoint
    foreach gate [lindex [cone $eco_cells $eco_drivers $eco_net] 1] {
        dict set copied $gate 1
    }
}
set new_registers {}
dict for {name cell} $eco_cells {
    if {[is_register [lindex $cell 0]] && ![dict exists $base_cells $name]} {
        lappend new_registers $name
        dict set copied $name 1
    }
}
puts $record "changed_endpoints [llength $changed] of [dict size $endpoints]"
puts $record "new_registers [llength $new_registers]"
foreach endpoint $changed {
    puts $record "  changed $endpoint"
}

# NAMES IN THE LAYOUT
# The layout is flat: a cell of the arbiter is named ARBITER/NAME, brackets escaped. Copied gates take
# the prefix eco1 so that they never meet the old gates' names; registers keep their names.
proc layout_name {name} {
    global arbiter
    return "$arbiter/[string map {\[ \\\[ \] \\\]} $name]"
}

proc copy_name {name} {
    global eco_cells
    if {[is_register [lindex [dict get $eco_cells $name] 0]]} {
        return [layout_name $name]
    }
    return [layout_name eco1$name]
}

# Input ports of the arbiter, as the old gates that read them see them. Repair may have folded an
# inverter on an input into its driver, so that only the complement is left: such an input is taken
# from the complement through a new inverter.
# The copies read an input ahead of the hold buffers that repair put before the old gates, which
# delay it by some 80 ps; hold repair below pads only the paths of the copies that need it.
proc reader_net {name pin} {
    global block
    set inst [$block findInst [layout_name $name]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set net [[$inst findITerm $pin] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {(^|/)hold[0-9]+$} [$driver getName]]
                || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set input_nets {}
dict for {name cell} $base_cells {
    lassign $cell master connections
    dict for {pin net} $connections {
        if {[dict exists $base_ports $net] && [dict get $base_ports $net] eq "input" && ![dict exists $input_nets $net]} {
            set found [reader_net $name $pin]
            if {$found ne "NULL"} {
                dict set input_nets $net [list $found true]
            }
        }
    }
}
dict for {name cell} $base_cells {
    lassign $cell master connections
    if {![string match INV* $master] || ![dict exists $connections A]} continue
    set port [dict get $connections A]
    if {![dict exists $base_ports $port] || [dict exists $input_nets $port]} continue
    set inverted [dict get $connections Y]
    dict for {reader reader_cell} $base_cells {
        dict for {pin net} [lindex $reader_cell 1] {
            if {$net eq $inverted && ![dict exists $input_nets $port]} {
                set found [reader_net $reader $pin]
                if {$found ne "NULL"} {
                    dict set input_nets $port [list $found complement]
                }
            }
        }
    }
}

# GLOBAL ROUTES
# The global routes follow every edit from here on
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# OLD DRIVERS
# Changed outputs and register inputs are cut from their old gates, whose nets the copies drive anew
set touched {}
set sweep {}
set output_nets {}
foreach endpoint $changed {
    if {[regexp {^(.*)/D$} $endpoint -> register]} {
        if {![dict exists $base_cells $register]} continue
        set iterm [[$block findInst [layout_name $register]] findITerm D]
    } else {
        lassign [dict get $base_drivers $endpoint] name pin
        if {[is_register [lindex [dict get $base_cells $name] 0]]} {
            error "eco1_layout: output $endpoint comes straight from a register"
        }
        set inst [$block findInst [layout_name $name]]
        if {$inst eq "NULL"} {
            error "eco1_layout: the driver $name of $endpoint is no longer in the layout"
        }
        set iterm [$inst findITerm $pin]
        dict set output_nets $endpoint [$iterm getNet]
    }
    set net [$iterm getNet]
    dict set touched [$net getName] 1
    $iterm disconnect
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            lappend sweep [$other getInst]
        }
    }
    if {![string match */D $endpoint]} {
        lappend sweep [$iterm getInst]
    }
}

# COPIED LOGIC
proc layout_net {net} {
    global eco_ports eco_drivers eco_cells base_cells input_nets output_nets block db layout_nets touched added
    if {[dict exists $layout_nets $net]} {
        return [dict get $layout_nets $net]
    }
    if {[dict exists $eco_ports $net] && [dict get $eco_ports $net] eq "input"} {
        if {![dict exists $input_nets $net]} {
            error "eco1_layout: no net of the layout carries the input $net"
        }
        lassign [dict get $input_nets $net] found polarity
        if {$polarity eq "complement"} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] [layout_name eco1_invert_$net]]
            [$inverter findITerm A] connect $found
            set found [odb::dbNet_create $block [layout_name eco1_in_$net]]
            [$inverter findITerm Y] connect $found
            lappend added $inverter
            dict set touched [[[$inverter findITerm A] getNet] getName] 1
        }
    } elseif {[dict exists $output_nets $net]} {
        set found [dict get $output_nets $net]
    } else {
        lassign [dict get $eco_drivers $net] name
        if {[is_register [lindex [dict get $eco_cells $name] 0]] && [dict exists $base_cells $name]} {
            set found [[[$block findInst [layout_name $name]] findITerm QN] getNet]
        } else {
            set found [odb::dbNet_create $block [layout_name eco1$net]]
        }
    }
    dict set layout_nets $net $found
    dict set touched [$found getName] 1
    return $found
}

set layout_nets {}
set added {}
foreach name [lsort [dict keys $copied]] {
    lassign [dict get $eco_cells $name] master connections
    if {[is_register $master]} {
        if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
            error "eco1_layout: register $name is a $master, which has no scan twin"
        }
        set master SDFHx${size}_$flavor
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [copy_name $name]]
    if {$inst eq "NULL"} {
        error "eco1_layout: cannot create [copy_name $name]"
    }
    dict for {pin net} $connections {
        if {$pin eq "CLK"} continue
        [$inst findITerm $pin] connect [layout_net $net]
    }
    lappend added $inst
}
foreach endpoint $changed {
    if {[regexp {^(.*)/D$} $endpoint -> register] && [dict exists $base_cells $register]} {
        set net [dict get [lindex [dict get $eco_cells $register] 1] D]
        [[$block findInst [layout_name $register]] findITerm D] connect [layout_net $net]
    }
}
global_connect
puts $record "cells_copied [llength $added]"

# DEAD GATES
# Old gates that drive nothing now go, and then the gates that fed only them
set removed {}
while {[llength $sweep]} {
    set sweep [lassign $sweep inst]
    if {$inst in $removed} continue
    set master [$inst getMaster]
    if {[is_register [$master getName]] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set dead 1
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set dead 0
            }
        } else {
            lappend inputs $net
        }
    }
    if {!$dead} continue
    lappend removed $inst
    puts $record "removed [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        dict set touched [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend sweep [$iterm getInst]
            }
        }
    }
}
puts $record "cells_removed [llength $removed]"

# PLACEMENT
# Each new cell starts at the middle of the arbiter and moves, round by round, to the mean of the pins
# that its nets reach. Clock and scan pins are joined only later, after the cells have their places.
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set arbiter_x 0
set arbiter_y 0
set arbiter_count 0
foreach inst [$block getInsts] {
    if {[string match $arbiter/* [$inst getName]] && $inst ni $added} {
        lassign [center $inst] x y
        incr arbiter_x $x
        incr arbiter_y $y
        incr arbiter_count
    }
}
set arbiter_x [expr {$arbiter_x / $arbiter_count}]
set arbiter_y [expr {$arbiter_y / $arbiter_count}]
set places {}
foreach inst $added {
    dict set places $inst [list $arbiter_x $arbiter_y]
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set nets 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pins {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $places $other_inst]} {
                    lappend pins [dict get $places $other_inst]
                } else {
                    lappend pins [center $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {![llength $pins]} continue
            set net_x 0.0
            set net_y 0.0
            foreach pin $pins {
                set net_x [expr {$net_x + [lindex $pin 0]}]
                set net_y [expr {$net_y + [lindex $pin 1]}]
            }
            set sum_x [expr {$sum_x + $net_x / [llength $pins]}]
            set sum_y [expr {$sum_y + $net_y / [llength $pins]}]
            incr nets
        }
        if {$nets} {
            dict set places $inst [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
        }
    }
}

# Fill cells in the window around those places make room; the ones that no new cell covers come
# back with their own names once the routes stand
set margin [expr {3 * $dbu}]
set place_xs [lmap place [dict values $places] {lindex $place 0}]
set place_ys [lmap place [dict values $places] {lindex $place 1}]
set window_x0 [expr {[tcl::mathfunc::min {*}$place_xs] - $margin}]
set window_x1 [expr {[tcl::mathfunc::max {*}$place_xs] + $margin}]
set window_y0 [expr {[tcl::mathfunc::min {*}$place_ys] - $margin}]
set window_y1 [expr {[tcl::mathfunc::max {*}$place_ys] + $margin}]
set fill_cells {}
proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]}]
}

foreach inst [$block getInsts] {
    if {![is_fill [$inst getMaster]]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $window_x0 || [$box xMin] >= $window_x1 || [$box yMax] <= $window_y0 || [$box yMin] >= $window_y1} continue
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
}
puts $record [format "fill_window_um %.2f %.2f %.2f %.2f fill_cells_lifted %d" [expr {double($window_x0) / $dbu}] \
    [expr {double($window_y0) / $dbu}] [expr {double($window_x1) / $dbu}] [expr {double($window_y1) / $dbu}] \
    [llength $fill_cells]]

foreach inst $added {
    lassign [dict get $places $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
set displacement 0.0
foreach inst $added {
    lassign [dict get $places $inst] x y
    lassign [center $inst] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts $record [format "largest_legalization_move_um %.2f" $displacement]

# CLOCK LEAVES
# Each new register joins the nearest leaf net of the built tree that already clocks registers straight
# from the clk port through buffers alone. No leaf takes more than three new sinks, so that its slew
# and the tree's balance stay close to what the tree builder left.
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

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "NULL" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[tree_port $net] ne "clk"} continue
    lappend leaves [list $net {*}[center $driver]]
}
set leaf_sinks 3
set leaf_load {}
foreach name $new_registers {
    set inst [$block findInst [layout_name $name]]
    lassign [center $inst] x y
    set best {}
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        if {[dict exists $leaf_load $net] && [dict get $leaf_load $net] >= $leaf_sinks} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    lassign $best distance net
    [$inst findITerm CLK] connect $net
    dict incr leaf_load $net
    dict set touched [$net getName] 1
    puts $record [format "clock [$inst getName] on [$net getName] %.1f um from its buffer" [expr {double($distance) / $dbu}]]
}
puts $record "clock_leaves_with_new_sinks [dict size $leaf_load] [lsort [lmap net [dict keys $leaf_load] {$net getName}]]"

# SCAN
# New registers take the scan enable of the nearest old scan flop, and each goes into the chain and
# the place in it that adds the least wire, always between two flops, so that scan_in and scan_out keep
# their ends. The chains are then evened out to within one flop: where two bands meet, flops change
# over to the neighbouring chain, each at the least added wire.
set chains {}
set chain ""
set handle [open $::env(ECO_BASE_CHAINS)]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        dict lappend chains $chain $name
    }
}
close $handle

# The register that feeds a scan input, through the buffers and inverter pairs of repair
proc chain_source {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $master]} {
            return [expr {$inversions % 2 ? "" : [$inst getName]}]
        }
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc check_chains {} {
    global block chains
    dict for {chain members} $chains {
        set previous ""
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco1_layout: chain $chain names $name, which the layout lacks"
            }
            if {$previous ne "" && [chain_source [$inst findITerm SI]] ne $previous} {
                error "eco1_layout: $name in chain $chain is not fed from $previous"
            }
            set previous $name
        }
    }
}

check_chains

proc flop_center {name} {
    global block flop_centers
    if {![info exists flop_centers($name)]} {
        set flop_centers($name) [center [$block findInst $name]]
    }
    return $flop_centers($name)
}

proc gap {first second} {
    lassign [flop_center $first] x0 y0
    lassign [flop_center $second] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

proc chain_wire {members} {
    set length 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        incr length [gap [lindex $members [expr {$index - 1}]] [lindex $members $index]]
    }
    return $length
}

# The cheapest place for a flop in a chain, ahead of the member at index, as {cost index}
proc cheapest_place {members name} {
    set best {}
    for {set index 1} {$index < [llength $members]} {incr index} {
        set before [lindex $members [expr {$index - 1}]]
        set after [lindex $members $index]
        set cost [expr {[gap $before $name] + [gap $name $after] - [gap $before $after]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $index]
        }
    }
    return $best
}

# A flop that leaves its chain hands the shift net that fed it to the next flop, and takes along its
# own, which fed the next flop through the buffers of repair
proc leave_chain {chain name} {
    global block chains touched
    set members [dict get $chains $chain]
    set index [lsearch -exact $members $name]
    set own [[$block findInst $name] findITerm SI]
    set next [[$block findInst [lindex $members [expr {$index + 1}]]] findITerm SI]
    set shift_net [$own getNet]
    set own_net [$next getNet]
    $own disconnect
    $next disconnect
    $next connect $shift_net
    dict set touched [$shift_net getName] 1
    dict set touched [$own_net getName] 1
    dict set chains $chain [lreplace $members $index $index]
    return $own_net
}

# A flop that joins a chain ahead of the member at index takes that member's shift net and feeds it
# its own
proc join_chain {chain index name own_net} {
    global block chains touched
    set members [dict get $chains $chain]
    set after [[$block findInst [lindex $members $index]] findITerm SI]
    set shift_net [$after getNet]
    $after disconnect
    [[$block findInst $name] findITerm SI] connect $shift_net
    $after connect $own_net
    dict set touched [$shift_net getName] 1
    dict set touched [$own_net getName] 1
    dict set chains $chain [linsert $members $index $name]
}

set base_wire {}
dict for {chain members} $chains {
    dict set base_wire $chain [chain_wire $members]
}

foreach name $new_registers {
    set inst [$block findInst [layout_name $name]]
    set nearest {}
    foreach other [$block getInsts] {
        if {![string match SDFH* [[$other getMaster] getName]] || $other in $added} continue
        set gap [gap [$inst getName] [$other getName]]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
            set nearest [list $gap $other]
        }
    }
    set enable [[[lindex $nearest 1] findITerm SE] getNet]
    [$inst findITerm SE] connect $enable
    dict set touched [$enable getName] 1
}

foreach name $new_registers {
    set inst [$block findInst [layout_name $name]]
    set best {}
    dict for {chain members} $chains {
        lassign [cheapest_place $members [$inst getName]] cost index
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $chain $index]
        }
    }
    lassign $best cost chain index
    join_chain $chain $index [$inst getName] [[$inst findITerm QN] getNet]
    puts $record [format "scan %s into chain %s, %.1f um more wire" [$inst getName] $chain [expr {double($cost) / $dbu}]]
}

# The chains in the order of their bands from west to east
set bands {}
dict for {chain members} $chains {
    set sum 0
    foreach name $members {
        incr sum [lindex [flop_center $name] 0]
    }
    lappend bands [list $chain [expr {$sum / [llength $members]}]]
}
set order [lmap band [lsort -integer -index 1 $bands] {lindex $band 0}]

# Walking east, a chain gets the longer share where the chains behind it would otherwise pass flops
# on. The count passed over each border then follows.
set total 0
dict for {chain members} $chains {
    incr total [llength $members]
}
set share [expr {$total / [llength $order]}]
set longer [expr {$total % [llength $order]}]
set left [llength $order]
set passed 0
set flows {}
foreach chain $order {
    set length [llength [dict get $chains $chain]]
    set target $share
    if {$longer > 0 && ($passed + $length > $share || $longer == $left)} {
        incr target
        incr longer -1
    }
    incr left -1
    set passed [expr {$passed + $length - $target}]
    lappend flows $passed
}

# Of the inner flops of one chain nearest the other's band, the one that changes over at the least
# added wire, to its cheapest place there
proc pass_flop {from to} {
    global chains record dbu
    set source [dict get $chains $from]
    set target [dict get $chains $to]
    set xs [lmap name $target {lindex [flop_center $name] 0}]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set candidates {}
    for {set index 1} {$index < [llength $source] - 1} {incr index} {
        set x [lindex [flop_center [lindex $source $index]] 0]
        lappend candidates [list [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}] $index]
    }
    set best {}
    foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 39] {
        set index [lindex $candidate 1]
        set name [lindex $source $index]
        set before [lindex $source [expr {$index - 1}]]
        set after [lindex $source [expr {$index + 1}]]
        set saved [expr {[gap $before $name] + [gap $name $after] - [gap $before $after]}]
        lassign [cheapest_place $target $name] cost place
        if {$best eq "" || $cost - $saved < [lindex $best 0]} {
            set best [list [expr {$cost - $saved}] $name $place]
        }
    }
    lassign $best cost name place
    join_chain $to $place $name [leave_chain $from $name]
    puts $record [format "scan %s from chain %s to chain %s, %.1f um more wire" $name $from $to \
        [expr {double($cost) / $dbu}]]
}

for {set border 0} {$border < [llength $order] - 1} {incr border} {
    set flow [lindex $flows $border]
    set west [lindex $order $border]
    set east [lindex $order [expr {$border + 1}]]
    for {set count 0} {$count < abs($flow)} {incr count} {
        if {$flow > 0} {
            pass_flop $west $east
        } else {
            pass_flop $east $west
        }
    }
}
check_chains

# The chains as they stand, in the form of the flow's own record
set handle [open $results/scan_chains.txt w]
dict for {chain members} $chains {
    puts $handle "chain $chain clock clk length [llength $members] from scan_in\[$chain\]"
    foreach name $members {
        puts $handle "  $name"
    }
    puts $handle "to scan_out\[$chain\]"
    puts $record [format "chain %s length %d flop_to_flop_wire_um %.1f base %.1f" $chain [llength $members] \
        [expr {double([chain_wire $members]) / $dbu}] [expr {double([dict get $base_wire $chain]) / $dbu}]]
}
close $handle

# ROUTING
# The wires of every net whose pins changed are taken out and routed again from new global routes.
# A pin without an access point (DRT-1231) can stop the router on a net that the edit did not touch:
# the wires of the nets that the message names are then taken out as well and the route runs again.
# Long new nets can break the antenna rule again; the router cures what it finds, and a second route
# follows any that check_antennas still reports.
proc route_changes {names label} {
    global block record reports
    set rerouted 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts $record "$label nets_rerouted $rerouted"
    global_route -end_incremental

    set arguments [list -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/eco1_${label}_drc.rpt]
    if {[catch {detailed_route {*}$arguments} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        puts $record "$label router stopped: $message"
        foreach word [regexp -all -inline {\S+} $message] {
            set word [string trim $word ".,;:'\""]
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $word -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                puts $record "$label wires also taken out of [$net getName]"
            }
        }
        detailed_route {*}$arguments
    }

    set antenna_nets [check_antennas -report_file $reports/eco1_${label}_antennas.log]
    if {$antenna_nets > 0} {
        puts $record "$label antenna_nets_after_route $antenna_nets"
        repair_antennas
        detailed_route {*}$arguments
        set antenna_nets [check_antennas -report_file $reports/eco1_${label}_antennas.log]
    }
    puts $record "$label antenna_nets $antenna_nets"
}

proc signal_nets {cells} {
    set names {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    return $names
}

# Repair may change only the new cells and the nets that reach their pins or that the edit rewired;
# every other cell and net is held by dont_touch, so that no old path is padded or resized
proc keep_old_design {} {
    global touched
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    set free $touched
    foreach inst [new_cells] {
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name [dict keys $free] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            unset_dont_touch [get_nets $name]
        }
    }
}

proc release_old_design {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
}

# New cells whose master or place differs from the given {name master location} list, or that are not
# in it
proc changed_cells {before} {
    set changed {}
    foreach inst [new_cells] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc new_cell_places {} {
    set places {}
    foreach inst [new_cells] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# REPAIR ON GLOBAL ROUTES
# The copies come at the sizes that synthesis chose without wires. Their compare of the walk's bank
# with the dequeue's puts deq_grant, and all that it feeds, behind the walk loop, four gates deep and
# on nets of the walker that now carry twice the load. They are sized and buffered on the global
# routes, with a margin for what detailed routing adds. The first call only sizes from a miss of some
# 90 ps; the second, started from the smaller miss, also buffers the walker's nets.
global_route -end_incremental
report_timing_figures placed
set before_repair [new_cell_places]
global_route -start_incremental
keep_old_design
repair_timing -setup -setup_margin 20 -skip_cell_moves
repair_timing -setup -setup_margin 20 -skip_cell_moves
release_old_design
detailed_placement
set repaired [changed_cells $before_repair]
puts $record "placed_repair cells_changed [llength $repaired] new_cells [llength [new_cells]]"
global_connect

route_changes [concat [dict keys $touched] [signal_nets [new_cells]]] route

# REPAIR ON EXTRACTED WIRES
# Setup misses left by the detailed routes are sized or buffered away, and hold is padded on the new
# nets to the flow's margin of 10 ps
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco1_route.spef
read_spef $results/eco1_route.spef
report_timing_figures routed

set before_repair [new_cell_places]
global_route -start_incremental
keep_old_design
repair_timing -setup -setup_margin 15 -skip_cell_moves -skip_pin_swap -skip_remap -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_cell_moves
release_old_design
detailed_placement
set repaired [changed_cells $before_repair]
puts $record "routed_repair cells_changed [llength $repaired] new_cells [llength [new_cells]]"
global_connect
if {[llength $repaired]} {
    route_changes [signal_nets $repaired] repair
} else {
    global_route -end_incremental
}

# FILL
# The lifted fill cells come back where no new cell stands; the remaining gaps get new fill
set added [new_cells]
set restored 0
foreach cell $fill_cells {
    lassign $cell name master x y orient
    set fill_master [$db findMaster $master]
    set x1 [expr {$x + [$fill_master getWidth]}]
    set y1 [expr {$y + [$fill_master getHeight]}]
    set covered 0
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box xMin] < $x1 && $x < [$box xMax] && [$box yMin] < $y1 && $y < [$box yMax]} {
            set covered 1
            break
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $fill_master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}

# Rows of either threshold flavor need fill of their own flavor (DPL-0050 otherwise)
set fill_masters {}
foreach vt {L SL} {
    foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_masters ${master}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO1_FILL_ $fill_masters
global_connect
puts $record "fill_cells_lifted [llength $fill_cells] restored $restored"
check_placement -verbose

# CHANGES AGAINST THE BASE
set counts {added 0 new_fill 0 removed 0 fill_removed 0 resized 0 moved 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_layout $name]} {
        lassign [dict get $base_layout $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            dict incr counts resized
            puts $record "resized $name"
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr counts moved
            puts $record "moved $name"
        }
    } elseif {[string match ECO1_FILL_* $name]} {
        dict incr counts new_fill
    } else {
        dict incr counts added
    }
}
dict for {name cell} $base_layout {
    if {[$block findInst $name] ne "NULL"} continue
    if {[is_fill [$db findMaster [lindex $cell 0]]]} {
        dict incr counts fill_removed
    } else {
        dict incr counts removed
    }
}
dict for {figure count} $counts {
    puts $record "cells_$figure $count"
}
if {[dict get $counts resized] || [dict get $counts moved]} {
    error "eco1_layout: cells of the base were resized or moved"
}

# TIMING OF THE CHANGED SLICE
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco1_layout.spef
read_spef $results/eco1_layout.spef
report_timing_figures after
foreach name $new_registers {
    set pin [get_pins [layout_name $name]/D]
    set setup [find_timing_paths -to $pin -path_delay max -corner slow]
    set hold [find_timing_paths -to $pin -path_delay min -corner fast]
    puts $record [format "new_register %s setup_ps %.1f hold_ps %.1f" $name [get_property $setup slack] \
        [get_property $hold slack]]
}
close $record

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
write_db $results/6_1_fill.odb
