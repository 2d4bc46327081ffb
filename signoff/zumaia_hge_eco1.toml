include = "signoff/zumaia_hge.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
layout = "build/eco/layout"
views = "build/eco/views"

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
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 on the routed database of release 1.1: the result's count beat carries the stop reason and the hypothesis count"
except = [
  # gates of the count beat's old cones that the new cones left without a load
  "_093442_", "_103133_", "_107752_", "_107952_", "_107953_", "_111734_", "_111735_", "_111736_", "_111737_",
  "_116195_", "_116251_", "_116252_", "_116255_", "_116256_", "_116257_", "_116258_", "_116259_", "_116260_",
  "_116261_", "_116262_", "_116267_", "_116268_", "_116269_", "_116270_", "hold12852", "rebuffer3926",
  # the new registers, each an added sink of the result buffer's or the control's clock tree
  "u_core.u_control.rule_stop$_SDFFE_PP0P_", "u_core.u_result.hyps[0]$_SDFF_PP0_",
  "u_core.u_result.hyps[1]$_SDFF_PP0_", "u_core.u_result.hyps[2]$_SDFF_PP0_", "u_core.u_result.hyps[3]$_SDFF_PP0_",
  "u_core.u_result.hyps[4]$_SDFF_PP0_", "u_core.u_result.hyps[5]$_SDFF_PP0_", "u_core.u_result.hyps[6]$_SDFF_PP0_",
  "u_core.u_result.hyps[7]$_SDFF_PP0_", "u_core.u_result.hyps[8]$_SDFF_PP0_", "u_core.u_result.hyps[9]$_SDFF_PP0_",
  "u_core.u_result.hyps[10]$_SDFF_PP0_", "u_core.u_result.hyps[11]$_SDFF_PP0_",
  "u_core.u_result.hyps[12]$_SDFF_PP0_", "u_core.u_result.hyps[13]$_SDFF_PP0_",
  "u_core.u_result.hyps[14]$_SDFF_PP0_", "u_core.u_result.hyps[15]$_SDFF_PP0_",
  "u_core.u_result.reason[0]$_SDFF_PP0_", "u_core.u_result.reason[1]$_SDFF_PP0_",
]

# targets of the ECO, twice the count of its difference from the release netlist
# (make eco-count: 19 new and 20 changed registers with 519 gates in their cones)
[[goal]]
figure = "cells_added"
max = 1116

[[goal]]
figure = "cells_removed"
max = 1116

[[goal]]
figure = "nets_rerouted"
max = 1116

[[goal]]
figure = "cells_moved"
max = 0

[[rebuilt]]
committed = "views/release-1.2/zumaia_hge.lef"
built = "$views/zumaia_hge.lef"

[[rebuilt]]
committed = "views/release-1.2/zumaia_hge_*.lib"
built = "$views/zumaia_hge_*.lib"

[[rebuilt]]
committed = "views/release-1.2/zumaia_hge_*.sdc"
built = "$views/zumaia_hge_*.sdc"

[[fault]]
name = "view_lef_size"
build = '''sed -i -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1180 ;/' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "FAIL  lef size"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_notch_obstructed"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER M7 ;\n      RECT  150 120 230 190 ;\n/m' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "FAIL  lef outline: no obstruction in the notch"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_cover_gap"
build = '''sed -i '/^    LAYER M6 ;$/{n;s/^\(      RECT  0 0 [0-9.]* \)[0-9.]* ;$/\1100 ;/}' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "FAIL  lef cover: obstructions on M6 cover the L"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_device_layer"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER nwell ;\n      RECT  0 0 237.06 106.92 ;\n/m' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "FAIL  lef layers: no device layer"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_pin_renamed"
build = '''sed -i -e 's/^  PIN reg_we$/  PIN reg_write/' -e 's/^  END reg_we$/  END reg_write/' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "missing reg_we"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_pin_direction"
build = '''sed -i '/^  PIN reg_we$/,/^  END reg_we$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "reg_we is OUTPUT, not INPUT"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_pin_layer"
build = '''sed -i '/^  PIN core_rst_n$/,/^  END core_rst_n$/s/LAYER M5 ;/LAYER M6 ;/' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "core_rst_n on M6, not M5"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lef_pin_moved"
build = '''perl -0pi -e 's/(  PIN core_rst_n\n(?:.*\n)*?\s+RECT\s+)([0-9.]+)/$1 . ($2 + 1)/e' build/eco/views/zumaia_hge.lef'''
command = "make eco-check-views"
says = "core_rst_n at"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_pin_direction"
build = '''sed -i '/^    pin("reg_ack") {$/,/direction/s/direction : output;/direction : input;/' build/eco/views/zumaia_hge_FF.lib'''
command = "make eco-check-views"
says = "FAIL  liberty FF: pins and directions equal the LEF's"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_conditions"
build = '''sed -i 's/^  nom_temperature : .*/  nom_temperature : 25.0;/' build/eco/views/zumaia_hge_FF.lib'''
command = "make eco-check-views"
says = "FAIL  liberty FF: conditions"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_area"
build = '''sed -i 's/^    area : .*/    area : 18208.125;/' build/eco/views/zumaia_hge_SS.lib'''
command = "make eco-check-views"
says = "FAIL  liberty SS: area 18208.125 um2, the L of the DEF's outline"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_arc_value"
build = '''perl -0pi -e 's/(pin\("match_tvalid"\) \{.*?values\()([^)]*)/my ($head, $body) = ($1, $2); $head . ($body =~ s{-?[0-9.]+}{$& + 20}ger)/se' build/eco/views/zumaia_hge_SS.lib'''
command = "make eco-check-views"
says = "FAIL  arcs SS: 302 hold within 5 ps of flat timing"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_arc_missing"
build = '''perl -0pi -e 's/(pin\("reg_req"\) \{.*?)\n      timing\(\) \{\n        related_pin : "reg_clk";\n        timing_type : setup_rising;.*?\n      \}\n/$1\n/s' build/eco/views/zumaia_hge_SS.lib'''
command = "make eco-check-views"
says = "FAIL  arcs SS: every path of flat timing has its arc in the model"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_lib_unreadable"
build = '''sed -i '3i\  this line is no liberty' build/eco/views/zumaia_hge_FF.lib'''
command = "make eco-check-views"
says = "zumaia_hge_FF.lib line 3 can't be read"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_spef_missing"
build = "rm build/eco/views/zumaia_hge_FF.spef"
command = "make eco-check-views"
says = "FAIL  files: build/eco/views/zumaia_hge_FF.spef is there and not empty"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_checksum"
build = '''sed -i 's/^zumaia_hge.gds [0-9]*/zumaia_hge.gds 1/' build/eco/views/checksums.txt'''
command = "make eco-check-views"
says = "FAIL  checksums: zumaia_hge.gds"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_sdc_reset_bound"
build = '''perl -0pi -e 's/set_max_delay -ignore_clock_latency\\\n\s*-from \[list \[get_ports \{core_rst_n\}\].*?\n.*?\n//' build/eco/views/zumaia_hge_func.sdc'''
command = "make eco-check-views"
says = "FAIL  sdc func: the bound on core_rst_n reg_rst_n"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "view_sdc_unreadable"
build = '''sed -i '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_core.nothing\/CLK}]/' build/eco/views/zumaia_hge_shift.sdc'''
command = "make eco-check-views"
says = "FAIL  sdc shift: every command reads back on the netlist"
needs = ["build/eco/views/zumaia_hge.lef", "build/eco/views/zumaia_hge.v", "build/eco/views/zumaia_hge.gds", "build/eco/views/zumaia_hge_SS.spef", "build/eco/views/zumaia_hge_FF.spef", "build/eco/layout/final.def"]

[[fault]]
name = "floorplan_pin_side"
build = '''sed -i '/^    - result_tvalid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 42 97200 )/' build/eco/layout/final.def'''
command = "python3 scripts/check_floorplan.py --def build/eco/layout/final.def --settings flow/settings.tcl"
says = "FAIL  pins:"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "slvt_share"
build = '''sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/eco/layout/final.def'''
command = "python3 scripts/slvt_share.py build/eco/layout/final.def"
says = "FAIL  SLVT"
needs = ["build/eco/layout/final.def"]

[[fault]]
name = "scan_chain_length"
build = '''f=build/eco/layout/final.v; a=$(grep -n -F '.Y(scan_out[7]));' $f | cut -d: -f1); b=$(grep -n -F '.Y(scan_out[8]));' $f | cut -d: -f1); t7=$(sed -n "$((a-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); t8=$(sed -n "$((b-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); test -n "$t7" && test -n "$t8" && sed -i -e "s/(\.A(scan_in\[8\]),$/(.A($t7),/" -e "$((a-1))s/(\.A($t7),$/(.A($t8),/" -e "$((b-1))s/(\.A($t8),$/(.A(scan_in[8]),/" $f'''
command = "make eco-scan-shift"
says = "more than 500"
needs = ["build/eco/layout/final.v"]

[[fault]]
name = "f2q_zero_code"
patch = "tests/faults/f2q_zero_code.patch"
command = "make check-f2q"
says = "F2Q ZERO BRANCH FAIL"
