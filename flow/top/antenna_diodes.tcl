# Antenna diodes at the tiles
# The tile's abstract carries no antenna areas, so the router cannot see the gates behind its
# input pins, nor the diffusion behind its outputs. An sg13g2_antennanp goes next to every tile
# input that a top cell drives and next to every gate that a tile output drives. Halo wires run
# straight across the 30 um channels between tiles, and tie cells drive through diffusion, so
# neither gets one.
set block [ord::get_db_block]
set ::tile_diodes 0

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master "tile_antenna_$::tile_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::tile_diodes
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "thc_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "Tile antenna diodes: $::tile_diodes"

global_connect
detailed_placement
check_placement -verbose
