# CONGESTION MAP
# Draws a routed level's die with its macros (the SRAMs of a slice, the slices of the top) and every
# gcell that the global router's congestion report lists over capacity, darker red with more tracks
# over, as a PPM picture. It counts the gcells and tracks over capacity that lie between two macros
# (outside both, with one on either side in x or in y: the top's spine and the channels between its
# slices, the gaps between a slice's SRAMs), over a macro, and elsewhere, and lists the tightest.
# Usage: tclsh congestion_map.tcl OUT.ppm DEF CONGESTION_RPT MACRO_LEF...
proc fail {message} {
    puts "congestion_map: $message"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: tclsh congestion_map.tcl OUT.ppm DEF CONGESTION_RPT MACRO_LEF..."
}
set out_path [lindex $argv 0]
set def_path [lindex $argv 1]
set report_path [lindex $argv 2]
set lef_paths [lrange $argv 3 end]

# MACRO SIZES
# Each macro's width and height (um) from its LEF
set sizes {}
foreach lef_path $lef_paths {
    if {[catch {open $lef_path} handle]} {
        fail "cannot read $lef_path"
    }
    set macro ""
    while {[gets $handle line] >= 0} {
        regexp {^MACRO (\S+)} $line -> macro
        if {$macro ne "" && [regexp {^\s*SIZE ([0-9.]+) BY ([0-9.]+)} $line -> w h]} {
            dict set sizes $macro [list $w $h]
        }
    }
    close $handle
}
if {![dict size $sizes]} {
    fail "no macro size in $lef_paths"
}

# LAYOUT
# The die and every instance of those macros, with its outline; a quarter turn swaps width and height
if {[catch {open $def_path} handle]} {
    fail "cannot read $def_path"
}
set units 0
set die {}
set macros {}
while {[gets $handle line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    }
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
            && [dict exists $sizes $master]} {
        if {!$units} {
            fail "$def_path places $name before it gives its units"
        }
        lassign [dict get $sizes $master] w h
        if {$orient in {E W FE FW}} {
            lassign [list $h $w] w h
        }
        set x [expr {$x / double($units)}]
        set y [expr {$y / double($units)}]
        lappend macros [list $name $x $y [expr {$x + $w}] [expr {$y + $h}]]
    }
}
close $handle
if {!$units || ![llength $die]} {
    fail "$def_path gives no units or die area"
}
if {![llength $macros]} {
    fail "$def_path places none of the macros in $lef_paths"
}
puts "congestion_map: [llength $macros] macros"
lassign [lmap value $die {expr {$value / double($units)}}] die_x0 die_y0 die_x1 die_y1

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
# Where each congested gcell's centre lies
proc place_of {cx cy} {
    global macros
    set below 0; set above 0; set left 0; set right 0
    foreach macro $macros {
        lassign $macro name x0 y0 x1 y1
        if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
            return "over a macro"
        }
        if {$cx >= $x0 && $cx <= $x1} {
            if {$y1 <= $cy} { set below 1 } else { set above 1 }
        }
        if {$cy >= $y0 && $cy <= $y1} {
            if {$x1 <= $cx} { set left 1 } else { set right 1 }
        }
    }
    if {($below && $above) || ($left && $right)} {
        return "between macros"
    }
    return "elsewhere"
}

set counts [dict create "between macros" {0 0} "over a macro" {0 0} "elsewhere" {0 0}]
foreach cell $cells {
    lassign $cell x0 y0 x1 y1 over
    set where [place_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
    lassign [dict get $counts $where] gcells tracks
    dict set counts $where [list [incr gcells] [expr {$tracks + $over}]]
}
dict for {where figures} $counts {
    puts "congestion_map: $where [lindex $figures 0] gcells, [lindex $figures 1] tracks over"
}
foreach cell [lrange [lsort -integer -decreasing -index 4 $cells] 0 4] {
    lassign $cell x0 y0 x1 y1 over
    puts [format "congestion_map: tightest (%.2f, %.2f) - (%.2f, %.2f) um, %d over, %s" $x0 $y0 $x1 $y1 $over \
        [place_of [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]]
}

# PICTURE
# SCALE pixels a micron (2 unless the environment gives CONGESTION_MAP_SCALE): the die light grey,
# macros mid grey, congested gcells red
set scale [expr {[info exists ::env(CONGESTION_MAP_SCALE)] ? $::env(CONGESTION_MAP_SCALE) : 2.0}]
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

foreach macro $macros {
    lassign $macro name x0 y0 x1 y1
    paint $x0 $y0 $x1 $y1 {170 170 170}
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
puts "congestion_map: wrote $out_path, [llength $cells] congested gcells"
