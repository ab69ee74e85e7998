# ----------------------------------------------------------------------
# gated.mk
# Release 2.1: release 2.0 with clock gating by register group
# ----------------------------------------------------------------------
# The gating patches of gated/ are applied to a copy of the 1.1 sources
# that make eco-src writes. A fresh synthesis with 1.0's settings, then
# every layout stage of flow/ with 2.0's outline and the settings of
# gated/flow/settings.tcl read after the flow's own. Every input of a 1.0
# or 2.0 stage stays as it is.
GTD_DESIGN  := $(DESIGN)_gated
GTD_BUILD   := build/$(GTD_DESIGN)
GTD_SRC     := $(GTD_BUILD)/src
GTD_STAMPS  := $(GTD_BUILD)/stamps
GTD_LOGS    := $(GTD_BUILD)/logs
GTD_RUN     := scripts/run_stage.sh $(GTD_LOGS)
GTD_FLOW    := gated/flow
GTD_SDC     := gated/constraints/$(GTD_DESIGN)_flow.sdc
GTD_COMMON  := $(COMMON) $(GTD_FLOW)/settings.tcl $(GTD_FLOW)/stage.tcl $(GTD_SDC)
GTD_PATCHES := $(sort $(wildcard gated/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The function is 1.1's, so the bench cases of the 1.1 copy stand
.PHONY: gated-src
gated-src: $(GTD_SRC)/tests/cases/smoke.hex

$(GTD_STAMPS)/src.sha: $(ECO_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES))

$(GTD_SRC)/tests/cases/smoke.hex: $(GTD_STAMPS)/src.sha
	rm -rf $(GTD_SRC)
	mkdir -p $(GTD_BUILD)
	cp -r $(ECO_SRC) $(GTD_SRC)
	@for patch in $(GTD_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GTD_SRC) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------
# Synthesis of the gated RTL
# ----------------------------------------------------------------------
# Same script and constraints as 1.0's synthesis
GTD_SYNTH   := $(GTD_BUILD)/synth
GTD_NETLIST := $(GTD_SYNTH)/$(DESIGN).v
GTD_SYNC    := $(GTD_SYNTH)/sync_first_stages.txt
GTD_RTL      = $(sort $(wildcard $(GTD_SRC)/rtl/*.v))

.PHONY: gated-synth
gated-synth: $(GTD_NETLIST)

$(GTD_STAMPS)/synth.sha: $(GTD_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(GTD_RTL) $(SYNTH_SCRIPT) $(SDC) scripts/netlist_modules.py)

$(GTD_NETLIST): $(GTD_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(GTD_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(GTD_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(GTD_SYNC)
$(GTD_SYNC): $(GTD_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# gated_stage: script, checkpoint, inputs; a script of gated/flow stands
# in for the flow's where 2.1 differs
gtd_script = $(firstword $(wildcard $(GTD_FLOW)/$(1).tcl) flow/$(1).tcl)

define gated_stage
$(GTD_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call gtd_script,$(1)) $(GTD_COMMON))

$(GTD_BUILD)/$(2).odb: $(GTD_STAMPS)/$(2).sha
	BUILD_DIR=$(GTD_BUILD) STAGE_SCRIPT=$(call gtd_script,$(1)) ECO_EDITS=$(ECO_EDITS) \
	    $(GTD_RUN) $(2) $(PNR) $(GTD_FLOW)/stage.tcl
endef

$(eval $(call gated_stage,floorplan,2_1_floorplan,$(GTD_NETLIST) $(GTD_SYNC)))
$(eval $(call gated_stage,scan_swap,2_2_scan_swap,$(GTD_BUILD)/2_1_floorplan.odb))
$(eval $(call gated_stage,pdn,2_3_pdn,$(GTD_BUILD)/2_2_scan_swap.odb))
$(eval $(call gated_stage,place,3_1_place,$(GTD_BUILD)/2_3_pdn.odb))
$(eval $(call gated_stage,scan_stitch,3_2_scan_stitch,$(GTD_BUILD)/3_1_place.odb $(GTD_SYNC)))
$(eval $(call gated_stage,place_repair,3_3_place_repair,$(GTD_BUILD)/3_2_scan_stitch.odb))
$(eval $(call gated_stage,cts,4_cts,$(GTD_BUILD)/3_3_place_repair.odb))
$(eval $(call gated_stage,route_global,5_1_route_global,$(GTD_BUILD)/4_cts.odb))
$(eval $(call gated_stage,route_detail,5_2_route_detail,$(GTD_BUILD)/5_1_route_global.odb))
$(eval $(call gated_stage,finish,6_finish,$(GTD_BUILD)/5_2_route_detail.odb))
$(eval $(call gated_stage,eco,7_eco,$(GTD_BUILD)/6_finish.odb $(ECO_EDITS)))

.PHONY: gated-floorplan gated-place gated-cts gated-route-global gated-route gated-finish gated-eco
gated-floorplan:    $(GTD_BUILD)/2_3_pdn.odb
gated-place:        $(GTD_BUILD)/3_3_place_repair.odb
gated-cts:          $(GTD_BUILD)/4_cts.odb
gated-route-global: $(GTD_BUILD)/5_1_route_global.odb
gated-route:        $(GTD_BUILD)/5_2_route_detail.odb
gated-finish:       $(GTD_BUILD)/6_finish.odb
gated-eco:          $(GTD_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef GTD_SUBMAKE
$(GTD_STAMPS)/7_eco_gds.sha: $(GTD_BUILD)/7_eco.odb FORCE
	$(call stamp,$(GTD_BUILD)/7_eco.def scripts/def2gds.py)

$(GTD_BUILD)/7_eco.gds: $(GTD_STAMPS)/7_eco_gds.sha
	$(GTD_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(GTD_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.1's grid, which is 2.0's
GTD_SOURCES := signoff/$(GTD_DESIGN)_sources.toml

$(GTD_BUILD)/ir_sources.toml: $(GTD_BUILD)/6_finish.odb flow/ir_sources.tcl $(GTD_COMMON)
	BUILD_DIR=$(GTD_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(GTD_RUN) 8_ir_sources $(PNR) $(GTD_FLOW)/stage.tcl

$(GTD_SOURCES): $(GTD_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(GTD_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.1, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Inputs of 2.0
# ----------------------------------------------------------------------
# Every file that a 2.0 stage reads stays as it was at 2.0's design
# commit, as 1.0's inputs do: 1.0's inputs, the 1.1 patches and sources,
# 2.0's settings, stage wrappers, tree stage, constraints, make include,
# design description, sign-off configuration, feed points and views
INPUTS_2_0      := $(sort $(INPUTS_1_0) $(ECO_BASE) $(ECO_PATCHES) $(CMP_COMMON) $(wildcard $(CMP_FLOW)/*.tcl) \
                     eco/eco.mk eco/views.mk $(wildcard eco/flow/*.tcl eco/scripts/*.py) flow/ir_sources.tcl \
                     compact/compact.mk compact/design.json \
                     $(CMP_CONFIG) $(CMP_SOURCES) $(wildcard compact/views/*))
INPUTS_2_0_LIST := gated/inputs_2.0.sha256
INPUTS_2_0_COMMIT := 41a3f33
INPUTS_2_0_BAD  := $(GTD_BUILD)/inputs_2.0_bad

.PHONY: check-inputs-2.0 check-inputs-2.0-bad inputs-2.0-list
check-inputs-2.0:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_0_LIST) --release 2.0 $(INPUTS_2_0)

# Written from 2.0's design commit, not from the work tree
inputs-2.0-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_0_LIST) --release 2.0 --write $(INPUTS_2_0_COMMIT) $(INPUTS_2_0)

# A copy of the inputs with one line added to 2.0's layout settings; this
# target passes only if the check fails on it
check-inputs-2.0-bad:
	@rm -rf $(INPUTS_2_0_BAD) && mkdir -p $(INPUTS_2_0_BAD)
	@cp --parents $(INPUTS_2_0) $(INPUTS_2_0_BAD)/
	@echo "set place_density 0.60" >> $(INPUTS_2_0_BAD)/$(CMP_FLOW)/settings.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_0_LIST) --release 2.0 --root $(INPUTS_2_0_BAD) $(INPUTS_2_0) \
	    > $(INPUTS_2_0_BAD).txt; status=$$?; cat $(INPUTS_2_0_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(CMP_FLOW)/settings.tcl: differs' $(INPUTS_2_0_BAD).txt; then \
	    echo "changed 2.0 settings failed the check, as they should"; \
	else \
	    echo "changed 2.0 settings were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.0
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.0's final layout, which 2.1
# must repeat exactly; written from 2.0's build and committed
GTD_OUTLINE := gated/outline_2.0.json

.PHONY: gated-outline-2.0
gated-outline-2.0: $(CMP_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(GTD_OUTLINE) $(CMP_FINAL).def --settings $(CMP_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_0_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
GTD_PLACED    := $(GTD_BUILD)/3_3_place_repair
GTD_CI_SDC    := $(SDC) $(GTD_SDC)
GTD_EQUIV_DIR := $(GTD_BUILD)/equiv
GTD_EARLY_OUT := build/signoff-early-gated

.PHONY: gated-ci-flow gated-ci-checks gated-check-ci-bad gated-equiv gated-early

gated-ci-flow: $(GTD_PLACED).odb gated-ci-checks gated-check-floorplan gated-check-floorplan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
gated-ci-checks: $(GTD_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(GTD_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(GTD_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(GTD_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
gated-check-ci-bad: $(GTD_PLACED).odb
	@if BUILD_DIR=$(GTD_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(GTD_FLOW)/stage.tcl > $(GTD_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(GTD_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.1, as they should"; \
	fi

# The placed netlist of 2.1 against the gated sources, as 1.0's equiv
gated-equiv: $(GTD_PLACED).odb
	$(GTD_RUN) 10_equiv_job $(EQUIV_JOB) --work $(GTD_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(GTD_PLACED).v --stages $(GTD_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(GTD_RTL)
	cd $$(realpath $(GTD_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(GTD_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(GTD_LOGS)/10_equiv.log

gated-early: $(GTD_PLACED).odb
	$(GTD_RUN) 10_early signoff run $(GTD_CONFIG) --early $(GTD_PLACED).def --out $(GTD_EARLY_OUT)
	@tail -n 1 $(GTD_LOGS)/10_early.log
