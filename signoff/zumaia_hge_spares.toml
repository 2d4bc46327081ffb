include = "signoff/zumaia_hge.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
layout = "build/spares/layout"
views = "build/spares/views"

[files]
synth = "build/eco/synth/zumaia_hge.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.sv"]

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
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "release 1.3: spare cells on the routed database of release 1.2 (ECO 1's final layout), for a later metal-only change"
except = [
  # Each spare flop is clocked from the nearest core_clk leaf net, so it is an
  # added sink of the clock tree, and the logic check counts it as an added
  # register, though it drives nothing (integration notes, section Spare cells).
  "spare_*_flop_*",
]

# targets of the spare stage, set from the plan before the first sign-off run (runs/spares-1.rst):
# 86 groups of 1,054 spare cells and 164 tie cells; 250 new or changed nets
# (164 tie nets, 86 clock leaves that gain a flop) at ECO 1's 317 rerouted nets
# for 116 added cells give an estimate of 683 rerouted nets, and the bound is twice that
[[goal]]
figure = "cells_added"
max = 1218

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1366

[[rebuilt]]
committed = "views/release-1.3/zumaia_hge.lef"
built = "$views/zumaia_hge.lef"

[[rebuilt]]
committed = "views/release-1.3/zumaia_hge_*.lib"
built = "$views/zumaia_hge_*.lib"

[[rebuilt]]
committed = "views/release-1.3/zumaia_hge_*.sdc"
built = "$views/zumaia_hge_*.sdc"

[[rebuilt]]
committed = "views/release-1.3/zumaia_hge_spares.tsv"
built = "build/spares/spares.tsv"

[[fault]]
name = "spare_input_untied"
build = '''sed -i 's/ ( spare_g10_nand2_0 A )//' build/spares/layout/final.def'''
command = "make spares-check"
says = "FAIL  tie: spare_g10_nand2_0/A is not tied"
needs = ["build/spares/layout/final.def", "build/spares/plan/plan.json", "build/spares/plan/plan.tcl"]

[[fault]]
name = "spare_group_removed"
build = '''sed -i '/^    - spare_g20_/d' build/spares/layout/final.def'''
command = "make spares-check"
says = "FAIL  count: 15 planned spare cells are not in the layout"
needs = ["build/spares/layout/final.def", "build/spares/plan/plan.json", "build/spares/plan/plan.tcl"]

[[fault]]
name = "view_lef_size"
build = '''sed -i -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1180 ;/' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "FAIL  lef size"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_notch_obstructed"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER M7 ;\n      RECT  150 120 230 190 ;\n/m' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "FAIL  lef outline: no obstruction in the notch"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_cover_gap"
build = '''sed -i '/^    LAYER M6 ;$/{n;s/^\(      RECT  0 0 [0-9.]* \)[0-9.]* ;$/\1100 ;/}' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "FAIL  lef cover: obstructions on M6 cover the L"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_device_layer"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER nwell ;\n      RECT  0 0 237.06 106.92 ;\n/m' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "FAIL  lef layers: no device layer"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_pin_renamed"
build = '''sed -i -e 's/^  PIN reg_we$/  PIN reg_write/' -e 's/^  END reg_we$/  END reg_write/' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "missing reg_we"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_pin_direction"
build = '''sed -i '/^  PIN reg_we$/,/^  END reg_we$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "reg_we is OUTPUT, not INPUT"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_pin_layer"
build = '''sed -i '/^  PIN core_rst_n$/,/^  END core_rst_n$/s/LAYER M5 ;/LAYER M6 ;/' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "core_rst_n on M6, not M5"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lef_pin_moved"
build = '''perl -0pi -e 's/(  PIN core_rst_n\n(?:.*\n)*?\s+RECT\s+)([0-9.]+)/$1 . ($2 + 1)/e' build/spares/views/zumaia_hge.lef'''
command = "make spares-check-views"
says = "core_rst_n at"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_pin_direction"
build = '''sed -i '/^    pin("reg_ack") {$/,/direction/s/direction : output;/direction : input;/' build/spares/views/zumaia_hge_FF.lib'''
command = "make spares-check-views"
says = "FAIL  liberty FF: pins and directions equal the LEF's"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_conditions"
build = '''sed -i 's/^  nom_temperature : .*/  nom_temperature : 25.0;/' build/spares/views/zumaia_hge_FF.lib'''
command = "make spares-check-views"
says = "FAIL  liberty FF: conditions"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_area"
build = '''sed -i 's/^    area : .*/    area : 18208.125;/' build/spares/views/zumaia_hge_SS.lib'''
command = "make spares-check-views"
says = "FAIL  liberty SS: area 18208.125 um2, the L of the DEF's outline"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_arc_value"
build = '''perl -0pi -e 's/(pin\("match_tvalid"\) \{.*?values\()([^)]*)/my ($head, $body) = ($1, $2); $head . ($body =~ s{-?[0-9.]+}{$& + 20}ger)/se' build/spares/views/zumaia_hge_SS.lib'''
command = "make spares-check-views"
says = "FAIL  arcs SS: 302 hold within 5 ps of flat timing"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_arc_missing"
build = '''perl -0pi -e 's/(pin\("reg_req"\) \{.*?)\n      timing\(\) \{\n        related_pin : "reg_clk";\n        timing_type : setup_rising;.*?\n      \}\n/$1\n/s' build/spares/views/zumaia_hge_SS.lib'''
command = "make spares-check-views"
says = "FAIL  arcs SS: every path of flat timing has its arc in the model"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_lib_unreadable"
build = '''sed -i '3i\  this line is no liberty' build/spares/views/zumaia_hge_FF.lib'''
command = "make spares-check-views"
says = "zumaia_hge_FF.lib line 3 can't be read"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_spef_missing"
build = "rm build/spares/views/zumaia_hge_FF.spef"
command = "make spares-check-views"
says = "FAIL  files: build/spares/views/zumaia_hge_FF.spef is there and not empty"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_checksum"
build = '''sed -i 's/^zumaia_hge.gds [0-9]*/zumaia_hge.gds 1/' build/spares/views/checksums.txt'''
command = "make spares-check-views"
says = "FAIL  checksums: zumaia_hge.gds"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_sdc_reset_bound"
build = '''perl -0pi -e 's/set_max_delay -ignore_clock_latency\\\n\s*-from \[list \[get_ports \{core_rst_n\}\].*?\n.*?\n//' build/spares/views/zumaia_hge_func.sdc'''
command = "make spares-check-views"
says = "FAIL  sdc func: the bound on core_rst_n reg_rst_n"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "view_sdc_unreadable"
build = '''sed -i '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_core.nothing\/CLK}]/' build/spares/views/zumaia_hge_shift.sdc'''
command = "make spares-check-views"
says = "FAIL  sdc shift: every command reads back on the netlist"
needs = ["build/spares/views/zumaia_hge.lef", "build/spares/views/zumaia_hge.v", "build/spares/views/zumaia_hge.gds", "build/spares/views/zumaia_hge_SS.spef", "build/spares/views/zumaia_hge_FF.spef", "build/spares/layout/final.def"]

[[fault]]
name = "floorplan_pin_side"
build = '''sed -i '/^    - result_tvalid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 42 97200 )/' build/spares/layout/final.def'''
command = "python3 scripts/check_floorplan.py --def build/spares/layout/final.def --settings flow/settings.tcl"
says = "FAIL  pins:"
needs = ["build/spares/layout/final.def"]

[[fault]]
name = "slvt_share"
build = '''sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/spares/layout/final.def'''
command = "python3 scripts/slvt_share.py build/spares/layout/final.def"
says = "FAIL  SLVT"
needs = ["build/spares/layout/final.def"]

[[fault]]
name = "scan_chain_length"
build = '''f=build/spares/layout/final.v; a=$(grep -n -F '.Y(scan_out[7]));' $f | cut -d: -f1); b=$(grep -n -F '.Y(scan_out[8]));' $f | cut -d: -f1); t7=$(sed -n "$((a-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); t8=$(sed -n "$((b-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); test -n "$t7" && test -n "$t8" && sed -i -e "s/(\.A(scan_in\[8\]),$/(.A($t7),/" -e "$((a-1))s/(\.A($t7),$/(.A($t8),/" -e "$((b-1))s/(\.A($t8),$/(.A(scan_in[8]),/" $f'''
command = "make spares-scan-shift"
says = "more than 500"
needs = ["build/spares/layout/final.v"]

[[fault]]
name = "f2q_zero_code"
patch = "tests/faults/f2q_zero_code.patch"
command = "make check-f2q"
says = "F2Q ZERO BRANCH FAIL"
