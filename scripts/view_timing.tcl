set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_TIMING)
suppress_message STA 9771

# the corner's cells alone, as in the session that wrote its model
foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                         AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                         SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design
read_spef $::env(VIEW_SPEF)

# constraints of the functional mode without port delays, drivers and loads
set sdc [file rootname $output].sdc
set source [open $::env(VIEW_SDC)]
set target [open $sdc w]
foreach line [split [read $source] \n] {
    if {![regexp {^set_(input_delay|output_delay|driving_cell|load) } $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $sdc

# The model times each input against the clock that it reaches, from a delay of
# 0 at the port, and knows no path delay from a port: a reset's release is its
# clocked recovery check there, so the bound on the resets is taken off here too.
unset_path_exceptions -setup -from [all_inputs]
set_clock_uncertainty 0 [all_clocks]

# every arc is read at one point of its tables
set slew 40
set load 2.88
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
set data_inputs [all_inputs -no_clocks]
foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock -add_delay $data_inputs
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# the slack, required and actual time of each path that report_checks -format end lists
proc path_ends {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format end -digits 4 -no_line_splits]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) .*\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> end required actual slack]} {
            lappend found [list $end $required $actual $slack [string match "* (output) *" $line]]
        }
    }
    return $found
}

set rows [list [join {port related check edge value} \t]]
lappend rows "# corner $corner, transition $slew ps at every input, load $load fF at every output"

# setup and hold at the inputs, derates in
foreach port $data_inputs {
    set name [get_name $port]
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set period [get_property $clock period]
        set scope [list -from $clock -to $clock]
        if {![llength [path_ends [list {*}$scope -through $port -path_delay max]]]} {
            continue
        }
        foreach edge {rise fall} {
            foreach {delay check} {max setup min hold} {
                foreach path [path_ends [list {*}$scope -${edge}_through $port -path_delay $delay]] {
                    lassign $path end required actual slack to_port
                    if {$to_port} {
                        set value [list combinational_$delay $actual]
                    } elseif {$check eq "setup"} {
                        set value [list setup [expr {$period - $slack}]]
                    } else {
                        set value [list hold [expr {-$slack}]]
                    }
                    lappend rows [join [list $name $clock_name [lindex $value 0] $edge [format %.3f [lindex $value 1]]] \t]
                }
            }
        }
    }
}

# The model's delays leave the derates to the parent, which applies its own to
# the macro's arcs, so clock to output and the tree are read without them.
unset_timing_derate

# clock to output
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
        foreach {delay check} {max clock_to_output_max min clock_to_output_min} {
            foreach path [path_ends [list -from $clock -${edge}_through [all_outputs] -to $clock -path_delay $delay \
                                         -group_path_count 100000 -endpoint_path_count 1]] {
                lassign $path end required actual slack to_port
                lappend rows [join [list $end $clock_name $check $edge [format %.3f $actual]] \t]
            }
        }
    }
}

# insertion delay, the earliest and latest register clock pin
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clock $clock -digits 4]
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> early late]} {
            lappend rows [join [list $clock_name $clock_name tree_min $edge [format %.3f $early]] \t]
            lappend rows [join [list $clock_name $clock_name tree_max $edge [format %.3f $late]] \t]
            set edge ""
        }
    }
}

set handle [open $output w]
puts $handle [join $rows \n]
close $handle
puts "view timing: [expr {[llength $rows] - 2}] arcs at $corner in $output"
