# CHAINS BY CLOCK
# SCAN_CLOCK_CHAINS lists each clock port with its number of chains, in the order of the scan ports
# from SCAN_FIRST_PORT on: {clk 3 ring_clk 1} from 32 gives clk chains on scan_in[32] to scan_in[34]
# and a ring_clk chain on scan_in[35], so no chain crosses clocks.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next $input
                break
            }
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list [expr {$x * $to_um}] [expr {$y * $to_um}] $inst]
}

# ORDER BY PLACE
# Each clock's flops are cut into vertical bands of equal count, one a chain, and each band is walked
# in rows of 5 um, turning at each row end. QN feeds the next SI, so values invert at every stage.
set row_pitch 5.0
set chain [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {clock count} $::env(SCAN_CLOCK_CHAINS) {
    if {![dict exists $flops $clock]} {
        error "scan_stitch: no scan flop is clocked from $clock"
    }
    set members [lsort -real -index 0 [dict get $flops $clock]]
    dict unset flops $clock
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set rows {}
        foreach member [lrange $members $first $last] {
            dict lappend rows [expr {int([lindex $member 1] / $row_pitch)}] $member
        }
        set order {}
        set turn 0
        foreach row [lsort -integer [dict keys $rows]] {
            set line [lsort -real -index 0 [dict get $rows $row]]
            if {$turn} {
                set line [lreverse $line]
            }
            lappend order {*}$line
            set turn [expr {!$turn}]
        }

        # Stitch scan_in, the flops and scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
        }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        puts $record "chain $chain clock $clock length [llength $order] from scan_in\[$chain\]"
        foreach member $order {
            set inst [lindex $member 2]
            set serial [$inst findITerm SI]
            $serial disconnect
            $serial connect $net
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                $output connect $net
            }
            puts $record "  [$inst getName]"
        }

        # The RTL ties scan_out low: the tie cell goes and the port takes the chain's last QN
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set iterms [$tied getITerms]
            if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0} {
                set driver [[lindex $iterms 0] getInst]
                if {[string match TIE* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $tied
                }
            }
        }
        $scan_out connect $net
        puts $record "to scan_out\[$chain\]"
        puts "Scan chain $chain on $clock: [llength $order] flops"
        incr chain
    }
}
close $record
if {[dict size $flops]} {
    error "scan_stitch: scan flops on clocks without chains: [dict keys $flops]"
}
