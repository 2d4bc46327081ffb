include = "signoff/zumaia_hge_1g2.limits.toml"
design = "build/v4g/src/design.json"
patience = 4

[vars]
layout = "build/v4g/layout"
views = "build/v4g/views"
synth = "build/v4g/synth"

[files]
synth = "$synth/zumaia_hge.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/1g2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1g2/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/v4/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/v4/src/tb/models/fakeram7_256x32.sv"]

# The workload's activity is taken at the grade's period. design.json's period is
# the bench's setting, and the bench takes +core_clk_ns over it. The bench
# stops on a core_clk edge within 120 ps of a reg_clk edge, so both clocks run on
# whole picoseconds at five core cycles to one reg_clk cycle: core_clk at 832 ps
# (0.1% faster than the period, so power is not understated) and reg_clk at
# 4.16 ns, below its 250 MHz limit, with its edges midway between core_clk's.
[power]
workload = "test=workload +core_clk_ns=0.832 +reg_clk_ns=4.16 +reg_phase_ns=0.832"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_toggle"]
reason = "request toggle of the register port, sampled by a two-flop synchronizer in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport_core.complete_toggle"]
reason = "completion toggle of the register port, sampled by a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
reason = "address and write data held stable from the request toggle until the completion; captured in core_clk only after the synchronized toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regport_core.complete_rdata"]
reason = "read data held stable from the completion toggle until the next request; captured in reg_clk only after the synchronized toggle is seen"

[frozen]
start = "build/v4/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz part of version 4 (release 1.5.1) is laid out afresh from RTL beside the 1.0 GHz part (release 1.4.1); both are drop-ins for the same place in the parent's floorplan, so ports, pins, pin order and outline are the 1.0 GHz part's, whose abstract the project's view check holds to release 1.4's"

[[rebuilt]]
committed = "views/release-1.5.1/zumaia_hge.lef"
built = "$views/zumaia_hge.lef"

[[rebuilt]]
committed = "views/release-1.5.1/zumaia_hge_*.lib"
built = "$views/zumaia_hge_*.lib"

[[rebuilt]]
committed = "views/release-1.5.1/zumaia_hge_*.sdc"
built = "$views/zumaia_hge_*.sdc"

[[fault]]
name = "view_lef_size"
build = '''sed -i -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1180 ;/' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "FAIL  lef size"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_notch_obstructed"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER M7 ;\n      RECT  150 120 230 190 ;\n/m' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "FAIL  lef outline: no obstruction in the notch"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_cover_gap"
build = '''sed -i '/^    LAYER M6 ;$/{n;s/^\(      RECT  0 0 [0-9.]* \)[0-9.]* ;$/\1100 ;/}' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "FAIL  lef cover: obstructions on M6 cover the L"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_device_layer"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER nwell ;\n      RECT  0 0 237.06 106.92 ;\n/m' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "FAIL  lef layers: no device layer"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_pin_renamed"
build = '''sed -i -e 's/^  PIN reg_we$/  PIN reg_write/' -e 's/^  END reg_we$/  END reg_write/' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "missing reg_we"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_pin_direction"
build = '''sed -i '/^  PIN reg_we$/,/^  END reg_we$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "reg_we is OUTPUT, not INPUT"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_pin_layer"
build = '''sed -i '/^  PIN core_rst_n$/,/^  END core_rst_n$/s/LAYER M5 ;/LAYER M6 ;/' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "core_rst_n on M6, not M5"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lef_pin_moved"
build = '''perl -0pi -e 's/(  PIN core_rst_n\n(?:.*\n)*?\s+RECT\s+)([0-9.]+)/$1 . ($2 + 1)/e' build/v4g/views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "core_rst_n at"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_pin_direction"
build = '''sed -i '/^    pin("reg_ack") {$/,/direction/s/direction : output;/direction : input;/' build/v4g/views/zumaia_hge_FF.lib'''
command = "make v4g-check-views"
says = "FAIL  liberty FF: pins and directions equal the LEF's"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_conditions"
build = '''sed -i 's/^  nom_temperature : .*/  nom_temperature : 25.0;/' build/v4g/views/zumaia_hge_FF.lib'''
command = "make v4g-check-views"
says = "FAIL  liberty FF: conditions"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_area"
build = '''sed -i 's/^    area : .*/    area : 18208.125;/' build/v4g/views/zumaia_hge_SS.lib'''
command = "make v4g-check-views"
says = "FAIL  liberty SS: area 18208.125 um2, the L of the DEF's outline"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_arc_value"
build = '''perl -0pi -e 's/(pin\("match_tvalid"\) \{.*?values\()([^)]*)/my ($head, $body) = ($1, $2); $head . ($body =~ s{-?[0-9.]+}{$& + 20}ger)/se' build/v4g/views/zumaia_hge_SS.lib'''
command = "make v4g-check-views"
says = "FAIL  arcs SS: 302 hold within 5 ps of flat timing"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_arc_missing"
build = '''perl -0pi -e 's/(pin\("reg_req"\) \{.*?)\n      timing\(\) \{\n        related_pin : "reg_clk";\n        timing_type : setup_rising;.*?\n      \}\n/$1\n/s' build/v4g/views/zumaia_hge_SS.lib'''
command = "make v4g-check-views"
says = "FAIL  arcs SS: every path of flat timing has its arc in the model"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_lib_unreadable"
build = '''sed -i '3i\  this line is no liberty' build/v4g/views/zumaia_hge_FF.lib'''
command = "make v4g-check-views"
says = "zumaia_hge_FF.lib line 3 can't be read"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_spef_missing"
build = "rm build/v4g/views/zumaia_hge_FF.spef"
command = "make v4g-check-views"
says = "FAIL  files: build/v4g/views/zumaia_hge_FF.spef is there and not empty"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_checksum"
build = '''sed -i 's/^zumaia_hge.gds [0-9]*/zumaia_hge.gds 1/' build/v4g/views/checksums.txt'''
command = "make v4g-check-views"
says = "FAIL  checksums: zumaia_hge.gds"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_sdc_reset_bound"
build = '''perl -0pi -e 's/set_max_delay -ignore_clock_latency\\\n\s*-from \[list \[get_ports \{core_rst_n\}\].*?\n.*?\n//' build/v4g/views/zumaia_hge_func.sdc'''
command = "make v4g-check-views"
says = "FAIL  sdc func: the bound on core_rst_n reg_rst_n"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "view_sdc_unreadable"
build = '''sed -i '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_core.nothing\/CLK}]/' build/v4g/views/zumaia_hge_shift.sdc'''
command = "make v4g-check-views"
says = "FAIL  sdc shift: every command reads back on the netlist"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

[[fault]]
name = "floorplan_pin_side"
build = '''sed -i '/^    - result_tvalid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 42 97200 )/' build/v4g/layout/final.def'''
command = "make v4g-check-floorplan"
says = "FAIL  pins:"
needs = ["build/v4g/layout/final.def"]

[[fault]]
name = "slvt_share"
build = '''sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/v4g/layout/final.def'''
command = "make v4g-slvt-share"
says = "FAIL  SLVT"
needs = ["build/v4g/layout/final.def"]

[[fault]]
name = "scan_chain_length"
build = '''f=build/v4g/layout/final.v; a=$(grep -n -F '.Y(scan_out[7]));' $f | cut -d: -f1); b=$(grep -n -F '.Y(scan_out[8]));' $f | cut -d: -f1); t7=$(sed -n "$((a-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); t8=$(sed -n "$((b-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); test -n "$t7" && test -n "$t8" && sed -i -e "s/(\.A(scan_in\[8\]),$/(.A($t7),/" -e "$((a-1))s/(\.A($t7),$/(.A($t8),/" -e "$((b-1))s/(\.A($t8),$/(.A(scan_in[8]),/" $f'''
command = "make v4g-scan-shift"
says = "more than 500"
needs = ["build/v4g/layout/final.v"]

[[fault]]
name = "f2q_zero_code"
patch = "tests/faults/f2q_zero_code.patch"
command = "make check-f2q"
says = "F2Q ZERO BRANCH FAIL"

# an abstract with a pin that release 1.4's has elsewhere
[[fault]]
name = "drop_in_pin"
build = '''perl -0pi -e 's/(  PIN reg_we\n(?:.*\n)*?\s+RECT\s+)([0-9.]+)/$1 . ($2 + 0.384)/e' views/zumaia_hge.lef'''
command = "make v4g-check-views"
says = "FAIL  drop-in"
needs = ["build/v4g/views/zumaia_hge.lef", "build/v4g/views/zumaia_hge.v", "build/v4g/views/zumaia_hge.gds", "build/v4g/views/zumaia_hge_SS.spef", "build/v4g/views/zumaia_hge_FF.spef", "build/v4g/layout/final.def"]

# version 4's RTL with one mend taken out again: the reservation count, the
# core side's take-in, and the schedule SRAM's enables
[[fault]]
name = "v4_lost_slot"
build = "cat v4/tests/faults/lost_slot.diff >> v4/rtl.patch"
command = "make v4-slot-bench"
says = "BENCH FAIL watchdog"

[[fault]]
name = "v4_take_in_split"
build = "cat v4/tests/faults/take_in_split.diff >> v4/rtl.patch"
command = "make v4-crossing"
says = "CROSSING FAIL"

[[fault]]
name = "v4_sched_enable"
build = "cat v4/tests/faults/sched_enable.diff >> v4/rtl.patch"
command = "make v4-sched-enable"
says = "SCHED ENABLE FAIL"
