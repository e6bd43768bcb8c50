proc fail {message} {
    puts "hold_buffers: $message"
    exit 1
}

if {[llength $argv] < 2} {
    fail "usage: tclsh hold_buffers.tcl LAYOUT.def LIMIT ?STAGE.log|LOG_FOLDER ...?"
}
set logs {}
foreach path [lassign $argv def_path limit] {
    if {[file isdirectory $path]} {
        set found [lsort [glob -nocomplain -directory $path *.log]]
        if {![llength $found]} {
            fail "no stage log in $path"
        }
        lappend logs {*}$found
    } else {
        lappend logs $path
    }
}
foreach path [list $def_path {*}$logs] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {![string is integer -strict $limit] || $limit < 0} {
    fail "limit $limit is not a count"
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# LAYOUT
# Components give each cell's master, and nets the cell pins and ports that they join. A net's
# connections may run over several lines and end at its first attribute or at the semicolon.
set components {}
set pin_net {}
set net_pins {}
set section ""
set declared {}
set listed {COMPONENTS 0 NETS 0}
set ended {}
set net ""
set state between
set number 0
foreach line [split [read_file $def_path] \n] {
    incr number
    set line [string trim $line]
    if {$section eq ""} {
        if {[regexp {^(COMPONENTS|NETS)\s+([0-9]+)\s*;$} $line -> section count]} {
            dict set declared $section $count
            set state between
        }
        continue
    }
    if {$line eq "END $section"} {
        if {$state ne "between"} {
            fail "$section of $def_path ends inside a statement at line $number"
        }
        lappend ended $section
        set section ""
        continue
    }
    if {$line eq ""} continue

    if {$section eq "COMPONENTS"} {
        if {[string index $line 0] eq "+"} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $line -> name master]} {
            fail "unparsed line $number in the COMPONENTS of $def_path: $line"
        }
        if {[dict exists $components $name]} {
            fail "$name stands twice in $def_path"
        }
        dict set components $name $master
        dict incr listed COMPONENTS
        continue
    }

    if {$state eq "between"} {
        if {![regexp {^-\s+(\S+)(.*)$} $line -> net line]} {
            fail "unparsed line $number in the NETS of $def_path: $line"
        }
        dict incr listed NETS
        dict set net_pins $net {}
        set state connections
    }
    if {$state eq "connections"} {
        set cut [string first "+" $line]
        set text [expr {$cut < 0 ? $line : [string range $line 0 [expr {$cut - 1}]]}]
        set text [string trimright [string trim $text] ";"]
        while {[regexp {^\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)$} $text -> cell pin text]} {
            set key [list $cell $pin]
            if {$cell eq "PIN"} {
                set key [list PIN $pin]
            }
            if {[dict exists $pin_net $key]} {
                fail "[join $key /] stands on two nets in $def_path"
            }
            dict set pin_net $key $net
            dict lappend net_pins $net $key
        }
        if {[string trim $text] ne ""} {
            fail "unparsed connections at line $number in the NETS of $def_path: $text"
        }
        if {$cut >= 0} {
            set state attributes
        }
    }
    if {[string index $line end] eq ";"} {
        set state between
    }
}
foreach section {COMPONENTS NETS} {
    if {![dict exists $declared $section] || $section ni $ended} {
        fail "no complete $section section in $def_path"
    }
    if {[dict get $declared $section] != [dict get $listed $section]} {
        fail "$def_path declares [dict get $declared $section] [string tolower $section] and lists\
[dict get $listed $section]"
    }
}

# HOLD BUFFERS
# Hold repair names each buffer that it inserts hold followed by a number, at every stage that repairs
# (the floorplan, after the tree, global routing and the ECO). Nothing else in the flow takes that name.
proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

proc is_kit_cell {master} {
    return [regexp {_ASAP7_75t_[A-Z]+$} $master]
}

set holds {}
dict for {name master} $components {
    if {![regexp {(^|/)hold[0-9]+$} $name]} continue
    if {![is_buffer $master]} {
        fail "$name is a $master, not a buffer"
    }
    foreach pin {A Y} {
        if {![dict exists $pin_net [list $name $pin]]} {
            fail "the hold buffer $name has no net on its pin $pin"
        }
    }
    lappend holds $name
}

# WHAT EACH FEEDS
# A hold buffer is followed through the buffers after it to the pins that end its chain. A buffer whose
# chain reaches an SRAM counts under the SRAMs that it reaches, any other under the one kind of pin that
# ends its chain, or under several kinds.
proc endpoints {buffer depth} {
    global components pin_net net_pins reached
    if {[info exists reached($buffer)]} {
        return $reached($buffer)
    }
    if {$depth > 64} {
        fail "the buffers after $buffer form no chain that ends"
    }
    set found {}
    set net [dict get $pin_net [list $buffer Y]]
    foreach key [dict get $net_pins $net] {
        lassign $key cell pin
        if {$key eq [list $buffer Y]} continue
        if {$cell ne "PIN" && $pin eq "A" && [is_buffer [dict get $components $cell]] \
                && [dict exists $pin_net [list $cell Y]]} {
            lappend found {*}[endpoints $cell [expr {$depth + 1}]]
        } else {
            lappend found $key
        }
    }
    set reached($buffer) [lsort -unique $found]
    return $reached($buffer)
}

proc kind {cell pin} {
    global components
    if {$cell eq "PIN"} {
        return "ports"
    }
    if {![dict exists $components $cell]} {
        fail "the net of pin $cell/$pin names a cell that COMPONENTS does not list"
    }
    set master [dict get $components $cell]
    if {![is_kit_cell $master]} {
        return "SRAM [string map {\\ {}} $cell]"
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        if {$pin eq "SI"} {
            return "scan inputs of flops"
        }
        if {$pin eq "D"} {
            return "data inputs of flops"
        }
        return "$pin pins of flops"
    }
    if {[regexp {^ICG} $master]} {
        return "clock gate enables"
    }
    return "logic gate inputs"
}

# Logic is followed forward from its outputs (the kit names them Y, or CON and SN on adders) to the
# kinds of pin where its cone ends, with every SRAM as one kind.
proc cone_kinds {cell depth} {
    global components pin_net net_pins cones
    if {[info exists cones($cell)]} {
        return $cones($cell)
    }
    if {$depth > 256} {
        fail "the logic after $cell forms no cone that ends"
    }
    set cones($cell) {}
    set found {}
    foreach output {Y CON SN} {
        if {![dict exists $pin_net [list $cell $output]]} continue
        foreach key [dict get $net_pins [dict get $pin_net [list $cell $output]]] {
            lassign $key load pin
            if {$key eq [list $cell $output]} continue
            set label [kind $load $pin]
            if {$label eq "logic gate inputs"} {
                lappend found {*}[cone_kinds $load [expr {$depth + 1}]]
            } elseif {[string match "SRAM *" $label]} {
                lappend found "SRAM inputs"
            } else {
                lappend found $label
            }
        }
    }
    set cones($cell) [lsort -unique $found]
    return $cones($cell)
}

set buffers_by_kind {}
set pins_by_kind {}
set logic_by_cone {}
set masters {}
foreach buffer $holds {
    dict incr masters [dict get $components $buffer]
    set kinds {}
    set srams {}
    set cone {}
    foreach key [endpoints $buffer 0] {
        set label [kind {*}$key]
        if {[string match "SRAM *" $label]} {
            dict set srams [lindex $label 1] 1
        }
        if {$label eq "logic gate inputs"} {
            lappend cone {*}[cone_kinds [lindex $key 0] 0]
        }
        dict set kinds $label 1
    }
    if {[dict size $kinds] == 0} {
        fail "the hold buffer $buffer feeds nothing"
    }
    if {[dict size $srams]} {
        set label "SRAM [join [lsort [dict keys $srams]] { and }]"
    } elseif {[dict size $kinds] == 1} {
        set label [lindex [dict keys $kinds] 0]
    } else {
        set label "several kinds of pin"
    }
    dict incr buffers_by_kind $label
    foreach key [endpoints $buffer 0] {
        dict set pins_by_kind $label $key 1
    }
    if {$label eq "logic gate inputs"} {
        set cone [lsort -unique $cone]
        dict incr logic_by_cone [expr {[llength $cone] ? [join $cone { and }] : "nothing"}]
    }
}

set count [llength $holds]
puts [format "hold_buffers %d in %s, limit %d" $count $def_path $limit]
foreach master [lsort [dict keys $masters]] {
    puts [format "hold_buffers %6d %s" [dict get $masters $master] $master]
}
set sram_buffers 0
foreach label [lsort [dict keys $buffers_by_kind]] {
    puts [format "hold_buffers %6d on %5d pins, feeding %s" [dict get $buffers_by_kind $label] \
        [dict size [dict get $pins_by_kind $label]] $label]
    if {[string match "SRAM *" $label]} {
        incr sram_buffers [dict get $buffers_by_kind $label]
    }
}
puts [format "hold_buffers %6d feeding SRAM inputs in all" $sram_buffers]
foreach cone [lsort [dict keys $logic_by_cone]] {
    puts [format "hold_buffers %6d of those at logic gate inputs lead through logic to %s" \
        [dict get $logic_by_cone $cone] $cone]
}

# STAGE LOGS
# The layout may hold fewer than the logs name, since placement and later repair can remove buffers
# again, but never more: more would mean that the name also counts buffers that hold repair did not make.
if {[llength $logs]} {
    set logged 0
    foreach path $logs {
        set inserted 0
        foreach line [split [read_file $path] \n] {
            if {[regexp {Inserted ([0-9]+) hold buffers\.\s*$} $line -> number]} {
                incr inserted $number
            }
        }
        if {$inserted} {
            puts [format "hold_buffers logged %-24s %6d" [file tail $path] $inserted]
        }
        incr logged $inserted
    }
    puts [format "hold_buffers logged in all %d, in the layout %d" $logged $count]
    if {$count > $logged} {
        fail "the layout holds $count hold buffers and the stage logs name only $logged"
    }
} else {
    puts "hold_buffers: no stage log given, so the count is not held to the logs"
}

if {$count > $limit} {
    puts "hold_buffers: MISS ($count over $limit)"
    exit 1
}
puts "hold_buffers: pass"
