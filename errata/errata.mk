# ----------------------------------------------------------------------
# errata.mk
# Release 2.5: 2.4 with its errata mended
# ----------------------------------------------------------------------
# The patch of errata/ is applied to a copy of the 2.4 sources, and the
# bench cases are written from the patched model. 2.3's synthesis script
# runs on the copy, then 2.4's layout stages, settings and ECO edits in
# 2.0's outline. Every input of a 2.4 or earlier stage stays as it is.
ERR_DESIGN  := $(DESIGN)_errata
ERR_BUILD   := build/$(ERR_DESIGN)
ERR_SRC     := $(ERR_BUILD)/src
ERR_STAMPS  := $(ERR_BUILD)/stamps
ERR_LOGS    := $(ERR_BUILD)/logs
ERR_RUN     := scripts/run_stage.sh $(ERR_LOGS)
ERR_FLOW    := $(MBS_FLOW)
ERR_COMMON  := $(MBS_COMMON)
ERR_PATCHES := $(sort $(wildcard errata/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The patch carries the bench cases with the model. The patched generator
# writes them again into a folder of their own, where it checks every
# frame against its transmitter and fails on a frame lost inside the
# loops' bounds, and the copy must equal the cases that the patch carries.
ERR_CASES_CHECK := $(ERR_BUILD)/cases_check
.PHONY: errata-src
errata-src: $(ERR_SRC)/tests/cases/smoke.hex

$(ERR_STAMPS)/src.sha: $(MBS_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES) $(MBS_PATCHES) $(ERR_PATCHES))

$(ERR_SRC)/tests/cases/smoke.hex: $(ERR_STAMPS)/src.sha
	rm -rf $(ERR_SRC)
	mkdir -p $(ERR_BUILD)
	cp -r $(MBS_SRC) $(ERR_SRC)
	@for patch in $(ERR_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ERR_SRC) < $$patch || exit 1; \
	done
	rm -rf $(ERR_CASES_CHECK)
	python3 $(ERR_SRC)/model/gen_cases.py --out $(ERR_CASES_CHECK) > $(ERR_BUILD)/cases.log
	diff -r -q $(ERR_CASES_CHECK) $(ERR_SRC)/tests/cases
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 2.3's script and 1.0's constraints; the ID tie cells stay cells
ERR_SYNTH   := $(ERR_BUILD)/synth
ERR_NETLIST := $(ERR_SYNTH)/$(DESIGN).v
ERR_SYNC    := $(ERR_SYNTH)/sync_first_stages.txt
ERR_RTL      = $(sort $(wildcard $(ERR_SRC)/rtl/*.v))

.PHONY: errata-synth
errata-synth: $(ERR_NETLIST)

$(ERR_STAMPS)/synth.sha: $(ERR_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ERR_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(ERR_NETLIST): $(ERR_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ERR_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(ERR_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(ERR_SYNC)
$(ERR_SYNC): $(ERR_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# errata_stage: script, checkpoint, inputs; the stage scripts are 2.4's,
# and so is the scripted ECO, which repairs setup with a margin on the
# routed database
ERR_ECO_EDITS := $(MBS_ECO_EDITS)

define errata_stage
$(ERR_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call mbs_script,$(1)) $(ERR_COMMON))

$(ERR_BUILD)/$(2).odb: $(ERR_STAMPS)/$(2).sha
	BUILD_DIR=$(ERR_BUILD) STAGE_SCRIPT=$(call mbs_script,$(1)) ECO_EDITS=$(ERR_ECO_EDITS) \
	    $(ERR_RUN) $(2) $(PNR) $(ERR_FLOW)/stage.tcl
endef

$(eval $(call errata_stage,floorplan,2_1_floorplan,$(ERR_NETLIST) $(ERR_SYNC)))
$(eval $(call errata_stage,scan_swap,2_2_scan_swap,$(ERR_BUILD)/2_1_floorplan.odb))
$(eval $(call errata_stage,pdn,2_3_pdn,$(ERR_BUILD)/2_2_scan_swap.odb))
$(eval $(call errata_stage,islands,2_4_islands,$(ERR_BUILD)/2_3_pdn.odb))
$(eval $(call errata_stage,place,3_1_place,$(ERR_BUILD)/2_4_islands.odb))
$(eval $(call errata_stage,scan_stitch,3_2_scan_stitch,$(ERR_BUILD)/3_1_place.odb $(ERR_SYNC)))
$(eval $(call errata_stage,place_repair,3_3_place_repair,$(ERR_BUILD)/3_2_scan_stitch.odb))
$(eval $(call errata_stage,cts,4_cts,$(ERR_BUILD)/3_3_place_repair.odb))
$(eval $(call errata_stage,route_global,5_1_route_global,$(ERR_BUILD)/4_cts.odb))
$(eval $(call errata_stage,route_detail,5_2_route_detail,$(ERR_BUILD)/5_1_route_global.odb))
$(eval $(call errata_stage,finish,6_finish,$(ERR_BUILD)/5_2_route_detail.odb))
$(eval $(call errata_stage,eco,7_eco,$(ERR_BUILD)/6_finish.odb $(ERR_ECO_EDITS)))

.PHONY: errata-floorplan errata-islands errata-place errata-cts errata-route-global errata-route \
        errata-finish errata-eco
errata-floorplan:    $(ERR_BUILD)/2_3_pdn.odb
errata-islands:      $(ERR_BUILD)/2_4_islands.odb
errata-place:        $(ERR_BUILD)/3_3_place_repair.odb
errata-cts:          $(ERR_BUILD)/4_cts.odb
errata-route-global: $(ERR_BUILD)/5_1_route_global.odb
errata-route:        $(ERR_BUILD)/5_2_route_detail.odb
errata-finish:       $(ERR_BUILD)/6_finish.odb
errata-eco:          $(ERR_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef ERR_SUBMAKE
$(ERR_STAMPS)/7_eco_gds.sha: $(ERR_BUILD)/7_eco.odb FORCE
	$(call stamp,$(ERR_BUILD)/7_eco.def scripts/def2gds.py)

$(ERR_BUILD)/7_eco.gds: $(ERR_STAMPS)/7_eco_gds.sha
	$(ERR_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(ERR_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.5's grid, which is 2.0's
ERR_SOURCES := signoff/$(ERR_DESIGN)_sources.toml

$(ERR_BUILD)/ir_sources.toml: $(ERR_BUILD)/6_finish.odb flow/ir_sources.tcl $(ERR_COMMON)
	BUILD_DIR=$(ERR_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(ERR_RUN) 8_ir_sources $(PNR) $(ERR_FLOW)/stage.tcl

$(ERR_SOURCES): $(ERR_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(ERR_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.5, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# 2.3's check with 2.4's settings, whose islands, scan flops and ID tie
# cells 2.5 keeps
ERR_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(ERR_FLOW)/settings.tcl \
                  --chains $(ERR_BUILD)/scan_chains.txt

.PHONY: errata-check-plan errata-check-plan-bad
errata-check-plan: $(ERR_BUILD)/3_3_place_repair.odb
	@mkdir -p $(ERR_BUILD)/reports
	$(ERR_SPARE_CHECK) $(ERR_BUILD)/3_3_place_repair.def --json $(ERR_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
ERR_NO_ISLAND_DEF := $(ERR_BUILD)/faults/island_removed.def
ERR_BAD_ISLAND    := $(SPR_BAD_ISLAND)

errata-check-plan-bad: $(ERR_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(ERR_NO_ISLAND_DEF)) $(ERR_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(ERR_BUILD)/3_3_place_repair.def $(ERR_NO_ISLAND_DEF) \
	    --prefix $(ERR_BAD_ISLAND)
	@$(ERR_SPARE_CHECK) $(ERR_NO_ISLAND_DEF) > $(ERR_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(ERR_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(ERR_BAD_ISLAND:_=)' $(ERR_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check of 2.5, as it should"; \
	else \
	    tail -n 3 $(ERR_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Inputs of 2.4
# ----------------------------------------------------------------------
# Every file that a 2.4 stage reads stays as it was at 2.4's release
# commit: 2.3's inputs, the self-test patch, 2.4's stage scripts,
# settings, ECO edits, benches and make includes, design description,
# outline of 2.3, sign-off configuration, feed points, frozen table and
# views.
INPUTS_2_4        := $(sort $(INPUTS_2_3) $(MBS_PATCHES) $(wildcard $(MBS_FLOW)/*.tcl mbist/tb/*) \
                       mbist/mbist.mk mbist/signoff.mk mbist/bench.mk mbist/design.json \
                       $(MBS_OUTLINE_2_3) $(INPUTS_2_3_LIST) $(MBS_CONFIG) $(MBS_SOURCES) \
                       signoff/$(MBS_DESIGN)_frozen.toml $(wildcard mbist/views/*))
INPUTS_2_4_LIST   := errata/inputs_2.4.sha256
INPUTS_2_4_COMMIT := bc95cba
INPUTS_2_4_BAD    := $(ERR_BUILD)/inputs_2.4_bad

.PHONY: check-inputs-2.4 check-inputs-2.4-bad inputs-2.4-list
check-inputs-2.4:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_4_LIST) --release 2.4 $(INPUTS_2_4)

# Written from 2.4's release commit, not from the work tree
inputs-2.4-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_4_LIST) --release 2.4 --write $(INPUTS_2_4_COMMIT) $(INPUTS_2_4)

# A copy of the inputs with one line added to 2.4's layout settings; this
# target passes only if the check fails on it
check-inputs-2.4-bad:
	@rm -rf $(INPUTS_2_4_BAD) && mkdir -p $(INPUTS_2_4_BAD)
	@cp --parents $(INPUTS_2_4) $(INPUTS_2_4_BAD)/
	@echo "set eco_setup_margin 0.5" >> $(INPUTS_2_4_BAD)/$(MBS_FLOW)/settings.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_4_LIST) --release 2.4 --root $(INPUTS_2_4_BAD) $(INPUTS_2_4) \
	    > $(INPUTS_2_4_BAD).txt; status=$$?; cat $(INPUTS_2_4_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(MBS_FLOW)/settings.tcl: differs' $(INPUTS_2_4_BAD).txt; then \
	    echo "changed 2.4 settings failed the check, as they should"; \
	else \
	    echo "changed 2.4 settings were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.4
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.4's final layout, which 2.5
# repeats exactly; written from 2.4's build and committed
ERR_OUTLINE_2_4 := errata/outline_2.4.json

.PHONY: errata-outline-2.4
errata-outline-2.4: $(MBS_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(ERR_OUTLINE_2_4) $(MBS_FINAL).def --settings $(MBS_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_4_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
ERR_PLACED    := $(ERR_BUILD)/3_3_place_repair
ERR_EQUIV_DIR := $(ERR_BUILD)/equiv
ERR_EARLY_OUT := build/signoff-early-errata

.PHONY: errata-ci-flow errata-ci-checks errata-check-ci-bad errata-equiv errata-early

errata-ci-flow: $(ERR_PLACED).odb errata-ci-checks errata-check-floorplan errata-check-floorplan-bad \
               errata-check-plan errata-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
errata-ci-checks: $(ERR_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(ERR_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(ERR_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(ERR_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
errata-check-ci-bad: $(ERR_PLACED).odb
	@mkdir -p $(ERR_LOGS)
	@if BUILD_DIR=$(ERR_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(ERR_FLOW)/stage.tcl > $(ERR_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(ERR_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.5, as they should"; \
	fi

# The placed netlist of 2.5 against its sources, as 1.0's equiv
errata-equiv: $(ERR_PLACED).odb
	$(ERR_RUN) 10_equiv_job $(EQUIV_JOB) --work $(ERR_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(ERR_PLACED).v --stages $(ERR_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(ERR_RTL)
	cd $$(realpath $(ERR_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(ERR_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(ERR_LOGS)/10_equiv.log

errata-early: $(ERR_PLACED).odb
	$(ERR_RUN) 10_early signoff run $(ERR_CONFIG) --early $(ERR_PLACED).def --out $(ERR_EARLY_OUT)
	@tail -n 1 $(ERR_LOGS)/10_early.log
