# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.8
# ----------------------------------------------------------------------
EDG_CONFIG      := signoff/$(EDG_DESIGN).toml
EDG_FINAL       := $(EDG_BUILD)/7_eco
EDG_SIGNOFF_RC  := build/signoff/$(EDG_DESIGN)_rc
EDG_SIGNOFF_DIR := build/signoff/$(EDG_DESIGN)
EDG_VIEWS       := $(EDG_BUILD)/views
EDG_SIM_DIR     := $(EDG_BUILD)/sim
EDG_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(EDG_VIEWS)/$(DESIGN)_$(corner).lib)
EDG_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(EDG_VIEWS)/$(DESIGN)_$(corner).spef)
EDG_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(EDG_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
EDG_HANDOFF_DIR := build/handoff_edge

.PHONY: edge-all edge-views edge-views-commit edge-parasitics edge-signoff edge-release \
        edge-own-checks edge-handoff edge-timing edge-check-floorplan edge-check-floorplan-bad \
        edge-check-dropin edge-check-dropin-bad edge-check-plan-final edge-scan-shift edge-scan-shift-bad \
        edge-reset-state edge-reset-state-synth edge-reset-state-bad edge-latency edge-rf-metrics \
        edge-check-sdc edge-check-abstract edge-check-abstract-bad edge-pictures edge-compare \
        edge-snapshot-hold edge-snapshot-hold-netlist edge-snapshot-hold-synth edge-area \
        edge-bench-checks edge-bench-ci edge-bench-missing

edge-all: edge-eco $(EDG_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 2.7's are, by the rules of eco/views.mk pointed at 2.8's
# layout, sign-off extraction and folder, through 2.3's view script and
# its model margin. The sub-make leaves out this include's own rules for
# the same files.
EDG_VIEW_VARS := ECO_FINAL=$(EDG_FINAL) ECO_SIGNOFF_OUT=$(EDG_SIGNOFF_RC) ECO_VIEWS=$(EDG_VIEWS) EDG_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

edge-views: $(EDG_FINAL).gds
	$(MAKE) $(EDG_VIEW_LIBS) $(EDG_VIEW_SPEFS) eco-views-check $(EDG_VIEW_VARS)

edge-views-commit: edge-views
	@mkdir -p edge/views
	cp $(addprefix $(EDG_VIEWS)/,$(COMMITTED_VIEWS)) edge/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
edge-parasitics: edge-all
	signoff run $(EDG_CONFIG) --only parasitics --out $(EDG_SIGNOFF_RC)
	$(MAKE) edge-views

edge-signoff: edge-parasitics
	signoff run $(EDG_CONFIG) --out $(EDG_SIGNOFF_DIR)
	$(MAKE) edge-own-checks

edge-release: edge-parasitics
	signoff run $(EDG_CONFIG) --release --out $(EDG_SIGNOFF_DIR)
	$(MAKE) edge-own-checks
	$(MAKE) edge-handoff

edge-own-checks: edge-check-floorplan edge-check-floorplan-bad edge-check-dropin edge-check-dropin-bad \
                  edge-check-plan edge-check-plan-final edge-check-plan-bad \
                  edge-scan-shift edge-scan-shift-bad edge-reset-state edge-reset-state-bad \
                  edge-latency edge-rf-metrics edge-check-sdc edge-check-abstract edge-check-abstract-bad \
                  edge-snapshot-hold edge-snapshot-hold-synth edge-snapshot-hold-netlist edge-bench-checks

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.4's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's, 2.4's,
# 2.5's, 2.6's and 2.7's
edge-check-floorplan: $(EDG_PLACED).odb
	@mkdir -p $(EDG_BUILD)/reports
	python3 scripts/check_floorplan.py $(EDG_PLACED).def --settings $(EDG_FLOW)/settings.tcl \
	    --start $(EDG_BUILD)/2_1_floorplan.def --sync-list $(EDG_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(EDG_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(EDG_PLACED).def --reference $(GTD_OUTLINE) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_PLACED).def --reference $(ERR_OUTLINE_2_4) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_PLACED).def --reference $(FRQ_OUTLINE_2_5) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_PLACED).def --reference $(GAP_OUTLINE_2_6) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_PLACED).def --reference $(EDG_OUTLINE_2_7) --settings $(EDG_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
EDG_MOVED_PLACED := $(EDG_BUILD)/faults/moved_pin_placed.def

edge-check-floorplan-bad: $(EDG_PLACED).odb
	@mkdir -p $(dir $(EDG_MOVED_PLACED)) $(EDG_BUILD)/reports
	@python3 scripts/move_def_pin.py $(EDG_PLACED).def $(EDG_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(EDG_MOVED_PLACED) --reference $(EDG_OUTLINE_2_7) --settings $(EDG_FLOW)/settings.tcl \
	    > $(EDG_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(EDG_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(EDG_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.8, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0 to 2.7
edge-check-dropin: $(EDG_FINAL).odb
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(GTD_OUTLINE) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(MBS_OUTLINE_2_3) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(ERR_OUTLINE_2_4) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(FRQ_OUTLINE_2_5) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(GAP_OUTLINE_2_6) --settings $(EDG_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(EDG_FINAL).def --reference $(EDG_OUTLINE_2_7) --settings $(EDG_FLOW)/settings.tcl

EDG_MOVED_DEF := $(EDG_BUILD)/faults/moved_pin.def

edge-check-dropin-bad: $(EDG_FINAL).odb
	@mkdir -p $(dir $(EDG_MOVED_DEF)) $(EDG_BUILD)/reports
	@python3 scripts/move_def_pin.py $(EDG_FINAL).def $(EDG_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(EDG_MOVED_DEF) --reference $(EDG_OUTLINE_2_7) --settings $(EDG_FLOW)/settings.tcl \
	    > $(EDG_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(EDG_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(EDG_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.7, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
edge-check-plan-final: $(EDG_FINAL).odb
	@mkdir -p $(EDG_BUILD)/reports
	$(EDG_SPARE_CHECK) $(EDG_FINAL).def --json $(EDG_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
EDG_SCAN_MAP   := $(EDG_SIM_DIR)/scan_chain_map.svh
EDG_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(EDG_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
EDG_NO_SPARES := $(EDG_SIM_DIR)/without_spares.v

$(EDG_SCAN_MAP): $(EDG_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(EDG_FINAL).v --prefix spare_ --out $(EDG_NO_SPARES)
	python3 scripts/scan_map.py $(EDG_BUILD)/scan_chains.txt --netlist $(EDG_NO_SPARES) --out $@

edge-scan-shift: $(EDG_SCAN_MAP)
	$(call simulate,edge_scan_shift,$(EDG_SCAN_BENCH) $(EDG_FINAL).v)

edge-scan-shift-bad: $(EDG_SCAN_MAP)
	python3 scripts/scan_faults.py $(EDG_BUILD)/scan_chains.txt --netlist $(EDG_FINAL).v --out-dir $(EDG_SIM_DIR)/faults
	$(call must_fail,edge_scan_bypass,$(EDG_SCAN_BENCH) $(EDG_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,edge_scan_swap,$(EDG_SCAN_BENCH) $(EDG_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.8 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
# The self-test registers are read over AHB, so a second bench reads
# them after each reset and holds them known and at their reset values
EDG_REGISTER_BENCH := $(SIM_TOP) mbist_reset_tb mbist/tb/mbist_reset_tb.sv $(SIM_MODELS)

edge-reset-state-synth: $(EDG_NETLIST)
	$(call simulate,edge_reset_rtl,$(GTD_RESET_BENCH) $(EDG_RTL))
	$(call simulate,edge_reset_netlist,$(GTD_RESET_BENCH) $(EDG_NETLIST))
	$(call simulate,edge_registers_rtl,$(EDG_REGISTER_BENCH) $(EDG_RTL))
	$(call simulate,edge_registers_netlist,$(EDG_REGISTER_BENCH) $(EDG_NETLIST))

edge-reset-state: edge-reset-state-synth $(EDG_FINAL).odb
	$(call simulate,edge_reset_final,$(GTD_RESET_BENCH) $(EDG_FINAL).v)
	$(call simulate,edge_registers_final,$(EDG_REGISTER_BENCH) $(EDG_FINAL).v)

# A copy of the 2.8 sources whose status crossing loses the reset of its
# request flop, and one whose collars lose the reset of their fail bit;
# this target passes only if the watch fails on the first and the
# register bench on the second
EDG_RESET_FAULT    := $(EDG_SIM_DIR)/reset_fault
EDG_REGISTER_FAULT := $(EDG_SIM_DIR)/register_fault

edge-reset-state-bad: $(EDG_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(EDG_SRC)/rtl --out $(EDG_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,edge_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(EDG_SRC)/rtl/%,$(EDG_RESET_FAULT)/%,$(EDG_RTL)))
	python3 scripts/drop_reset.py --rtl $(EDG_SRC)/rtl --out $(EDG_REGISTER_FAULT) --file mbist_collar.v --register fail
	$(call must_fail,edge_register_fault,$(EDG_REGISTER_BENCH) $(patsubst $(EDG_SRC)/rtl/%,$(EDG_REGISTER_FAULT)/%,$(EDG_RTL)))

edge-latency: $(EDG_SRC)/tests/cases/smoke.hex
	$(call simulate,edge_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(EDG_RTL) $(SIM_MODELS))

edge-rf-metrics: $(EDG_FINAL).odb
	python3 scripts/rf_metrics.py $(EDG_FINAL).def --lef $(LEFS) --json $(EDG_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.8's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0.
# The bench expects 2.2's ID unless told, so it is given the ID of the
# patched RTL.
EDG_HOLD_DIR := $(EDG_BUILD)/snapshot_hold
EDG_ID        = $(call rtl_identity,$(EDG_SRC)/rtl)

# edge_hold_cases: log folder, sources
define edge_hold_cases
	@if [ -z "$(EDG_ID)" ]; then echo "no IDENTITY in $(EDG_SRC)/rtl/ahb_regs.v"; exit 1; fi
	$(call gec_hold_cases,$(1),$(2),+id=$(EDG_ID))
endef

edge-snapshot-hold: $(EDG_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call edge_hold_cases,$(EDG_HOLD_DIR)/rtl,$(EDG_RTL))

edge-snapshot-hold-synth: $(EDG_NETLIST) $(GEC_HOLD_TB)
	$(call edge_hold_cases,$(EDG_HOLD_DIR)/synth,$(EDG_NETLIST))

edge-snapshot-hold-netlist: $(EDG_FINAL).odb $(GEC_HOLD_TB)
	$(call edge_hold_cases,$(EDG_HOLD_DIR)/final,$(EDG_FINAL).v)

# ----------------------------------------------------------------------
# Benches of 2.8
# ----------------------------------------------------------------------
# The benches of 2.8 stand in edge/bench.mk, which names its own checks
# in EDG_BENCH_CHECKS and those that CI runs in EDG_BENCH_CI. Without
# them the own checks fail, since nothing has tested the release.
edge-bench-checks:
	$(MAKE) $(or $(strip $(EDG_BENCH_CHECKS)),edge-bench-missing)

edge-bench-ci:
	$(MAKE) $(or $(strip $(EDG_BENCH_CI)),edge-bench-missing)

edge-bench-missing:
	@echo "no bench check of 2.8: edge/bench.mk names none in EDG_BENCH_CHECKS or EDG_BENCH_CI"; exit 1

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef EDG_SUBMAKE
# edge_handoff_sdc: mode, corner
define edge_handoff_sdc
$(EDG_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(EDG_VIEWS)/$(DESIGN)_$(2).lib $(EDG_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(EDG_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(EDG_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(EDG_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(EDG_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(EDG_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(EDG_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call edge_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of edge-views; here they are
# only read
$(EDG_VIEWS)/$(DESIGN)_%.lib $(EDG_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make edge-views first" >&2; exit 1
endif

edge-check-sdc: $(EDG_HANDOFF_SDC)
	@mkdir -p $(EDG_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(EDG_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(EDG_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(EDG_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(EDG_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against the committed abstracts
# of 2.7, 2.6, 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0: outline and every pin's
# direction, use, layer and shapes
EDG_RELEASED_LEF := gap/views/$(DESIGN).lef

edge-check-abstract: $(EDG_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --def $(EDG_FINAL).def \
	    --settings $(EDG_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(EDG_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(GAP_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(FRQ_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference mbist/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(MBS_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(EDG_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
EDG_BAD_LEF := $(EDG_BUILD)/faults/$(DESIGN)_moved_pin.lef

edge-check-abstract-bad: $(EDG_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(EDG_BAD_LEF)) $(EDG_BUILD)/reports
	@python3 scripts/move_pin.py $(EDG_VIEWS)/$(DESIGN).lef $(EDG_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(EDG_BAD_LEF) --def $(EDG_FINAL).def --settings $(EDG_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(EDG_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(EDG_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(EDG_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.8, as it should"; \
	else \
	    tail -n 3 $(EDG_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(EDG_BAD_LEF) --reference $(EDG_RELEASED_LEF) \
	    > $(EDG_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(EDG_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(EDG_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.7's abstract, as it should"; \
	else \
	    tail -n 3 $(EDG_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.7"; exit 1; \
	fi

EDG_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(EDG_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

edge-timing: $(EDG_BUILD)/timing/excerpt.rst

$(EDG_BUILD)/timing/excerpt.rst: $(EDG_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(EDG_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(EDG_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make edge-signoff first" >&2; exit 1

edge-handoff: $(EDG_SIGNOFF_DIR)/report.json
	$(MAKE) edge-views
	$(MAKE) edge-check-abstract edge-check-sdc edge-timing
	python3 scripts/handoff.py --out $(EDG_HANDOFF_DIR) --design $(DESIGN) --signoff $(EDG_SIGNOFF_DIR)/report.json \
	    --item edge-eco:$(EDG_FINAL).gds:$(DESIGN).gds \
	    --item edge-eco:$(EDG_FINAL).def:$(DESIGN).def \
	    --item edge-views:$(EDG_VIEWS)/$(DESIGN).v \
	    --item edge-views:$(EDG_VIEWS)/$(DESIGN)_power.v \
	    --item edge-views:$(EDG_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item edge-views:$(EDG_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item edge-views:$(EDG_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(EDG_HANDOFF_SDC),--item edge-views:$(sdc)) \
	    $(foreach report,$(EDG_TIMING) $(EDG_BUILD)/timing/excerpt.rst,--item edge-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout, the map of the units and the spare islands of 2.8, as
# 2.7's, and the route demand over capacity of its global route, whole die
EDG_CONGESTION_REPORT := $(EDG_BUILD)/reports/5_1_congestion_incremental.rpt

edge-pictures: doc/$(EDG_DESIGN)_layout.png doc/$(EDG_DESIGN)_units.png doc/$(EDG_DESIGN)_islands.png \
                $(EDG_BUILD)/pictures/congestion.png

doc/$(EDG_DESIGN)_layout.png: $(EDG_FINAL).gds scripts/layout_pictures.py
	$(EDG_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(EDG_FINAL).def -rd gds=$(EDG_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(EDG_DESIGN)_units.png: $(EDG_FINAL).odb scripts/layout_pictures.py
	$(EDG_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(EDG_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

doc/$(EDG_DESIGN)_islands.png: $(EDG_FINAL).odb scripts/layout_pictures.py
	$(EDG_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(EDG_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(EDG_BUILD)/pictures/congestion.png: $(EDG_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(EDG_BUILD)/5_1_route_global.def \
	    --guide $(EDG_BUILD)/5_1_route_global.guide --report $(EDG_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.8" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.8 section, from 2.8's
# final layout; the commit they name is the one checked out
.PHONY: edge-doc-tables
edge-doc-tables: doc/$(EDG_DESIGN)_scan.inc

doc/$(EDG_DESIGN)_scan.inc: $(EDG_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(EDG_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.8 and of 2.7's layout
edge-area: $(EDG_FINAL).odb $(GAP_FINAL).odb scripts/area_figures.py
	@mkdir -p $(EDG_BUILD)/reports
	python3 scripts/area_figures.py $(EDG_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.8 placed" --module u_softchip_rf --json $(EDG_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(EDG_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.8 final" --module u_softchip_rf --json $(EDG_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(GAP_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.7 final" --module u_softchip_rf --json $(EDG_BUILD)/reports/area_2.7.json

# ----------------------------------------------------------------------
# Figures of 2.7 and 2.8
# ----------------------------------------------------------------------
# Every figure of 2.7's run 063, from the table of its record, beside
# the latest sign-off report of 2.8 in the build, for the run record of
# 2.8; EDG_COMPARE_BASE=REPORT takes a report of 2.7 in the build instead
EDG_COMPARE_BEFORE ?= 2.7 (run 063)
EDG_COMPARE_AFTER  ?= 2.8
EDG_COMPARE_OUT    ?= $(EDG_BUILD)/reports/figures.inc
EDG_COMPARE_BASE   ?= runs/063_figures.inc\#2.7

edge-compare: $(EDG_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(EDG_COMPARE_BEFORE)=$(EDG_COMPARE_BASE)" \
	    "$(EDG_COMPARE_AFTER)=$(EDG_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.7 and 2.8; make edge-compare" --out $(EDG_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power of one self-test run
# ----------------------------------------------------------------------
# One run of all six macros on the final netlist, in a two-state build
# with cell models from the typical Liberty, gives the activity of every
# pin; the final layout's extracted wires then give the power. Not part
# of the sign-off or its workload goal.
EDG_POWER_SIM  := $(EDG_BUILD)/power_sim
EDG_POWER_SAIF := $(EDG_POWER_SIM)/run.saif

.PHONY: edge-run-power
edge-run-power: $(EDG_POWER_SAIF) mbist/flow/run_power.tcl
	POWER_SAIF=$(EDG_POWER_SAIF) BUILD_DIR=$(EDG_BUILD) STAGE_SCRIPT=mbist/flow/run_power.tcl \
	    $(EDG_RUN) 9_run_power $(PNR) $(EDG_FLOW)/stage.tcl
	@grep '^Total' $(EDG_BUILD)/reports/mbist_run_power.rpt

$(EDG_POWER_SAIF): $(EDG_FINAL).odb $(GTD_CELL_MODELS) mbist/tb/mbist_power_tb.sv gated/tb/clock_gate_cell.v
	rm -rf $(EDG_POWER_SIM)/obj
	@mkdir -p $(EDG_POWER_SIM)
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mbist_power_tb -Mdir $(EDG_POWER_SIM)/obj mbist/tb/mbist_power_tb.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(EDG_FINAL).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(EDG_POWER_SIM)/build.log 2>&1
	$(EDG_POWER_SIM)/obj/Vmbist_power_tb +dump=$@ > $(EDG_POWER_SIM)/run.log 2>&1
	@grep -q '^MBIST RUN PASS' $(EDG_POWER_SIM)/run.log || { tail -n 5 $(EDG_POWER_SIM)/run.log; exit 1; }
	@grep '^mbist_power_tb' $(EDG_POWER_SIM)/run.log
