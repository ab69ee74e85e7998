# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.6
# ----------------------------------------------------------------------
FRQ_CONFIG      := signoff/$(FRQ_DESIGN).toml
FRQ_FINAL       := $(FRQ_BUILD)/7_eco
FRQ_SIGNOFF_RC  := build/signoff/$(FRQ_DESIGN)_rc
FRQ_SIGNOFF_DIR := build/signoff/$(FRQ_DESIGN)
FRQ_VIEWS       := $(FRQ_BUILD)/views
FRQ_SIM_DIR     := $(FRQ_BUILD)/sim
FRQ_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(FRQ_VIEWS)/$(DESIGN)_$(corner).lib)
FRQ_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(FRQ_VIEWS)/$(DESIGN)_$(corner).spef)
FRQ_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FRQ_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
FRQ_HANDOFF_DIR := build/handoff_freq

.PHONY: freq-all freq-views freq-views-commit freq-parasitics freq-signoff freq-release \
        freq-own-checks freq-handoff freq-timing freq-check-floorplan freq-check-floorplan-bad \
        freq-check-dropin freq-check-dropin-bad freq-check-plan-final freq-scan-shift freq-scan-shift-bad \
        freq-reset-state freq-reset-state-synth freq-reset-state-bad freq-latency freq-rf-metrics \
        freq-check-sdc freq-check-abstract freq-check-abstract-bad freq-pictures freq-compare \
        freq-snapshot-hold freq-snapshot-hold-netlist freq-snapshot-hold-synth freq-area \
        freq-bench-checks freq-bench-ci freq-bench-missing

freq-all: freq-eco $(FRQ_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 2.5's are, by the rules of eco/views.mk pointed at 2.6's
# layout, sign-off extraction and folder, through 2.3's view script and
# its model margin. The sub-make leaves out this include's own rules for
# the same files.
FRQ_VIEW_VARS := ECO_FINAL=$(FRQ_FINAL) ECO_SIGNOFF_OUT=$(FRQ_SIGNOFF_RC) ECO_VIEWS=$(FRQ_VIEWS) FRQ_SUBMAKE=1 \
                 ECO_VIEW_SCRIPT=$(SPR_FLOW)/views.tcl

freq-views: $(FRQ_FINAL).gds
	$(MAKE) $(FRQ_VIEW_LIBS) $(FRQ_VIEW_SPEFS) eco-views-check $(FRQ_VIEW_VARS)

freq-views-commit: freq-views
	@mkdir -p freq/views
	cp $(addprefix $(FRQ_VIEWS)/,$(COMMITTED_VIEWS)) freq/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first
freq-parasitics: freq-all
	signoff run $(FRQ_CONFIG) --only parasitics --out $(FRQ_SIGNOFF_RC)
	$(MAKE) freq-views

freq-signoff: freq-parasitics
	signoff run $(FRQ_CONFIG) --out $(FRQ_SIGNOFF_DIR)
	$(MAKE) freq-own-checks

freq-release: freq-parasitics
	signoff run $(FRQ_CONFIG) --release --out $(FRQ_SIGNOFF_DIR)
	$(MAKE) freq-own-checks
	$(MAKE) freq-handoff

freq-own-checks: freq-check-floorplan freq-check-floorplan-bad freq-check-dropin freq-check-dropin-bad \
                  freq-check-plan freq-check-plan-final freq-check-plan-bad \
                  freq-scan-shift freq-scan-shift-bad freq-reset-state freq-reset-state-bad \
                  freq-latency freq-rf-metrics freq-check-sdc freq-check-abstract freq-check-abstract-bad \
                  freq-snapshot-hold freq-snapshot-hold-synth freq-snapshot-hold-netlist freq-bench-checks

# ----------------------------------------------------------------------
# Floorplan, outline and spare plan
# ----------------------------------------------------------------------
# The project's floorplan check with 2.4's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's, 2.4's
# and 2.5's
freq-check-floorplan: $(FRQ_PLACED).odb
	@mkdir -p $(FRQ_BUILD)/reports
	python3 scripts/check_floorplan.py $(FRQ_PLACED).def --settings $(FRQ_FLOW)/settings.tcl \
	    --start $(FRQ_BUILD)/2_1_floorplan.def --sync-list $(FRQ_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(FRQ_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(FRQ_PLACED).def --reference $(GTD_OUTLINE) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_PLACED).def --reference $(ERR_OUTLINE_2_4) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_PLACED).def --reference $(FRQ_OUTLINE_2_5) --settings $(FRQ_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
FRQ_MOVED_PLACED := $(FRQ_BUILD)/faults/moved_pin_placed.def

freq-check-floorplan-bad: $(FRQ_PLACED).odb
	@mkdir -p $(dir $(FRQ_MOVED_PLACED)) $(FRQ_BUILD)/reports
	@python3 scripts/move_def_pin.py $(FRQ_PLACED).def $(FRQ_MOVED_PLACED) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(FRQ_MOVED_PLACED) --reference $(FRQ_OUTLINE_2_5) --settings $(FRQ_FLOW)/settings.tcl \
	    > $(FRQ_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(FRQ_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(FRQ_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.6, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The final layout against the outlines of 2.0 to 2.5
freq-check-dropin: $(FRQ_FINAL).odb
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(GTD_OUTLINE) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(GEC_OUTLINE_2_1) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(SPR_OUTLINE_2_2) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(MBS_OUTLINE_2_3) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(ERR_OUTLINE_2_4) --settings $(FRQ_FLOW)/settings.tcl
	python3 scripts/check_dropin.py $(FRQ_FINAL).def --reference $(FRQ_OUTLINE_2_5) --settings $(FRQ_FLOW)/settings.tcl

FRQ_MOVED_DEF := $(FRQ_BUILD)/faults/moved_pin.def

freq-check-dropin-bad: $(FRQ_FINAL).odb
	@mkdir -p $(dir $(FRQ_MOVED_DEF)) $(FRQ_BUILD)/reports
	@python3 scripts/move_def_pin.py $(FRQ_FINAL).def $(FRQ_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(FRQ_MOVED_DEF) --reference $(FRQ_OUTLINE_2_5) --settings $(FRQ_FLOW)/settings.tcl \
	    > $(FRQ_BUILD)/reports/check_dropin_bad.txt; status=$$?; \
	cut -c1-100 $(FRQ_BUILD)/reports/check_dropin_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(FRQ_BUILD)/reports/check_dropin_bad.txt; then \
	    echo "moved pin failed the outline check against 2.5, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# The spare plan holds on the final layout too, after the tree, repair
# and routing
freq-check-plan-final: $(FRQ_FINAL).odb
	@mkdir -p $(FRQ_BUILD)/reports
	$(FRQ_SPARE_CHECK) $(FRQ_FINAL).def --json $(FRQ_BUILD)/reports/spare_plan_final.json

# ----------------------------------------------------------------------
# Scan shift, reset state, latency and register file
# ----------------------------------------------------------------------
FRQ_SCAN_MAP   := $(FRQ_SIM_DIR)/scan_chain_map.svh
FRQ_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(FRQ_SIM_DIR) $(SIM_MODELS)

# The map is checked against a copy of the netlist without the spare
# cells, whose scan flops stay off the chains; the bench runs the whole
# netlist
FRQ_NO_SPARES := $(FRQ_SIM_DIR)/without_spares.v

$(FRQ_SCAN_MAP): $(FRQ_FINAL).odb scripts/scan_map.py spares/scripts/drop_spares.py
	@mkdir -p $(@D)
	python3 spares/scripts/drop_spares.py $(FRQ_FINAL).v --prefix spare_ --out $(FRQ_NO_SPARES)
	python3 scripts/scan_map.py $(FRQ_BUILD)/scan_chains.txt --netlist $(FRQ_NO_SPARES) --out $@

freq-scan-shift: $(FRQ_SCAN_MAP)
	$(call simulate,freq_scan_shift,$(FRQ_SCAN_BENCH) $(FRQ_FINAL).v)

freq-scan-shift-bad: $(FRQ_SCAN_MAP)
	python3 scripts/scan_faults.py $(FRQ_BUILD)/scan_chains.txt --netlist $(FRQ_FINAL).v --out-dir $(FRQ_SIM_DIR)/faults
	$(call must_fail,freq_scan_bypass,$(FRQ_SCAN_BENCH) $(FRQ_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,freq_scan_swap,$(FRQ_SCAN_BENCH) $(FRQ_SIM_DIR)/faults/scan_swap.v)

# The reset bench with 2.1's watch on every clock gate, on the 2.6 RTL,
# its synthesized netlist and the final netlist (CI runs the first two,
# which need no layout)
# The self-test registers are read over AHB, so a second bench reads
# them after each reset and holds them known and at their reset values
FRQ_REGISTER_BENCH := $(SIM_TOP) mbist_reset_tb mbist/tb/mbist_reset_tb.sv $(SIM_MODELS)

freq-reset-state-synth: $(FRQ_NETLIST)
	$(call simulate,freq_reset_rtl,$(GTD_RESET_BENCH) $(FRQ_RTL))
	$(call simulate,freq_reset_netlist,$(GTD_RESET_BENCH) $(FRQ_NETLIST))
	$(call simulate,freq_registers_rtl,$(FRQ_REGISTER_BENCH) $(FRQ_RTL))
	$(call simulate,freq_registers_netlist,$(FRQ_REGISTER_BENCH) $(FRQ_NETLIST))

freq-reset-state: freq-reset-state-synth $(FRQ_FINAL).odb
	$(call simulate,freq_reset_final,$(GTD_RESET_BENCH) $(FRQ_FINAL).v)
	$(call simulate,freq_registers_final,$(FRQ_REGISTER_BENCH) $(FRQ_FINAL).v)

# A copy of the 2.6 sources whose status crossing loses the reset of its
# request flop, and one whose collars lose the reset of their fail bit;
# this target passes only if the watch fails on the first and the
# register bench on the second
FRQ_RESET_FAULT    := $(FRQ_SIM_DIR)/reset_fault
FRQ_REGISTER_FAULT := $(FRQ_SIM_DIR)/register_fault

freq-reset-state-bad: $(FRQ_SRC)/tests/cases/smoke.hex
	python3 scripts/drop_reset.py --rtl $(FRQ_SRC)/rtl --out $(FRQ_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,freq_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(FRQ_SRC)/rtl/%,$(FRQ_RESET_FAULT)/%,$(FRQ_RTL)))
	python3 scripts/drop_reset.py --rtl $(FRQ_SRC)/rtl --out $(FRQ_REGISTER_FAULT) --file mbist_collar.v --register fail
	$(call must_fail,freq_register_fault,$(FRQ_REGISTER_BENCH) $(patsubst $(FRQ_SRC)/rtl/%,$(FRQ_REGISTER_FAULT)/%,$(FRQ_RTL)))

freq-latency: $(FRQ_SRC)/tests/cases/smoke.hex
	$(call simulate,freq_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(FRQ_RTL) $(SIM_MODELS))

freq-rf-metrics: $(FRQ_FINAL).odb
	python3 scripts/rf_metrics.py $(FRQ_FINAL).def --lef $(LEFS) --json $(FRQ_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Snapshot hold
# ----------------------------------------------------------------------
# 2.2's added bench, every case, on 2.6's RTL, synthesized and final
# netlists; the netlists have the scan ports, which the bench holds at 0.
# The bench expects 2.2's ID unless told, so it is given the ID of the
# patched RTL.
FRQ_HOLD_DIR := $(FRQ_BUILD)/snapshot_hold
FRQ_ID        = $(call rtl_identity,$(FRQ_SRC)/rtl)

# frq_hold_cases: log folder, sources
define frq_hold_cases
	@if [ -z "$(FRQ_ID)" ]; then echo "no IDENTITY in $(FRQ_SRC)/rtl/ahb_regs.v"; exit 1; fi
	$(call gec_hold_cases,$(1),$(2),+id=$(FRQ_ID))
endef

freq-snapshot-hold: $(FRQ_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call frq_hold_cases,$(FRQ_HOLD_DIR)/rtl,$(FRQ_RTL))

freq-snapshot-hold-synth: $(FRQ_NETLIST) $(GEC_HOLD_TB)
	$(call frq_hold_cases,$(FRQ_HOLD_DIR)/synth,$(FRQ_NETLIST))

freq-snapshot-hold-netlist: $(FRQ_FINAL).odb $(GEC_HOLD_TB)
	$(call frq_hold_cases,$(FRQ_HOLD_DIR)/final,$(FRQ_FINAL).v)

# ----------------------------------------------------------------------
# Benches of 2.6
# ----------------------------------------------------------------------
# The benches of 2.6 stand in freq/bench.mk, which names its own checks
# in FRQ_BENCH_CHECKS and those that CI runs in FRQ_BENCH_CI. Without
# them the own checks fail, since nothing has tested the release.
freq-bench-checks:
	$(MAKE) $(or $(strip $(FRQ_BENCH_CHECKS)),freq-bench-missing)

freq-bench-ci:
	$(MAKE) $(or $(strip $(FRQ_BENCH_CI)),freq-bench-missing)

freq-bench-missing:
	@echo "no bench check of 2.6: freq/bench.mk names none in FRQ_BENCH_CHECKS or FRQ_BENCH_CI"; exit 1

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef FRQ_SUBMAKE
# frq_handoff_sdc: mode, corner
define frq_handoff_sdc
$(FRQ_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(FRQ_VIEWS)/$(DESIGN)_$(2).lib $(FRQ_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(FRQ_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(FRQ_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(FRQ_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(FRQ_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(FRQ_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(FRQ_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call frq_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of freq-views; here they are
# only read
$(FRQ_VIEWS)/$(DESIGN)_%.lib $(FRQ_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make freq-views first" >&2; exit 1
endif

freq-check-sdc: $(FRQ_HANDOFF_SDC)
	@mkdir -p $(FRQ_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(FRQ_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(FRQ_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(FRQ_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(FRQ_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The abstract against the layout, then against the committed abstracts
# of 2.5, 2.4, 2.3, 2.2, 2.1 and 2.0: outline and every pin's direction, use,
# layer and shapes
FRQ_RELEASED_LEF := errata/views/$(DESIGN).lef

freq-check-abstract: $(FRQ_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --def $(FRQ_FINAL).def \
	    --settings $(FRQ_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --reference $(FRQ_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --reference $(MBS_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --reference $(SPR_RELEASED_LEF)
	python3 scripts/compare_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --reference gated/views/$(DESIGN).lef
	python3 scripts/compare_abstract.py $(FRQ_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if both checks fail on that pin
FRQ_BAD_LEF := $(FRQ_BUILD)/faults/$(DESIGN)_moved_pin.lef

freq-check-abstract-bad: $(FRQ_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(FRQ_BAD_LEF)) $(FRQ_BUILD)/reports
	@python3 scripts/move_pin.py $(FRQ_VIEWS)/$(DESIGN).lef $(FRQ_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(FRQ_BAD_LEF) --def $(FRQ_FINAL).def --settings $(FRQ_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(FRQ_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(FRQ_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(FRQ_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.6, as it should"; \
	else \
	    tail -n 3 $(FRQ_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(FRQ_BAD_LEF) --reference $(FRQ_RELEASED_LEF) \
	    > $(FRQ_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(FRQ_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(FRQ_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.5's abstract, as it should"; \
	else \
	    tail -n 3 $(FRQ_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.5"; exit 1; \
	fi

FRQ_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FRQ_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

freq-timing: $(FRQ_BUILD)/timing/excerpt.rst

$(FRQ_BUILD)/timing/excerpt.rst: $(FRQ_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(FRQ_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(FRQ_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make freq-signoff first" >&2; exit 1

freq-handoff: $(FRQ_SIGNOFF_DIR)/report.json
	$(MAKE) freq-views
	$(MAKE) freq-check-abstract freq-check-sdc freq-timing
	python3 scripts/handoff.py --out $(FRQ_HANDOFF_DIR) --design $(DESIGN) --signoff $(FRQ_SIGNOFF_DIR)/report.json \
	    --item freq-eco:$(FRQ_FINAL).gds:$(DESIGN).gds \
	    --item freq-eco:$(FRQ_FINAL).def:$(DESIGN).def \
	    --item freq-views:$(FRQ_VIEWS)/$(DESIGN).v \
	    --item freq-views:$(FRQ_VIEWS)/$(DESIGN)_power.v \
	    --item freq-views:$(FRQ_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item freq-views:$(FRQ_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item freq-views:$(FRQ_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(FRQ_HANDOFF_SDC),--item freq-views:$(sdc)) \
	    $(foreach report,$(FRQ_TIMING) $(FRQ_BUILD)/timing/excerpt.rst,--item freq-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout, the map of the units and the spare islands of 2.6, as
# 2.5's, and the route demand over capacity of its global route, whole die
FRQ_CONGESTION_REPORT := $(FRQ_BUILD)/reports/5_1_congestion_incremental.rpt

freq-pictures: doc/$(FRQ_DESIGN)_layout.png doc/$(FRQ_DESIGN)_units.png doc/$(FRQ_DESIGN)_islands.png \
                $(FRQ_BUILD)/pictures/congestion.png

doc/$(FRQ_DESIGN)_layout.png: $(FRQ_FINAL).gds scripts/layout_pictures.py
	$(FRQ_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(FRQ_FINAL).def -rd gds=$(FRQ_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(FRQ_DESIGN)_units.png: $(FRQ_FINAL).odb scripts/layout_pictures.py
	$(FRQ_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(FRQ_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

doc/$(FRQ_DESIGN)_islands.png: $(FRQ_FINAL).odb scripts/layout_pictures.py
	$(FRQ_RUN) 9_picture_islands $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=spares \
	    -rd def_file=$(FRQ_FINAL).def -rd prefix=spare_ -rd lefs="$(LEFS)" -rd out=$@

$(FRQ_BUILD)/pictures/congestion.png: $(FRQ_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(FRQ_BUILD)/5_1_route_global.def \
	    --guide $(FRQ_BUILD)/5_1_route_global.guide --report $(FRQ_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.6" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.5 section, from 2.5's
# final layout; the commit they name is the one checked out
.PHONY: freq-doc-tables
freq-doc-tables: doc/$(FRQ_DESIGN)_scan.inc

doc/$(FRQ_DESIGN)_scan.inc: $(FRQ_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(FRQ_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.6 and of 2.5's layout
freq-area: $(FRQ_FINAL).odb $(ERR_FINAL).odb scripts/area_figures.py
	@mkdir -p $(FRQ_BUILD)/reports
	python3 scripts/area_figures.py $(FRQ_PLACED).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.6 placed" --module u_softchip_rf --json $(FRQ_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(FRQ_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.6 final" --module u_softchip_rf --json $(FRQ_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(ERR_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.5 final" --module u_softchip_rf --json $(FRQ_BUILD)/reports/area_2.5.json

# ----------------------------------------------------------------------
# Figures of 2.5 and 2.6
# ----------------------------------------------------------------------
# Every figure of 2.5's run 051, from the table of its record, beside
# the latest sign-off report of 2.6 in the build, for the run record of
# 2.6; FRQ_COMPARE_BASE=REPORT takes a report of 2.5 in the build instead
FRQ_COMPARE_BEFORE ?= 2.5 (run 051)
FRQ_COMPARE_AFTER  ?= 2.6
FRQ_COMPARE_OUT    ?= $(FRQ_BUILD)/reports/figures.inc
FRQ_COMPARE_BASE   ?= runs/051_figures.inc\#2.5

freq-compare: $(FRQ_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(FRQ_COMPARE_BEFORE)=$(FRQ_COMPARE_BASE)" \
	    "$(FRQ_COMPARE_AFTER)=$(FRQ_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.5 and 2.6; make freq-compare" --out $(FRQ_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power of one self-test run
# ----------------------------------------------------------------------
# One run of all six macros on the final netlist, in a two-state build
# with cell models from the typical Liberty, gives the activity of every
# pin; the final layout's extracted wires then give the power. Not part
# of the sign-off or its workload goal.
FRQ_POWER_SIM  := $(FRQ_BUILD)/power_sim
FRQ_POWER_SAIF := $(FRQ_POWER_SIM)/run.saif

.PHONY: freq-run-power
freq-run-power: $(FRQ_POWER_SAIF) mbist/flow/run_power.tcl
	POWER_SAIF=$(FRQ_POWER_SAIF) BUILD_DIR=$(FRQ_BUILD) STAGE_SCRIPT=mbist/flow/run_power.tcl \
	    $(FRQ_RUN) 9_run_power $(PNR) $(FRQ_FLOW)/stage.tcl
	@grep '^Total' $(FRQ_BUILD)/reports/mbist_run_power.rpt

$(FRQ_POWER_SAIF): $(FRQ_FINAL).odb $(GTD_CELL_MODELS) mbist/tb/mbist_power_tb.sv gated/tb/clock_gate_cell.v
	rm -rf $(FRQ_POWER_SIM)/obj
	@mkdir -p $(FRQ_POWER_SIM)
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module mbist_power_tb -Mdir $(FRQ_POWER_SIM)/obj mbist/tb/mbist_power_tb.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(FRQ_FINAL).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(FRQ_POWER_SIM)/build.log 2>&1
	$(FRQ_POWER_SIM)/obj/Vmbist_power_tb +dump=$@ > $(FRQ_POWER_SIM)/run.log 2>&1
	@grep -q '^MBIST RUN PASS' $(FRQ_POWER_SIM)/run.log || { tail -n 5 $(FRQ_POWER_SIM)/run.log; exit 1; }
	@grep '^mbist_power_tb' $(FRQ_POWER_SIM)/run.log
