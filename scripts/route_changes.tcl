# Routing of two DEFs of one block compared net by net: the nets whose wiring differs, and their wire
# length on each layer before and after. Fails on a file that can't be read or has no NETS section.

lassign $argv start_def changed_def
if {$changed_def eq ""} {
    puts stderr "usage: route_changes.tcl START_DEF CHANGED_DEF"
    exit 2
}

proc fail {message} {
    puts "route_changes: FAIL ($message)"
    exit 1
}

# Each signal net's routing statements, as text, from the NETS section
proc read_nets {file} {
    if {[catch {open $file} handle]} {
        fail "can't read $file"
    }
    set nets {}
    set inside 0
    set name ""
    set text ""
    set units 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units]} continue
        if {[regexp {^NETS [0-9]+} $line]} {
            set inside 1
            continue
        }
        if {!$inside} continue
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> next]} {
            if {$name ne ""} {
                dict set nets $name $text
            }
            set name $next
            set text ""
        }
        append text $line "\n"
    }
    close $handle
    if {!$inside || $units == 0} {
        fail "$file has no NETS section or no units"
    }
    if {$name ne ""} {
        dict set nets $name $text
    }
    return [list $units $nets]
}

# Wire length of one net on each layer (um), from the points of its ROUTED and NEW statements. A
# point may repeat a coordinate as *, and may carry an extension; a RECT patch adds no length.
proc layer_lengths {text units} {
    set at [string first "+ ROUTED" $text]
    if {$at < 0} {
        return {}
    }
    set tokens [regexp -all -inline {\S+} [string range $text [expr {$at + 2}] end]]
    set lengths {}
    set layer ""
    set last ""
    set count [llength $tokens]
    for {set index 0} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED NEW}} {
            incr index
            set layer [lindex $tokens $index]
            set last ""
        } elseif {$token eq "RECT"} {
            set index [lsearch -start $index $tokens ")"]
        } elseif {$token eq "("} {
            set x [lindex $tokens [expr {$index + 1}]]
            set y [lindex $tokens [expr {$index + 2}]]
            set index [lsearch -start $index $tokens ")"]
            if {$last ne ""} {
                lassign $last last_x last_y
                if {$x eq "*"} { set x $last_x }
                if {$y eq "*"} { set y $last_y }
                dict incr lengths $layer [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set last [list $x $y]
        } elseif {$token in {+ ;}} {
            break
        }
    }
    set result {}
    foreach {layer length} $lengths {
        dict set result $layer [expr {double($length) / $units}]
    }
    return $result
}

lassign [read_nets $start_def] start_units start_nets
lassign [read_nets $changed_def] changed_units changed_nets

set names [lsort -unique [concat [dict keys $start_nets] [dict keys $changed_nets]]]
set changed 0
set before {}
set after {}
foreach name $names {
    set old [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : ""}]
    set new [expr {[dict exists $changed_nets $name] ? [dict get $changed_nets $name] : ""}]
    if {$old eq $new} continue
    incr changed
    set old_lengths [layer_lengths $old $start_units]
    set new_lengths [layer_lengths $new $changed_units]
    foreach {layer length} $old_lengths {
        dict set before $layer [expr {[dict exists $before $layer] ? [dict get $before $layer] + $length : $length}]
    }
    foreach {layer length} $new_lengths {
        dict set after $layer [expr {[dict exists $after $layer] ? [dict get $after $layer] + $length : $length}]
    }
    set total_old 0.0
    set total_new 0.0
    foreach length [dict values $old_lengths] { set total_old [expr {$total_old + $length}] }
    foreach length [dict values $new_lengths] { set total_new [expr {$total_new + $length}] }
    set status [expr {$old eq "" ? "new" : ($new eq "" ? "gone" : "rerouted")}]
    puts [format "net %-40s %-8s %8.2f um -> %8.2f um" $name $status $total_old $total_new]
}

puts "nets_changed $changed"
set total 0.0
foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : 0.0}]
    set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : 0.0}]
    set total [expr {$total + $new - $old}]
    puts [format "layer %-4s before %9.2f um after %9.2f um added %+9.2f um" $layer $old $new [expr {$new - $old}]]
}
puts [format "wire_added_um %+.2f" $total]
