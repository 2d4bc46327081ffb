set corners {slow fast}
source flow/setup.tcl
source flow/chains.tcl

set layout $::env(ECO_LAYOUT_DIR)
file mkdir $layout
set dbu [$block getDbUnitsPerMicron]
set library [ord::get_db]

source $::env(ECO_PLAN)

proc plain {name} {
    string map {\\ {}} $name
}

proc register_key {name} {
    lindex [split [plain $name] "\$"] 0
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
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
set sequential [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(SDFH|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} {
        dict set sequential [register_key [$inst getName]] $inst
    }
}
puts "eco: start [dict size $start_cells] cells, [dict size $start_pins] nets"

remove_fillers
global_route -start_incremental

# new registers
# Each takes the scan twin of the mapped flop, as the scan step gave every
# other register, and keeps its name from the reference netlist.
set scan_enable [$block findNet scan_en]
set new_registers {}
foreach register [dict get $plan new_registers] {
    set master [dict get $register master]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        error "new register [dict get $register name] maps to $master, which has no scan twin"
    }
    set name [string map {[ \\[ ] \\]} [dict get $register name]]
    set inst [odb::dbInst_create $block [$library findMaster SDFH${size}_ASAP7_75t_$vt] $name]
    dict set sequential [register_key [dict get $register name]] $inst
    lappend new_registers $inst
}

# nets of the plan
# A boundary is a register, memory or clock gate output, or an input port. An
# input port that meets a port buffer is taken behind it.
set net_count 0
proc new_net {} {
    global block net_count
    incr net_count
    odb::dbNet_create $block eco1_net_$net_count
}

proc boundary_net {source} {
    global block sequential
    if {[regexp {^net:(.*)$} $source -> name]} {
        foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                return $net
            }
        }
        error "boundary $source: no such net in the database"
    }
    if {[regexp {^port:(.*)$} $source -> port]} {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *_port_buffer [$inst getName]]} {
                return [[$inst findITerm Y] getNet]
            }
        }
        return $net
    }
    if {![regexp {^cell:(.*)/([^/]+)$} $source -> key pin]} {
        error "boundary $source can't be resolved"
    }
    if {![dict exists $sequential $key]} {
        error "boundary $source: no register $key in the database"
    }
    set iterm [[dict get $sequential $key] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "boundary $source: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net]
        $iterm connect $net
    }
    return $net
}

set nets [dict create]
dict for {name source} [dict get $plan boundaries] {
    if {[string match port:core_clk $source]} continue
    dict set nets $name [boundary_net $source]
}
proc plan_net {name} {
    global nets
    if {![dict exists $nets $name]} {
        dict set nets $name [new_net]
    }
    dict get $nets $name
}

# cones
set gate_count 0
set new_gates {}
foreach gate [dict get $plan gates] {
    set inst [odb::dbInst_create $block [$library findMaster [dict get $gate master]] eco1_cell_[incr gate_count]]
    dict for {pin name} [dict get $gate pins] {
        [$inst findITerm $pin] connect [plan_net $name]
    }
    lappend new_gates $inst
}
foreach inst $new_registers register [dict get $plan new_registers] {
    set pins [dict get $register pins]
    [$inst findITerm D] connect [plan_net [dict get $pins D]]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [plan_net [dict get $pins QN]]
    }
    [$inst findITerm SE] connect $scan_enable
}

# changed registers take their new cones, and gates left without a load go
set old_nets {}
foreach change [dict get $plan changed] {
    if {![regexp {^(.*)/([^/]+)$} [dict get $change endpoint] -> key pin] || ![dict exists $sequential $key]} {
        error "changed endpoint [dict get $change endpoint] is not a register of the database"
    }
    set iterm [[dict get $sequential $key] findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [plan_net [dict get $change net]]
}
set removed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver ne "NULL" && ![regexp {^(SDFH|DFF|ICG|fakeram)} [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal]} {
                lappend old_nets [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_registers] registers and $gate_count gates added, [llength $removed] gates removed"

# places
# Each new cell starts at the mean of the cells that it meets, and detailed
# placement moves it to free sites while every start cell stays locked.
set new_cells [concat $new_gates $new_registers]
set position [dict create]
foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $start_cells [$neighbour getName]]} {
                lassign [center $neighbour] x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    if {$count} {
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
set known [dict values $position]
set mean_x [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 0}]] / [llength $known]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap p $known {lindex $p 1}]] / [llength $known]}]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        dict set position [$inst getName] [list $mean_x $mean_y]
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
        lassign [dict get $position [$inst getName]] sum_x sum_y
        set count 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $scan_enable} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$name eq [$inst getName]} continue
                if {[dict exists $position $name]} {
                    lassign [dict get $position $name] x y
                } else {
                    lassign [center [$other getInst]] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
# clocks
# A new register takes the leaf net of the nearest register that the reference
# netlist clocks from the same net, so the result buffer's registers stay
# behind its clock gate. A leaf takes at most two new registers, and each
# register goes beside its leaf's buffer, so that the leaf keeps the insertion
# delay and slew of its siblings.
set leaf_load [dict create]
foreach inst $new_registers register [dict get $plan new_registers] {
    lassign [dict get $position [$inst getName]] x y
    set best ""
    foreach peer [dict get $register clock_peers] {
        if {![dict exists $sequential $peer]} continue
        set other [dict get $sequential $peer]
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= 2} continue
        lassign [center $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    if {$best eq ""} {
        error "no clock peer of [$inst getName] in the database"
    }
    set peer [lindex $best 1]
    set net [[$peer findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict incr leaf_load [$net getName]
    set buffer [$net getFirstOutput]
    if {$buffer ne "NULL"} {
        dict set position [$inst getName] [center [$buffer getInst]]
    }
    puts "eco: [$inst getName] clocked with [$peer getName] from [$net getName]"
}
foreach inst $new_gates {
    lassign [dict get $position [$inst getName]] sum_x sum_y
    set count 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set name [[$other getInst] getName]
            if {$name eq [$inst getName]} continue
            if {[dict exists $position $name]} {
                lassign [dict get $position $name] x y
            } else {
                lassign [center [$other getInst]] x y
            }
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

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
global_connect
lock_start_cells
detailed_placement
unlock_start_cells

# scan
# A new register joins the core_clk chain of the nearest start register and
# is shifted in just ahead of it. The reg_clk chain is never chosen.
set chain_of [dict create]
set handle [open $::env(ECO_START_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain position name inverted
    if {$chain == $scan_chains - 1 || ![dict exists $sequential [register_key $name]]} continue
    dict set chain_of [register_key $name] $chain
}
close $handle
set joined [dict create]
foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    dict for {key chain} $chain_of {
        set other [dict get $sequential $key]
        lassign [center $other] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other]
        }
    }
    dict lappend joined [[lindex $best 1] getName] $inst
}
dict for {name members} $joined {
    set anchor [$block findInst $name]
    set input [$anchor findITerm SI]
    set net [$input getNet]
    $input disconnect
    foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }
    $input connect $net
    puts "eco: chain [dict get $chain_of [register_key $name]] takes [llength $members] registers ahead of $name"
}

# repair
# Only new cells and the nets whose pins changed may be resized or buffered.
read_constraints_behind_tree
estimate_parasitics -placement
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend touched $name
    } elseif {[$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts "eco: [llength $touched] nets touched before repair"
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin

# The repair legalizes its own cells and may shift a start cell by a site to
# make room. Every start cell goes back to its place, and the new cells are
# legalized again around them.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr restored
    }
}
puts "eco: $restored start cells put back after the repair"
global_connect
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "[llength $moved] start cells moved, such as [lrange $moved 0 4]"
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# routing of the changed nets
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        lappend rerouted $name
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $layout/eco_congestion.rpt
detailed_route -output_drc $layout/eco_drc.rpt
set handle [open $layout/eco_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    write_db $layout/eco_failed.odb
    error "$markers routing markers are left, see $layout/eco_drc.rpt"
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
drt::check_drc -output_file $layout/final_drc.rpt
set handle [open $layout/final_drc.rpt]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
if {$markers} {
    error "$markers routing markers, see $layout/final_drc.rpt"
}
write_chains $layout/chains.tsv
set new_names [lmap inst $new_registers {plain [$inst getName]}]
set chained 0
set handle [open $layout/chains.tsv]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
    lassign [split $line \t] chain position name
    if {$name ni $new_names} continue
    if {$chain == $scan_chains - 1} {
        error "new register $name is on the reg_clk chain"
    }
    incr chained
}
close $handle
if {$chained != [llength $new_names]} {
    error "$chained of [llength $new_names] new registers are on a chain"
}

set handle [open $layout/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && ![string match FILLER* [$inst getName]]} {
        set box [$inst getBBox]
        puts $handle [format "added %s %s %.3f %.3f %.3f %.3f" [plain [$inst getName]] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
foreach name $removed {
    puts $handle "removed [plain $name]"
}
close $handle

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v

extract_for_timing
read_constraints_behind_tree
report_timing_summary
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
