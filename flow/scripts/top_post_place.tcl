# FLOORPLAN FIGURES
# The slices' outlines give the strips, the channels and the spine between the rows
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
set slice_left [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set slice_right [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
set row_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [tcl::mathfunc::max {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMax] < $row_middle ? [[$inst getBBox] yMax] : [continue]}
}]]
set spine_top [tcl::mathfunc::min {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMin] > $row_middle ? [[$inst getBBox] yMin] : [continue]}
}]]

# Each region holds its cells as a fence; the log gives its place
proc hold_in_region {name insts x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x_low [expr {max($x_low, [$die xMin])}]
    set x_high [expr {min($x_high, [$die xMax])}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
    puts [format "Region %s: %d cells in x %.1f to %.1f, y %.1f to %.1f um" $name [llength $insts] \
        [expr {$x_low * $to_um}] [expr {$x_high * $to_um}] [expr {$y_low * $to_um}] [expr {$y_high * $to_um}]]
}

# CELL BUS
# Stage 1 stands in the west strip by the cell bus inputs and stage 2 in the east strip by the outputs,
# as the floorplan plans them, each register in a band of the strip level with its bit's edge pin. The
# pins of bit i on the two edges face each other, so each bit runs straight east over the slices on
# M6. Left to placement, both stages gathered in the middle of the spine with their 1,152 registers,
# and the strips alone would draw them to the spine's ends.
set band_height [expr {round(10.0 / $to_um)}]
set bands {}
foreach inst [$block getInsts] {
    if {![regexp {^u_cell_bus\.(west|east)_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage bit]} continue
    set port [expr {$stage eq "west" ? "cell_in\[$bit\]" : "cell_out\[$bit\]"}]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "top_post_place: no port $port for [$inst getName]"
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set band [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2) / $band_height}]
    dict lappend bands [list $stage $band] $inst
}
set strips [dict create west [list [$die xMin] $slice_left] east [list $slice_right [$die xMax]]]
set registers 0
dict for {key insts} $bands {
    lassign $key stage band
    lassign [dict get $strips $stage] x_low x_high
    set y_low [expr {max([$die yMin], $band * $band_height)}]
    set y_high [expr {min([$die yMax], ($band + 1) * $band_height)}]
    hold_in_region cell_bus_${stage}_$band $insts $x_low $y_low $x_high $y_high
    incr registers [llength $insts]
}
if {$registers != 1152} {
    error "top_post_place: $registers cell bus registers found"
}

# PORT PATHS
# The top's side of a slice port is the path between the pin and the first register in the top. Left
# to placement, those registers moved between rebuilds of the top, and the slice's port budgets with
# them. Each register within TOP_PORT_PATH_DEPTH cells of a slice pin is held in a region of the
# spine, found from the pins it serves:
# - a register of one slice, in the spine's half before that slice, at the middle of its pins there;
# - a register of several slices, across the spine, at the middle of their pins on all eight.
# Registers of one slice are grouped by the third of the slice's edge where their pins lie, and shared
# ones by unit. A region takes its registers at TOP_PORT_PATH_FILL of its area. Units that also serve
# the top's own ports (the steering, the descriptor and drop merges) are left to placement: held in
# the spine by the slices' pins they drew the routes of the spine's middle together (runs TP2 to TP4).
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock]}
}

# The registers that a net reaches through at most $depth other cells of the top, forward to its
# loads or back to its driver
proc path_registers {net forward depth} {
    set found {}
    set nets [list $net]
    set seen [dict create]
    for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            if {$level > 0 && [llength [$net getBTerms]] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} continue
                if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                if {[is_register $inst]} {
                    lappend found $inst
                    continue
                }
                foreach pin [$inst getITerms] {
                    if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

set depth $::env(TOP_PORT_PATH_DEPTH)
set served [dict create]
set pin_places [dict create]
foreach slice $slices {
    set box [$slice getBBox]
    set third [expr {([$box xMax] - [$box xMin]) / 3}]
    foreach iterm [$slice getITerms] {
        set net [$iterm getNet]
        set port [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|scan_)} $port]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        dict lappend pin_places $port $pin_x
        set side [expr {min(2, ($pin_x - [$box xMin]) / $third)}]
        foreach inst [path_registers $net [$iterm isOutputSignal] $depth] {
            dict lappend served [$inst getName] [list [$slice getName] $side $pin_x $port]
        }
    }
}

# Registers that the top's own ports reach or are reached by, within the same depth
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [regexp {^(clk|ring_clk|scan_|test_mode|rst_n)} [$bterm getName]]} continue
    foreach inst [path_registers $net [expr {[$bterm getIoType] eq "INPUT"}] $depth] {
        dict set port_registers [$inst getName] 1
    }
}

# A register of one slice that shares a path with a register of several slices, such as a merge's
# grant to one slice, which also steers the merge, stands with the shared ones
set shared_names [dict create]
dict for {name uses} $served {
    if {[llength [lsort -unique [lmap use $uses {lindex $use 0}]]] > 1} {
        dict set shared_names $name 1
    }
}
set joining [dict create]
dict for {name uses} $served {
    if {[dict exists $shared_names $name]} continue
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked]} continue
        foreach other [path_registers $net [$iterm isOutputSignal] $depth] {
            if {[dict exists $shared_names [$other getName]]} {
                dict set joining $name 1
            }
        }
    }
}

# A shared register's place is taken over the same ports of all eight slices, since a deep path to a
# far slice need not be found within the depth
set regions {}
set groups [dict create]
set group_ports [dict create]
set group_pins [dict create]
dict for {name uses} $served {
    set slice_names [lsort -unique [lmap use $uses {lindex $use 0}]]
    if {[llength $slice_names] == 1 && ![dict exists $joining $name]} {
        set sides [lmap use $uses {lindex $use 1}]
        set key [list [lindex $slice_names 0] [lindex [lsort -integer $sides] [expr {[llength $sides] / 2}]]]
        set places [lmap use $uses {lindex $use 2}]
    } else {
        set key [list shared [lindex [split $name .] 0]]
        set places [concat {*}[lmap port [lsort -unique [lmap use $uses {lindex $use 3}]] {dict get $pin_places $port}]]
        if {[dict exists $port_registers $name]} {
            dict set group_ports $key 1
        }
    }
    dict lappend groups $key [$block findInst $name]
    dict lappend group_pins $key {*}$places
}
set fill $::env(TOP_PORT_PATH_FILL)
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
dict for {key insts} $groups {
    lassign $key owner part
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {[dict exists $group_ports $key]} {
        puts "Port paths: [llength $insts] registers of $part left to placement, since they also serve the top's own ports"
        continue
    }
    set places [dict get $group_pins $key]
    set centre_x [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}]
    if {$owner eq "shared"} {
        set y_low $spine_bottom
        set y_high $spine_top
        set name port_[string map {u_ {}} $part]
    } elseif {[[[$block findInst $owner] getBBox] yMin] > $spine_middle} {
        set y_low $spine_middle
        set y_high $spine_top
        set name port_[string map {u_ {}} $owner]_[lindex {west middle east} $part]
    } else {
        set y_low $spine_bottom
        set y_high $spine_middle
        set name port_[string map {u_ {}} $owner]_[lindex {west middle east} $part]
    }
    lappend regions [list $name $insts $area $centre_x $y_low $y_high]
}

# Regions that would overlap become one, centred on their areas' mean and as high as both
proc region_box {region fill} {
    lassign $region name insts area centre_x y_low y_high
    set half_width [expr {max(round(2.5 * [[ord::get_db_block] getDbUnitsPerMicron]), round($area / $fill / ($y_high - $y_low) / 2.0))}]
    list [expr {round($centre_x) - $half_width}] $y_low [expr {round($centre_x) + $half_width}] $y_high
}
set merged 1
while {$merged} {
    set merged 0
    for {set first 0} {$first < [llength $regions] && !$merged} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $regions] && !$merged} {incr second} {
            lassign [region_box [lindex $regions $first] $fill] a_x_low a_y_low a_x_high a_y_high
            lassign [region_box [lindex $regions $second] $fill] b_x_low b_y_low b_x_high b_y_high
            if {$a_x_low >= $b_x_high || $b_x_low >= $a_x_high || $a_y_low >= $b_y_high || $b_y_low >= $a_y_high} continue
            lassign [lindex $regions $first] a_name a_insts a_area a_centre a_low a_high
            lassign [lindex $regions $second] b_name b_insts b_area b_centre b_low b_high
            set joined [list ${a_name}+[string map {port_ {}} $b_name] [concat $a_insts $b_insts] \
                [expr {$a_area + $b_area}] [expr {($a_centre * $a_area + $b_centre * $b_area) / ($a_area + $b_area)}] \
                [expr {min($a_low, $b_low)}] [expr {max($a_high, $b_high)}]]
            set regions [lreplace [lreplace $regions $second $second] $first $first $joined]
            set merged 1
        }
    }
}
foreach region $regions {
    hold_in_region [lindex $region 0] [lindex $region 1] {*}[region_box $region $fill]
}

set placement_options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_options -routability_driven
}
global_placement -incremental -density [place_density_with_lb_addon] {*}$placement_options

# SCAN CHAINS
source $::env(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# SCAN OUTPUT BUFFERS
# The ports were buffered before placement, while the scan outputs were still tied low. Where a chain
# ends on a flop that also drives logic, its port would now meet that logic unbuffered, so the port
# gets a buffer of its own beside the flop.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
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
