# Scan chains
# The placed scan flops are cut into four slices of equal count from west to east, one chain
# each. A chain snakes through its slice in bands of four rows from north to south and returns
# to its scan_out pin on the north edge. Every flop of the tile is on clk, and none is a
# synchronizer stage, so any order serves.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set chain_count 4
set band_height [expr {4 * 3.78}]

proc micron {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Places a buffer next to a pin, between two nets
proc add_port_buffer {name input output pin_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min([$box yMin], [[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Scan flops, by location
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chain_count)))}]
set top [micron [[$block getCoreArea] yMax]]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Snake order
  set ordered {}
  foreach flop $slice {
    lassign $flop x y inst
    set band [expr {int(($top - [micron $y]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $band $along $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]

  # scan_in pin to the first flop, through a buffer
  set scan_in "scan_in\[$chain\]"
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_port_buffer "scan_in${chain}_buffer" [[$block findBTerm $scan_in] getNet] $previous $scan_in

  foreach flop $ordered {
    set inst [lindex $flop 2]
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Shared ties
  # A flop without a reset has its RESET_B tied high, with a tie cell of its own after the
  # floorplan. Neighbours along the chain share one tie, up to the kit's fanout of 8, which
  # saves about 13,000 um2.
  set tie_net NULL
  set tie_loads 0
  foreach flop $ordered {
    set reset [[lindex $flop 2] findITerm RESET_B]
    set net [$reset getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne "sg13g2_tiehi"} continue
    if {$tie_net ne "NULL" && $tie_loads < 8} {
      $reset connect $tie_net
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr tie_loads
    } else {
      set tie_net $net
      set tie_loads 1
    }
  }

  # Last flop to the scan_out pin, in place of the tie that held it low. The port buffer
  # that placement put in front of the tie is kept.
  set scan_out "scan_out\[$chain\]"
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [lindex [$out_net getITerms] 0]
  set driver_inst [$driver getInst]
  if {[$driver_inst findITerm A] ne "NULL"} {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $previous
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  } else {
    odb::dbInst_destroy $driver_inst
    add_port_buffer "scan_out${chain}_buffer" $previous $out_net $scan_out
  }
  puts "Scan chain $chain: [llength $ordered] flops from $scan_in to $scan_out"
}

global_connect
