# Trial of a metal-only change on a scratch copy of release 1.3's spare layout
# (make spares-trial); not shipped. It is run with --only frozen,routing,drc,lvs.
include = "signoff/zumaia_hge.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[files]
synth = "build/eco/synth/zumaia_hge.v"
def = "build/spares/trial/final.def"
gds = "build/spares/trial/final.gds"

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

[frozen]
start = "build/spares/layout/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "trial of a metal-only change: a spare NAND2 and the spare flop of group ctl0 wired in metal and vias alone"
