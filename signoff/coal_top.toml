include = "signoff/coal_top.limits.toml"
design = "designs/coal_top.json"
patience = 4

[files]
synth = "build/coal_top/1_synth.v"
odb = "build/coal_top/6_final.odb"
gds = "build/coal_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/coal_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sdc/coal_top_scan.sdc"]

[[macro]]
name = "coal_tile"
lef = "build/coal_tile/views/coal_tile.lef"
gds = "build/coal_tile/6_final.gds"
lib = { slow = "build/coal_tile/views/coal_tile_SS.lib", typical = "build/coal_tile/views/coal_tile_TT.lib", fast = "build/coal_tile/views/coal_tile_FF.lib" }
report = "build/signoff/coal_tile/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis by the project's own odb scripts"
