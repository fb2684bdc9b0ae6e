# Standard-cell power of thc_top at full load, at idle and at partial load
# The runs without a prefix are at the operating point of the specification, the runs with the
# prefix hd_ at the testbench's high-diffusion set. Each judged run is held to its limit as a
# share of the full-load run at the same set.

set out $::env(POWER_OUT)
set runs {blanked workload idle partial hd_workload hd_partial}
if {[info exists ::env(POWER_RUNS)]} {
  set runs $::env(POWER_RUNS)
}

# Ratio limits of the standard-cell power to the full load's, in percent, and the full-load run
# that each ratio is taken of
set limit(idle) 15.0
set limit(blanked) 15.0
set limit(partial) 55.0
set limit(hd_partial) 55.0
set reference(idle) workload
set reference(blanked) workload
set reference(partial) workload
set reference(hd_partial) hd_workload

proc fail {message} {
  catch {sta::redirect_string_end}
  puts "CHECK power FAIL $message"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    fail "missing $what ($path)"
  }
}

proc watts {value} {
  format "%.3f mW" [expr {$value * 1e3}]
}

# Summary of the runs
if {![info exists ::env(POWER_RUN)]} {
  # Full-load runs first, then the judged runs in the order given
  set full {}
  set judged {}
  foreach run $runs {
    if {[info exists limit($run)]} {
      lappend judged $run
    } elseif {[lsearch [array get reference] $run] >= 0} {
      lappend full $run
    } else {
      fail "no limit for the $run run"
    }
  }
  foreach run $judged {
    if {[lsearch $full $reference($run)] < 0} {
      fail "the $run run is judged against the $reference($run) run, which is not among the runs ($runs)"
    }
  }
  if {[llength $judged] == 0} {
    fail "no judged run among the runs ($runs)"
  }
  set ordered [concat $full $judged]
  foreach run $ordered {
    need_file $out/$run.power "result of the $run run"
    set channel [open $out/$run.power]
    set result($run) [read $channel]
    close $channel
    foreach key {by_unit by_clock} {
      if {![dict exists $result($run) $key]} {
        fail "the $run result has no breakdown ($key), rerun its analysis"
      }
    }
  }

  set first [lindex $full 0]
  foreach run $ordered {
    if {[dict get $result($run) basis] ne [dict get $result($first) basis]} {
      fail "the $run and $first results rest on different inputs"
    }
  }
  foreach run $full {
    if {[dict get $result($run) cells] <= 0.0} {
      fail "$run standard-cell power is [watts [dict get $result($run) cells]]"
    }
  }
  puts [format "%-12s %14s %14s %14s %14s %14s" run "standard cells" sequential combinational clock macros]
  foreach run $ordered {
    set figures $result($run)
    puts [format "%-12s %14s %14s %14s %14s %14s" $run \
      [watts [dict get $figures cells]] [watts [dict get $figures sequential]] \
      [watts [dict get $figures combinational]] [watts [dict get $figures clock]] \
      [watts [dict get $figures macros]]]
  }
  foreach run $ordered {
    puts "$run: [dict get $result($run) activity], annotated [dict get $result($run) annotated]"
  }
  puts "basis: [dict get $result($first) basis]"

  set verdict PASS
  set line ""
  foreach run $judged {
    set base [dict get $result($reference($run)) cells]
    set ratio($run) [expr {100.0 * [dict get $result($run) cells] / $base}]
    puts [format "%s / %s: %.1f%% (limit %.0f%%)" $run $reference($run) $ratio($run) $limit($run)]
    if {$ratio($run) > $limit($run)} {
      set verdict FAIL
    }
    append line [format " %s=%.1f%%" $run $ratio($run)]
  }

  # Breakdowns side by side
  # A full-load run's share is of its own total, a judged run's percentage is of the same row
  # in its full-load run.
  foreach {title key} {unit by_unit "part of the clock network" by_clock} {
    puts ""
    set header [format "%-28s" $title]
    foreach run $full {
      append header [format " %20s" "$run mW share"]
    }
    foreach run $judged {
      append header [format " %20s" "$run mW of full"]
    }
    puts $header
    set rows [dict keys [dict get $result($first) $key]]
    foreach run $ordered {
      if {[dict keys [dict get $result($run) $key]] ne $rows} {
        fail "the $run and $first breakdowns by $title have different rows"
      }
    }
    foreach row [concat $rows total] {
      foreach run $ordered {
        set value($run) [expr {$row eq "total" ? [dict get $result($run) cells] : [dict get $result($run) $key $row]}]
      }
      set text [format "%-28s" $row]
      foreach run $full {
        append text [format " %12.3f %6.1f%%" [expr {$value($run) * 1e3}] [expr {100.0 * $value($run) / [dict get $result($run) cells]}]]
      }
      foreach run $judged {
        set base $value($reference($run))
        if {$base > 0.0} {
          append text [format " %12.3f %6.1f%%" [expr {$value($run) * 1e3}] [expr {100.0 * $value($run) / $base}]]
        } else {
          append text [format " %12.3f %7s" [expr {$value($run) * 1e3}] -]
        }
      }
      puts $text
    }
  }

  # Units side by side, with each partial run's share of its full load and its parts
  set units {}
  foreach run $ordered {
    lappend units {*}[dict keys [dict get $result($run) units]]
  }
  set partials {}
  foreach run $judged {
    if {[string match *partial $run]} {
      lappend partials $run
    }
  }
  puts ""
  set header [format "%-26s" unit]
  foreach run $ordered {
    append header [format " %12s" $run]
  }
  foreach run $partials {
    append header [format " %12s %10s %10s %10s" "$run%" "clock" sequential combinational]
  }
  puts $header
  foreach unit [lsort -unique $units] {
    set row [format "%-26s" $unit]
    foreach run $ordered {
      set value($run) [expr {[dict exists $result($run) units $unit total] ? [dict get $result($run) units $unit total] : 0.0}]
      append row [format " %12.4f" [expr {$value($run) * 1e3}]]
    }
    foreach run $partials {
      set base $value($reference($run))
      append row [expr {$base > 0.0 ? [format " %11.1f%%" [expr {100.0 * $value($run) / $base}]] : [format " %12s" -]}]
      foreach class {clock sequential combinational} {
        set part [expr {[dict exists $result($run) units $unit $class] ? [dict get $result($run) units $unit $class] : 0.0}]
        append row [format " %10.4f" [expr {$part * 1e3}]]
      }
    }
    puts $row
  }
  if {[llength $partials] > 0} {
    puts "(mW; the columns after each partial run's share are that run's parts)"
  } else {
    puts "(mW)"
  }

  if {[dict get $result($first) estimate]} {
    append line " (estimate)"
  }
  puts "CHECK power $verdict$line"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Activity from a simulation of the same netlists
proc annotate_gates {saif} {
  read_saif -scope power_tb/bench/dut $saif
}

# Activity from RTL simulation
# The netlists are flat below thc_top and thc_tile, so an RTL signal u_a/u_b/x is looked up as the
# net u_a.u_b.x of the instance that owns it, and its activity is set on that net's drivers. A
# cell that the RTL instantiates (the clock gates) keeps its name, so its pins match directly.
# Synthesis leaves no name on most combinational nets, whose activity is then propagated from
# the registers and ports.
proc annotate_rtl {saif} {
  global window_ns annotated_pin
  set channel [open $saif]
  set stack {}
  set matched 0
  set missed 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [string map {\\ ""} $name]
      continue
    }
    if {$line eq "(NET"} {
      lappend stack ""
      continue
    }
    if {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {![regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high toggles]} {
      continue
    }
    set name [string map {\\ ""} $name]
    set path [lrange $stack 3 end-1]
    set density [expr {$toggles / $window_ns}]
    set duty [expr {min(1.0, $high / ($window_ns * 1000.0))}]
    if {[llength $path] == 0} {
      set port [get_ports -quiet $name]
      if {$port ne "" && [get_property $port direction] eq "input"} {
        if {[lsearch {clk hclk} $name] < 0} {
          set_power_activity -input_ports $port -density $density -duty $duty
        }
        incr matched
        continue
      }
    }
    set pins {}
    foreach pin [rtl_pins $path $name] {
      if {![string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend pins $pin
        set annotated_pin([get_full_name $pin]) 1
      }
    }
    if {[llength $pins] == 0} {
      incr missed
      continue
    }
    incr matched
    set_power_activity -pins $pins -density $density -duty $duty
  }
  close $channel
  puts "RTL signals matched to the netlist: $matched, not found: $missed"

  # Tie cells have no RTL name and would otherwise get the default activity.
  foreach tie [get_cells -hierarchical -filter "ref_name =~ sg13g2_tie*"] {
    set duty [expr {[get_property $tie ref_name] eq "sg13g2_tiehi" ? 1.0 : 0.0}]
    set_power_activity -pins [get_pins -of_objects $tie -filter "direction == output"] -density 0.0 -duty $duty
  }
}

# Unit of a cell from its name, empty for a cell that the flow named after nothing
# The delay buffers (delaybuf_*) that clock tree synthesis adds on the top's clocks belong to
# the tree.
proc named_unit {name scope} {
  if {[regexp {^(clk(buf|load|pad)|delaybuf_)} $name]} {
    if {[regexp {_(u_[a-z0-9_]+|g_[a-z_]+\[[0-9]+\])(\.|$)} $name -> unit]} {
      return $unit
    }
    return "clock tree"
  }
  if {[regexp {^u_gate_} $name]} {
    return $scope
  }
  if {[regexp {^(u_[a-z0-9_]+|g_[a-z_]+\[[0-9]+\])\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {\$_} $name]} {
    return $scope
  }
  return ""
}

# Tile instance of a pin or cell, or top
proc partition {name} {
  if {[regexp {^(u_tile[0-9]+)/} $name -> tile]} {
    return $tile
  }
  return top
}

# Groups of the breakdown
set top_groups {
  u_shot_input "shot input"
  u_shot_output "shot output"
  u_deposit deposit
  u_interp interpolator
  g_state* "state feeders"
  u_energy_feeder "energy feeder"
  u_disp_feeder "displacement feeder"
  u_sweep_seq "sweep sequencer"
  u_config "configuration (hclk)"
}

proc top_group {unit} {
  foreach {pattern group} $::top_groups {
    if {[string match $pattern $unit]} {
      return "top $group"
    }
  }
  return "top rest"
}

proc breakdown_units {tile_names} {
  set rows $tile_names
  foreach {pattern group} $::top_groups {
    lappend rows "top $group"
  }
  lappend rows "top rest"
  return $rows
}

proc clock_part_name {part} {
  return [dict get {trunk "clock trunk" gates "clock gates" gated "gated trees" data data} $part]
}

proc breakdown_clock_rows {} {
  set rows {}
  foreach side {top tiles} {
    foreach part {trunk gates gated data} {
      lappend rows "$side [clock_part_name $part]"
    }
  }
  return $rows
}

# Clock network from the clock ports
# The walk goes through buffers, inverters and the tile boundary, and a clock gate's output
# starts a gated tree. Antenna diodes go with the part of their net. Registers are listed with
# the part that clocks them, and cells that take a clock in another way are returned apart.
proc clock_network {} {
  set clock_cell [dict create]
  set gates [dict create]
  set registers [dict create]
  set stray {}
  set seen [dict create]
  set nets {}
  foreach port {clk hclk} {
    lappend nets [list [get_nets $port] trunk]
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach item $nets {
      lassign $item net part
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || [get_property $pin direction] ne "input"} {
          continue
        }
        dict set seen $name 1
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_hierarchical]} {
          lappend next [list [get_nets $name] $part]
          continue
        }
        set ref [get_property $cell ref_name]
        set cell_name [get_full_name $cell]
        set lib_pin [get_property $pin lib_pin_name]
        set output [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        if {[regexp {^sg13g2_(buf|inv)_} $ref]} {
          dict set clock_cell $cell_name $part
          if {$output ne "" && $output ne "NULL"} {
            lappend next [list $output $part]
          }
        } elseif {[string match *lgcp* $ref] && $lib_pin eq "CLK"} {
          dict set gates $cell_name 1
          if {$output ne "" && $output ne "NULL"} {
            lappend next [list $output gated]
          }
        } elseif {[regexp {^sg13g2_s?df} $ref] && $lib_pin eq "CLK"} {
          dict set registers $cell_name [list $part $cell $pin]
        } elseif {[string match sg13g2_antenna* $ref]} {
          dict set clock_cell $cell_name $part
        } elseif {![string match RM_IHPSG13_* $ref]} {
          lappend stray "$cell_name/$lib_pin"
        }
      }
    }
    set nets $next
  }
  return [list $clock_cell $gates $registers $stray]
}

# Owning instance, then the flattened net name inside it
proc rtl_pins {path name} {
  set owner ""
  set rest $path
  while {[llength $rest] > 0} {
    set instance [get_cells -quiet [join [concat $owner [lindex $rest 0]] /]]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
      break
    }
    lappend owner [lindex $rest 0]
    set rest [lrange $rest 1 end]
  }
  set prefix [join $owner /]
  if {$prefix ne ""} {
    append prefix /
  }
  if {[llength $rest] > 0} {
    set cell [get_cells -quiet "$prefix[join $rest .]"]
    if {$cell ne "" && ![get_property $cell is_hierarchical]} {
      return [get_pins -quiet "$prefix[join $rest .]/$name"]
    }
  }
  set net [get_nets -quiet "$prefix[join [concat $rest [list $name]] .]"]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

# One run
# A failing step ends the check with its message, as a missing input does.
if {[catch {
  set run $::env(POWER_RUN)
  set activity $::env(POWER_ACTIVITY)
  set activity_kind $::env(POWER_ACTIVITY_KIND)
  set top_netlist $::env(POWER_TOP_NETLIST)
  set tile_netlist $::env(POWER_TILE_NETLIST)
  set top_spef [expr {[info exists ::env(POWER_TOP_SPEF)] ? $::env(POWER_TOP_SPEF) : ""}]
  set tile_spef [expr {[info exists ::env(POWER_TILE_SPEF)] ? $::env(POWER_TILE_SPEF) : ""}]
  set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "typ"}]
  file delete -force $out/$run.power $out/$run.report

  # Inputs
  need_file $top_netlist "top netlist"
  need_file $tile_netlist "tile netlist"
  need_file $activity "activity of the $run run"
  need_file $activity.window "window of the $run run"
  if {$top_spef ne ""} {
    need_file $top_spef "top parasitics"
  }
  if {$tile_spef ne ""} {
    need_file $tile_spef "tile parasitics"
  }

  # Libraries
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set corner_name(typ) typ_1p20V_25C
  set corner_name(slow) slow_1p08V_125C
  set corner_name(fast) fast_1p32V_m40C
  set sram_corner_name(typ) typ_1p20V_25C
  set sram_corner_name(slow) slow_1p08V_125C
  set sram_corner_name(fast) fast_1p32V_m55C
  # Standard cells from the flow's platform, whose Liberty revision the flow and sign-off use
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name($corner).lib
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner_name($corner).lib
  }

  # Netlists and parasitics
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design thc_top
  set tiles [get_cells -filter "ref_name == thc_tile" *]
  if {[llength $tiles] != 4} {
    fail "[llength $tiles] thc_tile instances in $top_netlist, expected 4"
  }

  # Parasitics
  # Every instance and net that the parasitics name must be in the netlists, else its load
  # would be lost without more than a warning.
  set missing 0
  set spef_log {}
  set parasitics {}
  foreach tile $tiles {
    lappend parasitics [get_full_name $tile] $tile_spef
  }
  lappend parasitics {} $top_spef
  foreach {path spef} $parasitics {
    if {$spef eq ""} {
      continue
    }
    sta::redirect_string_begin
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
    set messages [sta::redirect_string_end]
    foreach line [split $messages "\n"] {
      if {[regexp {not found} $line]} {
        incr missing
        if {[llength $spef_log] < 10} {
          lappend spef_log $line
        }
      }
    }
  }
  if {$missing > 0} {
    puts [join $spef_log "\n"]
    fail "$run: $missing names in the parasitics are not in the netlists"
  }

  # A driver without parasitics is allowed only where its net has no load, as on the clock
  # tree's dummy loads and unused input ports, or on a constant input port. A net that enters
  # or leaves a tile is annotated in two parts, one from each file, so the driver's part lacks
  # the loads on the other side of the tile boundary.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare {}
  if {$top_spef ne "" && $tile_spef ne ""} {
    set section ""
    set driver ""
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {[regexp {^Found [0-9]+ (partially )?unannotated} $name -> partly]} {
        set section [expr {$partly eq "" ? "bare" : "partial"}]
        continue
      }
      if {$name eq ""} {
        continue
      }
      if {$section eq "partial"} {
        if {![string match "  *" $line]} {
          set driver $name
        } elseif {[partition $name] eq [partition $driver]} {
          lappend bare "$driver (load $name)"
        }
        continue
      }
      if {[get_ports -quiet $name] ne ""} {
        if {[lsearch {scan_en test_mode} $name] >= 0} {
          continue
        }
        set net [get_nets -quiet $name]
      } else {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          lappend bare $name
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend bare $name
      }
    }
  }
  puts "parasitics: [string map {"\n" ", "} [regexp -all -inline {Found [^\n]*} $report]]"
  if {[llength $bare] > 0} {
    fail "$run: [llength $bare] loaded drivers without parasitics, first [lrange $bare 0 4]"
  }

  # Clocks, as in the functional constraints
  create_clock -name clk -period 7.272 [get_ports clk]
  create_clock -name hclk -period 20.0 [get_ports hclk]
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Activity
  set channel [open $activity.window]
  lassign [split [string trim [read $channel]]] window_run from_ns to_ns
  close $channel
  set window_ns [expr {$to_ns - $from_ns}]
  if {$window_run ne $run} {
    puts "note: the $run activity was captured from the $window_run run"
  }

  switch $activity_kind {
    gate {
      annotate_gates $activity
    }
    rtl {
      annotate_rtl $activity
    }
    default {
      fail "unknown activity kind $activity_kind"
    }
  }

  # Annotation
  # Gate-level activity must cover most pins. RTL activity cannot reach the unnamed combinational
  # nets, so there most register outputs must be covered instead.
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  foreach {source count} [string map {"\n" " "} $annotation] {
    if {$source eq "unannotated"} {
      set unannotated $count
    } elseif {[string is integer -strict $count]} {
      incr annotated $count
    }
  }
  puts "annotation: [string map {"\n" ", "} [string trim $annotation]]"
  set annotated_pct [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  set coverage [format "%.1f%% of pins" $annotated_pct]
  set covered $annotated_pct
  if {$activity_kind eq "rtl"} {
    set registers [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
    set hits 0
    foreach register $registers {
      foreach pin [get_pins -of_objects $register -filter "direction == output"] {
        if {[info exists annotated_pin([get_full_name $pin])]} {
          incr hits
          break
        }
      }
    }
    set covered [expr {100.0 * $hits / max(1, [llength $registers])}]
    set coverage [format "%.1f%% of pins, %d of %d registers (%.1f%%)" $annotated_pct $hits [llength $registers] $covered]
  }
  puts "annotated: $coverage"

  # Gate-level activity must reach every pin but those of the antenna diodes, which are not
  # simulated.
  if {$activity_kind eq "gate"} {
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set silent {}
    set listed 0
    foreach line [split $report "\n"] {
      set name [string trim $line]
      if {$name eq "Unannotated pins:"} {
        set listed 1
        continue
      }
      if {!$listed || $name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
        lappend silent $name
      }
    }
    if {[llength $silent] > 0} {
      fail "$run: [llength $silent] pins without activity, first [lrange $silent 0 4]"
    }
  }
  if {$covered < 50.0} {
    fail "$run: activity annotates only $coverage"
  }

  # Power by group
  set scene [sta::cmd_scene]
  set power [sta::design_power $scene]
  set group_total [dict create]
  foreach group {total sequential combinational clock macros pad} index {0 1 2 3 4 5} {
    dict set group_total $group [lindex $power [expr {4 * $index + 3}]]
  }
  report_power
  set cells [expr {[dict get $group_total total] - [dict get $group_total macros]}]

  # Macros, one by one
  puts "macros (not part of the standard-cell figure):"
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    set figures [sta::instance_power $macro $scene]
    puts [format "  %-28s %s" [get_full_name $macro] [watts [lindex $figures 3]]]
  }

  # Standard cells by partition
  set leaf_power {}
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    lappend leaf_power [list [lindex [sta::instance_power $cell $scene] 3] [get_full_name $cell] [get_property $cell ref_name] $cell]
  }
  puts "standard cells by partition:"
  set tile_sum 0.0
  foreach tile $tiles {
    set name [get_full_name $tile]
    set sum 0.0
    foreach entry $leaf_power {
      if {[string match $name/* [lindex $entry 1]]} {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
    }
    set tile_sum [expr {$tile_sum + $sum}]
    puts [format "  %-10s %s" $name [watts $sum]]
  }
  puts [format "  %-10s %s" top [watts [expr {$cells - $tile_sum}]]]

  puts "highest standard cells:"
  foreach entry [lrange [lsort -real -decreasing -index 0 $leaf_power] 0 19] {
    lassign $entry value name ref
    puts [format "  %-60s %-18s %s" $name $ref [watts $value]]
  }

  # Standard cells by unit and component
  # A cell that synthesis or the flow named after its own register or branch goes to that unit.
  # An unnamed cell goes to the unit of the cells that it drives, or failing that of the cell
  # that drives it. The tiles share one map, made on the first tile.
  set tile_prefix "[get_full_name [lindex $tiles 0]]/"
  set owner [dict create]
  set pending {}
  set handle [dict create]
  foreach entry $leaf_power {
    set name [lindex $entry 1]
    dict set handle $name [lindex $entry 3]
    if {[regexp {^u_tile[0-9]+/(.*)$} $name -> local]} {
      if {![string match $tile_prefix* $name]} {
        continue
      }
      set scope thc_tile
    } else {
      set local $name
      set scope thc_top
    }
    set unit [named_unit $local $scope]
    if {$unit eq ""} {
      lappend pending $name
    } else {
      dict set owner $name $unit
    }
  }
  foreach direction {output input} {
    set neighbours [dict create]
    foreach name $pending {
      set adjacent {}
      foreach pin [get_pins -quiet -of_objects [dict get $handle $name] -filter "direction == $direction"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || $net eq "NULL"} {
          continue
        }
        foreach other [get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq "output" ? "input" : "output"}]"] {
          lappend adjacent [get_full_name [get_cells -of_objects $other]]
        }
      }
      dict set neighbours $name $adjacent
    }
    set progress 1
    while {$progress && [llength $pending] > 0} {
      set progress 0
      set left {}
      foreach name $pending {
        set votes [dict create]
        foreach other [dict get $neighbours $name] {
          if {[dict exists $owner $other]} {
            dict incr votes [dict get $owner $other]
          }
        }
        if {[dict size $votes] == 0} {
          lappend left $name
          continue
        }
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        dict set owner $name $unit
        set progress 1
      }
      set pending $left
    }
  }

  set breakdown [dict create]
  foreach entry $leaf_power {
    lassign $entry total name ref instance
    set scope ""
    set local $name
    regexp {^(u_tile[0-9]+)/(.*)$} $name -> scope local
    set key [expr {$scope eq "" ? $name : "$tile_prefix$local"}]
    set unit [expr {[dict exists $owner $key] ? [dict get $owner $key] : "unattributed"}]
    if {[string match sg13g2_decap_* $ref]} {
      set unit decaps
    }
    if {$scope ne ""} {
      set unit $scope/$unit
    }
    if {[regexp {lgcp} $ref] || [regexp {^(clk(buf|load|pad)|delaybuf_)} $local]} {
      set class clock
    } elseif {[regexp {^sg13g2_s?df} $ref]} {
      set class sequential
    } else {
      set class combinational
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage
    foreach {field value} [list $class $total internal $internal switching $switching leakage $leakage total $total cells 1] {
      if {![dict exists $breakdown $unit $field]} {
        dict set breakdown $unit $field 0.0
      }
      dict set breakdown $unit $field [expr {[dict get $breakdown $unit $field] + $value}]
    }
  }
  puts "standard cells by unit:"
  puts [format "  %-26s %6s %10s %10s %10s %10s %10s %10s %10s" unit cells total clock sequential combinational internal switching leakage]
  foreach unit [lsort [dict keys $breakdown]] {
    set line [format "  %-26s %6d" $unit [expr {int([dict get $breakdown $unit cells])}]]
    foreach field {total clock sequential combinational internal switching leakage} {
      set value [expr {[dict exists $breakdown $unit $field] ? [dict get $breakdown $unit $field] : 0.0}]
      append line [format " %10.4f" [expr {$value * 1e3}]]
    }
    puts $line
  }

  # Clock gates and the registers behind them
  # A gate's branch is followed through buffers and inverters to the registers that it clocks.
  # The gated clock is given as an average frequency, so 137.5 MHz is a gate that never closes.
  puts "clock gates by branch power (gate with its buffers and the registers it clocks):"
  set branches {}
  set unit_registers [dict create]
  set unit_power [dict create]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set density [lindex [get_property $output activity] 0]
    set sum [lindex [sta::instance_power $gate $scene] 3]
    set registers 0
    set nets [get_nets -quiet -of_objects $output]
    while {[llength $nets] > 0} {
      set next {}
      foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_hierarchical]} {
          continue
        }
        set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
        if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
          # The tree's dummy loads (clkload*) leave their outputs open, which gives a NULL net.
          set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          if {$net ne "NULL"} {
            lappend next {*}$net
          }
        } else {
          incr registers
        }
      }
      set nets $next
    }
    lappend branches [list $sum [get_full_name $gate] $registers [expr {$density / 2e6}]]
  }
  foreach branch [lrange [lsort -real -decreasing -index 0 $branches] 0 24] {
    lassign $branch sum name registers frequency
    puts [format "  %-60s %5d loads %10s %7.2f MHz" $name $registers [watts $sum] $frequency]
  }

  # The same branches by unit, with the four tiles and the generated copies added up
  puts "gated branches by unit:"
  set branch_total 0.0
  foreach branch $branches {
    lassign $branch sum name registers
    regsub {^u_tile[0-9]+/} $name {u_tile*/} unit
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    regsub {\.u_gate_[^/]*$} $unit {} unit
    regsub {(^|/)u_gate_[^/]*$} $unit {} unit
    regexp {^((u_tile\*/)?(g_[^.]*\.)?[^.]+)} $unit -> unit
    if {$unit eq ""} {
      set unit thc_top
    }
    if {![dict exists $unit_power $unit]} {
      dict set unit_power $unit 0.0
    }
    dict incr unit_registers $unit $registers
    dict set unit_power $unit [expr {[dict get $unit_power $unit] + $sum}]
    set branch_total [expr {$branch_total + $sum}]
  }
  foreach {unit sum} [lsort -stride 2 -index 1 -real -decreasing $unit_power] {
    puts [format "  %-40s %6d registers %10s" $unit [dict get $unit_registers $unit] [watts $sum]]
  }
  puts [format "  %-40s %17s %10s" "logic, clock trunk, ungated registers" "" [watts [expr {$cells - $branch_total}]]]

  # Breakdown by unit
  # The tiles are counted whole. Top cells go to the group of the unit that owns them, as
  # found above from their names and neighbours.
  set unit_power [dict create]
  set tile_names [lmap tile $tiles {get_full_name $tile}]
  foreach row [breakdown_units $tile_names] {
    dict set unit_power $row 0.0
  }
  foreach entry $leaf_power {
    lassign $entry total name
    set head [lindex [split $name /] 0]
    if {[string first / $name] > 0 && [lsearch -exact $tile_names $head] >= 0} {
      set row $head
    } else {
      set row [top_group [expr {[dict exists $owner $name] ? [dict get $owner $name] : ""}]]
    }
    if {![dict exists $unit_power $row]} {
      fail "$run: cell $name falls in no unit ($row)"
    }
    dict set unit_power $row [expr {[dict get $unit_power $row] + $total}]
  }

  # Breakdown by part of the clock network
  lassign [clock_network] clock_cell clock_gates registers stray
  puts "clock network: [dict size $clock_cell] buffers and other cells, [dict size $clock_gates] clock gates,\
    [dict size $registers] registers ([llength [lsearch -all -index 0 -exact [dict values $registers] trunk]] ungated)"
  if {[llength $stray] > 0} {
    puts "cells clocked otherwise, counted as data: [llength $stray], first [lrange $stray 0 4]"
  }

  set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*"]
  if {[llength $flops] != [dict size $registers]} {
    set missed {}
    foreach flop $flops {
      if {![dict exists $registers [get_full_name $flop]]} {
        lappend missed [get_full_name $flop]
      }
    }
    fail "$run: [llength $missed] registers are not reached from the clock ports, first [lrange $missed 0 4]"
  }

  # Clock pins of the registers
  # OpenSTA gives a register's internal power as one figure. The clock pin's share is the
  # difference made by doubling the pin's toggle rate, both rates being set on the pin. The
  # ideal clocks would override the rates on the ungated registers, so they are removed first,
  # once the rates of this analysis have been read. Each change of activity makes OpenSTA
  # propagate them all again at the next query, so the pins are set together before a query.
  set clock_rate [dict create]
  dict for {name register} $registers {
    lassign $register part cell pin
    dict set clock_rate $name [lrange [get_property $pin activity] 0 1]
  }
  delete_clock [all_clocks]
  foreach scale {1.0 2.0} {
    dict for {name register} $registers {
      lassign $register part cell pin
      lassign [dict get $clock_rate $name] density duty
      set_power_activity -pins $pin -density [expr {$scale * $density * 1e-9}] -duty $duty
    }
    dict for {name register} $registers {
      lassign $register part cell pin
      set density [expr {$scale * [lindex [dict get $clock_rate $name] 0]}]
      set set_density [lindex [get_property $pin activity] 0]
      if {abs($set_density - $density) > 1e-3 * max(1.0, $density)} {
        fail "$run: the clock rate of $name set to $density reads back as $set_density"
      }
      set register_internal($scale,$name) [lindex [sta::instance_power $cell $scene] 0]
    }
  }
  set clock_pin [dict create]
  dict for {name register} $registers {
    set share [expr {$register_internal(2.0,$name) - $register_internal(1.0,$name)}]
    if {$share < -1e-12} {
      fail "$run: the clock pin of $name takes [watts $share]"
    }
    dict set clock_pin $name [expr {max(0.0, $share)}]
  }

  set clock_power [dict create]
  foreach row [breakdown_clock_rows] {
    dict set clock_power $row 0.0
  }
  foreach entry $leaf_power {
    lassign $entry total name ref instance
    set side [expr {[string first / $name] > 0 && [lsearch -exact $tile_names [lindex [split $name /] 0]] >= 0 ? "tiles" : "top"}]
    if {[dict exists $clock_cell $name]} {
      set share [list [dict get $clock_cell $name] $total]
    } elseif {[dict exists $registers $name]} {
      set pin_power [dict get $clock_pin $name]
      set share [list [lindex [dict get $registers $name] 0] $pin_power data [expr {$total - $pin_power}]]
    } elseif {[dict exists $clock_gates $name]} {
      lassign [sta::instance_power $instance $scene] internal switching leakage
      set share [list gates [expr {$internal + $leakage}] gated $switching]
    } else {
      set share [list data $total]
    }
    foreach {part value} $share {
      set row "$side [clock_part_name $part]"
      dict set clock_power $row [expr {[dict get $clock_power $row] + $value}]
    }
  }

  # Both breakdowns must come to the standard-cell total. OpenSTA adds up the design's power
  # in single precision, where the many small cells round away, so the two can differ by
  # about 2 parts in 1e4.
  foreach {what table} [list unit $unit_power "clock network" $clock_power] {
    set sum 0.0
    dict for {row value} $table {
      set sum [expr {$sum + $value}]
    }
    if {abs($sum - $cells) > 5e-4 * $cells} {
      fail "$run: the breakdown by $what comes to [watts $sum], the standard cells to [watts $cells]"
    }
  }

  set report [format "Standard-cell power of the %s run from %s to %s ns, %s\n\n" $run $from_ns $to_ns [watts $cells]]
  foreach {title table} [list unit $unit_power "part of the clock network" $clock_power] {
    append report [format "%-28s %10s %8s\n" $title mW %]
    dict for {row value} $table {
      append report [format "%-28s %10.3f %7.1f%%\n" $row [expr {$value * 1e3}] [expr {100.0 * $value / $cells}]]
    }
    append report [format "%-28s %10.3f %7.1f%%\n\n" total [expr {$cells * 1e3}] 100.0]
  }
  set channel [open $out/$run.report w]
  puts -nonewline $channel $report
  close $channel
  puts -nonewline $report

  set estimate [expr {$activity_kind eq "rtl" || $top_spef eq "" || $tile_spef eq ""}]
  set basis "$corner corner, $activity_kind activity, top [file tail $top_netlist]"
  append basis [expr {$top_spef eq "" ? " without parasitics" : " with [file tail $top_spef]"}]
  append basis ", tile [file tail $tile_netlist]"
  append basis [expr {$tile_spef eq "" ? " without parasitics" : " with [file tail $tile_spef]"}]
  if {[info exists ::env(POWER_ORIGIN)]} {
    append basis ", copied from $::env(POWER_ORIGIN)"
  }

  set channel [open $out/$run.power w]
  puts $channel [dict create run $run cells $cells \
    sequential [dict get $group_total sequential] combinational [dict get $group_total combinational] \
    clock [dict get $group_total clock] macros [dict get $group_total macros] \
    annotated $coverage activity "[file tail $activity] $from_ns-$to_ns ns" \
    basis $basis estimate $estimate units $breakdown by_unit $unit_power by_clock $clock_power]
  close $channel
  puts "$run: standard cells [watts $cells], macros [watts [dict get $group_total macros]], annotated $coverage"
} message]} {
  fail "$::env(POWER_RUN): $message"
}
