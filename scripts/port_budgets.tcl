# LIBRARIES
set corner $::env(PORT_BUDGET_CORNER)
source [file dirname [file normalize [info script]]]/../flow/scripts/corner_libraries.tcl

# DESIGN
# The routed top with its eight routed slices, each level with its own final netlist and parasitics
foreach variable {PORT_BUDGET_SLICE_NETLIST PORT_BUDGET_SLICE_SPEF PORT_BUDGET_TOP_NETLIST PORT_BUDGET_TOP_SPEF
                  PORT_BUDGET_SDC} {
    if {![file readable $::env($variable)]} {
        error "port_budgets: cannot read $::env($variable) ($variable)"
    }
}
read_verilog $::env(PORT_BUDGET_SLICE_NETLIST)
read_verilog $::env(PORT_BUDGET_TOP_NETLIST)
link_design -hier voq_top
read_spef $::env(PORT_BUDGET_TOP_SPEF)
set slices {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![string match */* $name] && [string match voq_slice* [get_property $cell ref_name]]} {
        lappend slices $name
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "port_budgets: [llength $slices] slices linked"
}
foreach slice $slices {
    read_spef -path $slice $::env(PORT_BUDGET_SLICE_SPEF)
}

# CONSTRAINTS
# The top's constraints in the named mode on the built trees, as flat timing reads them. The
# uncertainties of clk are kept as the constraints set them, since an output's figures are counted
# from the capture edge with them, as the slice's own timing counts them.
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
    if {[lindex $args 0] in {-setup -hold} && "clk" in [lmap clock [lindex $args end] {get_name $clock}]} {
        set ::[string range [lindex $args 0] 1 end]_uncertainty [lindex $args 1]
    }
    uplevel 1 [list sdc_set_clock_uncertainty {*}$args]
}
set ::env(SIGNOFF_MODE) $::env(PORT_BUDGET_MODE)
set ::clock_tree_built 1
read_sdc $::env(PORT_BUDGET_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
if {![info exists ::setup_uncertainty] || ![info exists ::hold_uncertainty]} {
    error "port_budgets: $::env(PORT_BUDGET_SDC) sets no setup and hold uncertainty on clk"
}
set period [get_property [get_clocks clk] period]

# PARASITICS
# Every driver with a load has parasitics; the SRAMs' unused read data and spare tie outputs have no
# wire, and so none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
    set name [lindex $line 0]
    if {$name eq "" || $name eq "Found"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "port_budgets: no parasitics on [llength $missing] loaded nets: [lrange $missing 0 9]"
}

# CLOCK REFERENCE OF EACH SLICE
# The slice's constraints count its port delays from the mean clock arrival at its registers, midway
# between early and late, with macros and clock gates left out. The same mean is taken here for each
# copy, on the top's tree and its own.
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set slice [lindex [split $name /] 0]
    if {$slice ni $slices} continue
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
            set gate 1
        }
    }
    if {$gate} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        error "port_budgets: no clock arrival at $name"
    }
    dict lappend arrivals $slice [expr {($early + $late) / 2.0}]
}
foreach slice $slices {
    if {![dict exists $arrivals $slice]} {
        error "port_budgets: no register of $slice is clocked by clk"
    }
    set values [dict get $arrivals $slice]
    dict set reference $slice [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# TIMES AT ONE PIN
# The clk figures of report_arrival or report_required at a pin, as {rise_early rise_late fall_early
# fall_late}, or nothing where no clk path passes. Any other line stops the run.
proc clk_times {command pin} {
    sta::redirect_string_begin
    $command $pin
    set text [sta::redirect_string_end]
    set times {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        set number {(-?[0-9.]+|-?INF)}
        if {![regexp "^\\((\\S+) (\\^|v)\\) r $number:$number f $number:$number\$" [string trim $line] \
                  -> clock edge rise_early rise_late fall_early fall_late]} {
            error "port_budgets: unparsed line of $command [get_full_name $pin]: $line"
        }
        if {$clock ne "clk" || $edge ne "^"} {
            error "port_budgets: [get_full_name $pin] is reached from $clock $edge, which the slice's budgets do not cover"
        }
        set times [list $rise_early $rise_late $fall_early $fall_late]
    }
    return $times
}

# TOP SIDE OF EACH SLICE PIN
# The delays that the slice's constraints would give a port to match the routed top, late and early,
# counted from the slice's reference. Input: the latest and the earliest arrival at the pin. Output:
# the period less the setup uncertainty less the earliest setup required time, and the hold
# uncertainty less the latest hold required time. The setup slack of flat timing through the pin goes
# beside them. A pin without a clk path must be held constant, by a tie or by case analysis.
proc finite {value} {
    expr {abs($value) < 1e6 ? [format %.1f $value] : "none"}
}

set record [open $::env(PORT_BUDGET_OUT) w]
puts $record "mode $::env(PORT_BUDGET_MODE) corner $corner"
puts $record "top $::env(PORT_BUDGET_TOP_NETLIST) $::env(PORT_BUDGET_TOP_SPEF)"
puts $record "slice $::env(PORT_BUDGET_SLICE_NETLIST) $::env(PORT_BUDGET_SLICE_SPEF)"
puts $record [format "period_ps %.1f setup_uncertainty_ps %.1f hold_uncertainty_ps %.1f" $period \
                  $::setup_uncertainty $::hold_uncertainty]
foreach slice $slices {
    puts $record [format "reference %s %.1f %d" $slice [dict get $reference $slice] \
                      [llength [dict get $arrivals $slice]]]
}
foreach slice $slices {
    set mean [dict get $reference $slice]
    set objects [dict create]
    foreach object [get_pins $slice/*] {
        dict set objects [get_full_name $object] $object
    }
    foreach pin [lsort -dictionary [dict keys $objects]] {
        set object [dict get $objects $pin]
        if {[llength [get_property $object clocks]]} continue
        set port [string range $pin [string length $slice/] end]
        set direction [get_property $object direction]
        if {$direction eq "input"} {
            set times [clk_times report_arrival $object]
        } elseif {$direction eq "output"} {
            set times [clk_times report_required $object]
        } else {
            error "port_budgets: $pin is neither input nor output"
        }
        if {![llength $times]} {
            sta::redirect_string_begin
            report_constant $object
            set value [lindex [sta::redirect_string_end] end]
            if {$value ni {0 1}} {
                error "port_budgets: $pin has no clk path and is not held constant ($value)"
            }
            puts $record "pin $slice $port $direction constant"
            continue
        }
        lassign $times rise_early rise_late fall_early fall_late
        if {$direction eq "input"} {
            set late [expr {max($rise_late, $fall_late) - $mean}]
            set early [expr {min($rise_early, $fall_early) - $mean}]
        } else {
            set late [expr {$period - $::setup_uncertainty + $mean - min($rise_late, $fall_late)}]
            set early [expr {$::hold_uncertainty + $mean - max($rise_early, $fall_early)}]
        }
        set slack [get_property $object slack_max]
        if {[finite $late] eq "none" || [finite $slack] eq "none"} {
            error "port_budgets: $pin has a clk path but no setup figure ($times, slack $slack)"
        }
        puts $record "pin $slice $port $direction [finite $late] [finite $early] [finite $slack]"
    }
}
close $record
