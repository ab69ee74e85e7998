# ----------------------------------------------------------------------
# tools.mk
# Tool commands behind the flow's make targets
# ----------------------------------------------------------------------
# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Place and route; it takes OpenROAD's commands and scripts
PNR          := laypnr -exit

# Pictures from DEF, as the router's database is not OpenROAD's
VIEWER       := openroad -no_splash -exit

# GDS merge
KLAYOUT      := klayout -zz

# Router-only additions, sourced by the flow scripts when present
FLOW_HOOKS   := tools/hooks
