source flow/settings.tcl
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

# slow corner, every threshold voltage
foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                         AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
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
