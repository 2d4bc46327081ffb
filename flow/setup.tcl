source flow/settings.tcl
source $::env(LAYOUT_HOOKS)
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    source $::env(LAYOUT_SETTINGS)
}
set platform $::env(PLATFORM_DIR)
set layout $::env(LAYOUT_DIR)
set design $::env(DESIGN)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# corners, every threshold voltage
# Placement times the slow corner alone. From the clock tree on, a stage names
# its corners before it sources this file, and hold is repaired at the fast one.
# The memories have a typical view only, which serves every corner.
if {![info exists corners]} {
    set corners slow
}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get {slow SS typical TT fast FF} $corner]
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        foreach library [list INVBUF_${vt}_${tag}_nldm_220122.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                             AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
            read_liberty {*}$scope $platform/lib/NLDM/asap7sc7p5t_$library
        }
    }
    foreach macro $::env(MACROS) {
        read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
    }
}

if {$::env(LAYOUT_FROM) eq ""} {
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_db $layout/$::env(LAYOUT_FROM).odb
    set_routing_layers -signal $signal_layers -clock $signal_layers
}

read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc save_stage {stage} {
    write_db $::layout/$stage.odb
    write_def $::layout/$stage.def
    write_verilog $::layout/$stage.v
}

proc require_timed_endpoints {} {
    set report [file join $::layout unconstrained.rpt]
    check_setup -verbose -unconstrained_endpoints -no_clock > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "untimed endpoints or unclocked registers, see $report"
    }
}

proc require_supplies {} {
    global_connect
    set open {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Port budgets count from the mean clock arrival at the registers, so behind the
# tree the constraints are read again once the wires are estimated or extracted.
proc read_constraints_behind_tree {} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
}

proc report_timing_summary {} {
    report_clock_skew -setup
    report_clock_skew -hold
    foreach corner $::corners {
        report_clock_latency -scenes $corner
        puts "slack at $corner, setup and hold"
        report_checks -path_delay max -scenes $corner -format end -group_path_count 1
        report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    }
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}
