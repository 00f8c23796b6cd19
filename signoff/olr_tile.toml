include = "signoff/olr_tile.limits.toml"
design = "designs/olr_tile.json"

[files]
synth = "build/olr_tile/1_synth.v"
odb = "build/olr_tile/6_final.odb"
gds = "build/olr_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/olr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olr_tile.shift.sdc"]

# PORT BUDGETS
# The tile's own share of the neighbour relation, derived in the specification (section Tile port budgets).
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [-0.035, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "casc_in*"
input_ns = [0.0, 0.525]

[[timing.port]]
name = "cfg_in_*"
input_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.525]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.525]

[[timing.port]]
name = "casc_out*"
output_ns = [-0.035, 0.525]

[[timing.port]]
name = "cfg_out_*"
output_ns = [-0.035, 0.525]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.035, 0.525]

# SCAN
[[inserted]]
hold = { scan_en_in = 0, test_mode_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops in synthesis, but the chains are stitched at placement, so the scan inputs and outputs and every flop's scan input are wired only in the layout"
