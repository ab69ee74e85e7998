# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.1
# ----------------------------------------------------------------------
GTD_CONFIG      := signoff/$(GTD_DESIGN).toml
GTD_FINAL       := $(GTD_BUILD)/7_eco
GTD_SIGNOFF_RC  := build/signoff/$(GTD_DESIGN)_rc
GTD_SIGNOFF_DIR := build/signoff/$(GTD_DESIGN)
GTD_VIEWS       := $(GTD_BUILD)/views
GTD_SIM_DIR     := $(GTD_BUILD)/sim
GTD_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(GTD_VIEWS)/$(DESIGN)_$(corner).lib)
GTD_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(GTD_VIEWS)/$(DESIGN)_$(corner).spef)
GTD_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(GTD_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
GTD_HANDOFF_DIR := build/handoff_gated
GTD_LEFS        := $(LEFS)

.PHONY: gated-all gated-views gated-views-commit gated-parasitics gated-signoff gated-release \
        gated-own-checks gated-handoff gated-timing gated-check-floorplan gated-check-outline-bad \
        gated-scan-shift gated-scan-shift-bad gated-reset-state gated-rf-metrics gated-check-sdc \
        gated-check-abstract gated-check-abstract-bad gated-pictures

gated-all: gated-eco $(GTD_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 1.1's are, by the rules of eco/views.mk pointed at 2.1's
# layout, sign-off extraction and folder: the sign-off's own extraction
# of each corner with the model margin, and a check that fails on any
# arc tighter than flat timing
# The sub-make leaves out this include's own rules for the same files
GTD_VIEW_VARS := ECO_FINAL=$(GTD_FINAL) ECO_SIGNOFF_OUT=$(GTD_SIGNOFF_RC) ECO_VIEWS=$(GTD_VIEWS) GTD_SUBMAKE=1

gated-views: $(GTD_FINAL).gds
	$(MAKE) $(GTD_VIEW_LIBS) $(GTD_VIEW_SPEFS) eco-views-check $(GTD_VIEW_VARS)

# After the final layout the abstract and timing models are copied here
# and committed with it; sign-off holds them equal to the build
gated-views-commit: gated-views
	@mkdir -p gated/views
	cp $(addprefix $(GTD_VIEWS)/,$(COMMITTED_VIEWS)) gated/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first; the whole run then holds the committed views equal
# to those written from it
gated-parasitics: gated-all
	signoff run $(GTD_CONFIG) --only parasitics --out $(GTD_SIGNOFF_RC)
	$(MAKE) gated-views

gated-signoff: gated-parasitics
	signoff run $(GTD_CONFIG) --out $(GTD_SIGNOFF_DIR)
	$(MAKE) gated-own-checks

gated-release: gated-parasitics
	signoff run $(GTD_CONFIG) --release --out $(GTD_SIGNOFF_DIR)
	$(MAKE) gated-own-checks
	$(MAKE) gated-handoff

gated-own-checks: gated-check-floorplan gated-check-floorplan-bad gated-scan-shift gated-scan-shift-bad \
                  gated-reset-state gated-reset-state-bad gated-latency gated-rf-metrics gated-check-sdc \
                  gated-check-abstract gated-check-abstract-bad

# ----------------------------------------------------------------------
# Floorplan and outline
# ----------------------------------------------------------------------
# The project's floorplan check with 2.1's settings, which records the
# starting utilization and holds the chains within one flop, then the
# die, rows, macros, pins, blockages and keep-outs against 2.0's
gated-check-floorplan: $(GTD_BUILD)/3_3_place_repair.odb
	@mkdir -p $(GTD_BUILD)/reports
	python3 scripts/check_floorplan.py $(GTD_BUILD)/3_3_place_repair.def --settings $(GTD_FLOW)/settings.tcl \
	    --start $(GTD_BUILD)/2_1_floorplan.def --sync-list $(GTD_SYNC) --record-utilization --chain-tolerance 1 \
	    --json $(GTD_BUILD)/reports/check_floorplan.json
	python3 scripts/check_dropin.py $(GTD_BUILD)/3_3_place_repair.def --reference $(GTD_OUTLINE) \
	    --settings $(GTD_FLOW)/settings.tcl

# A copy of the placed layout with one sample stream pin shifted along
# the west edge; this target passes only if the outline check fails on it
GTD_MOVED_DEF := $(GTD_BUILD)/faults/moved_pin.def

gated-check-floorplan-bad: $(GTD_BUILD)/3_3_place_repair.odb
	@mkdir -p $(dir $(GTD_MOVED_DEF)) $(GTD_BUILD)/reports
	@python3 scripts/move_def_pin.py $(GTD_BUILD)/3_3_place_repair.def $(GTD_MOVED_DEF) --pin s_axis_tvalid
	@python3 scripts/check_dropin.py $(GTD_MOVED_DEF) --reference $(GTD_OUTLINE) --settings $(GTD_FLOW)/settings.tcl \
	    > $(GTD_BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cut -c1-100 $(GTD_BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid' $(GTD_BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "moved pin failed the outline check of 2.1, as it should"; \
	else \
	    echo "moved pin was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Scan shift, reset state and register file
# ----------------------------------------------------------------------
GTD_SCAN_MAP   := $(GTD_SIM_DIR)/scan_chain_map.svh
GTD_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(GTD_SIM_DIR) $(SIM_MODELS)

$(GTD_SCAN_MAP): $(GTD_FINAL).odb scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py $(GTD_BUILD)/scan_chains.txt --netlist $(GTD_FINAL).v --out $@

# The benches of 1.0 run unchanged on the 2.1 netlist and RTL; their logs
# go to the 1.0 simulation folder under names of their own. In shift
# every clock gate is open through scan_en.
gated-scan-shift: $(GTD_SCAN_MAP)
	$(call simulate,gated_scan_shift,$(GTD_SCAN_BENCH) $(GTD_FINAL).v)

gated-scan-shift-bad: $(GTD_SCAN_MAP)
	python3 scripts/scan_faults.py $(GTD_BUILD)/scan_chains.txt --netlist $(GTD_FINAL).v --out-dir $(GTD_SIM_DIR)/faults
	$(call must_fail,gated_scan_bypass,$(GTD_SCAN_BENCH) $(GTD_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,gated_scan_swap,$(GTD_SCAN_BENCH) $(GTD_SIM_DIR)/faults/scan_swap.v)

# The reset bench with a watch on every clock gate: enable, test enable
# and gated clock known at each edge once both resets are released
GTD_GATE_WATCH  := gated/tb/gate_state_watch.sv
GTD_RESET_BENCH := $(RESET_BENCH) $(GTD_GATE_WATCH)

gated-reset-state: $(GTD_NETLIST)
	$(call simulate,gated_reset_rtl,$(GTD_RESET_BENCH) $(GTD_RTL))
	$(call simulate,gated_reset_netlist,$(GTD_RESET_BENCH) $(GTD_NETLIST))

# A copy of the gated sources whose status crossing loses the reset of its
# request flop, which the snapshot gate's enable reads; this target
# passes only if the watch fails on it
GTD_RESET_FAULT      := $(GTD_SIM_DIR)/reset_fault
GTD_RESET_FAULT_ARGS := --file cdc_status.v --register request

gated-reset-state-bad: $(GTD_NETLIST)
	python3 scripts/drop_reset.py --rtl $(GTD_SRC)/rtl --out $(GTD_RESET_FAULT) $(GTD_RESET_FAULT_ARGS)
	$(call must_fail,gated_reset_fault,$(GTD_RESET_BENCH) $(patsubst $(GTD_SRC)/rtl/%,$(GTD_RESET_FAULT)/%,$(GTD_RTL)))

gated-latency: $(GTD_SRC)/tests/cases/smoke.hex
	$(call simulate,gated_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(GTD_RTL) $(SIM_MODELS))

gated-rf-metrics: $(GTD_FINAL).odb
	python3 scripts/rf_metrics.py $(GTD_FINAL).def --lef $(GTD_LEFS) --json $(GTD_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef GTD_SUBMAKE
# cmp_handoff_sdc: mode, corner
define cmp_handoff_sdc
$(GTD_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(GTD_VIEWS)/$(DESIGN)_$(2).lib $(GTD_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(GTD_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(GTD_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(GTD_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(GTD_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(GTD_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(GTD_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call cmp_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of gated-views; here they are
# only read
$(GTD_VIEWS)/$(DESIGN)_%.lib $(GTD_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make gated-views first" >&2; exit 1
endif

gated-check-sdc: $(GTD_HANDOFF_SDC)
	@mkdir -p $(GTD_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(GTD_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(GTD_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(GTD_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(GTD_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The new abstract: 2.1's outline, pins on the edges and layers of
# specification section 9.3, supplies on TopMetal1, obstructions
# Against the layout, then against 2.0's committed abstract: outline and
# every pin's direction, use, layer and shapes equal (drop-in)
GTD_RELEASED_LEF := compact/views/$(DESIGN).lef

gated-check-abstract: $(GTD_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(GTD_VIEWS)/$(DESIGN).lef --def $(GTD_FINAL).def \
	    --settings $(GTD_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)
	python3 scripts/compare_abstract.py $(GTD_VIEWS)/$(DESIGN).lef --reference $(GTD_RELEASED_LEF)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if the check fails on that pin
GTD_BAD_LEF := $(GTD_BUILD)/faults/$(DESIGN)_moved_pin.lef

gated-check-abstract-bad: $(GTD_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(GTD_BAD_LEF)) $(GTD_BUILD)/reports
	@python3 scripts/move_pin.py $(GTD_VIEWS)/$(DESIGN).lef $(GTD_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(GTD_BAD_LEF) --def $(GTD_FINAL).def --settings $(GTD_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(GTD_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(GTD_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(GTD_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.1, as it should"; \
	else \
	    tail -n 3 $(GTD_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi
	@python3 scripts/compare_abstract.py $(GTD_BAD_LEF) --reference $(GTD_RELEASED_LEF) \
	    > $(GTD_BUILD)/reports/compare_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(GTD_BUILD)/reports/compare_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid:' $(GTD_BUILD)/reports/compare_abstract_bad.txt; then \
	    echo "moved pin failed the comparison with 2.0's abstract, as it should"; \
	else \
	    tail -n 3 $(GTD_BUILD)/reports/compare_abstract_bad.txt; echo "moved pin was not caught against 2.0"; exit 1; \
	fi

GTD_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(GTD_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

gated-timing: $(GTD_BUILD)/timing/excerpt.rst

$(GTD_BUILD)/timing/excerpt.rst: $(GTD_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(GTD_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(GTD_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make gated-signoff first" >&2; exit 1

gated-handoff: $(GTD_SIGNOFF_DIR)/report.json
	$(MAKE) gated-views
	$(MAKE) gated-check-abstract gated-check-sdc gated-timing
	python3 scripts/handoff.py --out $(GTD_HANDOFF_DIR) --design $(DESIGN) --signoff $(GTD_SIGNOFF_DIR)/report.json \
	    --item gated-eco:$(GTD_FINAL).gds:$(DESIGN).gds \
	    --item gated-eco:$(GTD_FINAL).def:$(DESIGN).def \
	    --item gated-views:$(GTD_VIEWS)/$(DESIGN).v \
	    --item gated-views:$(GTD_VIEWS)/$(DESIGN)_power.v \
	    --item gated-views:$(GTD_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item gated-views:$(GTD_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item gated-views:$(GTD_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(GTD_HANDOFF_SDC),--item gated-views:$(sdc)) \
	    $(foreach report,$(GTD_TIMING) $(GTD_BUILD)/timing/excerpt.rst,--item gated-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout and the map of the units of 2.1, as 1.0's, and the route
# demand over capacity of its first global route, whole die
GTD_CONGESTION_REPORT := $(GTD_BUILD)/reports/5_1_congestion_incremental.rpt

gated-pictures: doc/$(GTD_DESIGN)_layout.png doc/$(GTD_DESIGN)_units.png $(GTD_BUILD)/pictures/congestion.png

doc/$(GTD_DESIGN)_layout.png: $(GTD_FINAL).gds scripts/layout_pictures.py
	$(GTD_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(GTD_FINAL).def -rd gds=$(GTD_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(GTD_DESIGN)_units.png: $(GTD_FINAL).odb scripts/layout_pictures.py
	$(GTD_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(GTD_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

$(GTD_BUILD)/pictures/congestion.png: $(GTD_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(GTD_BUILD)/5_1_route_global.def \
	    --guide $(GTD_BUILD)/5_1_route_global.guide --report $(GTD_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.1" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.1 section, from 2.1's
# final layout; the commit they name is the one checked out
.PHONY: gated-doc-tables
gated-doc-tables: doc/$(GTD_DESIGN)_pins.inc doc/$(GTD_DESIGN)_scan.inc

doc/$(GTD_DESIGN)_pins.inc: $(GTD_FINAL).odb scripts/pin_table.py
	python3 scripts/pin_table.py $(GTD_FINAL).def --out $@ --commit $(DOC_COMMIT)

doc/$(GTD_DESIGN)_scan.inc: $(GTD_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(GTD_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.1 and of 1.1's layout
.PHONY: gated-area
GTD_CORE := $$(sed -n 's/^set fp_core *{\(.*\)}/\1/p' $(GTD_FLOW)/settings.tcl)
CMP_CORE := $$(sed -n 's/^set fp_core *{\(.*\)}/\1/p' $(CMP_FLOW)/settings.tcl)

gated-area: $(GTD_FINAL).odb $(CMP_FINAL).odb scripts/area_figures.py
	@mkdir -p $(GTD_BUILD)/reports
	python3 scripts/area_figures.py $(GTD_BUILD)/3_3_place_repair.def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.1 placed" --module u_softchip_rf --json $(GTD_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(GTD_FINAL).def --lef $(LEFS) --core $(GTD_CORE) \
	    --name "2.1 final" --module u_softchip_rf --json $(GTD_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(CMP_BUILD)/3_3_place_repair.def --lef $(LEFS) --core $(CMP_CORE) \
	    --name "2.0 placed" --module u_softchip_rf --json $(GTD_BUILD)/reports/area_2.0_placed.json
	python3 scripts/area_figures.py $(CMP_FINAL).def --lef $(LEFS) --core $(CMP_CORE) \
	    --name "2.0 final" --module u_softchip_rf --json $(GTD_BUILD)/reports/area_2.0.json

# ----------------------------------------------------------------------
# Figures of 2.0 and 2.1
# ----------------------------------------------------------------------
# Every figure of the latest sign-off report of 2.0 and 2.1 in the build,
# for the run record of 2.1; the labels name the runs, and 2.0's rebuilt
# report equals run 022 where its record check passes
COMPARE_BEFORE ?= 2.0 (run 022)
COMPARE_AFTER  ?= 2.1
GTD_COMPARE_OUT ?= $(GTD_BUILD)/reports/figures.inc

.PHONY: gated-compare
gated-compare: $(CMP_SIGNOFF_DIR)/report.json $(GTD_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(COMPARE_BEFORE)=$(CMP_SIGNOFF_DIR)/report.json" \
	    "$(COMPARE_AFTER)=$(GTD_SIGNOFF_DIR)/report.json" \
	    --base 1 --title "Sign-off figures of 2.0 and 2.1; make gated-compare" --out $(GTD_COMPARE_OUT)

# ----------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------
# 2.0's sign-off power split by kind and unit, with the per-register
# figures of the gating model, from the sign-off's own power run
GTD_POWER_2_0  := $(GTD_BUILD)/reports/power_2.0.json
GTD_POWER_2_1  := $(GTD_BUILD)/reports/power_2.1.json

.PHONY: gated-power-tables gated-activity gated-gating-table
gated-power-tables: doc/$(GTD_DESIGN)_power_2.0.inc

doc/$(GTD_DESIGN)_power_2.0.inc: $(CMP_SIGNOFF_DIR)/report.json scripts/power_breakdown.py
	@mkdir -p $(GTD_BUILD)/reports
	python3 scripts/power_breakdown.py $(CMP_SIGNOFF_DIR)/power/instances.tsv $(CMP_FINAL).v \
	    --activity $(CMP_SIGNOFF_DIR)/activity/activity.tcl --report $(CMP_SIGNOFF_DIR)/report.json \
	    --json $(GTD_POWER_2_0) --out $@
$(GTD_POWER_2_0): doc/$(GTD_DESIGN)_power_2.0.inc

doc/$(GTD_DESIGN)_power_2.1.inc: $(GTD_SIGNOFF_DIR)/report.json scripts/power_breakdown.py
	@mkdir -p $(GTD_BUILD)/reports
	python3 scripts/power_breakdown.py $(GTD_SIGNOFF_DIR)/power/instances.tsv $(GTD_FINAL).v \
	    --activity $(GTD_SIGNOFF_DIR)/activity/activity.tcl --report $(GTD_SIGNOFF_DIR)/report.json \
	    --json $(GTD_POWER_2_1) --out $@

# Each gate's enable share on the workload run of the gated RTL, from the
# locked bench with a watch bound to every gate
GTD_ACTIVITY     := build/signoff-gated-activity
GTD_ACTIVITY_LOG := $(GTD_ACTIVITY)-bench/bench/run.test=workload.log

gated-activity: $(GTD_ACTIVITY_LOG)

$(GTD_ACTIVITY_LOG): $(GTD_SRC)/tests/cases/smoke.hex gated/tb/gate_activity.sv gated/design.json
	@mkdir -p $(GTD_ACTIVITY)
	python3 -c 'import json, sys; d = json.load(open("gated/design.json")); \
	    d["bench"]["files"].append("gated/tb/gate_activity.sv"); d["bench"]["plusargs"] = ["+test=workload"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(GTD_ACTIVITY)/design.json
	$(call eco_bench_config,$(GTD_ACTIVITY)/bench.toml,$(GTD_ACTIVITY)/design.json)
	signoff run $(GTD_ACTIVITY)/bench.toml --only bench --out $(GTD_ACTIVITY)-bench
	@grep -c '^GATE_ACTIVITY' $@

# The gating table of the specification: every gate of the gated
# netlist with its registers, load share and net saving
gated-gating-table: doc/$(GTD_DESIGN)_gates.inc

doc/$(GTD_DESIGN)_gates.inc: $(GTD_NETLIST) $(GTD_ACTIVITY_LOG) $(GTD_POWER_2_0) scripts/gating_table.py
	python3 scripts/gating_table.py $(GTD_NETLIST) --activity $(GTD_ACTIVITY_LOG) --model $(GTD_POWER_2_0) \
	    --json $(GTD_BUILD)/reports/gating_table.json --out $@

# ----------------------------------------------------------------------
# Power before routing
# ----------------------------------------------------------------------
# The workload run of the bench on the placed netlist, in a two-state
# build with cell models from the typical Liberty and a behavioural
# clock gate, gives the activity of every pin; the estimate then takes
# the placed and the tree stage with wires from placement. It takes
# about 20 minutes and is not part of the sign-off.
GTD_POWER_SIM   := $(GTD_BUILD)/power_sim
GTD_CELL_MODELS := $(GTD_POWER_SIM)/cells.v
GTD_PLACED_SAIF := $(GTD_POWER_SIM)/placed.saif
GTD_SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: gated-power-estimate
gated-power-estimate: $(GTD_PLACED_SAIF) $(GTD_BUILD)/4_cts.odb gated/flow/power_estimate.tcl
	@for stage in 3_3_place_repair 4_cts; do \
	    POWER_STAGE=$$stage POWER_SAIF=$(GTD_PLACED_SAIF) BUILD_DIR=$(GTD_BUILD) \
	    STAGE_SCRIPT=gated/flow/power_estimate.tcl $(GTD_RUN) power_$$stage $(PNR) $(GTD_FLOW)/stage.tcl || exit 1; \
	    echo "$$stage: $$(grep '^Total' $(GTD_BUILD)/reports/power_$$stage.rpt)"; \
	done

$(GTD_CELL_MODELS): $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(GTD_PLACED_SAIF): $(GTD_PLACED).odb $(GTD_CELL_MODELS) gated/tb/workload_dump.sv gated/tb/clock_gate_cell.v
	rm -rf $(GTD_POWER_SIM)/obj
	$(VERILATE) --binary --trace-saif --trace-underscore -j $(THREADS) --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module bintan_tb -Mdir $(GTD_POWER_SIM)/obj $(GTD_SRC)/tb/bintan_tb.sv gated/tb/workload_dump.sv \
	    gated/tb/clock_gate_cell.v $(GTD_CELL_MODELS) $(GTD_PLACED).v $(GTD_SRAM_MODELS) +define+FUNCTIONAL \
	    > $(GTD_POWER_SIM)/build.log 2>&1
	$(GTD_POWER_SIM)/obj/Vbintan_tb +test=workload +dump=$@ > $(GTD_POWER_SIM)/workload.log 2>&1
	@grep -q '^BENCH PASS' $(GTD_POWER_SIM)/workload.log || { tail -n 5 $(GTD_POWER_SIM)/workload.log; exit 1; }
