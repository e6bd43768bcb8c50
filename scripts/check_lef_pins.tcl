if {[llength $argv] != 4} {
    puts stderr "usage: tclsh scripts/check_lef_pins.tcl LEF DEF STRAP_LAYER TOP_LAYER"
    exit 2
}
lassign $argv lef_file def_file strap_layer top_layer
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# DEF
# Pin shapes are kept in database units, placed at their pins' locations. Only the orientation N is
# read, and a pin placed otherwise is a fault.
set dbu 0
set die {}
set def_pins [dict create]
set def_shapes [dict create]
set straps {}
set section ""
set file [open $def_file]
while {[gets $file line] >= 0} {
    if {$section eq "" && ![regexp {^\s*(UNITS|DIEAREA|PINS|SPECIALNETS)\M} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set head [lindex $words 0]
    if {$head eq "UNITS"} {
        set dbu [lindex $words 3]
    } elseif {$head eq "DIEAREA"} {
        set die [lmap index {2 3 6 7} {lindex $words $index}]
    } elseif {$head in {PINS SPECIALNETS}} {
        set section $head
    } elseif {$head eq "END" && [lindex $words 1] eq $section} {
        set section ""
    } elseif {$section eq "PINS"} {
        if {$head eq "-"} {
            set pin [lindex $words 1]
            set shapes {}
            set placed {}
            dict set def_pins $pin direction [lindex $words [expr {[lsearch $words DIRECTION] + 1}]]
            dict set def_pins $pin use [lindex $words [expr {[lsearch $words USE] + 1}]]
            dict set def_shapes $pin {}
        } elseif {[lindex $words 1] eq "LAYER"} {
            lassign [lmap index {4 5 8 9} {lindex $words $index}] x1 y1 x2 y2
            lappend shapes [list [lindex $words 2] $x1 $y1 $x2 $y2]
        } elseif {[lindex $words 1] in {FIXED PLACED}} {
            lassign [lrange $words 3 4] x y
            if {[lindex $words 6] ne "N"} {
                fault "DEF pin $pin is placed in orientation [lindex $words 6], which this check does not read"
            }
            foreach shape $shapes {
                lassign $shape layer x1 y1 x2 y2
                dict lappend def_shapes $pin [list $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                    [expr {$x + $x2}] [expr {$y + $y2}]]
            }
            set shapes {}
        }
    } elseif {$section eq "SPECIALNETS"} {
        if {$head eq "-"} {
            set net [lindex $words 1]
        }
        if {[regexp "(?:ROUTED|NEW) $strap_layer (\\d+) \\+ SHAPE STRIPE \\( (-?\\d+) (-?\\d+) \\) \\( (-?\\d+|\\*) (-?\\d+|\\*) \\)" \
                $line -> width x1 y1 x2 y2]} {
            if {$x2 eq "*"} { set x2 $x1 }
            if {$y2 eq "*"} { set y2 $y1 }
            set half [expr {$width / 2}]
            if {$x1 == $x2} {
                lappend straps [list $net [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]]
            } else {
                lappend straps [list $net [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]]
            }
        }
    }
}
close $file
if {$dbu == 0 || [llength $die] != 4 || ![dict size $def_pins]} {
    puts stderr "check_lef_pins: $def_file gives no units, die area or pins"
    exit 1
}

# LEF
# Rectangles are read in microns and turned into the DEF's units. A polygon, a second macro or a
# statement that this check does not know is a fault, so that nothing goes unread.
set lef_pins [dict create]
set lef_shapes [dict create]
set obstructions {}
set size {}
set macros 0
set block ""
set file [open $lef_file]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    set head [lindex $words 0]
    if {$head eq "" || [string index $head 0] eq "#"} continue
    switch -- $block {
        "" {
            if {$head eq "MACRO"} {
                incr macros
                set block macro
            } elseif {$head ni {VERSION BUSBITCHARS DIVIDERCHAR UNITS DATABASE END}} {
                fault "LEF statement not read: $line"
            }
        }
        macro {
            if {$head eq "SIZE"} {
                set size [list [lindex $words 1] [lindex $words 3]]
            } elseif {$head eq "PIN"} {
                set pin [lindex $words 1]
                dict set lef_pins $pin {}
                dict set lef_shapes $pin {}
                set block pin
            } elseif {$head eq "OBS"} {
                set block obs
            } elseif {$head eq "END"} {
                set block ""
            } elseif {$head ni {FOREIGN CLASS ORIGIN SYMMETRY SITE}} {
                fault "LEF statement not read: $line"
            }
        }
        pin {
            if {$head in {DIRECTION USE}} {
                dict set lef_pins $pin [string tolower $head] [lindex $words 1]
            } elseif {$head eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {$head eq "RECT"} {
                dict lappend lef_shapes $pin [list $layer {*}[lmap value [lrange $words 1 4] {
                    expr {round($value * $dbu)}
                }]]
            } elseif {$head eq "END" && [lindex $words 1] eq $pin} {
                set block macro
            } elseif {$head ni {PORT END SHAPE}} {
                fault "LEF statement not read in pin $pin: $line"
            }
        }
        obs {
            if {$head eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {$head eq "RECT"} {
                lappend obstructions [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
            } elseif {$head eq "END"} {
                set block macro
            } else {
                fault "LEF statement not read in OBS: $line"
            }
        }
    }
}
close $file
if {$macros != 1 || ![dict size $lef_pins]} {
    puts stderr "check_lef_pins: $lef_file holds $macros macros and [dict size $lef_pins] pins"
    exit 1
}

# OUTLINE
lassign $die die_x1 die_y1 die_x2 die_y2
set outline [list [expr {round([lindex $size 0] * $dbu)}] [expr {round([lindex $size 1] * $dbu)}]]
if {$die_x1 != 0 || $die_y1 != 0 || $outline ne [list $die_x2 $die_y2]} {
    fault "outline: LEF SIZE $size um, DEF DIEAREA $die"
}

# PINS
foreach pin [lsort -dictionary [dict keys $def_pins]] {
    if {![dict exists $lef_pins $pin]} {
        fault "pin $pin: in the DEF, not in the LEF"
        continue
    }
    foreach key {direction use} {
        set expected [dict get $def_pins $pin $key]
        set found [expr {[dict exists $lef_pins $pin $key] ? [dict get $lef_pins $pin $key] : "none"}]
        if {$found ne $expected} {
            fault "pin $pin: $key $found in the LEF, $expected in the DEF"
        }
    }
    set expected [lsort [dict get $def_shapes $pin]]
    set found [lsort [dict get $lef_shapes $pin]]
    if {$found ne $expected} {
        set missing [lmap shape $expected {expr {$shape in $found ? [continue] : $shape}}]
        set extra [lmap shape $found {expr {$shape in $expected ? [continue] : $shape}}]
        fault "pin $pin: [llength $found] shapes in the LEF, [llength $expected] in the DEF; not in the LEF\
            [lrange $missing 0 2], not in the DEF [lrange $extra 0 2]"
    }
}
foreach pin [dict keys $lef_pins] {
    if {![dict exists $def_pins $pin]} {
        fault "pin $pin: in the LEF, not in the DEF"
    }
}

# SUPPLY STRAPS
# Every strap of the layer in the routed supply nets must be a pin shape of its net.
set strap_count [dict create]
foreach strap $straps {
    set net [lindex $strap 0]
    dict incr strap_count $net
    set shape [list $strap_layer {*}[lrange $strap 1 4]]
    if {![dict exists $lef_shapes $net] || $shape ni [dict get $lef_shapes $net]} {
        fault "strap of $net on $strap_layer at [lrange $strap 1 4] is no pin shape of $net in the LEF"
    }
}
if {[dict size $strap_count] < 2} {
    fault "the DEF has straps on $strap_layer for [dict size $strap_count] supply nets"
}

# OBSTRUCTIONS
set top_number [string range $top_layer 1 end]
for {set number 1} {$number <= $top_number} {incr number} {
    if {[lsearch -index 0 $obstructions M$number] < 0} {
        fault "no obstruction on M$number"
    }
}
set overhang 0
foreach shape [concat $obstructions {*}[dict values $lef_shapes]] {
    lassign $shape layer x1 y1 x2 y2
    set overhang [expr {max($overhang, -$x1, -$y1, $x2 - $die_x2, $y2 - $die_y2)}]
}

# RESULT
set signal_pins [llength [lmap pin [dict keys $def_pins] {expr {[dict get $def_pins $pin use] eq "SIGNAL" ? $pin : [continue]}}]]
puts [format "check_lef_pins: %d pins (%d signal), %s straps %s, obstructions on M1 to %s, shapes reach %d nm outside the outline" \
    [dict size $def_pins] $signal_pins $strap_layer [join [lmap {net count} $strap_count {format "%s %d" $net $count}] ", "] \
    $top_layer [expr {$overhang * 1000 / $dbu}]]
if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts "MISS $text"
    }
    puts "check_lef_pins: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_lef_pins: PASS"
