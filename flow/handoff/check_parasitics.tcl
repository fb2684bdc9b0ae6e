# Read-back of one level's hand-off netlist with one SPEF file: link, cell count, nets annotated

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set cell_name [setting HANDOFF_CELL thc_top]
set netlist [setting HANDOFF_NETLIST build/handoff/$cell_name.v]
set spef [setting HANDOFF_SPEF build/handoff/$cell_name.spef]
set tile_views [setting HANDOFF_TILE_VIEWS build/thc_tile/results]
source flow/handoff/views.tcl

# The corner comes from the file name (thc_top_fast.spef), a file without one is slow.
set corner slow
regexp {_(slow|fast|typ)\.spef$} [file tail $spef] -> corner
set label "$cell_name [file tail $spef]"
set problems {}

proc finish {verdict reason} {
  puts "parasitics: $::label: $verdict $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc problem {text} {
  puts "parasitics: $::label: $text"
  lappend ::problems $text
}

# Net names of a SPEF file, through its name map, with the escapes removed
proc spef_nets {path} {
  set channel [open $path]
  set names [dict create]
  set nets {}
  set in_map 0
  while {[gets $channel line] >= 0} {
    if {[string match "\*NAME_MAP*" $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set names *$index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      set in_map 0
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      lappend nets [string map {\\ ""} $name]
    } elseif {$in_map && [string match "\*PORTS*" $line]} {
      set in_map 0
    }
  }
  close $channel
  return $nets
}

if {[catch {
  set inputs [concat [list $netlist $spef] [view_files $cell_name $corner $tile_views]]
  foreach path $inputs {
    if {![file exists $path]} {
      puts "parasitics: missing input $path"
      finish FAIL "missing input $path"
    }
  }

  # Views and link
  read_views $inputs
  read_verilog $netlist
  link_design $cell_name
  set block [ord::get_db_block]

  set cells 0
  set kinds [dict create]
  set missing_masters {}
  foreach inst [$block getInsts] {
    incr cells
    set master [$inst getMaster]
    if {$master eq "NULL"} {
      lappend missing_masters [$inst getName]
      continue
    }
    dict incr kinds [$master getType]
  }
  set unlinked [sta::network_leaf_instance_count]
  puts "parasitics: $label: netlist $netlist, corner $corner"
  puts "parasitics: $label: $cells cells ([join [lmap {kind count} $kinds {list $kind $count}] {, }])"
  if {[llength $missing_masters]} {
    problem "[llength $missing_masters] instances without a master: [lrange $missing_masters 0 9]"
  }
  if {$unlinked != $cells} {
    problem "the timer sees $unlinked leaf instances of $cells"
  }

  # Nets against the SPEF file's nets
  set spef_names [spef_nets $spef]
  set in_spef [dict create]
  foreach name $spef_names {
    dict set in_spef $name 1
  }
  set signal_nets 0
  set missing {}
  set excluded {}
  set single_pin [dict create]
  set netlist_names [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_nets
    set name [string map {\\ ""} [$net getName]]
    dict set netlist_names $name 1
    if {[dict exists $in_spef $name]} {
      continue
    }
    # A net that joins fewer than two pins (an unused port) has nothing to extract. It is left out
    # and named in the log.
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
      lappend excluded "$name ($pins pin)"
      dict set single_pin $name 1
    } else {
      lappend missing $name
    }
  }
  set extra {}
  foreach name $spef_names {
    if {![dict exists $netlist_names $name]} {
      lappend extra $name
    }
  }
  puts "parasitics: $label: $signal_nets signal nets in the netlist, [llength $spef_names] nets in the SPEF"
  foreach entry $excluded {
    puts "parasitics: $label: left out, $entry"
  }
  if {[llength $missing]} {
    puts "parasitics: $label: nets without parasitics: $missing"
    problem "[llength $missing] nets without parasitics: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    problem "[llength $extra] SPEF nets that are not in the netlist: [lrange $extra 0 9]"
  }

  # The timer's own list of unannotated drivers
  # A driver pin on no net (an unused output) is listed too, and is left out when the database
  # connects it to nothing, as is the driver of a net left out above.
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unconnected 0
  set unannotated {}
  set listed 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set listed $count
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unconnected
      continue
    }
    set bterm [$block findBTerm $pin_name]
    set net [expr {$iterm ne "NULL" ? [$iterm getNet] : ($bterm ne "NULL" ? [$bterm getNet] : "NULL")}]
    if {$net ne "NULL" && [dict exists $single_pin [string map {\\ ""} [$net getName]]]} {
      incr unconnected
      continue
    }
    if {$net ne "NULL" && [dict exists $in_spef [string map {\\ ""} [$net getName]]]} {
      puts "parasitics: $label: note: the timer lists driver $pin_name as unannotated, while its net [$net getName] is in the SPEF"
      continue
    }
    lappend unannotated $pin_name
  }
  puts "parasitics: $label: the timer lists $listed unannotated drivers, $unconnected of them on no net or on a net left out above"
  if {[llength $unannotated]} {
    problem "[llength $unannotated] drivers unannotated: [lrange $unannotated 0 9]"
  }
} error]} {
  puts "parasitics: $error"
  finish FAIL "error: [lindex [split $error "\n"] 0]"
}

if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "linked, $cells cells, every one of $signal_nets signal nets annotated"
