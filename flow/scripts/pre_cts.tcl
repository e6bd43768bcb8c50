# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about
# 20, so the tree builder and the repair after it take M5's figures.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the macros in CTS_DETACHED_MACROS a tree of their own and clock them
# apart from the registers, which costs hold buffers on every macro input. Their clock pins leave the
# clock net here and are joined again once the register tree stands (post_cts.tcl).
set block [ord::get_db_block]
set ::detached_clock_pins {}
set detached_macros [expr {[info exists ::env(CTS_DETACHED_MACROS)] ? $::env(CTS_DETACHED_MACROS) : {}}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $detached_macros} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend ::detached_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::detached_clock_pins] macro clock pins held off the tree"
