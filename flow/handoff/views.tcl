# Kit, SRAM and tile views for linking a hand-off netlist at one corner

proc view_files {cell_name corner tile_views} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set stdcell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  # The kit characterizes its fast SRAM models at -55 C.
  set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  set files [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner.lib]
  foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    lappend files $kit/sg13g2_sram/lef/$sram.lef $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
  }
  if {$cell_name ne "thc_tile"} {
    lappend files $tile_views/thc_tile.lef $tile_views/thc_tile_$corner.lib
  }
  return $files
}

proc read_views {files} {
  foreach path $files {
    switch [file extension $path] {
      .lef { read_lef $path }
      .lib { read_liberty $path }
    }
  }
}
