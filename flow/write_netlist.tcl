# Netlist of a finished level for hand-off
# The flow's final netlist leaves out every physical-only cell, the antenna diodes too, which
# the parasitics name. This one keeps all cells but the fill, which has no pins.
read_db $::env(NETLIST_ODB)

set fill {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(NETLIST_OUT)
