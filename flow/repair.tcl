source flow/setup.tcl
estimate_parasitics -placement

# scan_en is held by case analysis in this mode and still needs its buffer tree
repair_design -case_ports
# Threshold voltages stay as synthesis mapped them here. With swaps allowed, the
# repair moved about 10,000 cells to SLVT and ended with less slack, so SLVT is
# kept for the repairs behind the clock tree.
repair_timing -setup -skip_vt_swap
detailed_placement
check_placement -verbose
require_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# threshold voltage mix of the standard cells
set flavors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr flavors $flavor
}
set counted [tcl::mathop::+ {*}[dict values $flavors]]
dict for {flavor count} $flavors {
    puts [format "threshold voltage %s: %d cells, %.1f%%" $flavor $count [expr {100.0 * $count / $counted}]]
}

save_stage repair

# congestion of the placed design, not kept in the database
global_route -allow_congestion -verbose -congestion_report_file $layout/congestion.rpt
