# Read-back of the hand-off Liberty views: library, corner, pins against the RTL, clocks and arcs

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set check handoff-[setting HANDOFF_NAME liberty]
set cell_name [setting HANDOFF_CELL thc_top]
set views [setting HANDOFF_LIBERTY "build/handoff/${cell_name}_slow.lib build/handoff/${cell_name}_fast.lib"]
set clocks [setting HANDOFF_CLOCKS {clk hclk}]
# Ports without a timing arc, and inputs with a setup (recovery) arc only, each for a reason
# that handoff.mk gives
set no_arcs [setting HANDOFF_NO_ARCS {}]
set setup_only [setting HANDOFF_SETUP_ONLY {}]
set supply_pins {VDD VSS}
# Corner conditions as the integration notes give them, voltage and temperature
set conditions {
  slow {1.08 125}
  fast {1.32 -40}
  typ {1.20 25}
}
set problems {}

proc finish {verdict reason} {
  puts "CHECK $::check $verdict $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc problem {text} {
  puts "liberty: $text"
  lappend ::problems $text
}

proc rtl_ports {module} {
  set ports [dict create]
  foreach line [split [exec python3 flow/handoff/rtl_ports.py $module] "\n"] {
    if {[llength $line] == 2} {
      dict set ports [lindex $line 1] [lindex $line 0]
    }
  }
  return $ports
}

# Library attributes that OpenSTA keeps to itself
proc library_attribute {path name} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regexp "\\m$name\\s*:\\s*(\[-0-9.eE+\]+)" $text -> value]} {
    return $value
  }
  return ""
}

proc bits {port} {
  if {![$port is_bus] && ![$port is_bundle]} {
    return [list $port]
  }
  set members {}
  set iterator [$port member_iterator]
  while {[$iterator has_next]} {
    lappend members [$iterator next]
  }
  $iterator finish
  return $members
}

if {[catch {
  set ports [rtl_ports $cell_name]
  foreach view $views {
    if {![file exists $view]} {
      puts "liberty: missing input $view"
      finish FAIL "missing input $view"
    }
  }

  foreach view $views {
    if {![regexp "${cell_name}_(\[a-z\]+)\\.lib\$" [file tail $view] -> corner] || ![dict exists $conditions $corner]} {
      problem "[file tail $view] names no known corner"
      continue
    }
    lassign [dict get $conditions $corner] voltage temperature
    set library_name ${cell_name}_$corner
    read_liberty $view
    set library [sta::find_liberty $library_name]
    if {$library eq "NULL"} {
      problem "$view holds no library $library_name"
      continue
    }
    puts "liberty: $view"
    puts "liberty: $corner: library [$library name]"

    # Corner
    set operating [$library default_operating_conditions]
    if {$operating ne "NULL"} {
      set read_voltage [$operating voltage]
      set read_temperature [$operating temperature]
      set source "operating conditions"
    } else {
      set read_voltage [library_attribute $view nom_voltage]
      set read_temperature [library_attribute $view nom_temperature]
      set source "nominal values, no operating_conditions group"
    }
    puts "liberty: $corner: $read_voltage V, $read_temperature C ($source)"
    if {$read_voltage eq "" || $read_temperature eq ""
        || abs($read_voltage - $voltage) > 0.001 || abs($read_temperature - $temperature) > 0.01} {
      problem "$corner: $read_voltage V, $read_temperature C, expected $voltage V, $temperature C"
    }

    # Cell and pins
    set cells {}
    foreach lib_cell [get_lib_cells $library_name/*] {
      lappend cells [get_name $lib_cell]
    }
    puts "liberty: $corner: cells $cells"
    if {$cells ne [list $cell_name]} {
      problem "$corner: cells $cells, expected only $cell_name"
    }
    set cell [$library find_liberty_cell $cell_name]
    if {$cell eq "NULL"} {
      problem "$corner: no cell $cell_name"
      continue
    }
    set pins [dict create]
    set clock_pins {}
    set supplies {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      foreach port [bits [$iterator next]] {
        set name [$port name]
        set lib_pin [get_lib_pins $library_name/$cell_name/$name]
        if {[$port is_pwr_gnd] || $name in $supply_pins} {
          lappend supplies "$name ([get_property $lib_pin direction])"
          continue
        }
        dict set pins $name [get_property $lib_pin direction]
        if {[get_property $lib_pin is_clock]} {
          lappend clock_pins $name
        }
      }
    }
    $iterator finish
    puts "liberty: $corner: [dict size $pins] signal pins, [dict size $ports] RTL port bits, supply pins: [join $supplies {, }]"
    set missing {}
    set extra {}
    set wrong_direction {}
    dict for {name direction} $ports {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[dict get $pins $name] ne $direction} {
        lappend wrong_direction "$name [dict get $pins $name]"
      }
    }
    dict for {name direction} $pins {
      if {![dict exists $ports $name]} {
        lappend extra $name
      }
    }
    if {[llength $missing]} {
      problem "$corner: [llength $missing] RTL port bits without a pin: [lrange $missing 0 9]"
    }
    if {[llength $extra]} {
      problem "$corner: [llength $extra] pins that are no RTL port: [lrange $extra 0 9]"
    }
    if {[llength $wrong_direction]} {
      problem "$corner: [llength $wrong_direction] pins with another direction than the RTL: [lrange $wrong_direction 0 9]"
    }

    # Clock pins
    puts "liberty: $corner: clock pins [lsort $clock_pins]"
    if {[lsort $clock_pins] ne [lsort $clocks]} {
      problem "$corner: clock pins [lsort $clock_pins], expected [lsort $clocks]"
    }

    # Arcs by pin
    set arcs [dict create]
    set clock_tree 0
    foreach arc_set [$cell timing_arc_sets] {
      set from [$arc_set from]
      set to [[$arc_set to] name]
      set role [$arc_set role]
      if {$from eq "NULL"} {
        incr clock_tree
        continue
      }
      set from [$from name]
      switch -glob -- $role {
        setup - recovery { dict lappend arcs "$to setup" $from }
        hold - removal { dict lappend arcs "$to hold" $from }
        "Reg Clk to Q" - "*clk to q*" { dict lappend arcs "$to output" $from }
        default { dict lappend arcs "$to $role" $from }
      }
    }
    set counts [dict create setup 0 hold 0 output 0]
    set lacking {}
    foreach name [lsort -dictionary [dict keys $pins]] {
      if {$name in $clocks} {
        continue
      }
      set direction [dict get $pins $name]
      set kinds [expr {$direction eq "output" ? {output} : {setup hold}}]
      if {$name in $setup_only} {
        set kinds {setup}
      }
      if {$name in $no_arcs} {
        set kinds {}
      }
      foreach kind {setup hold output} {
        if {[dict exists $arcs "$name $kind"]} {
          dict incr counts $kind
          foreach related [dict get $arcs "$name $kind"] {
            if {$related ni $clocks} {
              problem "$corner: $name has a $kind arc from $related, which is no clock"
            }
          }
        } elseif {$kind in $kinds} {
          lappend lacking "$name $kind"
        }
      }
    }
    set inputs 0
    set outputs 0
    dict for {name direction} $pins {
      if {$name in $clocks} {
        continue
      }
      if {$direction eq "output"} {
        incr outputs
      } else {
        incr inputs
      }
    }
    puts "liberty: $corner: $inputs data inputs, [dict get $counts setup] with setup, [dict get $counts hold] with hold"
    puts "liberty: $corner: $outputs outputs, [dict get $counts output] with clock-to-output"
    puts "liberty: $corner: $clock_tree clock tree arcs"
    foreach name [concat $no_arcs $setup_only] {
      if {![dict exists $pins $name]} {
        problem "$corner: $name is listed as an exception but is no pin"
      }
    }
    if {[llength $lacking]} {
      puts "liberty: $corner: missing arcs: $lacking"
      problem "$corner: [llength $lacking] arcs missing: [lrange $lacking 0 9]"
    }
    set corners_read [incr corners_read]
  }
} error]} {
  puts "liberty: $error"
  finish FAIL "error: [lindex [split $error "\n"] 0]"
}

if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "[llength $views] views of $cell_name, pins as in the RTL, clocks $clocks, every arc present"
