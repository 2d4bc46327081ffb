# Last stage of ECO 2: the assembled layout is checked whole and written with
# its chains, netlist and a timing summary. No cell is placed or resized.
set corners {slow fast}
source flow/setup.tcl
source flow/chains.tcl

check_placement -verbose
require_supplies
drt::check_drc -output_file $layout/final_drc.rpt
set handle [open $layout/final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers routing markers, see $layout/final_drc.rpt"
}
write_chains $layout/chains.tsv

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v

extract_for_timing
read_constraints_behind_tree
require_timed_endpoints
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
