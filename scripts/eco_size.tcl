proc fail {message} {
    puts "eco_size: $message"
    exit 1
}

if {[llength $argv] != 7} {
    fail "usage: tclsh eco_size.tcl BASE.def BASE.v ECO.def ECO.v ECO_LOG GATE_LIMIT FLOP_LIMIT"
}
lassign $argv base_def base_verilog eco_def eco_verilog eco_log gate_limit flop_limit
foreach path [list $base_def $base_verilog $eco_def $eco_verilog $eco_log] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
foreach limit [list $gate_limit $flop_limit] {
    if {![string is integer -strict $limit] || $limit < 0} {
        fail "limit $limit is not a count"
    }
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# CELLS OF A LAYOUT
# Each DEF component gives name, master and whether timing repair made it (SOURCE TIMING). Names are
# kept without their escapes, as the netlist writes them.
proc read_def {path} {
    set cells {}
    set declared -1
    set count 0
    set inside 0
    set line ""
    foreach line [split [read_file $path] \n] {
        set line [string trim $line]
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+([0-9]+)\s*;$} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END COMPONENTS"} break
        if {$line eq "" || [string index $line 0] eq "+"} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)(.*)$} $line -> name master rest]} {
            fail "unparsed line in the COMPONENTS of $path: $line"
        }
        set name [string map {\\ {}} $name]
        if {[dict exists $cells $name]} {
            fail "$name stands twice in $path"
        }
        dict set cells $name [list $master [regexp {\+\s*SOURCE\s+TIMING\M} $rest]]
        incr count
    }
    if {$declared < 0 || $line ne "END COMPONENTS"} {
        fail "no complete COMPONENTS section in $path"
    }
    if {$count != $declared} {
        fail "$path declares $declared components and lists $count"
    }
    return $cells
}

# A flat netlist of one module, as name to master
proc read_verilog {path} {
    set text [read_file $path]
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    set cells {}
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
            set statement [string trim $statement]
        }
        if {$statement eq ""} continue
        if {[regexp {^module\M} $statement]} {
            incr modules
            continue
        }
        if {[regexp {^(input|output|inout|wire|tri|supply0|supply1|assign)\M} $statement]} continue
        if {![regexp {^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$} \
                $statement -> master name]} {
            fail "unparsed statement in $path: [string range $statement 0 60]"
        }
        set name [string trimleft $name \\]
        if {[dict exists $cells $name]} {
            fail "$name stands twice in $path"
        }
        dict set cells $name $master
    }
    if {$modules != 1} {
        fail "$path holds $modules modules, not one flat module"
    }
    return $cells
}

proc is_physical {master} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master]
}

proc is_flop {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

proc is_buffer {master} {
    return [regexp {^(BUF|HB)} $master]
}

# Every cell of the netlist stands in the DEF with the same master, and the DEF holds no other cell
# but taps and fill
proc read_layout {def_path verilog_path} {
    set layout [read_def $def_path]
    set netlist [read_verilog $verilog_path]
    set cells {}
    set fill 0
    dict for {name cell} $layout {
        lassign $cell master timing
        if {[is_physical $master]} {
            incr fill
            continue
        }
        if {![dict exists $netlist $name]} {
            fail "$name ($master) is in $def_path but not in $verilog_path"
        }
        if {[dict get $netlist $name] ne $master} {
            fail "$name is a $master in $def_path and a [dict get $netlist $name] in $verilog_path"
        }
        dict set cells $name $cell
    }
    dict for {name master} $netlist {
        if {![dict exists $cells $name]} {
            fail "$name ($master) is in $verilog_path but not in $def_path"
        }
    }
    return [list $cells $fill]
}

lassign [read_layout $base_def $base_verilog] base base_fill
lassign [read_layout $eco_def $eco_verilog] eco eco_fill

# REPAIR BUFFERS IN THE ECO LOG
set setup_logged 0
set hold_logged 0
foreach line [split [read_file $eco_log] \n] {
    if {[regexp {Inserted ([0-9]+) hold buffers\.\s*$} $line -> count]} {
        incr hold_logged $count
    } elseif {[regexp {Inserted ([0-9]+) buffers\.\s*$} $line -> count]} {
        incr setup_logged $count
    }
}

# CLASSES
# A buffer counts as a repair buffer only if timing repair made it; hold repair names its own. Setup
# repair may also rebuffer with a pair of inverters, which it names and counts as buffers.
proc kind {name cell} {
    lassign $cell master timing
    if {[is_flop $master]} {
        return flop
    }
    if {[regexp {^INV} $master] && $timing && [regexp {(^|/)rebuffer[0-9]+$} $name]} {
        return setup_buffer
    }
    if {[is_buffer $master] && $timing} {
        if {[regexp {(^|/)hold[0-9]+$} $name]} {
            return hold_buffer
        }
        return setup_buffer
    }
    return gate
}

set added {flop 0 gate 0 setup_buffer 0 hold_buffer 0}
set removed {flop 0 gate 0 setup_buffer 0 hold_buffer 0}
set resized 0
dict for {name cell} $eco {
    if {![dict exists $base $name]} {
        dict incr added [kind $name $cell]
    } elseif {[lindex [dict get $base $name] 0] ne [lindex $cell 0]} {
        incr resized
        puts "eco_size: $name changed from [lindex [dict get $base $name] 0] to [lindex $cell 0]"
    }
}
dict for {name cell} $base {
    if {![dict exists $eco $name]} {
        dict incr removed [kind $name $cell]
    }
}
if {[dict get $added setup_buffer] != $setup_logged || [dict get $added hold_buffer] != $hold_logged} {
    fail "the layouts give [dict get $added setup_buffer] setup and [dict get $added hold_buffer] hold buffers,\
the log $setup_logged and $hold_logged"
}

set net_flops [expr {[dict get $added flop] - [dict get $removed flop]}]
set net_gates [expr {[dict get $added gate] - [dict get $removed gate]}]
set net_buffers [expr {[dict get $added setup_buffer] + [dict get $added hold_buffer] \
    - [dict get $removed setup_buffer] - [dict get $removed hold_buffer]}]
foreach {figure value} [list \
        flops_added [dict get $added flop] \
        gates_added [dict get $added gate] \
        setup_buffers [dict get $added setup_buffer] \
        hold_buffers [dict get $added hold_buffer] \
        flops_removed [dict get $removed flop] \
        gates_removed [dict get $removed gate] \
        buffers_removed [expr {[dict get $removed setup_buffer] + [dict get $removed hold_buffer]}] \
        base_cells_resized $resized \
        tap_and_fill_net [expr {$eco_fill - $base_fill}] \
        net_flops $net_flops \
        net_gates $net_gates \
        net_gates_and_buffers [expr {$net_gates + $net_buffers}]] {
    puts [format "eco_size %-22s %6d" $figure $value]
}
puts "eco_size limits: net_gates under $gate_limit, net_flops at most $flop_limit"

set misses {}
if {$net_gates >= $gate_limit} {
    lappend misses "net_gates $net_gates not under $gate_limit"
}
if {$net_flops > $flop_limit} {
    lappend misses "net_flops $net_flops over $flop_limit"
}
if {[llength $misses]} {
    puts "eco_size: MISS ([join $misses {, }])"
    exit 1
}
puts "eco_size: pass"
