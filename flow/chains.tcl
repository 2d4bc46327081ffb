# scan inputs and outputs behind a net, through buffers and inverters, each with
# the number of inversions on the way
proc chain_successors {net} {
    set found {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend frontier [list $output [expr {$inversions + [string match INV* $master]}]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $bterm $inversions]
            }
        }
    }
    return $found
}

# Traces every chain from its scan input to its scan output and writes one row a
# stage. SDFH has only QN, so each register inverts what it passes on. The column
# inverted tells whether a register holds the complement of the bit shifted in at
# scan_in, and the last row of a chain does the same for scan_out. Names are
# those of the netlist, without the database's escapes.
proc write_chains {file} {
    set rows [list [join {chain position register inverted} \t]]
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
        set inverted 0
        set position 0
        while 1 {
            set next [chain_successors $net]
            if {[llength $next] != 1} {
                error "chain $chain has [llength $next] successors after stage $position"
            }
            lassign [lindex $next 0] object inversions
            set inverted [expr {($inverted + $inversions) % 2}]
            set name [string map {\\ {}} [$object getName]]
            lappend rows [join [list $chain $position $name $inverted] \t]
            if {[string match scan_out* [$object getName]]} {
                if {[$object getName] ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at [$object getName]"
                }
                break
            }
            if {[incr position] > $::max_chain_length} {
                error "chain $chain holds more than $::max_chain_length registers"
            }
            set inverted [expr {!$inverted}]
            set net [[$object findITerm QN] getNet]
        }
    }
    set handle [open $file w]
    puts $handle [join $rows \n]
    close $handle
}
