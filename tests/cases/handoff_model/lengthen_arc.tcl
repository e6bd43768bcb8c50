if {[llength $argv] != 5} {
    puts stderr "usage: tclsh lengthen_arc.tcl IN_LIB OUT_LIB PIN TIMING_TYPE PICOSECONDS"
    exit 2
}
lassign $argv in_file out_file pin timing_type offset
set file [open $in_file]
set lines [split [read $file] \n]
close $file

set start [lsearch -exact $lines "    pin(\"$pin\") \{"]
if {$start < 0} {
    puts stderr "lengthen_arc: no pin $pin in $in_file"
    exit 1
}

proc raise_values {line offset} {
    set result ""
    set last 0
    foreach range [regexp -all -indices -inline {"[^"]*"} $line] {
        lassign $range first end
        append result [string range $line $last [expr {$first - 1}]]
        set values [split [string range $line [expr {$first + 1}] [expr {$end - 1}]] ,]
        append result "\"[join [lmap value $values {format %.2f [expr {$value + $offset}]}] ,]\""
        set last [expr {$end + 1}]
    }
    append result [string range $line $last end]
}

# The tables follow the group's timing_type line until the group closes
set type_line [lsearch -start $start -regexp $lines "^\\s*timing_type : $timing_type;"]
set depth 1
set in_values 0
set tables 0
for {set index $type_line} {$depth > 0 && $index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string match {*values(*} $line]} {
        set in_values 1
        incr tables
    }
    if {$in_values} {
        lset lines $index [raise_values $line $offset]
        if {[string match {*);*} $line]} {
            set in_values 0
        }
    }
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
}
if {$tables == 0} {
    puts stderr "lengthen_arc: no $timing_type table at pin $pin"
    exit 1
}

set file [open $out_file w]
puts -nonewline $file [join $lines \n]
close $file
puts "lengthen_arc: $tables tables of $timing_type at $pin raised by $offset ps"
