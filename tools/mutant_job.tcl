set libraries [lassign $argv job_dir design reference netlist_dir constants reset_cycles threads wall]

# A design given as REFERENCE_TOP,NETLIST_TOP compares two wrappers of one unit
lassign [split $design ,] design netlist_design
if {$netlist_design eq ""} {
    set netlist_design $design
}

# INPUTS
# eqcheck refuses inputs in its working folder and paths through links, so the inputs are copied one
# folder below the job, which lies in the real build folder.
file mkdir $job_dir
set job_dir [exec realpath $job_dir]
file delete -force $job_dir/in
file mkdir $job_dir/in
file copy $reference $job_dir/in/reference.v
file copy $reference.boxes $job_dir/in/reference.v.boxes
file copy $netlist_dir/netlist.v $job_dir/in/netlist.v
file copy $netlist_dir/stages $job_dir/in/stages

# HELD INPUTS
# Each one must be a port of the unit, so that a renamed port fails here rather than going unheld
set file [open $reference]
set text [read $file]
close $file
set held {}
foreach port $constants {
    if {![regexp -line "^\\s*input\\s+(\\\[\[0-9:\]+\\\]\\s+)?$port;" $text]} {
        error "mutant_job: $design has no input $port"
    }
    lappend held "$port: 0"
}

# JOB
# Registers are free and both sides start from the same reset, since a mutant may hold other values
# in its registers than the netlist does. An x of either RTL must not decide an output (golden_x free).
set job [open $job_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$netlist_design'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: reset"
puts $job "registers: free"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: $reset_cycles"
if {[llength $held] > 0} {
    puts $job "constants: {[join $held {, }]}"
}
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "trace_vcd: 'difference.vcd'"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
close $job
puts "wrote $job_dir/job.yaml"
