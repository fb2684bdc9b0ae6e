# Scan chains
# The five clk chains cut the clk scan flops into five bands of equal count from north to
# south. Each chain runs east through the north half of its band and back west through the
# south half, so that it starts and ends near its pins on the west edge. The hclk flops at
# the west end of strip T form the sixth chain in the same way. Tile chains pass through on
# scan_in[21:6] and scan_out[21:6] and are left as the netlist has them.

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        set mterm [$input getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Net after the port buffer, if placement put one in
proc buffered_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  return $net
}

proc add_port_buffer {name input output pin_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Out along the north half of a group and back along the south half
proc loop_order {flops} {
  set flops [lsort -integer -decreasing -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set out [lsort -integer -increasing -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [lmap flop [concat $out $back] {lindex $flop 2}]
}

# Scan flops by clock
set clk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set flop [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch $port {
    clk { lappend clk_flops $flop }
    hclk { lappend hclk_flops $flop }
    default { utl::error FLW 911 "Scan flop [$inst getName] has no clock port behind it." }
  }
}

set clk_flops [lsort -integer -decreasing -index 1 $clk_flops]
set per_chain [expr {int(ceil([llength $clk_flops] / 5.0))}]
set chains {}
for {set chain 0} {$chain < 5} {incr chain} {
  set band [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  dict set chains $chain [loop_order $band]
}
dict set chains 5 [loop_order $hclk_flops]

# Stitching
set scan_enable [buffered_net scan_en]
dict for {chain flops} $chains {
  set scan_in "scan_in\[$chain\]"
  set previous [odb::dbNet_create $block "scan_chain${chain}_in"]
  add_port_buffer "scan_in${chain}_buffer" [[$block findBTerm $scan_in] getNet] $previous $scan_in

  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Shared ties
  # A flop without a reset has its RESET_B tied high by a tie cell of its own. Neighbours along
  # the chain share one tie, up to the kit's fanout of 8.
  set tie_net NULL
  set tie_loads 0
  foreach inst $flops {
    set reset [$inst findITerm RESET_B]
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

  # Last flop to scan_out, in place of the tie that held the port low
  set scan_out "scan_out\[$chain\]"
  set out_net [[$block findBTerm $scan_out] getNet]
  set driver [lindex [$out_net getITerms] 0]
  set driver_inst [$driver getInst]
  if {[$driver_inst findITerm A] ne "NULL"} {
    set tie_net [[$driver_inst findITerm A] getNet]
    [$driver_inst findITerm A] connect $previous
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  } else {
    odb::dbInst_destroy $driver_inst
    add_port_buffer "scan_out${chain}_buffer" $previous $out_net $scan_out
  }
  puts "Scan chain $chain: [llength $flops] flops from $scan_in to $scan_out"
}

# Shared ties at the SRAMs
# The BIST inputs, A_DLY and the state banks' bit masks are tied, each pin with a tie cell of
# its own. Up to eight neighbouring pins of one macro share a tie.
set shared 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set box [$iterm getBBox]
        lappend pins [list [[[$other getInst] getMaster] getName] [$box xMin] $iterm [$other getInst]]
      }
    }
  }
  set pins [lsort -integer -index 1 $pins]
  foreach kind {sg13g2_tiehi sg13g2_tielo} {
    set tie_net NULL
    set tie_loads 0
    foreach pin $pins {
      lassign $pin master x iterm tie
      if {$master ne $kind} continue
      if {$tie_net ne "NULL" && $tie_loads < 8} {
        set net [$iterm getNet]
        $iterm connect $tie_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr tie_loads
        incr shared
      } else {
        set tie_net [$iterm getNet]
        set tie_loads 1
      }
    }
  }
}
puts "SRAM tie cells removed by sharing: $shared"

global_connect
