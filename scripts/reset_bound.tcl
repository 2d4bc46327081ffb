# delay from each reset pin to its synchronizers in the routed netlist, against the bound of the SDC
set platform $::env(PLATFORM_DIR)
set corner $::env(RESET_CORNER)
foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(RESET_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(RESET_SPEF)
set clock_tree_built 1
read_sdc $::env(RESET_SDC)
foreach port {core_rst_n reg_rst_n} {
    report_checks -path_delay max -from [get_ports $port] -format full -digits 1 -group_path_count 1
}
