# UNIT REGION
# The cells of SLICE_REGION_UNIT go into a group with the box SLICE_REGION_BOX (um, x0 y0 x1 y1) for
# global placement; slice_unit_region_release.tcl removes both before the first repair. The box must
# lie in the core and clear every macro's halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SLICE_REGION_BOX) x0 y0 x1 y1
set box [odb::Rect]
$box init [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]

if {![[$block getCoreArea] contains $box]} {
    error "slice_unit_region: region $::env(SLICE_REGION_BOX) is not inside the core"
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set keepout [odb::Rect]
    set macro [$inst getBBox]
    $keepout init [expr {[$macro xMin] - round($halo_x * $dbu)}] [expr {[$macro yMin] - round($halo_y * $dbu)}] \
        [expr {[$macro xMax] + round($halo_x * $dbu)}] [expr {[$macro yMax] + round($halo_y * $dbu)}]
    if {[$keepout overlaps $box]} {
        error "slice_unit_region: region $::env(SLICE_REGION_BOX) reaches into the halo of [$inst getName]"
    }
}

set region [odb::dbRegion_create $block unit_region]
odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
set group [odb::dbGroup_create $region unit_region]
set count 0
foreach inst [$block getInsts] {
    if {[string match "$::env(SLICE_REGION_UNIT)/*" [$inst getName]]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    error "slice_unit_region: no cells under $::env(SLICE_REGION_UNIT)"
}
puts "Unit region: $count cells of $::env(SLICE_REGION_UNIT) in $::env(SLICE_REGION_BOX)"
