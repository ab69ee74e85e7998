# ----------------------------------------------------------------------
# bintan_func.sdc
# Functional mode constraints, core clock at 120 MHz
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_period  8.333
set hclk_period 20.0

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Functional mode: test bypasses of resets and clock gates off
set_case_analysis 0 [get_ports test_mode]
# Functional mode: flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports -filter "direction == output" {s_axis_* m_sym_*}]
set_load 0.020 [get_ports -filter "direction == output" {ahb_* scan_*}]

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Sample stream, west edge
set_input_delay  {*}$outside -max 3.3 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# Symbol stream, east edge
set_input_delay  {*}$outside -max 4.2 [get_ports m_sym_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports m_sym_ready]
set_output_delay {*}$outside -max 4.2 [get_ports {m_sym_valid m_sym_symbol[*] m_sym_channel[*] m_sym_metric[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_sym_valid m_sym_symbol[*] m_sym_channel[*] m_sym_metric[*]}]

# Scan and test, south edge
set_input_delay  {*}$outside -max 4.2 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Clock hclk
# ----------------------------------------------------------------------
set outside [at_mean_arrival hclk]

# AHB-Lite slave, north edge
set_input_delay  {*}$outside -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$outside -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$outside -max 9.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Bus reset, released synchronously to hclk
set_input_delay  {*}$outside -max 9.0 [get_ports hresetn]
set_input_delay  {*}$outside -min 0.0 [get_ports hresetn]

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------
# A zero input delay keeps check_setup whole; the bound below replaces it
set_input_delay 0.0 -clock clk [get_ports rst_n]
# The core reset is asynchronous and enters only the reset synchronizer,
# so its wire is bounded to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous core reset, no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# Core to bus clock passes synchronizers or quasi-static words, so only
# the wire is bounded, to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to bus clock, asynchronous phase, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bus to core clock passes synchronizers or quasi-static configuration,
# so only the wire is bounded, to one core period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Bus to core clock, asynchronous phase, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
