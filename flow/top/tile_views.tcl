# Tile abstract for the top, one corner per session

read_db $::env(TILE_ODB)
read_liberty $::env(TILE_CELL_LIB)
read_sdc $::env(TILE_SDC)

# The top drives the tile's pins with its own cells, so the model leaves out any driver that the
# tile's SDC puts on them. Otherwise every arc would carry the driver's delay twice.
set_drive 0 [all_inputs]

# Wire estimate once the tile is placed
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  source $::env(TILE_RC)
  estimate_parasitics -placement
}

if {[info exists ::env(TILE_CLOCKS_PROPAGATED)] && $::env(TILE_CLOCKS_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

if {[info exists ::env(TILE_LIB_OUT)]} {
  write_timing_model -library_name thc_tile_$::env(TILE_CORNER) $::env(TILE_LIB_OUT)
}
if {[info exists ::env(TILE_LEF_OUT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_LEF_OUT)
}
