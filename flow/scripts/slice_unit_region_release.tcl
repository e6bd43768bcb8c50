# UNIT REGION RELEASED
# The region guides global placement alone. The detailed placer keeps every cell outside a group out
# of the group's region, so clock buffers, repair buffers and spare cells would stand outside it, away
# from the unit's registers (run G20). The region and its group are removed before the first repair.
set block [ord::get_db_block]
set members 0
foreach group [$block getGroups] {
    if {[$group getName] ne "unit_region"} continue
    foreach inst [$group getInsts] {
        $group removeInst $inst
        incr members
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    if {[$region getName] eq "unit_region"} {
        odb::dbRegion_destroy $region
    }
}
if {$members == 0} {
    error "slice_unit_region_release: no group unit_region in the placed slice"
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
        error "slice_unit_region_release: [$inst getName] is still in a group"
    }
}
puts "Unit region released: $members cells free to move"
