# Rows around the macros

set halo $::env(TOP_MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# West of the tile row
# The gap between the core edge and tile 0 is a routing channel for the tile's tied halo_up
# inputs. Its rows are removed, since they would lie under no supply strap.
set tile_west [$core xMax]
set tile_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thc_tile"} {
    set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
    set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $tile_west && [$box yMax] <= $tile_top + $halo * $dbu} {
    odb::dbRow_destroy $row
  }
}

# Soft blockages in the state row
# The gaps between state SRAMs carry the energy, displacement and control wires between strips T
# and F. Global placement keeps out of them, so that these mouths stay free for routing, while
# repair and legalization may still put buffers there.
set state_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_sram_s\d} [$inst getName]]} {
    set box [$inst getBBox]
    lappend state_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set state_boxes [lsort -integer -index 0 $state_boxes]

set west_edge [$core xMin]
foreach box $state_boxes {
  lassign $box x0 y0 x1 y1
  set left [expr {$west_edge / $dbu}]
  set right [expr {$x0 / $dbu - $halo}]
  if {$right > $left} {
    create_blockage -region [list $left [expr {$y0 / $dbu}] $right [expr {$y1 / $dbu}]] -soft
    puts [format "Soft blockage %.2f to %.2f um" $left $right]
  }
  set west_edge [expr {$x1 + $halo * $dbu}]
}
