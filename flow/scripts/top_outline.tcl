# DIE FROM THE SLICE
# Two rows of four slices around the spine, with a strip at each side and channels between the slices.
# Strip and channel widths are whole numbers of 8 sites (0.432 um, also 9 M5 tracks), and the spine
# whole rows, so that every slice lands on the sites and its M5 pins on the top's M5 tracks.
set db [ord::get_db]
set slice [$db findMaster voq_slice]
if {$slice eq "NULL"} {
    error "top_outline: no view of voq_slice is loaded"
}
set to_um [expr {1.0 / [[$db getTech] getDbUnitsPerMicron]}]
set slice_width [expr {[$slice getWidth] * $to_um}]
set slice_height [expr {[$slice getHeight] * $to_um}]
set column_grid 0.432
set row_height 0.27
set strip [expr {round($::env(FLOOR_STRIP) / $column_grid) * $column_grid}]
set channel [expr {round($::env(FLOOR_CHANNEL) / $column_grid) * $column_grid}]
set spine [expr {round($::env(FLOOR_SPINE) / $row_height) * $row_height}]
set width [expr {2 * $strip + 4 * $slice_width + 3 * $channel}]
set height [expr {2 * $slice_height + $spine}]

# Rows cover the whole die; the slices cut them where they stand
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
set ::env(TOP_STRIP) $strip
set ::env(TOP_CHANNEL) $channel
set ::env(TOP_SPINE) $spine

set record [open $::env(REPORTS_DIR)/top_outline.txt w]
puts $record [format "slice_um %.3f %.3f" $slice_width $slice_height]
puts $record [format "strip_um %.3f" $strip]
puts $record [format "channel_um %.3f" $channel]
puts $record [format "spine_um %.3f" $spine]
puts $record [format "die_um %.3f %.3f" $width $height]
puts $record [format "aspect %.4f" [expr {$width / $height}]]
close $record
puts "Top die $::env(DIE_AREA), [format %.3f [expr {$width / $height}]]:1"
