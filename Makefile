# ----------------------------------------------------------------------
# Makefile
# Synthesis, layout, views and checks of the block
# ----------------------------------------------------------------------
include tools/tools.mk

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
export ECO_EDITS

.PHONY: all synth floorplan place cts route finish eco views pictures \
        ci-flow ci-checks check-floorplan check-floorplan-bad check-ci-bad ir-sources clean FORCE
.DELETE_ON_ERROR:

all: finish views

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------
# A stamp holds the hashes of a step's inputs and is rewritten only when
# they change, so a step runs again on new content, never on new dates
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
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
eco:       $(BUILD)/7_eco.odb

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------
$(STAMPS)/6_finish_gds.sha: $(BUILD)/6_finish.odb FORCE
	$(call stamp,$(BUILD)/6_finish.def scripts/def2gds.py)

$(BUILD)/6_finish.gds: $(STAMPS)/6_finish_gds.sha
	$(RUN) 6_finish_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(BUILD)/6_finish.def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"

# ----------------------------------------------------------------------
# Views and supply sources
# ----------------------------------------------------------------------
views: $(foreach corner,$(CORNERS),$(BUILD)/views/$(DESIGN)_$(corner).lib)

$(STAMPS)/views.sha: $(BUILD)/6_finish.odb FORCE
	$(call stamp,$(BUILD)/6_finish.odb flow/views.tcl $(COMMON))

$(BUILD)/views/$(DESIGN)_%.lib: $(STAMPS)/views.sha
	VIEW_CORNER=$* $(RUN) 8_views_$* $(PNR) flow/views.tcl

ir-sources: $(BUILD)/ir_sources.toml

$(BUILD)/ir_sources.toml: $(BUILD)/6_finish.odb flow/ir_sources.tcl
	$(RUN) 8_ir_sources $(PNR) flow/ir_sources.tcl

# ----------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------
PICTURES := 2_3_pdn 3_3_place_repair 6_finish

pictures: $(foreach stage,$(PICTURES),$(BUILD)/pictures/$(stage).png)

$(BUILD)/pictures/%.png: $(BUILD)/%.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$@ \
	    $(RUN) 9_picture_$* $(VIEWER) flow/picture.tcl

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
	@python3 scripts/check_floorplan.py tests/cases/flow/bad_floorplan.def --lef $(LEFS) \
	    > $(BUILD)/reports/check_floorplan_bad.txt; status=$$?; \
	cat $(BUILD)/reports/check_floorplan_bad.txt; \
	if [ $$status -eq 1 ] && grep -q '^floorplan check failed' $(BUILD)/reports/check_floorplan_bad.txt; then \
	    echo "bad floorplan failed the check, as it should"; \
	else \
	    echo "bad floorplan was not caught"; exit 1; \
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

clean:
	rm -rf $(BUILD)/*
