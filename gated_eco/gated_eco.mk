# ----------------------------------------------------------------------
# gated_eco.mk
# Release 2.2: snapshot crossings held, as an ECO of 2.1
# ----------------------------------------------------------------------
# The patches of gated_eco/ are applied to a copy of the 2.1 sources, and
# the bench cases are written again by the patched model. The layout is
# an ECO of 2.1's final routed database, which make rebuilds from 2.1's
# own stages; every input of a 2.1 stage stays as it is.
GEC_DESIGN  := $(DESIGN)_gated_eco
GEC_BUILD   := build/$(GEC_DESIGN)
GEC_SRC     := $(GEC_BUILD)/src
GEC_STAMPS  := $(GEC_BUILD)/stamps
GEC_LOGS    := $(GEC_BUILD)/logs
GEC_RUN     := scripts/run_stage.sh $(GEC_LOGS)
GEC_FLOW    := gated_eco/flow
GEC_PATCHES := $(sort $(wildcard gated_eco/*.patch))

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
.PHONY: gated-eco-src
gated-eco-src: $(GEC_SRC)/tests/cases/smoke.hex

$(GEC_STAMPS)/src.sha: $(GTD_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES) $(GTD_PATCHES) $(GEC_PATCHES))

$(GEC_SRC)/tests/cases/smoke.hex: $(GEC_STAMPS)/src.sha
	rm -rf $(GEC_SRC)
	mkdir -p $(GEC_SRC)/tests
	cp -r $(GTD_SRC)/rtl $(GTD_SRC)/tb $(GTD_SRC)/model $(GEC_SRC)/
	@for patch in $(GEC_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(GEC_SRC) < $$patch || exit 1; \
	done
	python3 $(GEC_SRC)/model/gen_cases.py --out $(GEC_SRC)/tests/cases > $(GEC_BUILD)/cases.log
	@tail -n 3 $(GEC_BUILD)/cases.log

# ----------------------------------------------------------------------
# Synthesis of the 2.2 RTL
# ----------------------------------------------------------------------
# Same script and constraints as 2.1's synthesis. This netlist is the
# reference of the ECO's equivalence proof; the layout takes its changes
# from the ECO stage, not from this netlist.
GEC_SYNTH   := $(GEC_BUILD)/synth
GEC_NETLIST := $(GEC_SYNTH)/$(DESIGN).v
GEC_SYNC    := $(GEC_SYNTH)/sync_first_stages.txt
GEC_RTL      = $(sort $(wildcard $(GEC_SRC)/rtl/*.v))

.PHONY: gated-eco-synth
gated-eco-synth: $(GEC_NETLIST)

$(GEC_STAMPS)/synth.sha: $(GEC_SRC)/tests/cases/smoke.hex FORCE
	$(call stamp,$(GEC_RTL) $(SYNTH_SCRIPT) $(SDC) scripts/netlist_modules.py)

$(GEC_NETLIST): $(GEC_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(GEC_RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_OUT=$(@D) \
	    $(GEC_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(GEC_SYNC)
$(GEC_SYNC): $(GEC_NETLIST)

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# Registers that the 2.2 netlist has without a reset, grouped by the reset
# net of 2.1's layout that they leave, those of them that 2.1 holds
# complemented, and the cells of the ID read where
# the bits that change are formed, each checked by evaluating the read
# logic at every address
GEC_START     := $(GTD_BUILD)/7_eco
GEC_EDIT_DATA := $(GEC_BUILD)/0_edits.tcl
GEC_PREFIX    := eco22_
rtl_identity   = $(shell sed -n "s/.*localparam \[31:0\] IDENTITY = 32'h\([0-9A-Fa-f]*\);.*/\1/p" $(1)/ahb_regs.v)

export GEC_EDIT_DATA

$(GEC_STAMPS)/edits.sha: $(GEC_NETLIST) $(GEC_START).odb FORCE
	$(call stamp,$(GEC_START).v $(GEC_NETLIST) $(GTD_SRC)/rtl/ahb_regs.v $(GEC_SRC)/rtl/ahb_regs.v gated_eco/scripts/eco_edits.py)

$(GEC_EDIT_DATA): $(GEC_STAMPS)/edits.sha
	python3 gated_eco/scripts/eco_edits.py --start $(GEC_START).v --synth $(GEC_NETLIST) \
	    --id-old $(call rtl_identity,$(GTD_SRC)/rtl) --id-new $(call rtl_identity,$(GEC_SRC)/rtl) \
	    --lockup $(ECO_LOCKUP) --prefix $(GEC_PREFIX) --out $@

# ----------------------------------------------------------------------
# Layout stages on a copy of 2.1's final database
# ----------------------------------------------------------------------
# Run through 2.1's stage wrapper, so they read 2.1's settings
$(GEC_STAMPS)/0_base.sha: $(GEC_START).odb FORCE
	$(call stamp,$(GEC_START).odb)

$(GEC_BUILD)/0_base.odb: $(GEC_STAMPS)/0_base.sha
	cp $(GEC_START).odb $@

# gec_stage: script, checkpoint, inputs
define gec_stage
$(GEC_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(GEC_FLOW)/$(1).tcl $(GTD_COMMON))

$(GEC_BUILD)/$(2).odb: $(GEC_STAMPS)/$(2).sha
	BUILD_DIR=$(GEC_BUILD) STAGE_SCRIPT=$(GEC_FLOW)/$(1).tcl $(GEC_RUN) $(2) $(PNR) $(GTD_FLOW)/stage.tcl
endef

$(eval $(call gec_stage,patch,1_patch,$(GEC_BUILD)/0_base.odb $(GEC_EDIT_DATA)))
$(eval $(call gec_stage,route,2_route,$(GEC_BUILD)/1_patch.odb))
$(eval $(call gec_stage,finish,3_finish,$(GEC_BUILD)/2_route.odb))

GEC_FINAL := $(GEC_BUILD)/3_finish

# Streamed exactly as 2.1's final layout. In the sub-make of the views,
# 1.1's rule streams the same file.
ifndef GEC_SUBMAKE
$(GEC_STAMPS)/3_finish_gds.sha: $(GEC_FINAL).odb FORCE
	$(call stamp,$(GEC_FINAL).def scripts/def2gds.py)

$(GEC_FINAL).gds: $(GEC_STAMPS)/3_finish_gds.sha
	$(GEC_RUN) 3_finish_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(GEC_FINAL).def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"
endif

$(GEC_BUILD)/reports/changes.rpt: $(GEC_FINAL).odb eco/scripts/eco_changes.py
	python3 eco/scripts/eco_changes.py $(GEC_START).def $(GEC_FINAL).def --out $@

.PHONY: gated-eco-edits gated-eco-patch gated-eco-route gated-eco-finish gated-eco-all
gated-eco-edits:  $(GEC_EDIT_DATA)
gated-eco-patch:  $(GEC_BUILD)/1_patch.odb
gated-eco-route:  $(GEC_BUILD)/2_route.odb
gated-eco-finish: $(GEC_FINAL).gds $(GEC_BUILD)/reports/changes.rpt

# ----------------------------------------------------------------------
# Frozen table of the sign-off
# ----------------------------------------------------------------------
# The removed cells and added flops follow the patch, so the committed
# table is written anew from the patch stage's reports
GEC_FROZEN := signoff/$(GEC_DESIGN)_frozen.toml

$(GEC_FROZEN): $(GEC_BUILD)/1_patch.odb gated_eco/scripts/frozen_table.py
	python3 gated_eco/scripts/frozen_table.py $(GEC_BUILD)/reports/1_patch_removed.txt \
	    --added $(GEC_BUILD)/reports/1_patch_added_registers.txt \
	    --start $(GEC_START).def --name $(notdir $@) --out $@

gated-eco-all: gated-eco-synth gated-eco-finish $(GEC_FROZEN)

# ----------------------------------------------------------------------
# Inputs of 2.1
# ----------------------------------------------------------------------
# Every file that a 2.1 stage reads stays as it was at 2.1's design
# commit: 2.0's inputs, the gating patch, 2.1's settings, stage wrapper,
# tree stage, constraints, make include, design description, outline of
# 2.0, feed points, views and the gate watch of its reset bench. The
# sign-off configuration of 2.1 and its make include of checks are held
# by the lock and record checks instead, since they gained the added
# status-hold bench after the design commit.
INPUTS_2_1        := $(sort $(INPUTS_2_0) $(GTD_PATCHES) $(wildcard $(GTD_FLOW)/*.tcl) $(GTD_SDC) \
                       gated/gated.mk gated/design.json $(GTD_OUTLINE) $(INPUTS_2_0_LIST) $(GTD_SOURCES) \
                       $(GTD_GATE_WATCH) $(wildcard gated/views/*))
INPUTS_2_1_LIST   := gated_eco/inputs_2.1.sha256
INPUTS_2_1_COMMIT := fcc28af
INPUTS_2_1_BAD    := $(GEC_BUILD)/inputs_2.1_bad

.PHONY: check-inputs-2.1 check-inputs-2.1-bad inputs-2.1-list
check-inputs-2.1:
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_1_LIST) --release 2.1 $(INPUTS_2_1)

# Written from 2.1's design commit, not from the work tree
inputs-2.1-list:
	python3 scripts/check_inputs.py --manifest $(INPUTS_2_1_LIST) --release 2.1 --write $(INPUTS_2_1_COMMIT) $(INPUTS_2_1)

# A copy of the inputs with one line added to 2.1's layout settings; this
# target passes only if the check fails on it
check-inputs-2.1-bad:
	@rm -rf $(INPUTS_2_1_BAD) && mkdir -p $(INPUTS_2_1_BAD)
	@cp --parents $(INPUTS_2_1) $(INPUTS_2_1_BAD)/
	@echo "set place_density 0.60" >> $(INPUTS_2_1_BAD)/$(GTD_FLOW)/settings.tcl
	@python3 scripts/check_inputs.py --manifest $(INPUTS_2_1_LIST) --release 2.1 --root $(INPUTS_2_1_BAD) $(INPUTS_2_1) \
	    > $(INPUTS_2_1_BAD).txt; status=$$?; cat $(INPUTS_2_1_BAD).txt; \
	if [ $$status -eq 1 ] && grep -q '^FAIL $(GTD_FLOW)/settings.tcl: differs' $(INPUTS_2_1_BAD).txt; then \
	    echo "changed 2.1 settings failed the check, as they should"; \
	else \
	    echo "changed 2.1 settings were not caught"; exit 1; \
	fi
