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
