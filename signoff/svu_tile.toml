include = "signoff/svu_tile.limits.toml"
design = "designs/svu_tile.json"

[files]
synth = "build/flow-tile/1_synth.v"
odb = "build/flow-tile/final.odb"
gds = "build/flow-tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_tile.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/svu_tile.sdc"]

# Port budgets of the tile
# Every port but the scan ports is registered at the pin. A hop between
# tiles gives each side 370 ps of its cycle, and the minimum delays cover
# the top's 30 ps window at the tile clock pins and 20 ps of derate on its
# branches (Specification, Timing budgets at the tile ports).
[[timing.port]]
name = "*scan*"
modes = ["func"]
input_ns = [-0.02, 0.3]
output_ns = [-0.03, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*scan*"
modes = ["scan_shift"]
input_ns = [-0.02, 3.0]
output_ns = [-0.03, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_ns = [-0.02, 0.6]
output_ns = [-0.03, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAMs of the level above, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "ft_south_scan_*", "ft_north_scan_*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
