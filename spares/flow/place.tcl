# ----------------------------------------------------------------------
# place.tcl
# Global placement around the fixed spare islands
# ----------------------------------------------------------------------
source [file join [file dirname [info script]] .. .. flow common.tcl]

load_checkpoint 2_4_islands
run_hook place

global_placement -timing_driven -routability_driven \
    -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_timing_summary 3_1_place

save_checkpoint 3_1_place
