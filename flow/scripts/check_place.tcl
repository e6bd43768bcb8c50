# Reads the reports of report_place.tcl and the synthesis log, and exits 1 on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
# Usage: tclsh check_place.tcl CHECK_DIR SYNTHESIS_LOG

lassign $argv check_dir synthesis_log
set faults {}

proc lines_of {path} {
    global faults
    if {![file exists $path]} {
        lappend faults "missing report $path"
        return {}
    }
    set file [open $path]
    set text [read $file]
    close $file
    return [split [string trim $text] \n]
}

# The report run must have ended
set log [lines_of $check_dir/report.log]
if {[lsearch $log "CHECK: reports written"] < 0} {
    lappend faults "report_place.tcl did not finish (report.log)"
}

# Constraints that match nothing, as the timer read the SDC
set reading 0
foreach line $log {
    if {$line eq "CHECK: constraints read"} {
        set reading 0
    }
    if {$reading && [regexp {WARNING|Warning|ERROR|Error} $line]} {
        lappend faults "constraint: $line"
    }
    if {[string match "CHECK: reading *" $line]} {
        set reading 1
    }
}

# and as synthesis read it
foreach line [lines_of $synthesis_log] {
    if {[regexp {\[SDC-00[0-9]\]} $line]} {
        lappend faults "constraint in synthesis: $line"
    }
}

# Unconstrained endpoints and other timing setup faults. The notes STA-3792 and STA-3793 tell that a
# hardened block's timing model cannot see pins switching together or tied; they are no setup faults.
foreach line [lines_of $check_dir/setup.rpt] {
    if {[string trim $line] ne "" && ![regexp {STA-379[23]} $line]} {
        lappend faults "timing setup: $line"
    }
}

# Macros
set macros 0
foreach line [lines_of $check_dir/macros.rpt] {
    incr macros
    if {[lindex $line end] ne "legal"} {
        lappend faults "macro: $line"
    }
}

# Supplies
set grids 0
foreach line [lines_of $check_dir/supply.rpt] {
    if {[regexp {^grid (\S+) connected$} $line]} {
        incr grids
    } else {
        lappend faults "supply: $line"
    }
}
if {$grids != 2} {
    lappend faults "supply: VDD and VSS were not both checked"
}

# Placement legality
foreach line [lines_of $check_dir/placement.rpt] {
    if {[string trim $line] ne ""} {
        lappend faults "placement: $line"
    }
}

# Figures
foreach line [lines_of $check_dir/timing.rpt] {
    if {[regexp {^(worst slack|tns) (max|min) (\S+)} $line -> figure side value]} {
        puts [format "%-16s %s" "$figure $side" $value]
    }
}
puts [format "%-16s %d" macros $macros]
foreach line [lines_of $check_dir/figures.rpt] {
    puts [format "%-16s %s" {*}$line]
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 49] {
        puts "FAIL $fault"
    }
    puts "placement check failed: [llength $faults] faults"
    exit 1
}
puts "placement check passed"
