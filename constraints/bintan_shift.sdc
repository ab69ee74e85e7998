# ----------------------------------------------------------------------
# bintan_shift.sdc
# Scan shift mode constraints, both clocks at 20 MHz
# ----------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_period  50.0
set hclk_period 50.0
set port_delay  20.0

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------
# Scan shift: resets and clock gates bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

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
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------
set outside [at_mean_arrival clk]

# Sample stream, west edge
set_input_delay  {*}$outside -max $port_delay [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*]}]
set_input_delay  {*}$outside -min 0.0         [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tdest[*]}]
set_output_delay {*}$outside -max $port_delay [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0         [get_ports s_axis_tready]

# Symbol stream, east edge
set_input_delay  {*}$outside -max $port_delay [get_ports m_sym_ready]
set_input_delay  {*}$outside -min 0.0         [get_ports m_sym_ready]
set_output_delay {*}$outside -max $port_delay [get_ports {m_sym_valid m_sym_symbol[*] m_sym_channel[*] m_sym_metric[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {m_sym_valid m_sym_symbol[*] m_sym_channel[*] m_sym_metric[*]}]

# Scan, test and core reset, south edge
set_input_delay  {*}$outside -max $port_delay [get_ports {scan_en test_mode scan_in[*] rst_n}]
set_input_delay  {*}$outside -min 0.0         [get_ports {scan_en test_mode scan_in[*] rst_n}]
set_output_delay {*}$outside -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Clock hclk
# ----------------------------------------------------------------------
set outside [at_mean_arrival hclk]

# AHB-Lite slave and bus reset, north edge
set_input_delay  {*}$outside -max $port_delay [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay  {*}$outside -min 0.0         [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_output_delay {*}$outside -max $port_delay [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$outside -min 0.0         [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# Chains that change clock do so through a lockup latch, and functional
# crossings are synchronized, so only the wire is bounded, to one period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Core to bus clock, unrelated phase in shift, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# Bus to core clock, bounded as above
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Bus to core clock, unrelated phase in shift, no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
