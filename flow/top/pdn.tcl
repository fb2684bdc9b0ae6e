# Supply nets

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps run over the whole core, tiles and SRAMs included, and are the block's supply
# pins. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.16 -offset 12.54 -spacing 22.08
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs have their supply pins upright on Metal4 (VDD! at the bottom, VDDARRAY! at the top,
# VSS! over the full height). Metal5 stripes every 10 um cross both VDD pin groups.
set sram_masters {}
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend sram_masters $master
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 4.0 -spacing 7.8
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Tile grid
# The tile brings its own Metal5 straps as supply pins, so the top only drops vias onto them from
# the TopMetal1 straps that cross the tile.
define_pdn_grid -name tile -macro -cells thc_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
