# layout settings of version 4's parts, read after flow/settings.tcl

# reset inputs
# The port buffers pass over ports that meet only buffers and registers, and the
# repair then split a reset input's loads so that the pin met two synchronizer
# flops and a buffer, which sign-off refuses. Each reset input gets a buffer of
# its own ahead of that repair.
set reset_ports {core_rst_n reg_rst_n}

proc buffer_reset_ports {} {
    set dbu [$::block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::port_buffer_cell]
    foreach port $::reset_ports {
        set bterm [$::block findBTerm $port]
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set buffer [odb::dbInst_create $::block $master ${port}_port_buffer]
        set inside [odb::dbNet_create $::block ${port}_core]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inside
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inside
        set pin [$bterm getBBox]
        $buffer setLocation [expr {max([$pin xMin], round($::core_margin * $dbu))}] \
            [expr {max([$pin yMin], round($::core_margin * $dbu))}]
        $buffer setPlacementStatus PLACED
        puts "repair: $port buffered"
    }
    global_connect
}

if {[info commands repair_design_release] eq ""} {
    rename repair_design_and_case_ports repair_design_release
    proc repair_design_and_case_ports {} {
        buffer_reset_ports
        repair_design_release
    }
}

# repair cells
# The final stage traces each scan chain through BUF, HB and INV cells alone.
# Timing repair put a CKINVDC inverter between the last register of a chain and
# its scan output, and the trace stopped there, so repair goes without them.
lappend dont_use_cells CKINVDC*
