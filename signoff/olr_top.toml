include = "signoff/olr_top.limits.toml"
design = "designs/olr_top.json"
patience = 4

[files]
synth = "build/olr_top/1_synth.v"
odb = "build/olr_top/6_final.odb"
gds = "build/olr_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/olr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olr_top.shift.sdc"]

# TEST, CLOCK AND RESET PORTS
# Scan ports face the tester, and the clocks and resets are driven by the chip's own buffers.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "olr_tile"
lef = "build/olr_tile/views/olr_tile.lef"
gds = "build/olr_tile/6_final.gds"
lib = { slow = "build/olr_tile/views/olr_tile_ss.lib", typical = "build/olr_tile/views/olr_tile_tt.lib", fast = "build/olr_tile/views/olr_tile_ff.lib" }

[power]
macro_mw.fakeram7_256x32 = 3.0

# MUTANTS
# The tile is a hardened block with its own sign-off level, whose bench sweeps every pair unit at the
# threshold edge; the top's bench reaches the 512 pair units of the eight copies only through the cascade.
[[mutants.keep]]
module = "olr_tile"
reason = "hardened block, its mutants are judged at its own level by the tile bench"
