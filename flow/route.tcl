set corners {slow fast}
source flow/setup.tcl

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $layout/route_congestion.rpt

# detailed route
# The stage fails on markers that the route leaves, and make's time limit stops
# a route that does not converge.
detailed_route -output_drc $layout/route_drc.rpt
set handle [open $layout/route_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
require_supplies
save_stage route
if {$markers} {
    error "$markers routing markers are left, see $layout/route_drc.rpt"
}

# The database is written before extraction, which drops the router's patches.
extract_for_timing
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
