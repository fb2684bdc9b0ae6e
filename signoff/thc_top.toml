# Saloum-THC top level
include = "signoff/thc_top.limits.toml"
design = "design.json"

[files]
synth = "build/thc_top/results/1_2_yosys.v"
odb = "build/thc_top/results/6_final.odb"
gds = "build/thc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/thc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/thc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "thc_tile"
lef = "build/thc_tile/results/thc_tile.lef"
gds = "build/thc_tile/results/6_final.gds"
lib = { slow = "build/thc_tile/results/thc_tile_slow.lib", fast = "build/thc_tile/results/thc_tile_fast.lib", typical = "build/thc_tile/results/thc_tile_typ.lib" }

# hresetn is released synchronously to hclk, so it is timed with the AHB-Lite inputs
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]

# Power over the bench's steady window, after both resets and the first step start
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
