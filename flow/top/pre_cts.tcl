# Clock gates next to their registers
# The placer pulls a gate towards the logic of its enable, so a gate with a few registers can sit
# far from them, and the tree builder puts no buffer below a gate with one sink. In top-flow-16
# the gate of u_deposit.parity stood 1.2 mm from its flop, which saw a clock slew of 1 ns. Each
# gate more than 100 um from the centre of its registers is moved there before the tree is built.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lassign [$inst getLocation] gate_x gate_y
  if {abs($gate_x - $x) + abs($gate_y - $y) > [ord::microns_to_dbu 100]} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "Clock gates moved to their registers: $moved"
detailed_placement
check_placement -verbose

# SRAM clocks off the tree builder
# The tree builder would put the SRAMs on the macro tree with the tiles, whose pins it clocks
# early by their insertion delay. Their clock pins are taken off here and hung on the register
# tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree builder: [llength $::sram_clock_pins]"

# Ungated registers off the tree builder
# The few registers on clk without a clock gate (synchronizers and the reset release) would get
# a tree of their own, balanced against the tiles' insertion delay and about 0.8 ns later than
# every gated branch. They are taken off here and hung on the register tree with the SRAMs.
set ::ungated_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  lappend ::ungated_clock_pins $iterm
}
foreach iterm $::ungated_clock_pins {
  $iterm disconnect
}
puts "Ungated clk registers taken off the tree builder: [llength $::ungated_clock_pins]"
