# SPARE CELLS
# Islands of unused cells for later metal changes, placed among the logic after global placement.
# Every island holds SPARE_MIX, and the cells of SPARE_SPREAD are dealt over the islands one by one.
# Gates, buffers and tie cells are dont_touch, with every input on a tie cell of their island. Flops
# stay free, since the tree builder stops on a dont_touch sink: D is tied low, SE joins the scan enable
# of the nearest flop and CLK the clock port's own net, so that the stitching and the tree that follow
# take them in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set island_count $::env(SPARE_ISLANDS)
set spacing [expr {$::env(SPARE_SPACING) * $dbu}]

proc spare_master {name} {
    set master [[ord::get_db] findMaster ${name}_$::env(SPARE_FLAVOR)]
    if {$master eq "NULL"} {
        error "spare_cells: no master ${name}_$::env(SPARE_FLAVOR)"
    }
    return $master
}

# Masters first, so that a wrong name stops the flow before anything changes
foreach {name count} $::env(SPARE_MIX) {
    spare_master $name
}
foreach name $::env(SPARE_SPREAD) {
    spare_master $name
}
set tie_master [spare_master $::env(SPARE_TIE)]
set tie_pin [lindex [lmap mterm [$tie_master getMTerms] {
    expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
}] 0]
set clock_port [$block findBTerm $::env(SPARE_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spare_cells: no net on the clock port $::env(SPARE_CLOCK)"
}
set clock_net [$clock_port getNet]

# LOGIC DENSITY
# Cell area of the global placement in bins of 2 um. A bin is open to an island unless it touches a
# macro with its halo or has its centre in a box of SPARE_KEEPOUT.
set bin [expr {2 * $dbu}]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {([$core xMax] - $core_x) / $bin}]
set rows [expr {([$core yMax] - $core_y) / $bin}]
set halo [expr {1 * $dbu}]
set macros {}
set weight [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / $bin}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - $core_y) / $bin}]
    dict incr weight [list $column $row] [expr {[$master getWidth] * [$master getHeight] / 1000}]
}
set keepouts {}
foreach {x0 y0 x1 y1} $::env(SPARE_KEEPOUT) {
    lappend keepouts [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
}

set open_bins {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {$core_x + $column * $bin}]
        set y0 [expr {$core_y + $row * $bin}]
        set x1 [expr {$x0 + $bin}]
        set y1 [expr {$y0 + $bin}]
        set open 1
        foreach box $macros {
            lassign $box mx0 my0 mx1 my1
            if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
                set open 0
            }
        }
        foreach box $keepouts {
            lassign $box kx0 ky0 kx1 ky1
            if {($x0 + $x1) / 2 >= $kx0 && ($x0 + $x1) / 2 <= $kx1 && ($y0 + $y1) / 2 >= $ky0 && ($y0 + $y1) / 2 <= $ky1} {
                set open 0
            }
        }
        set key [list $column $row]
        if {$open && [dict exists $weight $key]} {
            lappend open_bins [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [dict get $weight $key]]
        }
    }
}
if {[llength $open_bins] < $island_count} {
    error "spare_cells: [llength $open_bins] open bins with logic for $island_count islands"
}

# ISLAND PLACES
# The heaviest bins SPARE_SPACING apart start the islands. Each island then moves to the centre of the
# logic nearest to it, which gives every island an equal share of the logic, and lands on the nearest
# open bin that is at least half as full as the mean.
proc spare_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set centres {}
foreach candidate [lsort -integer -decreasing -index 2 $open_bins] {
    if {[llength $centres] == $island_count} break
    set apart 1
    foreach centre $centres {
        if {[spare_distance $candidate $centre] < $spacing} {
            set apart 0
        }
    }
    if {$apart} {
        lappend centres [lrange $candidate 0 1]
    }
}
if {[llength $centres] < $island_count} {
    error "spare_cells: only [llength $centres] bins lie $::env(SPARE_SPACING) um apart"
}

for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $island_count {0.0 0.0 0.0}]
    foreach point $open_bins {
        set nearest 0
        for {set index 1} {$index < $island_count} {incr index} {
            if {[spare_distance $point [lindex $centres $index]] < [spare_distance $point [lindex $centres $nearest]]} {
                set nearest $index
            }
        }
        lassign [lindex $sums $nearest] sum_x sum_y sum_weight
        lassign $point x y point_weight
        lset sums $nearest [list [expr {$sum_x + $x * $point_weight}] [expr {$sum_y + $y * $point_weight}] \
            [expr {$sum_weight + $point_weight}]]
    }
    set centres [lmap sum $sums centre $centres {
        lassign $sum sum_x sum_y sum_weight
        expr {$sum_weight > 0 ? [list [expr {round($sum_x / $sum_weight)}] [expr {round($sum_y / $sum_weight)}]] : $centre}
    }]
}

set total_weight 0
foreach point $open_bins {
    incr total_weight [lindex $point 2]
}
set full [expr {$total_weight / [llength $open_bins] / 2}]
set centres [lmap centre $centres {
    set best {}
    foreach point $open_bins {
        if {[lindex $point 2] < $full} continue
        if {$best eq {} || [spare_distance $point $centre] < [spare_distance $best $centre]} {
            set best $point
        }
    }
    lrange $best 0 1
}]
set centres [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
for {set first 0} {$first < $island_count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $island_count} {incr second} {
        set apart [spare_distance [lindex $centres $first] [lindex $centres $second]]
        if {$apart < $spacing} {
            error [format "spare_cells: islands %d and %d lie %.1f um apart, under SPARE_SPACING" \
                $first $second [expr {double($apart) / $dbu}]]
        }
    }
}

# CELLS OF EACH ISLAND
set islands [lrepeat $island_count {}]
for {set island 0} {$island < $island_count} {incr island} {
    foreach {name count} $::env(SPARE_MIX) {
        for {set copy 0} {$copy < $count} {incr copy} {
            lset islands $island [concat [lindex $islands $island] [list $name]]
        }
    }
}
set deal 0
foreach name $::env(SPARE_SPREAD) {
    set island [expr {$deal % $island_count}]
    lset islands $island [concat [lindex $islands $island] [list $name]]
    incr deal
}

# Scan flops of the design, for the scan enable of the nearest one
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"} {
        lappend flops [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
    }
}
if {![llength $flops]} {
    error "spare_cells: no scan flop with a scan enable"
}

proc spare_inputs {master} {
    lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
    }
}

# The cells go in groups, each behind its own tie cell of at most SPARE_TIE_FANOUT loads. A flop's
# D is its only tied pin.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_width [expr {4 * $dbu}]
set total_cells 0
set total_area 0.0
for {set island 0} {$island < $island_count} {incr island} {
    set counts {}
    set order {}
    set ties 0
    set loads $::env(SPARE_TIE_FANOUT)
    foreach name [lindex $islands $island] {
        set master [spare_master $name]
        set tied [expr {[string match SDFH* $name] ? {D} : [spare_inputs $master]}]
        if {$loads + [llength $tied] > $::env(SPARE_TIE_FANOUT)} {
            set tie [odb::dbInst_create $block $tie_master spare_${island}_$::env(SPARE_TIE)_$ties]
            set tie_net [odb::dbNet_create $block spare_${island}_tie_$ties]
            [$tie findITerm $tie_pin] connect $tie_net
            $tie setDoNotTouch 1
            lappend order $tie
            incr ties
            set loads 0
        }
        set copy [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
        dict set counts $name [expr {$copy + 1}]
        set inst [odb::dbInst_create $block $master spare_${island}_${name}_$copy]
        foreach pin $tied {
            [$inst findITerm $pin] connect $tie_net
        }
        incr loads [llength $tied]
        if {[string match SDFH* $name]} {
            [$inst findITerm CLK] connect $clock_net
        } else {
            $inst setDoNotTouch 1
        }
        lappend order $inst
    }

    # Rows of at most 4 um about the island's centre, filled in turn above and below it
    lassign [lindex $centres $island] centre_x centre_y
    set lines {{}}
    set width 0
    foreach inst $order {
        set cell_width [[$inst getMaster] getWidth]
        if {$width + $cell_width > $row_width && [llength [lindex $lines end]]} {
            lappend lines {}
            set width 0
        }
        lset lines end [concat [lindex $lines end] [list $inst]]
        incr width $cell_width
    }
    set base_row [expr {($centre_y - $core_y) / $row_height}]
    set area 0.0
    for {set line 0} {$line < [llength $lines]} {incr line} {
        set step [expr {($line + 1) / 2}]
        set y [expr {$core_y + ($base_row + ($line % 2 ? $step : -$step)) * $row_height}]
        set width 0
        foreach inst [lindex $lines $line] {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {$core_x + (($centre_x - $width / 2 - $core_x) / $site_width) * $site_width}]
        foreach inst [lindex $lines $line] {
            set master [$inst getMaster]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }

    # Each flop takes the scan enable net of the nearest design flop
    foreach inst $order {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set nearest {}
        foreach flop $flops {
            set apart [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
            if {$nearest eq {} || $apart < [lindex $nearest 0]} {
                set nearest [list $apart [lindex $flop 2]]
            }
        }
        [$inst findITerm SE] connect [lindex $nearest 1]
    }
    incr total_cells [llength $order]
    set total_area [expr {$total_area + $area}]
    puts [format "Spare island %d at (%.1f, %.1f) um: %d cells, %d ties, %.2f um2" $island \
        [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] [llength $order] $ties $area]
}
puts [format "Spare cells: %d in %d islands, %.2f um2" $total_cells $island_count $total_area]

# Nearest island to each unit that SPARE_UNITS names, for the record
foreach unit $::env(SPARE_UNITS) {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
        if {[string first $unit/ [$inst getName]] == 0 || [string first $unit. [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} {
        error "spare_cells: no cell of $unit"
    }
    set unit_centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set nearest 0
    for {set island 1} {$island < $island_count} {incr island} {
        if {[spare_distance $unit_centre [lindex $centres $island]] < [spare_distance $unit_centre [lindex $centres $nearest]]} {
            set nearest $island
        }
    }
    puts [format "Spare cells: %s (%d cells, centre %.1f, %.1f um) is %.1f um from island %d" $unit $count \
        [expr {double([lindex $unit_centre 0]) / $dbu}] [expr {double([lindex $unit_centre 1]) / $dbu}] \
        [expr {double([spare_distance $unit_centre [lindex $centres $nearest]]) / $dbu}] $nearest]
}

global_connect
