# Counts the leaf cells of a gate netlist, with kept modules expanded, against the plan's estimate.
# Usage: tclsh count_cells.tcl NETLIST TOP ESTIMATE LEF_DIR

lassign $argv netlist top estimate lef_dir

# CELL SIZES
set sizes {}
foreach lef [glob $lef_dir/*.lef] {
    set file [open $lef]
    set macro ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [expr {$width * $height}]
            set macro ""
        }
    }
    close $file
}

# INSTANCES BY MODULE
set file [open $netlist]
set text [read $file]
close $file
set modules {}
foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {module\s+([A-Za-z0-9_$]+)} $chunk -> name]} continue
    set counts {}
    foreach {- master} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+\\?\S+\s*\(} $chunk] {
        if {$master in {module input output inout wire assign}} continue
        dict incr counts $master
    }
    dict set modules $name $counts
}

proc expand {module} {
    global modules
    set flat {}
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            dict for {leaf number} [expand $master] {
                dict incr flat $leaf [expr {$number * $count}]
            }
        } else {
            dict incr flat $master $count
        }
    }
    return $flat
}

# FIGURES
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set flops 0
set slvt 0
set blocks 0
dict for {master count} [expand $top] {
    if {![dict exists $sizes $master]} {
        incr blocks $count
        continue
    }
    set size [dict get $sizes $master]
    if {![string match *ASAP7_75t_* $master]} {
        incr macros $count
        set macro_area [expr {$macro_area + $count * $size}]
        continue
    }
    incr cells $count
    set area [expr {$area + $count * $size}]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops $count
    }
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt $count
    }
}
puts [format "%-24s %s" design $top]
puts [format "%-24s %d" cells $cells]
puts [format "%-24s %d" estimate $estimate]
puts [format "%-24s %.1f%%" of_estimate [expr {100.0 * $cells / $estimate}]]
puts [format "%-24s %d" flops $flops]
puts [format "%-24s %.1f%%" slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
puts [format "%-24s %.1f" cell_area_um2 $area]
puts [format "%-24s %d" macros $macros]
puts [format "%-24s %.1f" macro_area_um2 $macro_area]
puts [format "%-24s %d" hardened_blocks $blocks]
