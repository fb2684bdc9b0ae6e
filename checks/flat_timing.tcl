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
set build [setting FLAT_BUILD build/flat]
set skew_limit [setting FLAT_SKEW_LIMIT 0.7]
set timeout_seconds [setting FLAT_TIMEOUT 3600]
set top_results [setting FLAT_TOP_RESULTS build/thc_top/results]
set tile_results [setting FLAT_TILE_RESULTS build/thc_tile/results]
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final_{corner}.spef]
set tile_spef [setting FLAT_TILE_SPEF $tile_results/6_final_{corner}.spef]
set top_netlist [setting FLAT_TOP_NETLIST $build/thc_top.v]
set tile_netlist [setting FLAT_TILE_NETLIST $build/thc_tile.v]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

# Complete netlist of one level, in OpenROAD
# The flow's final netlist leaves out every physical-only cell, antenna diodes included, while the
# parasitics name the diodes on the nets they sit on. Only cells without a signal pin (fill and
# decap) are left out here. A cell without a Liberty view then fails the link.
if {[info exists ::env(FLAT_NETLIST)]} {
  lassign $::env(FLAT_NETLIST) database netlist
  read_db $database
  set no_signal {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals 0
      foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend no_signal [$master getName]
      }
    }
  }
  puts "flat_timing: left out of $netlist: $no_signal"
  write_verilog -remove_cells $no_signal $netlist
  exit 0
}

proc finish {verdict figure} {
  puts "CHECK flat_timing $verdict $figure"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# A SPEF path may name its corner as {corner}, for parasitics extracted per corner.
proc corner_path {path corner} {
  return [string map [list "{corner}" $corner] $path]
}

if {![info exists ::env(FLAT_SESSION)]} {
  if {![info exists ::env(PDK_ROOT)]} {
    puts "flat_timing: PDK_ROOT is not set"
    finish FAIL "no kit"
  }

  # Inputs
  set written {}
  if {![info exists ::env(FLAT_TILE_NETLIST)] || $::env(FLAT_TILE_NETLIST) eq ""} {
    lappend written [list $tile_results/6_final.odb $tile_netlist]
  }
  if {$design eq "thc_top" && (![info exists ::env(FLAT_TOP_NETLIST)] || $::env(FLAT_TOP_NETLIST) eq "")} {
    lappend written [list $top_results/6_final.odb $top_netlist]
  }
  set inputs {}
  foreach mode $modes {
    lappend inputs constraints/${design}_${mode}.sdc
  }
  foreach pair $written {
    lappend inputs [lindex $pair 0]
  }
  foreach corner $corners {
    lappend inputs [corner_path $tile_spef $corner]
    if {$design eq "thc_top"} {
      lappend inputs [corner_path $top_spef $corner]
    }
  }
  foreach path $inputs {
    if {![file isfile $path]} {
      puts "flat_timing: missing input $path"
      finish FAIL "missing input $path"
    }
  }
  file mkdir $build
  set script [file normalize [info script]]

  # Netlists
  foreach pair $written {
    lassign $pair database netlist
    file delete $netlist
    set ::env(FLAT_NETLIST) $pair
    set log [file rootname $netlist]_netlist.log
    set status [catch {exec timeout $timeout_seconds openroad -no_splash -exit -threads 1 $script >& $log}]
    unset ::env(FLAT_NETLIST)
    if {$status || ![file isfile $netlist]} {
      puts "flat_timing: no netlist written from $database, see $log"
      finish FAIL "netlist not written"
    }
  }
  set netlists [list $tile_netlist]
  if {$design eq "thc_top"} {
    lappend netlists $top_netlist
  }
  foreach path $netlists {
    if {![file isfile $path]} {
      puts "flat_timing: missing input $path"
      finish FAIL "missing input $path"
    }
  }

  # Sessions
  # Each corner and mode gets a session of its own, because with several corners loaded a
  # propagated clock mixes their latencies. At most four run at once, one thread each.
  set sessions {}
  foreach corner $corners {
    foreach mode $modes {
      lappend sessions [list $corner $mode]
    }
  }
  set results {}
  set failed {}
  while {[llength $sessions]} {
    set running {}
    foreach session [lrange $sessions 0 3] {
      lassign $session corner mode
      set log $build/${design}_${corner}_${mode}.log
      set ::env(FLAT_SESSION) "$corner $mode"
      set channel [open "|timeout $timeout_seconds [info nameofexecutable] -no_splash -threads 1 -exit $script >& $log" w]
      lappend running [list $channel $corner $mode $log [clock seconds]]
    }
    unset ::env(FLAT_SESSION)
    set sessions [lrange $sessions 4 end]
    foreach entry $running {
      lassign $entry channel corner mode log start
      set status [catch {close $channel}]
      set seconds [expr {[clock seconds] - $start}]
      set found ""
      set handle [open $log]
      foreach line [split [read $handle] \n] {
        if {[string match "flat_timing: *" $line]} {
          puts $line
        }
        if {[string match "RESULT *" $line]} {
          set found [lrange $line 1 end]
        }
      }
      close $handle
      if {$status} {
        puts "flat_timing: $corner $mode session failed after $seconds s, see $log"
        lappend failed "$corner $mode"
        continue
      }
      set figures [lrange $found 2 end]
      set numbers [llength [lsearch -all -not -regexp $figures {^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$}]]
      if {[llength $found] != 9 || [lrange $found 0 1] ne [list $corner $mode] || $numbers} {
        puts "flat_timing: $corner $mode gave no readable result, see $log"
        lappend failed "$corner $mode"
        continue
      }
      lappend results [list {*}$found $seconds]
    }
  }

  # Summary
  puts [format "%-6s %-6s %9s %10s %9s %10s %7s %7s %6s %5s" \
    corner mode setup_wns setup_tns hold_wns hold_tns skew p5_p95 sinks s]
  set worst_setup inf
  set worst_hold inf
  set worst_skew 0.0
  set worst_spread 0.0
  foreach result $results {
    lassign $result corner mode setup_wns setup_tns hold_wns hold_tns skew spread sinks seconds
    puts [format "%-6s %-6s %9.3f %10.3f %9.3f %10.3f %7.3f %7.3f %6d %5d" $corner $mode \
      $setup_wns $setup_tns $hold_wns $hold_tns $skew $spread $sinks $seconds]
    set worst_setup [expr {min($worst_setup, $setup_wns)}]
    set worst_hold [expr {min($worst_hold, $hold_wns)}]
    set worst_skew [expr {max($worst_skew, $skew)}]
    set worst_spread [expr {max($worst_spread, $spread)}]
  }
  if {[llength $failed]} {
    finish FAIL "sessions failed: [join $failed {, }]"
  }
  set misses {}
  if {$worst_setup < 0} {
    lappend misses setup
  }
  if {$worst_hold < 0} {
    lappend misses hold
  }
  if {$worst_skew > $skew_limit} {
    lappend misses "skew over $skew_limit ns"
  }
  set figure [format "setup %.3f ns, hold %.3f ns, skew %.3f ns (p5 to p95 %.3f ns)" \
    $worst_setup $worst_hold $worst_skew $worst_spread]
  if {[llength $misses]} {
    finish FAIL "$figure, missed: [join $misses {, }]"
  }
  finish PASS $figure
}

# One corner and one mode
lassign $::env(FLAT_SESSION) corner mode
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

proc fail_session {message} {
  puts "flat_timing: $::corner $::mode: $message"
  exit 1
}

# Run a command and fail on any warning or error it prints, and on an error it raises.
proc strict {label args} {
  sta::redirect_string_begin
  set status [catch {{*}$args} error]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    fail_session "$label: $error"
  }
  set lines [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $lines]} {
    foreach line [lrange $lines 0 9] {
      puts "flat_timing: $line"
    }
    fail_session "$label: [llength $lines] warnings"
  }
}

# Libraries and netlists
# The tiles are linked from their own netlist, not from the tile's timing view, so that paths
# through and inside the tiles are timed with the rest.
# Standard cells from the flow's platform, whose Liberty revision the flow and sign-off time
# with. The kit's newer revision reads some paths through weak buffers 0.25 ns slower.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
strict "read $tile_netlist" read_verilog $tile_netlist
if {$design eq "thc_top"} {
  strict "read $top_netlist" read_verilog $top_netlist
}
strict "link $design" link_design $design
if {![llength [get_cells -quiet *]]} {
  fail_session "$design has no cells"
}

# Parasitics
proc read_parasitics {} {
  if {$::design eq "thc_top"} {
    strict "parasitics of thc_top" read_spef [corner_path $::top_spef $::corner]
    foreach tile $::tiles {
      if {[llength [get_cells -quiet $tile]] != 1} {
        fail_session "no instance $tile"
      }
      strict "parasitics of $tile" read_spef -path $tile [corner_path $::tile_spef $::corner]
    }
  } else {
    strict "parasitics of thc_tile" read_spef [corner_path $::tile_spef $::corner]
  }
}
read_parasitics

# Constraints, with the tree built
# The port loads that the constraints set come after the parasitics, and a load set later is
# not seen until the parasitics are read again, so they are read twice. The tiles are read again
# too, because reading the top alone cuts the nets that enter a tile off from the tile's side.
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Annotation
# A driver without parasitics fails where its net has a load. Unused inputs and the flow's
# dummy clock loads have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section eq ""} {
    continue
  }
  if {$section eq "partial"} {
    if {![string match "  *" $line] && [incr partial] <= 10} {
      puts "flat_timing: partly annotated $name"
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
    if {[incr unannotated] <= 10} {
      puts "flat_timing: no parasitics on $name"
    }
  }
}
if {$section eq ""} {
  fail_session "annotation report not understood"
}
if {$partial} {
  fail_session "$partial drivers with loads outside their parasitics"
}
if {$unannotated} {
  fail_session "$unannotated loaded drivers without parasitics"
}

# Slack
set to_ns 1e9
set setup_wns [expr {[sta::worst_slack_cmd max] * $to_ns}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * $to_ns}]
set hold_wns [expr {[sta::worst_slack_cmd min] * $to_ns}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * $to_ns}]
foreach figure [list $setup_wns $setup_tns $hold_wns $hold_tns] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} {
    fail_session "no constrained path"
  }
}
puts [format "flat_timing: %s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $corner $mode \
  $setup_wns $setup_tns $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3

# Compute-domain skew
# Each sink on clk counts with its latency midway between the early and the late arrival of the
# rising edge, so that the 5% derate does not widen the spread. The sinks are the flops and the
# SRAM clock pins. The clock gates pass the clock on and are left out.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail_session "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set latencies {}
set groups {}
set leaves {}
set sram_latencies {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match "sg13g2_*" [get_property $cell ref_name]]} {
    continue
  }
  set name [get_full_name $pin]
  set value [latency $pin]
  lappend latencies [list $value $name]
  set group [expr {[regexp {^(u_tile\d)/} $name -> tile] ? $tile : $design}]
  dict lappend groups $group $value
  dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $value
}
set flops [llength $latencies]
if {!$flops} {
  fail_session "no flop on clk"
}
if {$design eq "thc_top"} {
  set sram_pins [get_pins -quiet u_sram_*/A_CLK]
  if {[llength $sram_pins] != 10} {
    fail_session "[llength $sram_pins] SRAM clock pins found, 10 expected"
  }
  foreach pin $sram_pins {
    set value [latency $pin]
    lappend sram_latencies [list $value [get_full_name $pin]]
    dict lappend groups sram $value
  }
}
set flop_latencies [lsort -real -index 0 $latencies]
lappend latencies {*}$sram_latencies
if {$design eq "thc_top"} {
  foreach tile $tiles {
    if {![dict exists $groups $tile]} {
      fail_session "no flop of $tile on clk"
    }
  }
}

foreach group [lsort [dict keys $groups]] {
  set values [lsort -real [dict get $groups $group]]
  puts [format "flat_timing: %s %s %-7s %5d flops, latency min %.3f p5 %.3f median %.3f p95 %.3f max %.3f ns" \
    $corner $mode $group [llength $values] [lindex $values 0] [percentile $values 0.05] \
    [percentile $values 0.5] [percentile $values 0.95] [lindex $values end]]
}

# Insertion delay of hclk, for the integration notes
set fabric {}
if {[llength [get_clocks -quiet hclk]]} {
  foreach pin [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins] {
    lappend fabric [latency $pin]
  }
}
if {[llength $fabric]} {
  set fabric [lsort -real $fabric]
  puts [format "flat_timing: %s %s hclk    %5d flops, latency min %.3f median %.3f max %.3f ns" \
    $corner $mode [llength $fabric] [lindex $fabric 0] [percentile $fabric 0.5] [lindex $fabric end]]
}

# The tile pin arrival is taken at the first cell of the tile's own tree.
if {$design eq "thc_top"} {
  foreach tile $tiles {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $tile/clk]] {
      puts [format "flat_timing: %s %s %s clk pin %.3f ns at %s" $corner $mode $tile [latency $load] \
        [get_full_name $load]]
    }
  }
}

# Leaf nets, earliest and latest by their mean latency
set branches {}
dict for {net values} $leaves {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend branches [list $mean [llength $values] $net]
}
set branches [lsort -real -index 0 $branches]
foreach {label picked} [list early [lrange $branches 0 2] late [lreverse [lrange $branches end-2 end]]] {
  foreach branch $picked {
    lassign $branch mean count net
    puts [format "flat_timing: %s %s %s leaf %.3f ns, %d flops on %s" $corner $mode $label $mean $count $net]
  }
}

puts [format "flat_timing: %s %s skew over the flops alone %.3f ns" $corner $mode \
  [expr {[lindex $flop_latencies end 0] - [lindex $flop_latencies 0 0]}]]
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set values [lmap entry $latencies {lindex $entry 0}]
set skew [expr {$latest - $earliest}]
set spread [expr {[percentile $values 0.95] - [percentile $values 0.05]}]
set sinks [llength $latencies]
puts [format "flat_timing: %s %s earliest %.3f ns at %s" $corner $mode $earliest $earliest_pin]
puts [format "flat_timing: %s %s latest %.3f ns at %s" $corner $mode $latest $latest_pin]
puts [format "flat_timing: %s %s skew %.3f ns, p5 to p95 %.3f ns, over %d sinks (%d flops, %d SRAM clock pins)" \
  $corner $mode $skew $spread $sinks $flops [llength $sram_latencies]]

puts "RESULT $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns $skew $spread $sinks"
