# PIN GROUPS
# West: cell bus in, chunk link, dequeue. East: cell bus out, credits, returns. South: drop report,
# ring, clocks, resets and test, in the middle of the edge, where they reach the spine through the
# centre channel and over the south row on M7.
set groups {
    west  {cell_in link_valid link_data link_ready deq_req_valid deq_req_queue deq_req_ready
           deq_desc_valid deq_desc_data deq_desc_ready}
    east  {cell_out credit_valid credit_data ret_valid ret_chunk ret_credit}
    south {clk ring_clk rst_n ring_rst_n test_mode scan_en scan_in scan_out drop_valid drop_data
           drop_ready ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready}
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    regexp {^([^\[]+)} $name -> base
    dict lappend ports $base $name
}
set members {}
dict for {group bases} $groups {
    foreach base $bases {
        if {![dict exists $ports $base]} {
            error "top_pins: port $base is missing from the netlist"
        }
        dict lappend members $group {*}[dict get $ports $base]
        dict unset ports $base
    }
}
if {[dict size $ports]} {
    error "top_pins: ports in no group: [dict keys $ports]"
}

# PINS OF A REFERENCE
# A grade that takes the chip's site sets TOP_PIN_REFERENCE to the routed DEF of release 1.2's top:
# every signal pin then takes that DEF's layer and rectangle, and no pin is placed anew. A pin of the
# netlist that the DEF lacks, or of the DEF that the netlist lacks, stops the floorplan.
if {[info exists ::env(TOP_PIN_REFERENCE)] && $::env(TOP_PIN_REFERENCE) ne ""} {
    set reference $::env(TOP_PIN_REFERENCE)
    if {[catch {open $reference} file]} {
        error "top_pins: cannot read $reference"
    }
    set text [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
        error "top_pins: $reference gives no distance units"
    }
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
        error "top_pins: $reference has no PINS section"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
    set tech [ord::get_db_tech]
    set placed 0
    foreach entry [regexp -all -inline {\n    - [^;]*;} $pins_text] {
        set entry [string map {\n " "} $entry]
        if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
        if {![regexp {^\s*- (\S+) \+ NET [^+]*\+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$} \
                  $entry -> name layer x0 y0 x1 y1 x y]} {
            error "top_pins: unparsed pin in $reference: [string range $entry 0 120]"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "top_pins: $reference has pin $name, which the netlist lacks"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
        $bpin setPlacementStatus FIRM
        incr placed
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            error "top_pins: pin [$bterm getName] is not in $reference"
        }
    }
    puts "Top pins: $placed signal pins as in $reference"
    return
}

# M7 STRAPS
# The supply straps on M7 (TOP_M7_STRAPS: width, spacing, pitch and offset, as top_pdn.tcl draws them)
# are not built yet, but south pins beside them are hemmed in, so the stretches that they will cover,
# with room for a pin's wire on each side, stay free of pins.
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set width [expr {[[$block getDieArea] dx] * $to_um}]
lassign $::env(TOP_M7_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_margin 0.5
set straps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
    lappend straps [list [expr {$x - $strap_margin}] [expr {$x + 2 * $strap_width + $strap_spacing + $strap_margin}]]
}

# The nearest M7 track to x that lies clear of the straps
proc clear_of_straps {x} {
    upvar straps straps
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$x + $step * 0.064}] [expr {$x - $step * 0.064}]] {
            set free 1
            foreach strap $straps {
                if {$candidate > [lindex $strap 0] && $candidate < [lindex $strap 1]} {
                    set free 0
                }
            }
            if {$free} {
                return $candidate
            }
        }
    }
    error "top_pins: no M7 track near $x is clear of the straps"
}

# CLOCKS
# Both clock pins sit at the centre of the south edge, below the centre channel.
set centre [clear_of_straps [expr {0.016 + round(($width / 2.0 - 0.016) / 0.064) * 0.064}]]
place_pin -pin_name clk -layer M7 -location [list $centre 0] -force_to_die_boundary
set ring_clock [clear_of_straps [expr {$centre - 0.64}]]
place_pin -pin_name ring_clk -layer M7 -location [list $ring_clock 0] -force_to_die_boundary

# EDGES
# Pins stand at least four M7 tracks apart, which spreads the south group over its stretch of edge
# and leaves the wires from each pin a track on either side.
set south_half [expr {$::env(FLOOR_CHANNEL) / 2.0 + 60.0}]
set_io_pin_constraint -pin_names [dict get $members west] -region left:*
set_io_pin_constraint -pin_names [dict get $members east] -region right:*
set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp [dict get $members south] {^(clk|ring_clk)$}] \
    -region bottom:[expr {$width / 2.0 - $south_half}]-[expr {$width / 2.0 + $south_half}]
set excluded {}
foreach strap $straps {
    lappend excluded -exclude bottom:[lindex $strap 0]-[lindex $strap 1]
}
lappend excluded -exclude bottom:[expr {$ring_clock - 0.256}]-[expr {$centre + 0.256}]
place_pins -hor_layers {M4 M6} -ver_layers M7 -min_distance 0.256 {*}$excluded

# The stock flow places pins again after the first placement: fix them so that it leaves them
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
