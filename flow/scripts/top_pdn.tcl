# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails under the rows of the strips, spine and channels rise on M5 straps to an M6 and M7 mesh over
# the whole die. The M7 straps are the top's supply pins, where the chip's grid lands.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
# The sign-off drop analysis draws each slice's current at the middle of each of its M5 supply pins.
# So the M6 pitch divides the 113.13 um between the two rows of slices, and the offset puts a VSS and
# a VDD strap 0.192 um either side of each row's middle line (41.58 and 154.71 um).
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 6.285 -offset 3.678
lassign $::env(TOP_M7_STRAPS) strap_width strap_spacing strap_pitch strap_offset
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# SLICE GRID
# The M6 straps join each slice's M5 supply pins where they cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells voq_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slices -layers {M5 M6}
