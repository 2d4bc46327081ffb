set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# slow corner, RVT and LVT; SLVT is left for repair in layout
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 is the only flop with a Q output and has no scan twin, so every
# register maps to DFFHQN and is swapped for SDFH after the floorplan.
# Falling-edge flops, latches and scan flops are never inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*}

set handle [open $::env(SYNTH_FILES)]
set sources [split [string trim [read $handle]] \n]
close $handle
set options [list -top $top -unit_per_file]
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach folder $::env(SYNTH_INCLUDES) {
    lappend options -include $folder
}

# The counting run keeps every unit as a module, with logic still optimized across
# their borders, so its cells can be counted by unit. The flat run is the one laid out.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)} {
    set_keep_hierarchy -all -min_size 0 -across
}
read_rtl {*}$options {*}$sources

# registers stay as written and store their own polarity, for the register checks and the equivalence proof
set_reset_inputs {core_rst_n reg_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/checks.rpt
report_cell_usage -flat > $out/cells.rpt
write_register_record -flat $out/registers.tsv
