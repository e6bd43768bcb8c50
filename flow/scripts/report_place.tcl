# DESIGN
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHECK_OUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(CHECK_EXTRA_LEFS) {
    read_lef $lef
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {L SL} {
        foreach group [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
                           OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
                           SEQ_${vt}VT_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
        }
    }
    foreach lib $::env(CHECK_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(CHECK_DB)

# CONSTRAINTS
# Read afresh from the committed file, so that each name that matches nothing is warned of here.
puts "CHECK: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK: constraints read"
source $platform/setRC.tcl

sta::redirect_file_begin $out/setup.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end

# MACROS
# Each macro lies inside the core on the site grid, overlaps no other macro and is fixed in place.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set origin [[$block getCoreArea] xMin]
set record [open $out/macros.rpt w]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set faults {}
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults outside_core
    }
    if {([$box xMin] - $origin) % $site_width != 0} {
        lappend faults off_site_grid
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults [string tolower "not_fixed_[$inst getPlacementStatus]"]
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend faults overlaps_$other
        }
    }
    lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $record "macro [$inst getName] [$inst getOrient] [expr {[llength $faults] ? [join $faults ,] : "legal"}]"
}
close $record

# SUPPLIES
# Every supply pin of every instance is on a net of its own kind, and each supply net passes the grid check.
set record [open $out/supply.rpt w]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts $record "unconnected [$inst getName] [[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $kind} {
            puts $record "wrong_net [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $record "grid $net $message"
    } else {
        puts $record "grid $net connected"
    }
}
close $record

sta::redirect_file_begin $out/placement.rpt
set failed [catch {check_placement -verbose} message]
sta::redirect_file_end
if {$failed} {
    set record [open $out/placement.rpt a]
    puts $record "check_placement: $message"
    close $record
}

# CELLS
set to_um2 [expr {1.0 / ([$block getDbUnitsPerMicron] ** 2)}]
set cells 0
set slvt 0
set taps 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
set record [open $out/figures.rpt w]
puts $record "cells $cells"
puts $record "taps $taps"
puts $record [format "slvt_share %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "core_area_um2 %.1f" $core_area]
puts $record [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $record

# TIMING
estimate_parasitics -placement
sta::redirect_file_begin $out/timing.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout}
report_checks -path_delay min -group_path_count 10 -format end
sta::redirect_file_end
puts "CHECK: reports written"
