# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and flavor, with SE on scan_en; SI is joined when the
# chains are stitched after the first global placement. Flops whose paths match SCAN_EXCLUDE (the
# synchronizers) and flops with an asynchronous clear stay as they are.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size flavor]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[regexp $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }

    # Rebuild the instance on the scan master with the same name and nets
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

puts "Scan swap: $swapped flops now scan flops, [llength $kept] kept"
foreach name $kept {
    puts "Scan swap: kept $name"
}

# NETS KEPT FOR A METAL CHANGE
# Timing repair can merge the gates on both sides of a kept module's port into one, and then no net
# carries the port's value. Each port named in KEPT_PORT_NETS (instance.port) keeps its net whole,
# found by the instance's connection in the synthesized netlist, so that a later change in metal can
# cut it.
if {[info exists ::env(KEPT_PORT_NETS)] && $::env(KEPT_PORT_NETS) ne ""} {
    set handle [open $::env(RESULTS_DIR)/1_2_yosys.v]
    set netlist [read $handle]
    close $handle
    foreach kept $::env(KEPT_PORT_NETS) {
        lassign [split $kept .] instance port
        if {![regexp "\\s$instance \\((\[^;\]*)\\);" $netlist -> connections]
                || ![regexp "\\.$port\\((\[^()\]*)\\)" $connections -> net_name]} {
            error "scan_swap: no connection of $kept in the synthesized netlist"
        }
        set net [$block findNet [string trim $net_name]]
        if {$net eq "NULL"} {
            error "scan_swap: no net [string trim $net_name] for $kept"
        }
        $net setDoNotTouch 1
        puts "Kept net [$net getName] of $kept"
    }
}
