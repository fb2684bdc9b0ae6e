# Worst setup and hold slack of every port of the top at one corner, timed either flat on the
# hand-off netlist with its parasitics or through the Liberty view in a wrapper

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set side [setting HANDOFF_SIDE netlist]
set corner [setting HANDOFF_CORNER slow]
set sdc [setting HANDOFF_SDC build/handoff/thc_top_func.sdc]
set out [setting HANDOFF_SLACKS port_slacks_${side}_$corner.tsv]
set label "port slacks, $side at $corner"

proc finish {verdict reason} {
  puts "port_slacks: $::label: $verdict $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Worst slack of the paths that start (input) or end (output) at a port, inf without any
# Vertex slack is no use here: an input port that reaches no register still has one.
proc slack {port direction min_max} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst inf
  foreach path_end [find_timing_paths $side $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set value [get_property $path_end slack]
    if {$worst eq "inf" || $value < $worst} {
      set worst $value
    }
  }
  return [expr {$worst eq "inf" ? "inf" : [format %.4f $worst]}]
}

if {[catch {
  set inputs [list $sdc]
  source flow/handoff/views.tcl
  set libraries [lsearch -all -inline -glob \
    [view_files thc_top $corner [setting HANDOFF_TILE_VIEWS build/thc_tile/results]] *.lib]
  if {$side eq "netlist"} {
    set netlist [setting HANDOFF_NETLIST build/handoff/thc_top.v]
    set spef [setting HANDOFF_SPEF build/handoff/thc_top_$corner.spef]
    lappend inputs $netlist $spef {*}$libraries
    set design thc_top
  } else {
    # The kit's cells stay in for the driving cells of the constraints.
    set netlist [setting HANDOFF_NETLIST thc_top_model.v]
    set libraries [list [lsearch -inline -glob $libraries *sg13g2_stdcell_*] \
      [setting HANDOFF_LIBERTY build/handoff/thc_top_$corner.lib]]
    lappend inputs $netlist {*}$libraries
    set design [setting HANDOFF_DESIGN thc_top_model]
  }
  foreach path $inputs {
    if {![file exists $path]} {
      finish FAIL "missing input $path"
    }
  }

  foreach path $libraries {
    read_liberty $path
  }
  read_verilog $netlist
  link_design $design
  if {$side eq "netlist"} {
    read_spef $spef
  }

  # Every message while the constraints are read counts against them.
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} error]
  set messages [sta::redirect_string_end]
  set lines [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Error|Warning}]
  foreach line [lrange $lines 0 9] {
    puts "port_slacks: $label: $line"
  }
  if {$failed} {
    finish FAIL "read_sdc failed: [lindex [split $error "\n"] 0]"
  }
  if {[llength $lines]} {
    finish FAIL "[llength $lines] warnings or errors while reading [file tail $sdc]"
  }

  # Timing is brought up to date before any property is read.
  report_tns
  set channel [open $out w]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set direction [get_property $port direction]
    puts $channel [join [list $name $direction [slack $port $direction max] [slack $port $direction min]] "\t"]
  }

  # Clock arrival at the reference pins of the port delays
  if {$side eq "netlist"} {
    set channel_sdc [open $sdc]
    set text [read $channel_sdc]
    close $channel_sdc
    set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
    foreach reference $references {
      regexp {\{([^\}]+)\}} $reference -> pin_name
      set pin [get_pins $pin_name]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      puts $channel [join [list $pin_name reference $late $early] "\t"]
    }
  }
  close $channel
} error]} {
  puts "port_slacks: $error"
  finish FAIL "error: [lindex [split $error "\n"] 0]"
}
finish PASS "[llength [get_ports *]] ports written to $out"
