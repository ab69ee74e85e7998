# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.4
# ----------------------------------------------------------------------
MBS_CONFIG      := signoff/$(MBS_DESIGN).toml
MBS_FINAL       := $(MBS_BUILD)/7_eco
MBS_SIGNOFF_RC  := build/signoff/$(MBS_DESIGN)_rc
MBS_SIGNOFF_DIR := build/signoff/$(MBS_DESIGN)
MBS_VIEWS       := $(MBS_BUILD)/views
MBS_SIM_DIR     := $(MBS_BUILD)/sim
MBS_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(MBS_VIEWS)/$(DESIGN)_$(corner).lib)
MBS_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(MBS_VIEWS)/$(DESIGN)_$(corner).spef)
MBS_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(MBS_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
MBS_HANDOFF_DIR := build/handoff_mbist

.PHONY: mbist-all mbist-views mbist-views-commit mbist-parasitics mbist-signoff mbist-release \
        mbist-own-checks mbist-handoff mbist-timing mbist-check-floorplan mbist-check-floorplan-bad \
        mbist-check-dropin mbist-check-dropin-bad mbist-check-plan-final mbist-scan-shift mbist-scan-shift-bad \
        mbist-reset-state mbist-reset-state-synth mbist-reset-state-bad mbist-latency mbist-rf-metrics \
        mbist-check-sdc mbist-check-abstract mbist-check-abstract-bad mbist-pictures mbist-compare \
        mbist-snapshot-hold mbist-snapshot-hold-netlist mbist-snapshot-hold-synth mbist-area \
        mbist-bench-checks mbist-bench-ci mbist-bench-missing

mbist-all: mbist-eco $(MBS_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 2.3's are, by the rules of eco/views.mk pointed at 2.4's
# layout, sign-off extraction and folder, through 2.3's view script and
# its model margin. The sub-make leaves out this include's own rules for
# the same files.
MBS_VIEW_VARS := ECO_FINAL=$(MBS_FINAL) ECO_SIGNOFF_OUT=$(MBS_SIGNOFF_RC) ECO_VIEWS=$(MBS_VIEWS) MBS_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

mbist-views: $(MBS_FINAL).gds
	$(MAKE) $(MBS_VIEW_LIBS) $(MBS_VIEW_SPEFS) eco-views-check $(MBS_VIEW_VARS)

mbist-views-commit: mbist-views
	@mkdir -p mbist/views
	cp $(addprefix $(MBS_VIEWS)/,$(COMMITTED_VIEWS)) mbist/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
mbist-parasitics: mbist-all
	signoff run $(MBS_CONFIG) --only parasitics --out $(MBS_SIGNOFF_RC)
	$(MAKE) mbist-views

mbist-signoff: mbist-parasitics
	signoff run $(MBS_CONFIG) --out $(MBS_SIGNOFF_DIR)
	$(MAKE) mbist-own-checks

mbist-release: mbist-parasitics
	signoff run $(MBS_CONFIG) --release --out $(MBS_SIGNOFF_DIR)
	$(MAKE) mbist-own-checks
	$(MAKE) mbist-handoff

mbist-own-checks: mbist-check-floorplan mbist-check-floorplan-bad mbist-check-dropin mbist-check-dropin-bad \
                  mbist-check-plan mbist-check-plan-final mbist-check-plan-bad \
                  mbist-scan-shift mbist-scan-shift-bad mbist-reset-state mbist-reset-state-bad \
                  mbist-latency mbist-rf-metrics mbist-check-sdc mbist-check-abstract mbist-check-abstract-bad \
                  mbist-snapshot-hold mbist-snapshot-hold-synth mbist-snapshot-hold-netlist mbist-bench-checks

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.4's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's and 2.3's
mbist-check-floorplan: $(MBS_PLACED).odb
	@mkdir -p $(MBS_BUILD)/reports
	python3 scripts/check_floorplan.py $(MBS_PLACED).def --settings $(MBS_FLOW)/settings.tcl \
	    --start $(MBS_BUILD)/2_1_floorplan.def --sync-list $(MBS_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(MBS_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(MBS_PLACED).def --reference $(GTD_OUTLINE) --settings $(MBS_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(MBS_PLACED).def --reference $(MBS_OUTLINE_2_3) --settings $(MBS_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
MBS_MOVED_PLACED := $(MBS_BUILD)/faults/moved_pin_placed.def

mbist-check-floorplan-bad: $(MBS_PLACED).odb
	@mkdir -p $(dir $(MBS_MOVED_PLACED)) $(MBS_BUILD)/reports
	@python3 scripts/move_def_pin.py $(MBS_PLACED).def $(MBS_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(MBS_MOVED_PLACED) --reference $(MBS_OUTLINE_2_3) --settings $(MBS_FLOW)/settings.tcl \
	    > $(MBS_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(MBS_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(MBS_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.4, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0, 2.1, 2.2 and 2.3
mbist-check-dropin: $(MBS_FINAL).odb
	python3 scripts/check_dropin.py $(MBS_FINAL).def --reference $(GTD_OUTLINE) --settings $(MBS_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(MBS_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(MBS_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(MBS_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(MBS_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(MBS_FINAL).def --reference $(MBS_OUTLINE_2_3) --settings $(MBS_FLOW)/settings.tcl

MBS_MOVED_DEF := $(MBS_BUILD)/faults/moved_pin.def

mbist-check-dropin-bad: $(MBS_FINAL).odb
	@mkdir -p $(dir $(MBS_MOVED_DEF)) $(MBS_BUILD)/reports
	@python3 scripts/move_def_pin.py $(MBS_FINAL).def $(MBS_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(MBS_MOVED_DEF) --reference $(MBS_OUTLINE_2_3) --settings $(MBS_FLOW)/settings.tcl \
	    > $(MBS_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(MBS_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(MBS_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.3, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
mbist-check-plan-final: $(MBS_FINAL).odb
	@mkdir -p $(MBS_BUILD)/reports
	$(MBS_SPARE_CHECK) $(MBS_FINAL).def --json $(MBS_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
MBS_SCAN_MAP   := $(MBS_SIM_DIR)/scan_chain_map.svh
MBS_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(MBS_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
MBS_NO_SPARES := $(MBS_SIM_DIR)/without_spares.v

$(MBS_SCAN_MAP): $(MBS_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(MBS_FINAL).v --prefix spare_ --out $(MBS_NO_SPARES)
	python3 scripts/scan_map.py $(MBS_BUILD)/scan_chains.txt --netlist $(MBS_NO_SPARES) --out $@

mbist-scan-shift: $(MBS_SCAN_MAP)
	$(call simulate,mbist_scan_shift,$(MBS_SCAN_BENCH) $(MBS_FINAL).v)

mbist-scan-shift-bad: $(MBS_SCAN_MAP)
	python3 scripts/scan_faults.py $(MBS_BUILD)/scan_chains.txt --netlist $(MBS_FINAL).v --out-dir $(MBS_SIM_DIR)/faults
	$(call must_fail,mbist_scan_bypass,$(MBS_SCAN_BENCH) $(MBS_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,mbist_scan_swap,$(MBS_SCAN_BENCH) $(MBS_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.4 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
# The self-test registers are read over AHB, so a second bench reads
# them after each reset and holds them known and at their reset values
MBS_REGISTER_BENCH := $(SIM_TOP) mbist_reset_tb mbist/tb/mbist_reset_tb.sv $(SIM_MODELS)

mbist-reset-state-synth: $(MBS_NETLIST)
	$(call simulate,mbist_reset_rtl,$(GTD_RESET_BENCH) $(MBS_RTL))
	$(call simulate,mbist_reset_netlist,$(GTD_RESET_BENCH) $(MBS_NETLIST))
	$(call simulate,mbist_registers_rtl,$(MBS_REGISTER_BENCH) $(MBS_RTL))
	$(call simulate,mbist_registers_netlist,$(MBS_REGISTER_BENCH) $(MBS_NETLIST))

mbist-reset-state: mbist-reset-state-synth $(MBS_FINAL).odb
	$(call simulate,mbist_reset_final,$(GTD_RESET_BENCH) $(MBS_FINAL).v)
	$(call simulate,mbist_registers_final,$(MBS_REGISTER_BENCH) $(MBS_FINAL).v)

# A copy of the 2.4 sources whose status crossing loses the reset of its
# request flop, and one whose collars lose the reset of their fail bit;
# this target passes only if the watch fails on the first and the
# register bench on the second
MBS_RESET_FAULT    := $(MBS_SIM_DIR)/reset_fault
MBS_REGISTER_FAULT := $(MBS_SIM_DIR)/register_fault

mbist-reset-state-bad: $(MBS_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(MBS_SRC)/rtl --out $(MBS_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,mbist_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(MBS_SRC)/rtl/%,$(MBS_RESET_FAULT)/%,$(MBS_RTL)))
	python3 scripts/drop_reset.py --rtl $(MBS_SRC)/rtl --out $(MBS_REGISTER_FAULT) --file mbist_collar.v --register fail
	$(call must_fail,mbist_register_fault,$(MBS_REGISTER_BENCH) $(patsubst $(MBS_SRC)/rtl/%,$(MBS_REGISTER_FAULT)/%,$(MBS_RTL)))

mbist-latency: $(MBS_SRC)/tests/cases/smoke.hex
	$(call simulate,mbist_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(MBS_RTL) $(SIM_MODELS))

mbist-rf-metrics: $(MBS_FINAL).odb
	python3 scripts/rf_metrics.py $(MBS_FINAL).def --lef $(LEFS) --json $(MBS_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.4's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0.
# The bench expects 2.2's ID unless told, so it is given the ID of the
# patched RTL.
MBS_HOLD_DIR := $(MBS_BUILD)/snapshot_hold
MBS_ID        = $(call rtl_identity,$(MBS_SRC)/rtl)

# mbs_hold_cases: log folder, sources
define mbs_hold_cases
	@if [ -z "$(MBS_ID)" ]; then echo "no IDENTITY in $(MBS_SRC)/rtl/ahb_regs.v"; exit 1; fi
	$(call gec_hold_cases,$(1),$(2),+id=$(MBS_ID))
endef

mbist-snapshot-hold: $(MBS_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call mbs_hold_cases,$(MBS_HOLD_DIR)/rtl,$(MBS_RTL))

mbist-snapshot-hold-synth: $(MBS_NETLIST) $(GEC_HOLD_TB)
	$(call mbs_hold_cases,$(MBS_HOLD_DIR)/synth,$(MBS_NETLIST))

mbist-snapshot-hold-netlist: $(MBS_FINAL).odb $(GEC_HOLD_TB)
	$(call mbs_hold_cases,$(MBS_HOLD_DIR)/final,$(MBS_FINAL).v)

# ----------------------------------------------------------------------
# Benches of 2.4
# ----------------------------------------------------------------------
# The self-test benches stand in mbist/bench.mk, which the Makefile reads
# when present; it names its own checks in MBS_BENCH_CHECKS and those
# that CI runs in MBS_BENCH_CI. Without them the own checks fail, since
# nothing has tested the self-test.
mbist-bench-checks:
	$(MAKE) $(or $(strip $(MBS_BENCH_CHECKS)),mbist-bench-missing)

mbist-bench-ci:
	$(MAKE) $(or $(strip $(MBS_BENCH_CI)),mbist-bench-missing)

mbist-bench-missing:
	@echo "no bench check of 2.4: mbist/bench.mk names none in MBS_BENCH_CHECKS or MBS_BENCH_CI"; exit 1

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef MBS_SUBMAKE
# mbs_handoff_sdc: mode, corner
define mbs_handoff_sdc
$(MBS_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(MBS_VIEWS)/$(DESIGN)_$(2).lib $(MBS_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(MBS_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(MBS_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(MBS_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(MBS_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(MBS_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(MBS_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call mbs_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of mbist-views; here they are
# only read
$(MBS_VIEWS)/$(DESIGN)_%.lib $(MBS_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make mbist-views first" >&2; exit 1
endif

mbist-check-sdc: $(MBS_HANDOFF_SDC)
	@mkdir -p $(MBS_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(MBS_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(MBS_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(MBS_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(MBS_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against the committed abstracts
# of 2.3, 2.2, 2.1 and 2.0: outline and every pin's direction, use, layer
# and shapes
MBS_RELEASED_LEF := spares/views/$(DESIGN).lef

mbist-check-abstract: $(MBS_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(MBS_VIEWS)/$(DESIGN).lef --def $(MBS_FINAL).def \
	    --settings $(MBS_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(MBS_VIEWS)/$(DESIGN).lef --reference $(MBS_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(MBS_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(MBS_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(MBS_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
MBS_BAD_LEF := $(MBS_BUILD)/faults/$(DESIGN)_moved_pin.lef

mbist-check-abstract-bad: $(MBS_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(MBS_BAD_LEF)) $(MBS_BUILD)/reports
	@python3 scripts/move_pin.py $(MBS_VIEWS)/$(DESIGN).lef $(MBS_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(MBS_BAD_LEF) --def $(MBS_FINAL).def --settings $(MBS_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(MBS_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(MBS_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(MBS_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.4, as it should"; \
	else \
	    tail -n 3 $(MBS_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(MBS_BAD_LEF) --reference $(MBS_RELEASED_LEF) \
	    > $(MBS_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(MBS_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(MBS_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.3's abstract, as it should"; \
	else \
	    tail -n 3 $(MBS_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.3"; exit 1; \
	fi

MBS_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(MBS_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

mbist-timing: $(MBS_BUILD)/timing/excerpt.rst

$(MBS_BUILD)/timing/excerpt.rst: $(MBS_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(MBS_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(MBS_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make mbist-signoff first" >&2; exit 1

mbist-handoff: $(MBS_SIGNOFF_DIR)/report.json
	$(MAKE) mbist-views
	$(MAKE) mbist-check-abstract mbist-check-sdc mbist-timing
	python3 scripts/handoff.py --out $(MBS_HANDOFF_DIR) --design $(DESIGN) --signoff $(MBS_SIGNOFF_DIR)/report.json \
	    --item mbist-eco:$(MBS_FINAL).gds:$(DESIGN).gds \
	    --item mbist-eco:$(MBS_FINAL).def:$(DESIGN).def \
	    --item mbist-views:$(MBS_VIEWS)/$(DESIGN).v \
	    --item mbist-views:$(MBS_VIEWS)/$(DESIGN)_power.v \
	    --item mbist-views:$(MBS_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item mbist-views:$(MBS_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item mbist-views:$(MBS_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(MBS_HANDOFF_SDC),--item mbist-views:$(sdc)) \
	    $(foreach report,$(MBS_TIMING) $(MBS_BUILD)/timing/excerpt.rst,--item mbist-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout, the map of the units and the spare islands of 2.4, as
# 2.3's, and the route demand over capacity of its global route, whole die
MBS_CONGESTION_REPORT := $(MBS_BUILD)/reports/5_1_congestion_incremental.rpt

mbist-pictures: doc/$(MBS_DESIGN)_layout.png doc/$(MBS_DESIGN)_units.png doc/$(MBS_DESIGN)_islands.png \
                $(MBS_BUILD)/pictures/congestion.png

doc/$(MBS_DESIGN)_layout.png: $(MBS_FINAL).gds scripts/layout_pictures.py
	$(MBS_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(MBS_FINAL).def -rd gds=$(MBS_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(MBS_DESIGN)_units.png: $(MBS_FINAL).odb scripts/layout_pictures.py
	$(MBS_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(MBS_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

doc/$(MBS_DESIGN)_islands.png: $(MBS_FINAL).odb scripts/layout_pictures.py
	$(MBS_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(MBS_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(MBS_BUILD)/pictures/congestion.png: $(MBS_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(MBS_BUILD)/5_1_route_global.def \
	    --guide $(MBS_BUILD)/5_1_route_global.guide --report $(MBS_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.4" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.4 section, from 2.4's
# final layout; the commit they name is the one checked out
.PHONY: mbist-doc-tables
mbist-doc-tables: doc/$(MBS_DESIGN)_scan.inc

doc/$(MBS_DESIGN)_scan.inc: $(MBS_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(MBS_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.4 and of 2.3's layout
mbist-area: $(MBS_FINAL).odb $(SPR_FINAL).odb scripts/area_figures.py
	@mkdir -p $(MBS_BUILD)/reports
	python3 scripts/area_figures.py $(MBS_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.4 placed" --module u_softchip_rf --json $(MBS_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(MBS_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.4 final" --module u_softchip_rf --json $(MBS_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(SPR_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.3 final" --module u_softchip_rf --json $(MBS_BUILD)/reports/area_2.3.json

# ----------------------------------------------------------------------
# Figures of 2.3 and 2.4
# ----------------------------------------------------------------------
# Every figure of 2.3's run 041, from the table of its record, beside
# the latest sign-off report of 2.4 in the build, for the run record of
# 2.4; MBS_COMPARE_BASE=REPORT takes a report of 2.3 in the build instead
MBS_COMPARE_BEFORE ?= 2.3 (run 041)
MBS_COMPARE_AFTER  ?= 2.4
MBS_COMPARE_OUT    ?= $(MBS_BUILD)/reports/figures.inc
MBS_COMPARE_BASE   ?= runs/041_figures.inc\#2.3 (run 041)

mbist-compare: $(MBS_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(MBS_COMPARE_BEFORE)=$(MBS_COMPARE_BASE)" \
	    "$(MBS_COMPARE_AFTER)=$(MBS_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.3 and 2.4; make mbist-compare" --out $(MBS_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power of one self-test run
# ----------------------------------------------------------------------
# One run of all six macros on the final netlist, in a two-state build
# with cell models from the typical Liberty, gives the activity of every
# pin; the final layout's extracted wires then give the power. Not part
# of the sign-off or its workload goal.
MBS_POWER_SIM  := $(MBS_BUILD)/power_sim
MBS_POWER_SAIF := $(MBS_POWER_SIM)/run.saif

.PHONY: mbist-run-power
mbist-run-power: $(MBS_POWER_SAIF) mbist/flow/run_power.tcl
	POWER_SAIF=$(MBS_POWER_SAIF) BUILD_DIR=$(MBS_BUILD) STAGE_SCRIPT=mbist/flow/run_power.tcl \
	    $(MBS_RUN) 9_run_power $(PNR) $(MBS_FLOW)/stage.tcl
	@grep '^Total' $(MBS_BUILD)/reports/mbist_run_power.rpt

$(MBS_POWER_SAIF): $(MBS_FINAL).odb $(GTD_CELL_MODELS) mbist/tb/mbist_power_tb.sv gated/tb/clock_gate_cell.v
	rm -rf $(MBS_POWER_SIM)/obj
	@mkdir -p $(MBS_POWER_SIM)
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mbist_power_tb -Mdir $(MBS_POWER_SIM)/obj mbist/tb/mbist_power_tb.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(MBS_FINAL).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(MBS_POWER_SIM)/build.log 2>&1
	$(MBS_POWER_SIM)/obj/Vmbist_power_tb +dump=$@ > $(MBS_POWER_SIM)/run.log 2>&1
	@grep -q '^MBIST RUN PASS' $(MBS_POWER_SIM)/run.log || { tail -n 5 $(MBS_POWER_SIM)/run.log; exit 1; }
	@grep '^mbist_power_tb' $(MBS_POWER_SIM)/run.log
