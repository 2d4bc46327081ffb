set corners {slow fast}
source flow/setup.tcl

# global route
# The stage fails on overflow, so that detailed routing starts only from a route
# that fits.
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $layout/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
read_constraints_behind_tree
report_timing_summary

# repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $layout/groute_congestion.rpt

estimate_parasitics -global_routing
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
require_supplies
save_stage groute
