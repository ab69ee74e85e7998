# ----------------------------------------------------------------------
# eco_edits.tcl
# Netlist edits of the routed ECO round
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Reset synchronizer in scan shift
# ----------------------------------------------------------------------
# In shift rst_n is timed as a clocked input, and its short wire into the
# synchronizer's own reset pins missed removal by 9 ps at the fast corner.
# The layout constraints treat rst_n as asynchronous, so hold repair never
# saw it; one delay cell in front of each stage mends it. Repair can put
# the two pins on different nets, so each gets a cell of its own.
set sync_flops [get_cells u_reset_sync.stage*]
foreach pin [get_pins -of_objects $sync_flops -filter "name == RESET_B"] {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name eco_reset_delay -net_name eco_reset_delayed
}

# ----------------------------------------------------------------------
# Remaining misses on extracted wires
# ----------------------------------------------------------------------
if {[worst_slack -max] < 0} { repair_timing -setup -setup_margin 0 -skip_pin_swap }
if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0 }
