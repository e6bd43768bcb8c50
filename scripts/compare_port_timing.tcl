if {[llength $argv] ni {3 4}} {
    puts stderr "usage: tclsh scripts/compare_port_timing.tcl FLAT_FIGURES MODEL_FIGURES TOLERANCE_PS ?PESSIMISM_PS?"
    exit 2
}
lassign $argv flat_file model_file tolerance pessimism
if {$pessimism eq ""} {
    set pessimism $tolerance
}
if {![string is double -strict $tolerance] || !($pessimism eq "none" || [string is double -strict $pessimism])} {
    puts stderr "compare_port_timing: tolerance $tolerance and pessimism $pessimism must be numbers (pessimism may be none)"
    exit 2
}
set kinds {setup hold clock_out_max clock_out_min}

# A figure that grows with the slack is optimistic when the model gives more than flat timing
set optimistic_sign {setup 1 hold 1 clock_out_max -1 clock_out_min 1}

proc read_figures {path design} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set header [lindex $lines 0]
    if {![regexp {^design (\w+) corner (\w+) mode (\w+)$} $header -> found corner mode] || $found ne $design} {
        puts stderr "compare_port_timing: $path does not begin with the header of a $design run: $header"
        exit 1
    }
    set figures [dict create]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(\S+) (setup|hold|clock_out_max|clock_out_min) (-?\d+\.\d+|none)$} $line -> port kind value]} {
            puts stderr "compare_port_timing: unparsed line in $path: $line"
            exit 1
        }
        dict set figures [list $port $kind] $value
    }
    return [list "$corner $mode" $figures]
}

lassign [read_figures $flat_file flat] flat_case flat
lassign [read_figures $model_file model] model_case model
if {$flat_case ne $model_case} {
    puts stderr "compare_port_timing: flat timing at $flat_case, the model at $model_case"
    exit 1
}

set faults {}
foreach kind $kinds {
    dict set compared $kind 0
    dict set worst $kind {0.0 - 0 0}
    dict set optimistic $kind 0.0
}
set untimed {}
set pessimistic {}
foreach key [lsort -dictionary [dict keys $flat]] {
    lassign $key port kind
    if {![dict exists $model $key]} {
        lappend faults "$port $kind: no figure in the model's context"
        continue
    }
    set flat_value [dict get $flat $key]
    set model_value [dict get $model $key]
    if {$flat_value eq "none" && $model_value eq "none"} {
        lappend untimed "$port $kind"
        continue
    }
    if {$flat_value eq "none" || $model_value eq "none"} {
        lappend faults "$port $kind: flat $flat_value, model $model_value"
        continue
    }
    set difference [expr {$model_value - $flat_value}]
    dict incr compared $kind
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $difference $port $flat_value $model_value]
    }
    set gain [expr {[dict get $optimistic_sign $kind] * $difference}]
    if {$gain > [dict get $optimistic $kind]} {
        dict set optimistic $kind $gain
    }
    set text [format "%s %s: flat %.2f ps, model %.2f ps, difference %+.2f ps" \
        $port $kind $flat_value $model_value $difference]
    if {$gain > $tolerance} {
        lappend faults $text
    } elseif {-$gain > $tolerance} {
        if {$pessimism ne "none" && -$gain > $pessimism} {
            lappend faults $text
        } else {
            lappend pessimistic $text
        }
    }
}
foreach key [dict keys $model] {
    if {![dict exists $flat $key]} {
        lappend faults "[join $key { }]: in the model's context only"
    }
}

# RESULT
foreach kind $kinds {
    lassign [dict get $worst $kind] difference port flat_value model_value
    if {[dict get $compared $kind] == 0} {
        lappend faults "$kind: no port compared"
        continue
    }
    set share [expr {$flat_value == 0 ? 0.0 : 100.0 * abs($difference) / abs($flat_value)}]
    puts [format "%s %-13s %4d ports, worst %+6.2f ps (%.2f%%) at %s, most optimistic %.2f ps" \
        $flat_case $kind [dict get $compared $kind] $difference $share $port [dict get $optimistic $kind]]
}
if {[llength $untimed]} {
    puts "$flat_case untimed in both: [join $untimed {, }]"
}
foreach text $pessimistic {
    puts "PESSIMISTIC $flat_case $text"
}
if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts "MISS $flat_case $text"
    }
    puts "compare_port_timing: $flat_case FAIL, [llength $faults] figures beyond $tolerance ps or timed in one design only"
    exit 1
}
if {$pessimism eq $tolerance} {
    puts "compare_port_timing: $flat_case PASS within $tolerance ps"
} else {
    puts "compare_port_timing: $flat_case PASS, optimistic within $tolerance ps, pessimistic within $pessimism"
}
