# Floorplan and scan targets on a placed thc_tile or thc_top, or on the top's floorplan

set violations 0
set level unknown

proc fail {check message} {
  global violations
  incr violations
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc note {check message} {
  puts "INFO $check: $message"
}

proc finish {} {
  global violations level
  puts "floorplan check of $level: $violations violations"
  exit [expr {$violations > 0}]
}

# Inputs
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail inputs "$name is not set or does not name a readable file"
  }
}
if {$violations > 0} {
  finish
}
puts "database $::env(CHECK_ODB)"
puts "settings $::env(CHECK_CONFIG)"

# Stage
# A floorplan database has its macros, rows, supply grid and pins but no placed standard cells,
# so the cells' placement, their keep-outs and the utilization are judged on a placed database only.
set stage placement
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {floorplan placement}} {
  fail inputs "CHECK_STAGE is $stage, not floorplan or placement"
  finish
}
puts "stage $stage"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {thc_tile thc_top}} {
  fail inputs "the database holds $level, not thc_tile or thc_top"
  finish
}

# Flow settings
# $(NAME) is expanded from the same file only. A setting that still refers to anything else
# cannot be read here and fails.
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  regsub {#.*$} $line {} line
  if {[regexp {^\s*(export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([?:]?)=(.*)$} $line -> export name kind value]} {
    if {$kind eq "?" && [dict exists $settings $name]} {
      continue
    }
    dict set settings $name [string trim $value]
  }
}
close $config

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    fail settings "$name is not set"
    return ""
  }
  set value [dict get $settings $name]
  for {set depth 0} {$depth < 8 && [regexp {\$[({]([A-Za-z0-9_]+)[)}]} $value -> reference]} {incr depth} {
    if {![dict exists $settings $reference]} {
      break
    }
    set expansion [dict get $settings $reference]
    set value [string map [list "\$($reference)" $expansion "\${$reference}" $expansion] $value]
  }
  if {[string first {$} $value] >= 0} {
    fail settings "$name cannot be read ($value)"
    return ""
  }
  return $value
}

proc numbers {name count} {
  set value [setting $name]
  if {$value eq ""} {
    return ""
  }
  if {[llength $value] != $count} {
    fail settings "$name holds [llength $value] values, $count expected ($value)"
    return ""
  }
  foreach number $value {
    if {![string is double -strict $number]} {
      fail settings "$name is not numeric ($value)"
      return ""
    }
  }
  return $value
}

set design_name [setting DESIGN_NAME]
if {$design_name ne "" && $design_name ne $level} {
  fail settings "DESIGN_NAME is $design_name, but the database holds $level"
}

# Outline
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc corners {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
  set planned [numbers $name 4]
  if {$planned eq ""} {
    continue
  }
  set actual [corners $box]
  set matches 1
  foreach a $actual p $planned {
    if {abs($a - $p) > 0.005} {
      set matches 0
    }
  }
  if {$matches} {
    pass outline "[string tolower $name] $actual um as set"
  } else {
    fail outline "[string tolower $name] is $actual um in the database, $planned um in the settings"
  }
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set planned_macros {}
if {$level eq "thc_top"} {
  set planned_macros {
    u_sram_ea u_sram_eb u_sram_da0 u_sram_da1 u_sram_db0 u_sram_db1
    u_sram_s0 u_sram_s1 u_sram_s2 u_sram_s3
    u_tile0 u_tile1 u_tile2 u_tile3
  }
}

# An SRAM is found below its wrapper (u_sram_ea.u_macro)
set role_of {}
foreach inst $macros {
  set name [$inst getName]
  set role ""
  foreach planned $planned_macros {
    if {$name eq $planned || [string match "$planned.*" $name] || [string match "$planned/*" $name]} {
      set role $planned
    }
  }
  if {$role eq ""} {
    fail macros "$name ([[$inst getMaster] getName]) has no place in the $level floorplan"
    continue
  }
  if {[dict exists $role_of $role]} {
    fail macros "$role is held by both [[dict get $role_of $role] getName] and $name"
    continue
  }
  dict set role_of $role $inst
}
foreach planned $planned_macros {
  if {![dict exists $role_of $planned]} {
    fail macros "$planned is missing"
  }
}

set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ne "R0"} {
    fail macros "$name is [$inst getOrient], not R0"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macros "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    incr macro_faults
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name at [corners $box] um is not inside the core"
    incr macro_faults
  }
}
if {[llength $macros] == 0 && [llength $planned_macros] == 0} {
  pass macros "none, as planned for $level"
} elseif {$macro_faults == 0} {
  pass macros "[llength $macros] macros, all R0, fixed and inside the core"
}

proc role_boxes {roles} {
  global role_of
  set boxes {}
  foreach role $roles {
    if {[dict exists $role_of $role]} {
      lappend boxes [[dict get $role_of $role] getBBox]
    }
  }
  return $boxes
}

# Aspect ratio and tile row
if {$level eq "thc_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  set message [format "die %.1f x %.1f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
  if {abs($aspect / 3.5 - 1.0) <= 0.02} {
    pass outline "$message, within 2% of 3.5:1"
  } else {
    fail outline "$message, more than 2% off 3.5:1"
  }

  set tile_boxes [lsort -integer -index 0 [lmap box [role_boxes {u_tile0 u_tile1 u_tile2 u_tile3}] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set channels {}
  for {set index 1} {$index < [llength $tile_boxes]} {incr index} {
    lassign [lindex $tile_boxes [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1
    lassign [lindex $tile_boxes $index] east_x0 east_y0 east_x1 east_y1
    set channel [um [expr {$east_x0 - $west_x1}]]
    lappend channels [format %.2f $channel]
    if {$west_y0 != $east_y0 || $west_y1 != $east_y1} {
      fail outline "tiles at x [um $west_x0] and [um $east_x0] um are not in one row"
    } elseif {$channel < 0} {
      fail outline "tiles at x [um $west_x0] and [um $east_x0] um overlap"
    } elseif {$channel > 30.0 + 1e-6} {
      fail outline [format "channel of %.2f um east of the tile at x %.2f um, 30 um at most" $channel [um $west_x0]]
    }
  }
  if {[llength $tile_boxes] < 2} {
    fail outline "[llength $tile_boxes] tiles, so no channel can be measured"
  } else {
    note outline "channels between tiles $channels um"
  }
}

# Standard cells
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  lappend cells $inst
}
if {$stage eq "floorplan"} {
  note placement "not checked on a floorplan, $unplaced of [llength $cells] standard cells not placed yet"
} elseif {$unplaced > 0} {
  fail placement "$unplaced of [llength $cells] standard cells are not placed"
} else {
  pass placement "[llength $cells] standard cells placed"
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

proc overlap_area {a_x0 a_y0 a_x1 a_y1 b_x0 b_y0 b_x1 b_y1} {
  set dx [expr {min($a_x1, $b_x1) - max($a_x0, $b_x0)}]
  set dy [expr {min($a_y1, $b_y1) - max($a_y0, $b_y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# Keep-outs
# The top cuts its rows around the macros rather than giving them halos. A macro counts as
# kept out when it carries a halo of its own, or when no row reaches into the ring around it
# except under a hard placement blockage.
set halo_boxes {}
if {[llength $macros] > 0} {
  set halo [numbers MACRO_PLACE_HALO 2]
  if {$halo ne ""} {
    lassign $halo halo_x halo_y
    if {$halo_x < 20.0 || $halo_y < 20.0} {
      fail keepouts "MACRO_PLACE_HALO is $halo um, the floorplan keeps 20 um around every macro"
    }
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set hard_blockages {}
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        set box [$blockage getBBox]
        lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach inst $macros {
      set box [$inst getBBox]
      set ring [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
      lappend halo_boxes [list [$inst getName] {*}$ring]

      set own [$inst getHalo]
      if {$own ne "NULL" && [$own xMin] >= $halo_x && [$own xMax] >= $halo_x && [$own yMin] >= $halo_y && [$own yMax] >= $halo_y} {
        continue
      }
      set open_rows 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_corners [list [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
        if {[overlap_area {*}$row_corners {*}$ring] == 0.0} {
          continue
        }
        set piece [list [expr {max([lindex $row_corners 0], [lindex $ring 0])}] [expr {max([lindex $row_corners 1], [lindex $ring 1])}] \
          [expr {min([lindex $row_corners 2], [lindex $ring 2])}] [expr {min([lindex $row_corners 3], [lindex $ring 3])}]]
        set covered 0
        foreach blockage $hard_blockages {
          if {[overlap_area {*}$blockage {*}$piece] >= [overlap_area {*}$piece {*}$piece]} {
            set covered 1
          }
        }
        if {!$covered} {
          incr open_rows
        }
      }
      if {$open_rows > 0} {
        fail keepouts "[$inst getName] has no keep-out, $open_rows rows reach into its [um $halo_x] x [um $halo_y] um halo"
      }
    }
  }
}

set intruders 0
# The floorplan step puts tie cells next to their loads, which are not placed yet, so cells are
# held against the halos only once placed.
if {$stage eq "placement"} {
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    foreach halo_box $halo_boxes {
      lassign $halo_box macro_name x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        if {$intruders <= 20} {
          fail keepouts "[$inst getName] at [corners $box] um is inside the halo of $macro_name"
        }
      }
    }
  }
}
if {$intruders > 20} {
  fail keepouts "[expr {$intruders - 20}] more cells inside macro halos"
}
if {[llength $macros] == 0} {
  pass keepouts "no macros in $level"
} elseif {$intruders == 0 && [llength $halo_boxes] == [llength $macros]} {
  if {$stage eq "floorplan"} {
    pass keepouts "halo around each of [llength $macros] macros, no row inside one, cells not placed yet"
  } else {
    pass keepouts "halo around each of [llength $macros] macros, no standard cell inside one"
  }
}

# Utilization
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [cell_area $inst]}]
  }
  note utilization [format "not checked on a floorplan, %d standard cells of %.0f um2 not placed yet" \
    [llength $cells] [expr {$area / $dbu / $dbu}]]
}
if {$level eq "thc_tile"} {
  if {$stage eq "placement"} {
    set area 0.0
    foreach inst $cells {
      set area [expr {$area + [cell_area $inst]}]
    }
    set utilization [expr {$area / ([$core dx] * double([$core dy]))}]

    # The tree, repair and scan grow the cell area by about 15% after synthesis, and some of it is
    # in by placement, so a placed tile on course for 58% lies between 58% / 1.15 and 58%.
    set lowest [expr {0.58 / 1.15}]
    set highest 0.58
    set message [format "%.1f%% of the core (%.0f um2 of cells), placement band %.1f%% to %.1f%%" \
      [expr {100 * $utilization}] [expr {$area / $dbu / $dbu}] [expr {100 * $lowest}] [expr {100 * $highest}]]
    if {$utilization >= $lowest && $utilization <= $highest} {
      pass utilization $message
    } else {
      fail utilization $message
    }
  }
} else {
  # Strip T lies between the halos of the north and state macro rows, strip F between those of
  # the state row and the tile row. Both span the core.
  set north_boxes [role_boxes {u_sram_ea u_sram_eb u_sram_da0 u_sram_da1 u_sram_db0 u_sram_db1}]
  set state_boxes [role_boxes {u_sram_s0 u_sram_s1 u_sram_s2 u_sram_s3}]
  set tile_boxes [role_boxes {u_tile0 u_tile1 u_tile2 u_tile3}]
  if {[llength $north_boxes] == 0 || [llength $state_boxes] == 0 || [llength $tile_boxes] == 0 || ![info exists halo_y]} {
    fail utilization "the strips cannot be found without the three macro rows and the halo"
  } else {
    set north_bottom [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]
    set state_bottom [tcl::mathfunc::min {*}[lmap box $state_boxes {$box yMin}]]
    set state_top [tcl::mathfunc::max {*}[lmap box $state_boxes {$box yMax}]]
    set tile_top [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
    set strips [list \
      T [list [$core xMin] [expr {$state_top + $halo_y}] [$core xMax] [expr {$north_bottom - $halo_y}]] \
      F [list [$core xMin] [expr {$tile_top + $halo_y}] [$core xMax] [expr {$state_bottom - $halo_y}]]]

    set outside_count 0
    set outside_area 0.0
    set strip_area {T 0.0 F 0.0}
    set strip_count {T 0 F 0}
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set strip ""
      foreach {name bounds} $strips {
        lassign $bounds x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set strip $name
        }
      }
      if {$strip eq ""} {
        incr outside_count
        set outside_area [expr {$outside_area + [cell_area $inst]}]
      } else {
        dict incr strip_count $strip
        dict set strip_area $strip [expr {[dict get $strip_area $strip] + [cell_area $inst]}]
      }
    }

    foreach {name bounds} $strips {
      lassign $bounds x0 y0 x1 y1
      if {$y1 <= $y0} {
        fail utilization "strip $name has no height between its macro rows"
        continue
      }
      set row_area 0.0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_area [expr {$row_area + [overlap_area [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax] {*}$bounds]}]
      }
      if {$row_area == 0.0} {
        fail utilization "strip $name holds no rows"
        continue
      }
      if {$stage eq "floorplan"} {
        pass utilization [format "strip %s, y %.2f to %.2f um (%.2f um high), %.0f um2 of rows" \
          $name [um $y0] [um $y1] [um [expr {$y1 - $y0}]] [expr {$row_area / $dbu / $dbu}]]
        continue
      }
      set utilization [expr {[dict get $strip_area $name] / $row_area}]
      set message [format "strip %s, y %.2f to %.2f um (%.2f um high), %d cells on %.1f%% of %.0f um2 of rows" \
        $name [um $y0] [um $y1] [um [expr {$y1 - $y0}]] [dict get $strip_count $name] \
        [expr {100 * $utilization}] [expr {$row_area / $dbu / $dbu}]]
      if {$utilization <= 0.55} {
        pass utilization "$message, 55% at most"
      } else {
        fail utilization "$message, above 55%"
      }
    }
    if {$stage eq "placement"} {
      note utilization [format "%d cells (%.0f um2) outside strips T and F, in the macro row gaps and the east column" \
        $outside_count [expr {$outside_area / $dbu / $dbu}]]
    }
  }
}

# Pin sides
if {$level eq "thc_tile"} {
  set pin_sides {
    north {feed_* cfg_* clk rst_n scan_* test_mode}
    west {halo_up_*}
    east {halo_dn_*}
  }
} else {
  set pin_sides {
    north {shot_in_*}
    south {shot_out_*}
    west {ahb_* clk hclk rst_n hresetn scan_* test_mode}
  }
}

set pin_count 0
set pin_faults 0
set unplaced_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set planned ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    fail pins "$name has no documented edge"
    incr pin_faults
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced_pins $name
    continue
  }
  foreach bpin $bpins {
    set box [$bpin getBBox]
    set sides {}
    if {[$box xMin] <= [$die xMin]} { lappend sides west }
    if {[$box xMax] >= [$die xMax]} { lappend sides east }
    if {[$box yMin] <= [$die yMin]} { lappend sides south }
    if {[$box yMax] >= [$die yMax]} { lappend sides north }
    if {$planned ni $sides} {
      set actual [expr {[llength $sides] ? [join $sides { and }] : "no"}]
      fail pins "$name is on the $actual edge at [corners $box] um, not $planned"
      incr pin_faults
    }
  }
}
if {[llength $unplaced_pins] > 0} {
  set more [expr {[llength $unplaced_pins] > 5 ? " and others" : ""}]
  fail pins "[llength $unplaced_pins] pins are not placed ([join [lrange $unplaced_pins 0 4] {, }]$more)"
  incr pin_faults
}
if {$pin_faults == 0} {
  pass pins "$pin_count signal pins, each on its documented edge"
}

# Scan chains
# A chain is followed from its scan_in port through buffers and inverters to the SCD pin of
# the next scan flop, and on from that flop's outputs, until it reaches a scan_out port or,
# at the top, the scan_in pin of a tile.
set pass_through {}

proc passes_through {master} {
  global pass_through
  if {![dict exists $pass_through $master]} {
    set inputs 0
    set outputs 0
    set clocked 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK"} {
        set clocked 1
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    dict set pass_through $master [expr {![$master isBlock] && !$clocked && $inputs == 1 && $outputs == 1}]
  }
  return [dict get $pass_through $master]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc scan_stops {nets} {
  set stops {}
  set seen {}
  while {[llength $nets] > 0 && [dict size $seen] < 512} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* [$mterm getName]]} {
          lappend stops [list tile "[$inst getName]/[$mterm getName]"]
        }
      } elseif {[$mterm getName] eq "SCD"} {
        lappend stops [list flop $inst]
      } elseif {[passes_through $master]} {
        lappend nets {*}[output_nets $inst]
      }
    }
  }
  return $stops
}

proc walk_chain {nets} {
  set flops {}
  set on_chain {}
  while {1} {
    set stops [scan_stops $nets]
    if {[llength $stops] == 0} {
      return [list $flops "" "ends after [llength $flops] flops without reaching a scan_out"]
    }
    if {[llength $stops] > 1} {
      set names [lmap stop $stops {expr {[lindex $stop 0] eq "flop" ? [[lindex $stop 1] getName] : [lindex $stop 1]}}]
      return [list $flops "" "forks after [llength $flops] flops into [join [lrange $names 0 3] {, }]"]
    }
    lassign [lindex $stops 0] kind item
    if {$kind ne "flop"} {
      return [list $flops $item ""]
    }
    if {[dict exists $on_chain $item]} {
      return [list $flops "" "loops back to [$item getName]"]
    }
    dict set on_chain $item 1
    lappend flops $item
    set nets [output_nets $item]
  }
}

# Clock domain of a flop
set clock_of_net {}

proc clock_root {net} {
  global clock_of_net
  set visited {}
  set root ""
  while {$net ne "NULL" && [llength $visited] < 64} {
    if {[dict exists $clock_of_net $net]} {
      set root [dict get $clock_of_net $net]
      break
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      break
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      if {![passes_through [$driver getMaster]]} {
        break
      }
      foreach iterm [$driver getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          set clock_pin $iterm
        }
      }
    }
    set net [$clock_pin getNet]
  }
  foreach net $visited {
    dict set clock_of_net $net $root
  }
  return $root
}

proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$clock_pin getNet]]
}

proc bit_name {port bit} {
  return "$port\[$bit\]"
}

if {$level eq "thc_tile"} {
  set chain_clocks {0 clk 1 clk 2 clk 3 clk}
} else {
  set chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 hclk}
}

set scan_flops {}
foreach inst $cells {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    dict set scan_flops $inst 1
  }
}

set chains {}
set stitched 0
foreach {bit clock} $chain_clocks {
  set bterm [$block findBTerm [bit_name scan_in $bit]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    dict set chains $bit [list {} "" "has no scan_in port"]
    continue
  }
  set chain [walk_chain [list [$bterm getNet]]]
  dict set chains $bit $chain
  if {[llength [lindex $chain 0]] > 0} {
    set stitched 1
  }
}

if {!$stitched} {
  if {[info exists ::env(BEFORE_SCAN_STITCH)] && $::env(BEFORE_SCAN_STITCH) eq "1"} {
    note chains "not checked, BEFORE_SCAN_STITCH=1 marks this database as taken before scan stitching"
  } else {
    fail chains "not stitched, no scan_in port reaches a scan flop ([dict size $scan_flops] scan flops)"
  }
} else {
  set good 0
  set on_chains 0
  foreach {bit clock} $chain_clocks {
    lassign [dict get $chains $bit] flops end problem
    set name [bit_name scan_in $bit]
    incr on_chains [llength $flops]
    if {$problem ne ""} {
      fail chains "$name $problem"
      continue
    }
    if {$end ne [bit_name scan_out $bit]} {
      fail chains "$name ends at $end after [llength $flops] flops, not at [bit_name scan_out $bit]"
      continue
    }
    set clocks {}
    foreach flop $flops {
      dict incr clocks [flop_clock $flop]
    }
    set domains [lmap {domain count} $clocks {expr {$domain eq "" ? "unknown ($count)" : "$domain ($count)"}}]
    if {[dict size $clocks] != 1 || ![dict exists $clocks $clock]} {
      fail chains "$name has flops on [join $domains {, }], all on $clock expected"
      continue
    }
    if {[llength $flops] == 0} {
      fail chains "$name reaches $end without a scan flop"
      continue
    }
    note chains "$name to $end, [llength $flops] flops on $clock"
    incr good
  }
  set planned [expr {[llength $chain_clocks] / 2}]
  if {$good == $planned} {
    pass chains "$good chains, each from scan_in to the matching scan_out within one clock domain"
  } else {
    fail chains "$good good chains of $planned"
  }
  set left_out [expr {[dict size $scan_flops] - $on_chains}]
  if {$left_out > 0} {
    fail chains "$left_out of [dict size $scan_flops] scan flops are on no chain"
  }
}

# Tile chains pass through the top on scan_in[4t+9:4t+6] and scan_out[4t+9:4t+6]
if {$level eq "thc_top"} {
  set tile_faults 0
  for {set bit 6} {$bit < 22} {incr bit} {
    set tile "u_tile[expr {($bit - 6) / 4}]"
    set tile_bit [expr {($bit - 6) % 4}]
    set bterm [$block findBTerm [bit_name scan_in $bit]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![dict exists $role_of $tile]} {
      fail chains "[bit_name scan_in $bit] or $tile is missing"
      incr tile_faults
      continue
    }
    lassign [walk_chain [list [$bterm getNet]]] flops end problem
    if {$problem ne "" || $end ne "$tile/[bit_name scan_in $tile_bit]" || [llength $flops] > 0} {
      fail chains "[bit_name scan_in $bit] does not run straight to $tile/[bit_name scan_in $tile_bit] ($problem$end)"
      incr tile_faults
      continue
    }
    set tile_out [[dict get $role_of $tile] findITerm [bit_name scan_out $tile_bit]]
    if {$tile_out eq "NULL" || [$tile_out getNet] eq "NULL"} {
      fail chains "$tile/[bit_name scan_out $tile_bit] is not connected"
      incr tile_faults
      continue
    }
    lassign [walk_chain [list [$tile_out getNet]]] flops end problem
    if {$problem ne "" || $end ne [bit_name scan_out $bit] || [llength $flops] > 0} {
      fail chains "$tile/[bit_name scan_out $tile_bit] does not run straight to [bit_name scan_out $bit] ($problem$end)"
      incr tile_faults
    }
  }
  if {$tile_faults == 0} {
    pass chains "16 tile chains run from scan_in\[21:6\] through their tiles to scan_out\[21:6\]"
  }
}

# Routing layers
set top_layer [expr {$level eq "thc_tile" ? "Metal5" : "TopMetal1"}]
set max_layer [setting MAX_ROUTING_LAYER]
if {$max_layer ne ""} {
  if {$max_layer eq $top_layer} {
    pass layers "MAX_ROUTING_LAYER is $top_layer"
  } else {
    fail layers "MAX_ROUTING_LAYER is $max_layer, $top_layer expected"
  }
}

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set forbidden {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    dict set forbidden [$layer getName] 1
  }
}

set shapes {}

proc layer_shape {layer source} {
  global forbidden shapes
  if {$layer ne "NULL" && [dict exists $forbidden [$layer getName]]} {
    dict incr shapes [list $source [$layer getName]]
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        layer_shape [$via getTopLayer] "special wiring of [$net getName]"
      } else {
        layer_shape [$sbox getTechLayer] "special wiring of [$net getName]"
      }
    }
  }

  # Signal wiring counts once per net and layer
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_layers {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
      dict set wire_layers [$decoder getLayer] 1
    }
    odb::delete_dbWireDecoder $decoder
    foreach layer [dict keys $wire_layers] {
      layer_shape $layer "signal nets"
    }
  }

  foreach guide [$net getGuides] {
    layer_shape [$guide getLayer] "route guides"
  }
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      layer_shape [$box getTechLayer] "pins"
    }
  }
}

foreach obstruction [$block getObstructions] {
  layer_shape [[$obstruction getBBox] getTechLayer] "routing blockages"
}

set macro_masters {}
foreach inst $macros {
  dict set macro_masters [$inst getMaster] 1
}
foreach master [dict keys $macro_masters] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        layer_shape [$box getTechLayer] "pins of [$master getName]"
      }
    }
  }
  foreach box [$master getObstructions] {
    layer_shape [$box getTechLayer] "obstructions of [$master getName]"
  }
}

if {[dict size $shapes] == 0} {
  pass layers "no shape above $top_layer"
} else {
  foreach {key count} $shapes {
    lassign $key source layer
    fail layers "$source on $layer ($count), above $top_layer"
  }
}

finish
