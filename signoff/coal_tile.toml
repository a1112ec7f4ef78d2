include = "signoff/coal_tile.limits.toml"
design = "designs/coal_tile.json"

[files]
synth = "build/coal_tile/1_synth.v"
odb = "build/coal_tile/6_final.odb"
gds = "build/coal_tile/6_final.gds"

# Tile port budgets: the top's budget plus the top's wire to the tile pin
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["in_*"]
modes = ["func", "scan"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["out_*", "csr_*"]
modes = ["func", "scan"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# The valid bits feed the input buffer's slot-gate enables through its push and slot decode
[[timing.port]]
name = ["out_valid", "out_word_valid*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rst_n"]
modes = ["func", "scan"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["rr_in_*"]
modes = ["func", "scan"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = ["rr_out_*"]
modes = ["func", "scan"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*"]
modes = ["scan"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["scan"]
output_ns = [0.0, 4.5]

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
