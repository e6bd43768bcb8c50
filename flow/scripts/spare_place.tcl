# SPARE CELLS
source $::env(PROJECT_DIR)/flow/scripts/spare_cells.tcl

# THE LEVEL'S OWN STEP
# It stitches the scan chains, spare flops included. The spares stay locked through it, since the top's
# step places again around them, and detailed placement legalizes them afterwards.
set spare_instances {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend spare_instances $inst
    }
}
source $::env(SPARE_NEXT_TCL)
foreach inst $spare_instances {
    $inst setPlacementStatus PLACED
}
