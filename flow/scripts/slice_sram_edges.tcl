# SUPPLY VIAS AT THE PIN EDGE
# The SRAMs' M4 supply bars reach to 0.048 um from the pin edge, in the rows of some signal pins. A via
# from an M5 strap that crosses a bar just inside that edge lands 32 nm from the wire that reaches the
# pin beside it, where the deck asks for 40 nm of M4 end spacing. Such vias within SLICE_VIA_KEEPOUT of
# a pin edge are removed; every bar keeps its vias to the straps further in.
set block [ord::get_db_block]
set keepout [expr {round($::env(SLICE_VIA_KEEPOUT) * [$block getDbUnitsPerMicron])}]

set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    set edge [expr {[$pin xMin] == [$box xMin] ? [$box xMin] : [$box xMax]}]
    lappend edges [list $edge [$box yMin] [$box yMax]]
}

set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M4"} continue
            foreach edge $edges {
                lassign $edge x y_min y_max
                if {[$box xMax] > $x - $keepout && [$box xMin] < $x + $keepout
                        && [$box yMin] >= $y_min && [$box yMax] <= $y_max} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "SRAM supply vias: $removed removed within $::env(SLICE_VIA_KEEPOUT) um of a pin edge"

# PIN EDGE OBSTRUCTIONS
# A via dropped onto an SRAM pin from M3 or M5 has an M4 pad twice as long as the pin is wide, which
# runs into the 24 nm gap between the pin and the SRAM's own M4 supply bar. M3 and M5 are closed over a
# strip along each pin edge, from 0.072 um outside it to the start of the bars, so that the router
# reaches the pins along M4. Where an M5 strap already covers the strip, M5 is left to it.
set db_units [$block getDbUnitsPerMicron]
set m3 [[ord::get_db_tech] findLayer M3]
set m5 [[ord::get_db_tech] findLayer M5]
set outside [expr {round(0.072 * $db_units)}]
set inside [expr {round(0.048 * $db_units)}]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m5} {
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
set strips 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] == [$box xMin]} {
        set x_min [expr {[$box xMin] - $outside}]
        set x_max [expr {[$box xMin] + $inside}]
    } else {
        set x_min [expr {[$box xMax] - $inside}]
        set x_max [expr {[$box xMax] + $outside}]
    }
    odb::dbObstruction_create $block $m3 $x_min [$box yMin] $x_max [$box yMax]
    set covered 0
    foreach strap $straps {
        if {[lindex $strap 0] < $x_max && [lindex $strap 1] > $x_min} {
            set covered 1
        }
    }
    if {!$covered} {
        odb::dbObstruction_create $block $m5 $x_min [$box yMin] $x_max [$box yMax]
    }
    incr strips
}
puts "SRAM pin edges: $strips strips closed on M3 and M5"

