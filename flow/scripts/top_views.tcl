# LIBRARIES OF ONE CORNER
# Each corner's model is written in a session of its own: with several corners loaded, the fast view
# takes the slow clock-to-output. The slices are timed by their own views of the same corner.
set corner $::env(VIEWS_CORNER)
source [file dirname [file normalize [info script]]]/corner_libraries.tcl
read_lef $::env(VIEWS_SLICE)/voq_slice.lef
read_liberty $::env(VIEWS_SLICE)/voq_slice_$corner.lib
read_db $::env(VIEWS_DB)

# TIMING
# The constraints of the flow's mode, without driving cells, on the built trees and their parasitics.
# That mode leaves scan_en free, so the model also carries the scan enable's arcs.
source $platform/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# INSERTION DELAY
set record [open $::env(VIEWS_OUT)/voq_top_$corner.clock w]
foreach clock {clk ring_clk} {
    puts $record [format "insertion_ps %s %.1f" $clock [mean_clock_arrival $clock]]
}
close $record

# VIEWS
write_timing_model -library_name voq_top_$corner -cell_name voq_top $::env(VIEWS_OUT)/voq_top_$corner.lib
if {$corner eq "slow"} {
    set lef $::env(VIEWS_OUT)/voq_top.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # OBSTRUCTIONS BY LAYER
    # The abstract blocks every layer over the block's bounding box, which the supply vias on the south
    # and north rails stretch past the outline. Each layer's obstruction is cut back to the die and to
    # what the supply grid holds on that layer beyond it. This is sound only while signal wires, signal
    # pins and cells lie inside the die, so any that does not stops the script. The cells' own rail
    # pins lie under the grid's rails.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set outside {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        if {![$die contains $box]} {
            lappend outside "net [$net getName]"
        }
    }
    foreach inst [$block getInsts] {
        if {![$die contains [[$inst getBBox] getBox]]} {
            lappend outside "cell [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![$die contains [$bterm getBBox]]} {
            lappend outside "pin [$bterm getName]"
        }
    }
    if {[llength $outside]} {
        error "top_views: [llength $outside] objects off the supply grid reach outside the die: [lrange $outside 0 4]"
    }

    set reach [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                foreach shape [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
                    set layer [[$shape getTechLayer] getName]
                    if {![dict exists $reach $layer]} {
                        dict set reach $layer $outline
                    }
                    lassign [dict get $reach $layer] x1 y1 x2 y2
                    dict set reach $layer [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                        [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
                }
            }
        }
    }

    set file [open $lef]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set file [open $lef w]
    set section ""
    foreach line $lines {
        set words [regexp -all -inline {[^\s;]+} $line]
        set head [lindex $words 0]
        if {$head eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $head eq "END"} {
            set section ""
        } elseif {$section eq "obs" && $head eq "LAYER"} {
            set layer [lindex $words 1]
        } elseif {$section eq "obs" && $head eq "RECT"} {
            set rect [expr {[dict exists $reach $layer] ? [dict get $reach $layer] : $outline}]
            set line "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
        }
        puts $file $line
    }
    close $file
    puts "Top abstract obstructions: [join [lmap {layer rect} $reach {format {%s %s} $layer $rect}] {, }] (DBU)"
}
