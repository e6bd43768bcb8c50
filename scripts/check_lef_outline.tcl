if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/check_lef_outline.tcl LEF NOTES"
    exit 2
}
lassign $argv lef_file notes_file
set faults {}

proc fault {text} {
    lappend ::faults $text
}

# LEF
# Rectangles are kept in the LEF's database units, by pin or as obstructions. A polygon, a second
# macro or a statement that this check does not know is a fault, so that no shape goes unread.
set dbu 0
set macro ""
set macros 0
set size {}
set shapes {}
set block ""
set file [open $lef_file]
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {[^\s;]+} $line]
    set head [lindex $words 0]
    if {$head eq "" || [string index $head 0] eq "#"} continue
    switch -- $block {
        "" {
            if {$head eq "MACRO"} {
                set macro [lindex $words 1]
                incr macros
                set block macro
            } elseif {$head eq "DATABASE"} {
                set dbu [lindex $words 2]
            } elseif {$head ni {VERSION BUSBITCHARS DIVIDERCHAR UNITS END}} {
                fault "LEF statement not read: $line"
            }
        }
        macro {
            if {$head eq "SIZE"} {
                set size [list [lindex $words 1] [lindex $words 3]]
            } elseif {$head eq "ORIGIN" && [lrange $words 1 2] ne {0 0}} {
                fault "LEF origin [lrange $words 1 2], which this check does not read"
            } elseif {$head eq "PIN"} {
                set owner [list pin [lindex $words 1]]
                set block pin
            } elseif {$head eq "OBS"} {
                set owner obstruction
                set block obs
            } elseif {$head eq "END"} {
                set block ""
            } elseif {$head ni {FOREIGN CLASS ORIGIN SYMMETRY SITE}} {
                fault "LEF statement not read: $line"
            }
        }
        pin - obs {
            if {$head eq "LAYER"} {
                set layer [lindex $words 1]
            } elseif {$head eq "RECT"} {
                lappend shapes [list $owner $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
            } elseif {$head eq "END" && ($block eq "obs" || [lindex $words 1] eq [lindex $owner 1])} {
                set block macro
            } elseif {!($block eq "pin" && $head in {DIRECTION USE PORT END SHAPE})} {
                fault "LEF statement not read in $owner: $line"
            }
        }
    }
}
close $file
if {$dbu == 0 || $macros != 1 || [llength $size] != 2} {
    puts stderr "check_lef_outline: $lef_file gives database units $dbu, $macros macros and size '$size'"
    exit 1
}
lassign [lmap value $size {expr {round($value * $dbu)}}] width height

# LISTED OVERHANGS
# The table under the header "Abstract Layers Shapes Extent" in the notes. A row begins where its
# first column is filled, and later lines continue its reason. Shapes are "obstructions", or the pins'
# names followed by "pins". The extent gives the south-west and north-east corners in um.
set file [open $notes_file]
set lines [split [read $file] \n]
close $file
set header [lsearch -regexp $lines {^Abstract\s+Layers\s+Shapes\s+Extent \(um\)\s+Reason\s*$}]
set border [lindex $lines [expr {$header - 1}]]
if {$header < 1 || ![regexp {^=+( +=+)+$} $border] || [lindex $lines [expr {$header + 1}]] ne $border} {
    puts stderr "check_lef_outline: $notes_file holds no table of overhangs with the header Abstract, Layers, Shapes,\
        Extent (um), Reason"
    exit 1
}
set columns [regexp -all -inline -indices {=+} $border]
set starts [lmap column $columns {lindex $column 0}]
set rows {}
set index [expr {$header + 2}]
while {1} {
    set line [lindex $lines $index]
    incr index
    if {$line eq $border} break
    if {$index > [llength $lines]} {
        puts stderr "check_lef_outline: the table of overhangs in $notes_file has no closing border"
        exit 1
    }
    foreach column [lrange $columns 0 end-1] start [lrange $starts 1 end] {
        if {[string trim [string range $line [expr {[lindex $column 1] + 1}] [expr {$start - 1}]]] ne ""} {
            puts stderr "check_lef_outline: a cell of the table of overhangs in $notes_file runs past its column: $line"
            exit 1
        }
    }
    set cells [lmap start $starts end [concat [lrange $starts 1 end] end] {
        string trim [string range $line $start [expr {$end eq "end" ? "end" : $end - 1}]]
    }]
    if {[lindex $cells 0] ne ""} {
        lappend rows [lrange $cells 0 3]
    } elseif {[llength $rows] && [join [lrange $cells 0 3] ""] ne ""} {
        puts stderr "check_lef_outline: a continuation line of $notes_file fills more than the reason: $line"
        exit 1
    }
}

set listed {}
foreach row $rows {
    lassign $row abstract layers kind extent
    set abstract [string map {` ""} $abstract]
    if {$abstract ne $macro} continue
    set layers [split [string map {" " ""} $layers] ,]
    set numbers [regexp -all -inline {\-?\d+(?:\.\d+)?} $extent]
    if {[llength $numbers] != 4} {
        fault "row '$row': the extent does not give two corners"
        continue
    }
    if {$kind eq "obstructions"} {
        set owners {obstruction}
    } elseif {[regexp {^(.+) pins$} $kind -> names]} {
        set owners [lmap name [split [string map {" " "" ` ""} $names] ,] {list pin $name}]
    } else {
        fault "row '$row': shapes are neither obstructions nor pins"
        continue
    }
    lappend listed [dict create layers $layers owners $owners extent [lmap value $numbers {expr {round($value * $dbu)}}] \
        text [join $row " | "] reach {} seen {}]
}

# SHAPES OUTSIDE THE OUTLINE
# Each must lie within the extent of a listed row of its layer and kind. A row's shapes must reach its
# extent exactly, and each of its layers must have one, so that the notes state the overhang as built.
set outside 0
foreach shape $shapes {
    lassign $shape owner layer x1 y1 x2 y2
    if {$x1 >= 0 && $y1 >= 0 && $x2 <= $width && $y2 <= $height} continue
    incr outside
    set found 0
    for {set number 0} {$number < [llength $listed]} {incr number} {
        set row [lindex $listed $number]
        lassign [dict get $row extent] left bottom right top
        if {$layer ni [dict get $row layers] || $owner ni [dict get $row owners]
                || $x1 < $left || $y1 < $bottom || $x2 > $right || $y2 > $top} continue
        set reach [dict get $row reach]
        if {$reach eq ""} {
            set reach [list $x1 $y1 $x2 $y2]
        }
        lassign $reach a b c d
        dict set row reach [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
        dict lappend row seen $layer
        lset listed $number $row
        set found 1
        break
    }
    if {!$found} {
        fault "[join $owner " "] on $layer at [lmap value [list $x1 $y1 $x2 $y2] {expr {double($value) / $dbu}}]\
            lies outside the outline and is not listed"
    }
}
foreach row $listed {
    foreach layer [dict get $row layers] {
        if {$layer ni [dict get $row seen]} {
            fault "listed but not in the abstract: $layer of row '[dict get $row text]'"
        }
    }
    if {[dict get $row seen] ne "" && [dict get $row reach] ne [dict get $row extent]} {
        fault "row '[dict get $row text]': its shapes reach [lmap value [dict get $row reach] {expr {double($value) / $dbu}}]"
    }
}

# RESULT
puts [format "check_lef_outline: %s, %s x %s um, %d shapes, %d outside the outline, %d rows listed for it" \
    $macro {*}$size [llength $shapes] $outside [llength $listed]]
if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts "MISS $text"
    }
    puts "check_lef_outline: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_lef_outline: PASS"
