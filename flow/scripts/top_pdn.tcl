# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SLICE ROWS
# The drop analysis draws each slice's current at the middle of each of its M5 supply pins, so the M6
# straps come in VDD and VSS pairs, one pair on the middle line of each row of slices.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "voq_slice"} continue
    set pins [[$inst findITerm VDD] getBBox]
    lappend middles [expr {([$pins yMin] + [$pins yMax]) / 2}]
}
set middles [lsort -integer -unique $middles]
if {[llength $middles] != 2} {
    error "top_pdn: expected two rows of slices, found pin middles at $middles"
}
lassign $::env(TOP_M6_STRAPS) m6_width m6_spacing m6_pitch_target
set m6_width_dbu [expr {round($m6_width * $dbu)}]
set m6_spacing_dbu [expr {round($m6_spacing * $dbu)}]

# The pitch divides the distance between the rows' middle lines exactly, on the 1 nm grid
set distance [expr {[lindex $middles 1] - [lindex $middles 0]}]
set grid_step [expr {$dbu / 1000}]
set m6_pitch_dbu 0
foreach step {0 1 -1 2 -2 3 -3} {
    set count [expr {round($distance / ($m6_pitch_target * $dbu)) + $step}]
    if {$count > 0 && $distance % ($count * $grid_step) == 0} {
        set m6_pitch_dbu [expr {$distance / $count}]
        break
    }
}
if {$m6_pitch_dbu == 0} {
    error "top_pdn: no M6 pitch near $m6_pitch_target um divides $distance DBU"
}
# The offset places the middle of the pair's first strap, VDD.
set pair_start [expr {[lindex $middles 0] - $m6_spacing_dbu / 2 - $m6_width_dbu / 2}]
set m6_offset_dbu [expr {$pair_start % $m6_pitch_dbu}]
set m6_pitch [expr {double($m6_pitch_dbu) / $dbu}]
set m6_offset [expr {double($m6_offset_dbu) / $dbu}]
puts [format "Top M6 pairs: pitch %.4f um, offset %.4f um, middle lines at %.3f and %.3f um" $m6_pitch \
    $m6_offset [expr {double([lindex $middles 0]) / $dbu}] [expr {double([lindex $middles 1]) / $dbu}]]

# CORE GRID
# Rails under the rows of the strips, spine and channels rise on M5 straps to an M6 and M7 mesh over
# the whole die. The M7 straps are the top's supply pins, where the chip's grid lands.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset \
    -starts_with POWER
# The M7 straps run to the die's edge and no further. Left to span the grid, they would reach 9 nm
# past the south and north edges, as far as the half width of the rails that the core's outermost
# rows centre on those edges.
lassign $::env(TOP_M7_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# V5 and V6 cuts stand 48 nm apart, over the deck's 45 nm, where the default pitch puts fewer cuts in
# each crossing or breaks the deck's spacing
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch $::env(TOP_V5_CUT_PITCH)
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $::env(TOP_V6_CUT_PITCH)

# SLICE GRID
# The M6 straps join each slice's M5 supply pins where they cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells voq_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M6} -cut_pitch $::env(TOP_V5_CUT_PITCH)
