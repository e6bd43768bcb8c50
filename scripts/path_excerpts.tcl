package require json

proc fail {message} {
    puts "path_excerpts: $message"
    exit 1
}

# Each revision or grade is given as NAME=FLAT_DIR: its sign-off runs are LEVEL (base) or LEVEL_NAME
# under SIGNOFF_DIR, and FLAT_DIR holds its flat timing
if {[llength $argv] < 3} {
    fail "usage: tclsh path_excerpts.tcl OUT.rst SIGNOFF_DIR REVISION=FLAT_DIR ..."
}
set out_path [lindex $argv 0]
set signoff_root [lindex $argv 1]
set flats {}
foreach pair [lrange $argv 2 end] {
    if {![regexp {^(\w+)=(\S+)$} $pair -> revision folder]} {
        fail "not REVISION=FLAT_DIR: $pair"
    }
    dict set flats $revision $folder
}
set levels {}
foreach level {voq_slice voq_top} {
    foreach revision [dict keys $flats] {
        lappend levels $level $revision [expr {$revision eq "base" ? $level : "${level}_$revision"}]
    }
}
set modes {func shift}
set corners {SS FF}
set flat_corners {slow SS fast FF}

# Two paths with slacks this close count as equally bad. The reports round to 0.1 ps, so a worst
# path may stand that far from the run's own figure.
set tie_ps 0.05
set rounding_ps 0.06

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return [split [string trimright $text \n] \n]
}

proc to_ps {value unit path} {
    if {![string is double -strict $value]} {
        fail "slack '$value' in $path is not a number"
    }
    return [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
}

# FULL PATH REPORTS
# A path runs from its Startpoint line to its slack line. A path that stops before its slack, or
# lacks any field below, fails the run, so a truncated report is never read as a shorter one.
# Between paths only the timer's warnings may stand.
proc read_paths {lines path unit} {
    set paths {}
    set block {}
    set number 0
    foreach line [concat $lines [list "Startpoint: END"]] {
        if {[string match "Startpoint: *" $line]} {
            if {[llength $block]} {
                fail "path $number of $path ends before its slack"
            }
            if {$line eq "Startpoint: END"} break
            incr number
            lappend block $line
            continue
        }
        if {![llength $block]} {
            if {[string trim $line] ne "" && ![regexp {^\[WARNING [A-Z]+-[0-9]+\] } $line]} {
                fail "line outside a path in $path: $line"
            }
            continue
        }
        lappend block $line
        if {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            lappend paths [parse_path $block $path $number [to_ps $slack $unit $path]]
            set block {}
        }
    }
    if {![llength $paths]} {
        fail "no path in $path"
    }
    return $paths
}

proc parse_path {block path number slack} {
    set fields [dict create slack $slack]
    set arrival -1
    set header -1
    set index 0
    foreach line $block {
        if {[regexp {^Startpoint: (\S+)} $line -> name]} {
            dict set fields start $name
        } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
            dict set fields end $name
        } elseif {[regexp {^Path Group: (.+)$} $line -> name]} {
            dict set fields group [string trim $name]
        } elseif {[regexp {^Path Type: (max|min)$} $line -> type]} {
            dict set fields type $type
        } elseif {$header < 0 && [regexp {^-+$} $line] && $index > 0
                  && [string match "*Description*" [lindex $block $index-1]]} {
            set header $index
        } elseif {$arrival < 0 && [regexp {data arrival time$} $line]} {
            set arrival $index
        }
        incr index
    }
    foreach key {start end group type} {
        if {![dict exists $fields $key]} {
            fail "path $number of $path has no $key"
        }
    }
    if {$header < 0 || $arrival <= $header + 1} {
        fail "path $number of $path has no data path"
    }
    if {![regexp {[\^v] (\S+)(?: \([^)]*\))?\s*$} [lindex $block $arrival-1] -> pin]} {
        fail "path $number of $path: no endpoint pin in '[lindex $block $arrival-1]'"
    }
    dict set fields pin $pin

    # The excerpt starts where the data leaves its launching register or input port
    set start [dict get $fields start]
    set launch [expr {$header + 1}]
    for {set line_index $launch} {$line_index < $arrival} {incr line_index} {
        set line [lindex $block $line_index]
        if {[string match "*input external delay*" $line] || [string first " $start/" $line] >= 0} {
            set launch $line_index
            break
        }
    }
    set excerpt [lrange $block $launch $arrival]
    lappend excerpt [lindex $block end]
    dict set fields excerpt [lmap line $excerpt {string trimright $line}]
    return $fields
}

# ENDPOINT TABLES
# The flat timing writes its five worst endpoints of each group first, then one full path of each.
proc read_flat {path} {
    set endpoints {}
    set full {}
    set section ""
    set lines [read_lines $path]
    set index 0
    foreach line $lines {
        incr index
        if {[regexp {^(max|min)_delay/(setup|hold) group (.+)$} $line -> -> check group]} {
            set section [list $check $group]
            continue
        }
        if {[string match "Startpoint: *" $line]} {
            set full [lrange $lines $index-1 end]
            break
        }
        if {$section eq "" || [string trim $line] eq "" || [regexp {^-+$} $line]
            || [regexp {^\s*(Required|Endpoint)\s} $line]} continue
        if {![regexp {^(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} \
                $line -> pin required actual slack]} {
            fail "unparsed line $index in $path: $line"
        }
        lappend endpoints [dict create check [lindex $section 0] group [lindex $section 1] pin $pin \
            slack [to_ps $slack ps $path]]
    }
    foreach check {setup hold} {
        set found 0
        foreach endpoint $endpoints {
            if {[dict get $endpoint check] eq $check} {
                set found 1
            }
        }
        if {!$found} {
            fail "no $check endpoint in $path"
        }
    }
    if {![llength $full]} {
        fail "no full path in $path"
    }
    return [list $endpoints [read_paths $full $path ps]]
}

proc read_figures {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {[catch {json::json2dict $text} report]} {
        fail "cannot parse $path: $report"
    }
    foreach key {verdict figures inputs} {
        if {![dict exists $report $key]} {
            fail "$path has no $key"
        }
    }
    return $report
}

proc figure {report name path} {
    if {![dict exists $report figures $name]} {
        fail "$path has no figure $name"
    }
    return [expr {1000.0 * [dict get $report figures $name]}]
}

proc unit_of {name} {
    if {[regexp {^(u_slice_[0-9]+)/([^./]+)} $name -> slice unit]} {
        return "$slice $unit"
    }
    if {[regexp {^([^./]+)[./]} $name -> unit]} {
        return $unit
    }
    return "port $name"
}

proc by_slack {a b} {
    set difference [expr {[dict get $a slack] - [dict get $b slack]}]
    expr {$difference < 0 ? -1 : $difference > 0}
}

# The three worst distinct paths, each at its least slack
proc keep_worst {paths} {
    set worst {}
    foreach path $paths {
        set name [dict get $path key]
        set slack [dict get $path slack]
        set where [dict get $path where]
        if {![dict exists $worst $name]} {
            dict set worst $name $path
            continue
        }
        set best [dict get $worst $name]
        set difference [expr {$slack - [dict get $best slack]}]
        if {$difference < -$::tie_ps} {
            dict set worst $name $path
        } elseif {abs($difference) <= $::tie_ps} {
            dict set best where [concat [dict get $best where] $where]
            dict set worst $name $best
        }
    }
    return [lrange [lsort -command by_slack [dict values $worst]] 0 2]
}

# SIGN-OFF RUNS
set margins {}
set sections {}
foreach {level revision name} $levels {
    set folder [file join $signoff_root $name]
    set json_path [file join $folder report.json]
    if {![file readable $json_path]} {
        fail "cannot read $json_path"
    }
    set report [read_figures $json_path]
    set paths {setup {} hold {}}
    foreach mode $modes {
        foreach corner $corners {
            foreach {check type} {setup max hold min} {
                set rpt [file join $folder timing $mode $corner $check.rpt]
                set found [read_paths [read_lines $rpt] $rpt ns]
                set worst {}
                foreach path $found {
                    if {[dict get $path type] ne $type} {
                        fail "$rpt holds a $type path of type [dict get $path type]"
                    }
                    dict set path where [list "$mode $corner"]
                    dict set path key "[dict get $path start] [dict get $path pin]"
                    dict lappend paths $check $path
                    if {$worst eq "" || [dict get $path slack] < $worst} {
                        set worst [dict get $path slack]
                    }
                }
                set expected [figure $report ${check}_slack_${mode}_${corner}_ns $json_path]
                if {abs($worst - $expected) > $rounding_ps} {
                    fail "$rpt reads [format %.1f $worst] ps, report.json [format %.2f $expected] ps"
                }
                dict set margins [list $level $revision $mode $corner] $check $expected
            }
        }
    }
    set layouts {}
    dict for {input hash} [dict get $report inputs] {
        if {[string match *.def $input]} {
            lappend layouts "``$input`` (sha256 [string range $hash 0 11])"
        }
    }
    lappend sections [dict create title "$level, $revision" source $json_path run $name \
        verdict [dict get $report verdict] layouts $layouts \
        setup [keep_worst [dict get $paths setup]] hold [keep_worst [dict get $paths hold]]]
}

# FLAT TIMING
foreach {revision folder} $flats {
    set endpoints {setup {} hold {}}
    set full {}
    foreach mode $modes {
        foreach {corner tag} $flat_corners {
            set summary [file join $folder ${mode}_$corner.txt]
            set figures {}
            foreach line [read_lines $summary] {
                if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> key value]} {
                    fail "unparsed line in $summary: $line"
                }
                dict set figures $key $value
            }
            foreach key {setup_wns_ps hold_wns_ps} {
                if {![dict exists $figures $key]} {
                    fail "$summary has no $key"
                }
            }
            lassign [read_flat [file join $folder ${mode}_${corner}_paths.rpt]] rows paths
            foreach check {setup hold} {
                set worst {}
                foreach row $rows {
                    if {[dict get $row check] ne $check} continue
                    dict set row where [list "$mode $tag"]
                    dict set row key [dict get $row pin]
                    dict lappend endpoints $check $row
                    if {$worst eq "" || [dict get $row slack] < $worst} {
                        set worst [dict get $row slack]
                    }
                }
                set expected [dict get $figures ${check}_wns_ps]
                if {abs($worst - $expected) > $rounding_ps} {
                    fail "${mode}_${corner}_paths.rpt in $folder reads $worst ps, its summary $expected ps"
                }
                dict set margins [list flat $revision $mode $tag] $check $expected
            }
            foreach path $paths {
                dict set full [list [dict get $path pin] [dict get $path type] "$mode $tag"] $path
            }
        }
    }

    # An endpoint row gets its startpoint and excerpt where the report also holds its full path
    set picked {}
    foreach {check type} {setup max hold min} {
        set rows {}
        foreach row [keep_worst [dict get $endpoints $check]] {
            foreach where [dict get $row where] {
                set key [list [dict get $row pin] $type $where]
                if {![dict exists $full $key]} continue
                set path [dict get $full $key]
                if {abs([dict get $path slack] - [dict get $row slack]) <= $tie_ps} {
                    dict set row start [dict get $path start]
                    dict set row excerpt [dict get $path excerpt]
                    set others [lsearch -all -inline -not -exact [dict get $row where] $where]
                    dict set row where [concat [list $where] $others]
                    break
                }
            }
            lappend rows $row
        }
        dict set picked $check $rows
    }
    lappend sections [dict create title "Flat timing, $revision" source $folder verdict "" layouts {} \
        setup [dict get $picked setup] hold [dict get $picked hold]]
}

# RECORD
proc ps {value} {
    return [format %+.1f $value]
}

set text {}
lappend text "Worst paths" "===========" ""
set flat_list [lmap {revision folder} $flats {string cat "``$folder`` (``$revision``)"}]
lappend text "Generated by ``make path-excerpts`` (``tclsh scripts/path_excerpts.tcl``) from the sign-off" \
    "reports under ``$signoff_root`` and the flat timing reports in [join [lrange $flat_list 0 end-1] {, }]" \
    "and [lindex $flat_list end]. Do not edit it. Make the target again after a sign-off or flat timing run." \
    "The revisions ``base``, ``eco1`` and ``eco2`` are the 900 MHz part's; ``g1000`` is the 1000 MHz grade." ""
lappend text "Slack is in ps. Each sign-off run times its level alone, the top with the slices' timing views." \
    "Flat timing times the routed top and its eight routed slices as one design, at the slow corner (SS)" \
    "and the fast one (FF). A path that is equally bad in several modes or corners lists them all." ""
lappend text "Margins" "-------" ""
set rule "=========  ========  =====  ======  ========  ========"
lappend text $rule "Level      Revision  Mode   Corner  Setup     Hold" $rule
dict for {key value} $margins {
    lassign $key level revision mode corner
    lappend text [format "%-9s  %-8s  %-5s  %-6s  %-8s  %s" $level $revision $mode $corner \
        [ps [dict get $value setup]] [ps [dict get $value hold]]]
}
lappend text $rule ""

foreach section $sections {
    set title [dict get $section title]
    lappend text $title [string repeat - [string length $title]] ""
    if {[dict get $section verdict] ne ""} {
        set layouts [dict get $section layouts]
        lappend text "Sign-off run ``[dict get $section run]`` (``[dict get $section source]``), verdict" \
            "[dict get $section verdict], on the layout[expr {[llength $layouts] > 1 ? "s" : ""}]" \
            "[join $layouts { and }]." ""
    } else {
        lappend text "From ``[dict get $section source]``. Its reports list the five worst endpoints of each" \
            "group and one full path of each, so a row without a full path has no startpoint. The copies of" \
            "one path in the eight slices count as endpoints of their own." ""
    }
    lappend text ".. list-table::" "   :header-rows: 1" "" "   * - Check" "     - Slack" "     - Where" \
        "     - Group" "     - From" "     - To" "     - Endpoint"
    foreach check {setup hold} {
        foreach path [dict get $section $check] {
            set from [expr {[dict exists $path start] ? [unit_of [dict get $path start]] : "not reported"}]
            lappend text "   * - $check" "     - [ps [dict get $path slack]]" \
                "     - [join [dict get $path where] {, }]" "     - [dict get $path group]" "     - $from" \
                "     - [unit_of [dict get $path pin]]" "     - ``[dict get $path pin]``"
        }
    }
    lappend text ""
    foreach check {setup hold} {
        set path [lindex [dict get $section $check] 0]
        if {![dict exists $path excerpt]} continue
        lappend text "Worst $check path, [lindex [dict get $path where] 0], from ``[dict get $path start]``::" ""
        foreach line [dict get $path excerpt] {
            lappend text "    $line"
        }
        lappend text ""
    }
}

# Written whole or not at all, so a failed run leaves the last record in place
set scratch $out_path.new
set file [open $scratch w]
puts -nonewline $file [join $text \n]
close $file
file rename -force $scratch $out_path
puts "path_excerpts: wrote $out_path, [llength $sections] sections"
