# SETTINGS FROM MAKE
set design $::env(SYNTH_DESIGN)
set out_dir $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir

# LIBRARIES
# Standard cells first, since the first library sets the time unit (ps); the SRAM view is in ns.
set_thread_count $::env(SYNTH_THREADS)
foreach vt {L SL} {
    foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                   OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                   SEQ_${vt}VT_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# CELLS
# Flops are DFFHQN only, the cells with a scan twin (SDFH); latches, falling-edge and Q-output flops
# have none. Sequential cells and clock gates stay LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
              DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
# Only the top's synchronizers may take the flop with an asynchronous clear, which has no scan twin
if {$::env(SYNTH_ASYNC_FLOPS) eq "0"} {
    set_dont_use DFFASRHQN*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
read_rtl -top $design -ignore_assertions {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_layout_estimate -figures [list leak_price $::env(SYNTH_SLVT_PRICE)]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
# SYNTH_GOAL, where make sets it, names the build's goal instead of the tool's default
set goal_option {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} {
    set goal_option [list -goal $::env(SYNTH_GOAL)]
}
synthesize -effort high {*}$goal_option -stages $out_dir/stages
write_netlist $out_dir/$design.v
write_register_record $out_dir/$design.registers.tsv
write_reference -findings $out_dir/reference.found $out_dir/reference.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
