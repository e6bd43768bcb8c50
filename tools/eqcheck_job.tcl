# Writes an equivalence job of a synthesized netlist against the RTL's reference.
# Usage: tclsh eqcheck_job.tcl JOB_DIR DESIGN SYNTH_DIR LIBRARY...
# The checker refuses inputs in its working folder and paths through links, so the inputs are copied
# one folder below the job, which lies in the real build folder.

set libraries [lassign $argv job_dir design synth_dir]
file mkdir $job_dir
set job_dir [exec realpath $job_dir]
file delete -force $job_dir/in
file mkdir $job_dir/in
foreach name [list reference.v reference.v.boxes $design.v] {
    file copy $synth_dir/$name $job_dir/in/$name
}
file copy $synth_dir/stages $job_dir/in/stages

# The findings of the reference decide whether an x of the RTL may take any value
set findings [open $synth_dir/reference.found]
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
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
close $job
puts "wrote $job_dir/job.yaml"
