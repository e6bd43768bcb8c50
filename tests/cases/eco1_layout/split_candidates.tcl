# BASE LAYOUT
source [file dirname [file normalize [info script]]]/base_layout.tcl

# REMOVED GATES
# The old arbiter gates that the layout stage removed from this base, in the order of its report
set removed {}
set report [open $::env(CASE_REPORT)]
while {[gets $report line] >= 0} {
    if {[lindex $line 0] eq "removed"} {
        lappend removed [lindex $line 1]
    }
}
close $report
if {![llength $removed]} {
    error "split_candidates: the report $::env(CASE_REPORT) lists no removed gate"
}

# CANDIDATE PINS
# Each input of a removed gate whose net another removed gate drives: a buffer on it reads a function
# of the old arbiter's inner logic
set out [open $::env(CASE_OUT) w]
set count 0
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "split_candidates: no cell $name in the base"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] getName] in $removed} {
                puts $out "$name [[$iterm getMTerm] getName]"
                incr count
                break
            }
        }
    }
}
close $out
puts "split_candidates: $count pins"
if {!$count} {
    error "split_candidates: no input of a removed gate is driven by another removed gate"
}
