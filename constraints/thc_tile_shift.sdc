# thc_tile, scan shift mode

# Compute clock at the shift rate
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan shift is on, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The test bypass is on in shift mode.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
# The timing views are written without the clock's driver, because write_timing_model would
# count it into every arc of the view.
if {![info exists ::env(THC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# Port budgets
# Every port has a register next to its pin inside the tile, and the register at the other end
# sits in the feeder strip or, for the halo, across the 30 um channel in the next tile. The
# outside takes 60% of the period (24 ns) for its clock-to-output, its wire and the clock
# skew between the levels. The tile keeps 40% (16 ns, setup and uncertainty included)
# between its pin and its register. Between two tiles this leaves 20% (8 ns) for the channel.
# The minimum of zero makes the tile hold its inputs against an outside path of no delay.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_max [expr {0.6 * $period}]
set outside_min 0.0

# Feeder and coefficients
set feeder_in [get_ports {feed_in_* cfg_*}]
set feeder_out [get_ports feed_out_*]
set_input_delay {*}$outside -max $outside_max $feeder_in
set_input_delay {*}$outside -min $outside_min $feeder_in
set_output_delay {*}$outside -max $outside_max $feeder_out
set_output_delay {*}$outside -min $outside_min $feeder_out

# Halo
set halo_in [get_ports {halo_up_in_* halo_dn_in_*}]
set halo_out [get_ports {halo_up_out_* halo_dn_out_*}]
set_input_delay {*}$outside -max $outside_max $halo_in
set_input_delay {*}$outside -min $outside_min $halo_in
set_output_delay {*}$outside -max $outside_max $halo_out
set_output_delay {*}$outside -min $outside_min $halo_out

# Reset
# rst_n leaves the top's synchronizer on clk, so it is timed like data and the tile's flops get
# recovery and removal checks against it.
set_input_delay {*}$outside -max $outside_max [get_ports rst_n]
set_input_delay {*}$outside -min $outside_min [get_ports rst_n]

# Scan
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max $outside_max $scan_inputs
set_input_delay {*}$outside -min $outside_min $scan_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $outside_min [get_ports {scan_out[*]}]
