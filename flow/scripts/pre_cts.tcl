# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about
# 20, so the tree builder and the repair after it take M5's figures.
set_wire_rc -clock -layer M5

# MACRO PORT GATES
# Each clock pin of a macro in CTS_GATED_MACROS is driven by its port's clock gate. The tree builder
# would clock the gates with the registers and then buffer each gate's output, which puts the macro
# two cell delays behind the registers and deepens every other branch to match. The gates' clock pins
# leave the clock net here and join the register tree higher up once it stands (post_cts.tcl). A gate
# drives the macro's 25 fF clock pin alone, so it takes the strong cell CTS_MACRO_GATE.
set block [ord::get_db_block]
set ::detached_clock_pins {}
set gated_macros [expr {[info exists ::env(CTS_GATED_MACROS)] ? $::env(CTS_GATED_MACROS) : {}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gated_macros} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        set gate NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
            error "pre_cts: [get_full_name $pin] is not driven by a clock gate"
        }
        $gate swapMaster [[ord::get_db] findMaster $::env(CTS_MACRO_GATE)]
        set iterm [$gate findITerm CLK]
        lappend ::detached_clock_pins [list $iterm [[$iterm getNet] getName] [get_full_name $pin]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::detached_clock_pins] macro port gates held off the tree"
