set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)

foreach vt {RVT LVT SLVT} {
    foreach library [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                         AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
    }
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $design

# every command of the view must run on the netlist that goes with it
read_sdc $::env(VIEW_SDC)
puts "view constraints: $::env(VIEW_SDC) reads back with [llength [all_clocks]] clocks"
