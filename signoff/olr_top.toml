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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_tile_0/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops in synthesis, but the chains are stitched at placement, so the scan inputs and outputs, every flop's scan input and the scan inputs of tile 0, where the top's chains enter the tiles, are wired only in the layout; the tile ignores its scan inputs while scan_en is low"

# REGISTER MAP
# Bits that no register holds are ignored on writes and read 0 (Filefish-OLR interface, section Register map),
# and the registers are word aligned.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte address bits of word-aligned registers, and write data bits that no register holds"

[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "read data bits that no register holds read 0"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_first_reg", "u_core_reset_sync.stage_second_reg"]
reason = "asynchronous core reset, asserted at once and released through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage_first_reg", "u_apb_reset_sync.stage_second_reg"]
reason = "asynchronous APB reset, asserted at once and released through two apb_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.apb_ready_reg", "u_cfg_ctrl.load_busy_reg", "u_cmd_sync.acknowledge_reg",
    "u_cmd_sync.core_ready_reg"]
reason = "single-bit levels of the command handshake and the status flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_command[*]_reg", "u_apb.g_step[*].step[*]_reg", "u_apb.ref_class[*]_reg",
    "u_apb.offset_eg[*]_reg", "u_apb.offset_tau[*]_reg", "u_apb.offset_jet[*]_reg", "u_apb.offset_mu[*]_reg"]
to = ["u_cmd_sync.command[*]_reg", "u_cmd_sync.load_steps[*]_reg", "u_cmd_sync.ref_copy[*]_reg",
    "u_cmd_sync.offset_eg_copy[*]_reg", "u_cmd_sync.offset_tau_copy[*]_reg", "u_cmd_sync.offset_jet_copy[*]_reg",
    "u_cmd_sync.offset_mu_copy[*]_reg"]
reason = "held by the APB side while its request is high, and copied in the core only when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.refused_reg", "u_cmd_sync.core_status[*]_reg"]
to = ["apb_pslverr_reg", "u_apb.core_reset_seen_reg", "u_apb.load_started_reg", "apb_prdata[*]_reg"]
reason = "held by the core while its acknowledge is high, and read by the APB side only when the synchronized acknowledge is seen"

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
