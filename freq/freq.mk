# ----------------------------------------------------------------------
# freq.mk
# Release 2.6: 2.5 with the frequency kept after a lost acquisition mended
# ----------------------------------------------------------------------
# The patch of freq/ is applied to a copy of the 2.5 sources, and the
# bench cases are written from the patched model. 2.3's synthesis script
# runs on the copy, then 2.4's layout stages, settings and ECO edits in
# 2.0's outline, as for 2.5. Every input of a 2.5 or earlier stage stays
# as it is.
FRQ_DESIGN  := $(DESIGN)_freq
FRQ_BUILD   := build/$(FRQ_DESIGN)
FRQ_SRC     := $(FRQ_BUILD)/src
FRQ_STAMPS  := $(FRQ_BUILD)/stamps
FRQ_LOGS    := $(FRQ_BUILD)/logs
FRQ_RUN     := scripts/run_stage.sh $(FRQ_LOGS)
FRQ_FLOW    := $(ERR_FLOW)
FRQ_COMMON  := $(ERR_COMMON)
FRQ_PATCHES := $(sort $(wildcard freq/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The patch carries the bench cases with the model. The patched generator
# writes them again into a folder of their own, where it checks every
# frame against its transmitter and fails on a frame lost inside the
# loops' bounds, and the copy must equal the cases that the patch carries.
FRQ_CASES_CHECK := $(FRQ_BUILD)/cases_check
.PHONY: freq-src
freq-src: $(FRQ_SRC)/tests/cases/smoke.hex

$(FRQ_STAMPS)/src.sha: $(ERR_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES) $(MBS_PATCHES) \
	    $(ERR_PATCHES) $(FRQ_PATCHES))

$(FRQ_SRC)/tests/cases/smoke.hex: $(FRQ_STAMPS)/src.sha
	rm -rf $(FRQ_SRC)
	mkdir -p $(FRQ_BUILD)
	cp -r $(ERR_SRC) $(FRQ_SRC)
	@for patch in $(FRQ_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(FRQ_SRC) < $$patch || exit 1; \
	done
	rm -rf $(FRQ_CASES_CHECK)
	python3 $(FRQ_SRC)/model/gen_cases.py --out $(FRQ_CASES_CHECK) > $(FRQ_BUILD)/cases.log
	diff -r -q $(FRQ_CASES_CHECK) $(FRQ_SRC)/tests/cases
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 2.3's script and 1.0's constraints; the ID tie cells stay cells
FRQ_SYNTH   := $(FRQ_BUILD)/synth
FRQ_NETLIST := $(FRQ_SYNTH)/$(DESIGN).v
FRQ_SYNC    := $(FRQ_SYNTH)/sync_first_stages.txt
FRQ_RTL      = $(sort $(wildcard $(FRQ_SRC)/rtl/*.v))

.PHONY: freq-synth
freq-synth: $(FRQ_NETLIST)

$(FRQ_STAMPS)/synth.sha: $(FRQ_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(FRQ_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(FRQ_NETLIST): $(FRQ_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(FRQ_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(FRQ_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(FRQ_SYNC)
$(FRQ_SYNC): $(FRQ_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# freq_stage: script, checkpoint, inputs; the stage scripts are 2.4's,
# which 2.5 ran, and so is the scripted ECO, which repairs setup with a
# margin on the routed database
FRQ_ECO_EDITS := $(ERR_ECO_EDITS)

define freq_stage
$(FRQ_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call mbs_script,$(1)) $(FRQ_COMMON))

$(FRQ_BUILD)/$(2).odb: $(FRQ_STAMPS)/$(2).sha
	BUILD_DIR=$(FRQ_BUILD) STAGE_SCRIPT=$(call mbs_script,$(1)) ECO_EDITS=$(FRQ_ECO_EDITS) \
	    $(FRQ_RUN) $(2) $(PNR) $(FRQ_FLOW)/stage.tcl
endef

$(eval $(call freq_stage,floorplan,2_1_floorplan,$(FRQ_NETLIST) $(FRQ_SYNC)))
$(eval $(call freq_stage,scan_swap,2_2_scan_swap,$(FRQ_BUILD)/2_1_floorplan.odb))
$(eval $(call freq_stage,pdn,2_3_pdn,$(FRQ_BUILD)/2_2_scan_swap.odb))
$(eval $(call freq_stage,islands,2_4_islands,$(FRQ_BUILD)/2_3_pdn.odb))
$(eval $(call freq_stage,place,3_1_place,$(FRQ_BUILD)/2_4_islands.odb))
$(eval $(call freq_stage,scan_stitch,3_2_scan_stitch,$(FRQ_BUILD)/3_1_place.odb $(FRQ_SYNC)))
$(eval $(call freq_stage,place_repair,3_3_place_repair,$(FRQ_BUILD)/3_2_scan_stitch.odb))
$(eval $(call freq_stage,cts,4_cts,$(FRQ_BUILD)/3_3_place_repair.odb))
$(eval $(call freq_stage,route_global,5_1_route_global,$(FRQ_BUILD)/4_cts.odb))
$(eval $(call freq_stage,route_detail,5_2_route_detail,$(FRQ_BUILD)/5_1_route_global.odb))
$(eval $(call freq_stage,finish,6_finish,$(FRQ_BUILD)/5_2_route_detail.odb))
$(eval $(call freq_stage,eco,7_eco,$(FRQ_BUILD)/6_finish.odb $(FRQ_ECO_EDITS)))

.PHONY: freq-floorplan freq-islands freq-place freq-cts freq-route-global freq-route freq-finish freq-eco
freq-floorplan:    $(FRQ_BUILD)/2_3_pdn.odb
freq-islands:      $(FRQ_BUILD)/2_4_islands.odb
freq-place:        $(FRQ_BUILD)/3_3_place_repair.odb
freq-cts:          $(FRQ_BUILD)/4_cts.odb
freq-route-global: $(FRQ_BUILD)/5_1_route_global.odb
freq-route:        $(FRQ_BUILD)/5_2_route_detail.odb
freq-finish:       $(FRQ_BUILD)/6_finish.odb
freq-eco:          $(FRQ_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef FRQ_SUBMAKE
$(FRQ_STAMPS)/7_eco_gds.sha: $(FRQ_BUILD)/7_eco.odb FORCE
	$(call stamp,$(FRQ_BUILD)/7_eco.def scripts/def2gds.py)

$(FRQ_BUILD)/7_eco.gds: $(FRQ_STAMPS)/7_eco_gds.sha
	$(FRQ_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(FRQ_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.6's grid, which is 2.0's
FRQ_SOURCES := signoff/$(FRQ_DESIGN)_sources.toml

$(FRQ_BUILD)/ir_sources.toml: $(FRQ_BUILD)/6_finish.odb flow/ir_sources.tcl $(FRQ_COMMON)
	BUILD_DIR=$(FRQ_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(FRQ_RUN) 8_ir_sources $(PNR) $(FRQ_FLOW)/stage.tcl

$(FRQ_SOURCES): $(FRQ_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(FRQ_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.6, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# 2.3's check with 2.4's settings, whose islands, scan flops and ID tie
# cells 2.6 keeps
FRQ_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(FRQ_FLOW)/settings.tcl \
                  --chains $(FRQ_BUILD)/scan_chains.txt

.PHONY: freq-check-plan freq-check-plan-bad
freq-check-plan: $(FRQ_BUILD)/3_3_place_repair.odb
	@mkdir -p $(FRQ_BUILD)/reports
	$(FRQ_SPARE_CHECK) $(FRQ_BUILD)/3_3_place_repair.def --json $(FRQ_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
FRQ_NO_ISLAND_DEF := $(FRQ_BUILD)/faults/island_removed.def
FRQ_BAD_ISLAND    := $(SPR_BAD_ISLAND)

freq-check-plan-bad: $(FRQ_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(FRQ_NO_ISLAND_DEF)) $(FRQ_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(FRQ_BUILD)/3_3_place_repair.def $(FRQ_NO_ISLAND_DEF) \
	    --prefix $(FRQ_BAD_ISLAND)
	@$(FRQ_SPARE_CHECK) $(FRQ_NO_ISLAND_DEF) > $(FRQ_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(FRQ_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(FRQ_BAD_ISLAND:_=)' $(FRQ_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check of 2.6, as it should"; \
	else \
	    tail -n 3 $(FRQ_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Inputs of 2.5
# ----------------------------------------------------------------------
# Every file that a 2.5 stage reads stays as it was at 2.5's release
# commit: 2.4's inputs, the errata patch, 2.5's make include of its
# stages, design description, outline of 2.4, sign-off configuration,
# feed points, frozen table and views. 2.5's checks and benches
# (errata/signoff.mk, errata/bench.mk and what they run) are no stage's
# input and are left out.
INPUTS_2_5        := $(sort $(INPUTS_2_4) $(ERR_PATCHES) errata/errata.mk errata/design.json \
                       $(ERR_OUTLINE_2_4) $(INPUTS_2_4_LIST) $(ERR_CONFIG) $(ERR_SOURCES) \
                       signoff/$(ERR_DESIGN)_frozen.toml $(wildcard errata/views/*))
INPUTS_2_5_LIST   := freq/inputs_2.5.sha256
INPUTS_2_5_COMMIT := 8286471
INPUTS_2_5_BAD    := $(FRQ_BUILD)/inputs_2.5_bad

.PHONY: check-inputs-2.5 check-inputs-2.5-bad inputs-2.5-list
check-inputs-2.5:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_5_LIST) --release 2.5 $(INPUTS_2_5)

# Written from 2.5's release commit, not from the work tree
inputs-2.5-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_5_LIST) --release 2.5 --write $(INPUTS_2_5_COMMIT) $(INPUTS_2_5)

# A copy of the inputs with one line added to 2.5's patch; this target
# passes only if the check fails on it
FRQ_BAD_INPUT := $(firstword $(ERR_PATCHES))

check-inputs-2.5-bad:
	@rm -rf $(INPUTS_2_5_BAD) && mkdir -p $(INPUTS_2_5_BAD)
	@cp --parents $(INPUTS_2_5) $(INPUTS_2_5_BAD)/
	@echo "# changed" >> $(INPUTS_2_5_BAD)/$(FRQ_BAD_INPUT)
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_5_LIST) --release 2.5 --root $(INPUTS_2_5_BAD) $(INPUTS_2_5) \
	    > $(INPUTS_2_5_BAD).txt; status=$$?; cat $(INPUTS_2_5_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(FRQ_BAD_INPUT): differs' $(INPUTS_2_5_BAD).txt; then \
	    echo "changed 2.5 patch failed the check, as it should"; \
	else \
	    echo "changed 2.5 patch was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.5
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.5's final layout, which 2.6
# repeats exactly; written from 2.5's build and committed
FRQ_OUTLINE_2_5 := freq/outline_2.5.json

.PHONY: freq-outline-2.5
freq-outline-2.5: $(ERR_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(FRQ_OUTLINE_2_5) $(ERR_FINAL).def --settings $(ERR_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_5_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
FRQ_PLACED    := $(FRQ_BUILD)/3_3_place_repair
FRQ_EQUIV_DIR := $(FRQ_BUILD)/equiv
FRQ_EARLY_OUT := build/signoff-early-freq

.PHONY: freq-ci-flow freq-ci-checks freq-check-ci-bad freq-equiv freq-early

freq-ci-flow: $(FRQ_PLACED).odb freq-ci-checks freq-check-floorplan freq-check-floorplan-bad \
              freq-check-plan freq-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
freq-ci-checks: $(FRQ_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(FRQ_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(FRQ_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(FRQ_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
freq-check-ci-bad: $(FRQ_PLACED).odb
	@mkdir -p $(FRQ_LOGS)
	@if BUILD_DIR=$(FRQ_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(FRQ_FLOW)/stage.tcl > $(FRQ_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(FRQ_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.6, as they should"; \
	fi

# The placed netlist of 2.6 against its sources, as 1.0's equiv
freq-equiv: $(FRQ_PLACED).odb
	$(FRQ_RUN) 10_equiv_job $(EQUIV_JOB) --work $(FRQ_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(FRQ_PLACED).v --stages $(FRQ_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(FRQ_RTL)
	cd $$(realpath $(FRQ_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(FRQ_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(FRQ_LOGS)/10_equiv.log

freq-early: $(FRQ_PLACED).odb
	$(FRQ_RUN) 10_early signoff run $(FRQ_CONFIG) --early $(FRQ_PLACED).def --out $(FRQ_EARLY_OUT)
	@tail -n 1 $(FRQ_LOGS)/10_early.log
