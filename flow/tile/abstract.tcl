# Timing view and abstract of the tile, for one corner
set corner $::env(TILE_CORNER)
set results $::env(TILE_RESULTS)
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
}

# The finished tile by default. CI gives an unrouted database in TILE_VIEW_ODB, whose outline and
# pins are final, and reads no parasitics for it.
set odb $results/6_final.odb
set views $results
if {[info exists ::env(TILE_VIEW_ODB)]} {
  set odb $::env(TILE_VIEW_ODB)
  set views $::env(TILE_VIEW_DIR)
}

read_liberty $lib_dir/[dict get $libraries $corner]
read_db $odb

# Parasitics of the corner
# Sign-off scales the extracted wire capacitance by 1.12 at the slow corner and 0.88 at the
# fast one. The view is written from a copy of the parasitics with the same scale, which the
# top's flat timing and the hand-off read too.
if {![info exists ::env(TILE_VIEW_ODB)]} {
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
  set spef $results/6_final_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $results/6_final.spef > $spef.new
  if {[exec grep -c "^\\*C_UNIT $scale PF$" $spef.new] != 1} {
    utl::error FLW 931 "No capacitance unit to scale in $results/6_final.spef."
  }
  file rename -force $spef.new $spef
  read_spef $spef
}

# Port budgets count from the built tree
set ::env(THC_TIMING_VIEW) 1
set ::clock_tree_built 1
read_sdc constraints/thc_tile_func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name thc_tile_$corner $views/thc_tile_$corner.lib
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $views/thc_tile.lef.new

# Antenna areas on the pins
source [file join [file dirname [info script]] .. antenna_lef.tcl]
annotate_antennas $views/thc_tile.lef.new $views/thc_tile.lef \
  [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef]
file delete $views/thc_tile.lef.new
