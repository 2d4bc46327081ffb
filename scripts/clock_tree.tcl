set platform $::env(PLATFORM_DIR)
set macros $::env(MACROS)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set skew_share [expr {[info exists ::env(CLOCK_SKEW_SHARE)] ? $::env(CLOCK_SKEW_SHARE) : 0.1}]
set report $::env(CLOCK_REPORT)
# a part that must match another's tree also bounds core_clk's skew at the slow corner
set skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]
set corners {SS TT FF}
suppress_message STA 1212

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
define_corners {*}$corners
foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach library [list INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                             AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                             SEQ_${vt}_${corner}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$library
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_def $::env(CLOCK_DEF)

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $report].spef
file delete -force $spef
write_spef $spef
if {![file exists $spef]} {
    puts "FAIL  $::env(CLOCK_DEF) holds no routed wires to extract"
    exit 1
}
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

# latency of a pin's rising edge, midway between its early and late arrival, at
# the register clock pins and, apart from them, at the memories
proc latency {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

set failures {}
set spare_rows {}
set rows [list [join {corner clock registers least_ps mean_ps most_ps skew_ps memories_least_ps memories_most_ps} \t]]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    # Spare flops (release 1.3) drive nothing until a metal-only change uses
    # them, so their clock pins get rows of their own and stay out of the
    # clock's skew; their load on the leaves counts in every other register.
    # A used spare, whose SE is off its tie net, counts as a register.
    set pins {}
    set spare_pins {}
    set used_spares 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set register [get_full_name [get_cells -of_objects $pin]]
        set enable [get_nets -quiet -of_objects [get_pins -quiet $register/SE]]
        if {[string match spare_* $register] && [string match spare_*_tie_* [get_full_name $enable]]} {
            lappend spare_pins $pin
        } else {
            lappend pins $pin
            incr used_spares [string match spare_* $register]
        }
    }
    if {$used_spares} {
        puts "clock trees: $name: $used_spares used spare flops counted as registers"
    }
    set memory_pins {}
    foreach macro $macros {
        foreach cell [get_cells -quiet * -filter "ref_name == $macro"] {
            foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {[sta::is_clock $pin] && [latency $pin [lindex $corners 0] $name] ne ""} {
                    lappend memory_pins $pin
                }
            }
        }
    }

    # A clock fails where registers sit on its port's own net, with no tree
    # above them, or where its skew at a corner exceeds its share of the period.
    set untreed 0
    foreach pin $pins {
        if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} {
            incr untreed
        }
    }
    if {$untreed} {
        lappend failures "$name reaches $untreed registers without a tree"
    }

    foreach corner $corners {
        set times {}
        set arrivals [open [file rootname $report]_${name}_$corner.tsv w]
        foreach pin $pins {
            set time [latency $pin $corner $name]
            if {$time ne ""} {
                lappend times $time
                puts $arrivals "[get_full_name $pin]\t[format %.2f $time]"
            }
        }
        close $arrivals
        set spare_times {}
        foreach pin $spare_pins {
            set time [latency $pin $corner $name]
            if {$time ne ""} {
                lappend spare_times $time
            }
        }
        if {[llength $spare_times]} {
            lappend spare_rows [join [list $corner "$name spares" [llength $spare_times] \
                                          {*}[lmap value [list [tcl::mathfunc::min {*}$spare_times] \
                                                  [expr {[tcl::mathop::+ {*}$spare_times] / [llength $spare_times]}] \
                                                  [tcl::mathfunc::max {*}$spare_times]] { format %.1f $value }] - - -] \t]
        }
        if {![llength $times]} {
            lappend failures "$name reaches no register at $corner"
            continue
        }
        set memory_times {}
        foreach pin $memory_pins {
            set time [latency $pin $corner $name]
            if {$time ne ""} {
                lappend memory_times $time
            }
        }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$most - $least}]
        set memory_range [expr {[llength $memory_times] ? [list [tcl::mathfunc::min {*}$memory_times] [tcl::mathfunc::max {*}$memory_times]] : {- -}}]
        lappend rows [join [list $corner $name [llength $times] {*}[lmap value [list $least $mean $most $skew] { format %.1f $value }] \
                                {*}[lmap value $memory_range { expr {$value eq "-" ? "-" : [format %.1f $value]} }]] \t]
        if {$skew > $skew_share * $period} {
            lappend failures [format "%s at %s: skew %.1f ps over %.0f%% of the %.0f ps period" $name $corner $skew \
                                  [expr {100 * $skew_share}] $period]
        }
        if {$skew_limit ne "" && $name eq "core_clk" && $corner eq "SS" && $skew > $skew_limit} {
            lappend failures [format "%s at %s: skew %.1f ps over the bound of %.1f ps" $name $corner $skew $skew_limit]
        }
    }
}

set rows [concat $rows $spare_rows]
set handle [open $report w]
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock trees: [llength [all_clocks]] clocks within [expr {round(100 * $skew_share)}]% of their period at every corner"
if {$skew_limit ne ""} {
    puts "clock trees: core_clk within $skew_limit ps of skew at SS"
}
