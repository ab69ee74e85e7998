# ----------------------------------------------------------------------
# compact.mk
# Release 2.0: the function of 1.1 in the compact outline
# ----------------------------------------------------------------------
# A fresh implementation of the patched 1.1 sources (the copy that make
# eco-src writes) with 1.0's synthesis settings, then every layout stage
# of flow/ with the settings of compact/flow/settings.tcl read after the
# flow's own. Every input of a 1.0 stage stays as it is.
CMP_DESIGN  := $(DESIGN)_compact
CMP_BUILD   := build/$(CMP_DESIGN)
CMP_STAMPS  := $(CMP_BUILD)/stamps
CMP_LOGS    := $(CMP_BUILD)/logs
CMP_RUN     := scripts/run_stage.sh $(CMP_LOGS)
CMP_FLOW    := compact/flow
CMP_SDC     := compact/constraints/$(CMP_DESIGN)_flow.sdc
CMP_COMMON  := $(COMMON) $(CMP_FLOW)/settings.tcl $(CMP_FLOW)/stage.tcl $(CMP_SDC)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# Same script and constraints as 1.0's synthesis
CMP_SYNTH   := $(CMP_BUILD)/synth
CMP_NETLIST := $(CMP_SYNTH)/$(DESIGN).v
CMP_SYNC    := $(CMP_SYNTH)/sync_first_stages.txt

.PHONY: compact-synth
compact-synth: $(CMP_NETLIST)

$(CMP_STAMPS)/synth.sha: $(ECO_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(SDC) scripts/netlist_modules.py)

$(CMP_NETLIST): $(CMP_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(CMP_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(CMP_SYNC)
$(CMP_SYNC): $(CMP_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# compact_stage: script, checkpoint, inputs; a script of compact/flow
# stands in for the flow's where 2.0 differs
cmp_script = $(firstword $(wildcard $(CMP_FLOW)/$(1).tcl) flow/$(1).tcl)

define compact_stage
$(CMP_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call cmp_script,$(1)) $(CMP_COMMON))

$(CMP_BUILD)/$(2).odb: $(CMP_STAMPS)/$(2).sha
	BUILD_DIR=$(CMP_BUILD) STAGE_SCRIPT=$(call cmp_script,$(1)) ECO_EDITS=$(ECO_EDITS) \
	    $(CMP_RUN) $(2) $(PNR) $(CMP_FLOW)/stage.tcl
endef

$(eval $(call compact_stage,floorplan,2_1_floorplan,$(CMP_NETLIST) $(CMP_SYNC)))
$(eval $(call compact_stage,scan_swap,2_2_scan_swap,$(CMP_BUILD)/2_1_floorplan.odb))
$(eval $(call compact_stage,pdn,2_3_pdn,$(CMP_BUILD)/2_2_scan_swap.odb))
$(eval $(call compact_stage,place,3_1_place,$(CMP_BUILD)/2_3_pdn.odb))
$(eval $(call compact_stage,scan_stitch,3_2_scan_stitch,$(CMP_BUILD)/3_1_place.odb $(CMP_SYNC)))
$(eval $(call compact_stage,place_repair,3_3_place_repair,$(CMP_BUILD)/3_2_scan_stitch.odb))
$(eval $(call compact_stage,cts,4_cts,$(CMP_BUILD)/3_3_place_repair.odb))
$(eval $(call compact_stage,route_global,5_1_route_global,$(CMP_BUILD)/4_cts.odb))
$(eval $(call compact_stage,route_detail,5_2_route_detail,$(CMP_BUILD)/5_1_route_global.odb))
$(eval $(call compact_stage,finish,6_finish,$(CMP_BUILD)/5_2_route_detail.odb))
$(eval $(call compact_stage,eco,7_eco,$(CMP_BUILD)/6_finish.odb $(ECO_EDITS)))

.PHONY: compact-floorplan compact-place compact-cts compact-route-global compact-route compact-finish compact-eco
compact-floorplan:    $(CMP_BUILD)/2_3_pdn.odb
compact-place:        $(CMP_BUILD)/3_3_place_repair.odb
compact-cts:          $(CMP_BUILD)/4_cts.odb
compact-route-global: $(CMP_BUILD)/5_1_route_global.odb
compact-route:        $(CMP_BUILD)/5_2_route_detail.odb
compact-finish:       $(CMP_BUILD)/6_finish.odb
compact-eco:          $(CMP_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef CMP_SUBMAKE
$(CMP_STAMPS)/7_eco_gds.sha: $(CMP_BUILD)/7_eco.odb FORCE
	$(call stamp,$(CMP_BUILD)/7_eco.def scripts/def2gds.py)

$(CMP_BUILD)/7_eco.gds: $(CMP_STAMPS)/7_eco_gds.sha
	$(CMP_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(CMP_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.0's own grid; 1.0's list stays as
# 1.0's layout wrote it
CMP_SOURCES := signoff/$(CMP_DESIGN)_sources.toml

$(CMP_BUILD)/ir_sources.toml: $(CMP_BUILD)/6_finish.odb flow/ir_sources.tcl $(CMP_COMMON)
	BUILD_DIR=$(CMP_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(CMP_RUN) 8_ir_sources $(PNR) $(CMP_FLOW)/stage.tcl

$(CMP_SOURCES): $(CMP_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(CMP_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.0, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Inputs of 1.0
# ----------------------------------------------------------------------
# Release 1.1's ECO needs 1.0's database exactly, so every file that a
# 1.0 stage reads stays as it was at 1.0's design commit: sources,
# synthesis script, constraints, flow scripts and settings, the router's
# hooks, the scripts that the stages run, 1.0's sign-off configuration,
# design description, feed points and committed views
INPUTS_1_0   := $(sort $(RTL) $(SYNTH_SCRIPT) $(SDC) $(COMMON) $(wildcard flow/*.tcl) $(ECO_EDITS) \
                  scripts/netlist_modules.py scripts/def2gds.py scripts/abstract_lef.py scripts/scale_spef.py \
                  design.json signoff/$(DESIGN).toml $(SOURCES) $(wildcard views/*))
INPUTS_LIST  := compact/inputs_1.0.sha256
INPUTS_COMMIT := ad978a9
INPUTS_BAD   := $(CMP_BUILD)/inputs_bad

.PHONY: check-inputs-1.0 check-inputs-1.0-bad inputs-1.0-list
check-inputs-1.0:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_LIST) $(INPUTS_1_0)

# Written from 1.0's design commit, not from the work tree
inputs-1.0-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_LIST) --write $(INPUTS_COMMIT) $(INPUTS_1_0)

# A copy of the inputs with one line added to 1.0's flow settings; this
# target passes only if the check fails on it
check-inputs-1.0-bad:
	@rm -rf $(INPUTS_BAD) && mkdir -p $(INPUTS_BAD)
	@cp --parents $(INPUTS_1_0) $(INPUTS_BAD)/
	@echo "set place_density 0.70" >> $(INPUTS_BAD)/flow/settings.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_LIST) --root $(INPUTS_BAD) $(INPUTS_1_0) \
	    > $(INPUTS_BAD).txt; status=$$?; cat $(INPUTS_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL flow/settings.tcl: differs' $(INPUTS_BAD).txt; then \
	    echo "changed 1.0 settings failed the check, as they should"; \
	else \
	    echo "changed 1.0 settings were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
CMP_PLACED    := $(CMP_BUILD)/3_3_place_repair
CMP_CI_SDC    := $(SDC) $(CMP_SDC)
CMP_EQUIV_DIR := $(CMP_BUILD)/equiv
CMP_EARLY_OUT := build/signoff-early-compact

.PHONY: compact-ci-flow compact-ci-checks compact-check-ci-bad compact-equiv compact-early

compact-ci-flow: $(CMP_PLACED).odb compact-ci-checks compact-check-floorplan

# Each mode's constraints and the layout constraints of 2.0, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
compact-ci-checks: $(CMP_PLACED).odb
	@for sdc in $(CMP_CI_SDC); do \
	    BUILD_DIR=$(CMP_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(CMP_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(CMP_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
compact-check-ci-bad: $(CMP_PLACED).odb
	@if BUILD_DIR=$(CMP_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(CMP_FLOW)/stage.tcl > $(CMP_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(CMP_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.0, as they should"; \
	fi

# The placed netlist of 2.0 against the patched sources, as 1.0's equiv
compact-equiv: $(CMP_PLACED).odb
	$(CMP_RUN) 10_equiv_job $(EQUIV_JOB) --work $(CMP_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(CMP_PLACED).v --stages $(CMP_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(ECO_RTL)
	cd $$(realpath $(CMP_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(CMP_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(CMP_LOGS)/10_equiv.log

compact-early: $(CMP_PLACED).odb
	$(CMP_RUN) 10_early signoff run $(CMP_CONFIG) --early $(CMP_PLACED).def --out $(CMP_EARLY_OUT)
	@tail -n 1 $(CMP_LOGS)/10_early.log
