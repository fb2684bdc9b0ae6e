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
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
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

# Constraints on the built tree
# Port delays count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
