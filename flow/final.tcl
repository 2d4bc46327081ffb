set corners {slow fast}
source flow/setup.tcl

# fill
# Every threshold voltage has its own implant, so each gets fillers and decaps
# of its own flavor.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
require_supplies

# checks of the routed database
drt::check_drc -output_file $layout/final_drc.rpt
set handle [open $layout/final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers routing markers, see $layout/final_drc.rpt"
}
source flow/chains.tcl
write_chains $layout/chains.tsv

# final views, written before extraction
write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v

extract_for_timing
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
