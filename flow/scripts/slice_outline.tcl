# CELL AND MACRO AREA
# Flops are counted at the area of their scan twins, which replace them right after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
        set twin [$db findMaster SDFHx${size}_$flavor]
        set area [expr {[$twin getWidth] * [$twin getHeight] * $to_um2}]
    }
    set scan_area [expr {$scan_area + $area}]
}

# OUTLINE
# Eight slices in two rows of four, with strips, channels and the spine, make a 2:1 die when the slice
# is wider than high by (2 spine - 2 strip - 3 channel) / 4.
# Placement's repair adds buffers, so the cells are counted at their placed area.
set utilization $::env(SLICE_UTILIZATION)
set placed_area [expr {$scan_area * $::env(SLICE_PLACE_GROWTH)}]
set slice_area [expr {($placed_area + $macro_area) / $utilization}]
set extra_width [expr {(2.0 * $::env(FLOOR_SPINE) - 2.0 * $::env(FLOOR_STRIP) - 3.0 * $::env(FLOOR_CHANNEL)) / 4.0}]
set height [expr {(-$extra_width + sqrt($extra_width ** 2 + 4.0 * $slice_area)) / 2.0}]
set width [expr {$height + $extra_width}]

# Width on a whole number of 8 sites (0.432 um, also 9 M5 tracks), height on a pair of rows
set width [expr {ceil($width / 0.432) * 0.432}]
set height [expr {ceil($height / 0.54) * 0.54}]

# A grade that takes the chip's slice site sets the outline (width and height, um) in SLICE_OUTLINE
# instead, on the same grid
if {[info exists ::env(SLICE_OUTLINE)] && $::env(SLICE_OUTLINE) ne ""} {
    lassign $::env(SLICE_OUTLINE) width height
    foreach {size step} [list $width 0.432 $height 0.54] {
        if {abs($size / $step - round($size / $step)) > 1e-6} {
            error "slice_outline: SLICE_OUTLINE $::env(SLICE_OUTLINE) is off the $step um grid"
        }
    }
}
set margin $::env(SLICE_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# RECORD
set record [open $::env(REPORTS_DIR)/slice_outline.txt w]
puts $record [format "cells_um2 %.1f" $cell_area]
puts $record [format "cells_with_scan_um2 %.1f" $scan_area]
puts $record [format "cells_placed_estimate_um2 %.1f" $placed_area]
puts $record [format "macros_um2 %.1f" $macro_area]
puts $record [format "width_um %.3f" $width]
puts $record [format "height_um %.3f" $height]
puts $record [format "utilization_die %.4f" [expr {($placed_area + $macro_area) / ($width * $height)}]]
puts $record [format "utilization_core %.4f" [expr {($placed_area + $macro_area) / (($width - 2 * $margin) * ($height - 2 * $margin))}]]
close $record
puts "Slice outline $::env(DIE_AREA), core $::env(CORE_AREA)"
