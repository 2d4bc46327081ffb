set corners {slow fast}
source flow/setup.tcl

proc center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# memory clock buffers
# The tree builder gives macros a tree of their own, which clocks them far from
# the registers around them. Each memory clock pin is put behind a buffer of its
# own beside the pin, so the tree counts the memory as a branch behind that
# buffer and balances it against the registers.
set dbu [$block getDbUnitsPerMicron]
set memory_buffer [[ord::get_db] findMaster $memory_clock_buffer]
foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} continue
    set pin [$memory findITerm clk]
    set root [$pin getNet]
    set label [string trim [regsub -all {\W+} [$memory getName] _] _]
    set buffer [odb::dbInst_create $block $memory_buffer ${label}_clock_buffer]
    set net [odb::dbNet_create $block ${label}_clock]
    $net setSigType CLOCK
    $pin disconnect
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [center $pin] x y
    set box [$memory getBBox]
    set gap [expr {round(2.0 * $macro_halo * $dbu)}]
    if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $gap - [$memory_buffer getWidth]}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$y - [$memory_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

set_wire_rc -clock -layer $clock_wire_layer
build_clock_trees

estimate_parasitics -placement
read_constraints_behind_tree
report_timing_summary

repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
require_supplies

estimate_parasitics -placement
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage cts
