include = "signoff/coal_tile.limits.toml"
design = "designs/coal_tile.json"

[files]
synth = "build/coal_tile/1_synth.v"
odb = "build/coal_tile/6_final.odb"
gds = "build/coal_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/coal_tile_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sdc/coal_tile_scan.sdc"]

# Scan chains are stitched by the project's script after placement, so the RTL and the
# synthesized netlist have the scan ports unconnected. Functional comparison holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after synthesis by the project's own odb scripts"
