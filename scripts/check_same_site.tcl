# A new grade of the block must take the site that a reference release left for it: the top abstract's
# outline and pins, the slice's outline, and the die area and slice places of the routed top. The OBS
# section of an abstract is the inside of the block, so it is read but may differ.
if {[llength $argv] != 6} {
    puts stderr "usage: tclsh scripts/check_same_site.tcl REF_TOP_LEF TOP_LEF REF_SLICE_LEF SLICE_LEF REF_TOP_DEF TOP_DEF"
    exit 2
}
lassign $argv reference_top_lef top_lef reference_slice_lef slice_lef reference_def def
set differences 0

proc cannot_read {path text} {
    puts "check_same_site: FAIL (cannot read $path: $text)"
    exit 1
}

# UNITS
# Each file's numbers are kept as integers in its own database units. A pair of files is compared in
# the least common multiple of their units, so that neither is rounded again.
proc common_unit {unit other} {
    set a $unit
    set b $other
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    set ::unit [expr {$unit / $a * $other}]
    return [list [expr {$::unit / $unit}] [expr {$::unit / $other}]]
}

proc scaled {factor values} {
    lmap value $values {expr {$value * $factor}}
}

proc microns {values} {
    join [lmap value $values {regsub {\.?0+$} [format %.6f [expr {double($value) / $::unit}]] ""}]
}

proc shape_text {shapes} {
    set text [join [lmap shape [lrange $shapes 0 2] {format "%s (%s)" [lindex $shape 0] [microns [lrange $shape 1 4]]}] ", "]
    if {[llength $shapes] > 3} {
        append text " and [expr {[llength $shapes] - 3}] more"
    }
    return $text
}

# Lines of a class beyond the first twenty are counted, not listed
proc report {what misses summary} {
    if {![llength $misses]} {
        puts "pass $what: $summary"
        return
    }
    foreach text [lrange $misses 0 19] {
        puts "MISS $what: $text"
    }
    if {[llength $misses] > 20} {
        puts "MISS $what: [expr {[llength $misses] - 20}] more not listed"
    }
    incr ::differences [llength $misses]
}

# LEF
# Every statement outside OBS must be one that this check knows, and a LEF cut short is refused.
proc lef_numbers {path number line dbu values} {
    if {!$dbu} {
        cannot_read $path "line $number comes before DATABASE MICRONS: $line"
    }
    foreach value $values {
        if {![string is double -strict $value]} {
            cannot_read $path "line $number not read: $line"
        }
    }
    lmap value $values {expr {round($value * $dbu)}}
}

proc read_lef {path} {
    if {[catch {open $path} file]} {
        cannot_read $path "no readable file"
    }
    set lef [dict create dbu 0 macro "" macros 0 origin {0 0} size {} pins {}]
    set block library
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim [lindex [split $line #] 0]]
        set words [regexp -all -inline {[^\s;]+} $line]
        if {![llength $words]} continue
        set values [lrange $words 1 end]
        set dbu [dict get $lef dbu]
        switch -- "$block [lindex $words 0]" {
            "library VERSION" - "library BUSBITCHARS" - "library DIVIDERCHAR" -
            "macro FOREIGN" - "macro CLASS" - "macro SYMMETRY" - "macro SITE" {}
            "library UNITS" {
                set block units
                set opened(units) UNITS
            }
            "units DATABASE" {
                lassign $values kind value
                if {$kind ne "MICRONS" || ![string is integer -strict $value] || $value <= 0} {
                    cannot_read $path "line $number not read: $line"
                }
                dict set lef dbu $value
            }
            "units END" - "obs END" - "port END" {
                set block [dict get {units library obs macro port pin} $block]
            }
            "library MACRO" {
                dict incr lef macros
                dict set lef macro [lindex $values 0]
                set block macro
                set opened(macro) $line
                set names(macro) [lindex $values 0]
            }
            "library END" {
                if {$values ne "LIBRARY"} {
                    cannot_read $path "line $number not read: $line"
                }
            }
            "macro ORIGIN" {
                dict set lef origin [lef_numbers $path $number $line $dbu $values]
            }
            "macro SIZE" {
                if {[lindex $values 1] ne "BY"} {
                    cannot_read $path "line $number not read: $line"
                }
                dict set lef size [lef_numbers $path $number $line $dbu [lreplace $values 1 1]]
            }
            "macro PIN" {
                set pin [lindex $values 0]
                dict set lef pins $pin [dict create direction none use none shape none ports 0 shapes {}]
                set block pin
                set opened(pin) $line
                set names(pin) $pin
            }
            "macro OBS" {
                set block obs
                set opened(obs) OBS
            }
            "macro END" - "pin END" {
                if {$values ne [list $names($block)]} {
                    cannot_read $path "line $number closes $opened($block) with $line"
                }
                set block [dict get {macro library pin macro} $block]
            }
            "pin DIRECTION" - "pin USE" - "pin SHAPE" {
                dict set lef pins $pin [string tolower [lindex $words 0]] $values
            }
            "pin PORT" {
                dict with lef pins $pin {
                    incr ports
                }
                set layer ""
                set block port
                set opened(port) "PORT of $opened(pin)"
            }
            "port LAYER" {
                if {[llength $values] != 1} {
                    cannot_read $path "line $number not read: $line"
                }
                set layer [lindex $values 0]
            }
            "port RECT" {
                if {$layer eq "" || [llength $values] != 4} {
                    cannot_read $path "line $number not read: $line"
                }
                lassign [lef_numbers $path $number $line $dbu $values] x1 y1 x2 y2
                dict with lef pins $pin {
                    lappend shapes [list $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                        [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                }
            }
            default {
                if {$block ne "obs"} {
                    cannot_read $path "line $number not read: $line"
                }
            }
        }
    }
    close $file
    if {$block ne "library"} {
        cannot_read $path "it ends inside $opened($block)"
    }
    if {[dict get $lef macros] != 1 || [llength [dict get $lef size]] != 2 || ![dict size [dict get $lef pins]]} {
        cannot_read $path "[dict get $lef macros] MACRO sections, size '[dict get $lef size]' and\
            [dict size [dict get $lef pins]] pins"
    }
    return $lef
}

# DEF
# Only the units, the die area and the slices' entries in COMPONENTS are kept. The section must hold
# as many entries as it declares.
proc read_def {path} {
    if {[catch {open $path} file]} {
        cannot_read $path "no readable file"
    }
    set dbu 0
    set die {}
    set declared -1
    set entries 0
    set slices [dict create]
    set statement ""
    while {[gets $file line] >= 0} {
        if {$declared < 0} {
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> dbu]} continue
            if {[regexp {^\s*DIEAREA\s(.*);\s*$} $line -> points]} {
                set die [regexp -all -inline {\-?\d+} $points]
            }
            regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS\M} $line]} break
        append statement " " $line
        if {![string match {*;*} $line]} continue

        if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);\s*$} $statement -> name master rest]} {
            cannot_read $path "component not read: [string trim $statement]"
        }
        incr entries
        set statement ""
        if {$master ne "voq_slice" && ![regexp {^u_slice_\d+$} $name]} continue
        if {[regexp {\+\s*(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $rest -> status x y orient]} {
            dict set slices $name [list $master $status $x $y $orient]
        } elseif {[regexp {\+\s*UNPLACED\M} $rest]} {
            dict set slices $name [list $master UNPLACED {} {} {}]
        } else {
            cannot_read $path "no placement read for $name: $rest"
        }
    }
    close $file
    if {!$dbu || [llength $die] < 4 || [llength $die] % 2} {
        cannot_read $path "no units or die area before COMPONENTS"
    }
    if {$declared < 0 || ![regexp {^\s*END\s+COMPONENTS\M} $line] || $statement ne ""} {
        cannot_read $path "no complete COMPONENTS section"
    }
    if {$entries != $declared} {
        cannot_read $path "COMPONENTS declares $declared entries and holds $entries"
    }
    return [dict create dbu $dbu die $die slices $slices]
}

set reference_top [read_lef $reference_top_lef]
set top [read_lef $top_lef]
set reference_slice [read_lef $reference_slice_lef]
set slice [read_lef $slice_lef]
set reference_layout [read_def $reference_def]
set layout [read_def $def]
for {set index 0} {$index < 8} {incr index} {
    set slices [dict get $reference_layout slices]
    if {![dict exists $slices u_slice_$index] || [lindex [dict get $slices u_slice_$index] 0] ne "voq_slice"} {
        cannot_read $reference_def "no instance u_slice_$index of voq_slice"
    }
}

# OUTLINES
proc compare_outline {what reference new} {
    lassign [common_unit [dict get $reference dbu] [dict get $new dbu]] reference_factor new_factor
    set misses {}
    if {[dict get $new macro] ne [dict get $reference macro]} {
        lappend misses "MACRO [dict get $new macro], reference [dict get $reference macro]"
    }
    foreach key {origin size} separator {" " " by "} {
        set expected [scaled $reference_factor [dict get $reference $key]]
        set found [scaled $new_factor [dict get $new $key]]
        if {$found ne $expected} {
            lappend misses "[string toupper $key] [join [microns $found] $separator],\
                reference [join [microns $expected] $separator]"
        }
    }
    report $what $misses "[dict get $new macro] [join [microns [scaled $new_factor [dict get $new size]]] " by "] um"
}

# PINS
# A supply pin is one of use POWER or GROUND in the reference, or in the new abstract where the
# reference lacks it. Rectangles are compared as a list with repeats, in any order.
proc left_over {shapes others} {
    set count [dict create]
    foreach shape $others {
        dict incr count $shape
    }
    set rest {}
    foreach shape $shapes {
        if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
            dict incr count $shape -1
        } else {
            lappend rest $shape
        }
    }
    return $rest
}

proc compare_pins {what supply reference new} {
    lassign [common_unit [dict get $reference dbu] [dict get $new dbu]] reference_factor new_factor
    set reference_pins [dict get $reference pins]
    set new_pins [dict get $new pins]
    set misses {}
    set pins 0
    set rectangles 0
    foreach pin [lsort -dictionary -unique [concat [dict keys $reference_pins] [dict keys $new_pins]]] {
        set expected [expr {[dict exists $reference_pins $pin] ? [dict get $reference_pins $pin] : {}}]
        set found [expr {[dict exists $new_pins $pin] ? [dict get $new_pins $pin] : {}}]
        set use [dict get [expr {[llength $expected] ? $expected : $found}] use]
        if {($use in {POWER GROUND}) != $supply} continue
        if {![llength $found]} {
            lappend misses "$pin missing"
            continue
        }
        set shapes [lmap shape [dict get $found shapes] {list [lindex $shape 0] {*}[scaled $new_factor [lrange $shape 1 4]]}]
        if {![llength $expected]} {
            lappend misses "$pin added, [shape_text $shapes]"
            continue
        }
        incr pins
        foreach key {direction use shape ports} {
            if {[dict get $found $key] ne [dict get $expected $key]} {
                lappend misses "$pin [string toupper $key] [dict get $found $key], reference [dict get $expected $key]"
            }
        }
        set reference_shapes [lmap shape [dict get $expected shapes] {
            list [lindex $shape 0] {*}[scaled $reference_factor [lrange $shape 1 4]]
        }]
        incr rectangles [llength $reference_shapes]
        set lost [left_over $reference_shapes $shapes]
        set gained [left_over $shapes $reference_shapes]
        if {[llength $lost] && [llength $gained]} {
            lappend misses "$pin moved from [shape_text $lost] to [shape_text $gained]"
        } elseif {[llength $lost]} {
            lappend misses "$pin lacks [shape_text $lost]"
        } elseif {[llength $gained]} {
            lappend misses "$pin adds [shape_text $gained]"
        }
    }
    if {!$pins} {
        lappend misses "the reference has none"
    }
    report $what $misses "$pins pins, $rectangles rectangles"
}

# TOP ABSTRACT
compare_outline "top outline" $reference_top $top
compare_pins "top signal pins" 0 $reference_top $top
compare_pins "top supply pins" 1 $reference_top $top

# SLICE ABSTRACT
compare_outline "slice outline" $reference_slice $slice

# ROUTED TOP
lassign [common_unit [dict get $reference_layout dbu] [dict get $layout dbu]] reference_factor new_factor
set expected [scaled $reference_factor [dict get $reference_layout die]]
set found [scaled $new_factor [dict get $layout die]]
set misses {}
if {$found ne $expected} {
    set misses [list "[join [lmap {x y} $found {format "(%s)" [microns [list $x $y]]}]],\
        reference [join [lmap {x y} $expected {format "(%s)" [microns [list $x $y]]}]]"]
}
report "die area" $misses "[join [lmap {x y} $found {format "(%s)" [microns [list $x $y]]}]]"

proc place_text {place} {
    lassign $place status x y orient
    if {$status eq "UNPLACED"} {
        return UNPLACED
    }
    return "$status ([microns [list $x $y]]) $orient"
}

set reference_slices [dict get $reference_layout slices]
set new_slices [dict get $layout slices]
set misses {}
foreach name [lsort -dictionary -unique [concat [dict keys $reference_slices] [dict keys $new_slices]]] {
    if {![dict exists $new_slices $name]} {
        lappend misses "$name missing"
        continue
    }
    lassign [dict get $new_slices $name] master status x y orient
    set place [list $status {*}[scaled $new_factor [list $x $y]] $orient]
    if {![dict exists $reference_slices $name]} {
        lappend misses "$name added, $master [place_text $place]"
        continue
    }
    lassign [dict get $reference_slices $name] reference_master status x y orient
    set reference_place [list $status {*}[scaled $reference_factor [list $x $y]] $orient]
    if {$master ne $reference_master} {
        lappend misses "$name master $master, reference $reference_master"
    }
    if {$place ne $reference_place} {
        lappend misses "$name moved from [place_text $reference_place] to [place_text $place]"
    }
}
report "slice places" $misses "[dict size $new_slices] instances of voq_slice"

# RESULT
if {$differences} {
    puts "check_same_site: FAIL ($differences difference[expr {$differences == 1 ? "" : "s"}])"
    exit 1
}
puts "check_same_site: PASS"
