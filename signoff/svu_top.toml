include = "signoff/svu_top.limits.toml"
design = "designs/svu_top.json"

# lite_clk is divided from core_clk outside the unit, so the two keep a
# fixed phase, and every path between them is timed (Specification, Clocks)
related_clocks = [["core_clk", "lite_clk"]]

[files]
synth = "build/flow-top/1_synth.v"
odb = "build/flow-top/final.odb"
gds = "build/flow-top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svu_top.sdc", "constraints/svu_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/svu_top.sdc"]

# Supply bumps and SRAM power
# One feed point sits at each bump's center on the M9 mesh (Integration,
# Power). The SRAMs' models carry no power, so the specification's figures
# are added.
[power]
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 25.0, 75.0], ["M9", 25.0, 125.0], ["M9", 25.0, 175.0],
    ["M9", 25.0, 225.0], ["M9", 25.0, 275.0], ["M9", 75.0, 25.0], ["M9", 75.0, 75.0],
    ["M9", 75.0, 125.0], ["M9", 75.0, 175.0], ["M9", 75.0, 225.0], ["M9", 75.0, 275.0],
    ["M9", 125.0, 25.0], ["M9", 125.0, 75.0], ["M9", 125.0, 125.0], ["M9", 125.0, 175.0],
    ["M9", 125.0, 225.0], ["M9", 125.0, 275.0], ["M9", 175.0, 25.0], ["M9", 175.0, 75.0],
    ["M9", 175.0, 125.0], ["M9", 175.0, 175.0], ["M9", 175.0, 225.0], ["M9", 175.0, 275.0],
    ["M9", 225.0, 25.0], ["M9", 225.0, 75.0], ["M9", 225.0, 125.0], ["M9", 225.0, 175.0],
    ["M9", 225.0, 225.0], ["M9", 225.0, 275.0], ["M9", 275.0, 25.0], ["M9", 275.0, 75.0],
    ["M9", 275.0, 125.0], ["M9", 275.0, 175.0], ["M9", 275.0, 225.0], ["M9", 275.0, 275.0],
    ["M9", 325.0, 25.0], ["M9", 325.0, 75.0], ["M9", 325.0, 125.0], ["M9", 325.0, 175.0],
    ["M9", 325.0, 225.0], ["M9", 325.0, 275.0], ["M9", 375.0, 25.0], ["M9", 375.0, 75.0],
    ["M9", 375.0, 125.0], ["M9", 375.0, 175.0], ["M9", 375.0, 225.0], ["M9", 375.0, 275.0],
]
sources.VSS = [
    ["M9", 50.0, 50.0], ["M9", 50.0, 100.0], ["M9", 50.0, 150.0], ["M9", 50.0, 200.0],
    ["M9", 50.0, 250.0], ["M9", 100.0, 50.0], ["M9", 100.0, 100.0], ["M9", 100.0, 150.0],
    ["M9", 100.0, 200.0], ["M9", 100.0, 250.0], ["M9", 150.0, 50.0], ["M9", 150.0, 100.0],
    ["M9", 150.0, 150.0], ["M9", 150.0, 200.0], ["M9", 150.0, 250.0], ["M9", 200.0, 50.0],
    ["M9", 200.0, 100.0], ["M9", 200.0, 150.0], ["M9", 200.0, 200.0], ["M9", 200.0, 250.0],
    ["M9", 250.0, 50.0], ["M9", 250.0, 100.0], ["M9", 250.0, 150.0], ["M9", 250.0, 200.0],
    ["M9", 250.0, 250.0], ["M9", 300.0, 50.0], ["M9", 300.0, 100.0], ["M9", 300.0, 150.0],
    ["M9", 300.0, 200.0], ["M9", 300.0, 250.0], ["M9", 350.0, 50.0], ["M9", 350.0, 100.0],
    ["M9", 350.0, 150.0], ["M9", 350.0, 200.0], ["M9", 350.0, 250.0], ["M9", 400.0, 50.0],
    ["M9", 400.0, 100.0], ["M9", 400.0, 150.0], ["M9", 400.0, 200.0], ["M9", 400.0, 250.0],
]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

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

# South-edge pin order for the fabric router
# make signoff writes it from the routed top (make pin-order) before this run.
[[rebuilt]]
committed = "doc/pin_order_svu_top.csv"
built = "build/handoff/pin_order_svu_top.csv"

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

# AXI4-Lite bits that the register map does not use
# Responses are OKAY or SLVERR only, addresses are word aligned, and no
# register is wider than 11 bits or takes more than two byte strobes
# (Interface, AXI4-Lite port).
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "responses are OKAY or SLVERR only"

[[allow]]
what = "unread_input"
names = [
    "axil_awaddr[0]",
    "axil_awaddr[1]",
    "axil_araddr[0]",
    "axil_araddr[1]",
    "axil_wstrb[2]",
    "axil_wstrb[3]",
    "axil_wdata[11]",
    "axil_wdata[12]",
    "axil_wdata[13]",
    "axil_wdata[14]",
    "axil_wdata[15]",
    "axil_wdata[16]",
    "axil_wdata[17]",
    "axil_wdata[18]",
    "axil_wdata[19]",
    "axil_wdata[20]",
    "axil_wdata[21]",
    "axil_wdata[22]",
    "axil_wdata[23]",
    "axil_wdata[24]",
    "axil_wdata[25]",
    "axil_wdata[26]",
    "axil_wdata[27]",
    "axil_wdata[28]",
    "axil_wdata[29]",
    "axil_wdata[30]",
    "axil_wdata[31]",
]
reason = "address bits 1 and 0, data bits above the widest register and the strobes of bytes 2 and 3 are not used"

# Scan inputs in the functional mode
# The func mode makes the chain ports false paths, since scan_en holds
# every scan mux on its functional input (Specification, Scan).
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_column[*].u_north.scan_in", "g_column[*].u_south.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in func, so the chains' inputs reach no functional register"
