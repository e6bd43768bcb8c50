# BASE LAYOUT
source [file dirname [file normalize [info script]]]/base_layout.tcl
set db [ord::get_db]
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental

# SPLIT PIN
# One pin of an arbiter gate reads its net through a new buffer outside the arbiter, as repair leaves
# them, placed where the nearest decap cell stood
lassign $::env(CASE_PIN) cell pin name
set inst [$block findInst $cell]
if {$inst eq "NULL"} {
    error "split_buffer: no cell $cell in the base"
}
set iterm [$inst findITerm $pin]
set net [$iterm getNet]
set master [$db findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master $name]
set split_net [odb::dbNet_create $block ${name}_net]
$iterm disconnect
$iterm connect $split_net
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $split_net

set box [$inst getBBox]
set nearest {}
foreach other [$block getInsts] {
    set other_master [$other getMaster]
    if {![string match DECAP* [$other_master getName]] || [$other_master getWidth] < [$master getWidth]} continue
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other]
    }
}
set decap [lindex $nearest 1]
set location [$decap getLocation]
set orient [$decap getOrient]
odb::dbInst_destroy $decap
$buffer setOrient $orient
$buffer setLocation {*}$location
$buffer setPlacementStatus PLACED
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
global_connect

# ROUTES
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5
write_db $::env(CASE_RESULTS)/6_final.odb
