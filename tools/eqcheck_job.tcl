# Writes an equivalence job of a gate netlist against the RTL's reference.
# Usage: tclsh eqcheck_job.tcl JOB_DIR DESIGN REFERENCE_DIR STAGES_DIR NETLIST REMOVED_PORTS LIBRARY...
# The checker refuses inputs in its working folder and paths through links, so the inputs are copied
# one folder below the job, which lies in the real build folder.

set libraries [lassign $argv job_dir design reference_dir stages_dir netlist removed_ports]
file mkdir $job_dir
set job_dir [exec realpath $job_dir]
file delete -force $job_dir/in
file mkdir $job_dir/in
foreach name {reference.v reference.v.boxes} {
    file copy $reference_dir/$name $job_dir/in/$name
}
file copy $stages_dir $job_dir/in/stages

# NETLIST COPY
# Ports that the reference leaves out (the scan outputs, which the chains drive once stitched) become
# plain wires, and physical cells without a function (taps, fill) are dropped.
set file [open $netlist]
set text [read $file]
close $file
if {![regexp -indices "module\\s+$design\\s*\\((\[^;\]*)\\);" $text -> header]} {
    error "eqcheck_job: no module $design in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ,] {string trim $port}]
foreach port $removed_ports {
    if {[lsearch -exact $ports $port] < 0} {
        error "eqcheck_job: $netlist has no port $port"
    }
    set ports [lsearch -all -inline -not -exact $ports $port]
}
set text [string replace $text {*}$header [join $ports ",\n    "]]
foreach port $removed_ports {
    regsub -line "^(\\s*)output(\\s.*\\s|\\s+)$port;" $text "\\1wire\\2$port;" text
}
regsub -all -line {^\s*(TAPCELL|FILLER|DECAP)\S*\s+\S+\s*\(\);\s*$} $text {} text
set file [open $job_dir/in/$design.v w]
puts -nonewline $file $text
close $file

# The findings of the reference decide whether an x of the RTL may take any value
set findings [open $reference_dir/reference.found]
set golden_x free
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/$design.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
# A netlist whose register takes a spare flop under another name can only be related to the RTL from
# a reset: EQUIVALENCE_RESET names the active-low reset, held for one clock tick
if {[info exists ::env(EQUIVALENCE_RESET)] && $::env(EQUIVALENCE_RESET) ne ""} {
    puts $job "reset: {$::env(EQUIVALENCE_RESET): 0}"
    puts $job "reset_cycles: 1"
}
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
close $job
puts "wrote $job_dir/job.yaml"
