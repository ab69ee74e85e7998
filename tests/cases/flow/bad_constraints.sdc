# ----------------------------------------------------------------------
# bad_constraints.sdc
# Flow constraints with a name that matches nothing
# ----------------------------------------------------------------------
source constraints/bintan_flow.sdc

# A port that the block does not have
set_input_delay -clock clk -max 4.2 [get_ports s_axis_tuser]
