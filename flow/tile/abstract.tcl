# Timing view and abstract of the finished tile, for one corner
set corner $::env(TILE_CORNER)
set results $::env(TILE_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
}

read_liberty $lib_dir/[dict get $libraries $corner]
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Port budgets count from the built tree
set ::env(THC_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/thc_tile_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name thc_tile_$corner $results/thc_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/thc_tile.lef
}
