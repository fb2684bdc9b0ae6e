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
