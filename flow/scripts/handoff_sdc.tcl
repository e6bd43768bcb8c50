# LIBRARIES OF ONE CORNER
# One session per mode and corner, as the sign-off reads the constraints. The register nearest the
# mean clock arrival is a different one at each corner, so each corner gets a file of its own.
set corner $::env(HANDOFF_SDC_CORNER)
set mode $::env(HANDOFF_SDC_MODE)
set level $::env(HANDOFF_SDC_LEVEL)
set output $::env(HANDOFF_SDC_OUT)
source [file dirname [file normalize [info script]]]/corner_libraries.tcl
if {$level eq "voq_top"} {
    read_lef $::env(HANDOFF_SDC_SLICE)/voq_slice.lef
    read_liberty $::env(HANDOFF_SDC_SLICE)/voq_slice_$corner.lib
}
read_db $::env(HANDOFF_SDC_DB)
source $platform/setRC.tcl
read_spef $::env(HANDOFF_SDC_SPEF)

# EXCEPTION REASONS
# Each exception is written with the comment above it in the file that set it. The commands that one
# call adds are those that write_sdc gives after it and not before. A command that the call merges
# into an earlier one keeps the earlier reasons too.
set snapshot $output.part
set reasons [dict create]

proc written_commands {} {
    write_sdc $::snapshot
    set file [open $::snapshot]
    set commands {}
    set command ""
    foreach line [split [string trimright [read $file] \n] \n] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
        } else {
            lappend commands $command
            set command ""
        }
    }
    close $file
    return $commands
}

proc reason_above {frame} {
    if {![dict exists $frame file] || ![dict exists $frame line]} {
        error "handoff_sdc: an exception was set outside a constraint file: [dict get $frame cmd]"
    }
    set file [open [dict get $frame file]]
    set lines [split [read $file] \n]
    close $file
    set reason {}
    for {set index [expr {[dict get $frame line] - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {![string match #* $text]} {
            break
        }
        set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
    }
    if {![llength $reason]} {
        error "handoff_sdc: no reason above line [dict get $frame line] of [dict get $frame file]"
    }
    return $reason
}

set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
                set_disable_timing set_clock_groups}
foreach command $exceptions {
    rename $command sdc_$command
    proc $command {args} [format {
        set reason [reason_above [info frame -1]]
        set before [written_commands]
        uplevel 1 [list sdc_%s {*}$args]
        set after [written_commands]
        set merged {}
        foreach command $before {
            if {$command ni $after && [dict exists $::reasons $command]} {
                lappend merged {*}[dict get $::reasons $command]
            }
        }
        if {$reason ni $merged} {
            lappend merged $reason
        }
        foreach command $after {
            if {$command ni $before} {
                dict set ::reasons $command $merged
            }
        }
    } $command]
}

# CONSTRAINTS AS SIGN-OFF READS THEM
# From the project's root, with the mode in the environment and the tree marked built, so that the
# port budgets take their reference pins
foreach variable {SIGNOFF_MODE SDC_NO_DRIVERS SLICE_ECO_HEADROOM SLICE_ECO2_HEADROOM} {
    unset -nocomplain ::env($variable)
}
set ::env(SIGNOFF_MODE) $mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set project [pwd]
source $::env(HANDOFF_SDC_SOURCE)
set_propagated_clock [all_clocks]
set commands [written_commands]
file delete $snapshot
foreach command $commands {
    regexp {^\S+} $command name
    if {$name in $exceptions && ![dict exists $reasons $command]} {
        error "handoff_sdc: no reason found for [lindex [split $command \n] 0]"
    }
}

# REFERENCE PINS
set references [dict create]
foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
            $command -> direction clock pin]} {
        dict set references $clock $pin 1
    }
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        error "handoff_sdc: budgets on $clock count from [dict size $pins] reference pins: [dict keys $pins]"
    }
}
set budgets [llength [lsearch -all -regexp $commands {^set_(input|output)_delay }]]
set referenced [llength [lsearch -all -regexp $commands {^set_(input|output)_delay .*-reference_pin }]]
if {$budgets == 0 || $referenced != $budgets} {
    error "handoff_sdc: $referenced of $budgets port delays have a reference pin"
}

# FILE
set mode_name [dict get {func functional shift shift} $mode]
set source_name [string map [list $project/ {}] [file normalize $::env(HANDOFF_SDC_SOURCE)]]
set file [open $output w]
puts $file "# $level, $mode_name mode, $corner corner"
puts $file "# Written by flow/scripts/handoff_sdc.tcl from $source_name on the routed $level of this hand-off,"
puts $file "# with its parasitics and the $corner libraries. Read it for this mode and corner only."
puts $file "#"
puts $file "# Every port budget counts from the clock arrival at the register clock pin given by -reference_pin,"
puts $file "# which is the register nearest the mean clock arrival of the clock at this corner:"
dict for {clock pins} $references {
    puts $file [format "#   %s: %s, mean arrival %.1f ps after the edge at the clock port" $clock \
        [lindex [dict keys $pins] 0] [mean_clock_arrival $clock]]
}
puts $file "# Each timing exception and case analysis carries the reason of the constraint file above it."
set skipping 1
foreach command $commands {
    if {$skipping && ![string match current_design* $command]} {
        continue
    }
    set skipping 0
    if {[dict exists $reasons $command]} {
        foreach reason [dict get $reasons $command] {
            foreach text $reason {
                puts $file "# $text"
            }
        }
    }
    puts $file $command
}
close $file
puts "handoff_sdc: $output, $budgets port delays, reference pins [dict keys $references]"
