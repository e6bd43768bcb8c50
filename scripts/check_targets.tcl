# INPUTS
set level $::env(CHECK_LEVEL)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir
set results {}
set misses 0

proc record {target figure limit passed} {
    global results misses
    set verdict [expr {$passed ? "pass" : "MISS"}]
    if {!$passed} {
        incr misses
    }
    lappend results [format "%-4s %-26s %-44s %s" $verdict $target $figure $limit]
}

proc fail {message} {
    puts "check_targets: $message"
    exit 1
}

# SETTINGS
# Every line of the level's settings must be a comment, an assignment, an include of another settings
# file of the project (a grade's, which takes the 900 MHz level's and changes some), the removal of a
# setting, or the export of one that make's command line gives (it sets no value here), so that a
# setting that this check misses cannot hide in a line that it skips.
proc read_settings {path {prefix ""} {settings {}}} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set number 0
    foreach line $lines {
        incr number
        if {$prefix ne "" && ![string match "export $prefix*" $line]} continue
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {[regexp {^include\s+\$\(PROJECT_DIR\)/(\S+)$} $line -> included]} {
            set settings [read_settings $included $prefix $settings]
            continue
        }
        if {[regexp {^(?:undefine|unexport)\s+([A-Z][A-Z0-9_]*)$} $line -> name]} {
            dict unset settings $name
            continue
        }
        if {[regexp {^export\s+[A-Z][A-Z0-9_]*$} $line]} continue
        if {![regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$} $line -> name value]} {
            fail "$path:$number: unparsed line: $line"
        }
        dict set settings $name $value
    }
    return $settings
}

proc setting {settings name} {
    if {![dict exists $settings $name]} {
        fail "setting $name is missing"
    }
    return [dict get $settings $name]
}

set settings [read_settings $::env(CHECK_CONFIG)]
set floor [read_settings $::env(CHECK_FLOW) FLOOR_]

# DESIGN
foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef]} {
        fail "cannot read $lef"
    }
    read_lef $lef
}
if {![file readable $::env(CHECK_DEF)]} {
    fail "cannot read $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$::env(CHECK_DEF) holds [$block getName], not $level"
}
set tech [$db getTech]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set die_width [expr {[$die dx] * $to_um}]
set die_height [expr {[$die dy] * $to_um}]
set row [lindex [$block getRows] 0]
if {$row eq ""} {
    fail "the DEF has no rows"
}
set site_width [expr {[[$row getSite] getWidth] * $to_um}]
set row_height [expr {[[$row getSite] getHeight] * $to_um}]

proc box_um {box} {
    global to_um
    list [expr {[$box xMin] * $to_um}] [expr {[$box yMin] * $to_um}] \
        [expr {[$box xMax] * $to_um}] [expr {[$box yMax] * $to_um}]
}

proc layer_level {name} {
    global tech
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        fail "$name is no routing layer"
    }
    return [$layer getRoutingLevel]
}

# DEF orientations against the plan's names
set orientation_names {R0 R0 MY MY MX MX R180 R180}

# UTILIZATION
# Standard cells (scan flops and placement's buffers included, taps left out) and macros over the slice
# outline. The outline can only grow in steps of 8 sites by 2 rows, so the utilization can be held to
# the target only within the share of one such step in each direction. A grade that pins the outline
# (SLICE_OUTLINE) has a ceiling of its own instead (SLICE_PLACED_CEILING), at most 58%.
if {$level eq "voq_slice"} {
    set target [expr {[setting $settings SLICE_UTILIZATION] + 0.0}]
    if {abs($target - 0.53) > 1e-9} {
        record utilization_setting $target 0.53 0
    }
    set pinned [expr {[dict exists $settings SLICE_OUTLINE] && [dict get $settings SLICE_OUTLINE] ne ""}]
    if {$pinned} {
        set ceiling [expr {[setting $settings SLICE_PLACED_CEILING] + 0.0}]
        lassign [dict get $settings SLICE_OUTLINE] pinned_width pinned_height
        record outline_pinned [format "%.3f x %.3f um" $die_width $die_height] "$pinned_width x $pinned_height um" \
            [expr {abs($die_width - $pinned_width) < 1e-6 && abs($die_height - $pinned_height) < 1e-6}]
        record ceiling_setting $ceiling "at most 0.58" [expr {$ceiling <= 0.58 + 1e-9}]
    }
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
    set tolerance [expr {0.53 * (8 * $site_width / $die_width + 2 * $row_height / $die_height)}]
    set placed [format "%.2f%% (cells %.1f um2, macros %.1f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
    if {$pinned} {
        record utilization $placed [format "at most %.0f%%" [expr {100 * $ceiling}]] [expr {$utilization <= $ceiling}]
    } else {
        record utilization $placed [format "53%% +- %.2f" [expr {100 * $tolerance}]] \
            [expr {abs($utilization - 0.53) <= $tolerance}]
    }
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "voq_slice"} {
    set expected {u_bank0 MY u_bank1 MY u_bank2 R0 u_bank3 R0 u_qa MY u_qb R0}
    set found {}
    foreach inst $macros {
        regexp {^([^.]+)} [$inst getName] -> unit
        dict set found $unit $inst
    }
    if {[llength $macros] != 6} {
        record macro_count [llength $macros] 6 0
    }
    foreach {unit orientation} $expected {
        if {![dict exists $found $unit]} {
            record macro_$unit missing $orientation 0
            continue
        }
        set placed [dict get $orientation_names [[dict get $found $unit] getOrient]]
        record orientation_$unit $placed $orientation [expr {$placed eq $orientation}]
    }

    # The walk channel lies between the west pair's east edges and the east pair's west edges
    if {[dict exists $found u_bank0] && [dict exists $found u_bank3]} {
        set west_edge 0.0
        set east_edge $die_width
        foreach unit {u_bank0 u_bank1} {
            set west_edge [expr {max($west_edge, [lindex [box_um [[dict get $found $unit] getBBox]] 2])}]
        }
        foreach unit {u_bank2 u_bank3} {
            set east_edge [expr {min($east_edge, [lindex [box_um [[dict get $found $unit] getBBox]] 0])}]
        }
        set channel [expr {$east_edge - $west_edge}]
        set planned [setting $settings SLICE_WALK_CHANNEL]
        record walk_channel [format "%.3f um" $channel] "$planned um +- 2 sites" \
            [expr {abs($channel - $planned) <= 2 * $site_width + 1e-6}]
    }
} else {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "voq_slice" || ![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
            record macro_[$inst getName] [[$inst getMaster] getName] voq_slice 0
            continue
        }
        dict set found $index $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7}} {
        fail "expected slices u_slice_0 to u_slice_7, found [lsort [dict keys $found]]"
    }

    # Two rows of four, the north row in R0 against the north edge, the south row in MX against the
    # south edge, numbered from west to east
    for {set index 0} {$index < 8} {incr index} {
        set inst [dict get $found $index]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set placed [dict get $orientation_names [$inst getOrient]]
        if {$index < 4} {
            set orientation R0
            set edge_ok [expr {abs($y1 - $die_height) < 1e-6}]
        } else {
            set orientation MX
            set edge_ok [expr {abs($y0) < 1e-6}]
        }
        record orientation_u_slice_$index $placed $orientation [expr {$placed eq $orientation}]
        record row_u_slice_$index [format "y %.3f to %.3f" $y0 $y1] [expr {$index < 4 ? "north edge" : "south edge"}] $edge_ok
    }

    # CHANNELS
    set limit 12.0
    set planned [dict get $floor FLOOR_CHANNEL]
    record channel_setting "$planned um" "at most $limit um" [expr {$planned <= $limit}]
    foreach first {0 4} {
        for {set index $first} {$index < $first + 3} {incr index} {
            set west [lindex [box_um [[dict get $found $index] getBBox]] 2]
            set east [lindex [box_um [[dict get $found [expr {$index + 1}]] getBBox]] 0]
            set channel [expr {$east - $west}]
            record channel_${index}_[expr {$index + 1}] [format "%.3f um" $channel] "above 0, at most $limit um" \
                [expr {$channel > 0 && $channel <= $limit}]
        }
    }

    # OUTLINE
    # The die is built on the slices' grid: the slice grows in steps of 8 sites by 2 rows, each strip
    # and channel is rounded to 8 sites and the spine to a row. The ratio can be held to 2:1 only
    # within the larger of the resulting errors, over the die's height.
    set width_error [expr {4 * 8 * $site_width + 5 * 8 * $site_width / 2.0}]
    set height_error [expr {2 * (2 * 2 * $row_height + $row_height / 2.0)}]
    set tolerance [expr {max($width_error, $height_error) / $die_height}]
    set ratio [expr {$die_width / $die_height}]
    record outline_ratio [format "%.4f (%.3f x %.3f um)" $ratio $die_width $die_height] \
        [format "2 +- %.4f" $tolerance] [expr {abs($ratio - 2.0) <= $tolerance}]
}

# KEEP-OUTS
# No standard cell, tap or buffer within the halo of the settings around any macro.
set halo_x 0.0
set halo_y 0.0
foreach name {MACRO_PLACE_HALO MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [setting $settings $name]
    switch $name {
        MACRO_PLACE_HALO {
            lassign $value x y
            set halo_x [expr {max($halo_x, $x)}]
            set halo_y [expr {max($halo_y, $y)}]
        }
        MACRO_ROWS_HALO_X {
            set halo_x [expr {max($halo_x, $value)}]
        }
        MACRO_ROWS_HALO_Y {
            set halo_y [expr {max($halo_y, $value)}]
        }
    }
}
record halo_setting "$halo_x x $halo_y um" "above 0" [expr {$halo_x > 0 && $halo_y > 0}]
set zones {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend zones [list [$inst getName] [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
        [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set intruders 0
set first_intruder ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach zone $zones {
        lassign $zone macro zx0 zy0 zx1 zy1
        if {$x0 < $zx1 - 1e-6 && $zx0 < $x1 - 1e-6 && $y0 < $zy1 - 1e-6 && $zy0 < $y1 - 1e-6} {
            incr intruders
            if {$first_intruder eq ""} {
                set first_intruder " (first [$inst getName] at $macro)"
            }
        }
    }
}
record keep_out "$intruders cells inside$first_intruder" "0 cells" [expr {$intruders == 0}]

# PINS
# The slice's pins all lie on the spine edge, which is its south edge as drawn, grouped from west to
# east as dequeue and link, then register bus, time base, clock, reset and test, then credits,
# returns and drop report. The top's edges follow the interface's edge list.
if {$level eq "voq_slice"} {
    set sides {
        west   {^(link_|deq_|desc_)}
        middle {^(reg_|time_|clk$|rst_n$|slice_id|init_done$|scan_)}
        east   {^(credit_|ret_|drop_)}
    }
} else {
    set sides {
        west  {^(cell_in|link_|deq_)}
        east  {^(cell_out|credit_|ret_)}
        south {^(drop_|ring_|clk$|rst_n$|scan_|test_mode$)}
    }
}
set pin_layer_limit [expr {$level eq "voq_slice" ? "M5" : "M7"}]
set limit_level [layer_level $pin_layer_limit]
set span {}
set faults {}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set group ""
    foreach {side pattern} $sides {
        if {[regexp $pattern $name]} {
            set group $side
            break
        }
    }
    if {$group eq ""} {
        lappend faults "$name in no group"
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend faults "$name not placed"
        continue
    }
    incr pins
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            set layer [[$box getTechLayer] getName]
            if {[layer_level $layer] > $limit_level} {
                lappend faults "$name on $layer"
            }
            if {$level eq "voq_slice"} {
                set edge [expr {$y0 < 1e-6 ? "south" : "off"}]
                if {$layer ne [setting $settings SLICE_PIN_LAYER] || $layer ne "M5"} {
                    lappend faults "$name on $layer"
                }
                if {$edge ne "south"} {
                    lappend faults "$name off the south edge"
                }
                set centre [expr {($x0 + $x1) / 2.0}]
                if {![dict exists $span $group]} {
                    dict set span $group [list $centre $centre]
                }
                lassign [dict get $span $group] low high
                dict set span $group [list [expr {min($low, $centre)}] [expr {max($high, $centre)}]]
            } else {
                set edge off
                if {$x0 < 1e-6} {
                    set edge west
                } elseif {$x1 > $die_width - 1e-6} {
                    set edge east
                } elseif {$y0 < 1e-6} {
                    set edge south
                }
                if {$edge eq "off"} {
                    lappend faults "$name on no edge"
                } elseif {$edge ne $group} {
                    lappend faults "$name on the $edge edge"
                }
            }
        }
    }
}
if {$level eq "voq_slice"} {
    foreach {west east} {west middle middle east} {
        if {![dict exists $span $west] || ![dict exists $span $east]} {
            lappend faults "no $west or $east group"
        } elseif {[lindex [dict get $span $west] 1] >= [lindex [dict get $span $east] 0]} {
            lappend faults "$west group overlaps $east group"
        }
    }
}
record pin_sides "$pins pins, [llength $faults] faults [lrange $faults 0 2]" \
    [expr {$level eq "voq_slice" ? "south edge, M5, west-middle-east" : "west, east, south as listed"}] \
    [expr {[llength $faults] == 0 && $pins > 0}]

# ROUTING LAYERS
set lowest [setting $settings MIN_ROUTING_LAYER]
set highest [setting $settings MAX_ROUTING_LAYER]
if {$level eq "voq_slice"} {
    record routing_layers "$lowest to $highest" "within M1 to M5" \
        [expr {[layer_level $lowest] >= 1 && [layer_level $highest] <= 5}]
} else {
    # The cell bus needs M6 and M7 over the slices
    record routing_layers "$lowest to $highest" "up to M7" \
        [expr {[layer_level $lowest] >= 1 && [layer_level $highest] == 7}]
}
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {[layer_level $layer] > $limit_level && $layer ni $supply_layers} {
                lappend supply_layers $layer
            }
        }
    }
}
record supply_layers "[llength $supply_layers] layers above $pin_layer_limit $supply_layers" "none" \
    [expr {[llength $supply_layers] == 0}]

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI and QN, and through buffers and inverters,
# to its scan_out port. Flops are the cells with a clock pin that hold state; the synchronizers are
# found by their wrappers' instance names in the RTL.
proc is_flop {master} {
    regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The input port behind a pin, through repeaters and clock gates
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        if {[is_repeater [$inst getMaster]]} {
            set input [$inst findITerm A]
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The chain stages that a net feeds: scan inputs, the scan_out port or a slice's scan pin
proc chain_sinks {net inversions} {
    set sinks {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_flop $master] && $pin eq "SI"} {
            lappend sinks [list flop $inst $inversions]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend sinks [list block "[$inst getName]/$pin" $inversions]
        } elseif {[is_repeater $master]} {
            set step [string match INV* [$master getName]]
            lappend sinks {*}[chain_sinks [[output_of $inst] getNet] [expr {$inversions + $step}]]
        }
    }
    return $sinks
}

set synchronizer_units {}
foreach path $::env(CHECK_RTL) {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {- unit} [regexp -all -inline {\m(?:voq_sync|voq_reset_sync)\M\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(} $text] {
        lappend synchronizer_units $unit
    }
}

set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![is_flop [$inst getMaster]]} continue
    set synchronizer 0
    foreach part [split [$inst getName] .] {
        if {$part in $synchronizer_units} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        lappend synchronizers [$inst getName]
    } else {
        dict set flops [$inst getName] ""
    }
}

set expected_chains [setting $settings SCAN_CLOCK_CHAINS]
set first_port [expr {[dict exists $settings SCAN_FIRST_PORT] ? [dict get $settings SCAN_FIRST_PORT] : 0}]
if {$level eq "voq_slice"} {
    set planned {clk 4}
    set planned_first 0
} else {
    set planned {clk 3 ring_clk 1}
    set planned_first 32
}
record chain_setting "$expected_chains from $first_port" "$planned from $planned_first" \
    [expr {$expected_chains eq $planned && $first_port == $planned_first}]

set lengths {}
set chain_record [open $out_dir/chains.txt w]
set port $planned_first
foreach {clock count} $planned {
    for {set chain 0} {$chain < $count} {incr chain; incr port} {
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        if {$scan_in eq "NULL"} {
            record chain_$port "no scan_in\[$port\]" "$clock chain" 0
            continue
        }
        set net [$scan_in getNet]
        set length 0
        set inversions 0
        set end ""
        set clocks {}
        set faults {}
        while {1} {
            set sinks [chain_sinks $net 0]
            if {[llength $sinks] != 1} {
                lappend faults "[llength $sinks] chain stages after [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
                break
            }
            lassign [lindex $sinks 0] kind object steps
            incr inversions $steps
            if {$kind ne "flop"} {
                set end $object
                break
            }
            set name [$object getName]
            if {![dict exists $flops $name]} {
                lappend faults "$name [expr {$name in $synchronizers ? "is a synchronizer" : "met twice"}]"
                break
            }
            if {[dict get $flops $name] ne ""} {
                lappend faults "$name already on chain [dict get $flops $name]"
                break
            }
            dict set flops $name $port
            incr length
            incr inversions
            set source [source_port [$object findITerm CLK]]
            if {$source ne $clock} {
                lappend faults "$name clocked from '$source'"
            }
            if {[source_port [$object findITerm SE]] ne "scan_en"} {
                lappend faults "$name SE not on scan_en"
            }
            puts $chain_record "$port $name"
            set net [[$object findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$port\]"} {
            lappend faults "ends at '$end'"
        }
        puts $chain_record "$port length $length inversions $inversions end $end"
        dict lappend lengths $clock $length
        record chain_$port "$length flops on $clock, [llength $faults] faults [lrange $faults 0 1]" \
            "$clock, scan_in to scan_out" [expr {[llength $faults] == 0 && $length > 0}]
    }
}

# The top hands chains 0 to 31 to the slices, four each
if {$level eq "voq_top"} {
    set faults {}
    for {set port 0} {$port < 32} {incr port} {
        set slice_pin "u_slice_[expr {$port / 4}]/scan_in\[[expr {$port % 4}]\]"
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set sinks [expr {$scan_in eq "NULL" ? {} : [chain_sinks [$scan_in getNet] 0]}]
        if {[llength $sinks] != 1 || [lindex $sinks 0 1] ne $slice_pin || [lindex $sinks 0 2] % 2} {
            lappend faults "scan_in\[$port\] reaches '[lsort [lmap sink $sinks {lindex $sink 1}]]'"
        }
        set slice [$block findInst u_slice_[expr {$port / 4}]]
        set output [$slice findITerm "scan_out\[[expr {$port % 4}]\]"]
        set sinks [expr {$output eq "NULL" ? {} : [chain_sinks [$output getNet] 0]}]
        if {[llength $sinks] != 1 || [lindex $sinks 0 1] ne "scan_out\[$port\]" || [lindex $sinks 0 2] % 2} {
            lappend faults "slice scan_out of chain $port reaches '[lsort [lmap sink $sinks {lindex $sink 1}]]'"
        }
    }
    record slice_chains "[llength $faults] faults [lrange $faults 0 1]" "scan_in/out 4s to 4s+3 on slice s" \
        [expr {[llength $faults] == 0}]
}
close $chain_record

dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    record chain_balance_$clock "lengths $counts" "within 1" [expr {$spread <= 1}]
}

set unchained {}
dict for {name chain} $flops {
    if {$chain eq ""} {
        lappend unchained $name
    }
}
record flops_on_chains "[expr {[dict size $flops] - [llength $unchained]}] of [dict size $flops], off: [lrange $unchained 0 2]" \
    "all but [llength $synchronizers] synchronizer flops" [expr {[llength $unchained] == 0 && [dict size $flops] > 0}]
foreach unit $synchronizer_units {
    set members [lsearch -all -regexp $synchronizers "(^|\\.)$unit\\."]
    record synchronizer_$unit "[llength $members] flops, off every chain" "at least 1" [expr {[llength $members] > 0}]
}

# RESULT
set report [open $out_dir/targets.rpt w]
foreach line $results {
    puts $line
    puts $report $line
}
close $report
if {$misses} {
    puts "check_targets: $level misses $misses targets"
    exit 1
}
puts "check_targets: $level meets every target"
