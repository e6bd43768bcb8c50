if {[llength $argv] < 7 || [lindex $argv 5] ni {table check}} {
    puts stderr "usage: tclsh scripts/check_port_budgets.tcl SLICE_SDC SIGNOFF_CONFIG MARGIN_PS KEPT_MARGIN_PS TABLE table|check MEASURED..."
    exit 2
}
lassign $argv sdc_file config_file margin kept_margin table_file mode
set measured_files [lrange $argv 6 end]
foreach value [list $margin $kept_margin] {
    if {![string is double -strict $value] || $value < 0} {
        puts stderr "check_port_budgets: the margin $value is not a number of ps"
        exit 2
    }
}

proc fail {message} {
    puts stderr "check_port_budgets: $message"
    exit 1
}

proc read_lines {path} {
    if {[catch {open $path} file]} {
        fail "cannot read $path"
    }
    set lines [split [read $file] \n]
    close $file
    return $lines
}

# MEASUREMENT
# The top's side of every slice pin at one corner a file, as scripts/port_budgets.tcl writes it
set figures {}
set header {}
set corners {}
set number {-?\d+\.\d+}
foreach measured_file $measured_files {
    set corner ""
    foreach line [read_lines $measured_file] {
        if {$line eq ""} continue
        if {[regexp {^mode \S+ corner (\S+)$} $line -> corner]} {
            if {$corner in $corners} {
                fail "$measured_file repeats the $corner corner"
            }
            lappend corners $corner
            lappend header $line
        } elseif {$corner eq ""} {
            fail "$measured_file does not begin with its mode and corner"
        } elseif {[regexp "^pin (\\S+) (\\S+) (input|output) ($number) ($number|none) ($number)\$" $line -> \
                       slice port direction late early slack]} {
            dict set figures $port $slice $corner [list $direction $late $early $slack]
        } elseif {[regexp {^pin (\S+) (\S+) (input|output) constant$} $line -> slice port direction]} {
            dict set figures $port $slice $corner [list $direction constant]
        } elseif {[regexp "^reference \\S+ $number \\d+\$" $line] || [regexp {^(top|slice|period_ps) } $line]} {
            lappend header $line
        } else {
            fail "unparsed line in $measured_file: $line"
        }
    }
}
if {![dict size $figures]} {
    fail "no pin was measured"
}
set slices [lsort -unique [concat {*}[lmap port [dict keys $figures] {dict keys [dict get $figures $port]}]]]

# BUDGETS IN THE CONSTRAINTS
# Each input_budget or output_budget line of the slice's constraints is one group. The two procedures
# set the same early delay on every port of their direction. A grade's constraints read the 900 MHz
# file beside them, which defines the procedures and leaves the budgets to the grade's file: the
# procedures are then read from the file that it sources, and the budgets from its own lines.
set groups {}
set procedure_lines [read_lines $sdc_file]
foreach line $procedure_lines {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> sourced]} {
        set procedure_lines [concat $procedure_lines [read_lines [file join [file dirname $sdc_file] $sourced]]]
    }
}
foreach line $procedure_lines {
    if {[regexp {^\s*set_(input|output)_delay\s+\{\*\}\$clock_words\s+-min\s+(\S+)\s+\$ports\s*$} $line -> \
             direction early]} {
        dict set early_budgets $direction $early
    }
}
foreach line [read_lines $sdc_file] {
    if {[regexp {^\s*set_(input|output)_delay\s} $line]} continue
    if {![regexp {^\s*(input|output)_budget\s} $line]} continue
    if {![regexp {^\s*(input|output)_budget\s+\$outside\s+(\d+(?:\.\d+)?)\s+\[get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))\]\s*$} \
              $line -> direction budget listed single]} {
        fail "unparsed budget line in $sdc_file: $line"
    }
    set patterns [expr {$listed ne "" ? $listed : $single}]
    lappend groups [dict create direction $direction budget $budget patterns $patterns]
}
if {![llength $groups]} {
    fail "$sdc_file sets no port budget"
}
foreach direction {input output} {
    if {![info exists early_budgets] || ![dict exists $early_budgets $direction]
        || ![string is double -strict [dict get $early_budgets $direction]]} {
        fail "$sdc_file has no set_${direction}_delay -min of a number in its budget procedure"
    }
}

# A get_ports pattern as a string match pattern: brackets are literal, * is a wildcard
proc port_pattern {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

# BUDGETS IN THE SIGN-OFF CONFIGURATION
# Each [[timing.port]] table with input_ns or output_ns; tables without them set drivers and loads
set entries {}
set entry {}
set in_port 0
foreach line [concat [read_lines $config_file] {{[end]}}] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string index $line 0] eq "\["} {
        if {$in_port} {
            if {![dict exists $entry name]} {
                fail "a \[\[timing.port\]\] table of $config_file has no name"
            }
            lappend entries $entry
        }
        set in_port [expr {$line eq {[[timing.port]]}}]
        set entry {}
        continue
    }
    if {!$in_port} continue
    if {![regexp {^(\w+)\s*=\s*(.*)$} $line -> key value]} {
        fail "unparsed line in $config_file: $line"
    }
    if {$key eq "name"} {
        set names [regexp -all -inline {"([^"]*)"} $value]
        if {![llength $names]} {
            fail "unparsed name in $config_file: $line"
        }
        dict set entry name [lmap {quoted name} $names {set name}]
    } elseif {$key in {input_ns output_ns}} {
        if {![regexp {^\[\s*(-?\d+(?:\.\d+)?)\s*,\s*(-?\d+(?:\.\d+)?)\s*\]$} $value -> low high]} {
            fail "unparsed $key in $config_file: $line"
        }
        dict set entry [string map {_ns ""} $key] [list [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
    }
}

# PINS TO GROUPS
# Every pin has one group in the constraints and the first configuration table of its direction, and
# the two give the same late and early budgets
set faults {}
set used_entries {}
foreach port [lsort -dictionary [dict keys $figures]] {
    set directions [lsort -unique [concat {*}[lmap {slice by_corner} [dict get $figures $port] {
        lmap {corner figure} $by_corner {lindex $figure 0}
    }]]]
    if {[llength $directions] != 1} {
        lappend faults "$port is measured as [join $directions { and }]"
        continue
    }
    set direction [lindex $directions 0]
    set found {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
        foreach pattern [dict get [lindex $groups $index] patterns] {
            if {[string match [port_pattern $pattern] $port]} {
                lappend found $index
                break
            }
        }
    }
    if {[llength $found] != 1} {
        lappend faults "$port: [llength $found] budget lines of $sdc_file name it"
        continue
    }
    set group [lindex $groups $found]
    if {[dict get $group direction] ne $direction} {
        lappend faults "$port is an $direction, but $sdc_file gives it an [dict get $group direction] budget"
        continue
    }
    dict lappend members $found $port

    set match ""
    for {set index 0} {$index < [llength $entries] && $match eq ""} {incr index} {
        set entry [lindex $entries $index]
        if {![dict exists $entry $direction]} continue
        foreach name [dict get $entry name] {
            if {[string match $name $port]} {
                set match $index
            }
        }
    }
    if {$match eq ""} {
        lappend faults "$port: no \[\[timing.port\]\] table of $config_file gives it an ${direction}_ns"
        continue
    }
    dict set used_entries $match 1
    lassign [dict get [lindex $entries $match] $direction] configured_early configured_late
    if {abs($configured_late - [dict get $group budget]) > 0.05} {
        lappend faults [format "%s: %s gives %s ps, %s gives %.1f ps" $port $sdc_file [dict get $group budget] \
                            $config_file $configured_late]
    }
    if {abs($configured_early - [dict get $early_budgets $direction]) > 0.05} {
        lappend faults [format "%s: %s gives an early delay of %s ps, %s gives %.1f ps" $port $sdc_file \
                            [dict get $early_budgets $direction] $config_file $configured_early]
    }
}
for {set index 0} {$index < [llength $entries]} {incr index} {
    set entry [lindex $entries $index]
    if {([dict exists $entry input] || [dict exists $entry output]) && ![dict exists $used_entries $index]} {
        lappend faults "the \[\[timing.port\]\] table of [dict get $entry name] in $config_file binds no pin"
    }
}

# WORST OF EACH GROUP
# Over the corners, the slices and the group's pins: the latest top side against the budget, the
# earliest beside the early budget, and the least flat slack. Only the budget is judged: flat timing
# holds the early side. Pins held constant have no figure and are counted apart.
set rows {}
set over {}
set thin {}
set early_misses {}
set suggestions {}
for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set direction [dict get $group direction]
    set label [join [lmap pattern [dict get $group patterns] {format ``%s`` [string map {{[*]} {}} $pattern]}] ", "]
    if {![dict exists $members $index]} {
        lappend faults "the budget of $label matches no measured pin"
        continue
    }
    set late ""
    set early ""
    set slack ""
    set held {}
    foreach port [dict get $members $index] {
        foreach slice $slices {
            foreach corner $corners {
                if {![dict exists $figures $port $slice $corner]} {
                    lappend faults "$port of $slice was not measured at the $corner corner"
                    continue
                }
                lassign [dict get $figures $port $slice $corner] pin_direction pin_late pin_early pin_slack
                if {$pin_late eq "constant"} {
                    dict set held [regsub {\[\d+\]$} $port ""] $slice/$port 1
                    continue
                }
                if {$late eq "" || $pin_late > [lindex $late 0]} {
                    set late [list $pin_late "$slice/$port $corner"]
                }
                if {$pin_early ne "none" && ($early eq "" || $pin_early < [lindex $early 0])} {
                    set early [list $pin_early "$slice/$port $corner"]
                }
                if {$slack eq "" || $pin_slack < $slack} {
                    set slack $pin_slack
                }
            }
        }
    }
    # A group whose every pin the top holds constant, as it ties slice_id, has no top side to judge; it
    # stands in the table as such. A group of which no pin was measured at all stays a fault above.
    if {$late eq ""} {
        lappend rows [list $label [string range $direction 0 end-3] [dict get $group budget] - - - - \
                          "every pin constant at the top, not judged"]
        lappend suggestions [format "%-7s %5s  %s" [string range $direction 0 end-3] - $label]
        continue
    }
    set budget [dict get $group budget]
    set early_budget [dict get $early_budgets $direction]
    set notes {}
    dict for {base pins} $held {
        set pins [dict keys $pins]
        set bits [lmap member [dict get $members $index] {
            expr {[regsub {\[\d+\]$} $member ""] eq $base ? $member : [continue]}
        }]
        set total [expr {[llength $bits] * [llength $slices]}]
        if {[llength $pins] == $total} {
            lappend notes "``$base`` constant"
        } else {
            lappend notes "``$base`` [llength $pins] of $total constant"
        }
    }
    if {[lindex $late 0] > $budget} {
        lappend notes [format "over by %.1f" [expr {[lindex $late 0] - $budget}]]
        lappend over [format "%s: top side %.1f ps at %s, budget %s ps" $label {*}$late $budget]
    } elseif {$budget - [lindex $late 0] < $kept_margin} {
        lappend notes [format "keeps %.1f" [expr {$budget - [lindex $late 0]}]]
        lappend thin [format "%s: top side %.1f ps at %s keeps %.1f ps of budget %s ps, less than %s ps" \
                          $label {*}$late [expr {$budget - [lindex $late 0]}] $budget $kept_margin]
    }
    if {$early eq ""} {
        lappend notes "no early path"
        set early_cell -
    } else {
        set early_cell "[lindex $early 0] ([lindex $early 1 1])"
        if {[lindex $early 0] < $early_budget} {
            lappend notes [format "early by %.1f" [expr {$early_budget - [lindex $early 0]}]]
            lappend early_misses [format "%s: early side %.1f ps at %s, early budget %s ps" $label {*}$early \
                                      $early_budget]
        }
    }
    lappend rows [list $label [string range $direction 0 end-3] $budget [lindex $late 0] \
                      "[lindex $late 1 0] ([lindex $late 1 1])" $early_cell $slack [join $notes ", "]]
    set rounded [expr {int(ceil(([lindex $late 0] + $margin) / 10.0)) * 10}]
    lappend suggestions [format "%-7s %5d  %s" [string range $direction 0 end-3] $rounded $label]
}

if {[llength $faults]} {
    foreach fault $faults {
        puts stderr "check_port_budgets: $fault"
    }
    exit 1
}

# TABLE
# reStructuredText, a row for each group
set titles {Ports Dir {Budget (ps)} {Top side (ps)} {Worst pin} {Early (ps)} {Slack (ps)} Notes}
set widths [lmap title $titles {string length $title}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
    string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]
}
set lines [list $rule [table_line $titles $widths] $rule]
foreach row $rows {
    lappend lines [table_line $row $widths]
}
lappend lines $rule
set table [open $table_file w]
puts $table [join $lines \n]
close $table
puts [join $header \n]
puts [join $lines \n]
puts "Top side + $margin ps, rounded up to 10 ps:"
puts [join $suggestions \n]

foreach line $over {
    puts "OVER $line"
}
foreach line $thin {
    puts "THIN $line"
}
foreach line $early_misses {
    puts "EARLY $line"
}
puts "port budgets: [llength $rows] groups, [llength $over] over budget,\
    [llength $thin] within it by less than $kept_margin ps, [llength $early_misses] under the early budget"
if {$mode eq "check" && ([llength $over] || [llength $thin])} {
    exit 1
}
