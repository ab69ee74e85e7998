# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.7
# ----------------------------------------------------------------------
GAP_CONFIG      := signoff/$(GAP_DESIGN).toml
GAP_FINAL       := $(GAP_BUILD)/7_eco
GAP_SIGNOFF_RC  := build/signoff/$(GAP_DESIGN)_rc
GAP_SIGNOFF_DIR := build/signoff/$(GAP_DESIGN)
GAP_VIEWS       := $(GAP_BUILD)/views
GAP_SIM_DIR     := $(GAP_BUILD)/sim
GAP_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(GAP_VIEWS)/$(DESIGN)_$(corner).lib)
GAP_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(GAP_VIEWS)/$(DESIGN)_$(corner).spef)
GAP_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(GAP_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
GAP_HANDOFF_DIR := build/handoff_gap

.PHONY: gap-all gap-views gap-views-commit gap-parasitics gap-signoff gap-release \
        gap-own-checks gap-handoff gap-timing gap-check-floorplan gap-check-floorplan-bad \
        gap-check-dropin gap-check-dropin-bad gap-check-plan-final gap-scan-shift gap-scan-shift-bad \
        gap-reset-state gap-reset-state-synth gap-reset-state-bad gap-latency gap-rf-metrics \
        gap-check-sdc gap-check-abstract gap-check-abstract-bad gap-pictures gap-compare \
        gap-snapshot-hold gap-snapshot-hold-netlist gap-snapshot-hold-synth gap-area \
        gap-bench-checks gap-bench-ci gap-bench-missing

gap-all: gap-eco $(GAP_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 2.6's are, by the rules of eco/views.mk pointed at 2.7's
# layout, sign-off extraction and folder, through 2.3's view script and
# its model margin. The sub-make leaves out this include's own rules for
# the same files.
GAP_VIEW_VARS := ECO_FINAL=$(GAP_FINAL) ECO_SIGNOFF_OUT=$(GAP_SIGNOFF_RC) ECO_VIEWS=$(GAP_VIEWS) GAP_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

gap-views: $(GAP_FINAL).gds
	$(MAKE) $(GAP_VIEW_LIBS) $(GAP_VIEW_SPEFS) eco-views-check $(GAP_VIEW_VARS)

gap-views-commit: gap-views
	@mkdir -p gap/views
	cp $(addprefix $(GAP_VIEWS)/,$(COMMITTED_VIEWS)) gap/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
gap-parasitics: gap-all
	signoff run $(GAP_CONFIG) --only parasitics --out $(GAP_SIGNOFF_RC)
	$(MAKE) gap-views

gap-signoff: gap-parasitics
	signoff run $(GAP_CONFIG) --out $(GAP_SIGNOFF_DIR)
	$(MAKE) gap-own-checks

gap-release: gap-parasitics
	signoff run $(GAP_CONFIG) --release --out $(GAP_SIGNOFF_DIR)
	$(MAKE) gap-own-checks
	$(MAKE) gap-handoff

gap-own-checks: gap-check-floorplan gap-check-floorplan-bad gap-check-dropin gap-check-dropin-bad \
                  gap-check-plan gap-check-plan-final gap-check-plan-bad \
                  gap-scan-shift gap-scan-shift-bad gap-reset-state gap-reset-state-bad \
                  gap-latency gap-rf-metrics gap-check-sdc gap-check-abstract gap-check-abstract-bad \
                  gap-snapshot-hold gap-snapshot-hold-synth gap-snapshot-hold-netlist gap-bench-checks

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.4's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's, 2.4's,
# 2.5's and 2.6's
gap-check-floorplan: $(GAP_PLACED).odb
	@mkdir -p $(GAP_BUILD)/reports
	python3 scripts/check_floorplan.py $(GAP_PLACED).def --settings $(GAP_FLOW)/settings.tcl \
	    --start $(GAP_BUILD)/2_1_floorplan.def --sync-list $(GAP_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(GAP_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(GAP_PLACED).def --reference $(GTD_OUTLINE) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_PLACED).def --reference $(ERR_OUTLINE_2_4) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_PLACED).def --reference $(FRQ_OUTLINE_2_5) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_PLACED).def --reference $(GAP_OUTLINE_2_6) --settings $(GAP_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
GAP_MOVED_PLACED := $(GAP_BUILD)/faults/moved_pin_placed.def

gap-check-floorplan-bad: $(GAP_PLACED).odb
	@mkdir -p $(dir $(GAP_MOVED_PLACED)) $(GAP_BUILD)/reports
	@python3 scripts/move_def_pin.py $(GAP_PLACED).def $(GAP_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(GAP_MOVED_PLACED) --reference $(GAP_OUTLINE_2_6) --settings $(GAP_FLOW)/settings.tcl \
	    > $(GAP_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(GAP_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(GAP_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.7, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0 to 2.6
gap-check-dropin: $(GAP_FINAL).odb
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(GTD_OUTLINE) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(MBS_OUTLINE_2_3) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(ERR_OUTLINE_2_4) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(FRQ_OUTLINE_2_5) --settings $(GAP_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(GAP_FINAL).def --reference $(GAP_OUTLINE_2_6) --settings $(GAP_FLOW)/settings.tcl

GAP_MOVED_DEF := $(GAP_BUILD)/faults/moved_pin.def

gap-check-dropin-bad: $(GAP_FINAL).odb
	@mkdir -p $(dir $(GAP_MOVED_DEF)) $(GAP_BUILD)/reports
	@python3 scripts/move_def_pin.py $(GAP_FINAL).def $(GAP_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(GAP_MOVED_DEF) --reference $(GAP_OUTLINE_2_6) --settings $(GAP_FLOW)/settings.tcl \
	    > $(GAP_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(GAP_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(GAP_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.6, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
gap-check-plan-final: $(GAP_FINAL).odb
	@mkdir -p $(GAP_BUILD)/reports
	$(GAP_SPARE_CHECK) $(GAP_FINAL).def --json $(GAP_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
GAP_SCAN_MAP   := $(GAP_SIM_DIR)/scan_chain_map.svh
GAP_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(GAP_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
GAP_NO_SPARES := $(GAP_SIM_DIR)/without_spares.v

$(GAP_SCAN_MAP): $(GAP_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(GAP_FINAL).v --prefix spare_ --out $(GAP_NO_SPARES)
	python3 scripts/scan_map.py $(GAP_BUILD)/scan_chains.txt --netlist $(GAP_NO_SPARES) --out $@

gap-scan-shift: $(GAP_SCAN_MAP)
	$(call simulate,gap_scan_shift,$(GAP_SCAN_BENCH) $(GAP_FINAL).v)

gap-scan-shift-bad: $(GAP_SCAN_MAP)
	python3 scripts/scan_faults.py $(GAP_BUILD)/scan_chains.txt --netlist $(GAP_FINAL).v --out-dir $(GAP_SIM_DIR)/faults
	$(call must_fail,gap_scan_bypass,$(GAP_SCAN_BENCH) $(GAP_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,gap_scan_swap,$(GAP_SCAN_BENCH) $(GAP_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.7 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
# The self-test registers are read over AHB, so a second bench reads
# them after each reset and holds them known and at their reset values
GAP_REGISTER_BENCH := $(SIM_TOP) mbist_reset_tb mbist/tb/mbist_reset_tb.sv $(SIM_MODELS)

gap-reset-state-synth: $(GAP_NETLIST)
	$(call simulate,gap_reset_rtl,$(GTD_RESET_BENCH) $(GAP_RTL))
	$(call simulate,gap_reset_netlist,$(GTD_RESET_BENCH) $(GAP_NETLIST))
	$(call simulate,gap_registers_rtl,$(GAP_REGISTER_BENCH) $(GAP_RTL))
	$(call simulate,gap_registers_netlist,$(GAP_REGISTER_BENCH) $(GAP_NETLIST))

gap-reset-state: gap-reset-state-synth $(GAP_FINAL).odb
	$(call simulate,gap_reset_final,$(GTD_RESET_BENCH) $(GAP_FINAL).v)
	$(call simulate,gap_registers_final,$(GAP_REGISTER_BENCH) $(GAP_FINAL).v)

# A copy of the 2.7 sources whose status crossing loses the reset of its
# request flop, and one whose collars lose the reset of their fail bit;
# this target passes only if the watch fails on the first and the
# register bench on the second
GAP_RESET_FAULT    := $(GAP_SIM_DIR)/reset_fault
GAP_REGISTER_FAULT := $(GAP_SIM_DIR)/register_fault

gap-reset-state-bad: $(GAP_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(GAP_SRC)/rtl --out $(GAP_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,gap_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(GAP_SRC)/rtl/%,$(GAP_RESET_FAULT)/%,$(GAP_RTL)))
	python3 scripts/drop_reset.py --rtl $(GAP_SRC)/rtl --out $(GAP_REGISTER_FAULT) --file mbist_collar.v --register fail
	$(call must_fail,gap_register_fault,$(GAP_REGISTER_BENCH) $(patsubst $(GAP_SRC)/rtl/%,$(GAP_REGISTER_FAULT)/%,$(GAP_RTL)))

gap-latency: $(GAP_SRC)/tests/cases/smoke.hex
	$(call simulate,gap_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(GAP_RTL) $(SIM_MODELS))

gap-rf-metrics: $(GAP_FINAL).odb
	python3 scripts/rf_metrics.py $(GAP_FINAL).def --lef $(LEFS) --json $(GAP_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.7's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0.
# The bench expects 2.2's ID unless told, so it is given the ID of the
# patched RTL.
GAP_HOLD_DIR := $(GAP_BUILD)/snapshot_hold
GAP_ID        = $(call rtl_identity,$(GAP_SRC)/rtl)

# gap_hold_cases: log folder, sources
define gap_hold_cases
	@if [ -z "$(GAP_ID)" ]; then echo "no IDENTITY in $(GAP_SRC)/rtl/ahb_regs.v"; exit 1; fi
	$(call gec_hold_cases,$(1),$(2),+id=$(GAP_ID))
endef

gap-snapshot-hold: $(GAP_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call gap_hold_cases,$(GAP_HOLD_DIR)/rtl,$(GAP_RTL))

gap-snapshot-hold-synth: $(GAP_NETLIST) $(GEC_HOLD_TB)
	$(call gap_hold_cases,$(GAP_HOLD_DIR)/synth,$(GAP_NETLIST))

gap-snapshot-hold-netlist: $(GAP_FINAL).odb $(GEC_HOLD_TB)
	$(call gap_hold_cases,$(GAP_HOLD_DIR)/final,$(GAP_FINAL).v)

# ----------------------------------------------------------------------
# Benches of 2.7
# ----------------------------------------------------------------------
# The benches of 2.7 stand in gap/bench.mk, which names its own checks
# in GAP_BENCH_CHECKS and those that CI runs in GAP_BENCH_CI. Without
# them the own checks fail, since nothing has tested the release.
gap-bench-checks:
	$(MAKE) $(or $(strip $(GAP_BENCH_CHECKS)),gap-bench-missing)

gap-bench-ci:
	$(MAKE) $(or $(strip $(GAP_BENCH_CI)),gap-bench-missing)

gap-bench-missing:
	@echo "no bench check of 2.7: gap/bench.mk names none in GAP_BENCH_CHECKS or GAP_BENCH_CI"; exit 1

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef GAP_SUBMAKE
# gap_handoff_sdc: mode, corner
define gap_handoff_sdc
$(GAP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(GAP_VIEWS)/$(DESIGN)_$(2).lib $(GAP_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(GAP_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(GAP_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(GAP_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(GAP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(GAP_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(GAP_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call gap_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of gap-views; here they are
# only read
$(GAP_VIEWS)/$(DESIGN)_%.lib $(GAP_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make gap-views first" >&2; exit 1
endif

gap-check-sdc: $(GAP_HANDOFF_SDC)
	@mkdir -p $(GAP_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(GAP_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(GAP_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(GAP_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(GAP_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against the committed abstracts
# of 2.6, 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0: outline and every pin's
# direction, use, layer and shapes
GAP_RELEASED_LEF := freq/views/$(DESIGN).lef

gap-check-abstract: $(GAP_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --def $(GAP_FINAL).def \
	    --settings $(GAP_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference $(GAP_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference $(FRQ_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference mbist/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference $(MBS_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(GAP_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
GAP_BAD_LEF := $(GAP_BUILD)/faults/$(DESIGN)_moved_pin.lef

gap-check-abstract-bad: $(GAP_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(GAP_BAD_LEF)) $(GAP_BUILD)/reports
	@python3 scripts/move_pin.py $(GAP_VIEWS)/$(DESIGN).lef $(GAP_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(GAP_BAD_LEF) --def $(GAP_FINAL).def --settings $(GAP_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(GAP_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(GAP_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(GAP_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.7, as it should"; \
	else \
	    tail -n 3 $(GAP_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(GAP_BAD_LEF) --reference $(GAP_RELEASED_LEF) \
	    > $(GAP_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(GAP_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(GAP_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.6's abstract, as it should"; \
	else \
	    tail -n 3 $(GAP_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.6"; exit 1; \
	fi

GAP_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(GAP_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

gap-timing: $(GAP_BUILD)/timing/excerpt.rst

$(GAP_BUILD)/timing/excerpt.rst: $(GAP_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(GAP_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(GAP_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make gap-signoff first" >&2; exit 1

gap-handoff: $(GAP_SIGNOFF_DIR)/report.json
	$(MAKE) gap-views
	$(MAKE) gap-check-abstract gap-check-sdc gap-timing
	python3 scripts/handoff.py --out $(GAP_HANDOFF_DIR) --design $(DESIGN) --signoff $(GAP_SIGNOFF_DIR)/report.json \
	    --item gap-eco:$(GAP_FINAL).gds:$(DESIGN).gds \
	    --item gap-eco:$(GAP_FINAL).def:$(DESIGN).def \
	    --item gap-views:$(GAP_VIEWS)/$(DESIGN).v \
	    --item gap-views:$(GAP_VIEWS)/$(DESIGN)_power.v \
	    --item gap-views:$(GAP_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item gap-views:$(GAP_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item gap-views:$(GAP_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(GAP_HANDOFF_SDC),--item gap-views:$(sdc)) \
	    $(foreach report,$(GAP_TIMING) $(GAP_BUILD)/timing/excerpt.rst,--item gap-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout, the map of the units and the spare islands of 2.7, as
# 2.6's, and the route demand over capacity of its global route, whole die
GAP_CONGESTION_REPORT := $(GAP_BUILD)/reports/5_1_congestion_incremental.rpt

gap-pictures: doc/$(GAP_DESIGN)_layout.png doc/$(GAP_DESIGN)_units.png doc/$(GAP_DESIGN)_islands.png \
                $(GAP_BUILD)/pictures/congestion.png

doc/$(GAP_DESIGN)_layout.png: $(GAP_FINAL).gds scripts/layout_pictures.py
	$(GAP_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(GAP_FINAL).def -rd gds=$(GAP_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(GAP_DESIGN)_units.png: $(GAP_FINAL).odb scripts/layout_pictures.py
	$(GAP_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(GAP_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

doc/$(GAP_DESIGN)_islands.png: $(GAP_FINAL).odb scripts/layout_pictures.py
	$(GAP_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(GAP_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(GAP_BUILD)/pictures/congestion.png: $(GAP_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(GAP_BUILD)/5_1_route_global.def \
	    --guide $(GAP_BUILD)/5_1_route_global.guide --report $(GAP_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.7" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.7 section, from 2.7's
# final layout; the commit they name is the one checked out
.PHONY: gap-doc-tables
gap-doc-tables: doc/$(GAP_DESIGN)_scan.inc

doc/$(GAP_DESIGN)_scan.inc: $(GAP_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(GAP_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.7 and of 2.6's layout
gap-area: $(GAP_FINAL).odb $(FRQ_FINAL).odb scripts/area_figures.py
	@mkdir -p $(GAP_BUILD)/reports
	python3 scripts/area_figures.py $(GAP_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.7 placed" --module u_softchip_rf --json $(GAP_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(GAP_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.7 final" --module u_softchip_rf --json $(GAP_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(FRQ_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.6 final" --module u_softchip_rf --json $(GAP_BUILD)/reports/area_2.6.json

# ----------------------------------------------------------------------
# Figures of 2.6 and 2.7
# ----------------------------------------------------------------------
# Every figure of 2.6's run 058, from the table of its record, beside
# the latest sign-off report of 2.7 in the build, for the run record of
# 2.7; GAP_COMPARE_BASE=REPORT takes a report of 2.6 in the build instead
GAP_COMPARE_BEFORE ?= 2.6 (run 058)
GAP_COMPARE_AFTER  ?= 2.7
GAP_COMPARE_OUT    ?= $(GAP_BUILD)/reports/figures.inc
GAP_COMPARE_BASE   ?= runs/058_figures.inc\#2.6

gap-compare: $(GAP_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(GAP_COMPARE_BEFORE)=$(GAP_COMPARE_BASE)" \
	    "$(GAP_COMPARE_AFTER)=$(GAP_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.6 and 2.7; make gap-compare" --out $(GAP_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power of one self-test run
# ----------------------------------------------------------------------
# One run of all six macros on the final netlist, in a two-state build
# with cell models from the typical Liberty, gives the activity of every
# pin; the final layout's extracted wires then give the power. Not part
# of the sign-off or its workload goal.
GAP_POWER_SIM  := $(GAP_BUILD)/power_sim
GAP_POWER_SAIF := $(GAP_POWER_SIM)/run.saif

.PHONY: gap-run-power
gap-run-power: $(GAP_POWER_SAIF) mbist/flow/run_power.tcl
	POWER_SAIF=$(GAP_POWER_SAIF) BUILD_DIR=$(GAP_BUILD) STAGE_SCRIPT=mbist/flow/run_power.tcl \
	    $(GAP_RUN) 9_run_power $(PNR) $(GAP_FLOW)/stage.tcl
	@grep '^Total' $(GAP_BUILD)/reports/mbist_run_power.rpt

$(GAP_POWER_SAIF): $(GAP_FINAL).odb $(GTD_CELL_MODELS) mbist/tb/mbist_power_tb.sv gated/tb/clock_gate_cell.v
	rm -rf $(GAP_POWER_SIM)/obj
	@mkdir -p $(GAP_POWER_SIM)
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mbist_power_tb -Mdir $(GAP_POWER_SIM)/obj mbist/tb/mbist_power_tb.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(GAP_FINAL).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(GAP_POWER_SIM)/build.log 2>&1
	$(GAP_POWER_SIM)/obj/Vmbist_power_tb +dump=$@ > $(GAP_POWER_SIM)/run.log 2>&1
	@grep -q '^MBIST RUN PASS' $(GAP_POWER_SIM)/run.log || { tail -n 5 $(GAP_POWER_SIM)/run.log; exit 1; }
	@grep '^mbist_power_tb' $(GAP_POWER_SIM)/run.log
