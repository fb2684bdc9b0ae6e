# Read-back of a hand-off LEF: macro, pins against the RTL, supply layer, antenna data, TopMetal2

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set check handoff-[setting HANDOFF_NAME lef]
set lef [setting HANDOFF_LEF build/handoff/thc_top.lef]
set cell [setting HANDOFF_CELL thc_top]
set supply_layer [setting HANDOFF_SUPPLY_LAYER TopMetal1]
set free_layer TopMetal2
set problems {}

proc finish {verdict reason} {
  puts "CHECK $::check $verdict $reason"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc problem {text} {
  puts "lef: $text"
  lappend ::problems $text
}

# Port bits of the RTL, as "direction name"
proc rtl_ports {module} {
  set ports [dict create]
  foreach line [split [exec python3 flow/handoff/rtl_ports.py $module] "\n"] {
    if {[llength $line] == 2} {
      dict set ports [lindex $line 1] [string toupper [lindex $line 0]]
    }
  }
  return $ports
}

# Antenna statements by pin, from the LEF text
proc antenna_statements {path cell} {
  set statements [dict create]
  set channel [open $path]
  set macro ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {$macro eq $cell && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*(ANTENNA[A-Z]+)\s+([-0-9.eE+]+)} $line -> keyword value]} {
      dict lappend statements $pin [list $keyword $value]
    }
  }
  close $channel
  return $statements
}

if {[catch {
  foreach path [list $lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef] {
    if {![file exists $path]} {
      puts "lef: missing input $path"
      finish FAIL "missing input $path"
    }
  }
  set ports [rtl_ports $cell]

  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $lef
  set db [ord::get_db]
  set micron [[$db getTech] getDbUnitsPerMicron]

  # Macro
  set macros {}
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      lappend macros [$master getName]
    }
  }
  puts "lef: $lef"
  puts "lef: macros: $macros"
  if {$macros ne [list $cell]} {
    problem "macros $macros, expected only $cell"
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    finish FAIL "no macro $cell"
  }
  puts [format "lef: %s: class %s, size %.3f x %.3f um" $cell [$master getType] \
    [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]

  # Pins and their layers
  set signals [dict create]
  set supplies [dict create]
  set layers_in_use [dict create]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
        dict incr layers_in_use "$layer pin" 1
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $layers]
    } else {
      dict set signals $name [list [$mterm getIoType] $layers]
    }
  }
  foreach box [$master getObstructions] {
    dict incr layers_in_use "[[$box getTechLayer] getName] obstruction" 1
  }

  # Signal pins against the RTL
  set missing {}
  set wrong_direction {}
  dict for {name direction} $ports {
    if {![dict exists $signals $name]} {
      lappend missing $name
    } elseif {[lindex [dict get $signals $name] 0] ne $direction} {
      lappend wrong_direction "$name [lindex [dict get $signals $name] 0]"
    }
  }
  set extra {}
  foreach name [dict keys $signals] {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  puts "lef: [dict size $signals] signal pins, [dict size $ports] RTL port bits"
  if {[llength $missing]} {
    problem "[llength $missing] RTL port bits without a pin: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    problem "[llength $extra] signal pins that are no RTL port: [lrange $extra 0 9]"
  }
  if {[llength $wrong_direction]} {
    problem "[llength $wrong_direction] pins with another direction than the RTL: [lrange $wrong_direction 0 9]"
  }

  # Supply pins
  set kinds {}
  dict for {name entry} $supplies {
    lassign $entry kind layers
    lappend kinds $kind
    puts "lef: supply pin $name, $kind, on $layers"
    if {$layers ne [list $supply_layer]} {
      problem "supply pin $name on $layers, expected only $supply_layer"
    }
  }
  foreach kind {POWER GROUND} {
    if {$kind ni $kinds} {
      problem "no $kind pin"
    }
  }

  # Antenna data on the pins
  # An input that the block never reads reaches no cell, and so has no antenna area.
  set unread [expr {[info exists ::env(HANDOFF_UNREAD)] ? $::env(HANDOFF_UNREAD) : {}}]
  set statements [antenna_statements $lef $cell]
  set counts [dict create]
  set inputs_without {}
  dict for {name entry} $signals {
    set direction [lindex $entry 0]
    set keywords {}
    if {[dict exists $statements $name]} {
      foreach statement [dict get $statements $name] {
        lappend keywords [lindex $statement 0]
      }
    }
    foreach keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
      if {$keyword in $keywords} {
        dict incr counts "$direction $keyword" 1
      }
    }
    if {$direction eq "INPUT" && [llength $keywords] == 0 && $name ni $unread} {
      lappend inputs_without $name
    }
    if {"ANTENNAGATEAREA" in $keywords} {
      set mterm [$master findMTerm $name]
      if {![$mterm hasDefaultAntennaModel]} {
        problem "$name has ANTENNAGATEAREA but no antenna model was read"
      }
    }
  }
  foreach direction {INPUT OUTPUT INOUT} {
    set pins 0
    dict for {name entry} $signals {
      if {[lindex $entry 0] eq $direction} {
        incr pins
      }
    }
    if {$pins == 0} {
      continue
    }
    set gate [expr {[dict exists $counts "$direction ANTENNAGATEAREA"] ? [dict get $counts "$direction ANTENNAGATEAREA"] : 0}]
    set diff [expr {[dict exists $counts "$direction ANTENNADIFFAREA"] ? [dict get $counts "$direction ANTENNADIFFAREA"] : 0}]
    puts "lef: [string tolower $direction] pins: $pins, $gate with ANTENNAGATEAREA, $diff with ANTENNADIFFAREA"
  }
  if {[llength $inputs_without]} {
    problem "[llength $inputs_without] input pins without antenna data: [lrange $inputs_without 0 9]"
  }

  # Layers, TopMetal2 left free
  dict for {key shapes} $layers_in_use {
    puts "lef: $key shapes: $shapes"
    if {[lindex $key 0] eq $free_layer} {
      problem "$shapes $free_layer [lindex $key 1] shapes"
    }
  }
} error]} {
  puts "lef: $error"
  finish FAIL "error: [lindex [split $error "\n"] 0]"
}

if {[llength $problems]} {
  finish FAIL [join $problems "; "]
}
finish PASS "$cell, [dict size $signals] signal pins as in the RTL, supply on $supply_layer, antenna data on every input"
