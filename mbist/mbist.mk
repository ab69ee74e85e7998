# ----------------------------------------------------------------------
# mbist.mk
# Release 2.4: 2.3 with self-test of the SRAMs
# ----------------------------------------------------------------------
# The patches of mbist/ are applied to a copy of the 2.3 sources. 2.3's
# synthesis script runs on the copy, then the layout stages of 2.3, the
# island stage included, run in 2.0's outline with the settings of
# mbist/flow/settings.tcl read after 2.1's and 2.3's; a stage script of
# mbist/flow stands in for 2.3's. Every input of a 2.3 or earlier stage
# stays as it is.
MBS_DESIGN  := $(DESIGN)_mbist
MBS_BUILD   := build/$(MBS_DESIGN)
MBS_SRC     := $(MBS_BUILD)/src
MBS_STAMPS  := $(MBS_BUILD)/stamps
MBS_LOGS    := $(MBS_BUILD)/logs
MBS_RUN     := scripts/run_stage.sh $(MBS_LOGS)
MBS_FLOW    := mbist/flow
MBS_COMMON  := $(SPR_COMMON) $(MBS_FLOW)/settings.tcl $(MBS_FLOW)/stage.tcl
MBS_PATCHES := $(sort $(wildcard mbist/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The patch carries the bench cases with the model, so none are written
# here. A patch file may be empty while the RTL is under way, and patch
# refuses an empty input on some versions, so an empty one is passed over.
.PHONY: mbist-src
mbist-src: $(MBS_SRC)/tests/cases/smoke.hex

$(MBS_STAMPS)/src.sha: $(SPR_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES) $(MBS_PATCHES))

$(MBS_SRC)/tests/cases/smoke.hex: $(MBS_STAMPS)/src.sha
	rm -rf $(MBS_SRC)
	mkdir -p $(MBS_BUILD)
	cp -r $(SPR_SRC) $(MBS_SRC)
	@for patch in $(MBS_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "$$patch is empty, passed over"; continue; fi; \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(MBS_SRC) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 2.3's script and 1.0's constraints; the ID tie cells stay cells
MBS_SYNTH   := $(MBS_BUILD)/synth
MBS_NETLIST := $(MBS_SYNTH)/$(DESIGN).v
MBS_SYNC    := $(MBS_SYNTH)/sync_first_stages.txt
MBS_RTL      = $(sort $(wildcard $(MBS_SRC)/rtl/*.v))

.PHONY: mbist-synth
mbist-synth: $(MBS_NETLIST)

$(MBS_STAMPS)/synth.sha: $(MBS_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(MBS_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(MBS_NETLIST): $(MBS_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(MBS_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(MBS_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(MBS_SYNC)
$(MBS_SYNC): $(MBS_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# mbist_stage: script, checkpoint, inputs; the stage script is taken from
# mbist/flow, else spares/flow, else gated/flow, else flow/
# 2.4's scripted ECO repairs setup with a margin on the routed database
MBS_ECO_EDITS := mbist/flow/eco_edits.tcl

mbs_script = $(firstword $(wildcard $(MBS_FLOW)/$(1).tcl $(SPR_FLOW)/$(1).tcl $(GTD_FLOW)/$(1).tcl) flow/$(1).tcl)

define mbist_stage
$(MBS_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call mbs_script,$(1)) $(MBS_COMMON))

$(MBS_BUILD)/$(2).odb: $(MBS_STAMPS)/$(2).sha
	BUILD_DIR=$(MBS_BUILD) STAGE_SCRIPT=$(call mbs_script,$(1)) ECO_EDITS=$(MBS_ECO_EDITS) \
	    $(MBS_RUN) $(2) $(PNR) $(MBS_FLOW)/stage.tcl
endef

$(eval $(call mbist_stage,floorplan,2_1_floorplan,$(MBS_NETLIST) $(MBS_SYNC)))
$(eval $(call mbist_stage,scan_swap,2_2_scan_swap,$(MBS_BUILD)/2_1_floorplan.odb))
$(eval $(call mbist_stage,pdn,2_3_pdn,$(MBS_BUILD)/2_2_scan_swap.odb))
$(eval $(call mbist_stage,islands,2_4_islands,$(MBS_BUILD)/2_3_pdn.odb))
$(eval $(call mbist_stage,place,3_1_place,$(MBS_BUILD)/2_4_islands.odb))
$(eval $(call mbist_stage,scan_stitch,3_2_scan_stitch,$(MBS_BUILD)/3_1_place.odb $(MBS_SYNC)))
$(eval $(call mbist_stage,place_repair,3_3_place_repair,$(MBS_BUILD)/3_2_scan_stitch.odb))
$(eval $(call mbist_stage,cts,4_cts,$(MBS_BUILD)/3_3_place_repair.odb))
$(eval $(call mbist_stage,route_global,5_1_route_global,$(MBS_BUILD)/4_cts.odb))
$(eval $(call mbist_stage,route_detail,5_2_route_detail,$(MBS_BUILD)/5_1_route_global.odb))
$(eval $(call mbist_stage,finish,6_finish,$(MBS_BUILD)/5_2_route_detail.odb))
$(eval $(call mbist_stage,eco,7_eco,$(MBS_BUILD)/6_finish.odb $(MBS_ECO_EDITS)))

.PHONY: mbist-floorplan mbist-islands mbist-place mbist-cts mbist-route-global mbist-route \
        mbist-finish mbist-eco
mbist-floorplan:    $(MBS_BUILD)/2_3_pdn.odb
mbist-islands:      $(MBS_BUILD)/2_4_islands.odb
mbist-place:        $(MBS_BUILD)/3_3_place_repair.odb
mbist-cts:          $(MBS_BUILD)/4_cts.odb
mbist-route-global: $(MBS_BUILD)/5_1_route_global.odb
mbist-route:        $(MBS_BUILD)/5_2_route_detail.odb
mbist-finish:       $(MBS_BUILD)/6_finish.odb
mbist-eco:          $(MBS_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef MBS_SUBMAKE
$(MBS_STAMPS)/7_eco_gds.sha: $(MBS_BUILD)/7_eco.odb FORCE
	$(call stamp,$(MBS_BUILD)/7_eco.def scripts/def2gds.py)

$(MBS_BUILD)/7_eco.gds: $(MBS_STAMPS)/7_eco_gds.sha
	$(MBS_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(MBS_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.4's grid, which is 2.0's
MBS_SOURCES := signoff/$(MBS_DESIGN)_sources.toml

$(MBS_BUILD)/ir_sources.toml: $(MBS_BUILD)/6_finish.odb flow/ir_sources.tcl $(MBS_COMMON)
	BUILD_DIR=$(MBS_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(MBS_RUN) 8_ir_sources $(PNR) $(MBS_FLOW)/stage.tcl

$(MBS_SOURCES): $(MBS_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(MBS_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.4, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# 2.3's check with 2.4's settings, whose islands, scan flops and ID tie
# cells are 2.3's
MBS_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(MBS_FLOW)/settings.tcl \
                  --chains $(MBS_BUILD)/scan_chains.txt

.PHONY: mbist-check-plan mbist-check-plan-bad
mbist-check-plan: $(MBS_BUILD)/3_3_place_repair.odb
	@mkdir -p $(MBS_BUILD)/reports
	$(MBS_SPARE_CHECK) $(MBS_BUILD)/3_3_place_repair.def --json $(MBS_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
MBS_NO_ISLAND_DEF := $(MBS_BUILD)/faults/island_removed.def
MBS_BAD_ISLAND    := $(SPR_BAD_ISLAND)

mbist-check-plan-bad: $(MBS_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(MBS_NO_ISLAND_DEF)) $(MBS_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(MBS_BUILD)/3_3_place_repair.def $(MBS_NO_ISLAND_DEF) \
	    --prefix $(MBS_BAD_ISLAND)
	@$(MBS_SPARE_CHECK) $(MBS_NO_ISLAND_DEF) > $(MBS_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(MBS_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(MBS_BAD_ISLAND:_=)' $(MBS_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check of 2.4, as it should"; \
	else \
	    tail -n 3 $(MBS_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Inputs of 2.3
# ----------------------------------------------------------------------
# Every file that a 2.3 stage reads stays as it was at 2.3's release
# commit: 2.2's inputs, the ID patch, 2.3's synthesis script, stage
# scripts, settings, view script, spare-plan scripts, make include,
# design description, outline of 2.2, sign-off configuration, feed
# points, frozen table and views. 2.3's make include of checks gained the
# islands picture after the release commit and is left out, and its proof
# targets are not stage inputs.
INPUTS_2_3        := $(sort $(INPUTS_2_2) $(SPR_PATCHES) $(SYNTH_SCRIPT_SPARES) \
                       $(wildcard $(SPR_FLOW)/*.tcl spares/scripts/*.py) spares/spares.mk spares/design.json \
                       $(SPR_OUTLINE_2_2) $(INPUTS_2_2_LIST) $(SPR_CONFIG) $(SPR_SOURCES) \
                       signoff/$(SPR_DESIGN)_frozen.toml $(wildcard spares/views/*))
INPUTS_2_3_LIST   := mbist/inputs_2.3.sha256
INPUTS_2_3_COMMIT := 7b0fa35
INPUTS_2_3_BAD    := $(MBS_BUILD)/inputs_2.3_bad

.PHONY: check-inputs-2.3 check-inputs-2.3-bad inputs-2.3-list
check-inputs-2.3:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_3_LIST) --release 2.3 $(INPUTS_2_3)

# Written from 2.3's release commit, not from the work tree
inputs-2.3-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_3_LIST) --release 2.3 --write $(INPUTS_2_3_COMMIT) $(INPUTS_2_3)

# A copy of the inputs with one line added to 2.3's layout settings; this
# target passes only if the check fails on it
check-inputs-2.3-bad:
	@rm -rf $(INPUTS_2_3_BAD) && mkdir -p $(INPUTS_2_3_BAD)
	@cp --parents $(INPUTS_2_3) $(INPUTS_2_3_BAD)/
	@echo "set spare_columns 9" >> $(INPUTS_2_3_BAD)/$(SPR_FLOW)/settings.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_3_LIST) --release 2.3 --root $(INPUTS_2_3_BAD) $(INPUTS_2_3) \
	    > $(INPUTS_2_3_BAD).txt; status=$$?; cat $(INPUTS_2_3_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(SPR_FLOW)/settings.tcl: differs' $(INPUTS_2_3_BAD).txt; then \
	    echo "changed 2.3 settings failed the check, as they should"; \
	else \
	    echo "changed 2.3 settings were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.3
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.3's final layout, which 2.4
# repeats exactly; written from 2.3's build and committed
MBS_OUTLINE_2_3 := mbist/outline_2.3.json

.PHONY: mbist-outline-2.3
mbist-outline-2.3: $(SPR_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(MBS_OUTLINE_2_3) $(SPR_FINAL).def --settings $(SPR_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_3_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
MBS_PLACED    := $(MBS_BUILD)/3_3_place_repair
MBS_EQUIV_DIR := $(MBS_BUILD)/equiv
MBS_EARLY_OUT := build/signoff-early-mbist

.PHONY: mbist-ci-flow mbist-ci-checks mbist-check-ci-bad mbist-equiv mbist-early

mbist-ci-flow: $(MBS_PLACED).odb mbist-ci-checks mbist-check-floorplan mbist-check-floorplan-bad \
               mbist-check-plan mbist-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
mbist-ci-checks: $(MBS_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(MBS_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(MBS_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(MBS_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
mbist-check-ci-bad: $(MBS_PLACED).odb
	@mkdir -p $(MBS_LOGS)
	@if BUILD_DIR=$(MBS_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(MBS_FLOW)/stage.tcl > $(MBS_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(MBS_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.4, as they should"; \
	fi

# The placed netlist of 2.4 against its sources, as 1.0's equiv
mbist-equiv: $(MBS_PLACED).odb
	$(MBS_RUN) 10_equiv_job $(EQUIV_JOB) --work $(MBS_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(MBS_PLACED).v --stages $(MBS_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(MBS_RTL)
	cd $$(realpath $(MBS_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(MBS_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(MBS_LOGS)/10_equiv.log

mbist-early: $(MBS_PLACED).odb
	$(MBS_RUN) 10_early signoff run $(MBS_CONFIG) --early $(MBS_PLACED).def --out $(MBS_EARLY_OUT)
	@tail -n 1 $(MBS_LOGS)/10_early.log
