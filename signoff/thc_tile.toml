# Saloum-THC tile, the hardened partition
include = "signoff/thc_tile.limits.toml"
design = "designs/thc_tile.json"

[files]
synth = "build/thc_tile/results/1_synth.v"
odb = "build/thc_tile/results/6_final.odb"
gds = "build/thc_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thc_tile_shift.sdc"]
