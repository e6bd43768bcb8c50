if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/compare_handoff_sdc.tcl PROJECT_FIGURES HANDOFF_FIGURES TOLERANCE_PS"
    exit 2
}
lassign $argv project_file handoff_file tolerance
if {![string is double -strict $tolerance] || $tolerance < 0} {
    puts stderr "compare_handoff_sdc: the tolerance $tolerance is not a number of ps"
    exit 2
}

proc read_figures {path reading} {
    if {![file readable $path]} {
        puts stderr "compare_handoff_sdc: cannot read $path"
        exit 1
    }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    if {![regexp {^reading (\w+) level (\w+) mode (\w+) corner (\w+)$} [lindex $lines 0] -> found level mode corner]
            || $found ne $reading} {
        puts stderr "compare_handoff_sdc: $path does not begin as a $reading reading: [lindex $lines 0]"
        exit 1
    }
    set figures [dict create]
    foreach line [lrange $lines 1 end] {
        if {![regexp {^(port|group) (\S+) (setup|hold) (-?\d+\.\d{3}|none)$} $line -> kind name check value]} {
            puts stderr "compare_handoff_sdc: unparsed line in $path: $line"
            exit 1
        }
        dict set figures [list $kind $name $check] $value
    }
    return [list "$level $mode $corner" $figures]
}

lassign [read_figures $project_file project] project_case project
lassign [read_figures $handoff_file handoff] handoff_case handoff
if {$project_case ne $handoff_case} {
    puts stderr "compare_handoff_sdc: the project's constraints at $project_case, the hand-off file at $handoff_case"
    exit 1
}

# COMPARISON
set faults {}
set compared 0
set untimed 0
set worst 0.0
foreach key [lsort -dictionary [dict keys $project]] {
    set label [join $key " "]
    if {![dict exists $handoff $key]} {
        lappend faults "$label: not timed under the hand-off file"
        continue
    }
    set expected [dict get $project $key]
    set found [dict get $handoff $key]
    if {$expected eq "none" && $found eq "none"} {
        incr untimed
        continue
    }
    if {$expected eq "none" || $found eq "none"} {
        lappend faults "$label: project $expected, hand-off $found"
        continue
    }
    incr compared
    set difference [expr {$found - $expected}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
    }
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s: project %.3f ps, hand-off %.3f ps, difference %+.3f ps" $label $expected $found $difference]
    }
}
foreach key [dict keys $handoff] {
    if {![dict exists $project $key]} {
        lappend faults "[join $key { }]: timed under the hand-off file only"
    }
}
if {$compared == 0} {
    lappend faults "no figure compared"
}

# RESULT
puts [format "%s: %d figures compared, %d untimed in both, largest difference %+.3f ps" \
    $project_case $compared $untimed $worst]
if {[llength $faults]} {
    foreach text [lrange $faults 0 19] {
        puts "MISS $project_case $text"
    }
    puts "compare_handoff_sdc: $project_case FAIL, [llength $faults] figures beyond $tolerance ps or timed under one file only"
    exit 1
}
puts "compare_handoff_sdc: $project_case PASS within $tolerance ps"
