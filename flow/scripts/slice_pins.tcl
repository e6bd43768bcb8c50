# PIN GROUPS
# All pins lie on M5 along the south edge, which faces the spine. In each group the ports keep the order
# listed here and their bits rise from west to east, in R0 and in MX alike.
set groups {
    west   {link_valid link_ready link_data deq_valid deq_ready deq_queue desc_valid desc_ready desc_data}
    middle {scan_in scan_en rst_n slice_id time_now time_load clk reg_valid reg_write reg_addr reg_wdata
            reg_ack reg_rdata init_done scan_out}
    east   {credit_valid credit_queue ret_valid ret_ready ret_chunk drop_valid drop_ready drop_data}
}

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regexp {^([^\[]+)(\[([0-9]+)\])?$} $name -> base - bit
    dict lappend ports $base [list [expr {$bit eq "" ? 0 : $bit}] $name]
}

set ordered {}
dict for {group bases} $groups {
    set names {}
    foreach base $bases {
        if {![dict exists $ports $base]} {
            error "slice_pins: port $base is missing from the netlist"
        }
        foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
            lappend names [lindex $bit 1]
        }
        dict unset ports $base
    }
    dict set ordered $group $names
}
if {[dict size $ports]} {
    error "slice_pins: ports in no group: [dict keys $ports]"
}

# PLACES
# West and east groups start at the core's corners, the middle group is centred on the edge.
set layer $::env(SLICE_PIN_LAYER)
set pitch $::env(SLICE_PIN_PITCH)
set die [$block getDieArea]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set width [expr {[$die dx] * $to_um}]
set start $::env(SLICE_CORE_MARGIN)
set middle [expr {($width - [llength [dict get $ordered middle]] * $pitch) / 2.0}]
set end [expr {$width - $::env(SLICE_CORE_MARGIN) - [llength [dict get $ordered east]] * $pitch}]
if {$start + [llength [dict get $ordered west]] * $pitch > $middle
        || $middle + [llength [dict get $ordered middle]] * $pitch > $end} {
    error "slice_pins: the pin groups overlap on a south edge of $width um"
}
set track_offset 0.012
set track_pitch 0.048

foreach {group first} [list west $start middle $middle east $end] {
    set x [expr {$track_offset + ceil(($first - $track_offset) / $track_pitch) * $track_pitch}]
    foreach name [dict get $ordered $group] {
        place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    puts "Slice pins: $group group of [llength [dict get $ordered $group]] from x = $first um"
}
