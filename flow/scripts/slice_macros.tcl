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
set bottom [expr {[$core yMin] * $to_um}]
set top [expr {[$core yMax] * $to_um}]
set master [$qa getMaster]
set macro_width [expr {[$master getWidth] * $to_um}]
set macro_height [expr {[$master getHeight] * $to_um}]
set site_width 0.054
set row_height 0.27

proc on_sites {x} {
    upvar left left site_width site_width
    expr {$left + round(($x - $left) / $site_width) * $site_width}
}

# Bottom edge of a macro whose top lies at or below the given height, on a row boundary
proc below {upper} {
    upvar bottom bottom row_height row_height macro_height macro_height
    expr {$bottom + floor(($upper - $macro_height - $bottom) / $row_height + 1e-6) * $row_height}
}

proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Slice macro %-40s %-2s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}

# CHUNK BANKS
# Two stacked pairs along the north edge, away from the pins, face each other across the walk channel:
# CB0 over CB1 in MY with pins to the east, CB2 over CB3 in R0 with pins to the west.
set centre [expr {($left + $right) / 2.0}]
set channel $::env(SLICE_WALK_CHANNEL)
set west_column [on_sites [expr {$centre - $channel / 2.0 - $macro_width}]]
set east_column [on_sites [expr {$centre + $channel / 2.0}]]
set upper_row [below $top]
set lower_row [below $upper_row]
put [dict get $banks 0] $west_column $upper_row MY
put [dict get $banks 1] $west_column $lower_row MY
put [dict get $banks 2] $east_column $upper_row R0
put [dict get $banks 3] $east_column $lower_row R0

# QUEUE TABLES
# QA in the north-west corner and QB in the north-east corner, their pins facing the control logic
# between them and the banks.
put $qa $left $upper_row MY
put $qb [on_sites [expr {$right - $macro_width}]] $upper_row R0
