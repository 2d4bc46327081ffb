source flow/setup.tcl
set dbu [$block getDbUnitsPerMicron]

# port buffers
# A data port that meets logic gets a buffer beside its pin, so that its load
# and drive stay those of one cell. Ports that meet only buffers or registers
# stay as they are, and clock ports get their buffers from the tree.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk reg_clk}} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    # The port keeps its own net, so the netlist's port and wire stay one signal,
    # and the logic behind it moves to a net of its own.
    set name [string trim [regsub -all {\W+} [$bterm getName] _] _]
    set buffer [odb::dbInst_create $block $port_buffer ${name}_port_buffer]
    set inside [odb::dbNet_create $block ${name}_core]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
    } else {
        [$buffer findITerm A] connect $inside
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation [expr {max([$pin xMin], round($core_margin * $dbu))}] [expr {max([$pin yMin], round($core_margin * $dbu))}]
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "repair: $buffered ports buffered"
global_connect
detailed_placement

estimate_parasitics -placement

repair_design_and_case_ports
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
