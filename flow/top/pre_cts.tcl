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
