# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.3
# ----------------------------------------------------------------------
SPR_CONFIG      := signoff/$(SPR_DESIGN).toml
SPR_FINAL       := $(SPR_BUILD)/7_eco
SPR_SIGNOFF_RC  := build/signoff/$(SPR_DESIGN)_rc
SPR_SIGNOFF_DIR := build/signoff/$(SPR_DESIGN)
SPR_VIEWS       := $(SPR_BUILD)/views
SPR_SIM_DIR     := $(SPR_BUILD)/sim
SPR_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(SPR_VIEWS)/$(DESIGN)_$(corner).lib)
SPR_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(SPR_VIEWS)/$(DESIGN)_$(corner).spef)
SPR_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(SPR_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
SPR_HANDOFF_DIR := build/handoff_spares

.PHONY: spares-all spares-views spares-views-commit spares-parasitics spares-signoff spares-release \
        spares-own-checks spares-handoff spares-timing spares-check-floorplan spares-check-floorplan-bad \
        spares-check-dropin spares-check-dropin-bad spares-scan-shift spares-scan-shift-bad \
        spares-reset-state spares-reset-state-synth spares-reset-state-bad spares-latency spares-rf-metrics \
        spares-check-sdc spares-check-abstract spares-check-abstract-bad spares-pictures spares-compare \
        spares-snapshot-hold spares-snapshot-hold-netlist spares-snapshot-hold-synth spares-area

spares-all: spares-eco $(SPR_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 1.1's to 2.2's are, by the rules of eco/views.mk pointed at
# 2.3's layout, sign-off extraction and folder, through 2.3's view script
# with its larger model margin. The sub-make leaves out this include's
# own rules for the same files.
SPR_VIEW_VARS := ECO_FINAL=$(SPR_FINAL) ECO_SIGNOFF_OUT=$(SPR_SIGNOFF_RC) ECO_VIEWS=$(SPR_VIEWS) SPR_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

spares-views: $(SPR_FINAL).gds
	$(MAKE) $(SPR_VIEW_LIBS) $(SPR_VIEW_SPEFS) eco-views-check $(SPR_VIEW_VARS)

spares-views-commit: spares-views
	@mkdir -p spares/views
	cp $(addprefix $(SPR_VIEWS)/,$(COMMITTED_VIEWS)) spares/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
spares-parasitics: spares-all
	signoff run $(SPR_CONFIG) --only parasitics --out $(SPR_SIGNOFF_RC)
	$(MAKE) spares-views

spares-signoff: spares-parasitics
	signoff run $(SPR_CONFIG) --out $(SPR_SIGNOFF_DIR)
	$(MAKE) spares-own-checks

spares-release: spares-parasitics
	signoff run $(SPR_CONFIG) --release --out $(SPR_SIGNOFF_DIR)
	$(MAKE) spares-own-checks
	$(MAKE) spares-handoff

spares-own-checks: spares-check-floorplan spares-check-floorplan-bad spares-check-dropin spares-check-dropin-bad \
                   spares-check-plan spares-check-plan-final spares-check-plan-bad \
                   spares-scan-shift spares-scan-shift-bad spares-reset-state spares-reset-state-bad \
                   spares-latency spares-rf-metrics spares-check-sdc spares-check-abstract spares-check-abstract-bad \
                   spares-snapshot-hold spares-snapshot-hold-synth spares-snapshot-hold-netlist

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.3's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's
spares-check-floorplan: $(SPR_PLACED).odb
	@mkdir -p $(SPR_BUILD)/reports
	python3 scripts/check_floorplan.py $(SPR_PLACED).def --settings $(SPR_FLOW)/settings.tcl \
	    --start $(SPR_BUILD)/2_1_floorplan.def --sync-list $(SPR_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(SPR_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(SPR_PLACED).def --reference $(GTD_OUTLINE) --settings $(SPR_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
SPR_MOVED_PLACED := $(SPR_BUILD)/faults/moved_pin_placed.def

spares-check-floorplan-bad: $(SPR_PLACED).odb
	@mkdir -p $(dir $(SPR_MOVED_PLACED)) $(SPR_BUILD)/reports
	@python3 scripts/move_def_pin.py $(SPR_PLACED).def $(SPR_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(SPR_MOVED_PLACED) --reference $(GTD_OUTLINE) --settings $(SPR_FLOW)/settings.tcl \
	    > $(SPR_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(SPR_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(SPR_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.3, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0, 2.1 and 2.2
spares-check-dropin: $(SPR_FINAL).odb
	python3 scripts/check_dropin.py $(SPR_FINAL).def --reference $(GTD_OUTLINE) --settings $(SPR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(SPR_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(SPR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(SPR_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(SPR_FLOW)/settings.tcl

SPR_MOVED_DEF := $(SPR_BUILD)/faults/moved_pin.def

spares-check-dropin-bad: $(SPR_FINAL).odb
	@mkdir -p $(dir $(SPR_MOVED_DEF)) $(SPR_BUILD)/reports
	@python3 scripts/move_def_pin.py $(SPR_FINAL).def $(SPR_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(SPR_MOVED_DEF) --reference $(SPR_OUTLINE_2_2) --settings $(SPR_FLOW)/settings.tcl \
	    > $(SPR_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(SPR_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(SPR_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.2, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
.PHONY: spares-check-plan-final
spares-check-plan-final: $(SPR_FINAL).odb
	@mkdir -p $(SPR_BUILD)/reports
	$(SPR_SPARE_CHECK) $(SPR_FINAL).def --json $(SPR_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
SPR_SCAN_MAP   := $(SPR_SIM_DIR)/scan_chain_map.svh
SPR_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(SPR_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
SPR_NO_SPARES := $(SPR_SIM_DIR)/without_spares.v

$(SPR_SCAN_MAP): $(SPR_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(SPR_FINAL).v --prefix spare_ --out $(SPR_NO_SPARES)
	python3 scripts/scan_map.py $(SPR_BUILD)/scan_chains.txt --netlist $(SPR_NO_SPARES) --out $@

spares-scan-shift: $(SPR_SCAN_MAP)
	$(call simulate,spares_scan_shift,$(SPR_SCAN_BENCH) $(SPR_FINAL).v)

spares-scan-shift-bad: $(SPR_SCAN_MAP)
	python3 scripts/scan_faults.py $(SPR_BUILD)/scan_chains.txt --netlist $(SPR_FINAL).v --out-dir $(SPR_SIM_DIR)/faults
	$(call must_fail,spares_scan_bypass,$(SPR_SCAN_BENCH) $(SPR_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,spares_scan_swap,$(SPR_SCAN_BENCH) $(SPR_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.3 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
spares-reset-state-synth: $(SPR_NETLIST)
	$(call simulate,spares_reset_rtl,$(GTD_RESET_BENCH) $(SPR_RTL))
	$(call simulate,spares_reset_netlist,$(GTD_RESET_BENCH) $(SPR_NETLIST))

spares-reset-state: spares-reset-state-synth $(SPR_FINAL).odb
	$(call simulate,spares_reset_final,$(GTD_RESET_BENCH) $(SPR_FINAL).v)

# A copy of the 2.3 sources whose status crossing loses the reset of its
# request flop; this target passes only if the watch fails on it
SPR_RESET_FAULT := $(SPR_SIM_DIR)/reset_fault

spares-reset-state-bad: $(SPR_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(SPR_SRC)/rtl --out $(SPR_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,spares_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(SPR_SRC)/rtl/%,$(SPR_RESET_FAULT)/%,$(SPR_RTL)))

spares-latency: $(SPR_SRC)/tests/cases/smoke.hex
	$(call simulate,spares_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(SPR_RTL) $(SIM_MODELS))

spares-rf-metrics: $(SPR_FINAL).odb
	python3 scripts/rf_metrics.py $(SPR_FINAL).def --lef $(LEFS) --json $(SPR_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.3's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0
SPR_HOLD_DIR := $(SPR_BUILD)/snapshot_hold

spares-snapshot-hold: $(SPR_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(SPR_HOLD_DIR)/rtl,$(SPR_RTL))

spares-snapshot-hold-synth: $(SPR_NETLIST) $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(SPR_HOLD_DIR)/synth,$(SPR_NETLIST))

spares-snapshot-hold-netlist: $(SPR_FINAL).odb $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(SPR_HOLD_DIR)/final,$(SPR_FINAL).v)

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef SPR_SUBMAKE
# spr_handoff_sdc: mode, corner
define spr_handoff_sdc
$(SPR_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(SPR_VIEWS)/$(DESIGN)_$(2).lib $(SPR_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(SPR_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(SPR_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(SPR_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(SPR_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(SPR_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(SPR_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call spr_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of spares-views; here they are
# only read
$(SPR_VIEWS)/$(DESIGN)_%.lib $(SPR_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make spares-views first" >&2; exit 1
endif

spares-check-sdc: $(SPR_HANDOFF_SDC)
	@mkdir -p $(SPR_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(SPR_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(SPR_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(SPR_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(SPR_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against 2.2's, 2.1's and 2.0's
# committed abstracts: outline and every pin's direction, use, layer and
# shapes
SPR_RELEASED_LEF := gated_eco/views/$(DESIGN).lef

spares-check-abstract: $(SPR_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(SPR_VIEWS)/$(DESIGN).lef --def $(SPR_FINAL).def \
	    --settings $(SPR_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(SPR_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(SPR_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(SPR_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
SPR_BAD_LEF := $(SPR_BUILD)/faults/$(DESIGN)_moved_pin.lef

spares-check-abstract-bad: $(SPR_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(SPR_BAD_LEF)) $(SPR_BUILD)/reports
	@python3 scripts/move_pin.py $(SPR_VIEWS)/$(DESIGN).lef $(SPR_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(SPR_BAD_LEF) --def $(SPR_FINAL).def --settings $(SPR_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(SPR_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(SPR_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(SPR_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.3, as it should"; \
	else \
	    tail -n 3 $(SPR_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(SPR_BAD_LEF) --reference $(SPR_RELEASED_LEF) \
	    > $(SPR_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(SPR_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(SPR_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.2's abstract, as it should"; \
	else \
	    tail -n 3 $(SPR_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.2"; exit 1; \
	fi

SPR_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(SPR_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

spares-timing: $(SPR_BUILD)/timing/excerpt.rst

$(SPR_BUILD)/timing/excerpt.rst: $(SPR_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(SPR_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(SPR_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make spares-signoff first" >&2; exit 1

spares-handoff: $(SPR_SIGNOFF_DIR)/report.json
	$(MAKE) spares-views
	$(MAKE) spares-check-abstract spares-check-sdc spares-timing
	python3 scripts/handoff.py --out $(SPR_HANDOFF_DIR) --design $(DESIGN) --signoff $(SPR_SIGNOFF_DIR)/report.json \
	    --item spares-eco:$(SPR_FINAL).gds:$(DESIGN).gds \
	    --item spares-eco:$(SPR_FINAL).def:$(DESIGN).def \
	    --item spares-views:$(SPR_VIEWS)/$(DESIGN).v \
	    --item spares-views:$(SPR_VIEWS)/$(DESIGN)_power.v \
	    --item spares-views:$(SPR_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item spares-views:$(SPR_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item spares-views:$(SPR_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(SPR_HANDOFF_SDC),--item spares-views:$(sdc)) \
	    $(foreach report,$(SPR_TIMING) $(SPR_BUILD)/timing/excerpt.rst,--item spares-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout and the map of the units of 2.3, as 2.1's, and the route
# demand over capacity of its global route, whole die
SPR_CONGESTION_REPORT := $(SPR_BUILD)/reports/5_1_congestion_incremental.rpt

spares-pictures: doc/$(SPR_DESIGN)_layout.png doc/$(SPR_DESIGN)_units.png doc/$(SPR_DESIGN)_islands.png \
                 $(SPR_BUILD)/pictures/congestion.png

doc/$(SPR_DESIGN)_layout.png: $(SPR_FINAL).gds scripts/layout_pictures.py
	$(SPR_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(SPR_FINAL).def -rd gds=$(SPR_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(SPR_DESIGN)_units.png: $(SPR_FINAL).odb scripts/layout_pictures.py
	$(SPR_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(SPR_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

# The spare islands over the design's cells of the final layout
doc/$(SPR_DESIGN)_islands.png: $(SPR_FINAL).odb scripts/layout_pictures.py
	$(SPR_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(SPR_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(SPR_BUILD)/pictures/congestion.png: $(SPR_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(SPR_BUILD)/5_1_route_global.def \
	    --guide $(SPR_BUILD)/5_1_route_global.guide --report $(SPR_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.3" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.3 section, from 2.3's
# final layout; the commit they name is the one checked out
.PHONY: spares-doc-tables
spares-doc-tables: doc/$(SPR_DESIGN)_scan.inc

doc/$(SPR_DESIGN)_scan.inc: $(SPR_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(SPR_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.3 and of 2.2's layout
spares-area: $(SPR_FINAL).odb $(GEC_FINAL).odb scripts/area_figures.py
	@mkdir -p $(SPR_BUILD)/reports
	python3 scripts/area_figures.py $(SPR_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.3 placed" --module u_softchip_rf --json $(SPR_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(SPR_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.3 final" --module u_softchip_rf --json $(SPR_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(GEC_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.2 final" --module u_softchip_rf --json $(SPR_BUILD)/reports/area_2.2.json

# ----------------------------------------------------------------------
# Figures of 2.2 and 2.3
# ----------------------------------------------------------------------
# Every figure of the latest sign-off report of 2.2 and 2.3 in the build,
# for the run record of 2.3
SPR_COMPARE_BEFORE ?= 2.2 (run 037)
SPR_COMPARE_AFTER  ?= 2.3
SPR_COMPARE_OUT    ?= $(SPR_BUILD)/reports/figures.inc

spares-compare: $(GEC_SIGNOFF_DIR)/report.json $(SPR_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(SPR_COMPARE_BEFORE)=$(GEC_SIGNOFF_DIR)/report.json" \
	    "$(SPR_COMPARE_AFTER)=$(SPR_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.2 and 2.3; make spares-compare" --out $(SPR_COMPARE_OUT)
