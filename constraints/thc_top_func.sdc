# thc_top, functional mode

# Clocks
set clk_period 7.272
set hclk_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The flow reads this file with TOP_TEST_PORTS_FREE set and leaves scan_en and test_mode free, so
# that their nets are buffered and shift paths get hold repair. Sign-off holds them as below.
if {![info exists ::env(TOP_TEST_PORTS_FREE)]} {
  # Functional mode holds scan shift off and keeps the rst_n synchronizer in the path.
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is held too, since it selects the rst_n path.
  set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# Shot stream, clk
set shot_inputs [get_ports {shot_in_valid shot_in_data[*]}]
set_input_delay {*}$clk_outside -max 2.9 $shot_inputs
set_input_delay {*}$clk_outside -min 0.0 $shot_inputs
set_output_delay {*}$clk_outside -max 2.9 [get_ports shot_in_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports shot_in_ready]

set shot_outputs [get_ports {shot_out_valid shot_out_data[*]}]
set_output_delay {*}$clk_outside -max 3.3 $shot_outputs
set_output_delay {*}$clk_outside -min 0.0 $shot_outputs

# AHB-Lite, hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 11.0 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 11.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# hresetn is released on an hclk edge and used directly, so it is timed like the bus, and its
# release gets recovery and removal checks.
set_input_delay {*}$hclk_outside -max 11.0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports hresetn]

# Scan and test, a quarter of each chain's period
set clk_scan_inputs {scan_en test_mode}
set clk_scan_outputs {}
for {set bit 0} {$bit < 22} {incr bit} {
  if {$bit != 5} {
    lappend clk_scan_inputs "scan_in\[$bit\]"
    lappend clk_scan_outputs "scan_out\[$bit\]"
  }
}
set_input_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max [expr {0.25 * $clk_period}] [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0.0 [get_ports $clk_scan_outputs]

set_input_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] [get_ports {scan_in[5]}]
set_input_delay {*}$hclk_outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$hclk_outside -max [expr {0.25 * $hclk_period}] [get_ports {scan_out[5]}]
set_output_delay {*}$hclk_outside -min 0.0 [get_ports {scan_out[5]}]

# Compute reset
# rst_n is asserted asynchronously and released through a two-flop synchronizer. Its input delay
# only gives the port a clock, since the bound of one clk period below replaces the clocked check,
# and it has no hold check.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_max_delay $clk_period -from [get_ports rst_n] -ignore_clock_latency
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The clocks are asynchronous. Every crossing is a toggle through a two-flop synchronizer or a
# word held stable behind one, so each path is bounded to one clk period (the shorter one) to keep
# the held words settled before capture, and hold is not checked.
set_max_delay $clk_period -from [get_clocks clk] -to [get_clocks hclk] -ignore_clock_latency
set_max_delay $clk_period -from [get_clocks hclk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
