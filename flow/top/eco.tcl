# Timing ECO on the routed top, one session
# The flow repairs against estimates at nominal capacitance, which read some long nets across the
# SRAM rows as met that sign-off misses. Here timing is repaired on the extracted parasitics at
# sign-off's capacitance scale and the signal nets are routed again along their global routes.
# Each session loads the database of the round before, extracts it and stops if timing meets, or
# else runs one round and writes the database for the next session to judge. The make recipe runs
# up to ECO_ROUNDS rounds and one more session to judge the last. A session extracts only at its
# start: an extraction after a round's routing, in the session that had read the round's first
# parasitics, ended the session without a message.
set round $::env(ECO_ROUND)
set result $::env(RESULTS_DIR)/5_4_eco.odb
set met_file $::env(RESULTS_DIR)/5_4_eco.met
file delete $met_file
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$round == 1 ? "5_route.odb" : "5_4_eco.odb"}] 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# The database is written before each extraction, since extract_parasitics drops the router's
# patches (minimum-area fills), and every round routes all signal nets again.
if {$round == 1} {
  orfs_write_db $result
}

# In the first round, changed nets are estimated from their global routes at sign-off's scale and
# the rest extracted. A later round starts from a database that this script routed, where any
# estimate_parasitics, from placement or global routes, stopped repair_timing with EST-0104
# (inconsistent parasitics state). A later round therefore repairs on the extracted parasitics
# alone, and the next session's extraction judges it.
set ::layer_rc_scales $::env(ECO_CAP_SCALES)
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X

proc read_extracted {spef estimate} {
  if {$estimate} {
    estimate_parasitics -global_routing
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach {corner scale} $::env(ECO_CAP_SCALES) {
    exec sed "s/^\\*C_UNIT 1 PF$/*C_UNIT $scale PF/" $spef > $spef.$corner
    read_spef -corner $corner $spef.$corner
    file delete $spef.$corner
  }
  file delete $spef
}

# Clock leaf registers over the slew threshold
proc slow_leaves {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    set loads {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set worst [expr {max($worst, [get_property [get_pins [lindex $loads end 2]] slew_max])}]
        }
      }
    }
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]] && $worst > $::env(ECO_CLOCK_SLEW)} {
      lappend leaves [list [$net getName] $worst $loads]
    }
  }
  return $leaves
}

# SRAM inputs over the slew limit
# Sign-off takes the last index of a macro's timing tables (0.595 ns) as its input slew limit,
# which the macro's Liberty does not state, so the checks below use ECO_SRAM_SLEW, a little under it.
proc slow_sram_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells u_sram_*] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $::env(ECO_SRAM_SLEW)} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return $pins
}

# Met: setup, hold with the margin that sign-off's own extraction has taken from it, the Liberty
# slew and capacitance limits, the SRAM slews and the clock leaves. The fanout count crashes
# OpenSTA here (signal 11 in CheckFanouts), and the ECO only splits nets.
proc met {block} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= [sta::time_ui_sta $::env(ECO_HOLD_MET)]
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0
    && [llength [slow_sram_pins]] == 0
    && [llength [slow_leaves $block]] == 0}]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
read_extracted $spef [expr {$round == 1}]
puts "ECO session $round, extracted timing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
puts "Slew and capacitance violations: [sta::max_slew_violation_count], [sta::max_capacitance_violation_count]"
foreach leaf [slow_leaves $block] {
  puts [format "Clock leaf slow: %s at %.3f ns" [lindex $leaf 0] [lindex $leaf 1]]
}
foreach pin [slow_sram_pins] {
  puts [format "SRAM input slow: %s at %.3f ns" {*}$pin]
}
if {[met $block]} {
  close [open $met_file w]
} elseif {$round > $::env(ECO_ROUNDS)} {
  puts "ECO: timing not met after $::env(ECO_ROUNDS) rounds"
} else {
  puts "ECO round $round"

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  # With global-route parasitics, insert_buffer legalizes the new buffer and crashes (SIGFPE in
  # dpl::Opendp::pointOffMacro) unless the placer has been set up by a placement first.
  detailed_placement

  # A leaf net routed around an SRAM row reaches its registers with more slew than sign-off
  # allows at the typical corner, so its registers get a buffer at their centroid.
  foreach leaf [slow_leaves $block] {
    lassign $leaf name worst loads
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / [llength $loads]}]
    set buffer eco${round}_clkleaf_[incr leaves($round)]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap load $loads {lindex $load 2}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name $buffer
    puts [format "%s: %d loads at up to %.3f ns, buffered at their centroid" $name [llength $loads] $worst]
  }

  # A slow SRAM input gets a stronger driver in its place.
  foreach pin [slow_sram_pins] {
    lassign $pin name slew
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {[regexp {^(sg13g2_buf_)(\d+)$} $master -> stem size] && $size < 16} {
      set stronger $stem[expr {$size == 1 ? 2 : $size * 2}]
      replace_cell [get_full_name $driver] $stronger
      puts [format "%s at %.3f ns: %s sized from %s to %s" $name $slew [get_full_name $driver] $master $stronger]
    } else {
      puts [format "%s at %.3f ns: driver %s (%s) left to the repair" $name $slew [get_full_name $driver] $master]
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
    repair_design -slew_margin 10 -cap_margin 10
  }

  # No pin swaps. After a swap the net's extracted parasitics still end at the old pin, which we
  # take to be why each round's repair read 0.12 to 0.14 ns better than its routed result. A
  # later round has no global-route estimates, and rebuffering there stopped with RSZ-0074, so
  # it only resizes.
  set setup_args [list -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap]
  if {$round > 1} {
    lappend setup_args -skip_buffering
  }
  repair_timing -setup {*}$setup_args -verbose
  repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

  # Only new and resized cells move, and by 20 um at most. Cells that the round left alone are
  # locked while the legalizer makes room, since in top-flow-27 it moved the buf_2 drivers of
  # two long nets into an SRAM by about 10 um and their slew went over the macro's limit. With
  # the whole top locked, one new cell went 119 um. If the cells do not fit, the unchanged ones
  # may move as well and only the sized-up cells hold their place.
  set locked {}
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      lappend locked $inst
    } else {
      lappend held $inst
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  set legalized [expr {![catch {detailed_placement -max_displacement {20 10}} message]}]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$legalized} {
    puts "Legalization with [llength $locked] cells locked failed ($message), so they may move"
    foreach inst $held {
      $inst setPlacementStatus FIRM
    }
    if {[catch {detailed_placement} message]} {
      puts "Legalization around [llength $held] sized-up cells failed ($message), so they move too"
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      detailed_placement
    }
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  puts "Cells new, resized or moved: $changed"
  global_connect
  global_route -end_incremental

  # Every signal wire is routed again along the stored guides. With only the nets of changed
  # cells destroyed, the router failed to read back its own wires of the rest: at the tile and
  # die pins, where a segment ends in a one-track jog on the same layer (DRT-1010), and, with
  # those nets destroyed too, on reset and scan enable nets all over the top (DRT-0206).
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {SIGNAL CLOCK} && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route {*}$route_args
  for {set repair 0} {$repair < 3 && [check_antennas]} {incr repair} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $result
}

# Routing checks
# The tile's abstract gives an output pin diffusion area only where the tile joins its driver on
# the pin's layer or below, so the antenna check here counts, at each metal, only the diffusion
# joined by then, as the strict deck does on the merged layout.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antenna.log]
if {$antenna_violations} {
  utl::error FLW 932 "The ECO's routing left $antenna_violations antenna violations."
}
if {![design_is_routed]} {
  utl::error FLW 930 "Nets left unrouted by the ECO."
}
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$violations} {
    utl::error FLW 931 "The ECO's routing left $violations violations."
  }
}
check_placement
