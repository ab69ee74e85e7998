# ----------------------------------------------------------------------
# bintan_flow.sdc
# Layout constraints, functional with scan ports free
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] bintan_func.sdc]

# Layout times test_mode as a live input, so bypass paths get repaired
unset_case_analysis [get_ports test_mode]
# Layout times scan_en as a live input, so shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# Shift runs at a sixth of the core clock, so paths from the scan and test
# enables get three core periods here instead of one
set_multicycle_path 3 -setup -from [get_ports {scan_en test_mode}]
# Hold stays on the launch edge for those three-period paths
set_multicycle_path 2 -hold  -from [get_ports {scan_en test_mode}]
# The same three periods where the enables reach bus-clock flops, as the
# crossing bound above would otherwise cap them at one
set_max_delay [expr {3 * $clk_period}] -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
