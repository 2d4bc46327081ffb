source flow/setup.tcl
require_timed_endpoints

# SLVT waits for repair
set_dont_use $repair_only_cells

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_design_area
save_stage place
