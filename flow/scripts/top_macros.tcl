# FIND THE SLICES
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "voq_slice"} continue
    if {![regexp $::env(TOP_SLICE_PATTERN) [$inst getName] -> index]} {
        error "top_macros: slice [$inst getName] has no number"
    }
    dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
    error "top_macros: expected slices 0 to 7, found [dict keys $slices]"
}

# ROWS
# Slices 0 to 3 form the north row in R0, slices 4 to 7 the south row in MX, so that every slice's
# pins face the spine; both rows count from west to east.
set master [[dict get $slices 0] getMaster]
set slice_width [expr {[$master getWidth] * $to_um}]
set slice_height [expr {[$master getHeight] * $to_um}]
# Strips and channels as top_outline.tcl sizes them, on 8 sites, which put the slices' M5 pins on tracks
set column_grid 0.432
set strip [expr {round($::env(FLOOR_STRIP) / $column_grid) * $column_grid}]
set channel [expr {round($::env(FLOOR_CHANNEL) / $column_grid) * $column_grid}]
set die_height [expr {[[$block getDieArea] dy] * $to_um}]

for {set index 0} {$index < 8} {incr index} {
    set inst [dict get $slices $index]
    set column [expr {$index % 4}]
    set x [expr {$strip + $column * ($slice_width + $channel)}]
    if {$index < 4} {
        set y [expr {$die_height - $slice_height}]
        set orientation R0
    } else {
        set y 0.0
        set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Top slice %-24s %-2s at (%.3f, %.3f)" [$inst getName] $orientation $x $y]
}
