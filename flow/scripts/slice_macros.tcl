# FIND THE SRAMS
# The chunk banks and the queue tables are told apart by their instance paths.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set banks {}
set qa {}
set qb {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set name [$inst getName]
    if {[regexp $::env(SLICE_BANK_PATTERN) $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[regexp $::env(SLICE_QA_PATTERN) $name]} {
        lappend qa $inst
    } elseif {[regexp $::env(SLICE_QB_PATTERN) $name]} {
        lappend qb $inst
    } else {
        error "slice_macros: SRAM $name is neither a chunk bank nor a queue table"
    }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3} || [llength $qa] != 1 || [llength $qb] != 1} {
    error "slice_macros: expected chunk banks 0 to 3, one QA and one QB; found banks [dict keys $banks], [llength $qa] QA, [llength $qb] QB"
}

# GRID
set core [$block getCoreArea]
set left [expr {[$core xMin] * $to_um}]
set right [expr {[$core xMax] * $to_um}]
set top [expr {[$core yMax] * $to_um}]
set master [$qa getMaster]
set macro_width [expr {[$master getWidth] * $to_um}]
set macro_height [expr {[$master getHeight] * $to_um}]
set site_width 0.054

proc on_sites {x} {
    upvar left left site_width site_width
    expr {$left + round(($x - $left) / $site_width) * $site_width}
}

# Bottom edge of a macro whose top lies at or below the given height. Bottoms stand on multiples of
# 0.048 um, which puts the macro's M4 pins (0.060 um above a multiple of 0.048 inside the macro) on the
# M4 tracks (0.012 um above a multiple of 0.048); off the tracks the router finds no access to them.
# The grid is finer than the rows, so that the banks keep the gap and the strips that the floorplan
# asks for.
set pin_grid 0.048
proc below {upper} {
    upvar pin_grid pin_grid macro_height macro_height
    expr {floor(($upper - $macro_height) / $pin_grid + 1e-6) * $pin_grid}
}

# Left edge of a macro column, moved by whole sites as little as it takes to centre its pins (0.024 um
# wide at the pin edge) within 6 nm of an M3 track. Between the tracks the router reaches a pin with a
# wire end that runs past it, towards the SRAM's own M4 supply bar 24 nm beyond.
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridPatternX 0] track_origin - track_step
set track_origin [expr {$track_origin * $to_um}]
set track_step [expr {$track_step * $to_um}]

proc on_pin_tracks {x pin_centre} {
    upvar left left right right macro_width macro_width site_width site_width \
        track_origin track_origin track_step track_step
    for {set step 0} {$step < 20} {incr step} {
        foreach candidate [list [expr {$x - $step * $site_width}] [expr {$x + $step * $site_width}]] {
            if {$candidate < $left - 1e-6 || $candidate + $macro_width > $right + 1e-6} continue
            set phase [expr {fmod($candidate + $pin_centre - $track_origin, $track_step)}]
            if {$phase <= 0.006 || $phase >= $track_step - 0.006} {
                return $candidate
            }
        }
    }
    error "slice_macros: no column near $x puts its pins on M3 tracks"
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Slice macro %-40s %-2s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# CHUNK BANKS
# Two stacked pairs along the north edge, away from the pins, face each other across the walk channel:
# CB0 over CB1 in MY with pins to the east, CB2 over CB3 in R0 with pins to the west. SLICE_BANK_GAP
# separates the banks of a pair.
set centre [expr {($left + $right) / 2.0}]
set channel $::env(SLICE_WALK_CHANNEL)
set west_column [on_pin_tracks [on_sites [expr {$centre - $channel / 2.0 - $macro_width}]] [expr {$macro_width - 0.012}]]
set east_column [on_pin_tracks [on_sites [expr {$centre + $channel / 2.0}]] 0.012]
set upper_row [below $top]
set lower_row [below [expr {$upper_row - $::env(SLICE_BANK_GAP)}]]
put [dict get $banks 0] $west_column $upper_row MY
put [dict get $banks 1] $west_column $lower_row MY
put [dict get $banks 2] $east_column $upper_row R0
put [dict get $banks 3] $east_column $lower_row R0

# QUEUE TABLES
# QA in the north-west corner and QB in the north-east corner, their pins facing the control logic
# between them and the banks.
put $qa [on_pin_tracks $left [expr {$macro_width - 0.012}]] $upper_row MY
put $qb [on_pin_tracks [on_sites [expr {$right - $macro_width}]] 0.012] $upper_row R0
