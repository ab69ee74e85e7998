# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.5
# ----------------------------------------------------------------------
ERR_CONFIG      := signoff/$(ERR_DESIGN).toml
ERR_FINAL       := $(ERR_BUILD)/7_eco
ERR_SIGNOFF_RC  := build/signoff/$(ERR_DESIGN)_rc
ERR_SIGNOFF_DIR := build/signoff/$(ERR_DESIGN)
ERR_VIEWS       := $(ERR_BUILD)/views
ERR_SIM_DIR     := $(ERR_BUILD)/sim
ERR_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(ERR_VIEWS)/$(DESIGN)_$(corner).lib)
ERR_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(ERR_VIEWS)/$(DESIGN)_$(corner).spef)
ERR_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ERR_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
ERR_HANDOFF_DIR := build/handoff_errata

.PHONY: errata-all errata-views errata-views-commit errata-parasitics errata-signoff errata-release \
        errata-own-checks errata-handoff errata-timing errata-check-floorplan errata-check-floorplan-bad \
        errata-check-dropin errata-check-dropin-bad errata-check-plan-final errata-scan-shift errata-scan-shift-bad \
        errata-reset-state errata-reset-state-synth errata-reset-state-bad errata-latency errata-rf-metrics \
        errata-check-sdc errata-check-abstract errata-check-abstract-bad errata-pictures errata-compare \
        errata-snapshot-hold errata-snapshot-hold-netlist errata-snapshot-hold-synth errata-area \
        errata-bench-checks errata-bench-ci errata-bench-missing

errata-all: errata-eco $(ERR_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 2.4's are, by the rules of eco/views.mk pointed at 2.5's
# layout, sign-off extraction and folder, through 2.3's view script and
# its model margin. The sub-make leaves out this include's own rules for
# the same files.
ERR_VIEW_VARS := ECO_FINAL=$(ERR_FINAL) ECO_SIGNOFF_OUT=$(ERR_SIGNOFF_RC) ECO_VIEWS=$(ERR_VIEWS) ERR_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

errata-views: $(ERR_FINAL).gds
	$(MAKE) $(ERR_VIEW_LIBS) $(ERR_VIEW_SPEFS) eco-views-check $(ERR_VIEW_VARS)

errata-views-commit: errata-views
	@mkdir -p errata/views
	cp $(addprefix $(ERR_VIEWS)/,$(COMMITTED_VIEWS)) errata/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
errata-parasitics: errata-all
	signoff run $(ERR_CONFIG) --only parasitics --out $(ERR_SIGNOFF_RC)
	$(MAKE) errata-views

errata-signoff: errata-parasitics
	signoff run $(ERR_CONFIG) --out $(ERR_SIGNOFF_DIR)
	$(MAKE) errata-own-checks

errata-release: errata-parasitics
	signoff run $(ERR_CONFIG) --release --out $(ERR_SIGNOFF_DIR)
	$(MAKE) errata-own-checks
	$(MAKE) errata-handoff

errata-own-checks: errata-check-floorplan errata-check-floorplan-bad errata-check-dropin errata-check-dropin-bad \
                  errata-check-plan errata-check-plan-final errata-check-plan-bad \
                  errata-scan-shift errata-scan-shift-bad errata-reset-state errata-reset-state-bad \
                  errata-latency errata-rf-metrics errata-check-sdc errata-check-abstract errata-check-abstract-bad \
                  errata-snapshot-hold errata-snapshot-hold-synth errata-snapshot-hold-netlist errata-bench-checks

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.4's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's and 2.4's
errata-check-floorplan: $(ERR_PLACED).odb
	@mkdir -p $(ERR_BUILD)/reports
	python3 scripts/check_floorplan.py $(ERR_PLACED).def --settings $(ERR_FLOW)/settings.tcl \
	    --start $(ERR_BUILD)/2_1_floorplan.def --sync-list $(ERR_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(ERR_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(ERR_PLACED).def --reference $(GTD_OUTLINE) --settings $(ERR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(ERR_PLACED).def --reference $(ERR_OUTLINE_2_4) --settings $(ERR_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
ERR_MOVED_PLACED := $(ERR_BUILD)/faults/moved_pin_placed.def

errata-check-floorplan-bad: $(ERR_PLACED).odb
	@mkdir -p $(dir $(ERR_MOVED_PLACED)) $(ERR_BUILD)/reports
	@python3 scripts/move_def_pin.py $(ERR_PLACED).def $(ERR_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(ERR_MOVED_PLACED) --reference $(ERR_OUTLINE_2_4) --settings $(ERR_FLOW)/settings.tcl \
	    > $(ERR_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(ERR_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(ERR_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.5, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0 to 2.4
errata-check-dropin: $(ERR_FINAL).odb
	python3 scripts/check_dropin.py $(ERR_FINAL).def --reference $(GTD_OUTLINE) --settings $(ERR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(ERR_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(ERR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(ERR_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(ERR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(ERR_FINAL).def --reference $(MBS_OUTLINE_2_3) --settings $(ERR_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(ERR_FINAL).def --reference $(ERR_OUTLINE_2_4) --settings $(ERR_FLOW)/settings.tcl

ERR_MOVED_DEF := $(ERR_BUILD)/faults/moved_pin.def

errata-check-dropin-bad: $(ERR_FINAL).odb
	@mkdir -p $(dir $(ERR_MOVED_DEF)) $(ERR_BUILD)/reports
	@python3 scripts/move_def_pin.py $(ERR_FINAL).def $(ERR_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(ERR_MOVED_DEF) --reference $(ERR_OUTLINE_2_4) --settings $(ERR_FLOW)/settings.tcl \
	    > $(ERR_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(ERR_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(ERR_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.4, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
errata-check-plan-final: $(ERR_FINAL).odb
	@mkdir -p $(ERR_BUILD)/reports
	$(ERR_SPARE_CHECK) $(ERR_FINAL).def --json $(ERR_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
ERR_SCAN_MAP   := $(ERR_SIM_DIR)/scan_chain_map.svh
ERR_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(ERR_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
ERR_NO_SPARES := $(ERR_SIM_DIR)/without_spares.v

$(ERR_SCAN_MAP): $(ERR_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(ERR_FINAL).v --prefix spare_ --out $(ERR_NO_SPARES)
	python3 scripts/scan_map.py $(ERR_BUILD)/scan_chains.txt --netlist $(ERR_NO_SPARES) --out $@

errata-scan-shift: $(ERR_SCAN_MAP)
	$(call simulate,mbist_scan_shift,$(ERR_SCAN_BENCH) $(ERR_FINAL).v)

errata-scan-shift-bad: $(ERR_SCAN_MAP)
	python3 scripts/scan_faults.py $(ERR_BUILD)/scan_chains.txt --netlist $(ERR_FINAL).v --out-dir $(ERR_SIM_DIR)/faults
	$(call must_fail,mbist_scan_bypass,$(ERR_SCAN_BENCH) $(ERR_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,mbist_scan_swap,$(ERR_SCAN_BENCH) $(ERR_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.5 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
# The self-test registers are read over AHB, so a second bench reads
# them after each reset and holds them known and at their reset values
ERR_REGISTER_BENCH := $(SIM_TOP) mbist_reset_tb mbist/tb/mbist_reset_tb.sv $(SIM_MODELS)

errata-reset-state-synth: $(ERR_NETLIST)
	$(call simulate,mbist_reset_rtl,$(GTD_RESET_BENCH) $(ERR_RTL))
	$(call simulate,mbist_reset_netlist,$(GTD_RESET_BENCH) $(ERR_NETLIST))
	$(call simulate,mbist_registers_rtl,$(ERR_REGISTER_BENCH) $(ERR_RTL))
	$(call simulate,mbist_registers_netlist,$(ERR_REGISTER_BENCH) $(ERR_NETLIST))

errata-reset-state: errata-reset-state-synth $(ERR_FINAL).odb
	$(call simulate,mbist_reset_final,$(GTD_RESET_BENCH) $(ERR_FINAL).v)
	$(call simulate,mbist_registers_final,$(ERR_REGISTER_BENCH) $(ERR_FINAL).v)

# A copy of the 2.5 sources whose status crossing loses the reset of its
# request flop, and one whose collars lose the reset of their fail bit;
# this target passes only if the watch fails on the first and the
# register bench on the second
ERR_RESET_FAULT    := $(ERR_SIM_DIR)/reset_fault
ERR_REGISTER_FAULT := $(ERR_SIM_DIR)/register_fault

errata-reset-state-bad: $(ERR_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(ERR_SRC)/rtl --out $(ERR_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,mbist_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(ERR_SRC)/rtl/%,$(ERR_RESET_FAULT)/%,$(ERR_RTL)))
	python3 scripts/drop_reset.py --rtl $(ERR_SRC)/rtl --out $(ERR_REGISTER_FAULT) --file mbist_collar.v --register fail
	$(call must_fail,mbist_register_fault,$(ERR_REGISTER_BENCH) $(patsubst $(ERR_SRC)/rtl/%,$(ERR_REGISTER_FAULT)/%,$(ERR_RTL)))

errata-latency: $(ERR_SRC)/tests/cases/smoke.hex
	$(call simulate,mbist_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(ERR_RTL) $(SIM_MODELS))

errata-rf-metrics: $(ERR_FINAL).odb
	python3 scripts/rf_metrics.py $(ERR_FINAL).def --lef $(LEFS) --json $(ERR_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.5's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0.
# The bench expects 2.2's ID unless told, so it is given the ID of the
# patched RTL.
ERR_HOLD_DIR := $(ERR_BUILD)/snapshot_hold
ERR_ID        = $(call rtl_identity,$(ERR_SRC)/rtl)

# err_hold_cases: log folder, sources
define err_hold_cases
	@if [ -z "$(ERR_ID)" ]; then echo "no IDENTITY in $(ERR_SRC)/rtl/ahb_regs.v"; exit 1; fi
	$(call gec_hold_cases,$(1),$(2),+id=$(ERR_ID))
endef

errata-snapshot-hold: $(ERR_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call err_hold_cases,$(ERR_HOLD_DIR)/rtl,$(ERR_RTL))

errata-snapshot-hold-synth: $(ERR_NETLIST) $(GEC_HOLD_TB)
	$(call err_hold_cases,$(ERR_HOLD_DIR)/synth,$(ERR_NETLIST))

errata-snapshot-hold-netlist: $(ERR_FINAL).odb $(GEC_HOLD_TB)
	$(call err_hold_cases,$(ERR_HOLD_DIR)/final,$(ERR_FINAL).v)

# ----------------------------------------------------------------------
# Benches of 2.5
# ----------------------------------------------------------------------
# The benches of 2.5 stand in errata/bench.mk, which names its own checks
# in ERR_BENCH_CHECKS and those that CI runs in ERR_BENCH_CI. Without
# them the own checks fail, since nothing has tested the release.
errata-bench-checks:
	$(MAKE) $(or $(strip $(ERR_BENCH_CHECKS)),errata-bench-missing)

errata-bench-ci:
	$(MAKE) $(or $(strip $(ERR_BENCH_CI)),errata-bench-missing)

errata-bench-missing:
	@echo "no bench check of 2.5: errata/bench.mk names none in ERR_BENCH_CHECKS or ERR_BENCH_CI"; exit 1

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef ERR_SUBMAKE
# err_handoff_sdc: mode, corner
define err_handoff_sdc
$(ERR_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(ERR_VIEWS)/$(DESIGN)_$(2).lib $(ERR_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(ERR_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(ERR_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(ERR_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(ERR_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(ERR_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(ERR_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call err_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of errata-views; here they are
# only read
$(ERR_VIEWS)/$(DESIGN)_%.lib $(ERR_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make errata-views first" >&2; exit 1
endif

errata-check-sdc: $(ERR_HANDOFF_SDC)
	@mkdir -p $(ERR_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(ERR_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(ERR_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(ERR_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(ERR_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against the committed abstracts
# of 2.4, 2.3, 2.2, 2.1 and 2.0: outline and every pin's direction, use,
# layer and shapes
ERR_RELEASED_LEF := mbist/views/$(DESIGN).lef

errata-check-abstract: $(ERR_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --def $(ERR_FINAL).def \
	    --settings $(ERR_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --reference $(ERR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --reference $(MBS_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(ERR_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
ERR_BAD_LEF := $(ERR_BUILD)/faults/$(DESIGN)_moved_pin.lef

errata-check-abstract-bad: $(ERR_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(ERR_BAD_LEF)) $(ERR_BUILD)/reports
	@python3 scripts/move_pin.py $(ERR_VIEWS)/$(DESIGN).lef $(ERR_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(ERR_BAD_LEF) --def $(ERR_FINAL).def --settings $(ERR_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(ERR_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(ERR_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(ERR_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.5, as it should"; \
	else \
	    tail -n 3 $(ERR_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(ERR_BAD_LEF) --reference $(ERR_RELEASED_LEF) \
	    > $(ERR_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(ERR_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(ERR_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.4's abstract, as it should"; \
	else \
	    tail -n 3 $(ERR_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.4"; exit 1; \
	fi

ERR_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ERR_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

errata-timing: $(ERR_BUILD)/timing/excerpt.rst

$(ERR_BUILD)/timing/excerpt.rst: $(ERR_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(ERR_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(ERR_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make errata-signoff first" >&2; exit 1

errata-handoff: $(ERR_SIGNOFF_DIR)/report.json
	$(MAKE) errata-views
	$(MAKE) errata-check-abstract errata-check-sdc errata-timing
	python3 scripts/handoff.py --out $(ERR_HANDOFF_DIR) --design $(DESIGN) --signoff $(ERR_SIGNOFF_DIR)/report.json \
	    --item errata-eco:$(ERR_FINAL).gds:$(DESIGN).gds \
	    --item errata-eco:$(ERR_FINAL).def:$(DESIGN).def \
	    --item errata-views:$(ERR_VIEWS)/$(DESIGN).v \
	    --item errata-views:$(ERR_VIEWS)/$(DESIGN)_power.v \
	    --item errata-views:$(ERR_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item errata-views:$(ERR_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item errata-views:$(ERR_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(ERR_HANDOFF_SDC),--item errata-views:$(sdc)) \
	    $(foreach report,$(ERR_TIMING) $(ERR_BUILD)/timing/excerpt.rst,--item errata-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout, the map of the units and the spare islands of 2.5, as
# 2.4's, and the route demand over capacity of its global route, whole die
ERR_CONGESTION_REPORT := $(ERR_BUILD)/reports/5_1_congestion_incremental.rpt

errata-pictures: doc/$(ERR_DESIGN)_layout.png doc/$(ERR_DESIGN)_units.png doc/$(ERR_DESIGN)_islands.png \
                $(ERR_BUILD)/pictures/congestion.png

doc/$(ERR_DESIGN)_layout.png: $(ERR_FINAL).gds scripts/layout_pictures.py
	$(ERR_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(ERR_FINAL).def -rd gds=$(ERR_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(ERR_DESIGN)_units.png: $(ERR_FINAL).odb scripts/layout_pictures.py
	$(ERR_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(ERR_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

doc/$(ERR_DESIGN)_islands.png: $(ERR_FINAL).odb scripts/layout_pictures.py
	$(ERR_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(ERR_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(ERR_BUILD)/pictures/congestion.png: $(ERR_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(ERR_BUILD)/5_1_route_global.def \
	    --guide $(ERR_BUILD)/5_1_route_global.guide --report $(ERR_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.5" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.5 section, from 2.5's
# final layout; the commit they name is the one checked out
.PHONY: errata-doc-tables
errata-doc-tables: doc/$(ERR_DESIGN)_scan.inc

doc/$(ERR_DESIGN)_scan.inc: $(ERR_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(ERR_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.5 and of 2.4's layout
errata-area: $(ERR_FINAL).odb $(MBS_FINAL).odb scripts/area_figures.py
	@mkdir -p $(ERR_BUILD)/reports
	python3 scripts/area_figures.py $(ERR_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.5 placed" --module u_softchip_rf --json $(ERR_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(ERR_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.5 final" --module u_softchip_rf --json $(ERR_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(MBS_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.4 final" --module u_softchip_rf --json $(ERR_BUILD)/reports/area_2.4.json

# ----------------------------------------------------------------------
# Figures of 2.4 and 2.5
# ----------------------------------------------------------------------
# Every figure of 2.4's run 046, from the table of its record, beside
# the latest sign-off report of 2.5 in the build, for the run record of
# 2.5; ERR_COMPARE_BASE=REPORT takes a report of 2.4 in the build instead
ERR_COMPARE_BEFORE ?= 2.4 (run 046)
ERR_COMPARE_AFTER  ?= 2.5
ERR_COMPARE_OUT    ?= $(ERR_BUILD)/reports/figures.inc
ERR_COMPARE_BASE   ?= runs/046_figures.inc\#2.4

errata-compare: $(ERR_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(ERR_COMPARE_BEFORE)=$(ERR_COMPARE_BASE)" \
	    "$(ERR_COMPARE_AFTER)=$(ERR_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.4 and 2.5; make errata-compare" --out $(ERR_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power of one self-test run
# ----------------------------------------------------------------------
# One run of all six macros on the final netlist, in a two-state build
# with cell models from the typical Liberty, gives the activity of every
# pin; the final layout's extracted wires then give the power. Not part
# of the sign-off or its workload goal.
ERR_POWER_SIM  := $(ERR_BUILD)/power_sim
ERR_POWER_SAIF := $(ERR_POWER_SIM)/run.saif

.PHONY: errata-run-power
errata-run-power: $(ERR_POWER_SAIF) mbist/flow/run_power.tcl
	POWER_SAIF=$(ERR_POWER_SAIF) BUILD_DIR=$(ERR_BUILD) STAGE_SCRIPT=mbist/flow/run_power.tcl \
	    $(ERR_RUN) 9_run_power $(PNR) $(ERR_FLOW)/stage.tcl
	@grep '^Total' $(ERR_BUILD)/reports/mbist_run_power.rpt

$(ERR_POWER_SAIF): $(ERR_FINAL).odb $(GTD_CELL_MODELS) mbist/tb/mbist_power_tb.sv gated/tb/clock_gate_cell.v
	rm -rf $(ERR_POWER_SIM)/obj
	@mkdir -p $(ERR_POWER_SIM)
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mbist_power_tb -Mdir $(ERR_POWER_SIM)/obj mbist/tb/mbist_power_tb.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(ERR_FINAL).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(ERR_POWER_SIM)/build.log 2>&1
	$(ERR_POWER_SIM)/obj/Vmbist_power_tb +dump=$@ > $(ERR_POWER_SIM)/run.log 2>&1
	@grep -q '^MBIST RUN PASS' $(ERR_POWER_SIM)/run.log || { tail -n 5 $(ERR_POWER_SIM)/run.log; exit 1; }
	@grep '^mbist_power_tb' $(ERR_POWER_SIM)/run.log
