# ----------------------------------------------------------------------
# signoff.mk
# Views, sign-off, own checks and hand-off of release 2.0
# ----------------------------------------------------------------------
CMP_CONFIG      := signoff/$(CMP_DESIGN).toml
CMP_FINAL       := $(CMP_BUILD)/7_eco
CMP_SIGNOFF_RC  := build/signoff/$(CMP_DESIGN)_rc
CMP_SIGNOFF_DIR := build/signoff/$(CMP_DESIGN)
CMP_VIEWS       := $(CMP_BUILD)/views
CMP_SIM_DIR     := $(CMP_BUILD)/sim
CMP_VIEW_LIBS   := $(foreach corner,$(CORNERS),$(CMP_VIEWS)/$(DESIGN)_$(corner).lib)
CMP_VIEW_SPEFS  := $(foreach corner,$(CORNERS),$(CMP_VIEWS)/$(DESIGN)_$(corner).spef)
CMP_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CMP_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))
CMP_HANDOFF_DIR := build/handoff_compact
CMP_LEFS        := $(LEFS)

.PHONY: compact-all compact-views compact-views-commit compact-parasitics compact-signoff compact-release \
        compact-own-checks compact-handoff compact-timing compact-check-floorplan compact-check-outline-bad \
        compact-scan-shift compact-scan-shift-bad compact-reset-state compact-rf-metrics compact-check-sdc \
        compact-check-abstract compact-check-abstract-bad compact-pictures

compact-all: compact-eco $(CMP_SOURCES)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------
# Written as 1.1's are, by the rules of eco/views.mk pointed at 2.0's
# layout, sign-off extraction and folder: the sign-off's own extraction
# of each corner with the model margin, and a check that fails on any
# arc tighter than flat timing
# The sub-make leaves out this include's own rules for the same files
CMP_VIEW_VARS := ECO_FINAL=$(CMP_FINAL) ECO_SIGNOFF_OUT=$(CMP_SIGNOFF_RC) ECO_VIEWS=$(CMP_VIEWS) CMP_SUBMAKE=1

compact-views: $(CMP_FINAL).gds
	$(MAKE) $(CMP_VIEW_LIBS) $(CMP_VIEW_SPEFS) eco-views-check $(CMP_VIEW_VARS)

# After the final layout the abstract and timing models are copied here
# and committed with it; sign-off holds them equal to the build
compact-views-commit: compact-views
	@mkdir -p compact/views
	cp $(addprefix $(CMP_VIEWS)/,$(COMMITTED_VIEWS)) compact/views/

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views take the sign-off's own extraction, so a run of that check
# alone comes first; the whole run then holds the committed views equal
# to those written from it
compact-parasitics: compact-all
	signoff run $(CMP_CONFIG) --only parasitics --out $(CMP_SIGNOFF_RC)
	$(MAKE) compact-views

compact-signoff: compact-parasitics
	signoff run $(CMP_CONFIG) --out $(CMP_SIGNOFF_DIR)
	$(MAKE) compact-own-checks

compact-release: compact-parasitics
	signoff run $(CMP_CONFIG) --release --out $(CMP_SIGNOFF_DIR)
	$(MAKE) compact-own-checks
	$(MAKE) compact-handoff

compact-own-checks: compact-check-floorplan compact-check-outline-bad compact-scan-shift compact-scan-shift-bad \
                    compact-reset-state eco-latency compact-rf-metrics compact-check-sdc \
                    compact-check-abstract compact-check-abstract-bad

# ----------------------------------------------------------------------
# Floorplan and outline
# ----------------------------------------------------------------------
# The project's floorplan check with 2.0's settings: 70% starting
# utilization within one point, fixed outline, macros, pins and chains
compact-check-floorplan: $(CMP_BUILD)/3_3_place_repair.odb
	python3 scripts/check_floorplan.py $(CMP_BUILD)/3_3_place_repair.def --settings $(CMP_FLOW)/settings.tcl \
	    --start $(CMP_BUILD)/2_1_floorplan.def --sync-list $(CMP_SYNC) \
	    --json $(CMP_BUILD)/reports/check_floorplan.json

# A netlist grown by 800 flops must fail the outline check of 2.0; this
# target passes only if it does
CMP_OUTLINE_BAD := $(CMP_BUILD)/outline_bad

compact-check-outline-bad: $(CMP_NETLIST)
	@mkdir -p $(CMP_OUTLINE_BAD)/synth $(CMP_BUILD)/reports
	python3 scripts/grow_netlist.py $(CMP_NETLIST) --top $(DESIGN) --cell sg13g2_dfrbpq_1 --count 800 \
	    --out $(CMP_OUTLINE_BAD)/synth/$(DESIGN).v
	cp $(CMP_SYNC) $(CMP_OUTLINE_BAD)/synth/
	BUILD_DIR=$(CMP_OUTLINE_BAD) STAGE_SCRIPT=flow/floorplan.tcl $(CMP_RUN) outline_bad $(PNR) $(CMP_FLOW)/stage.tcl
	@python3 scripts/check_floorplan.py $(CMP_OUTLINE_BAD)/2_1_floorplan.def --settings $(CMP_FLOW)/settings.tcl \
	    --outline-only > $(CMP_BUILD)/reports/check_outline_bad.txt; status=$$?; \
	cat $(CMP_BUILD)/reports/check_outline_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL starting utilization' $(CMP_BUILD)/reports/check_outline_bad.txt; then \
	    echo "grown netlist failed the outline check of 2.0, as it should"; \
	else \
	    echo "grown netlist was not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Scan shift, reset state and register file
# ----------------------------------------------------------------------
CMP_SCAN_MAP   := $(CMP_SIM_DIR)/scan_chain_map.svh
CMP_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(CMP_SIM_DIR) $(SIM_MODELS)

$(CMP_SCAN_MAP): $(CMP_FINAL).odb scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py $(CMP_BUILD)/scan_chains.txt --netlist $(CMP_FINAL).v --out $@

# The benches of 1.0 run unchanged on the 2.0 netlist and RTL; their logs
# go to the 1.0 simulation folder under names of their own
compact-scan-shift: $(CMP_SCAN_MAP)
	$(call simulate,compact_scan_shift,$(CMP_SCAN_BENCH) $(CMP_FINAL).v)

compact-scan-shift-bad: $(CMP_SCAN_MAP)
	python3 scripts/scan_faults.py $(CMP_BUILD)/scan_chains.txt --netlist $(CMP_FINAL).v --out-dir $(CMP_SIM_DIR)/faults
	$(call must_fail,compact_scan_bypass,$(CMP_SCAN_BENCH) $(CMP_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,compact_scan_swap,$(CMP_SCAN_BENCH) $(CMP_SIM_DIR)/faults/scan_swap.v)

compact-reset-state: $(CMP_NETLIST) eco-src
	$(call simulate,compact_reset_rtl,$(RESET_BENCH) $(ECO_RTL))
	$(call simulate,compact_reset_netlist,$(RESET_BENCH) $(CMP_NETLIST))

compact-rf-metrics: $(CMP_FINAL).odb
	python3 scripts/rf_metrics.py $(CMP_FINAL).def --lef $(CMP_LEFS) --json $(CMP_BUILD)/reports/rf_metrics.json

# ----------------------------------------------------------------------
# Plain constraints, abstract and timing reports
# ----------------------------------------------------------------------
ifndef CMP_SUBMAKE
# cmp_handoff_sdc: mode, corner
define cmp_handoff_sdc
$(CMP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(CMP_VIEWS)/$(DESIGN)_$(2).lib $(CMP_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(CMP_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(CMP_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(CMP_BUILD)/timing/$(DESIGN)_$(1)_$(2).rpt: $(CMP_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(CMP_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(CMP_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call cmp_handoff_sdc,$(mode),$(corner)))))

# The views are made by the sub-make of compact-views; here they are
# only read
$(CMP_VIEWS)/$(DESIGN)_%.lib $(CMP_VIEWS)/$(DESIGN)_%.spef:
	@echo "no view $@: run make compact-views first" >&2; exit 1
endif

compact-check-sdc: $(CMP_HANDOFF_SDC)
	@mkdir -p $(CMP_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(CMP_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(CMP_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(CMP_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(CMP_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# The new abstract: 2.0's outline, pins on the edges and layers of
# specification section 9.3, supplies on TopMetal1, obstructions
compact-check-abstract: $(CMP_VIEWS)/$(DESIGN)_slow.lib
	python3 scripts/check_abstract.py $(CMP_VIEWS)/$(DESIGN).lef --def $(CMP_FINAL).def \
	    --settings $(CMP_FLOW)/settings.tcl --lef-macros $(MACRO_LEFS)

# A copy of the abstract with one sample stream pin mirrored to the east
# edge; this target passes only if the check fails on that pin
CMP_BAD_LEF := $(CMP_BUILD)/faults/$(DESIGN)_moved_pin.lef

compact-check-abstract-bad: $(CMP_VIEWS)/$(DESIGN)_slow.lib
	@mkdir -p $(dir $(CMP_BAD_LEF)) $(CMP_BUILD)/reports
	@python3 scripts/move_pin.py $(CMP_VIEWS)/$(DESIGN).lef $(CMP_BAD_LEF) --pin s_axis_tvalid
	@python3 scripts/check_abstract.py $(CMP_BAD_LEF) --def $(CMP_FINAL).def --settings $(CMP_FLOW)/settings.tcl \
	    --lef-macros $(MACRO_LEFS) > $(CMP_BUILD)/reports/check_abstract_bad.txt; status=$$?; \
	grep '^FAIL' $(CMP_BUILD)/reports/check_abstract_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL pin s_axis_tvalid on the west edge' $(CMP_BUILD)/reports/check_abstract_bad.txt; then \
	    echo "moved pin failed the check of 2.0, as it should"; \
	else \
	    tail -n 3 $(CMP_BUILD)/reports/check_abstract_bad.txt; echo "moved pin was not caught"; exit 1; \
	fi

CMP_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(CMP_BUILD)/timing/$(DESIGN)_$(mode)_$(corner).rpt))

compact-timing: $(CMP_BUILD)/timing/excerpt.rst

$(CMP_BUILD)/timing/excerpt.rst: $(CMP_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(CMP_TIMING) --out $@

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
# The hand-off runs no sign-off; it stops when the report is missing
$(CMP_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make compact-signoff first" >&2; exit 1

compact-handoff: $(CMP_SIGNOFF_DIR)/report.json
	$(MAKE) compact-views
	$(MAKE) compact-check-abstract compact-check-sdc compact-timing
	python3 scripts/handoff.py --out $(CMP_HANDOFF_DIR) --design $(DESIGN) --signoff $(CMP_SIGNOFF_DIR)/report.json \
	    --item compact-eco:$(CMP_FINAL).gds:$(DESIGN).gds \
	    --item compact-eco:$(CMP_FINAL).def:$(DESIGN).def \
	    --item compact-views:$(CMP_VIEWS)/$(DESIGN).v \
	    --item compact-views:$(CMP_VIEWS)/$(DESIGN)_power.v \
	    --item compact-views:$(CMP_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item compact-views:$(CMP_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item compact-views:$(CMP_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(CMP_HANDOFF_SDC),--item compact-views:$(sdc)) \
	    $(foreach report,$(CMP_TIMING) $(CMP_BUILD)/timing/excerpt.rst,--item compact-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
# The layout and the map of the units of 2.0, as 1.0's, and the route
# demand over capacity of its first global route, whole die
CMP_CONGESTION_REPORT := $(CMP_BUILD)/reports/5_1_congestion_incremental.rpt

compact-pictures: doc/$(CMP_DESIGN)_layout.png doc/$(CMP_DESIGN)_units.png $(CMP_BUILD)/pictures/congestion.png

doc/$(CMP_DESIGN)_layout.png: $(CMP_FINAL).gds scripts/layout_pictures.py
	$(CMP_RUN) 9_picture_layout $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=layout \
	    -rd def_file=$(CMP_FINAL).def -rd gds=$(CMP_FINAL).gds -rd lefs="$(LEFS)" -rd out=$@

doc/$(CMP_DESIGN)_units.png: $(CMP_FINAL).odb scripts/layout_pictures.py
	$(CMP_RUN) 9_picture_units $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=units \
	    -rd def_file=$(CMP_FINAL).def -rd lefs="$(LEFS)" -rd out=$@

$(CMP_BUILD)/pictures/congestion.png: $(CMP_BUILD)/5_1_route_global.odb scripts/congestion_map.py
	@mkdir -p $(@D)
	python3 scripts/congestion_map.py --def $(CMP_BUILD)/5_1_route_global.def \
	    --guide $(CMP_BUILD)/5_1_route_global.guide --report $(CMP_CONGESTION_REPORT) --lef $(LEFS) \
	    --adjustment $$(sed -n 's/^set route_adjustment *//p' flow/settings.tcl) \
	    --region $$(sed -n 's/^set fp_die *{\(.*\)}/\1/p' $(CMP_FLOW)/settings.tcl) \
	    --title "GLOBAL ROUTE, RELEASE 2.0" --scale 3 --out $@

# ----------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------
# Generated includes of the integration notes' 2.0 section, from 2.0's
# final layout; the commit they name is the one checked out
.PHONY: compact-doc-tables
compact-doc-tables: doc/$(CMP_DESIGN)_pins.inc doc/$(CMP_DESIGN)_scan.inc

doc/$(CMP_DESIGN)_pins.inc: $(CMP_FINAL).odb scripts/pin_table.py
	python3 scripts/pin_table.py $(CMP_FINAL).def --out $@ --commit $(DOC_COMMIT)

doc/$(CMP_DESIGN)_scan.inc: $(CMP_FINAL).odb scripts/scan_table.py
	python3 scripts/scan_table.py $(CMP_BUILD)/scan_chains.txt --out $@ --commit $(DOC_COMMIT)

# ----------------------------------------------------------------------
# Area figures
# ----------------------------------------------------------------------
# Placed utilization, standard-cell density of the core free of macros
# and the register file's local density, of 2.0 and of 1.1's layout
.PHONY: compact-area
CMP_CORE := $$(sed -n 's/^set fp_core *{\(.*\)}/\1/p' $(CMP_FLOW)/settings.tcl)
ECO_CORE := $$(sed -n 's/^set fp_core *{\(.*\)}/\1/p' flow/settings.tcl)

compact-area: $(CMP_FINAL).odb scripts/area_figures.py
	@mkdir -p $(CMP_BUILD)/reports
	python3 scripts/area_figures.py $(CMP_BUILD)/3_3_place_repair.def --lef $(LEFS) --core $(CMP_CORE) \
	    --name "2.0 placed" --module u_softchip_rf --json $(CMP_BUILD)/reports/area_placed.json
	python3 scripts/area_figures.py $(CMP_FINAL).def --lef $(LEFS) --core $(CMP_CORE) \
	    --name "2.0 final" --module u_softchip_rf --json $(CMP_BUILD)/reports/area_final.json
	python3 scripts/area_figures.py $(ECO_FINAL).def --lef $(LEFS) --core $(ECO_CORE) \
	    --name "1.1 final" --module u_softchip_rf --json $(CMP_BUILD)/reports/area_1.1.json

# ----------------------------------------------------------------------
# Figures of the three releases
# ----------------------------------------------------------------------
# Every figure of the latest sign-off report of 1.0, 1.1 and 2.0 in the
# build, for the run record of 2.0; the labels name the runs
COMPARE_1   ?= 1.0
COMPARE_2   ?= 1.1
COMPARE_3   ?= 2.0
COMPARE_OUT ?= $(CMP_BUILD)/reports/figures.inc

.PHONY: compact-compare
compact-compare: $(SIGNOFF_OUT)/report.json $(ECO_SIGNOFF_DIR)/report.json $(CMP_SIGNOFF_DIR)/report.json
	python3 scripts/compare_reports.py \
	    "$(COMPARE_1)=$(SIGNOFF_OUT)/report.json" \
	    "$(COMPARE_2)=$(ECO_SIGNOFF_DIR)/report.json" \
	    "$(COMPARE_3)=$(CMP_SIGNOFF_DIR)/report.json" \
	    --base 2 --title "Sign-off figures of 1.0, 1.1 and 2.0; make compact-compare" --out $(COMPARE_OUT)
