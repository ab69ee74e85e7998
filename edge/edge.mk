# ----------------------------------------------------------------------
# edge.mk
# Release 2.8: 2.7 with a frame after a transmission that started no frame
# received at any gap
# ----------------------------------------------------------------------
# The patch of edge/ is applied to a copy of the 2.7 sources, and the
# bench cases are written from the patched model. 2.3's synthesis script
# runs on the copy, then 2.4's layout stages, settings and ECO edits in
# 2.0's outline, as for 2.5 to 2.7. Every input of a 2.7 or earlier
# stage stays as it is.
EDG_DESIGN  := $(DESIGN)_edge
EDG_BUILD   := build/$(EDG_DESIGN)
EDG_SRC     := $(EDG_BUILD)/src
EDG_STAMPS  := $(EDG_BUILD)/stamps
EDG_LOGS    := $(EDG_BUILD)/logs
EDG_RUN     := scripts/run_stage.sh $(EDG_LOGS)
EDG_FLOW    := $(GAP_FLOW)
EDG_COMMON  := $(GAP_COMMON)
EDG_PATCHES := $(sort $(wildcard edge/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The patch carries the bench cases with the model. The patched generator
# writes them again into a folder of their own, where it checks every
# frame against its transmitter and fails on a frame lost inside the
# loops' bounds, and the copy must equal the cases that the patch carries.
EDG_CASES_CHECK := $(EDG_BUILD)/cases_check
.PHONY: edge-src
edge-src: $(EDG_SRC)/tests/cases/smoke.hex

$(EDG_STAMPS)/src.sha: $(GAP_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES) $(MBS_PATCHES) \
	    $(ERR_PATCHES) $(FRQ_PATCHES) $(GAP_PATCHES) $(EDG_PATCHES))

$(EDG_SRC)/tests/cases/smoke.hex: $(EDG_STAMPS)/src.sha
	rm -rf $(EDG_SRC)
	mkdir -p $(EDG_BUILD)
	cp -r $(GAP_SRC) $(EDG_SRC)
	@for patch in $(EDG_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(EDG_SRC) < $$patch || exit 1; \
	done
	rm -rf $(EDG_CASES_CHECK)
	python3 $(EDG_SRC)/model/gen_cases.py --out $(EDG_CASES_CHECK) > $(EDG_BUILD)/cases.log
	diff -r -q $(EDG_CASES_CHECK) $(EDG_SRC)/tests/cases
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 2.3's script and 1.0's constraints; the ID tie cells stay cells
EDG_SYNTH   := $(EDG_BUILD)/synth
EDG_NETLIST := $(EDG_SYNTH)/$(DESIGN).v
EDG_SYNC    := $(EDG_SYNTH)/sync_first_stages.txt
EDG_RTL      = $(sort $(wildcard $(EDG_SRC)/rtl/*.v))

.PHONY: edge-synth
edge-synth: $(EDG_NETLIST)

$(EDG_STAMPS)/synth.sha: $(EDG_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(EDG_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(EDG_NETLIST): $(EDG_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(EDG_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(EDG_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(EDG_SYNC)
$(EDG_SYNC): $(EDG_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# edge_stage: script, checkpoint, inputs; the stage scripts are 2.4's,
# which 2.5 to 2.7 ran, and so is the scripted ECO, which repairs setup with a
# margin on the routed database
EDG_ECO_EDITS := $(GAP_ECO_EDITS)

define edge_stage
$(EDG_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call mbs_script,$(1)) $(EDG_COMMON))

$(EDG_BUILD)/$(2).odb: $(EDG_STAMPS)/$(2).sha
	BUILD_DIR=$(EDG_BUILD) STAGE_SCRIPT=$(call mbs_script,$(1)) ECO_EDITS=$(EDG_ECO_EDITS) \
	    $(EDG_RUN) $(2) $(PNR) $(EDG_FLOW)/stage.tcl
endef

$(eval $(call edge_stage,floorplan,2_1_floorplan,$(EDG_NETLIST) $(EDG_SYNC)))
$(eval $(call edge_stage,scan_swap,2_2_scan_swap,$(EDG_BUILD)/2_1_floorplan.odb))
$(eval $(call edge_stage,pdn,2_3_pdn,$(EDG_BUILD)/2_2_scan_swap.odb))
$(eval $(call edge_stage,islands,2_4_islands,$(EDG_BUILD)/2_3_pdn.odb))
$(eval $(call edge_stage,place,3_1_place,$(EDG_BUILD)/2_4_islands.odb))
$(eval $(call edge_stage,scan_stitch,3_2_scan_stitch,$(EDG_BUILD)/3_1_place.odb $(EDG_SYNC)))
$(eval $(call edge_stage,place_repair,3_3_place_repair,$(EDG_BUILD)/3_2_scan_stitch.odb))
$(eval $(call edge_stage,cts,4_cts,$(EDG_BUILD)/3_3_place_repair.odb))
$(eval $(call edge_stage,route_global,5_1_route_global,$(EDG_BUILD)/4_cts.odb))
$(eval $(call edge_stage,route_detail,5_2_route_detail,$(EDG_BUILD)/5_1_route_global.odb))
$(eval $(call edge_stage,finish,6_finish,$(EDG_BUILD)/5_2_route_detail.odb))
$(eval $(call edge_stage,eco,7_eco,$(EDG_BUILD)/6_finish.odb $(EDG_ECO_EDITS)))

.PHONY: edge-floorplan edge-islands edge-place edge-cts edge-route-global edge-route edge-finish edge-eco
edge-floorplan:    $(EDG_BUILD)/2_3_pdn.odb
edge-islands:      $(EDG_BUILD)/2_4_islands.odb
edge-place:        $(EDG_BUILD)/3_3_place_repair.odb
edge-cts:          $(EDG_BUILD)/4_cts.odb
edge-route-global: $(EDG_BUILD)/5_1_route_global.odb
edge-route:        $(EDG_BUILD)/5_2_route_detail.odb
edge-finish:       $(EDG_BUILD)/6_finish.odb
edge-eco:          $(EDG_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef EDG_SUBMAKE
$(EDG_STAMPS)/7_eco_gds.sha: $(EDG_BUILD)/7_eco.odb FORCE
	$(call stamp,$(EDG_BUILD)/7_eco.def scripts/def2gds.py)

$(EDG_BUILD)/7_eco.gds: $(EDG_STAMPS)/7_eco_gds.sha
	$(EDG_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(EDG_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.8's grid, which is 2.0's
EDG_SOURCES := signoff/$(EDG_DESIGN)_sources.toml

$(EDG_BUILD)/ir_sources.toml: $(EDG_BUILD)/6_finish.odb flow/ir_sources.tcl $(EDG_COMMON)
	BUILD_DIR=$(EDG_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(EDG_RUN) 8_ir_sources $(PNR) $(EDG_FLOW)/stage.tcl

$(EDG_SOURCES): $(EDG_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(EDG_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.8, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# 2.3's check with 2.4's settings, whose islands, scan flops and ID tie
# cells 2.8 keeps
EDG_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(EDG_FLOW)/settings.tcl \
                  --chains $(EDG_BUILD)/scan_chains.txt

.PHONY: edge-check-plan edge-check-plan-bad
edge-check-plan: $(EDG_BUILD)/3_3_place_repair.odb
	@mkdir -p $(EDG_BUILD)/reports
	$(EDG_SPARE_CHECK) $(EDG_BUILD)/3_3_place_repair.def --json $(EDG_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
EDG_NO_ISLAND_DEF := $(EDG_BUILD)/faults/island_removed.def
EDG_BAD_ISLAND    := $(SPR_BAD_ISLAND)

edge-check-plan-bad: $(EDG_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(EDG_NO_ISLAND_DEF)) $(EDG_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(EDG_BUILD)/3_3_place_repair.def $(EDG_NO_ISLAND_DEF) \
	    --prefix $(EDG_BAD_ISLAND)
	@$(EDG_SPARE_CHECK) $(EDG_NO_ISLAND_DEF) > $(EDG_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(EDG_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(EDG_BAD_ISLAND:_=)' $(EDG_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check of 2.8, as it should"; \
	else \
	    tail -n 3 $(EDG_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Inputs of 2.7
# ----------------------------------------------------------------------
# Every file that a 2.7 stage reads stays as it was at 2.7's release
# commit: 2.6's inputs, the quiet and grid patch, 2.7's make include of
# its stages, design description, outline of 2.6, sign-off configuration,
# feed points, frozen table and views. 2.7's checks and benches
# (gap/signoff.mk, gap/bench.mk and what they run) are no stage's
# input and are left out.
INPUTS_2_7        := $(sort $(INPUTS_2_6) $(GAP_PATCHES) gap/gap.mk gap/design.json \
                       $(GAP_OUTLINE_2_6) $(INPUTS_2_6_LIST) $(GAP_CONFIG) $(GAP_SOURCES) \
                       signoff/$(GAP_DESIGN)_frozen.toml $(wildcard gap/views/*))
INPUTS_2_7_LIST   := edge/inputs_2.7.sha256
INPUTS_2_7_COMMIT := 86665c6
INPUTS_2_7_BAD    := $(EDG_BUILD)/inputs_2.7_bad

.PHONY: check-inputs-2.7 check-inputs-2.7-bad inputs-2.7-list
check-inputs-2.7:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_7_LIST) --release 2.7 $(INPUTS_2_7)

# Written from 2.7's release commit, not from the work tree
inputs-2.7-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_7_LIST) --release 2.7 --write $(INPUTS_2_7_COMMIT) $(INPUTS_2_7)

# A copy of the inputs with one line added to 2.7's patch; this target
# passes only if the check fails on it
EDG_BAD_INPUT := $(firstword $(GAP_PATCHES))

check-inputs-2.7-bad:
	@rm -rf $(INPUTS_2_7_BAD) && mkdir -p $(INPUTS_2_7_BAD)
	@cp --parents $(INPUTS_2_7) $(INPUTS_2_7_BAD)/
	@echo "# changed" >> $(INPUTS_2_7_BAD)/$(EDG_BAD_INPUT)
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_7_LIST) --release 2.7 --root $(INPUTS_2_7_BAD) $(INPUTS_2_7) \
	    > $(INPUTS_2_7_BAD).txt; status=$$?; cat $(INPUTS_2_7_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(EDG_BAD_INPUT): differs' $(INPUTS_2_7_BAD).txt; then \
	    echo "changed 2.7 patch failed the check, as it should"; \
	else \
	    echo "changed 2.7 patch was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.7
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.7's final layout, which 2.8
# repeats exactly; written from 2.7's build and committed
EDG_OUTLINE_2_7 := edge/outline_2.7.json

.PHONY: edge-outline-2.7
edge-outline-2.7: $(GAP_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(EDG_OUTLINE_2_7) $(GAP_FINAL).def --settings $(GAP_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_7_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
EDG_PLACED    := $(EDG_BUILD)/3_3_place_repair
EDG_EQUIV_DIR := $(EDG_BUILD)/equiv
EDG_EARLY_OUT := build/signoff-early-edge

.PHONY: edge-ci-flow edge-ci-checks edge-check-ci-bad edge-equiv edge-early

edge-ci-flow: $(EDG_PLACED).odb edge-ci-checks edge-check-floorplan edge-check-floorplan-bad \
              edge-check-plan edge-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
edge-ci-checks: $(EDG_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(EDG_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(EDG_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(EDG_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
edge-check-ci-bad: $(EDG_PLACED).odb
	@mkdir -p $(EDG_LOGS)
	@if BUILD_DIR=$(EDG_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(EDG_FLOW)/stage.tcl > $(EDG_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(EDG_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.8, as they should"; \
	fi

# The placed netlist of 2.8 against its sources, as 1.0's equiv
edge-equiv: $(EDG_PLACED).odb
	$(EDG_RUN) 10_equiv_job $(EQUIV_JOB) --work $(EDG_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(EDG_PLACED).v --stages $(EDG_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(EDG_RTL)
	cd $$(realpath $(EDG_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(EDG_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(EDG_LOGS)/10_equiv.log

edge-early: $(EDG_PLACED).odb
	$(EDG_RUN) 10_early signoff run $(EDG_CONFIG) --early $(EDG_PLACED).def --out $(EDG_EARLY_OUT)
	@tail -n 1 $(EDG_LOGS)/10_early.log
