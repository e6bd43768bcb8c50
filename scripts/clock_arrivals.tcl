# ONE CORNER
# The routed slice at one corner a session, in the named mode, with its extracted parasitics. The
# constraints are read without their driving cells and with no source latency, as for the slice's
# timing views, so that the registers' mean is the insertion delay that the views record.
set corner $::env(ARRIVALS_CORNER)
source [file dirname [file normalize [info script]]]/../flow/scripts/corner_libraries.tcl
read_db $::env(ARRIVALS_DB)

set ::env(SIGNOFF_MODE) $::env(ARRIVALS_MODE)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(ARRIVALS_SDC)
read_spef $::env(ARRIVALS_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc arrival {pin side} {
    set time [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "clock_arrivals: no rising clock edge reaches [get_full_name $pin] ($side $time)"
    }
    return $time
}

# CLOCK PATH OF A PIN
# The clock port and each driver back to it, with the clock gates among them. A clock gate is passed
# from its clock input, which is listed too, and a buffer or an inverter from its one input. Any other
# cell on the way stops the walk with an error.
proc clock_path {pin} {
    set path [list $pin]
    set gates {}
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            error "clock_arrivals: [get_full_name $pin] has no net"
        }
        set port [get_ports -quiet -of_objects $net -filter "direction == input"]
        if {[llength $port]} {
            return [list [linsert $path 0 $port] $gates]
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            error "clock_arrivals: the net [get_full_name $net] has [llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        set library_cell [get_lib_cells -of_objects $cell]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        if {[get_property $library_cell is_clock_gate]} {
            set gates [linsert $gates 0 [get_full_name $cell]]
            set inputs [lmap input $inputs {expr {[get_property $input is_clock] ? $input : [continue]}}]
        } elseif {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
            error "clock_arrivals: the clock of [get_full_name [lindex $path end]] passes\
[get_full_name $cell] ([get_property $cell ref_name]), neither a buffer nor a clock gate"
        }
        if {[llength $inputs] != 1} {
            error "clock_arrivals: [get_full_name $cell] has no single clock input"
        }
        set pin [lindex $inputs 0]
        set path [linsert $path 0 $driver]
        if {[get_property $library_cell is_clock_gate]} {
            set path [linsert $path 0 $pin]
        }
    }
    error "clock_arrivals: no clock port within 32 stages of [get_full_name [lindex $path end]]"
}

# REGISTERS
# The mean is the one that the port budgets count from. SRAMs and clock gates are no registers here.
set register_mean [mean_clock_arrival clk]
set late {}
set early {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} continue
    if {[get_property [get_lib_cells -of_objects $cell] is_clock_gate]} continue
    lappend late [arrival $pin max]
    lappend early [arrival $pin min]
}
if {![llength $late]} {
    error "clock_arrivals: no register clock pin"
}

set record [open $::env(ARRIVALS_OUT) w]
proc say {text} {
    puts $::record $text
    puts $text
}
say [format "registers %s %s: %d clock pins, mean %.1f ps, late %.1f to %.1f ps, early %.1f to %.1f ps" $corner \
    $::env(ARRIVALS_MODE) [llength $late] $register_mean [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]

# SRAM CLOCK PINS
# Each clock pin of a macro, with the clock gate on its path if there is one. Its mean is taken as the
# registers' is, midway between the early and the late arrival.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        incr count
        set max [arrival $pin max]
        set min [arrival $pin min]
        set mean [expr {($max + $min) / 2}]
        lassign [clock_path $pin] path gates
        set stages {}
        foreach stage $path {
            lappend stages [format "%s %.1f" [get_full_name $stage] [arrival $stage max]]
        }
        say [format "sram %s %s %s late %.1f early %.1f mean %.1f, %+.1f ps from the registers' mean, clock gate %s" \
            $corner $::env(ARRIVALS_MODE) [get_full_name $pin] $max $min $mean [expr {$mean - $register_mean}] \
            [expr {[llength $gates] ? [join $gates ", "] : "none"}]]
        say "  path [join $stages {, }]"
    }
}
close $record
if {!$count} {
    error "clock_arrivals: no clock pin of a macro in $::env(ARRIVALS_DB)"
}
