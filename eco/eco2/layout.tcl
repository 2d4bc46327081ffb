# ECO 2 on release 1.3's routed database: the spare pins of the change plan
# are rewired and their tie pins cut, with no placement step. The changed nets
# lose their wires here and are routed in a scratch session of their own, with
# every other net held (eco/eco2/hold.py); integration notes, section Metal-only
# ECO 2.
set corners {slow fast}
source flow/setup.tcl
source flow/chains.tcl

set out $::env(ECO2_LAYOUT_DIR)
file mkdir $out
set layout $out
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ {}} $name
}

proc pin_net {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "-" : [plain [$net getName]]}
}

proc find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    return $inst
}

# change plan
set changes {}
set handle [open $::env(ECO2_CHANGES)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match "cell\t*" $line]} continue
    lappend changes [split $line \t]
}
close $handle
puts "eco2: [llength $changes] pin changes"

# start state
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets [llength [$block getNets]]

# every start connection must be the plan's
set mismatches 0
foreach change $changes {
    lassign $change cell pin start wanted
    set iterm [[find_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $cell/$pin"
    }
    if {[pin_net $iterm] ne $start} {
        puts "eco2: $cell/$pin is on [pin_net $iterm], the plan says $start"
        incr mismatches
    }
}
if {$mismatches} {
    error "$mismatches start connections differ from the plan"
}

# estimate before routing
# Placement estimates for every net, on the start database and again on the
# patched one, so that the difference shows what the new loads and nets cost.
proc driver_pins {names} {
    set pins {}
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [string match spare_*_tie_* $name]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $pins
}

# the outputs of the plan's cells, whose paths end at the changed registers
proc cell_outputs {changes} {
    set pins {}
    foreach change $changes {
        set inst [find_cell [lindex $change 0]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [plain [$inst getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    lsort -unique $pins
}

proc report_change_paths {tag pins} {
    foreach corner $::corners {
        set kind [expr {$corner eq "fast" ? "min" : "max"}]
        foreach pin $pins {
            puts "eco2 $tag $corner $kind through $pin"
            report_checks -path_delay $kind -scenes $corner -through [get_pins $pin] -format end -group_path_count 1
        }
    }
}

set change_nets {}
foreach change $changes {
    lassign $change cell pin start wanted
    lappend change_nets $start $wanted
}
set change_nets [lsort -unique $change_nets]
estimate_parasitics -placement
read_constraints_behind_tree
report_change_paths start [lsort -unique [concat [driver_pins $change_nets] [cell_outputs $changes]]]

# rewiring
set changed [dict create]
foreach change $changes {
    lassign $change cell pin start wanted
    set iterm [[find_cell $cell] findITerm $pin]
    if {$start ne "-"} {
        dict set changed $start 1
        $iterm disconnect
    }
    if {$wanted ne "-"} {
        set net [$block findNet $wanted]
        if {$net eq "NULL"} {
            if {![string match eco2_* $wanted]} {
                error "no net $wanted"
            }
            set net [odb::dbNet_create $block $wanted]
            $net setSigType SIGNAL
        }
        $iterm connect $net
        dict set changed $wanted 1
    }
}

# no pin of a start cell is left open by the change
foreach change $changes {
    lassign $change cell pin start wanted
    set iterm [[find_cell $cell] findITerm $pin]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        error "$cell/$pin is left open"
    }
}

# the changed nets lose their wires; nothing else changes
set routed {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "eco2: net $name keeps one pin and is left without wires"
        continue
    }
    lappend routed $name
}
set handle [open $out/changed_nets.txt w]
puts $handle [join $routed \n]
close $handle
puts "eco2: [llength $routed] changed nets"

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_places $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
        incr moved
    }
}
if {$moved || [llength [$block getInsts]] != [dict size $start_places]} {
    error "$moved cells moved or resized"
}

write_db $out/patched.odb
write_def $out/patched.def

estimate_parasitics -placement
report_change_paths patched [lsort -unique [concat [driver_pins $change_nets] [cell_outputs $changes]]]
report_worst_slack -max
report_worst_slack -min
