# worst paths by group, from a sign-off run's database and parasitics
set platform $::env(PLATFORM_DIR)
set run $::env(PATHS_RUN)
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set report $::env(PATHS_REPORT)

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
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set clock_tree_built 1
read_sdc constraints/$mode.sdc

set rams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set ram_outputs [get_pins -of_objects $rams -filter "direction == output"]
set ram_inputs [get_pins -of_objects $rams -filter "direction == input"]
set match_inputs [get_ports {match_tdata[*] match_tvalid match_tlast}]
set result_outputs [get_ports {result_tdata[*] result_tvalid result_tlast}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

# one path a group; the labels are read by the excerpt script
set groups [list \
    worst "" \
    from_sram [list -from $ram_outputs] \
    to_sram [list -to $ram_inputs] \
    from_match_stream [list -from $match_inputs] \
    to_match_tready [list -to [get_ports match_tready]] \
    from_result_tready [list -from [get_ports result_tready]] \
    to_result_stream [list -to $result_outputs] \
    from_register_port [list -from $register_inputs] \
    to_register_port [list -to $register_outputs]]

close [open $report w]
foreach side {max min} {
    foreach {label selection} $groups {
        set out [open $report a]
        puts $out "GROUP $mode $corner $side $label"
        close $out
        report_checks -path_delay $side {*}$selection -format full_clock_expanded \
            -fields {input_pins fanout} -digits 4 -group_path_count 1 -endpoint_path_count 1 >> $report
    }
}
