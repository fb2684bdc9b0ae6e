# Tile pins

# Bits of the matching ports, each bus in index order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach port [get_ports $pattern] {
      lappend bits [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Places pins one pitch apart along an edge, from the given start
proc place_row {names edge start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die xMax]]
  set height [ord::dbu_to_microns [$die yMax]]
  set position $start
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer Metal2 -location [list $position [expr {$height - 0.5}]] -pin_size {0.2 1.0} }
      west { place_pin -pin_name $name -layer Metal3 -location [list 0.5 $position] -pin_size {1.0 0.2} }
      east { place_pin -pin_name $name -layer Metal3 -location [list [expr {$width - 0.5}] $position] -pin_size {1.0 0.2} }
    }
    set position [expr {$position + $pitch}]
  }
}

# North edge
# The feeder pins and clk sit at the middle, under the state macro and its capture registers.
# Each scan pair sits over the quarter of the tile that its chain covers. Pins are four Metal2
# tracks apart.
set north_pitch 1.92
place_row [port_names {scan_in[0] scan_out[0]}] north 108.0 $north_pitch
place_row [port_names {cfg_a_r* cfg_a_s* cfg_c* cfg_k_r* cfg_k_s* cfg_g*}] north 130.56 $north_pitch
place_row [port_names {scan_in[1] scan_out[1]}] north 300.0 $north_pitch
place_row [port_names {feed_in_valid feed_in_first feed_in_r* feed_in_s* feed_in_energy*}] north 326.4 $north_pitch
place_row [port_names {scan_en test_mode}] north 426.24 $north_pitch
place_row [port_names rst_n] north 435.84 $north_pitch
place_row [port_names clk] north 440.16 $north_pitch
place_row [port_names {feed_out_valid feed_out_changed feed_out_r* feed_out_s* feed_out_dx* feed_out_dy*}] north 449.28 $north_pitch
place_row [port_names {scan_in[2] scan_out[2]}] north 552.96 $north_pitch
place_row [port_names {scan_in[3] scan_out[3]}] north 770.4 $north_pitch

# West and east edges
# A halo output and the input that it feeds in the next tile sit at the same height, so the
# wires run straight across the channel. The 64 pins of each side are centred on the edge,
# four Metal3 tracks apart.
set halo_pitch 1.68
set halo_start 241.08
place_row [port_names {halo_up_in_r* halo_up_in_s* halo_up_out_r* halo_up_out_s*}] west $halo_start $halo_pitch
place_row [port_names {halo_dn_out_r* halo_dn_out_s* halo_dn_in_r* halo_dn_in_s*}] east $halo_start $halo_pitch

# A port left out above would be placed at random later
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    error "pin [$bterm getName] has no place on the tile's edges"
  }
}
