# ----------------------------------------------------------------------
# gap.mk
# Release 2.7: 2.6 with a frame after a transmission that started no frame
# received at any gap
# ----------------------------------------------------------------------
# The patch of gap/ is applied to a copy of the 2.6 sources, and the
# bench cases are written from the patched model. 2.3's synthesis script
# runs on the copy, then 2.4's layout stages, settings and ECO edits in
# 2.0's outline, as for 2.5 and 2.6. Every input of a 2.6 or earlier
# stage stays as it is.
GAP_DESIGN  := $(DESIGN)_gap
GAP_BUILD   := build/$(GAP_DESIGN)
GAP_SRC     := $(GAP_BUILD)/src
GAP_STAMPS  := $(GAP_BUILD)/stamps
GAP_LOGS    := $(GAP_BUILD)/logs
GAP_RUN     := scripts/run_stage.sh $(GAP_LOGS)
GAP_FLOW    := $(FRQ_FLOW)
GAP_COMMON  := $(FRQ_COMMON)
GAP_PATCHES := $(sort $(wildcard gap/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The patch carries the bench cases with the model. The patched generator
# writes them again into a folder of their own, where it checks every
# frame against its transmitter and fails on a frame lost inside the
# loops' bounds, and the copy must equal the cases that the patch carries.
GAP_CASES_CHECK := $(GAP_BUILD)/cases_check
.PHONY: gap-src
gap-src: $(GAP_SRC)/tests/cases/smoke.hex

$(GAP_STAMPS)/src.sha: $(FRQ_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES) $(MBS_PATCHES) \
	    $(ERR_PATCHES) $(FRQ_PATCHES) $(GAP_PATCHES))

$(GAP_SRC)/tests/cases/smoke.hex: $(GAP_STAMPS)/src.sha
	rm -rf $(GAP_SRC)
	mkdir -p $(GAP_BUILD)
	cp -r $(FRQ_SRC) $(GAP_SRC)
	@for patch in $(GAP_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GAP_SRC) < $$patch || exit 1; \
	done
	rm -rf $(GAP_CASES_CHECK)
	python3 $(GAP_SRC)/model/gen_cases.py --out $(GAP_CASES_CHECK) > $(GAP_BUILD)/cases.log
	diff -r -q $(GAP_CASES_CHECK) $(GAP_SRC)/tests/cases
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 2.3's script and 1.0's constraints; the ID tie cells stay cells
GAP_SYNTH   := $(GAP_BUILD)/synth
GAP_NETLIST := $(GAP_SYNTH)/$(DESIGN).v
GAP_SYNC    := $(GAP_SYNTH)/sync_first_stages.txt
GAP_RTL      = $(sort $(wildcard $(GAP_SRC)/rtl/*.v))

.PHONY: gap-synth
gap-synth: $(GAP_NETLIST)

$(GAP_STAMPS)/synth.sha: $(GAP_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(GAP_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(GAP_NETLIST): $(GAP_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(GAP_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(GAP_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(GAP_SYNC)
$(GAP_SYNC): $(GAP_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# gap_stage: script, checkpoint, inputs; the stage scripts are 2.4's,
# which 2.5 and 2.6 ran, and so is the scripted ECO, which repairs setup with a
# margin on the routed database
GAP_ECO_EDITS := $(FRQ_ECO_EDITS)

define gap_stage
$(GAP_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call mbs_script,$(1)) $(GAP_COMMON))

$(GAP_BUILD)/$(2).odb: $(GAP_STAMPS)/$(2).sha
	BUILD_DIR=$(GAP_BUILD) STAGE_SCRIPT=$(call mbs_script,$(1)) ECO_EDITS=$(GAP_ECO_EDITS) \
	    $(GAP_RUN) $(2) $(PNR) $(GAP_FLOW)/stage.tcl
endef

$(eval $(call gap_stage,floorplan,2_1_floorplan,$(GAP_NETLIST) $(GAP_SYNC)))
$(eval $(call gap_stage,scan_swap,2_2_scan_swap,$(GAP_BUILD)/2_1_floorplan.odb))
$(eval $(call gap_stage,pdn,2_3_pdn,$(GAP_BUILD)/2_2_scan_swap.odb))
$(eval $(call gap_stage,islands,2_4_islands,$(GAP_BUILD)/2_3_pdn.odb))
$(eval $(call gap_stage,place,3_1_place,$(GAP_BUILD)/2_4_islands.odb))
$(eval $(call gap_stage,scan_stitch,3_2_scan_stitch,$(GAP_BUILD)/3_1_place.odb $(GAP_SYNC)))
$(eval $(call gap_stage,place_repair,3_3_place_repair,$(GAP_BUILD)/3_2_scan_stitch.odb))
$(eval $(call gap_stage,cts,4_cts,$(GAP_BUILD)/3_3_place_repair.odb))
$(eval $(call gap_stage,route_global,5_1_route_global,$(GAP_BUILD)/4_cts.odb))
$(eval $(call gap_stage,route_detail,5_2_route_detail,$(GAP_BUILD)/5_1_route_global.odb))
$(eval $(call gap_stage,finish,6_finish,$(GAP_BUILD)/5_2_route_detail.odb))
$(eval $(call gap_stage,eco,7_eco,$(GAP_BUILD)/6_finish.odb $(GAP_ECO_EDITS)))

.PHONY: gap-floorplan gap-islands gap-place gap-cts gap-route-global gap-route gap-finish gap-eco
gap-floorplan:    $(GAP_BUILD)/2_3_pdn.odb
gap-islands:      $(GAP_BUILD)/2_4_islands.odb
gap-place:        $(GAP_BUILD)/3_3_place_repair.odb
gap-cts:          $(GAP_BUILD)/4_cts.odb
gap-route-global: $(GAP_BUILD)/5_1_route_global.odb
gap-route:        $(GAP_BUILD)/5_2_route_detail.odb
gap-finish:       $(GAP_BUILD)/6_finish.odb
gap-eco:          $(GAP_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef GAP_SUBMAKE
$(GAP_STAMPS)/7_eco_gds.sha: $(GAP_BUILD)/7_eco.odb FORCE
	$(call stamp,$(GAP_BUILD)/7_eco.def scripts/def2gds.py)

$(GAP_BUILD)/7_eco.gds: $(GAP_STAMPS)/7_eco_gds.sha
	$(GAP_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(GAP_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.7's grid, which is 2.0's
GAP_SOURCES := signoff/$(GAP_DESIGN)_sources.toml

$(GAP_BUILD)/ir_sources.toml: $(GAP_BUILD)/6_finish.odb flow/ir_sources.tcl $(GAP_COMMON)
	BUILD_DIR=$(GAP_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(GAP_RUN) 8_ir_sources $(PNR) $(GAP_FLOW)/stage.tcl

$(GAP_SOURCES): $(GAP_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(GAP_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.7, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# 2.3's check with 2.4's settings, whose islands, scan flops and ID tie
# cells 2.7 keeps
GAP_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(GAP_FLOW)/settings.tcl \
                  --chains $(GAP_BUILD)/scan_chains.txt

.PHONY: gap-check-plan gap-check-plan-bad
gap-check-plan: $(GAP_BUILD)/3_3_place_repair.odb
	@mkdir -p $(GAP_BUILD)/reports
	$(GAP_SPARE_CHECK) $(GAP_BUILD)/3_3_place_repair.def --json $(GAP_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
GAP_NO_ISLAND_DEF := $(GAP_BUILD)/faults/island_removed.def
GAP_BAD_ISLAND    := $(SPR_BAD_ISLAND)

gap-check-plan-bad: $(GAP_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(GAP_NO_ISLAND_DEF)) $(GAP_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(GAP_BUILD)/3_3_place_repair.def $(GAP_NO_ISLAND_DEF) \
	    --prefix $(GAP_BAD_ISLAND)
	@$(GAP_SPARE_CHECK) $(GAP_NO_ISLAND_DEF) > $(GAP_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(GAP_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(GAP_BAD_ISLAND:_=)' $(GAP_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check of 2.7, as it should"; \
	else \
	    tail -n 3 $(GAP_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Inputs of 2.6
# ----------------------------------------------------------------------
# Every file that a 2.6 stage reads stays as it was at 2.6's release
# commit: 2.5's inputs, the frequency patch, 2.6's make include of its
# stages, design description, outline of 2.5, sign-off configuration,
# feed points, frozen table and views. 2.6's checks and benches
# (freq/signoff.mk, freq/bench.mk and what they run) are no stage's
# input and are left out.
INPUTS_2_6        := $(sort $(INPUTS_2_5) $(FRQ_PATCHES) freq/freq.mk freq/design.json \
                       $(FRQ_OUTLINE_2_5) $(INPUTS_2_5_LIST) $(FRQ_CONFIG) $(FRQ_SOURCES) \
                       signoff/$(FRQ_DESIGN)_frozen.toml $(wildcard freq/views/*))
INPUTS_2_6_LIST   := gap/inputs_2.6.sha256
INPUTS_2_6_COMMIT := d16a225
INPUTS_2_6_BAD    := $(GAP_BUILD)/inputs_2.6_bad

.PHONY: check-inputs-2.6 check-inputs-2.6-bad inputs-2.6-list
check-inputs-2.6:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_6_LIST) --release 2.6 $(INPUTS_2_6)

# Written from 2.6's release commit, not from the work tree
inputs-2.6-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_6_LIST) --release 2.6 --write $(INPUTS_2_6_COMMIT) $(INPUTS_2_6)

# A copy of the inputs with one line added to 2.6's patch; this target
# passes only if the check fails on it
GAP_BAD_INPUT := $(firstword $(FRQ_PATCHES))

check-inputs-2.6-bad:
	@rm -rf $(INPUTS_2_6_BAD) && mkdir -p $(INPUTS_2_6_BAD)
	@cp --parents $(INPUTS_2_6) $(INPUTS_2_6_BAD)/
	@echo "# changed" >> $(INPUTS_2_6_BAD)/$(GAP_BAD_INPUT)
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_6_LIST) --release 2.6 --root $(INPUTS_2_6_BAD) $(INPUTS_2_6) \
	    > $(INPUTS_2_6_BAD).txt; status=$$?; cat $(INPUTS_2_6_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(GAP_BAD_INPUT): differs' $(INPUTS_2_6_BAD).txt; then \
	    echo "changed 2.6 patch failed the check, as it should"; \
	else \
	    echo "changed 2.6 patch was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.6
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.6's final layout, which 2.7
# repeats exactly; written from 2.6's build and committed
GAP_OUTLINE_2_6 := gap/outline_2.6.json

.PHONY: gap-outline-2.6
gap-outline-2.6: $(FRQ_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(GAP_OUTLINE_2_6) $(FRQ_FINAL).def --settings $(FRQ_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_6_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
GAP_PLACED    := $(GAP_BUILD)/3_3_place_repair
GAP_EQUIV_DIR := $(GAP_BUILD)/equiv
GAP_EARLY_OUT := build/signoff-early-gap

.PHONY: gap-ci-flow gap-ci-checks gap-check-ci-bad gap-equiv gap-early

gap-ci-flow: $(GAP_PLACED).odb gap-ci-checks gap-check-floorplan gap-check-floorplan-bad \
              gap-check-plan gap-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
gap-ci-checks: $(GAP_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(GAP_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(GAP_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(GAP_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
gap-check-ci-bad: $(GAP_PLACED).odb
	@mkdir -p $(GAP_LOGS)
	@if BUILD_DIR=$(GAP_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(GAP_FLOW)/stage.tcl > $(GAP_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(GAP_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.7, as they should"; \
	fi

# The placed netlist of 2.7 against its sources, as 1.0's equiv
gap-equiv: $(GAP_PLACED).odb
	$(GAP_RUN) 10_equiv_job $(EQUIV_JOB) --work $(GAP_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(GAP_PLACED).v --stages $(GAP_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(GAP_RTL)
	cd $$(realpath $(GAP_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(GAP_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(GAP_LOGS)/10_equiv.log

gap-early: $(GAP_PLACED).odb
	$(GAP_RUN) 10_early signoff run $(GAP_CONFIG) --early $(GAP_PLACED).def --out $(GAP_EARLY_OUT)
	@tail -n 1 $(GAP_LOGS)/10_early.log
