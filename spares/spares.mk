# ----------------------------------------------------------------------
# spares.mk
# Release 2.3: 2.2's function on a base with spare cells
# ----------------------------------------------------------------------
# The patches of spares/ are applied to a copy of the 2.2 sources. A fresh
# synthesis keeps the ID tie cells, then every layout stage of 2.1 runs in
# 2.0's outline with the settings of spares/flow/settings.tcl read after
# 2.1's, and with the island stage of spares/flow ahead of global
# placement. Every input of a 1.0, 2.0, 2.1 or 2.2 stage stays as it is.
SPR_DESIGN  := $(DESIGN)_spares
SPR_BUILD   := build/$(SPR_DESIGN)
SPR_SRC     := $(SPR_BUILD)/src
SPR_STAMPS  := $(SPR_BUILD)/stamps
SPR_LOGS    := $(SPR_BUILD)/logs
SPR_RUN     := scripts/run_stage.sh $(SPR_LOGS)
SPR_FLOW    := spares/flow
SPR_COMMON  := $(GTD_COMMON) $(SPR_FLOW)/settings.tcl $(SPR_FLOW)/stage.tcl
SPR_PATCHES := $(sort $(wildcard spares/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# The function and ID are 2.2's, so 2.2's bench cases stand
.PHONY: spares-src
spares-src: $(SPR_SRC)/tests/cases/smoke.hex

$(SPR_STAMPS)/src.sha: $(GEC_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES) $(SPR_PATCHES))

$(SPR_SRC)/tests/cases/smoke.hex: $(SPR_STAMPS)/src.sha
	rm -rf $(SPR_SRC)
	mkdir -p $(SPR_BUILD)
	cp -r $(GEC_SRC) $(SPR_SRC)
	@for patch in $(SPR_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(SPR_SRC) < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
# 1.0's script and constraints, with the ID tie cells kept
SPR_SYNTH   := $(SPR_BUILD)/synth
SPR_NETLIST := $(SPR_SYNTH)/$(DESIGN).v
SPR_SYNC    := $(SPR_SYNTH)/sync_first_stages.txt
SPR_RTL      = $(sort $(wildcard $(SPR_SRC)/rtl/*.v))

.PHONY: spares-synth
spares-synth: $(SPR_NETLIST)

$(SPR_STAMPS)/synth.sha: $(SPR_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(SPR_RTL) $(SYNTH_SCRIPT) $(SYNTH_SCRIPT_SPARES) $(SDC) scripts/netlist_modules.py)

$(SPR_NETLIST): $(SPR_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(SPR_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(SPR_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT_SPARES)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(SPR_SYNC)
$(SPR_SYNC): $(SPR_NETLIST)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# spares_stage: script, checkpoint, inputs; a script of spares/flow, else
# of gated/flow, stands in for the flow's where the release differs
spr_script = $(firstword $(wildcard $(SPR_FLOW)/$(1).tcl $(GTD_FLOW)/$(1).tcl) flow/$(1).tcl)

define spares_stage
$(SPR_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(call spr_script,$(1)) $(SPR_COMMON))

$(SPR_BUILD)/$(2).odb: $(SPR_STAMPS)/$(2).sha
	BUILD_DIR=$(SPR_BUILD) STAGE_SCRIPT=$(call spr_script,$(1)) ECO_EDITS=$(ECO_EDITS) \
	    $(SPR_RUN) $(2) $(PNR) $(SPR_FLOW)/stage.tcl
endef

$(eval $(call spares_stage,floorplan,2_1_floorplan,$(SPR_NETLIST) $(SPR_SYNC)))
$(eval $(call spares_stage,scan_swap,2_2_scan_swap,$(SPR_BUILD)/2_1_floorplan.odb))
$(eval $(call spares_stage,pdn,2_3_pdn,$(SPR_BUILD)/2_2_scan_swap.odb))
$(eval $(call spares_stage,islands,2_4_islands,$(SPR_BUILD)/2_3_pdn.odb))
$(eval $(call spares_stage,place,3_1_place,$(SPR_BUILD)/2_4_islands.odb))
$(eval $(call spares_stage,scan_stitch,3_2_scan_stitch,$(SPR_BUILD)/3_1_place.odb $(SPR_SYNC)))
$(eval $(call spares_stage,place_repair,3_3_place_repair,$(SPR_BUILD)/3_2_scan_stitch.odb))
$(eval $(call spares_stage,cts,4_cts,$(SPR_BUILD)/3_3_place_repair.odb))
$(eval $(call spares_stage,route_global,5_1_route_global,$(SPR_BUILD)/4_cts.odb))
$(eval $(call spares_stage,route_detail,5_2_route_detail,$(SPR_BUILD)/5_1_route_global.odb))
$(eval $(call spares_stage,finish,6_finish,$(SPR_BUILD)/5_2_route_detail.odb))
$(eval $(call spares_stage,eco,7_eco,$(SPR_BUILD)/6_finish.odb $(ECO_EDITS)))

.PHONY: spares-floorplan spares-islands spares-place spares-cts spares-route-global spares-route \
        spares-finish spares-eco
spares-floorplan:    $(SPR_BUILD)/2_3_pdn.odb
spares-islands:      $(SPR_BUILD)/2_4_islands.odb
spares-place:        $(SPR_BUILD)/3_3_place_repair.odb
spares-cts:          $(SPR_BUILD)/4_cts.odb
spares-route-global: $(SPR_BUILD)/5_1_route_global.odb
spares-route:        $(SPR_BUILD)/5_2_route_detail.odb
spares-finish:       $(SPR_BUILD)/6_finish.odb
spares-eco:          $(SPR_BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# In the sub-make of the views, 1.1's rule streams the same file
ifndef SPR_SUBMAKE
$(SPR_STAMPS)/7_eco_gds.sha: $(SPR_BUILD)/7_eco.odb FORCE
	$(call stamp,$(SPR_BUILD)/7_eco.def scripts/def2gds.py)

$(SPR_BUILD)/7_eco.gds: $(SPR_STAMPS)/7_eco_gds.sha
	$(SPR_RUN) 7_eco_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(SPR_BUILD)/7_eco.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------
# The chip's TopMetal2 straps over 2.3's grid, which is 2.0's
SPR_SOURCES := signoff/$(SPR_DESIGN)_sources.toml

$(SPR_BUILD)/ir_sources.toml: $(SPR_BUILD)/6_finish.odb flow/ir_sources.tcl $(SPR_COMMON)
	BUILD_DIR=$(SPR_BUILD) STAGE_SCRIPT=flow/ir_sources.tcl $(SPR_RUN) 8_ir_sources $(PNR) $(SPR_FLOW)/stage.tcl

$(SPR_SOURCES): $(SPR_BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(SPR_DESIGN)_sources.toml"; \
	  echo "# Supply feed points of release 2.3, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

# ----------------------------------------------------------------------
# Spare plan
# ----------------------------------------------------------------------
# Every island whole, on its grid point, with its inputs tied, outputs
# open and no spare on a chain; every register within reach of an island;
# every other scan flop on a chain; the ID tie cells kept
SPR_SPARE_CHECK = python3 spares/scripts/check_spares.py --lef $(LEFS) --settings $(SPR_FLOW)/settings.tcl \
                  --chains $(SPR_BUILD)/scan_chains.txt

.PHONY: spares-check-plan spares-check-plan-bad spares-reach
spares-check-plan: $(SPR_BUILD)/3_3_place_repair.odb
	@mkdir -p $(SPR_BUILD)/reports
	$(SPR_SPARE_CHECK) $(SPR_BUILD)/3_3_place_repair.def --json $(SPR_BUILD)/reports/spare_plan.json

# A copy of the placed layout with the cells of one island taken out;
# this target passes only if the check fails on that island
SPR_NO_ISLAND_DEF := $(SPR_BUILD)/faults/island_removed.def
SPR_BAD_ISLAND    := spare_3_2_

spares-check-plan-bad: $(SPR_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(SPR_NO_ISLAND_DEF)) $(SPR_BUILD)/reports
	@python3 spares/scripts/remove_island.py $(SPR_BUILD)/3_3_place_repair.def $(SPR_NO_ISLAND_DEF) \
	    --prefix $(SPR_BAD_ISLAND)
	@$(SPR_SPARE_CHECK) $(SPR_NO_ISLAND_DEF) > $(SPR_BUILD)/reports/spare_plan_bad.txt; status=$$?; \
	grep '^FAIL' $(SPR_BUILD)/reports/spare_plan_bad.txt | head -n 5; \
	if [ $$status -eq 1 ] && grep -q '^FAIL island $(SPR_BAD_ISLAND:_=)' $(SPR_BUILD)/reports/spare_plan_bad.txt; then \
	    echo "removed island failed the spare plan check, as it should"; \
	else \
	    tail -n 3 $(SPR_BUILD)/reports/spare_plan_bad.txt; echo "removed island was not caught"; exit 1; \
	fi

# Delay that a detour through an X1 spare adds at the slow corner, from
# the flow's signal wire values; the island pitch of the specification
# is derived from it
SPR_WIRE_RC := $$(sed -n 's/^set_wire_rc -signal -resistance \([^ ]*\) -capacitance \([^ ]*\)/--res-per-um \1 --cap-per-um \2/p' \
               $(PLATFORM)/setRC.tcl)

spares-reach:
	python3 spares/scripts/reach_delay.py $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SPR_WIRE_RC)

# ----------------------------------------------------------------------
# Inputs of 2.2
# ----------------------------------------------------------------------
# Every file that a 2.2 stage reads stays as it was at 2.2's release
# commit: 2.1's inputs, the snapshot patch, the ECO's stage scripts, edit
# finder and frozen table writer, its make includes, design description,
# outline of 2.1, sign-off configuration, feed points, frozen table,
# added bench and views. 2.2's proof targets gained a longer time limit
# after the release commit and are not stage inputs.
INPUTS_2_2        := $(sort $(INPUTS_2_1) $(GEC_PATCHES) $(wildcard $(GEC_FLOW)/*.tcl gated_eco/scripts/*.py) \
                       gated_eco/gated_eco.mk gated_eco/signoff.mk gated_eco/bench.mk gated_eco/design.json \
                       $(GEC_OUTLINE_2_1) $(INPUTS_2_1_LIST) $(GEC_CONFIG) $(GEC_SOURCES) $(GEC_FROZEN) \
                       gated_eco/tb/snapshot_hold_tb.sv $(wildcard gated_eco/views/*))
INPUTS_2_2_LIST   := spares/inputs_2.2.sha256
INPUTS_2_2_COMMIT := ce0ecb0
INPUTS_2_2_BAD    := $(SPR_BUILD)/inputs_2.2_bad

.PHONY: check-inputs-2.2 check-inputs-2.2-bad inputs-2.2-list
check-inputs-2.2:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_2_LIST) --release 2.2 $(INPUTS_2_2)

# Written from 2.2's release commit, not from the work tree
inputs-2.2-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_2_LIST) --release 2.2 --write $(INPUTS_2_2_COMMIT) $(INPUTS_2_2)

# A copy of the inputs with one line added to the ECO's patch stage; this
# target passes only if the check fails on it
check-inputs-2.2-bad:
	@rm -rf $(INPUTS_2_2_BAD) && mkdir -p $(INPUTS_2_2_BAD)
	@cp --parents $(INPUTS_2_2) $(INPUTS_2_2_BAD)/
	@echo "set eco_reroute_all 1" >> $(INPUTS_2_2_BAD)/$(GEC_FLOW)/patch.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_2_LIST) --release 2.2 --root $(INPUTS_2_2_BAD) $(INPUTS_2_2) \
	    > $(INPUTS_2_2_BAD).txt; status=$$?; cat $(INPUTS_2_2_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(GEC_FLOW)/patch.tcl: differs' $(INPUTS_2_2_BAD).txt; then \
	    echo "changed 2.2 patch stage failed the check, as it should"; \
	else \
	    echo "changed 2.2 patch stage was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Outline of 2.2
# ----------------------------------------------------------------------
# Die, rows, macros, pins and blockages of 2.2's final layout, which 2.3
# repeats exactly; written from 2.2's build and committed
SPR_OUTLINE_2_2 := spares/outline_2.2.json

.PHONY: spares-outline-2.2
spares-outline-2.2: $(GEC_FINAL).odb scripts/check_dropin.py
	python3 scripts/check_dropin.py --write $(SPR_OUTLINE_2_2) $(GEC_FINAL).def --settings $(GTD_FLOW)/settings.tcl \
	    --commit $(INPUTS_2_2_COMMIT)

# ----------------------------------------------------------------------
# Checks of the placed block, as CI runs them
# ----------------------------------------------------------------------
SPR_PLACED    := $(SPR_BUILD)/3_3_place_repair
SPR_EQUIV_DIR := $(SPR_BUILD)/equiv
SPR_EARLY_OUT := build/signoff-early-spares

.PHONY: spares-ci-flow spares-ci-checks spares-check-ci-bad spares-equiv spares-early

spares-ci-flow: $(SPR_PLACED).odb spares-ci-checks spares-check-floorplan spares-check-floorplan-bad \
                spares-check-plan spares-check-plan-bad

# Each mode's constraints and the layout constraints of 2.1, one session
# each: unmatched objects, unconstrained endpoints, placement, supplies
spares-ci-checks: $(SPR_PLACED).odb
	@for sdc in $(GTD_CI_SDC); do \
	    BUILD_DIR=$(SPR_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=$$sdc \
	        $(SPR_RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) $(SPR_FLOW)/stage.tcl || exit 1; \
	done

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
spares-check-ci-bad: $(SPR_PLACED).odb
	@if BUILD_DIR=$(SPR_BUILD) STAGE_SCRIPT=flow/ci_checks.tcl CI_SDC=tests/cases/flow/bad_constraints.sdc \
	        $(PNR) $(SPR_FLOW)/stage.tcl > $(SPR_LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(SPR_BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks of 2.3, as they should"; \
	fi

# The placed netlist of 2.3 against its sources, as 1.0's equiv
spares-equiv: $(SPR_PLACED).odb
	$(SPR_RUN) 10_equiv_job $(EQUIV_JOB) --work $(SPR_EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(SPR_PLACED).v --stages $(SPR_SYNTH)/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(SPR_RTL)
	cd $$(realpath $(SPR_EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(SPR_LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(SPR_LOGS)/10_equiv.log

spares-early: $(SPR_PLACED).odb
	$(SPR_RUN) 10_early signoff run $(SPR_CONFIG) --early $(SPR_PLACED).def --out $(SPR_EARLY_OUT)
	@tail -n 1 $(SPR_LOGS)/10_early.log
