# Constraints of one mode with the built tree's port budgets written out as numbers
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $::env(TILE_VIEWS)/thc_tile_slow.lib
read_db $::env(TOP_RESULTS)/6_final.odb
read_spef $::env(TOP_RESULTS)/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/thc_top_$::env(TOP_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/thc_top_$::env(TOP_MODE).sdc
