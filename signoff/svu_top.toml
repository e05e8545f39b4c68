include = "signoff/svu_top.limits.toml"
design = "designs/svu_top.json"

[files]
synth = "build/flow-top/1_synth.v"
odb = "build/flow-top/final.odb"
gds = "build/flow-top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_top.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/svu_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "svu_tile"
lef = "build/flow-tile/svu_tile.lef"
gds = "build/flow-tile/final.gds"
lib = { slow = "build/flow-tile/svu_tile_slow.lib", typical = "build/flow-tile/svu_tile_typical.lib", fast = "build/flow-tile/svu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Port budgets beyond the specification's
[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "lite_rst_n"
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "lite_clk"
driver = "BUFx2_ASAP7_75t_R"

# The functional ports keep their budgets in the shift mode
[[timing.port]]
name = "fill_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "axil_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
