# Antenna diodes at the tiles
# The tile's abstract gives an input pin the gate area behind it, and an output pin its driver's
# diffusion area only where the tile joins the two on the pin's layer or below
# (flow/antenna_lef.tcl). Ahead of the router's own repair, an sg13g2_antennanp goes next to
# every tile input that a top cell drives and next to every gate that a tile output drives. Halo
# wires run straight across the 30 um channels between tiles, and tie cells drive through
# diffusion, so neither gets one.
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

# Repair limits after global route
# Routed loads lie above the global-route estimate, most on the nets into the tiles, which now
# carry a diode each. In top-flow-20 three state-feeder capture flops drove up to 364 fF against
# 300 fF, and u_sram_s0/A_ADDR[6] saw 0.853 ns against the macro's 0.595 ns. The repair that
# follows global routing therefore works to reduced limits.
set ::env(SLEW_MARGIN) 25
set ::env(CAP_MARGIN) 25

# Routing resources for global route
# top-flow-21 overflowed by one track on Metal3 and on Metal5 at the feed pins of u_tile1, among
# its hold buffers and diodes. Global routing gets a little more of both layers than placement
# planned with.
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-TopMetal1 0.12
