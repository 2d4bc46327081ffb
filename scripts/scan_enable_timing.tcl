# arrival of a scan_en change at every scan enable pin, launched at a core_clk edge
set platform $::env(PLATFORM_DIR)
set corners {SS FF}

suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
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
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_def $::env(SCAN_ENABLE_DEF)
read_spef $::env(SCAN_ENABLE_SPEF)

# both clocks at the shift period, no case analysis on scan_en
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_input_delay -clock core_clk 0 [get_ports scan_en]

set pins [get_pins -hierarchical */SE]
puts "scan enable pins: [llength $pins]"
if {[llength $pins] == 0} {
    puts "SCAN ENABLE TIMING FAIL: no scan enable pin"
    exit 1
}
foreach corner $corners {
    set most 0
    set least 1e9
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        foreach {all early late} [regexp -all -inline {\(core_clk \^\) [rf] ([-0-9.]+):([-0-9.]+)} $text] {
            set most [expr {max($most, $late)}]
            set least [expr {min($least, $early)}]
        }
    }
    puts "scan_en $corner earliest $least ps latest $most ps"
    foreach clock {core_clk reg_clk} {
        report_checks -scene $corner -from [get_ports scan_en] -to [get_clocks $clock] -path_delay min \
            -format end -group_path_count 1
    }
}
