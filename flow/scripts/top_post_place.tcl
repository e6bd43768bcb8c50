# DESCRIPTOR MERGE
# Placement leaves the merge's output and skid registers, and the select logic before them, near the
# dequeue pins on the west edge, whose path from the register has time to spare. A
# descriptor from an east slice then crosses most of the die before its register, with repeaters on
# the way. The registers are held in a region of the spine centred on the slices' descriptor pins,
# and placement goes on from where the cells stand, which draws the select logic after them.
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_desc_merge\.(output|skid)_data\\?\[} [$inst getName]]} {
        lappend registers $inst
    }
}
set pin_count 0
set pin_x 0.0
set pin_y 0.0
set row_tops {}
set row_bottoms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend row_tops [$box yMax]
    lappend row_bottoms [$box yMin]
    foreach iterm [$inst getITerms] {
        if {![string match {desc_data\[*\]} [[$iterm getMTerm] getName]]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pin_count
    }
}
if {[llength $registers] != 128 || $pin_count != 512} {
    error "top_post_place: [llength $registers] merge registers and $pin_count slice descriptor pins found"
}
set centre_x [expr {round($pin_x / $pin_count)}]
set centre_y [expr {round($pin_y / $pin_count)}]

# The spine lies between the top of the south row and the foot of the north row. The region is as
# high as the spine and wide enough for the registers at a third of its area, so that the cells
# around them still find room.
set spine_bottom [tcl::mathfunc::max {*}[lmap top $row_tops {expr {$top < $centre_y ? $top : [continue]}}]]
set spine_top [tcl::mathfunc::min {*}[lmap bottom $row_bottoms {expr {$bottom > $centre_y ? $bottom : [continue]}}]]
set register_area 0.0
foreach inst $registers {
    set master [$inst getMaster]
    set register_area [expr {$register_area + double([$master getWidth]) * [$master getHeight]}]
}
set half_width [expr {round(3.0 * $register_area / ($spine_top - $spine_bottom) / 2.0)}]
set region [odb::dbRegion_create $block desc_merge]
odb::dbBox_create $region [expr {$centre_x - $half_width}] $spine_bottom [expr {$centre_x + $half_width}] $spine_top
set group [odb::dbGroup_create $region desc_merge]
foreach inst $registers {
    $group addInst $inst
}
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
puts [format "Descriptor merge: %d registers held in x %.1f to %.1f, y %.1f to %.1f um" [llength $registers] \
    [expr {($centre_x - $half_width) * $to_um}] [expr {($centre_x + $half_width) * $to_um}] \
    [expr {$spine_bottom * $to_um}] [expr {$spine_top * $to_um}]]
set placement_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement -incremental -density [place_density_with_lb_addon] {*}$placement_options

# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# SCAN OUTPUT BUFFERS
# The ports were buffered before placement, while the scan outputs were still tied low. Where a chain
# ends on a flop that also drives logic, its port would now meet that logic unbuffered, so the port
# gets a buffer of its own beside the flop.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set port_net [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan output [$bterm getName]: buffered, its chain's last flop [$driver getName] also drives logic"
}

# The new buffers join the supply nets here, since no later stage connects them before the
# placement check
global_connect
