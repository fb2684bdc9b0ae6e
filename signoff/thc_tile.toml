# Saloum-THC tile, the hardened partition
include = "signoff/thc_tile.limits.toml"
design = "designs/thc_tile.json"

[files]
synth = "build/thc_tile/results/1_2_yosys.v"
odb = "build/thc_tile/results/6_final.odb"
gds = "build/thc_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thc_tile_shift.sdc"]

# The top's memories, for the bench that tests the tile where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the four scan chains are stitched after global placement"

# Tile boundary budget: every port is registered on both sides, the outside takes 60% of the period
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's reset arrives already synchronized by the top, so no reset bypass inside the tile reads test_mode; the port keeps the partition's test interface whole"
