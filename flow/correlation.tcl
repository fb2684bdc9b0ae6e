# Endpoint slacks of a routed level with the flow's parasitics, scaled as sign-off scales them
# Sign-off extracts with the same rules as the flow and then scales wire capacitance by 1.12 at
# the slow corner and 0.88 at the fast one. Each session reads one corner and one mode, and writes
# the worst endpoints' setup and hold slack, so that two sessions with different scales can be
# compared endpoint by endpoint.
set corner $::env(CORR_CORNER)
set mode $::env(CORR_MODE)
set scale $::env(CORR_SCALE)
set design $::env(CORR_DESIGN)
set out $::env(CORR_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]

# Standard cells from the flow's platform, whose Liberty revision the flow and sign-off time
# with. The kit's newer revision reads some paths through weak buffers 0.25 ns slower.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
if {[info exists ::env(CORR_TILE_LIB)]} {
  read_liberty [string map [list {{corner}} $corner] $::env(CORR_TILE_LIB)]
}
read_db $::env(CORR_ODB)

# Scaled copy of the parasitics
set spef $out/${design}_${corner}_${scale}.spef
exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(CORR_SPEF) > $spef
set ::clock_tree_built 1
read_sdc constraints/${design}_${mode}.sdc
set_propagated_clock [all_clocks]
read_spef $spef
file delete $spef

# Worst endpoints
set report [open $out/${design}_${mode}_${corner}_${scale}.tsv w]
foreach {check kind} {setup max hold min} {
  foreach path [find_timing_paths -path_delay $kind -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    puts $report "$check\t[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
  }
}
close $report
puts "correlation: $design $mode $corner scale $scale written"
