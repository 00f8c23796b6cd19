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
