# ----------------------------------------------------------------------
# eco_edits.tcl
# Edits of 2.4's scripted ECO on its routed database
# ----------------------------------------------------------------------
# The delay on the reset synchronizer's resets and the repair of any
# negative slack, as in every release since 1.0
source [file join [file dirname [info script]] .. .. flow eco_edits.tcl]

# Sign-off times the routed block with 5% of OCV and its extraction's
# maximum RC, which the flow's extraction leaves out. On 2.4's read
# paths of the register file, weak gates on long wires, that cost about
# 0.6 ns against the flow's timing (run 046), so paths within that margin
# are repaired here, without pin swaps, and hold is held after them.
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
if {[worst_slack -min] < 0} { repair_timing -hold -hold_margin 0 }
