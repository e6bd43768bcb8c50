proc fail {message} {
    puts "spare_cells: $message"
    exit 1
}

if {[llength $argv] < 4} {
    fail "usage: tclsh spare_cells.tcl CONFIG LEFS FREE_REVISIONS REVISION=DEF|REVISION?=DEF ..."
}
set revisions [lassign $argv config_path lef_paths free_revisions]
set faults {}

proc fault {revision message} {
    global faults
    lappend faults "FAULT $revision: $message"
}

# RULE
# The spare settings of the level's flow configuration: islands, the mix of every island and the
# cells dealt over them
if {[catch {open $config_path} file]} {
    fail "cannot read $config_path"
}
set settings {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*export\s+(SPARE_[A-Z_]+)\s*=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
foreach name {SPARE_ISLANDS SPARE_MIX SPARE_SPREAD SPARE_FLAVOR SPARE_TIE SPARE_CLOCK} {
    if {![dict exists $settings $name]} {
        fail "$config_path sets no $name"
    }
}
set island_count [dict get $settings SPARE_ISLANDS]
set flavor [dict get $settings SPARE_FLAVOR]
set tie_name [dict get $settings SPARE_TIE]
set clock_name [dict get $settings SPARE_CLOCK]

# A kind is a cell's function, its name without the drive strength
proc kind_of {name} {
    regsub {x[0-9]+$} $name {} kind
    return $kind
}

set island_rule {}
foreach {name count} [dict get $settings SPARE_MIX] {
    dict incr island_rule [kind_of $name] $count
}
set total_rule {}
dict for {kind count} $island_rule {
    dict set total_rule $kind [expr {$count * $island_count}]
}
foreach name [dict get $settings SPARE_SPREAD] {
    dict incr total_rule [kind_of $name]
}

# CELL PINS
set inputs {}
set outputs {}
foreach path $lef_paths {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} continue
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
        if {$macro eq "" || $pin eq ""} continue
        if {[regexp {^\s*DIRECTION INPUT} $line]} {
            dict lappend inputs $macro $pin
        } elseif {[regexp {^\s*DIRECTION OUTPUT} $line]} {
            dict lappend outputs $macro $pin
        } elseif {[regexp "^\\s*END $pin\\s*\$" $line]} {
            set pin ""
        }
    }
    close $file
}

# LAYOUT
# The spares of a DEF by their names, spare_ISLAND_KIND_N, with their places, and every cell's master
# and nets
proc read_layout {revision path} {
    if {[catch {open $path} file]} {
        fail "$revision: cannot read $path"
    }
    set units 0
    set section ""
    set statement ""
    set spares {}
    set masters {}
    set pin_nets {}
    set net_pins {}
    set complete {}
    while {[gets $file line] >= 0} {
        if {$section eq ""} {
            regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
            if {[regexp {^(COMPONENTS|NETS) \d+} $line -> section]} {
                set statement ""
            }
            continue
        }
        if {[regexp "^END $section" $line]} {
            lappend complete $section
            set section ""
            continue
        }
        append statement " " [string trim $line]
        if {![string match *\; $statement]} continue
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*- (\S+) (\S+)} $statement -> name master]} {
                dict set masters $name $master
            }
            if {[regexp {^\s*- (spare_(\d+)_([A-Za-z0-9]+)_\d+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} \
                    $statement -> name island kind master x y]} {
                dict set spares $name [list $island $kind $master $x $y]
            }
        } elseif {[regexp {^\s*- (\S+)(.*)$} $statement -> net rest]} {
            set connections [lindex [split $rest +] 0]
            foreach {- inst pin} [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
                dict lappend net_pins $net [list $inst $pin]
                dict set pin_nets $inst/$pin $net
            }
        }
        set statement ""
    }
    close $file
    foreach section {COMPONENTS NETS} {
        if {$section ni $complete} {
            fail "$revision: no complete $section section in $path"
        }
    }
    if {!$units} {
        fail "$revision: no UNITS DISTANCE in $path"
    }
    return [list $units $spares $masters $pin_nets $net_pins]
}

# The source of a spare flop's clock: the port reached through the tree's buffers and inverters, or
# the first other cell on the way
proc clock_source {net} {
    global masters pin_nets net_pins outputs
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver {}
        foreach member [dict get $net_pins $net] {
            lassign $member inst pin
            if {$inst eq "PIN"} {
                return "port $pin"
            }
            if {[dict exists $masters $inst] && [dict exists $outputs [dict get $masters $inst]]
                    && $pin in [dict get $outputs [dict get $masters $inst]]} {
                set driver $inst
            }
        }
        if {$driver eq ""} {
            return "no driver on $net"
        }
        set master [dict get $masters $driver]
        if {![regexp {^(BUF|INV)} $master] || ![dict exists $pin_nets $driver/A]} {
            return "$driver ($master)"
        }
        set net [dict get $pin_nets $driver/A]
    }
    return "no port within 64 stages"
}

# REVISIONS
# Each spare with its island, place and state. A flop counts as used once its D leaves the tie, since
# its QN always feeds the next stage of its chain; any other spare counts as used once an input leaves
# the tie or its output drives a load. A spare flop must stay on an ungated leaf of the clock port.
set reference ""
foreach argument $revisions {
    if {![regexp {^([A-Za-z0-9_]+)(\??)=(.+)$} $argument -> revision optional path]} {
        fail "revision $argument is not NAME=DEF or NAME?=DEF"
    }
    if {$optional ne "" && ![file exists $path]} {
        puts "$revision: no layout at $path, not listed"
        continue
    }
    lassign [read_layout $revision $path] units spares masters pin_nets net_pins
    set tie_nets {}
    dict for {name spare} $spares {
        lassign $spare island kind master
        if {$kind eq $tie_name} {
            foreach pin [dict get $outputs $master] {
                if {[dict exists $pin_nets $name/$pin]} {
                    dict set tie_nets [dict get $pin_nets $name/$pin] 1
                }
            }
        }
    }

    puts "$revision: [file normalize $path]"
    puts [format "    %-24s %-10s %6s %9s %9s  %s" spare cell island x_um y_um state]
    set island_kinds {}
    set island_places {}
    set kinds {}
    set used 0
    set area_count 0
    foreach name [lsort -dictionary [dict keys $spares]] {
        lassign [dict get $spares $name] island kind master x y
        if {$kind eq $tie_name} continue
        if {![dict exists $inputs $master]} {
            fault $revision "$name is a $master, which no cell view describes"
            continue
        }
        set state free
        set flop [string match SDF* $kind]

        # Repair may resize a spare flop, which is left free for the tree builder, but no other spare
        regsub {_ASAP7_75t_[A-Z]+$} $master {} cell
        if {$master ne "${kind}_$flavor" && !$flop} {
            fault $revision "$name was resized to $master"
        }
        foreach pin [dict get $inputs $master] {
            if {![dict exists $pin_nets $name/$pin]} {
                fault $revision "$name input $pin on no net"
                set state floating
                continue
            }
            set net [dict get $pin_nets $name/$pin]
            if {(!$flop || $pin eq "D") && ![dict exists $tie_nets $net] && $state eq "free"} {
                set state "used, $pin on $net"
            }
        }
        if {$flop && [dict exists $pin_nets $name/CLK]} {
            set source [clock_source [dict get $pin_nets $name/CLK]]
            if {$source ne "port $clock_name"} {
                fault $revision "$name takes its clock from $source, not from the port $clock_name ungated"
            }
        }
        if {!$flop && $state eq "free"} {
            foreach pin [dict get $outputs $master] {
                if {[dict exists $pin_nets $name/$pin] && [llength [dict get $net_pins [dict get $pin_nets $name/$pin]]] > 1} {
                    set state "used, $pin drives [dict get $pin_nets $name/$pin]"
                }
            }
        }
        if {[string match used* $state]} {
            incr used
            if {$revision in $free_revisions} {
                fault $revision "$name is used ($state), where every spare must be free"
            }
        }
        puts [format "    %-24s %-10s %6d %9.3f %9.3f  %s" $name $cell $island \
            [expr {double($x) / $units}] [expr {double($y) / $units}] $state]
        dict lappend island_places $island [list $x $y]
        dict incr kinds [kind_of $cell]
        dict set island_kinds $island [kind_of $cell] \
            [expr {[dict exists $island_kinds $island [kind_of $cell]] ? [dict get $island_kinds $island [kind_of $cell]] + 1 : 1}]
    }

    # Islands and kinds against the rule
    puts [format "  %-8s %9s %9s %6s  %s" island x_um y_um cells kinds]
    for {set island 0} {$island < $island_count} {incr island} {
        if {![dict exists $island_places $island]} {
            fault $revision "island $island has no spare, $island_count islands are set"
            continue
        }
        set sum_x 0
        set sum_y 0
        foreach place [dict get $island_places $island] {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        set count [llength [dict get $island_places $island]]
        set present [dict get $island_kinds $island]
        puts [format "  %-8d %9.1f %9.1f %6d  %s" $island [expr {double($sum_x) / $count / $units}] \
            [expr {double($sum_y) / $count / $units}] $count [lsort [dict keys $present]]]
        dict for {kind needed} $island_rule {
            set found [expr {[dict exists $present $kind] ? [dict get $present $kind] : 0}]
            if {$found < $needed} {
                fault $revision "island $island holds $found $kind of the $needed that every island needs"
            }
        }
    }
    foreach island [dict keys $island_places] {
        if {$island >= $island_count} {
            fault $revision "island $island lies beyond the $island_count islands set"
        }
    }
    dict for {kind needed} $total_rule {
        set found [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        if {$found < $needed} {
            fault $revision "$found $kind in all islands, the rule sets $needed"
        }
    }

    # A later revision keeps every spare of the first at its master and place
    if {$reference eq ""} {
        set reference $revision
        set reference_spares $spares
    } else {
        dict for {name spare} $reference_spares {
            if {![dict exists $spares $name]} {
                fault $revision "$name of $reference is gone"
            } elseif {[lrange [dict get $spares $name] 2 4] ne [lrange $spare 2 4]} {
                fault $revision "$name moved or changed from [lrange $spare 2 4] in $reference to [lrange [dict get $spares $name] 2 4]"
            }
        }
    }
    puts "$revision: [expr {[dict size $spares]}] spares with their ties, $used used, islands [lsort -integer [dict keys $island_places]]"

    # Flops of the layout, spares among them, against which a change in metal adds none
    set flops 0
    set spare_flops 0
    dict for {name master} $masters {
        if {[regexp {^(SDF|DFF)} $master]} {
            incr flops
            if {[dict exists $spares $name]} {
                incr spare_flops
            }
        }
    }
    puts "$revision: $flops flops, $spare_flops of them spares"
}
if {$reference eq ""} {
    fail "no revision to list"
}

foreach line $faults {
    puts $line
}
if {[llength $faults]} {
    fail "[llength $faults] faults"
}
puts "spare_cells: pass"
