proc fail {message} {
    puts "trace_compare: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh trace_compare.tcl PRIOR_LOG CURRENT_LOG"
}

# TRACES
# Each log must hold its bench's verdict, so that a run cut short is not compared as a whole one.
proc read_trace {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set lines {}
    set verdict ""
    while {[gets $file line] >= 0} {
        if {[string match "TRACE *" $line]} {
            lappend lines $line
        } elseif {[regexp {^BENCH (PASS|FAIL)} $line]} {
            set verdict $line
        }
    }
    close $file
    if {$verdict eq ""} {
        fail "$path has no bench verdict"
    }
    if {[llength $lines] == 0} {
        fail "$path has no TRACE lines"
    }
    return [list $lines $verdict]
}

proc fields {line} {
    set words [split $line " "]
    set ports {}
    foreach word [lrange $words 2 end] {
        if {![regexp {^([a-z_]+)=([0-9a-fxzXZ]+)$} $word -> port value]} {
            fail "unparsed field '$word' in cycle [lindex $words 1]"
        }
        lappend ports $port $value
    }
    return [list [lindex $words 1] $ports]
}

lassign [read_trace [lindex $argv 0]] prior prior_verdict
lassign [read_trace [lindex $argv 1]] current current_verdict
puts "trace_compare: prior $prior_verdict, [llength $prior] cycles"
puts "trace_compare: current $current_verdict, [llength $current] cycles"

# CYCLE BY CYCLE
set count [expr {min([llength $prior], [llength $current])}]
for {set index 0} {$index < $count} {incr index} {
    set old [lindex $prior $index]
    set new [lindex $current $index]
    if {$old eq $new} continue
    lassign [fields $old] old_cycle old_ports
    lassign [fields $new] new_cycle new_ports
    if {$old_cycle ne $new_cycle || [dict keys $old_ports] ne [dict keys $new_ports]} {
        fail "line $index: cycle or port list differs ($old_cycle, $new_cycle)"
    }
    foreach {port value} $old_ports {
        set other [dict get $new_ports $port]
        if {$value ne $other} {
            fail "first difference at cycle $old_cycle, port $port: prior $value, current $other"
        }
    }
    fail "line $index differs in its text only"
}
if {[llength $prior] != [llength $current]} {
    fail "traces agree for $count cycles, then the [expr {[llength $prior] > $count ? "current" : "prior"}] run ends"
}

# Both traces are parsed whole, so that a line the comparison never had to split is still a valid one
foreach line $prior {
    fields $line
}
puts "trace_compare: $count cycles identical at every port"
