proc fail {message} {
    puts "register_places: $message"
    exit 1
}

if {[llength $argv] != 2} {
    fail "usage: tclsh register_places.tcl LAYOUT.def STRIP_UM"
}
lassign $argv def_path strip_um
if {[catch {open $def_path} def]} {
    fail "cannot read $def_path"
}

# REGISTERS
# Each placed flop of the layout, grouped by its unit and the register name below it
set units 0
set in_components 0
set places [dict create]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} break
    if {!$in_components} continue
    if {![regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} continue
    if {![regexp {^(SDF|DFF)} $master]} continue
    # A kept module's registers read UNIT/NAME, the others UNIT.NAME
    if {![regexp {^([A-Za-z0-9_]+[./][a-z_]+)} $name -> group]} {
        set group (slice)
    }
    dict lappend places $group [list $x $y]
}
close $def
if {!$units} {
    fail "no UNITS DISTANCE in $def_path"
}
if {![dict size $places]} {
    fail "no placed flop in $def_path"
}

# TABLE
puts [format "%-32s %6s %9s %9s %7s" group flops x_um y_um strip]
set total 0
dict for {group points} $places {
    set sum_x 0
    set sum_y 0
    set strip 0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {$y < $strip_um * $units} {
            incr strip
        }
    }
    set count [llength $points]
    incr total $count
    puts [format "%-32s %6d %9.1f %9.1f %7d" $group $count [expr {double($sum_x) / $count / $units}] \
        [expr {double($sum_y) / $count / $units}] $strip]
}
puts "register_places: $total flops, strip below $strip_um um"
