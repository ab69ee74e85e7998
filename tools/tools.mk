# ----------------------------------------------------------------------
# tools.mk
# Tool commands behind the flow's make targets
# ----------------------------------------------------------------------
# Synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# Release 2.3 keeps the ID tie cells that its RTL instantiates
SYNTH_SCRIPT_SPARES := tools/synth_spares.tcl

# Place and route; it takes OpenROAD's commands and scripts
PNR          := laypnr -exit

# Pictures from DEF, as the router's database is not OpenROAD's
VIEWER       := openroad -no_splash -exit

# Static timing of the written views, as the chip owner's timer reads them
TIMER        := sta -no_splash -exit

# GDS merge
KLAYOUT      := klayout -zz

# Router-only additions, sourced by the flow scripts when present
FLOW_HOOKS   := tools/hooks

# Equivalence of the placed netlist with the RTL; only exit 0 passes
EQUIV_WALL   := 900
EQUIV_JOB    := python3 tools/eqcheck_job.py --ref "$(SYNTH) ref"
EQUIV        := eqcheck --config

# Simulation in four states; cell models run without their timing
SIM          = poppy sim --threads $(THREADS) -nospecify
SIM_TOP      := --top

# The four tools come with the machine image; CI stops early without them
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools present: $(TOOL_COMMANDS)"

# Points at which two netlists differ; exit 2 of eqcheck with a complete
# list of differing points is an answer, any other end is not
ECO_DIFF        := python3 tools/eqcheck_diff.py --eqcheck "$(EQUIV)"
ECO_DIFF_INPUTS := tools/eqcheck_diff.py tools/eqcheck_job.py

# Two-state build of a bench with an activity trace, for power estimates
VERILATE     = poppy verilate --threads $(THREADS)
