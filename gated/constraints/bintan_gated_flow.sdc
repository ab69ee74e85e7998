# ----------------------------------------------------------------------
# bintan_gated_flow.sdc
# Layout constraints of release 2.1
# ----------------------------------------------------------------------
# 1.0's layout constraints with rst_n removal timed as in scan shift, as
# 2.0's. The clock gates' enable checks come from the gate cell's own
# timing arcs and are timed and repaired with the other paths.
source [file join [file dirname [info script]] .. .. constraints bintan_flow.sdc]

# rst_n arrives at the mean clock arrival of the core registers, as the
# shift constraints launch it, in place of the ideal edge
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
# Its removal is checked against the clock at every reset pin it reaches
unset_path_exceptions -hold -from [get_ports rst_n]
