# PORT BUDGET GUARD (the 1000 MHz grade's top)
# The top's side of each slice pin is judged against the slice's port budget: it must keep
# PORT_GUARD_MARGIN ps of it (the 40 ps that the port budget check asks for, and some room for the
# difference between the flow's parasitics and extraction). The slice's timing view gives the top the
# slice's own side instead, and where the slice has time to spare, the top's repair rebuffers and
# downsizes the top's side of the pin for other paths: rebuilt on a slice of new budgets, the grade's
# top grew its side of reg_rdata by 47 ps and of ret_ready by 37 ps (run G14), out of the 20 ps that
# the budgets keep above the check's 40.
# So for the top's repair the slow corner's setup arcs of each slice pin are annotated with the time
# that its budget leaves the slice, less the margin: an input's setup check with the slice's part of
# the period, an output's clock-to-output delay with the slice's part of it. Both are counted from the
# slice's clock pin, as the view counts them, with the slice's mean register clock arrival from its
# slow view (PORT_GUARD_SLICE_CLOCK). Each annotated figure is the slice's own figure or more, since
# the slice meets its budgets, so the top meets the real paths where it meets these. Hold arcs and the
# fast corner keep the view's figures. The annotations live in this timing session only: sign-off,
# flat timing and the slice's views are untouched. Sourced after the constraints are read, before the
# top's repair after the tree and before global routing.
foreach variable {PORT_GUARD_SLICE_SDC PORT_GUARD_SLICE_CLOCK PORT_GUARD_TOP_SDC PORT_GUARD_MARGIN} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "top_port_guard: $variable is not set"
    }
}

# The slice's budgets, as its constraints give them: one line a group,
# "input_budget $outside PS [get_ports {PORT ...}]" or "output_budget ..."
set guard_budgets {}
set handle [open $::env(PORT_GUARD_SLICE_SDC)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(input|output)_budget \$outside ([0-9.]+) \[get_ports (?:\{([^\}]+)\}|([a-z_]+))\]\s*$} \
             $line -> direction budget ports port]} {
        if {$ports eq ""} {
            set ports $port
        }
        foreach port $ports {
            lappend guard_budgets $direction $budget $port
        }
    } elseif {[regexp {^\s*(input|output)_budget } $line]} {
        close $handle
        error "top_port_guard: unparsed budget line: $line"
    }
}
close $handle
if {[llength $guard_budgets] < 30} {
    error "top_port_guard: [expr {[llength $guard_budgets] / 3}] budget ports read from $::env(PORT_GUARD_SLICE_SDC)"
}

set handle [open $::env(PORT_GUARD_SLICE_CLOCK)]
set text [read $handle]
close $handle
if {![regexp {insertion_ps clk ([0-9.]+)} $text -> guard_insertion]} {
    error "top_port_guard: no insertion of clk in $::env(PORT_GUARD_SLICE_CLOCK)"
}

# The setup uncertainty of clk, which the top's check takes from the required time and which the
# budgets leave out, from the top's constraints
set handle [open $::env(PORT_GUARD_TOP_SDC)]
set text [read $handle]
close $handle
if {![regexp {\nset_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{clk } $text -> guard_uncertainty]} {
    error "top_port_guard: no setup uncertainty of clk in $::env(PORT_GUARD_TOP_SDC)"
}

set guard_period [get_property [get_clocks clk] period]
set guard_margin $::env(PORT_GUARD_MARGIN)
set guard_count 0
set guard_skipped {}
foreach slice [get_cells -quiet -filter "ref_name == voq_slice" *] {
    set name [get_full_name $slice]
    foreach {direction budget port} $guard_budgets {
        set pins [get_pins -quiet $name/$port]
        if {![llength $pins]} {
            error "top_port_guard: no pin $name/$port"
        }
        # The slice's part of the period by its budget, and the margin on top of it: for an input,
        # the setup check after the clock pin, less the slice's clock arrival, which delays the
        # check; for an output, the clock-to-output delay after the clock pin, with that arrival. The
        # guard's setup slack at the pin is then the budget less the margin less the top's side.
        set part [expr {$guard_period - $guard_uncertainty - $budget}]
        foreach pin $pins {
            if {$direction eq "input"} {
                set command [list set_assigned_check -setup -max -corner slow -rise -fall -from $name/clk \
                                 -to $pin [expr {$part - $guard_insertion + $guard_margin}]]
            } else {
                set command [list set_assigned_delay -cell -max -corner slow -rise -fall -from $name/clk \
                                 -to $pin [expr {$guard_insertion + $part + $guard_margin}]]
            }
            # A pin that the view gives no arc from the clock pin (a data bit that the slice holds
            # constant, or one that it passes through from another pin) is counted apart
            if {![llength [get_timing_edges -from $name/clk -to $pin]]} {
                lappend guard_skipped [get_full_name $pin]
                continue
            }
            {*}$command
            incr guard_count
        }
    }
}
puts "top_port_guard: $guard_count slice pins guarded, [llength $guard_skipped] without a clock arc\
      ([lrange $guard_skipped 0 5]), insertion $guard_insertion ps, margin $guard_margin ps"
if {$guard_count == 0 || 10 * [llength $guard_skipped] > $guard_count} {
    error "top_port_guard: $guard_count slice pins guarded, [llength $guard_skipped] without a clock arc"
}

# PORT BUFFERS
# Under the guard the repair takes buffers out of paths that it speeds up, and on run G16 it took
# out the input buffer of rst_n, so that the port met logic unbuffered, which the sign-off's electrical
# check fails. The buffers between the top's ports and its logic are kept out of the repair's reach.
set guard_block [ord::get_db_block]
set guard_kept 0
foreach bterm [$guard_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            incr guard_kept
        }
    }
}
puts "top_port_guard: $guard_kept port buffers kept from the repair"
