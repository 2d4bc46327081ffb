# Spare cells on the routed database of release 1.2 (the ECO's final layout).
# The groups come from the plan (spares/spares.py plan); every start cell stays
# where it is, only the spare and tie nets and the clock leaves that gain a
# spare flop are routed again. Integration notes, section Spare cells.
set corners {slow fast}
source flow/setup.tcl
source flow/chains.tcl

set out $::env(SPARE_LAYOUT_DIR)
file mkdir $out
# reports of the setup procedures go beside this stage's own files
set layout $out
set dbu [$block getDbUnitsPerMicron]
set library [ord::get_db]
source $::env(SPARE_PLAN)

proc plain {name} {
    string map {\\ {}} $name
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# start state
set start_cells [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
puts "spares: start [dict size $start_cells] cells, [dict size $start_pins] nets"

# leaves of core_clk
# The tree is walked from the port through buffers, inverters and clock gates;
# a leaf is a net of it that clocks registers. Gated leaves are marked, so
# that the list can say which spare flop would need moving for a fix.
set clock_cells {^(BUF|INV|CKINV|HB|ICG)}
set leaves [dict create]
set front [list [list [[$block findBTerm core_clk] getNet] 0]]
set seen [dict create]
while {[llength $front]} {
    set front [lassign $front item]
    lassign $item net gated
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(SDFH|DFF)} $master] && $pin eq "CLK"} {
            incr registers
        } elseif {[regexp $clock_cells $master] && $pin in {A CLK}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend front [list [$output getNet] [expr {$gated || [string match ICG* $master]}]]
                }
            }
        }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
                lappend sinks {*}[center $inst]
            }
        }
        dict set leaves [$net getName] [list $gated $sinks]
    }
}
puts "spares: [dict size $leaves] core_clk leaves"

# groups
set spare_cells {}
set spare_flops {}
foreach group $spare_groups {
    lassign $group name kind x y region cells
    set gx [expr {round($x * $dbu)}]
    set gy [expr {round($y * $dbu)}]
    set fence NULL
    if {$region ne ""} {
        set fence [$block findGroup $region]
        if {$fence eq "NULL"} {
            error "group $name: no region group $region"
        }
    }
    set nets [dict create]
    foreach cell $cells {
        lassign $cell cell_name master_name pins
        set master [$library findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $cell_name]
        $inst setOrient R0
        $inst setLocation $gx $gy
        $inst setPlacementStatus PLACED
        if {$fence ne "NULL"} {
            $fence addInst $inst
        }
        dict for {pin net_name} $pins {
            if {![dict exists $nets $net_name]} {
                dict set nets $net_name [odb::dbNet_create $block $net_name]
            }
            [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        if {[string match SDFH* $master_name]} {
            lappend spare_flops $inst
        }
        lappend spare_cells $inst
    }
}
puts "spares: [llength $spare_cells] cells in [llength $spare_groups] groups"

proc lock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]] && ![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_cells [$inst getName]]} {
            $inst setPlacementStatus [dict get $::start_cells [$inst getName]]
        }
    }
}

remove_fillers
global_route -start_incremental
global_connect
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start_places $name]} {
            lappend moved $name
        }
    } elseif {![string match spare_* $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] start cells moved, resized or added outside the plan, such as [lrange $moved 0 4]"
}
set spread 0.0
foreach group $spare_groups {
    lassign $group name kind x y region cells
    foreach cell $cells {
        lassign [center [$block findInst [lindex $cell 0]]] cx cy
        set distance [expr {(abs($cx - $x * $dbu) + abs($cy - $y * $dbu)) / double($dbu)}]
        set spread [expr {max($spread, $distance)}]
    }
}
puts [format "spares: every spare within %.2f um of its group's target" $spread]

# clocks of the spare flops
# Each spare flop, now in its place, joins the core_clk leaf with the register
# nearest it, one spare flop to a leaf, so that the leaf gains the shortest
# wire and its other registers keep their clock arrival.
set leaf_taken [dict create]
set flop_leaf {}
foreach inst $spare_flops {
    lassign [center $inst] fx fy
    set best ""
    dict for {leaf item} $leaves {
        if {[dict exists $leaf_taken $leaf]} continue
        foreach {sx sy} [lindex $item 1] {
            set distance [expr {abs($sx - $fx) + abs($sy - $fy)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $leaf]
            }
        }
    }
    set leaf [lindex $best 1]
    dict set leaf_taken $leaf [$inst getName]
    [$inst findITerm CLK] connect [$block findNet $leaf]
    lappend flop_leaf [list [$inst getName] $leaf [lindex [dict get $leaves $leaf] 0] [expr {[lindex $best 0] / double($dbu)}]]
}
foreach item $flop_leaf {
    lassign $item cell leaf gated distance
    puts [format "spares: %s clocked from %s%s, its nearest register %.1f um away" $cell $leaf \
              [expr {$gated ? " (behind a clock gate)" : ""}] $distance]
}

# routing of the new nets and the leaves that gained a flop
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "spares: [llength $rerouted] nets to route"
global_route -end_incremental -congestion_report_file $out/spares_congestion.rpt
detailed_route -output_drc $out/spares_drc.rpt
set handle [open $out/spares_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    write_db $out/spares_failed.odb
    error "$markers routing markers are left, see $out/spares_drc.rpt"
}

# fill, as the final stage of the release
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
drt::check_drc -output_file $out/final_drc.rpt
set handle [open $out/final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers routing markers, see $out/final_drc.rpt"
}
write_chains $out/chains.tsv

set handle [open $out/spare_cells.txt w]
foreach inst $spare_cells {
    set box [$inst getBBox]
    puts $handle [format "added %s %s %.3f %.3f %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach item $flop_leaf {
    lassign $item cell leaf gated distance
    puts $handle "leaf $cell $leaf [expr {$gated ? {gated} : {free}}]"
}
close $handle

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

extract_for_timing
read_constraints_behind_tree
require_timed_endpoints
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
