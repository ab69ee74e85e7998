# ----------------------------------------------------------------------
# Makefile
# Synthesis, layout, views and checks of the block
# ----------------------------------------------------------------------
include tools/tools.mk
.DEFAULT_GOAL := all

DESIGN   := bintan
BUILD    ?= build/$(DESIGN)
THREADS  ?= 4
RTL      ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC := constraints/bintan_flow.sdc
SDC      := $(sort $(wildcard constraints/*.sdc))
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS   := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
# A macro's view from the platform, as sign-off reads it, else from the kit
view      = $(firstword $(wildcard $(PLATFORM)/$(2)/$(1).$(2) $(KIT)/sg13g2_sram/$(2)/$(1).$(2)))
LEFS     := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(MACROS),$(call view,$(macro),lef))
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call view,$(macro),gds))
CORNERS  := slow fast typ

NETLIST  := $(BUILD)/synth/$(DESIGN).v
SYNC     := $(BUILD)/synth/sync_first_stages.txt
COMMON   := flow/settings.tcl flow/common.tcl $(SDC) $(wildcard $(FLOW_HOOKS)/*.tcl)
RUN      := scripts/run_stage.sh $(LOGS)

export BUILD_DIR  := $(BUILD)
export THREADS
export FLOW_HOOKS
ECO_EDITS ?= flow/eco_edits.tcl
export ECO_EDITS

.PHONY: all synth floorplan place cts route finish eco views pictures doc-pictures \
        ci-flow ci-checks check-floorplan check-floorplan-bad check-outline-bad check-ci-bad equiv early test \
        ir-sources clean FORCE
.DELETE_ON_ERROR:

all: eco views

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the hashes of a step's inputs and is rewritten only when
# they change, so a step runs again on new content, never on new dates.
# Releases signed off side by side recompute the stamps of the sources
# they share, so each make writes its own temporary file and renames it.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SDC) scripts/netlist_modules.py)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(SYNC)

# ----------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------
# stage: script, checkpoint, inputs
define stage
$(STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) flow/$(1).tcl $(COMMON))

$(BUILD)/$(2).odb: $(STAMPS)/$(2).sha
	$(RUN) $(2) $(PNR) flow/$(1).tcl
endef

$(eval $(call stage,floorplan,2_1_floorplan,$(NETLIST) $(SYNC)))
$(eval $(call stage,scan_swap,2_2_scan_swap,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,pdn,2_3_pdn,$(BUILD)/2_2_scan_swap.odb))
$(eval $(call stage,place,3_1_place,$(BUILD)/2_3_pdn.odb))
$(eval $(call stage,scan_stitch,3_2_scan_stitch,$(BUILD)/3_1_place.odb $(SYNC)))
$(eval $(call stage,place_repair,3_3_place_repair,$(BUILD)/3_2_scan_stitch.odb))
$(eval $(call stage,cts,4_cts,$(BUILD)/3_3_place_repair.odb))
$(eval $(call stage,route_global,5_1_route_global,$(BUILD)/4_cts.odb))
$(eval $(call stage,route_detail,5_2_route_detail,$(BUILD)/5_1_route_global.odb))
$(eval $(call stage,finish,6_finish,$(BUILD)/5_2_route_detail.odb))
$(eval $(call stage,eco,7_eco,$(BUILD)/6_finish.odb $(ECO_EDITS)))

floorplan: $(BUILD)/2_3_pdn.odb
place:     $(BUILD)/3_3_place_repair.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_2_route_detail.odb
finish:    $(BUILD)/6_finish.gds
eco:       $(BUILD)/7_eco.gds

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
# gds: checkpoint
define gds
$(STAMPS)/$(1)_gds.sha: $(BUILD)/$(1).odb FORCE
	$$(call stamp,$(BUILD)/$(1).def scripts/def2gds.py)

$(BUILD)/$(1).gds: $(STAMPS)/$(1)_gds.sha
	$(RUN) $(1)_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(BUILD)/$(1).def -rd out=$$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endef

$(eval $(call gds,6_finish))
$(eval $(call gds,7_eco))

# ----------------------------------------------------------------------
# Views and supply sources
# ----------------------------------------------------------------------
MODES       := func shift
FIRST_VIEW  := $(BUILD)/views/$(DESIGN)_$(firstword $(CORNERS)).lib
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(mode)_$(corner).sdc))

views: $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib) $(HANDOFF_SDC)

$(STAMPS)/views.sha: $(BUILD)/7_eco.odb FORCE
	$(call stamp,$(BUILD)/7_eco.odb flow/views.tcl scripts/abstract_lef.py scripts/scale_spef.py $(COMMON))

$(BUILD)/views/$(DESIGN)_%.lib: $(STAMPS)/views.sha
	VIEW_CORNER=$* VIEW_CHECKPOINT=7_eco $(RUN) 8_views_$* $(PNR) flow/views.tcl

# The sign-off constraints source procedures of the sign-off command and
# count port budgets from an inner register, so the chip gets plain SDC of
# each mode at each corner, written in the timer from the netlist and the
# corner's SPEF
# handoff_sdc: mode, corner
define handoff_sdc
$(STAMPS)/sdc_$(1)_$(2).sha: $(FIRST_VIEW) $(BUILD)/views/$(DESIGN)_$(2).lib FORCE
	$$(call stamp,$(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_$(2).spef constraints/$(DESIGN)_$(1).sdc \
	    flow/handoff_sdc.tcl flow/timer.tcl flow/settings.tcl)

$(BUILD)/views/$(DESIGN)_$(1)_$(2).sdc: $(STAMPS)/sdc_$(1)_$(2).sha
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

ir-sources: $(BUILD)/ir_sources.toml

$(BUILD)/ir_sources.toml: $(BUILD)/6_finish.odb flow/ir_sources.tcl
	$(RUN) 8_ir_sources $(PNR) flow/ir_sources.tcl

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
PICTURES := 2_3_pdn 3_3_place_repair 6_finish

pictures: $(foreach stage,$(PICTURES),$(BUILD)/pictures/$(stage).png) $(BUILD)/pictures/congestion.png

$(BUILD)/pictures/%.png: $(BUILD)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    $(RUN) 9_picture_$* $(VIEWER) flow/picture.tcl

# Route demand over capacity in the register file at global route; a
# route without overflow leaves no report, and no boxes are drawn
CONGESTION_REGION := 800 800 1100 1000
CONGESTION_REPORT := $(BUILD)/reports/5_1_congestion_incremental.rpt

$(BUILD)/pictures/congestion.png: $(BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(BUILD)/5_1_route_global.def \
	    --guide $(BUILD)/5_1_route_global.guide --report $(CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $(CONGESTION_REGION) --title "GLOBAL ROUTE, REGISTER FILE" --out $@

# The README's layout and the map of the units, from the final layout at
# 1 um a pixel, with full instance names
doc-pictures: doc/$(DESIGN)_layout.png doc/$(DESIGN)_units.png

doc/$(DESIGN)_layout.png: $(BUILD)/7_eco.gds scripts/layout_pictures.py
	$(RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(BUILD)/7_eco.def -rd gds=$(BUILD)/7_eco.gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(DESIGN)_units.png: $(BUILD)/7_eco.odb scripts/layout_pictures.py
	$(RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(BUILD)/7_eco.def -rd lefs="$(LEFS)" -rd out=$@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes, from the final layout and
# its Liberty views; the commit they name is the one checked out
.PHONY: doc-tables
DOC_TABLES  := doc/$(DESIGN)_pins.inc doc/$(DESIGN)_scan.inc doc/$(DESIGN)_clocks.inc \
               doc/$(DESIGN)_port_timing.inc
DOC_COMMIT   = $(shell git rev-parse --short HEAD)
PORT_TIMING := $(foreach corner,$(CORNERS),$(BUILD)/reports/port_timing_$(corner).tsv)
VIEW_LIBS   := $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
TABLE_ARGS   = $(PORT_TIMING) $(foreach corner,$(CORNERS),--lib $(corner)=$(BUILD)/views/$(DESIGN)_$(corner).lib) \
               --sdc constraints/$(DESIGN)_func.sdc --commit $(DOC_COMMIT)

doc-tables: $(DOC_TABLES)

doc/$(DESIGN)_pins.inc: $(BUILD)/7_eco.odb scripts/pin_table.py
	python3 scripts/pin_table.py $(BUILD)/7_eco.def --out $@ --commit $(DOC_COMMIT)

doc/$(DESIGN)_scan.inc: $(BUILD)/7_eco.odb scripts/scan_table.py
	python3 scripts/scan_table.py $(BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

$(BUILD)/reports/port_timing_%.tsv: $(BUILD)/views/$(DESIGN)_%.lib flow/port_timing.tcl constraints/$(DESIGN)_func.sdc
	TIMING_CORNER=$* $(RUN) 9_port_timing_$* $(PNR) flow/port_timing.tcl

doc/$(DESIGN)_clocks.inc: $(PORT_TIMING) $(VIEW_LIBS) scripts/port_timing.py
	python3 scripts/port_timing.py $(TABLE_ARGS) --clocks-out $@

doc/$(DESIGN)_port_timing.inc: $(PORT_TIMING) $(VIEW_LIBS) scripts/port_timing.py
	python3 scripts/port_timing.py $(TABLE_ARGS) --ports-out $@

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------
ci-flow: place ci-checks check-floorplan

ci-checks: $(BUILD)/3_3_place_repair.odb
	@for sdc in $(SDC); do \
	    CI_SDC=$$sdc $(RUN) ci_checks_$$(basename $$sdc .sdc) $(PNR) flow/ci_checks.tcl || exit 1; \
	done

check-floorplan: $(BUILD)/3_3_place_repair.odb
	python3 scripts/check_floorplan.py $(BUILD)/3_3_place_repair.def \
	    --start $(BUILD)/2_1_floorplan.def --sync-list $(SYNC) \
	    --json $(BUILD)/reports/check_floorplan.json

# The bad case must fail the check, not crash it; this target passes
# only if it does
check-floorplan-bad:
	@mkdir -p $(BUILD)/reports
	@python3 scripts/check_floorplan.py tests/cases/flow/bad_floorplan.def --lef $(LEFS) \
	    > $(BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cat $(BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^floorplan check failed' $(BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "bad floorplan failed the check, as it should"; \
	else \
	    echo "bad floorplan was not caught"; exit 1; \
	fi

# The outline is frozen, so a netlist that has grown must fail the
# starting-utilization check; this target passes only if it does
OUTLINE_BAD := $(BUILD)/outline_bad

check-outline-bad: $(NETLIST)
	@mkdir -p $(OUTLINE_BAD)/synth $(BUILD)/reports
	python3 scripts/grow_netlist.py $(NETLIST) --top $(DESIGN) --cell sg13g2_dfrbpq_1 --count 800 \
	    --out $(OUTLINE_BAD)/synth/$(DESIGN).v
	cp $(SYNC) $(OUTLINE_BAD)/synth/
	BUILD_DIR=$(OUTLINE_BAD) $(RUN) outline_bad $(PNR) flow/floorplan.tcl
	@python3 scripts/check_floorplan.py $(OUTLINE_BAD)/2_1_floorplan.def --outline-only \
	    > $(BUILD)/reports/check_outline_bad.txt; status=$$?; \
	cat $(BUILD)/reports/check_outline_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL starting utilization' $(BUILD)/reports/check_outline_bad.txt; then \
	    echo "grown netlist failed the outline check, as it should"; \
	else \
	    echo "grown netlist was not caught"; exit 1; \
	fi

# A constraint that matches nothing must stop CI; this target passes only
# if the checks fail on such a file
check-ci-bad: $(BUILD)/3_3_place_repair.odb
	@if CI_SDC=tests/cases/flow/bad_constraints.sdc $(PNR) flow/ci_checks.tcl > $(LOGS)/ci_checks_bad.log 2>&1; then \
	    echo "bad constraints passed the checks"; exit 1; \
	else \
	    grep -A3 '^FAIL' $(BUILD)/reports/ci_checks_bad_constraints.rpt; \
	    echo "bad constraints failed the checks, as they should"; \
	fi

# ----------------------------------------------------------------------
# Equivalence and early sign-off of the placed block
# ----------------------------------------------------------------------
PLACED       := $(BUILD)/3_3_place_repair
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_LIBS   := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(MACROS),$(call view,$(macro)_slow_1p08V_125C,lib))
EQUIV_CLOCKS := clk hclk
EQUIV_HOLD   := scan_en=0 test_mode=0
EQUIV_DROP   := scan_out
EARLY_OUT    := build/signoff-early

# The checker refuses inputs reached through a link or lying in its own
# folder, so it runs in the real folder with its inputs one level below
equiv: $(PLACED).odb
	$(RUN) 10_equiv_job $(EQUIV_JOB) --work $(EQUIV_DIR) --top $(DESIGN) \
	    --netlist $(PLACED).v --stages $(BUILD)/synth/stages \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --wall $(EQUIV_WALL) --threads $(THREADS) $(RTL)
	cd $$(realpath $(EQUIV_DIR)) && \
	    $(CURDIR)/scripts/run_stage.sh $(abspath $(LOGS)) 10_equiv $(EQUIV) job.yaml
	@grep -h 'Verdict' $(LOGS)/10_equiv.log

early: $(PLACED).odb
	$(RUN) 10_early signoff run signoff/$(DESIGN).toml --early $(PLACED).def --out $(EARLY_OUT)
	@tail -n 1 $(LOGS)/10_early.log

test:
	MAKE="$(MAKE)" scripts/run_tests.sh

# Unit benches of the register file and the dispatcher, and their faults
.PHONY: unit unit-faults
unit:
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" tests/run_unit.sh

unit-faults:
	SIM="$(SIM)" SIM_TOP="$(SIM_TOP)" tests/run_unit.sh --faults

# ----------------------------------------------------------------------
# Scan shift, reset state and register file metrics
# ----------------------------------------------------------------------
.PHONY: scan-shift scan-shift-bad reset-state reset-state-bad rf-metrics

ROUTED        := $(BUILD)/7_eco
SIM_DIR       := $(BUILD)/sim
# The SRAMs' timed view reads its inputs through the timing checks, which
# are off, so the functional view is taken
SIM_MODELS    := $(addprefix -v ,$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
                   $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v) \
                 +define+FUNCTIONAL
SCAN_MAP      := $(SIM_DIR)/scan_chain_map.svh
SCAN_BENCH    := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(SIM_DIR) $(SIM_MODELS)
RESET_BENCH   := $(SIM_TOP) reset_state_tb tb/reset_state_tb.sv $(SIM_MODELS)
RESET_NETLIST ?= $(NETLIST)
RESET_FAULT   := --file decision_unit.v --register fill
FAULT_RTL     := $(SIM_DIR)/reset_fault

# simulate: log name, simulator arguments
define simulate
	@mkdir -p $(SIM_DIR)
	@$(SIM) $(2) > $(SIM_DIR)/$(1).log 2>&1; status=$$?; \
	    grep -v ': warning:' $(SIM_DIR)/$(1).log | sed 's/^/$(1): /'; exit $$status
endef

# must_fail: log name, simulator arguments; it passes only on a failing verdict
define must_fail
	@mkdir -p $(SIM_DIR)
	@if $(SIM) $(2) > $(SIM_DIR)/$(1).log 2>&1; then \
	    echo "$(1) passed the bench"; exit 1; \
	elif grep -q -E '^(SCAN SHIFT|RESET STATE) FAIL' $(SIM_DIR)/$(1).log; then \
	    grep -E 'FAIL|unknown in' $(SIM_DIR)/$(1).log; echo "$(1) failed the bench, as it should"; \
	else \
	    tail -n 5 $(SIM_DIR)/$(1).log; echo "$(1) did not run to a verdict"; exit 1; \
	fi
endef

$(SCAN_MAP): $(ROUTED).odb scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py $(BUILD)/scan_chains.txt --netlist $(ROUTED).v --out $@

scan-shift: $(SCAN_MAP)
	$(call simulate,scan_shift,$(SCAN_BENCH) $(ROUTED).v)

# Copies of the routed netlist with one flop left out of chain 3 and two
# neighbours swapped in chain 6
scan-shift-bad: $(SCAN_MAP)
	python3 scripts/scan_faults.py $(BUILD)/scan_chains.txt --netlist $(ROUTED).v --out-dir $(SIM_DIR)/faults
	$(call must_fail,scan_bypass,$(SCAN_BENCH) $(SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,scan_swap,$(SCAN_BENCH) $(SIM_DIR)/faults/scan_swap.v)

reset-state: $(RESET_NETLIST)
	$(call simulate,reset_rtl,$(RESET_BENCH) $(RTL))
	$(call simulate,reset_netlist,$(RESET_BENCH) $(RESET_NETLIST))

# A copy of the RTL whose output FIFO count has no reset
reset-state-bad:
	python3 scripts/drop_reset.py --rtl rtl --out $(FAULT_RTL) $(RESET_FAULT)
	$(call must_fail,reset_fault,$(RESET_BENCH) $(patsubst rtl/%,$(FAULT_RTL)/%,$(RTL)))

rf-metrics: $(ROUTED).odb
	python3 scripts/rf_metrics.py $(ROUTED).def --lef $(LEFS) --json $(BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Decision latency
# ----------------------------------------------------------------------
.PHONY: latency latency-bad

LATENCY_BENCH := $(SIM_TOP) latency_tb tb/latency_tb.sv $(RTL) $(SIM_MODELS)

latency:
	$(call simulate,latency,$(LATENCY_BENCH))

# With a limit below the planned 11 cycles the bench must fail; this target
# passes only if it does
latency-bad:
	@mkdir -p $(SIM_DIR)
	@if $(SIM) $(LATENCY_BENCH) +limit=9 > $(SIM_DIR)/latency_bad.log 2>&1; then \
	    echo "latency_bad passed the bench"; exit 1; \
	elif grep -q '^LATENCY FAIL' $(SIM_DIR)/latency_bad.log; then \
	    grep -E '^(no contention|LATENCY)' $(SIM_DIR)/latency_bad.log; echo "latency_bad failed the bench, as it should"; \
	else \
	    tail -n 5 $(SIM_DIR)/latency_bad.log; echo "latency_bad did not run to a verdict"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------
# The stimulus and expected beats of every run come from the reference
# model; the files are committed with it
.PHONY: cases
cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------
# Model studies
# ----------------------------------------------------------------------
# Frame loss of the frequency loop against amplitude and carrier offset,
# about 45 minutes on eight workers
.PHONY: floop-study
floop-study:
	python3 model/floop_gain_study.py --out build/floop-study --workers 8

# ----------------------------------------------------------------------
# Timing reports of the views
# ----------------------------------------------------------------------
# One session of the timer a mode and corner, from the written netlist,
# the corner's SPEF and the plain constraints that the chip gets; with
# several corners in one session a fast view would take slow delays
.PHONY: timing

TIMING_DIR     := $(BUILD)/timing
TIMING_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(TIMING_DIR)/$(DESIGN)_$(mode)_$(corner).rpt))

timing: $(TIMING_DIR)/excerpt.rst

$(TIMING_DIR)/excerpt.rst: $(TIMING_REPORTS) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(TIMING_REPORTS) --out $@

# timing_report: mode, corner
define timing_report
$(STAMPS)/timing_$(1)_$(2).sha: $(BUILD)/views/$(DESIGN)_$(1)_$(2).sdc FORCE
	$$(call stamp,$(BUILD)/views/$(DESIGN)_$(1)_$(2).sdc $(BUILD)/views/$(DESIGN).v $(BUILD)/views/$(DESIGN)_$(2).spef \
	    flow/timing.tcl flow/timer.tcl flow/settings.tcl)

$(TIMING_DIR)/$(DESIGN)_$(1)_$(2).rpt: $(STAMPS)/timing_$(1)_$(2).sha
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $(RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

# ----------------------------------------------------------------------
# Hand-off constraints and abstract checks
# ----------------------------------------------------------------------
.PHONY: check-sdc check-sdc-bad check-abstract check-abstract-bad

# sdc_check: constraints, corner, log name; a bare session of the timer
# with the kit's Liberty and the netlist, judged on its log
sdc_check = CHECK_SDC=$(1) VIEW_CORNER=$(2) $(TIMER) flow/check_sdc.tcl > $(LOGS)/$(3).log 2>&1; \
            python3 scripts/sdc_log.py $(LOGS)/$(3).log

check-sdc: $(HANDOFF_SDC)
	@mkdir -p $(LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    $(call sdc_check,$(BUILD)/views/$(DESIGN)_$(mode)_$(corner).sdc,$(corner),check_sdc_$(mode)_$(corner)) || exit 1;))

# The sign-off constraints as they stand source procedures that the chip
# lacks, so the same check must fail on them; this target passes only if
# it does
check-sdc-bad: $(FIRST_VIEW)
	@mkdir -p $(LOGS)
	@for mode in $(MODES); do \
	    sdc=constraints/$(DESIGN)_$$mode.sdc; result=$(LOGS)/check_sdc_bad_$$mode.txt; \
	    $(call sdc_check,$$sdc,$(firstword $(CORNERS)),check_sdc_bad_$$mode) > $$result; status=$$?; \
	    grep -m 4 '^FAIL' $$result; \
	    if [ $$status -eq 1 ] && grep -q 'unknown command' $$result; then \
	        echo "$$sdc failed the check, as it should"; \
	    else \
	        tail -n 3 $$result; echo "$$sdc was not caught"; exit 1; \
	    fi; \
	done

ABSTRACT   := $(BUILD)/views/$(DESIGN).lef
MACRO_LEFS := $(foreach macro,$(MACROS),$(call view,$(macro),lef))
BAD_LEF    := $(BUILD)/faults/$(DESIGN)_moved_pin.lef

check-abstract: $(FIRST_VIEW)
	python3 scripts/check_abstract.py $(ABSTRACT) --def $(ROUTED).def --lef-macros $(MACRO_LEFS)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if the check fails on that pin
check-abstract-bad: $(FIRST_VIEW)
	@mkdir -p $(dir $(BAD_LEF)) $(BUILD)/reports
	@python3 scripts/move_pin.py $(ABSTRACT) $(BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(BAD_LEF) --def $(ROUTED).def --lef-macros $(MACRO_LEFS) \
	    > $(BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check, as it should"; \
	else \
	    tail -n 3 $(BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
.PHONY: signoff own-checks

SIGNOFF_OUT := build/signoff/$(DESIGN)
SOURCES     := signoff/$(DESIGN)_sources.toml

# The feed points follow the grid, so the committed list is written anew
# from the layout before every run
$(SOURCES): $(BUILD)/ir_sources.toml
	{ echo "# ----------------------------------------------------------------------"; \
	  echo "# $(DESIGN)_sources.toml"; \
	  echo "# Supply feed points, generated by flow/ir_sources.tcl"; \
	  echo "# ----------------------------------------------------------------------"; \
	  cat $<; } > $@

own-checks: check-floorplan check-floorplan-bad check-outline-bad scan-shift scan-shift-bad reset-state reset-state-bad rf-metrics \
            latency latency-bad check-abstract check-abstract-bad check-sdc check-sdc-bad

# Release 1.0's run and own checks
signoff-1.0: all pictures $(SOURCES)
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT)
	$(MAKE) own-checks

# Every release with its own configuration, in chains that share no
# layout: 1.0 then its ECO 1.1, 2.0, 2.1 then its ECO 2.2, 2.3, 2.4, 2.5
# and 2.6.
# The chains run side by side in a sub-make of SIGNOFF_CHAINS jobs. Each
# chain runs one make after the other, with one job and THREADS threads
# a stage whatever the number of chains, and logs to build/signoff/chains.
# Each release copies its sources from the one before, so every copy is
# written first, in order. The frozen tables of 2.3 to 2.6 start from
# the final layouts of 2.2 to 2.5, so those sign-offs wait for the
# layouts. A
# chain that fails stops only the chains that wait for it.
#
# Two chains by default, for memory and cores. On 2.3's layout of 49,000
# cells the layout, deck and timing checks peaked at 9.0 GB together and
# the function and logic checks at 3.3 GB, at 5 and 7.5 cores on average;
# a layout stage took 0.5 GB. Two whole runs then take at most about
# 25 GB of the machine's 47 GB. At the 15 to 30 GB a run reported for
# blocks of this size a third could pass 47 GB, and three runs of six
# cores or more would share 15.
SIGNOFF_CHAINS ?= 2
CHAIN_LOGS     := build/signoff/chains
CHAIN_RUN      := scripts/run_stage.sh $(CHAIN_LOGS)
CHAIN_FLAGS     = -j1 --no-keep-going THREADS=$(THREADS)

.PHONY: signoff-1.0 signoff-sources signoff-chains signoff-chain-1.0 signoff-chain-2.0 signoff-chain-2.1 \
        signoff-chain-2.3 signoff-chain-2.4 signoff-chain-2.5 signoff-chain-2.6 signoff-chain-2.7 \
        signoff-chain-2.8 signoff-layout-2.1 signoff-layout-2.3 signoff-layout-2.4 signoff-layout-2.5 \
        signoff-layout-2.6 signoff-layout-2.7 signoff-layout-2.8

signoff:
	$(MAKE) -j1 signoff-sources
	$(MAKE) -j $(SIGNOFF_CHAINS) --keep-going signoff-chains

signoff-sources: eco-src gated-src gated-eco-src spares-src mbist-src errata-src freq-src gap-src edge-src

signoff-chains: signoff-chain-2.1 signoff-chain-1.0 signoff-chain-2.3 signoff-chain-2.4 signoff-chain-2.5 \
                signoff-chain-2.6 signoff-chain-2.7 signoff-chain-2.8 signoff-chain-2.0

signoff-chain-1.0:
	$(CHAIN_RUN) chain_1.0 $(MAKE) $(CHAIN_FLAGS) signoff-1.0
	$(CHAIN_RUN) chain_1.1 $(MAKE) $(CHAIN_FLAGS) eco-signoff

signoff-chain-2.0:
	$(CHAIN_RUN) chain_2.0 $(MAKE) $(CHAIN_FLAGS) compact-signoff

signoff-layout-2.1:
	$(CHAIN_RUN) chain_2.1_layout $(MAKE) $(CHAIN_FLAGS) gated-all gated-eco-all

signoff-chain-2.1: signoff-layout-2.1
	$(CHAIN_RUN) chain_2.1 $(MAKE) $(CHAIN_FLAGS) gated-signoff
	$(CHAIN_RUN) chain_2.2 $(MAKE) $(CHAIN_FLAGS) gated-eco-signoff

signoff-layout-2.3:
	$(CHAIN_RUN) chain_2.3_layout $(MAKE) $(CHAIN_FLAGS) spares-all

signoff-chain-2.3: signoff-layout-2.3 signoff-layout-2.1
	$(CHAIN_RUN) chain_2.3 $(MAKE) $(CHAIN_FLAGS) spares-signoff

signoff-layout-2.4:
	$(CHAIN_RUN) chain_2.4_layout $(MAKE) $(CHAIN_FLAGS) mbist-all

signoff-chain-2.4: signoff-layout-2.4 signoff-layout-2.3
	$(CHAIN_RUN) chain_2.4 $(MAKE) $(CHAIN_FLAGS) mbist-signoff

signoff-layout-2.5:
	$(CHAIN_RUN) chain_2.5_layout $(MAKE) $(CHAIN_FLAGS) errata-all

signoff-chain-2.5: signoff-layout-2.5 signoff-layout-2.4
	$(CHAIN_RUN) chain_2.5 $(MAKE) $(CHAIN_FLAGS) errata-signoff

signoff-layout-2.6:
	$(CHAIN_RUN) chain_2.6_layout $(MAKE) $(CHAIN_FLAGS) freq-all

signoff-chain-2.6: signoff-layout-2.6 signoff-layout-2.5
	$(CHAIN_RUN) chain_2.6 $(MAKE) $(CHAIN_FLAGS) freq-signoff

signoff-layout-2.7:
	$(CHAIN_RUN) chain_2.7_layout $(MAKE) $(CHAIN_FLAGS) gap-all

signoff-chain-2.7: signoff-layout-2.7 signoff-layout-2.6
	$(CHAIN_RUN) chain_2.7 $(MAKE) $(CHAIN_FLAGS) gap-signoff

signoff-layout-2.8:
	$(CHAIN_RUN) chain_2.8_layout $(MAKE) $(CHAIN_FLAGS) edge-all

signoff-chain-2.8: signoff-layout-2.8 signoff-layout-2.7
	$(CHAIN_RUN) chain_2.8 $(MAKE) $(CHAIN_FLAGS) edge-signoff

# The release run holds the release bars, with nothing open, and ends
# with the hand-off package of the same layout; release 1.0 was made by
# release-1.0, 1.1 by release-1.1, 2.0 by release-2.0, 2.1 by
# release-2.1, 2.2 by release-2.2, 2.3 by release-2.3, 2.4 by
# release-2.4, 2.5 by release-2.5, 2.6 by release-2.6, 2.7 by
# release-2.7, and make release now releases 2.8
.PHONY: release release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-2.3 release-2.4 \
        release-2.5 release-2.6 release-2.7
release-1.0: all pictures $(SOURCES)
	signoff run signoff/$(DESIGN).toml --release --out $(SIGNOFF_OUT)
	$(MAKE) own-checks
	$(MAKE) handoff

release-1.1: eco-release

release-2.0: compact-release

release-2.1: gated-release

release-2.2: gated-eco-release

release-2.3: spares-release

release-2.4: mbist-release

release-2.5: errata-release

release-2.6: freq-release

release-2.7: gap-release

release: edge-release

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
.PHONY: handoff views-commit

HANDOFF_DIR     := build/handoff
COMMITTED_VIEWS := $(DESIGN).lef $(foreach corner,$(CORNERS),$(DESIGN)_$(corner).lib)

# The hand-off runs no sign-off; it stops when the report is missing
$(SIGNOFF_OUT)/report.json:
	@echo "no sign-off report $@: run make signoff first" >&2; exit 1

# Copied afresh each time, so the manifest names the present commit; the
# abstract and the plain constraints are checked first
handoff: $(SIGNOFF_OUT)/report.json check-abstract check-sdc $(BUILD)/7_eco.gds views timing
	python3 scripts/handoff.py --out $(HANDOFF_DIR) --design $(DESIGN) --signoff $(SIGNOFF_OUT)/report.json \
	    --item eco:$(BUILD)/7_eco.gds:$(DESIGN).gds \
	    --item eco:$(BUILD)/7_eco.def:$(DESIGN).def \
	    --item views:$(BUILD)/views/$(DESIGN).v \
	    --item views:$(BUILD)/views/$(DESIGN)_power.v \
	    $(foreach view,$(COMMITTED_VIEWS),--item views:$(BUILD)/views/$(view)) \
	    $(foreach corner,$(CORNERS),--item views:$(BUILD)/views/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(HANDOFF_SDC),--item views:$(sdc)) \
	    $(foreach report,$(TIMING_REPORTS) $(TIMING_DIR)/excerpt.rst,--item timing:$(report):timing/$(notdir $(report)))
	$(MAKE) eco-handoff
	$(MAKE) compact-handoff
	$(MAKE) gated-handoff
	$(MAKE) gated-eco-handoff
	$(MAKE) spares-handoff
	$(MAKE) mbist-handoff
	$(MAKE) errata-handoff
	$(MAKE) freq-handoff
	$(MAKE) gap-handoff
	$(MAKE) edge-handoff

# After the final layout the abstract and timing views are copied here
# and committed with it; sign-off holds them equal to the build
views-commit: $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)
	@mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(COMMITTED_VIEWS)) views/

clean:
	rm -rf $(BUILD)/*

# ----------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------
include eco/eco.mk
include eco/views.mk
include eco/bench.mk
include eco/signoff.mk

# ----------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------
include compact/compact.mk
include compact/signoff.mk

# ----------------------------------------------------------------------
# Release 2.1
# ----------------------------------------------------------------------
include gated/gated.mk
include gated/signoff.mk
include gated/formal.mk
include gated/status_hold.mk
include gated_eco/gated_eco.mk
include gated_eco/signoff.mk
include gated_eco/bench.mk
include gated_eco/formal.mk

# ----------------------------------------------------------------------
# Release 2.3
# ----------------------------------------------------------------------
include spares/spares.mk
include spares/signoff.mk
include spares/formal.mk

# ----------------------------------------------------------------------
# Release 2.4
# ----------------------------------------------------------------------
include mbist/mbist.mk
include mbist/signoff.mk
include mbist/bench.mk

# ----------------------------------------------------------------------
# Release 2.5
# ----------------------------------------------------------------------
include errata/errata.mk
include errata/signoff.mk
include errata/bench.mk

# ----------------------------------------------------------------------
# Release 2.6
# ----------------------------------------------------------------------
include freq/freq.mk
include freq/signoff.mk
include freq/bench.mk

# ----------------------------------------------------------------------
# Release 2.7
# ----------------------------------------------------------------------
include gap/gap.mk
include gap/signoff.mk
include gap/bench.mk

# ----------------------------------------------------------------------
# Release 2.8
# ----------------------------------------------------------------------
include edge/edge.mk
include edge/signoff.mk
include edge/bench.mk
