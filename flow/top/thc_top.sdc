# thc_top, constraints for the flow
source $::env(TOP_FUNC_SDC)

# Test controls
# scan_en and test_mode are left free here and change only between shift and capture, at the
# 40 ns shift clock. scan_en paths get five clk periods for setup and keep their hold check at the
# launch edge, also into the hclk flops, where the crossing bound would otherwise apply.
set shift_bound [expr {5 * $clk_period}]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
set_max_delay $shift_bound -from [get_ports scan_en] -to [get_clocks hclk] -ignore_clock_latency

# rst_n reaches the clk flops directly only through the test_mode bypass, which is used in shift.
# In functional mode it reaches only the synchronizer, right next to its pin.
set_max_delay $shift_bound -from [get_ports rst_n] -ignore_clock_latency
