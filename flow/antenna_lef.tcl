# Antenna areas on the pins of an abstract
# write_abstract_lef leaves the pins without antenna data, so the level above would see no gate
# behind an input and no diffusion behind an output. Each signal pin gets the gate area of
# every cell input on its net, and the diffusion area of every driver and diode there, summed
# from the LEF of those cells. A pin whose net reaches no cell, such as an input that the
# level does not use, gets none.
#
# The level above reads a pin's diffusion area as joined to the pin on every layer, the pin's
# own included. That holds only where the block's wiring of the net lies on the pin's layer or
# below, so only such a pin gets it. A pin whose net the block routes over a higher metal gets
# no diffusion area: the level above then protects the gates that the pin drives by itself, as
# the strict antenna deck judges them, with the driver joined only once that metal is made.
proc pin_level {bterm} {
  set level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

# Highest routing layer of a net's wiring, vias' upper layers included; an unrouted net reads as
# higher than any pin.
proc wiring_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 99
  }
  set level 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      continue
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

proc annotate_antennas {lef_in lef_out cell_lefs} {
  set gate_area [dict create]
  set diff_area [dict create]
  foreach cell_lef $cell_lefs {
    set channel [open $cell_lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^MACRO (\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
      } elseif {$pin ne "" && [regexp {ANTENNA(GATE|DIFF)AREA ([0-9.]+)} $line -> kind area]} {
        set table [expr {$kind eq "GATE" ? "gate_area" : "diff_area"}]
        set sum [expr {[dict exists [set $table] $macro/$pin] ? [dict get [set $table] $macro/$pin] : 0.0}]
        dict set $table $macro/$pin [expr {$sum + $area}]
      }
    }
    close $channel
  }

  set pin_antenna [dict create]
  set above 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {[dict exists $gate_area $key]} {
        set gate [expr {$gate + [dict get $gate_area $key]}]
      }
      if {[dict exists $diff_area $key]} {
        set diff [expr {$diff + [dict get $diff_area $key]}]
      }
    }
    set joined [expr {$diff == 0 || [wiring_level $net] <= [pin_level $bterm]}]
    if {!$joined} {
      set diff 0.0
      incr above
    }
    dict set pin_antenna [$bterm getName] [list $gate $diff $joined]
  }
  puts "Pins whose net the block routes above the pin's layer, without diffusion area: $above"

  set input [open $lef_in]
  set output [open $lef_out w]
  set annotated 0
  set signal_pins 0
  set pin ""
  while {[gets $input line] >= 0} {
    regexp {^  PIN (\S+)} $line -> pin
    puts $output $line
    if {[regexp {^    USE SIGNAL ;} $line]} {
      incr signal_pins
      if {![dict exists $pin_antenna $pin]} {
        continue
      }
      lassign [dict get $pin_antenna $pin] gate diff joined
      if {$diff > 0} {
        puts $output [format "    ANTENNADIFFAREA %.4f ;" $diff]
      }
      if {$gate > 0} {
        puts $output "    ANTENNAMODEL OXIDE1 ;"
        puts $output [format "      ANTENNAGATEAREA %.4f ;" $gate]
      }
      if {$gate > 0 || $diff > 0} {
        incr annotated
      } elseif {$joined} {
        puts "Pin $pin reaches no cell and has no antenna area."
      }
    }
  }
  close $input
  close $output
  puts "Pins with antenna areas: $annotated of $signal_pins signal pins"
  if {$signal_pins != [dict size $pin_antenna]} {
    utl::error FLW 930 "The abstract has $signal_pins signal pins, the database [dict size $pin_antenna]."
  }
}
