# Flat timing of thc_top with its four tiles, from the final netlists and parasitics

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting FLAT_DESIGN thc_top]
set corners [setting FLAT_CORNERS {slow fast}]
set modes [setting FLAT_MODES {func shift}]
set build [setting FLAT_BUILD build/checks/flat_timing]
set skew_limit [setting FLAT_SKEW_LIMIT 0.7]
set timeout_seconds [setting FLAT_TIMEOUT 3600]
set tile_netlist [setting FLAT_TILE_NETLIST build/thc_tile/results/6_final.v]
set tile_spef [setting FLAT_TILE_SPEF build/thc_tile/results/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/thc_top/results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/thc_top/results/6_final.spef]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

proc finish {verdict figure} {
  puts "CHECK flat_timing $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# A SPEF path may name its corner as {corner}, for parasitics extracted per corner.
proc corner_path {path corner} {
  return [string map [list "{corner}" $corner] $path]
}

if {![info exists ::env(FLAT_SESSION)]} {
  # Sessions
  # Each corner and mode gets a session of its own, because with several corners loaded a
  # propagated clock mixes their latencies. At most four run at once.
  if {![info exists ::env(PDK_ROOT)]} {
    puts "flat_timing: PDK_ROOT is not set"
    finish FAIL "no kit"
  }
  set inputs [list $tile_netlist constraints/${design}_func.sdc constraints/${design}_shift.sdc]
  foreach corner $corners {
    lappend inputs [corner_path $tile_spef $corner]
    if {$design eq "thc_top"} {
      lappend inputs [corner_path $top_spef $corner]
    }
  }
  if {$design eq "thc_top"} {
    lappend inputs $top_netlist
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      puts "flat_timing: missing input $path"
      finish FAIL "missing input"
    }
  }
  file mkdir $build

  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $corner $mode]
    }
  }
  set results {}
  set failed {}
  set script [file normalize [info script]]
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 3] {
      lassign $session corner mode
      set log $build/${design}_${corner}_${mode}.log
      set ::env(FLAT_SESSION) "$corner $mode"
      set channel [open "|timeout $timeout_seconds [info nameofexecutable] -no_splash -exit $script >& $log" w]
      lappend running [list $channel $corner $mode $log]
    }
    unset ::env(FLAT_SESSION)
    set sessions [lrange $sessions 4 end]
    foreach entry $running {
      lassign $entry channel corner mode log
      if {[catch {close $channel} error]} {
        puts "flat_timing: $corner $mode session failed, see $log"
        lappend failed "$corner $mode"
        continue
      }
      set found ""
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[string match "RESULT *" $line]} {
          set found [lrange $line 1 end]
        }
      }
      close $handle
      if {$found eq ""} {
        puts "flat_timing: $corner $mode gave no result, see $log"
        lappend failed "$corner $mode"
        continue
      }
      lappend results $found
    }
  }

  # Summary
  puts [format "%-6s %-6s %10s %10s %10s %10s %8s %8s" corner mode setup_wns setup_tns hold_wns hold_tns skew flops]
  set worst_setup inf
  set worst_hold inf
  set worst_skew 0.0
  foreach result $results {
    lassign $result corner mode setup_wns setup_tns hold_wns hold_tns skew flops
    puts [format "%-6s %-6s %10.3f %10.3f %10.3f %10.3f %8.3f %8d" $corner $mode $setup_wns $setup_tns \
      $hold_wns $hold_tns $skew $flops]
    set worst_setup [expr {min($worst_setup, $setup_wns)}]
    set worst_hold [expr {min($worst_hold, $hold_wns)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
  }
  if {[llength $failed]} {
    finish FAIL "sessions failed: [join $failed {, }]"
  }
  set figure [format "setup %.3f ns, hold %.3f ns, skew %.3f ns" $worst_setup $worst_hold $worst_skew]
  if {$worst_setup < 0 || $worst_hold < 0 || $worst_skew > $skew_limit} {
    finish FAIL $figure
  }
  finish PASS $figure
}

# One corner and one mode
lassign $::env(FLAT_SESSION) corner mode
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

proc fail_session {message} {
  puts "flat_timing: $message"
  exit 1
}

# Libraries and netlists
# The tiles are linked from their own netlist, not from the tile's timing view, so that paths
# through and inside the tiles are timed with the rest.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_verilog $tile_netlist
if {$design eq "thc_top"} {
  read_verilog $top_netlist
}
if {[catch {link_design $design} error] || ![llength [get_cells -quiet *]]} {
  fail_session "link of $design failed: $error"
}

# Parasitics
proc read_parasitics {path args} {
  sta::redirect_string_begin
  set status [catch {read_spef {*}$args $path} error]
  set text [sta::redirect_string_end]
  if {$status} {
    fail_session "read_spef $path: $error"
  }
  set lost 0
  foreach line [split $text \n] {
    if {![string match "Warning *" $line]} {
      continue
    }
    # Physical cells (antenna diodes, fill and taps) are in the layout and not in the netlist.
    if {[regexp {(net|instance) (ANTENNA|FILLER|TAP|PHY_)\S* not found} $line]} {
      continue
    }
    if {[incr lost] <= 10} {
      puts "flat_timing: $line"
    }
  }
  if {$lost} {
    fail_session "$lost warnings in $path"
  }
}

if {$design eq "thc_top"} {
  read_parasitics [corner_path $top_spef $corner]
  foreach tile $tiles {
    if {[llength [get_cells -quiet $tile]] != 1} {
      fail_session "no instance $tile"
    }
    read_parasitics [corner_path $tile_spef $corner] -path $tile
  }
} else {
  read_parasitics [corner_path $tile_spef $corner]
}

# Constraints, with the tree built
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]

# Annotation
# A driver without parasitics fails where its net has a load (the flow's dummy clock loads and
# unused outputs have none). A load outside its net's network is listed. This happens where an
# antenna diode, which the netlist leaves out, sits between the driver and the load, once or
# twice a tile. More than a few dozen mean that the parasitics do not belong to the netlist.
set partial_limit 50
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    if {[string match "  *" $line]} {
      lappend partial $name
    }
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr unannotated
    if {$unannotated <= 10} {
      puts "flat_timing: no parasitics on $name"
    }
  }
}
if {[llength $partial]} {
  puts "flat_timing: note: [llength $partial] loads outside their net's parasitics: [lrange $partial 0 9]"
}
if {[llength $partial] > $partial_limit} {
  fail_session "more than $partial_limit loads outside their net's parasitics"
}
if {$unannotated} {
  fail_session "$unannotated loaded drivers have no parasitics"
}

# Slack
set to_ns 1e9
set setup_wns [expr {[sta::worst_slack_cmd max] * $to_ns}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * $to_ns}]
set hold_wns [expr {[sta::worst_slack_cmd min] * $to_ns}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * $to_ns}]
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner $mode \
  $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

# Compute-domain skew
# Each flop on clk counts with its latency midway between the early and the late arrival of the
# rising edge, so that the 5% derate does not widen the spread. SRAM clocks may be taken early
# and are left out, as are the clock gates.
set latest -inf
set earliest inf
set groups {}
set flops 0
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match "sg13g2_*" [get_property $cell ref_name]]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail_session "no clock arrival at [get_full_name $pin]"
  }
  set latency [expr {($early + $late) / 2.0}]
  set name [get_full_name $pin]
  set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : $design}]
  if {![dict exists $groups $group]} {
    dict set groups $group [list $latency $latency 0]
  }
  lassign [dict get $groups $group] low high count
  dict set groups $group [list [expr {min($low, $latency)}] [expr {max($high, $latency)}] [incr count]]
  if {$latency > $latest} {
    set latest $latency
    set latest_pin $name
  }
  if {$latency < $earliest} {
    set earliest $latency
    set earliest_pin $name
  }
  incr flops
}
if {!$flops} {
  fail_session "no flop on clk"
}
if {$design eq "thc_top"} {
  foreach tile $tiles {
    if {![dict exists $groups $tile]} {
      fail_session "no flop of $tile on clk"
    }
  }
}
dict for {group range} $groups {
  lassign $range low high count
  puts [format "flat_timing: %-7s %6d flops, latency %.3f to %.3f ns" $group $count $low $high]
}
set skew [expr {$latest - $earliest}]
puts [format "flat_timing: earliest %.3f ns at %s" $earliest $earliest_pin]
puts [format "flat_timing: latest %.3f ns at %s" $latest $latest_pin]
puts [format "flat_timing: %s %s skew %.3f ns over %d flops" $corner $mode $skew $flops]

puts "RESULT $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $skew $flops"
