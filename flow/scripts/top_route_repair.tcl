# REPAIR ON EXTRACTED WIRES
# The repairs on global routes time the clock tree on estimated wires. On the grade's top the gated
# branches of the input registers arrived up to 16 ps later once routed, which left 1.1 ps of hold on
# the link inputs (run G21), and the return merge's launch clock came out so late that the port
# budget guard's worst end, ret_ready, read 54 ps worse than routed and the repair stopped there with
# desc_valid still open (G22). So setup under the guard and then hold are repaired once more on the
# extraction of the detailed routes, and only the nets of new or resized cells are routed again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
if {[info exists ::env(PORT_GUARD_TCL)] && $::env(PORT_GUARD_TCL) ne ""} {
    source $::env(PORT_GUARD_TCL)
}
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# SCAN ENABLE TREE
# scan_en is held in both sign-off modes and free only in the flow's mode. The hold repair here had
# slowed its buffer tree by 65 ps towards the ring node's scan flops, a max-delay path that the top's
# hand-off model then read 32 ps short of flat timing (G23), so the buffers and inverters that
# scan_en drives through are kept out of the repair.
set repair_block [ord::get_db_block]
set scan_tree {}
set scan_nets [list [[$repair_block findBTerm scan_en] getNet]]
while {[llength $scan_nets]} {
    set net [lindex $scan_nets 0]
    set scan_nets [lrange $scan_nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $scan_tree [$inst getName]]} continue
        dict set scan_tree [$inst getName] 1
        $inst setDoNotTouch 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend scan_nets [$output getNet]
            }
        }
    }
}
puts "top_route_repair: [dict size $scan_tree] cells of the scan enable's tree kept"

set repair_before {}
foreach inst [$repair_block getInsts] {
    dict set repair_before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -skip_cell_moves -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_cell_moves -verbose

# RING NODE SCAN ENABLES
# In the flow's mode scan_en also reaches the ring node's scan flops, under the crossing's max delay
# from clk to ring_clk, which counts no clock latency. The top's hand-off model cannot hold that
# exception, so where this path is scan_en's worst the model reads it short of flat timing (28.5 ps
# at SS on the tree as the repairs left it, run G24). The flops' scan enables are therefore driven
# from the port's input buffer by a branch of their own, and tree buffers left without loads go.
set ring_enables {}
set ring_nets {}
set ring_x 0
set ring_y 0
foreach cell [all_registers -clock ring_clk -cells] {
    set inst [$repair_block findInst [get_full_name $cell]]
    set enable [$inst findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
    set driver [[$enable getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $scan_tree [[$driver getInst] getName]]} continue
    lappend ring_enables $enable
    dict set ring_nets [[$enable getNet] getName] [$enable getNet]
    lassign [$inst getLocation] x y
    incr ring_x $x
    incr ring_y $y
}
if {![llength $ring_enables]} {
    error "top_route_repair: no scan enable of a ring_clk flop on the scan enable's tree"
}
set scan_trunk NULL
foreach iterm [[[$repair_block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set scan_trunk [[[$iterm getInst] findITerm Y] getNet]
    }
}
set ring_branch [odb::dbNet_create $repair_block scan_en_ring]
set ring_buffer [odb::dbInst_create $repair_block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL] scan_en_ring_buffer]
$ring_buffer setLocation [expr {$ring_x / [llength $ring_enables]}] [expr {$ring_y / [llength $ring_enables]}]
$ring_buffer setPlacementStatus PLACED
[$ring_buffer findITerm A] connect $scan_trunk
[$ring_buffer findITerm Y] connect $ring_branch
foreach enable $ring_enables {
    $enable disconnect
    $enable connect $ring_branch
}
set ring_removed 0
set ring_open [dict values $ring_nets]
while {[llength $ring_open]} {
    set net [lindex $ring_open 0]
    set ring_open [lrange $ring_open 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![dict exists $scan_tree [[$driver getInst] getName]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset ring_nets $name
    dict set ring_nets [$input getName] $input
    lappend ring_open $input
    incr ring_removed
}
puts "top_route_repair: [llength $ring_enables] ring node scan enables on their own branch, $ring_removed tree buffers removed"
detailed_placement

# NETS ROUTED AGAIN
set repair_changed {}
foreach inst [$repair_block getInsts] {
    set name [$inst getName]
    if {![dict exists $repair_before $name] || [dict get $repair_before $name] ne [[$inst getMaster] getName]} {
        lappend repair_changed $inst
    }
}
set repair_nets {}
foreach inst $repair_changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set repair_nets [$net getName] 1
        }
    }
}
dict for {name net} $ring_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set repair_nets $name 1
    }
}
puts "top_route_repair: [llength $repair_changed] cells new or resized, [dict size $repair_nets] nets routed again"
global_route -end_incremental
detailed_route {*}$::all_args

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
