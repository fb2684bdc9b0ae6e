# Pin sides

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(TOP_MACRO_HALO)

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[regexp {u_tile(\d+)} $name -> index]} {
    set tile_right($index) [expr {[$box xMax] / $dbu}]
    set tile_top [expr {[$box yMax] / $dbu}]
  } elseif {[regexp {u_sram_eb\M} $name]} {
    set gap_west [expr {[$box xMax] / $dbu + $halo}]
  } elseif {[regexp {u_sram_da0\M} $name]} {
    set gap_east [expr {[$box xMin] / $dbu - $halo}]
  }
}
set last_tile [lindex [lsort -integer [array names tile_right]] end]

# Shot input in the gap of the north row
set_io_pin_constraint -pin_names {shot_in_*} -region [format "top:%.2f-%.2f" $gap_west $gap_east]

# Corrected shots at the foot of the east column
set column_west [expr {$tile_right($last_tile) + $halo}]
set column_east [expr {[$core xMax] / $dbu}]
set_io_pin_constraint -pin_names {shot_out_*} -region [format "bottom:%.2f-%.2f" $column_west $column_east]

# Fabric, clocks, resets and test on the west edge, above the tile row
set west_bottom [expr {$tile_top + $halo}]
set west_top [expr {[$die yMax] / $dbu - 10.0}]
set_io_pin_constraint -pin_names {clk rst_n hclk hresetn ahb_* scan_* test_mode} \
  -region [format "left:%.2f-%.2f" $west_bottom $west_top]
