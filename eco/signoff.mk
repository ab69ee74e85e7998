# ----------------------------------------------------------------------
# signoff.mk
# Sign-off, own checks and hand-off of release 1.1
# ----------------------------------------------------------------------
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
ECO_SIGNOFF_RC  := $(ECO_SIGNOFF_OUT)
ECO_SIGNOFF_DIR := build/signoff/$(DESIGN)_eco
ECO_SIM_DIR     := $(ECO_BUILD)/sim
ECO_RTL          = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

.PHONY: eco-parasitics eco-signoff eco-release eco-own-checks eco-handoff eco-timing \
        eco-scan-shift eco-scan-shift-bad eco-reset-state eco-latency eco-rf-metrics eco-check-sdc

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------
# The views are written from the sign-off's own extraction, so a run of
# that check alone comes first; the whole run then holds the committed
# views equal to them
eco-parasitics: eco-all $(SOURCES)
	signoff run $(ECO_CONFIG) --only parasitics --out $(ECO_SIGNOFF_RC)
	$(MAKE) eco-views eco-views-check eco-views-check-bad

eco-signoff: eco-parasitics
	signoff run $(ECO_CONFIG) --out $(ECO_SIGNOFF_DIR)
	$(MAKE) eco-own-checks

eco-release: eco-parasitics
	signoff run $(ECO_CONFIG) --release --out $(ECO_SIGNOFF_DIR)
	$(MAKE) eco-own-checks
	$(MAKE) eco-handoff

eco-own-checks: eco-scan-shift eco-scan-shift-bad eco-reset-state eco-latency eco-rf-metrics \
                eco-check-sdc eco-cases-1.0

# ----------------------------------------------------------------------
# Own checks on the 1.1 layout and RTL
# ----------------------------------------------------------------------
ECO_SCAN_MAP   := $(ECO_SIM_DIR)/scan_chain_map.svh
ECO_SCAN_BENCH := $(SIM_TOP) scan_shift_tb tb/scan_shift_tb.sv +incdir+$(ECO_SIM_DIR) $(SIM_MODELS)

$(ECO_SCAN_MAP): $(ECO_FINAL).odb scripts/scan_map.py
	@mkdir -p $(@D)
	python3 scripts/scan_map.py $(ECO_BUILD)/scan_chains.txt --netlist $(ECO_FINAL).v --out $@

# The benches of 1.0 run unchanged on the 1.1 netlist and RTL; their logs
# go to the 1.0 simulation folder under names of their own
eco-scan-shift: $(ECO_SCAN_MAP)
	$(call simulate,eco_scan_shift,$(ECO_SCAN_BENCH) $(ECO_FINAL).v)

eco-scan-shift-bad: $(ECO_SCAN_MAP)
	python3 scripts/scan_faults.py $(ECO_BUILD)/scan_chains.txt --netlist $(ECO_FINAL).v --out-dir $(ECO_SIM_DIR)/faults
	$(call must_fail,eco_scan_bypass,$(ECO_SCAN_BENCH) $(ECO_SIM_DIR)/faults/scan_bypass.v)
	$(call must_fail,eco_scan_swap,$(ECO_SCAN_BENCH) $(ECO_SIM_DIR)/faults/scan_swap.v)

eco-reset-state: $(ECO_NETLIST)
	$(call simulate,eco_reset_rtl,$(RESET_BENCH) $(ECO_RTL))
	$(call simulate,eco_reset_netlist,$(RESET_BENCH) $(ECO_NETLIST))

eco-latency: eco-src
	$(call simulate,eco_latency,$(SIM_TOP) latency_tb tb/latency_tb.sv $(ECO_RTL) $(SIM_MODELS))

eco-rf-metrics: $(ECO_FINAL).odb
	python3 scripts/rf_metrics.py $(ECO_FINAL).def --lef $(LEFS) --json $(ECO_BUILD)/reports/rf_metrics.json

# The plain constraints of 1.1 are written from its netlist and the
# sign-off's extraction, and read back in a bare session of the timer
eco-check-sdc: $(ECO_HANDOFF_SDC)
	@mkdir -p $(ECO_LOGS)
	@$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	    CHECK_SDC=$(ECO_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc VIEW_CORNER=$(corner) BUILD_DIR=$(ECO_BUILD) \
	    $(TIMER) flow/check_sdc.tcl > $(ECO_LOGS)/check_sdc_$(mode)_$(corner).log 2>&1; \
	    python3 scripts/sdc_log.py $(ECO_LOGS)/check_sdc_$(mode)_$(corner).log || exit 1;))

# ----------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------
ECO_TIMING_DIR  := $(ECO_BUILD)/timing
ECO_TIMING      := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_TIMING_DIR)/$(DESIGN)_$(mode)_$(corner).rpt))
ECO_HANDOFF_DIR := build/handoff_eco

# eco_handoff_sdc: mode, corner
define eco_handoff_sdc
$(ECO_VIEWS)/$(DESIGN)_$(1)_$(2).sdc: $(ECO_VIEWS)/$(DESIGN)_$(2).lib $(ECO_VIEWS)/$(DESIGN)_$(2).spef \
        constraints/$(DESIGN)_$(1).sdc flow/handoff_sdc.tcl flow/timer.tcl
	BUILD_DIR=$(ECO_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(ECO_RUN) 8_sdc_$(1)_$(2) $(TIMER) flow/handoff_sdc.tcl

$(ECO_TIMING_DIR)/$(DESIGN)_$(1)_$(2).rpt: $(ECO_VIEWS)/$(DESIGN)_$(1)_$(2).sdc flow/timing.tcl
	BUILD_DIR=$(ECO_BUILD) VIEW_MODE=$(1) VIEW_CORNER=$(2) $(ECO_RUN) 11_timing_$(1)_$(2) $(TIMER) flow/timing.tcl
endef

$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call eco_handoff_sdc,$(mode),$(corner)))))

eco-timing: $(ECO_TIMING_DIR)/excerpt.rst

$(ECO_TIMING_DIR)/excerpt.rst: $(ECO_TIMING) scripts/timing_excerpt.py
	python3 scripts/timing_excerpt.py $(ECO_TIMING) --out $@

# The hand-off runs no sign-off; it stops when the report is missing
$(ECO_SIGNOFF_DIR)/report.json:
	@echo "no sign-off report $@: run make eco-signoff first" >&2; exit 1

eco-handoff: $(ECO_SIGNOFF_DIR)/report.json eco-views-check eco-check-sdc $(ECO_FINAL).gds eco-timing
	python3 scripts/handoff.py --out $(ECO_HANDOFF_DIR) --design $(DESIGN) --signoff $(ECO_SIGNOFF_DIR)/report.json \
	    --item eco-all:$(ECO_FINAL).gds:$(DESIGN).gds \
	    --item eco-all:$(ECO_FINAL).def:$(DESIGN).def \
	    --item eco-views:$(ECO_VIEWS)/$(DESIGN).v \
	    --item eco-views:$(ECO_VIEWS)/$(DESIGN)_power.v \
	    --item eco-views:$(ECO_VIEWS)/$(DESIGN).lef \
	    $(foreach corner,$(CORNERS),--item eco-views:$(ECO_VIEWS)/$(DESIGN)_$(corner).lib) \
	    $(foreach corner,$(CORNERS),--item eco-views:$(ECO_VIEWS)/$(DESIGN)_$(corner).spef) \
	    $(foreach sdc,$(ECO_HANDOFF_SDC),--item eco-views:$(sdc)) \
	    $(foreach report,$(ECO_TIMING) $(ECO_TIMING_DIR)/excerpt.rst,--item eco-timing:$(report):timing/$(notdir $(report)))

# ----------------------------------------------------------------------
# Picture of the ECO
# ----------------------------------------------------------------------
# The cells that the ECO added, over those of 1.0 that kept their places
.PHONY: eco-picture
eco-picture: doc/$(DESIGN)_eco_cells.png

doc/$(DESIGN)_eco_cells.png: $(ECO_FINAL).odb scripts/layout_pictures.py
	$(ECO_RUN) 9_picture_eco $(KLAYOUT) -r scripts/layout_pictures.py -rd kind=eco \
	    -rd def_file=$(ECO_FINAL).def -rd start=$(ECO_START).def -rd lefs="$(LEFS)" -rd out=$@
