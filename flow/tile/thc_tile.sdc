# thc_tile, constraints for the flow
source constraints/thc_tile_func.sdc

# The scan controls are left free here, so that repair also sees the shift paths and
# fixes their hold. Sign-off holds them at each mode's values.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en switches between shift and capture only at the 40 ns shift clock, so its paths
# get five periods for setup and keep their hold check at the launch edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
