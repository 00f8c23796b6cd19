include = "signoff/olr_top.limits.toml"
design = "designs/olr_top.json"
patience = 4

# The build folders and the tile's delivered views. CI points tile_views at interim views of the placed tile.
[vars]
top_build = "build/olr_top"
tile_build = "build/olr_tile"
tile_views = "build/olr_tile/views"
tile_report = "build/signoff_tile/report.json"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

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
lef = "$tile_views/olr_tile.lef"
gds = "$tile_build/6_final.gds"
lib = { slow = "$tile_views/olr_tile_ss.lib", typical = "$tile_views/olr_tile_tt.lib", fast = "$tile_views/olr_tile_ff.lib" }
report = "$tile_report"

[power]
macro_mw.fakeram7_256x32 = 3.0
# The kit gives no power for its abstract SRAM model, so each SRAM is taken at the planned 3 mW, an estimate.

# BUMPS
# The supplies enter through a micro-bump array of 16 um bumps at a 43.2 um pitch in x, two M9 strap pitches,
# in three rows 43 um apart at 1/6, 1/2 and 5/6 of the die height. VDD and VSS alternate as on a checkerboard,
# each bump sitting on an M9 strap of its own net (VSS bumps 10.8 um east of the column, on the VSS strap).
# M9 is thin, so every bump is modelled as three feed points on its strap under the 16 um pad (at its centre
# and 6 um above and below) rather than as one point. Straps from the grid script: x of the strap centre.
sources.VDD = [
    ["M9", 15.880, 15.52], ["M9", 15.880, 21.52], ["M9", 15.880, 27.52],  # VDD bump, column 0, row 0
    ["M9", 102.280, 15.52], ["M9", 102.280, 21.52], ["M9", 102.280, 27.52],  # VDD bump, column 2, row 0
    ["M9", 188.680, 15.52], ["M9", 188.680, 21.52], ["M9", 188.680, 27.52],  # VDD bump, column 4, row 0
    ["M9", 275.080, 15.52], ["M9", 275.080, 21.52], ["M9", 275.080, 27.52],  # VDD bump, column 6, row 0
    ["M9", 361.480, 15.52], ["M9", 361.480, 21.52], ["M9", 361.480, 27.52],  # VDD bump, column 8, row 0
    ["M9", 447.880, 15.52], ["M9", 447.880, 21.52], ["M9", 447.880, 27.52],  # VDD bump, column 10, row 0
    ["M9", 534.280, 15.52], ["M9", 534.280, 21.52], ["M9", 534.280, 27.52],  # VDD bump, column 12, row 0
    ["M9", 59.080, 58.56], ["M9", 59.080, 64.56], ["M9", 59.080, 70.56],  # VDD bump, column 1, row 1
    ["M9", 145.480, 58.56], ["M9", 145.480, 64.56], ["M9", 145.480, 70.56],  # VDD bump, column 3, row 1
    ["M9", 231.880, 58.56], ["M9", 231.880, 64.56], ["M9", 231.880, 70.56],  # VDD bump, column 5, row 1
    ["M9", 318.280, 58.56], ["M9", 318.280, 64.56], ["M9", 318.280, 70.56],  # VDD bump, column 7, row 1
    ["M9", 404.680, 58.56], ["M9", 404.680, 64.56], ["M9", 404.680, 70.56],  # VDD bump, column 9, row 1
    ["M9", 491.080, 58.56], ["M9", 491.080, 64.56], ["M9", 491.080, 70.56],  # VDD bump, column 11, row 1
    ["M9", 15.880, 101.60], ["M9", 15.880, 107.60], ["M9", 15.880, 113.60],  # VDD bump, column 0, row 2
    ["M9", 102.280, 101.60], ["M9", 102.280, 107.60], ["M9", 102.280, 113.60],  # VDD bump, column 2, row 2
    ["M9", 188.680, 101.60], ["M9", 188.680, 107.60], ["M9", 188.680, 113.60],  # VDD bump, column 4, row 2
    ["M9", 275.080, 101.60], ["M9", 275.080, 107.60], ["M9", 275.080, 113.60],  # VDD bump, column 6, row 2
    ["M9", 361.480, 101.60], ["M9", 361.480, 107.60], ["M9", 361.480, 113.60],  # VDD bump, column 8, row 2
    ["M9", 447.880, 101.60], ["M9", 447.880, 107.60], ["M9", 447.880, 113.60],  # VDD bump, column 10, row 2
    ["M9", 534.280, 101.60], ["M9", 534.280, 107.60], ["M9", 534.280, 113.60],  # VDD bump, column 12, row 2
]
sources.VSS = [
    ["M9", 69.880, 15.52], ["M9", 69.880, 21.52], ["M9", 69.880, 27.52],  # VSS bump, column 1, row 0
    ["M9", 156.280, 15.52], ["M9", 156.280, 21.52], ["M9", 156.280, 27.52],  # VSS bump, column 3, row 0
    ["M9", 242.680, 15.52], ["M9", 242.680, 21.52], ["M9", 242.680, 27.52],  # VSS bump, column 5, row 0
    ["M9", 329.080, 15.52], ["M9", 329.080, 21.52], ["M9", 329.080, 27.52],  # VSS bump, column 7, row 0
    ["M9", 415.480, 15.52], ["M9", 415.480, 21.52], ["M9", 415.480, 27.52],  # VSS bump, column 9, row 0
    ["M9", 501.880, 15.52], ["M9", 501.880, 21.52], ["M9", 501.880, 27.52],  # VSS bump, column 11, row 0
    ["M9", 26.680, 58.56], ["M9", 26.680, 64.56], ["M9", 26.680, 70.56],  # VSS bump, column 0, row 1
    ["M9", 113.080, 58.56], ["M9", 113.080, 64.56], ["M9", 113.080, 70.56],  # VSS bump, column 2, row 1
    ["M9", 199.480, 58.56], ["M9", 199.480, 64.56], ["M9", 199.480, 70.56],  # VSS bump, column 4, row 1
    ["M9", 285.880, 58.56], ["M9", 285.880, 64.56], ["M9", 285.880, 70.56],  # VSS bump, column 6, row 1
    ["M9", 372.280, 58.56], ["M9", 372.280, 64.56], ["M9", 372.280, 70.56],  # VSS bump, column 8, row 1
    ["M9", 458.680, 58.56], ["M9", 458.680, 64.56], ["M9", 458.680, 70.56],  # VSS bump, column 10, row 1
    ["M9", 545.080, 58.56], ["M9", 545.080, 64.56], ["M9", 545.080, 70.56],  # VSS bump, column 12, row 1
    ["M9", 69.880, 101.60], ["M9", 69.880, 107.60], ["M9", 69.880, 113.60],  # VSS bump, column 1, row 2
    ["M9", 156.280, 101.60], ["M9", 156.280, 107.60], ["M9", 156.280, 113.60],  # VSS bump, column 3, row 2
    ["M9", 242.680, 101.60], ["M9", 242.680, 107.60], ["M9", 242.680, 113.60],  # VSS bump, column 5, row 2
    ["M9", 329.080, 101.60], ["M9", 329.080, 107.60], ["M9", 329.080, 113.60],  # VSS bump, column 7, row 2
    ["M9", 415.480, 101.60], ["M9", 415.480, 107.60], ["M9", 415.480, 113.60],  # VSS bump, column 9, row 2
    ["M9", 501.880, 101.60], ["M9", 501.880, 107.60], ["M9", 501.880, 113.60],  # VSS bump, column 11, row 2
]

# MUTANTS
# The tile is a hardened block with its own sign-off level, whose bench sweeps every pair unit at the
# threshold edge; the top's bench reaches the 512 pair units of the eight copies only through the cascade.
[[mutants.keep]]
module = "olr_tile"
reason = "hardened block, its mutants are judged at its own level by the tile bench"
