set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# one corner a session
# With two corners loaded, the timing model of each gets the slow clock to
# output times. The geometry views take the slow corner.
set tag [expr {$step eq "abstract" ? "SS" : $step}]
foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                         AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(LAYOUT_DIR)/final.odb
set clock_tree_built 1

# abstract, constraints and parasitics
if {$step eq "abstract"} {
    read_sdc constraints/func.sdc
    write_sdc -no_timestamp $views/$design.sdc
    write_abstract_lef $views/$design.lef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef
    exit
}

# timing model
# The model is timed without the input driving cells, which write_timing_model
# would count into every arc from an input port.
read_sdc $views/timing_model.sdc
read_spef $views/$design.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$tag $views/${design}_$tag.lib
