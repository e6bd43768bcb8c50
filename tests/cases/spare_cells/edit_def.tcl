if {[llength $argv] < 3} {
    puts "usage: tclsh edit_def.tcl float SPARE PIN|join SPARE PIN NET|drop ISLAND|move SPARE|resize SPARE MASTER|cut IN.def OUT.def"
    exit 1
}
set mode [lindex $argv 0]
lassign [lrange $argv end-1 end] in_path out_path
set in [open $in_path]
set out [open $out_path w]
set edits 0
set section ""
while {[gets $in line] >= 0} {
    if {[regexp {^(COMPONENTS|NETS) (\d+)} $line -> section]} {
        puts $out $line
        continue
    }
    if {[regexp {^END (COMPONENTS|NETS)} $line]} {
        set section ""
    }
    # One edit by mode
    switch -- $mode {
        float {
            lassign $argv - spare pin
            if {$section eq "NETS" && [string first "( $spare $pin )" $line] >= 0} {
                set line [string map [list "( $spare $pin )" ""] $line]
                incr edits
            }
        }
        join {
            lassign $argv - spare pin net
            if {$section eq "NETS" && [string first "( $spare $pin )" $line] >= 0} {
                set line [string map [list "( $spare $pin )" ""] $line]
                incr edits
            }
            if {$section eq "NETS" && [regsub "^(\\s*- $net)(\\s|\$)" $line "\\1 ( $spare $pin )\\2" line]} {
                incr edits
            }
        }
        drop {
            set island [lindex $argv 1]
            if {$section eq "COMPONENTS" && [regexp "^\\s*- spare_${island}_\\S+ " $line]} {
                incr edits
                continue
            }
            if {$section eq "NETS"} {
                regsub -all "\\( spare_${island}_\\S+ \\S+ \\)" $line "" line
            }
        }
        move {
            set spare [lindex $argv 1]
            if {$section eq "COMPONENTS" && [regexp "^\\s*- $spare .*\\( (-?\\d+) (-?\\d+) \\)" $line -> x y]} {
                set line [string map [list "( $x $y )" "( [expr {$x + 54}] $y )"] $line]
                incr edits
            }
        }
        resize {
            lassign $argv - spare master
            if {$section eq "COMPONENTS" && [regsub "^(\\s*- $spare )\\S+" $line "\\1$master" line]} {
                incr edits
            }
        }
        cut {
            if {$section eq "NETS" && [incr edits] > 100} break
        }
        default {
            puts "edit_def: no mode $mode"
            exit 1
        }
    }
    puts $out $line
}
close $in
close $out
if {!$edits} {
    puts "edit_def: $mode [lrange $argv 1 end-2] changed nothing in $in_path"
    exit 1
}
