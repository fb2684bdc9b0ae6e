# Saloum-THC top level
include = "signoff/thc_top.limits.toml"
design = "design.json"

[files]
synth = "build/thc_top/results/1_synth.v"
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
