# INPUTS
# The routed top with the flow's parasitics at the slow corner, the slices by their timing views
set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(EXCEPTIONS_SLICE_VIEWS)
set sdc $::env(EXCEPTIONS_SDC)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeregfile_128x64.lef \
              $views/voq_slice.lef]
set libs [list $views/voq_slice_slow.lib]
foreach vt {L SL} {
    foreach group [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                       OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                       SEQ_${vt}VT_SS_nldm_220123.lib] {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach file [concat $lefs $libs [list $::env(EXCEPTIONS_DEF) $::env(EXCEPTIONS_SPEF) $sdc]] {
    if {![file readable $file]} {
        puts "top_exceptions: cannot read $file"
        exit 1
    }
}

# DESIGN
foreach lef $lefs {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(EXCEPTIONS_DEF)
read_spef $::env(EXCEPTIONS_SPEF)

# EXCEPTIONS AS READ
# Each exception command is recorded with its evaluated arguments before it is applied. The SDC reader
# gives no line numbers, so the command's text is looked up among the file's commands, with continued
# lines joined and spaces evened out.
proc even_spaces {text} {
    regsub -all {\s+} [string trim [string map [list \\\n " "] $text]] " "
}

set channel [open $sdc]
set sdc_commands {}
set pending ""
set line_number 0
foreach line [split [read $channel] \n] {
    incr line_number
    if {$pending eq ""} {
        set first_line $line_number
    }
    if {[string index $line end] eq "\\"} {
        append pending [string range $line 0 end-1] " "
        continue
    }
    lappend sdc_commands $first_line [even_spaces "$pending$line"]
    set pending ""
}
close $channel
set exceptions {}

proc sdc_line {text} {
    set text [even_spaces $text]
    set lines [lmap {line command} $::sdc_commands {expr {$command eq $text ? $line : [continue]}}]
    expr {[llength $lines] ? [join $lines ,] : "?"}
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command sdc_$command
    proc $command {args} [format {
        set text [dict get [info frame -1] cmd]
        lappend ::exceptions [dict create command %1$s args $args text $text \
                                  line [file tail $::sdc]:[sdc_line $text]]
        uplevel 1 [list sdc_%1$s {*}$args]
    } $command]
}

set ::env(SIGNOFF_MODE) $::env(EXCEPTIONS_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength $exceptions]} {
    puts "top_exceptions: $sdc sets no exception"
    exit 1
}

# REACH
# An exception covers the endpoints that its -from, -through and -to reach in the setup search, with
# unconstrained paths included. Paths under a false path for setup leave that search, so such a false
# path is lifted while its own reach is listed. Startpoints are those of the 20 worst paths to each
# endpoint.
proc path_keys {arguments} {
    set keys {}
    set throughs 0
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
            if {[string match *through $word] && [incr throughs] > 1} {
                error "top_exceptions: more than one -through cannot be listed"
            }
            lappend keys $word [lindex $arguments [incr index]]
        } elseif {$word eq "-comment"} {
            incr index
        }
    }
    return $keys
}

proc object_group {name} {
    set pin ""
    if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        set name $instance
    }
    regsub {\$_.*$} $name "" name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    set unit (ports)
    if {$pin ne ""} {
        set unit [lindex [split $name .] 0]
        set name [join [lrange [split $name .] 1 end] .]
    }
    list $unit [expr {$pin eq "" ? $name : ($name eq "" ? $pin : "$name/$pin")}]
}

set mode $::env(EXCEPTIONS_MODE)
set listed {}
foreach exception $exceptions {
    set command [dict get $exception command]
    set arguments [dict get $exception args]
    set keys [path_keys $arguments]
    set lifted [expr {$command eq "set_false_path" && "-hold" ni $arguments}]
    if {$lifted} {
        set flags [lmap word $arguments {expr {$word in {-setup -rise -fall} ? $word : [continue]}}]
        unset_path_exceptions {*}$flags {*}$keys
    }
    set ends [find_timing_paths {*}$keys -path_delay max -unconstrained -group_path_count 1000000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint]
    if {$lifted} {
        sdc_set_false_path {*}$arguments
    }

    set endpoints {}
    set startpoints {}
    set worst ""
    foreach end $ends {
        dict set endpoints [get_full_name [$end pin]] 1
        dict set startpoints [get_full_name [$end startpoint]] 1
        if {$command eq "set_max_delay" && [$end is_path_delay]} {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    dict set exception endpoints [dict keys $endpoints]
    dict set exception startpoints [dict keys $startpoints]
    dict set exception worst $worst
    lappend listed $exception
}

# RECORD
# Endpoints that another exception of the same command also reaches are counted in both, as the
# more specific one decides their timing.
set record [open $::env(EXCEPTIONS_OUT) w]
set unmatched {}
set total 0
foreach exception $listed {
    set command [dict get $exception command]
    set endpoints [dict get $exception endpoints]
    set count [llength $endpoints]
    incr total $count
    if {!$count} {
        lappend unmatched [dict get $exception line]
    }

    puts $record "exception [dict get $exception line] $mode"
    puts $record "  command     [dict get $exception text]"
    puts $record "  endpoints   $count"
    puts $record "  startpoints [llength [dict get $exception startpoints]]"
    if {[dict get $exception worst] ne ""} {
        puts $record [format "  worst_slack_ps %.1f" [dict get $exception worst]]
    }
    foreach other $listed {
        if {$other eq $exception || [dict get $other command] ne $command} continue
        set shared [llength [lmap name [dict get $other endpoints] {expr {$name in $endpoints ? $name : [continue]}}]]
        if {$shared} {
            puts $record "  shared      $shared with [dict get $other line]"
        }
    }
    foreach {kind names} [list to $endpoints from [dict get $exception startpoints]] {
        set groups {}
        foreach name $names {
            dict incr groups [object_group $name]
        }
        foreach group [lsort -index 0 [dict keys $groups]] {
            puts $record [format "  %-4s %-18s %-44s %5d" $kind {*}$group [dict get $groups $group]]
        }
    }
    puts $record ""
    puts [format "%-6s %-22s %-20s %5d endpoints" $mode [dict get $exception line] $command $count]
}
puts $record "exceptions [llength $listed]"
puts $record "excepted_endpoints $total"
close $record
puts "$mode: [llength $listed] exceptions, $total excepted endpoints"

if {[llength $unmatched]} {
    puts "top_exceptions: in mode $mode nothing is matched by [join $unmatched {, }]"
    exit 1
}
