# Macro rows of thc_top

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]

set halo $::env(TOP_MACRO_HALO)
set channel $::env(TOP_TILE_CHANNEL)
set west_gap $::env(TOP_TILE_WEST_GAP)
set feeder_height $::env(TOP_FEEDER_HEIGHT)
set shot_gap $::env(TOP_SHOT_GAP)
set row_spacing $::env(TOP_ROW_SPACING)

# Positions snap down to the site grid in x and to row boundaries in y, so channels never grow.
proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# Macros by role
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] eq "thc_tile" && [regexp {u_tile(\d+)} $name -> index]} {
    dict set tiles $index $inst
  } elseif {[string match RM_IHPSG13_* [$master getName]] && [regexp {u_sram_([a-z]+\d?)} $name -> role]} {
    dict set srams $role $inst
  } else {
    utl::error FLW 901 "No rule places macro $name ([$master getName])."
  }
}
foreach role {ea eb da0 da1 db0 db1} {
  if {![dict exists $srams $role]} {
    utl::error FLW 902 "SRAM u_sram_$role is missing."
  }
}

# place_macro may shift a macro by a few tracks to align its pins.
proc place_at {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tile row, on the core's south edge and close to its west edge
set tile_y $core_y0
set tile_top $core_y0
set x [expr {$core_x0 + $west_gap}]
foreach index [lsort -integer [dict keys $tiles]] {
  set tile [dict get $tiles $index]
  set x [snap $x $core_x0 $site_width]
  place_at $tile $x $tile_y
  set tile_top [expr {max($tile_top, $tile_y + [height_of $tile])}]
  set x [expr {$x + [width_of $tile] + $channel}]
}

# State row, each S_t centred over tile t
set state_y [expr {$tile_top + $halo + $feeder_height + $halo}]
set state_y [expr {$core_y0 + ceil(($state_y - $core_y0) / $row_height - 1e-6) * $row_height}]
foreach index [lsort -integer [dict keys $tiles]] {
  if {![dict exists $srams s$index]} {
    utl::error FLW 903 "State SRAM u_sram_s$index is missing."
  }
  set sram [dict get $srams s$index]
  set tile [dict get $tiles $index]
  set tile_x [expr {[lindex [$tile getLocation] 0] / $dbu}]
  set x [snap [expr {$tile_x + ([width_of $tile] - [width_of $sram]) / 2.0}] $core_x0 $site_width]
  place_at $sram $x $state_y
}

# North row against the core's north edge, with the shot input gap on the core's centre line
set north_height [height_of [dict get $srams ea]]
set north_y [snap [expr {$core_y1 - $north_height}] $core_y0 $row_height]
set centre [expr {($core_x0 + $core_x1) / 2.0}]

set x [expr {$centre - $shot_gap / 2.0}]
foreach role {eb ea} {
  set sram [dict get $srams $role]
  set x [snap [expr {$x - [width_of $sram]}] $core_x0 $site_width]
  place_at $sram $x $north_y
  set x [expr {$x - $row_spacing}]
}

set x [expr {$centre + $shot_gap / 2.0}]
foreach role {da0 da1 db0 db1} {
  set sram [dict get $srams $role]
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  place_at $sram $x $north_y
  set x [expr {$x + [width_of $sram] + $row_spacing}]
}

set logic_height [expr {$north_y - $halo - ($state_y + [height_of [dict get $srams s0]] + $halo)}]
puts [format "Strip T %.2f um, strip F %.2f um" $logic_height [expr {$state_y - $halo - $tile_top - $halo}]]
