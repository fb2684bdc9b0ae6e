# Legal global placement of the tile, for the placement check in CI
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
detailed_placement
puts "placement violations [check_placement -verbose]"

orfs_write_db $::env(RESULTS_DIR)/3_3_place_legal.odb
