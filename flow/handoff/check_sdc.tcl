# Read-back of one mode's hand-off SDC on the level's netlist: read cleanly, clocks and periods

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set cell_name [setting HANDOFF_CELL thc_top]
set netlist [setting HANDOFF_NETLIST build/handoff/$cell_name.v]
set sdc [setting HANDOFF_SDC build/handoff/${cell_name}_func.sdc]
set limits [setting HANDOFF_LIMITS signoff/$cell_name.limits.toml]
set tile_views [setting HANDOFF_TILE_VIEWS build/thc_tile/results]
source flow/handoff/views.tcl

set mode ""
regexp "${cell_name}_(\[a-z\]+)\\.sdc\$" [file tail $sdc] -> mode
set label "$cell_name [file tail $sdc]"

proc finish {verdict reason} {
  puts "sdc: $::label: $verdict $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {[catch {
  set inputs [concat [list $netlist $sdc $limits] [view_files $cell_name slow $tile_views]]
  foreach path $inputs {
    if {![file exists $path]} {
      puts "sdc: missing input $path"
      finish FAIL "missing input $path"
    }
  }
  if {$mode eq ""} {
    finish FAIL "[file tail $sdc] names no mode"
  }
  set expected [dict create]
  foreach line [split [exec python3 flow/handoff/clock_periods.py $limits] "\n"] {
    lassign $line line_mode clock period
    if {$line_mode eq $mode} {
      dict set expected $clock $period
    }
  }
  if {[dict size $expected] == 0} {
    finish FAIL "no clock periods for mode $mode in $limits"
  }

  read_views $inputs
  read_verilog $netlist
  link_design $cell_name

  # Every message while the file is read counts against it.
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  set lines [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Error}]
  puts "sdc: $label: mode $mode, [llength $lines] warnings or errors while reading"
  foreach line [lrange $lines 0 19] {
    puts "sdc: $label: $line"
  }
  if {$failed} {
    puts "sdc: $label: $error"
    finish FAIL "read_sdc failed: [lindex [split $error "\n"] 0]"
  }
  if {[llength $lines]} {
    finish FAIL "[llength $lines] warnings or errors while reading, first: [lindex $lines 0]"
  }

  # Clocks against the limits
  set problems {}
  set found [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    puts "sdc: $label: clock $name, period $period ns, on $sources"
    dict set found $name $period
  }
  dict for {name period} $expected {
    if {![dict exists $found $name]} {
      lappend problems "no clock $name"
    } elseif {abs([dict get $found $name] - $period) > 0.0005} {
      lappend problems "$name has period [dict get $found $name] ns, expected $period ns"
    }
  }
  dict for {name period} $found {
    if {![dict exists $expected $name]} {
      lappend problems "clock $name is not in the limits"
    }
  }
} error]} {
  puts "sdc: $error"
  finish FAIL "error: [lindex [split $error "\n"] 0]"
}

if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "mode $mode, clocks [join [lmap {name period} $found {list $name $period}] {, }]"
