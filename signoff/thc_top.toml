# Saloum-THC top level
include = "signoff/thc_top.limits.toml"
design = "design.json"

# Tile views: the routed tile's by default; CI gives those it writes from the tile's floorplan
[vars]
tile_views = "build/thc_tile/results"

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
lef = "$tile_views/thc_tile.lef"
gds = "build/thc_tile/results/6_final.gds"
lib = { slow = "$tile_views/thc_tile_slow.lib", fast = "$tile_views/thc_tile_fast.lib", typical = "$tile_views/thc_tile_typ.lib" }
report = "build/signoff/thc_tile/report.json"

# hresetn is released synchronously to hclk, so it is timed with the AHB-Lite inputs
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 11.0]

# Power over the bench's steady window, after both resets and the first step start
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB-Lite transfer completes in its data phase with an OKAY response: register writes are taken at once and only COMMIT sends the set across the crossing, so the slave never inserts a wait state or an error"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the registers are word-aligned and at most 16 bits wide, so the byte offset and the upper half of the write data carry nothing, and a slave without wait states treats SEQ and NONSEQ transfers alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the top's six chains are stitched after global placement, and the tiles' chains are stitched inside the tiles"

# Crossings between clk and hclk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_release.data_out", "u_reset_sync.u_release.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop synchronizer; test_mode bypasses it in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_cfg_sync.acknowledge", "u_config.u_cfg_sync.request", "u_config.u_cfg_sync.set_ready", "u_config.u_status_sync.acknowledge", "u_config.u_status_sync.request"]
reason = "request and acknowledge toggles of the configuration and status crossings, and the compute end's need level, each into a thc_sync2 of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cfg_sync.held", "u_config.u_cfg_sync.held_answer"]
to = ["u_config.u_cfg_sync.captured", "u_config.u_cfg_sync.set_ready"]
reason = "held transfer register of the configuration crossing, loaded only while the crossing is idle and captured only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_status_sync.held"]
to = ["u_config.u_status_sync.captured"]
reason = "held status word, loaded only while the crossing is idle and captured only when the synchronized request differs from the acknowledge"
