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
lib = { slow = "build/flow-tile/svu_tile_slow.lib", fast = "build/flow-tile/svu_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
