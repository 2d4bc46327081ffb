source flow/setup.tcl
source flow/chains.tcl
set dbu [$block getDbUnitsPerMicron]
set library [ord::get_db]

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port that reaches a register through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# position along a Hilbert curve over a grid of 2^order cells a side
proc hilbert {x y order} {
    set side [expr {1 << $order}]
    set distance 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr distance [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $distance
}

# registers by clock domain, in Hilbert order
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
set order 10
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [center $inst] x y
    set cell_x [expr {int(double($x - [$die xMin]) / $span * ((1 << $order) - 1))}]
    set cell_y [expr {int(double($y - [$die yMin]) / $span * ((1 << $order) - 1))}]
    dict lappend domains $clock [list [hilbert $cell_x $cell_y $order] $inst]
}
if {[lsort [dict keys $domains]] ne {core_clk reg_clk}} {
    error "scan flops on clocks [dict keys $domains], expected core_clk and reg_clk"
}
dict for {clock members} $domains {
    dict set domains $clock [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
    puts "stitch: [llength [dict get $domains $clock]] scan flops on $clock"
}

# The core_clk curve is cut into equal runs for chains 0 to 38, and chain 39
# holds the reg_clk registers.
set core [dict get $domains core_clk]
set core_chains $register_chain
set runs {}
for {set run 0} {$run < $core_chains} {incr run} {
    set first [expr {$run * [llength $core] / $core_chains}]
    set last [expr {($run + 1) * [llength $core] / $core_chains - 1}]
    lappend runs [lrange $core $first $last]
}

# The scan pins climb the west edge with the chain number, so runs are numbered
# from south to north by their middle.
set ranked [lmap run $runs {
    set sum 0
    foreach inst $run {
        incr sum [lindex [center $inst] 1]
    }
    list [expr {double($sum) / [llength $run]}] $run
}]
set chains [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
lappend chains [dict get $domains reg_clk]
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains made, $scan_chains expected"
}

# stitching
# The scan input gets a buffer beside its pin. Synthesis drives each scan output
# from a tied-off buffer: that buffer moves beside the last register and takes
# its QN instead.
set buffer_master [$library findMaster $port_buffer_cell]
set tie_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[llength $members] > $max_chain_length} {
        error "chain $chain would hold [llength $members] flops"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set head [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$head findITerm A] connect $port_net
    set net [odb::dbNet_create $block scan_chain_${chain}_head]
    [$head findITerm Y] connect $net
    set pin [$scan_in getBBox]
    $head setLocation [expr {[$pin xMax] + round(2.0 * $dbu)}] [$pin yMin]
    $head setPlacementStatus PLACED

    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail [[driver [$scan_out getNet]] getInst]
    if {![string match BUF* [[$tail getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [[$tail getMaster] getName], not by a buffer"
    }
    set tie_net [[$tail findITerm A] getNet]
    set tie [[driver $tie_net] getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
        error "scan_out\[$chain\] is not tied low"
    }
    dict set tie_nets [$tie_net getName] $tie_net
    [$tail findITerm A] disconnect
    [$tail findITerm A] connect $net
    lassign [center [lindex $members end]] x y
    $tail setLocation $x $y
}

# tie cells left without loads
dict for {name tie_net} $tie_nets {
    set loads [lmap iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {![llength $loads] && ![llength [$tie_net getBTerms]]} {
        set tie [[driver $tie_net] getInst]
        puts "stitch: [$tie getName] ([[$tie getMaster] getName]) removed"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
}

write_chains $layout/chains.tsv
set lengths [lmap chain $chains { llength $chain }]
puts "stitch: $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

global_connect
save_stage stitch
