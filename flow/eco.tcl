set corners {slow fast}
source flow/setup.tcl

# timing on the extracted routes
extract_for_timing
read_constraints_behind_tree
report_timing_summary

# repairs on the routed database
repair_routed
check_placement -verbose
require_supplies
save_stage eco

extract_for_timing
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
