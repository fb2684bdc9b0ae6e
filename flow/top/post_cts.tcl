set block [ord::get_db_block]

# Clock nets over the fanout limit
# The tree builder can leave a root buffer driving more than eight branch buffers. Such a net
# gets one more level of buffers, each taking up to eight of its loads in order of position,
# so every branch keeps the same number of stages.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= 8 || $driver eq "NULL"} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins [lmap member $members {set iterm [lindex $member 2]; expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
    set x [expr {int([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members])}]
    set y [expr {int([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "clksplit_${split}_$group" -net_name "clksplit_${split}_$group"
  }
  incr split
}
puts "Clock nets split for fanout: $split"

# SRAMs on the register tree
# Each SRAM clock pin joins the input net of the nearest clock buffer that drives registers or
# clock gates. The macro then sees the edge at least one stage ahead of the registers around it
# (0.4 to 1 ns at slow, since the nearest buffer is often one in front of a gate), which helps
# the read path and the hold at the macro inputs. Only ungated clk nets with fewer than eight
# loads are taken, to keep the kit's fanout limit.
proc ungated_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "clk"}]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
          return 0
        }
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
}

set feeds {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_sinks 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_sinks 1
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_sinks && [ungated_clock $input]} {
    lassign [$inst getLocation] x y
    lappend feeds [list $x $y $input]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry sram original
  set pin [$sram findITerm A_CLK]
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach feed $feeds {
    lassign $feed feed_x feed_y net
    set loads [expr {[llength [$net getITerms]] - 1}]
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$loads < 8 && ($best eq "NULL" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 920 "No clock net with room for [$sram getName]/A_CLK."
  }
  $pin connect $best
  puts [format "%s/A_CLK on %s, %.1f um from its feed (was %s)" [$sram getName] [$best getName] \
    [ord::dbu_to_microns $best_distance] $original]
}

# Ungated registers on the register tree
# Each joins the nearest feed net as the SRAMs do, one stage ahead of the gated registers, and
# the padding below brings it level with them.
set hung {}
foreach pin $::ungated_clock_pins {
  lassign [$pin getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach feed $feeds {
    lassign $feed feed_x feed_y net
    set loads [expr {[llength [$net getITerms]] - 1}]
    set distance [expr {abs($feed_x - $x) + abs($feed_y - $y)}]
    if {$loads < 8 && ($best eq "NULL" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 922 "No clock net with room for [[$pin getInst] getName]/CLK."
  }
  $pin connect $best
  lappend hung "[[$pin getInst] getName]/CLK"
  puts [format "%s/CLK on %s, %.1f um from its feed" [[$pin getInst] getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
puts "Ungated clk registers hung on the register tree: [llength $hung]"

# Constraints on the built tree
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early branches padded
# The tree builder balances the clock gates and the tile clk pins as sinks of one macro tree,
# without the delay below them, so whole branches arrive up to 0.8 ns apart across the die. Each
# gate or tile whose registers are early by more than the tolerance gets buffers in front of its
# clock pin, one a round, until it lies within the tolerance of the latest top register. A tile
# counts with the insertion delay of its Liberty view, which is given for the slow corner, so
# only the late arrivals are compared.
proc downstream_flops {net} {
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend flops {*}[downstream_flops [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
      lappend flops [$inst getName]/CLK
    }
  }
  return $flops
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc on_clk {pin} {
  return [expr {[lsearch [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}] clk] >= 0}]
}

# Branches on clk
set branches {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_*lgcp* $master] && [on_clk [$inst getName]/CLK]} {
    set flops [downstream_flops [[$inst findITerm GCLK] getNet]]
    if {[llength $flops] > 0} {
      lappend branches [list [$inst getName]/CLK $flops]
    }
  } elseif {$master eq "thc_tile"} {
    lappend branches [list [$inst getName]/clk {}]
  }
}
foreach pin $hung {
  lappend branches [list $pin [list $pin]]
}

set clk_flops {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[on_clk [get_full_name $pin]] && [string match sg13g2_*df* [get_full_name [[$pin instance] liberty_cell]]]} {
    lappend clk_flops $pin
  }
}

# Tile insertion delay
set channel [open $::env(TILE_VIEWS)/thc_tile_slow.lib]
set view [read $channel]
close $channel
foreach type {min max} {
  set pattern [string cat $type {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view -> insertion($type)]} {
    utl::error FLW 921 "No ${type}_clock_tree_path in the slow view of thc_tile."
  }
}

# Padding rounds
# A branch within one buffer step of the latest register is left alone, so that no branch is
# pushed past it.
set tolerance 0.2
set step 0.1
set padded 0
for {set round 0} {$round < 20} {incr round} {
  set latest [tcl::mathfunc::max {*}[lmap pin $clk_flops {get_property $pin arrival_max_rise}]]
  set inserted 0
  foreach branch $branches {
    lassign $branch clock_pin flops
    if {[llength $flops] > 0} {
      set arrivals [lmap flop $flops {arrival $flop}]
      set early [tcl::mathfunc::min {*}$arrivals]
      set late [tcl::mathfunc::max {*}$arrivals]
    } else {
      set early [expr {[arrival $clock_pin] + $insertion(min)}]
      set late [expr {[arrival $clock_pin] + $insertion(max)}]
    }
    if {$early > $latest - $tolerance || $late > $latest - $step} {
      continue
    }
    set sink [$block findITerm $clock_pin]
    lassign [$sink getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkpad_${padded} -net_name clkpad_${padded}
    incr padded
    incr inserted
  }
  estimate_parasitics -placement
  puts [format "Clock padding round %d: latest register %.3f ns, %d buffers" $round $latest $inserted]
  if {$inserted == 0} {
    break
  }
}
puts "Clock padding buffers: $padded"

# Long nets
# The sweep sequencer's configuration nets cross the die to all four tiles, and its bank select
# reaches the feeders across strip T. Their routed load, with the antenna diodes at the tile pins,
# lies well above the estimate, and in top-flow-17 the bank select reached the displacement
# feeder with a slew of 1.5 ns and missed setup by 0.6 ns at sign-off. Design repair therefore
# runs here to reduced limits and puts a repeater at least every 1,200 um. The margins are set for
# this stage only, because at placement the extra buffers pushed strip F past its utilization
# bound. A repeater every 600 um took 1,193 buffers in top-flow-18, whose global route then
# did not converge.
repair_design -slew_margin 40 -cap_margin 30 -max_wire_length 1200 -verbose

# Repair
repair_timing_helper

# Rebuffer chains
# repair_timing can string long chains of rebuffer cells on a side path and then fail on it. The
# chains of three or more are taken out, and setup is repaired once more by sizing only.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set head 1
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
      set head 0
    }
  }
  if {!$head} {
    continue
  }
  set chain [list $inst]
  set next $inst
  while {1} {
    set loads {}
    foreach iterm [[[$next findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
      break
    }
    set next [[lindex $loads 0] getInst]
    lappend chain $next
  }
  if {[llength $chain] >= 3} {
    lappend chained {*}[lmap member $chain {$member getName}]
  }
}
puts "Rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -sequence unbuffer,sizeup,swap -verbose
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect
