# SCAN OUTPUT BUFFERS
# The ports were buffered before placement, while the scan outputs were still tied low. Where a chain
# ends on a flop that also drives logic, its port would now meet that logic unbuffered, so the port
# gets a buffer of its own beside the flop.
proc buffer_scan_outputs {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    foreach bterm [$block getBTerms] {
        if {![string match {scan_out\[*\]} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set name [string map {[ _ ] {}} [$bterm getName]]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set port_net [odb::dbNet_create $block ${name}_port]
        [$buffer findITerm A] connect $net
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm Y] connect $port_net
        lassign [$driver getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "Scan output [$bterm getName]: buffered, its chain's last flop [$driver getName] also drives logic"
    }

    # The new buffers join the supply nets here, since no later stage connects them before the
    # placement check
    global_connect
}
