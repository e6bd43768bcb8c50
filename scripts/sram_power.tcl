package require json

proc fail {message} {
    puts "sram_power: $message"
    exit 1
}

if {!([llength $argv] == 2 && [lindex $argv 0] eq "slice") && !([llength $argv] == 3 && [lindex $argv 0] eq "top")} {
    fail "usage: tclsh sram_power.tcl slice SIGNOFF_DIR | top SIGNOFF_DIR SLICE_SIGNOFF_DIR"
}
lassign $argv level run slice_run

proc read_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# SIGN-OFF TOTAL
# The power check's total on the workload, as the sign-off report gives it
proc total_mw {run} {
    set path $run/report.json
    if {[catch {json::json2dict [read_file $path]} report]} {
        fail "$path is no JSON report: $report"
    }
    if {![dict exists $report checks power figures power_mw value]} {
        fail "$path has no power_mw figure of the power check"
    }
    set value [dict get $report checks power figures power_mw value]
    if {![string is double -strict $value]} {
        fail "power_mw in $path is $value"
    }
    return $value
}

# INSTANCE TABLE
# Columns are found by their names in the first line. Each power column is in watts (its name ends
# in _w) and is read in mW.
set table_path $run/power/instances.tsv
set lines [split [string trimright [read_file $table_path] \n] \n]
set header [split [lindex $lines 0] \t]
set columns {}
foreach name {instance cell internal_w switching_w leakage_w total_w} {
    set index [lsearch -exact $header $name]
    if {$index < 0} {
        fail "$table_path has no column $name (columns: [join $header {, }])"
    }
    dict set columns $name $index
}
set figures {internal switching leakage total}

set rows {}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
        fail "line $number of $table_path has [llength $fields] fields, not [llength $header]"
    }
    set instance [lindex $fields [dict get $columns instance]]
    if {[dict exists $rows $instance]} {
        fail "$instance stands twice in $table_path"
    }
    set row [list cell [lindex $fields [dict get $columns cell]]]
    foreach figure $figures {
        set value [lindex $fields [dict get $columns ${figure}_w]]
        if {![string is double -strict $value]} {
            fail "line $number of $table_path gives $figure as '$value'"
        }
        lappend row $figure [expr {1e3 * $value}]
    }
    dict set rows $instance $row
}
if {![dict size $rows]} {
    fail "$table_path lists no instance"
}

proc add {sum row} {
    foreach figure $::figures {
        dict set sum $figure [expr {[dict get $sum $figure] + [dict get $row $figure]}]
    }
    return $sum
}

proc zero {} {
    return {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
}

proc line {label cell row {extra ""}} {
    set text [format "%-34s %-20s" $label $cell]
    foreach figure $::figures {
        append text [format " %10.3f" [dict get $row $figure]]
    }
    puts [string trimright "$text $extra"]
}

proc heading {} {
    puts [format "%-34s %-20s %10s %10s %10s %10s" instance cell internal switching leakage total]
}

puts "Power on the sign-off workload in mW, from $table_path"
heading
set table_sum [zero]
dict for {instance row} $rows {
    set table_sum [add $table_sum $row]
}

if {$level eq "slice"} {
    # SRAMS OF A SLICE
    # With the port clocks gated, the kit's clock gates inside each SRAM's wrapper are listed beside it.
    set srams {u_qa.u_macro u_qb.u_macro u_bank0.u_macro u_bank1.u_macro u_bank2.u_macro u_bank3.u_macro}
    set sram_sum [zero]
    set gate_sum [zero]
    set gate_count 0
    foreach sram $srams {
        if {![dict exists $rows $sram]} {
            fail "$table_path has no row for $sram"
        }
        set row [dict get $rows $sram]
        line $sram [dict get $row cell] $row
        set sram_sum [add $sram_sum $row]
    }
    foreach sram $srams {
        set wrapper [lindex [split $sram .] 0]
        set gates [zero]
        set count 0
        dict for {instance row} $rows {
            if {[string match $wrapper.* $instance] && [string match ICG* [dict get $row cell]]} {
                set gates [add $gates $row]
                incr count
            }
        }
        if {$count} {
            line "$wrapper clock gates ($count)" ICG* $gates
            set gate_sum [add $gate_sum $gates]
            incr gate_count $count
        }
    }
    line "six SRAMs" "" $sram_sum
    if {$gate_count} {
        line "their $gate_count clock gates" "" $gate_sum
    } else {
        puts "No SRAM wrapper holds a clock gate."
    }
    line "every instance in the table" "" $table_sum
    set total [total_mw $run]
    puts [format "%-34s %-20s %43.3f" "sign-off power_mw" "" $total]
    puts [format "%-34s %-20s %43.3f" "sign-off total beyond the table" "" [expr {$total - [dict get $table_sum total]}]]
    exit 0
}

# SLICES AT THE TOP
# The top's table gives each hardened slice no power of its own: sign-off counts each slice with the
# total of the slice's own run, which must be the run named here.
set slices {}
set own [zero]
dict for {instance row} $rows {
    if {[dict get $row cell] eq "voq_slice"} {
        lappend slices $instance
    } else {
        set own [add $own $row]
    }
}
if {[llength $slices] != 8} {
    fail "$table_path lists [llength $slices] instances of voq_slice, not 8"
}
set slice_total [total_mw $slice_run]
foreach slice [lsort -dictionary $slices] {
    line $slice voq_slice [dict get $rows $slice] [format "counted as %.3f" $slice_total]
}
line "the top's own cells" "" $own
set counted [expr {[dict get $own total] + 8 * $slice_total}]
puts [format "%-34s %-20s %43.3f" "own cells and eight slices" "" $counted]
set total [total_mw $run]
puts [format "%-34s %-20s %43.3f" "sign-off power_mw" "" $total]
if {abs($counted - $total) > 0.01} {
    fail [format "the top's sign-off total %.3f mW is not its own cells and eight slices of %.3f mW\
from $slice_run/report.json (%.3f mW)" $total $slice_total $counted]
}
