proc fail {message} {
    puts "slice_congestion_map: $message"
    exit 1
}

if {[llength $argv] < 5 || ([llength $argv] - 2) % 3} {
    fail "usage: tclsh slice_congestion_map.tcl OUT.ppm TOP_UM LABEL DEF CONGESTION_RPT ..."
}
set out_path [lindex $argv 0]
set top_um [lindex $argv 1]
set scale 6
set margin 4

# LAYOUT
# Die, SRAMs, pins and the two register groups from the DEF
proc read_layout {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set units 0
    set die {}
    set macros {}
    set class {}
    set flush {}
    set pins {}
    set section ""
    set pin_name ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
            continue
        }
        if {[regexp {^(COMPONENTS|PINS) } $line -> section]} continue
        if {[regexp {^END (COMPONENTS|PINS)} $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS"
                && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
            if {$master eq "fakeregfile_128x64"} {
                lappend macros [list $x $y $orient]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                if {[string match {u_regs?g_class*} $name]} {
                    lappend class [list $x $y]
                } elseif {[string match {u_flush_list?*} $name]} {
                    lappend flush [list $x $y]
                }
            }
        } elseif {$section eq "PINS" && [regexp {^\s*- (\S+)} $line -> pin_name]} {
            continue
        } elseif {$section eq "PINS" && $pin_name ni {VDD VSS}
                && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
            lappend pins [list $x $y]
        }
    }
    close $handle
    if {!$units || ![llength $die]} {
        fail "$path has no UNITS or DIEAREA"
    }
    if {[llength $macros] != 6} {
        fail "$path places [llength $macros] SRAMs, not 6"
    }
    return [dict create units $units die $die macros $macros class $class flush $flush pins $pins]
}

# OVERFLOW
# Each congested gcell edge of the global router's report: box in um and tracks over capacity
proc read_congestion {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set edges {}
    set over ""
    while {[gets $handle line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> over]} continue
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$over eq ""} {
                fail "$path: a box without its congestion line"
            }
            lappend edges [list $x0 $y0 $x1 $y1 $over]
            set over ""
        }
    }
    close $handle
    return $edges
}

# PICTURE
# One panel per layout, side by side, from the south edge up to TOP_UM: SRAMs grey, class registers
# blue, flush-list registers green, pins black, and each gcell edge over capacity red, darker with
# more tracks over. One byte triple per pixel, rows from the top; ImageMagick makes the PNG.
set panels {}
foreach {label def_path report_path} [lrange $argv 2 end] {
    lappend panels [list $label [read_layout $def_path] [read_congestion $report_path]]
}
set first [lindex $panels 0 1]
set die_width [expr {double([lindex [dict get $first die] 2]) / [dict get $first units]}]
set panel_width [expr {int(ceil($die_width * $scale)) + 2 * $margin}]
set height [expr {int(ceil($top_um * $scale)) + 2 * $margin}]
set width [expr {$panel_width * [llength $panels]}]
set white [binary format ccc -1 -1 -1]
set row [string repeat $white $width]
set image [lrepeat $height $row]

proc paint {x0 y0 x1 y1 colour} {
    global image width height scale margin top_um panel_left
    set left [expr {$panel_left + $margin + int(floor($x0 * $scale))}]
    set right [expr {$panel_left + $margin + int(ceil($x1 * $scale)) - 1}]
    set upper [expr {$margin + int(floor(($top_um - $y1) * $scale))}]
    set lower [expr {$margin + int(ceil(($top_um - $y0) * $scale)) - 1}]
    if {$upper < 0} { set upper 0 }
    if {$lower >= $height} { set lower [expr {$height - 1}] }
    if {$right < $left || $lower < $upper} return
    set pixel [binary format ccc {*}$colour]
    set run [string repeat $pixel [expr {$right - $left + 1}]]
    for {set y $upper} {$y <= $lower} {incr y} {
        set line [lindex $image $y]
        lset image $y [string replace $line [expr {3 * $left}] [expr {3 * $right + 2}] $run]
    }
}

set macro_width 8.36
set macro_height 33.6
set panel_index 0
foreach panel $panels {
    lassign $panel label layout edges
    set panel_left [expr {$panel_index * $panel_width}]
    set units [dict get $layout units]
    lassign [dict get $layout die] - - die_x1 -
    set die_x [expr {double($die_x1) / $units}]

    # Outline
    paint 0 0 $die_x $top_um {235 235 235}
    paint 0.3 0.3 [expr {$die_x - 0.3}] $top_um {-1 -1 -1}

    foreach macro [dict get $layout macros] {
        lassign $macro x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        paint $x $y [expr {$x + $macro_width}] [expr {$y + $macro_height}] {-96 -96 -96}
    }
    foreach point [dict get $layout flush] {
        lassign $point x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        paint $x $y [expr {$x + 0.3}] [expr {$y + 0.3}] {60 -76 60}
    }
    foreach point [dict get $layout class] {
        lassign $point x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        paint $x $y [expr {$x + 0.3}] [expr {$y + 0.3}] {40 80 -36}
    }
    foreach edge $edges {
        lassign $edge x0 y0 x1 y1 over
        set shade [expr {$over >= 3 ? {-96 0 0} : ($over == 2 ? {-26 20 20} : {-6 110 110})}]
        paint $x0 $y0 $x1 $y1 $shade
    }
    foreach pin [dict get $layout pins] {
        lassign $pin x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
        if {$y < $top_um} {
            paint [expr {$x - 0.1}] $y [expr {$x + 0.1}] [expr {$y + 1.2}] {0 0 0}
        }
    }
    puts [format "%s: %d congested edges, %d tracks over" $label [llength $edges] \
        [tcl::mathop::+ 0 {*}[lmap edge $edges {lindex $edge 4}]]]
    incr panel_index
}

set handle [open $out_path w]
fconfigure $handle -translation binary
puts -nonewline $handle "P6\n$width $height\n255\n"
puts -nonewline $handle [join $image ""]
close $handle
