proc fail {message} {
    puts "slvt_share: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh slvt_share.tcl NETLIST.v|LAYOUT.def LIMIT_PERCENT"
}
lassign $argv path limit
if {![file readable $path]} {
    fail "cannot read $path"
}
set file [open $path]
set text [read $file]
close $file

# MASTERS BY COUNT
# A netlist counts each module as often as it is instantiated below its top.
proc count_def {text} {
    set counts {}
    set declared -1
    set components 0
    set inside 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+([0-9]+)\s*;$} $line -> declared]} {
                set inside 1
            }
            continue
        }
        if {$line eq "END COMPONENTS"} break
        if {$line eq "" || [string index $line 0] eq "+"} continue
        if {![regexp {^-\s+(\S+)\s+(\S+)} $line -> name master]} {
            fail "unparsed line in COMPONENTS: $line"
        }
        dict incr counts $master
        incr components
    }
    if {$declared < 0 || $line ne "END COMPONENTS"} {
        fail "no complete COMPONENTS section"
    }
    if {$components != $declared} {
        fail "COMPONENTS declares $declared, found $components"
    }
    return $counts
}

proc count_verilog {text} {
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    set modules {}
    set module ""
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        while {[regexp {^endmodule\M\s*(.*)$} $statement -> statement]} {
            set module ""
        }
        if {$statement eq ""} continue
        if {[regexp {^module\s+(\S+?)\s*(\(|$)} $statement -> name]} {
            set module $name
            dict set modules $module {}
            continue
        }
        if {$module eq ""} {
            fail "statement outside a module: [string range $statement 0 60]"
        }
        if {[regexp {^(input|output|inout|wire|tri|supply0|supply1|assign)\M} $statement]} continue
        if {![regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(.*\)$} \
                $statement -> master instance]} {
            fail "unparsed statement in $module: [string range $statement 0 60]"
        }
        set inner [dict get $modules $module]
        dict incr inner $master
        dict set modules $module $inner
    }

    # The top is the one module that no other instantiates
    set instantiated {}
    dict for {name inner} $modules {
        foreach master [dict keys $inner] {
            lappend instantiated $master
        }
    }
    set tops [lmap name [dict keys $modules] {expr {$name in $instantiated ? [continue] : $name}}]
    if {[llength $tops] != 1} {
        fail "expected one top module, found: $tops"
    }
    return [flatten $modules [lindex $tops 0] 1]
}

proc flatten {modules module times} {
    set counts {}
    dict for {master count} [dict get $modules $module] {
        if {[dict exists $modules $master]} {
            dict for {leaf inner} [flatten $modules $master [expr {$times * $count}]] {
                dict incr counts $leaf $inner
            }
        } else {
            dict incr counts $master [expr {$times * $count}]
        }
    }
    return $counts
}

if {[string match *.def $path]} {
    set counts [count_def $text]
} else {
    set counts [count_verilog $text]
}

# SHARE
# Taps, fillers and decaps are left out, and so are macros and hardened blocks, which are listed.
set cells 0
set slvt 0
set others {}
dict for {master count} $counts {
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavor]} {
        dict incr others $master $count
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells $count
    if {$flavor eq "SL"} {
        incr slvt $count
    }
}
if {$cells == 0} {
    fail "no standard cells in $path"
}
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share %.2f%% (%d of %d cells), limit %s%%" $share $slvt $cells $limit]
dict for {master count} $others {
    puts "slvt_share: left out $count of $master"
}
if {$share > $limit} {
    puts "slvt_share: MISS"
    exit 1
}
puts "slvt_share: pass"
