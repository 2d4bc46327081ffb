include = "signoff/zumaia_hge.limits.toml"
design = "build/eco2/src/design.json"
patience = 4

[vars]
layout = "build/eco2/layout"
views = "build/eco2/views"

[files]
synth = "build/eco2/synth/zumaia_hge.v"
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
model = ["build/eco2/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco2/src/tb/models/fakeram7_256x32.sv"]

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
start = "build/spares/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "release 1.4: ECO 2, version 3, in metal and vias alone on release 1.3's routed layout (the spare layout)"
except = [
  # spare_res0_flop_0, the result unit's flag register, leaves core_clk's leaf
  # clknet_leaf_143_core_clk for clknet_leaf_1__016820_ of the result buffer's
  # gated clock; it stays in its place. spare_res1_flop_0, the control's flag
  # register, already sits on a leaf of the best model's gated clock
  # (clknet_leaf_2__016821_) and keeps it, so it is not listed.
  "spare_res0_flop_0",
]

# targets of ECO 2, set from the change plan before the first layout
# (integration notes, section Metal-only ECO 2): no cell is added, removed,
# resized or moved, and only the plan's 25 changed nets are routed again (7 new
# nets, 17 that gain or lose pins, and one whose only load moves)
[[goal]]
figure = "cells_added"
max = 0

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
max = 25

[[rebuilt]]
committed = "views/zumaia_hge.lef"
built = "$views/zumaia_hge.lef"

[[rebuilt]]
committed = "views/zumaia_hge_*.lib"
built = "$views/zumaia_hge_*.lib"

[[rebuilt]]
committed = "views/zumaia_hge_*.sdc"
built = "$views/zumaia_hge_*.sdc"

[[rebuilt]]
committed = "views/zumaia_hge_spares.tsv"
built = "build/eco2/spares.tsv"

# the reach item of the spare plan: groups g33 and g40, the two groups nearest the farthest
# open row point (20.79 um), removed from the components; the point at (33.561, 95.175)
# is then 27.54 um from a group (g33 alone gives 26.73 um)
[[fault]]
name = "eco2_spare_reach"
build = '''sed -i -E '/^COMPONENTS /,/^END COMPONENTS/{/^    - spare_(g33|g40)_/d}' build/eco2/layout/final.def'''
command = "make eco2-spare-check"
says = "FAIL  reach: open row point"
needs = ["build/eco2/layout/final.def", "build/spares/layout/final.def", "build/spares/plan/plan.json"]

# a used spare left on its tie net
[[fault]]
name = "eco2_used_spare_on_tie"
build = '''sed -i -E 's/ \( spare_res1_inv_0 A \)//; s/^(    - spare_res1_tie_0 )/\1( spare_res1_inv_0 A ) /' build/eco2/layout/final.def'''
command = "make eco2-spare-check"
says = "FAIL  change: spare_res1_inv_0/A is on spare_res1_tie_0"
needs = ["build/eco2/layout/final.def", "build/spares/layout/final.def", "build/spares/plan/plan.json"]

# a free spare's input untied
[[fault]]
name = "eco2_free_spare_untied"
build = '''sed -i 's/ ( spare_g10_nand2_0 A )//' build/eco2/layout/final.def'''
command = "make eco2-spare-check"
says = "FAIL  tie: spare_g10_nand2_0/A is not tied"
needs = ["build/eco2/layout/final.def", "build/spares/layout/final.def", "build/spares/plan/plan.json"]

# a connection that the change plan does not make (a start cell's pin moved onto a new net)
[[fault]]
name = "eco2_connection_beyond_plan"
build = '''sed -i -E 's/ \( _116253_ B1 \)//; s/^(    - eco2_tdata14_keep )/\1( _116253_ B1 ) /' build/eco2/layout/final.def'''
command = "make eco2-spare-check"
says = "FAIL  connection: _116253_/B1 is on eco2_tdata14_keep"
needs = ["build/eco2/layout/final.def", "build/spares/layout/final.def", "build/spares/plan/plan.json"]

# a base-layer shape in release 1.4's GDS (an Active box at 20 um, 20 um)
[[fault]]
name = "eco2_mask_device_layer"
build = '''python3 -c 'import klayout.db as db; path = "build/eco2/layout/final.gds"; layout = db.Layout(); layout.read(path); layout.top_cell().shapes(layout.layer(11, 0)).insert(db.DBox(20, 20, 20.5, 20.5)); layout.write(path)' '''
command = "make eco2-masks"
says = "FAIL  masks: device or other layers differ: 11/0 Active drawing"
needs = ["build/eco2/layout/final.gds", "build/spares/layout/final.gds"]

[[fault]]
name = "view_lef_size"
build = '''sed -i -E 's/^(  SIZE [0-9.]+ BY )[0-9.]+ ;/\1180 ;/' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "FAIL  lef size"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_notch_obstructed"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER M7 ;\n      RECT  150 120 230 190 ;\n/m' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "FAIL  lef outline: no obstruction in the notch"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_cover_gap"
build = '''sed -i '/^    LAYER M6 ;$/{n;s/^\(      RECT  0 0 [0-9.]* \)[0-9.]* ;$/\1100 ;/}' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "FAIL  lef cover: obstructions on M6 cover the L"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_device_layer"
build = '''perl -0pi -e 's/^  OBS\n/  OBS\n    LAYER nwell ;\n      RECT  0 0 237.06 106.92 ;\n/m' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "FAIL  lef layers: no device layer"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_pin_renamed"
build = '''sed -i -e 's/^  PIN reg_we$/  PIN reg_write/' -e 's/^  END reg_we$/  END reg_write/' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "missing reg_we"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_pin_direction"
build = '''sed -i '/^  PIN reg_we$/,/^  END reg_we$/s/DIRECTION INPUT ;/DIRECTION OUTPUT ;/' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "reg_we is OUTPUT, not INPUT"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_pin_layer"
build = '''sed -i '/^  PIN core_rst_n$/,/^  END core_rst_n$/s/LAYER M5 ;/LAYER M6 ;/' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "core_rst_n on M6, not M5"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lef_pin_moved"
build = '''perl -0pi -e 's/(  PIN core_rst_n\n(?:.*\n)*?\s+RECT\s+)([0-9.]+)/$1 . ($2 + 1)/e' build/eco2/views/zumaia_hge.lef'''
command = "make eco2-check-views"
says = "core_rst_n at"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_pin_direction"
build = '''sed -i '/^    pin("reg_ack") {$/,/direction/s/direction : output;/direction : input;/' build/eco2/views/zumaia_hge_FF.lib'''
command = "make eco2-check-views"
says = "FAIL  liberty FF: pins and directions equal the LEF's"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_conditions"
build = '''sed -i 's/^  nom_temperature : .*/  nom_temperature : 25.0;/' build/eco2/views/zumaia_hge_FF.lib'''
command = "make eco2-check-views"
says = "FAIL  liberty FF: conditions"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_area"
build = '''sed -i 's/^    area : .*/    area : 18208.125;/' build/eco2/views/zumaia_hge_SS.lib'''
command = "make eco2-check-views"
says = "FAIL  liberty SS: area 18208.125 um2, the L of the DEF's outline"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_arc_value"
build = '''perl -0pi -e 's/(pin\("match_tvalid"\) \{.*?values\()([^)]*)/my ($head, $body) = ($1, $2); $head . ($body =~ s{-?[0-9.]+}{$& + 20}ger)/se' build/eco2/views/zumaia_hge_SS.lib'''
command = "make eco2-check-views"
says = "FAIL  arcs SS: 302 hold within 5 ps of flat timing"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_arc_missing"
build = '''perl -0pi -e 's/(pin\("reg_req"\) \{.*?)\n      timing\(\) \{\n        related_pin : "reg_clk";\n        timing_type : setup_rising;.*?\n      \}\n/$1\n/s' build/eco2/views/zumaia_hge_SS.lib'''
command = "make eco2-check-views"
says = "FAIL  arcs SS: every path of flat timing has its arc in the model"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_lib_unreadable"
build = '''sed -i '3i\  this line is no liberty' build/eco2/views/zumaia_hge_FF.lib'''
command = "make eco2-check-views"
says = "zumaia_hge_FF.lib line 3 can't be read"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_spef_missing"
build = "rm build/eco2/views/zumaia_hge_FF.spef"
command = "make eco2-check-views"
says = "FAIL  files: build/eco2/views/zumaia_hge_FF.spef is there and not empty"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_checksum"
build = '''sed -i 's/^zumaia_hge.gds [0-9]*/zumaia_hge.gds 1/' build/eco2/views/checksums.txt'''
command = "make eco2-check-views"
says = "FAIL  checksums: zumaia_hge.gds"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_sdc_reset_bound"
build = '''perl -0pi -e 's/set_max_delay -ignore_clock_latency\\\n\s*-from \[list \[get_ports \{core_rst_n\}\].*?\n.*?\n//' build/eco2/views/zumaia_hge_func.sdc'''
command = "make eco2-check-views"
says = "FAIL  sdc func: the bound on core_rst_n reg_rst_n"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "view_sdc_unreadable"
build = '''sed -i '0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_core.nothing\/CLK}]/' build/eco2/views/zumaia_hge_shift.sdc'''
command = "make eco2-check-views"
says = "FAIL  sdc shift: every command reads back on the netlist"
needs = ["build/eco2/views/zumaia_hge.lef", "build/eco2/views/zumaia_hge.v", "build/eco2/views/zumaia_hge.gds", "build/eco2/views/zumaia_hge_SS.spef", "build/eco2/views/zumaia_hge_FF.spef", "build/eco2/layout/final.def"]

[[fault]]
name = "floorplan_pin_side"
build = '''sed -i '/^    - result_tvalid + NET/,/FIXED/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 42 97200 )/' build/eco2/layout/final.def'''
command = "python3 scripts/check_floorplan.py --def build/eco2/layout/final.def --settings flow/settings.tcl"
says = "FAIL  pins:"
needs = ["build/eco2/layout/final.def"]

[[fault]]
name = "slvt_share"
build = '''sed -i '/^COMPONENTS /,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' build/eco2/layout/final.def'''
command = "python3 scripts/slvt_share.py build/eco2/layout/final.def"
says = "FAIL  SLVT"
needs = ["build/eco2/layout/final.def"]

[[fault]]
name = "scan_chain_length"
build = '''f=build/eco2/layout/final.v; a=$(grep -n -F '.Y(scan_out[7]));' $f | cut -d: -f1); b=$(grep -n -F '.Y(scan_out[8]));' $f | cut -d: -f1); t7=$(sed -n "$((a-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); t8=$(sed -n "$((b-1))s/.*(\.A(\([^)]*\)),$/\1/p" $f); test -n "$t7" && test -n "$t8" && sed -i -e "s/(\.A(scan_in\[8\]),$/(.A($t7),/" -e "$((a-1))s/(\.A($t7),$/(.A($t8),/" -e "$((b-1))s/(\.A($t8),$/(.A(scan_in[8]),/" $f'''
command = "make eco2-scan-shift"
says = "more than 500"
needs = ["build/eco2/layout/final.v"]

[[fault]]
name = "f2q_zero_code"
patch = "tests/faults/f2q_zero_code.patch"
command = "make check-f2q"
says = "F2Q ZERO BRANCH FAIL"
