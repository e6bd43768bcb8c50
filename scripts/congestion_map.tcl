# CONGESTION MAP OF THE TOP
# Draws the routed top's die with its eight slices and every gcell that the global router's congestion
# report lists over capacity, darker red with more tracks over, as a PPM picture, and counts the
# gcells and tracks over capacity in the spine between the two rows of slices and elsewhere.
# Usage: tclsh top_congestion_map.tcl OUT.ppm DEF CONGESTION_RPT
proc fail {message} {
    puts "top_congestion_map: $message"
    exit 1
}

if {[llength $argv] != 3} {
    fail "usage: tclsh top_congestion_map.tcl OUT.ppm DEF CONGESTION_RPT"
}
lassign $argv out_path def_path report_path

# LAYOUT
# The die and the slices' places from the DEF; a slice's size is its LEF's, which the DEF does not
# hold, so the spine is taken as the gap between the rows' facing edges, given by the slices' height
set slice_height_um 84.24
set slice_width_um 84.672
if {[catch {open $def_path} handle]} {
    fail "cannot read $def_path"
}
set units 0
set die {}
set slices {}
while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^\s*- (\S+) voq_slice .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
        lappend slices [list $name $x $y]
    }
}
close $handle
if {!$units || ![llength $die]} {
    fail "$def_path gives no units or die area"
}
if {[llength $slices] != 8} {
    fail "$def_path places [llength $slices] slices, not 8"
}
lassign [lmap value $die {expr {$value / double($units)}}] die_x0 die_y0 die_x1 die_y1
set south_top 0.0
set north_bottom $die_y1
foreach slice $slices {
    set y [expr {[lindex $slice 2] / double($units)}]
    if {$y < $die_y1 / 2.0} {
        set south_top [expr {max($south_top, $y + $slice_height_um)}]
    } else {
        set north_bottom [expr {min($north_bottom, $y)}]
    }
}

# CONGESTION
if {[catch {open $report_path} handle]} {
    fail "cannot read $report_path"
}
set cells {}
set over 0
while {[gets $handle line] >= 0} {
    if {[regexp {congestion:(\d+)} $line -> over]} continue
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        if {!$over} {
            fail "a bbox in $report_path has no congestion figure before it"
        }
        lappend cells [list $x0 $y0 $x1 $y1 $over]
        set over 0
    }
}
close $handle
if {![llength $cells]} {
    fail "$report_path lists no congested gcell"
}

# COUNTS
set counts {spine {0 0} other {0 0}}
foreach cell $cells {
    lassign $cell x0 y0 x1 y1 over
    set centre [expr {($y0 + $y1) / 2.0}]
    set where [expr {$centre > $south_top && $centre < $north_bottom ? "spine" : "other"}]
    lassign [dict get $counts $where] gcells tracks
    dict set counts $where [list [incr gcells] [expr {$tracks + $over}]]
}
puts [format "top_congestion_map: spine from y %.3f to %.3f um" $south_top $north_bottom]
dict for {where figures} $counts {
    puts "top_congestion_map: $where [lindex $figures 0] gcells, [lindex $figures 1] tracks over"
}

# PICTURE
# 2 pixels a micron: the die light grey, slices mid grey, congested gcells red
set scale 2.0
set width [expr {int(ceil(($die_x1 - $die_x0) * $scale))}]
set height [expr {int(ceil(($die_y1 - $die_y0) * $scale))}]
set row [lrepeat $width {235 235 235}]
set image [lrepeat $height $row]

proc paint {x0 y0 x1 y1 colour} {
    global image width height scale die_y1
    set left [expr {max(0, int(floor($x0 * $scale)))}]
    set right [expr {min($width - 1, int(ceil($x1 * $scale)) - 1)}]
    set upper [expr {max(0, int(floor(($die_y1 - $y1) * $scale)))}]
    set lower [expr {min($height - 1, int(ceil(($die_y1 - $y0) * $scale)) - 1)}]
    for {set r $upper} {$r <= $lower} {incr r} {
        set pixels [lindex $image $r]
        for {set c $left} {$c <= $right} {incr c} {
            lset pixels $c $colour
        }
        lset image $r $pixels
    }
}

foreach slice $slices {
    set x [expr {[lindex $slice 1] / double($units)}]
    set y [expr {[lindex $slice 2] / double($units)}]
    paint $x $y [expr {$x + $slice_width_um}] [expr {$y + $slice_height_um}] {170 170 170}
}
foreach cell $cells {
    lassign $cell x0 y0 x1 y1 over
    set shade [expr {max(0, 200 - 40 * $over)}]
    paint $x0 $y0 $x1 $y1 [list 255 $shade $shade]
}

set handle [open $out_path w]
puts $handle "P3\n$width $height\n255"
foreach pixels $image {
    puts $handle [join [concat {*}$pixels] " "]
}
close $handle
puts "top_congestion_map: wrote $out_path, [llength $cells] congested gcells"
