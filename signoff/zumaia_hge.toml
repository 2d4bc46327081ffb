include = "signoff/zumaia_hge.limits.toml"
design = "design.json"
patience = 4

[vars]
layout = "build/layout"

[files]
synth = "build/synth/zumaia_hge.v"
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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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
