# failing endpoints of a placed stage, and the result_tready paths at both corners
set corners {slow fast}
source flow/setup.tcl
set report $::env(GROUPS_REPORT)
set threshold $::env(GROUPS_SLACK)

estimate_parasitics -placement
if {$::env(LAYOUT_FROM) in {cts groute route eco final}} {
    read_constraints_behind_tree
}

report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max $threshold \
    -format full -digits 1 > $report.paths

# result_tready: setup at the slow corner, hold at the fast one
set tready [open $report.tready w]
close $tready
foreach {corner side} {slow max fast min} {
    report_checks -path_delay $side -scenes $corner -from [get_ports result_tready] -format full -digits 1 \
        -group_path_count 1 >> $report.tready
}
report_worst_slack -max
report_worst_slack -min
