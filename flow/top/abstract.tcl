# Timing view and abstract of the finished top, for one corner
set corner $::env(TOP_CORNER)
set results $::env(TOP_RESULTS)
set out $::env(HANDOFF_DIR)
set stdcell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
set sram_suffix {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
}

read_liberty $stdcell_dir/[dict get $stdcell $corner]
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_[dict get $sram_suffix $corner].lib
}
read_liberty $::env(TILE_VIEWS)/thc_tile_$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final_$corner.spef

# Port budgets count from the built tree
# The SDC drives every input through sg13g2_buf_4, the clock ports too. OpenSTA keeps a driving
# cell once set (set_drive 0 leaves it in place), and the view would carry that driver's delay in
# every arc, where the integrator's timer adds its own. The clock ports are taken out of
# set_driving_cell while the file is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk hclk}} {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc constraints/thc_top_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -library_name thc_top_$corner $out/thc_top_$corner.lib
if {$corner ne "slow"} {
  exit
}
write_abstract_lef -bloat_occupied_layers $out/thc_top.lef.new

# Antenna areas on the pins
source [file join [file dirname [info script]] .. antenna_lef.tcl]
annotate_antennas $out/thc_top.lef.new $out/thc_top.lef \
  [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $::env(TILE_VIEWS)/thc_tile.lef]
file delete $out/thc_top.lef.new
