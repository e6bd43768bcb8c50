if {[llength $argv] < 4} {
    puts stderr "usage: tclsh edit.tcl pin PIN MICRONS|place INSTANCE DX DY|cut PIN IN OUT"
    exit 2
}
set mode [lindex $argv 0]
lassign [lrange $argv end-1 end] in_path out_path

proc decimal {value} {
    regsub {\.?0+$} [format %.6f $value] ""
}

set in [open $in_path]
set out [open $out_path w]
set edits 0
set inside 0
set width ""
while {[gets $in line] >= 0} {
    switch -- $mode {
        pin {
            # A pin on the west or east edge moves north or south, any other pin east or west
            lassign $argv - pin distance
            regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
            if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
                set inside [expr {$name eq $pin}]
            }
            if {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(.*)$} $line -> lead x1 y1 x2 y2 tail]} {
                if {$x1 == 0 || $x2 == $width} {
                    set y1 [expr {$y1 + $distance}]
                    set y2 [expr {$y2 + $distance}]
                } else {
                    set x1 [expr {$x1 + $distance}]
                    set x2 [expr {$x2 + $distance}]
                }
                set line "$lead[join [lmap value [list $x1 $y1 $x2 $y2] {decimal $value}]]$tail"
                incr edits
            }
        }
        place {
            lassign $argv - instance dx dy
            if {[regexp "^(\\s*- $instance \\S+ .*\\(\\s*)(-?\\d+) (-?\\d+)(\\s*\\).*)$" $line -> lead x y tail]} {
                set line "$lead[expr {$x + $dx}] [expr {$y + $dy}]$tail"
                incr edits
            }
        }
        cut {
            if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name] && $name eq [lindex $argv 1]} {
                incr edits
                break
            }
        }
        default {
            puts stderr "edit: no mode $mode"
            exit 2
        }
    }
    puts $out $line
}
close $in
close $out
if {!$edits} {
    puts stderr "edit: $mode [lrange $argv 1 end-2] changed nothing in $in_path"
    exit 1
}
