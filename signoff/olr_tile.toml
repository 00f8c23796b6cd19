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
