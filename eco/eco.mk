# ----------------------------------------------------------------------
# eco.mk
# Release 1.1 as an ECO of the routed 1.0 database
# ----------------------------------------------------------------------
# The 1.0 sources and scripts stay as they are. The patches in eco/ are
# applied in name order to a copy of the sources, whose bench cases are
# written again by the patched model.
ECO_BUILD   := build/$(DESIGN)_eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_STAMPS  := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE    := $(RTL) $(wildcard tb/*.sv model/*.py)

.PHONY: eco-src
eco-src: $(ECO_SRC)/tests/cases/smoke.hex

$(ECO_STAMPS)/src.sha: FORCE
	$(call stamp,$(ECO_BASE) $(ECO_PATCHES))

$(ECO_SRC)/tests/cases/smoke.hex: $(ECO_STAMPS)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_BUILD)/cases.log
	@tail -n 3 $(ECO_BUILD)/cases.log

ECO_LOGS := $(ECO_BUILD)/logs
ECO_RUN  := scripts/run_stage.sh $(ECO_LOGS)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------
# Same script as 1.0; the file list is read once the copy is written,
# so a patch may add a source file
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL      = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# The new cones go into gaps of the routed layout, where their wires are
# slower than in a fresh placement, so synthesis takes 2 ns of setup
# uncertainty on the core clock in place of 0.25 (routed, 0.3 ns more
# slack through the new cells). Synthesis reads an SDC only from its own
# folder, so the flow constraints are written out whole beside the
# netlist, with their source line left out.
ECO_SYNTH_SDC := $(ECO_BUILD)/$(DESIGN)_eco_synth.sdc
ECO_SYNTH_UNCERTAINTY := 2.0

$(ECO_SYNTH_SDC): constraints/bintan_func.sdc $(FLOW_SDC) eco/eco.mk
	@mkdir -p $(@D)
	cat constraints/bintan_func.sdc > $@
	grep -v '^source ' $(FLOW_SDC) >> $@
	echo 'set_clock_uncertainty -setup $(ECO_SYNTH_UNCERTAINTY) [get_clocks clk]' >> $@

$(ECO_STAMPS)/synth.sha: $(ECO_SRC)/tests/cases/smoke.hex $(ECO_SYNTH_SDC) FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) $(SDC) $(ECO_SYNTH_SDC) scripts/netlist_modules.py)

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sha
	@mkdir -p $(@D)
	SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(ECO_SYNTH_SDC) SYNTH_OUT=$(@D) \
	    $(ECO_RUN) 1_synth $(SYNTH) $(SYNTH_SCRIPT)
	python3 scripts/netlist_modules.py $(@D)/$(DESIGN)_hier.v --top $(DESIGN) --lef $(LEFS) \
	    --counts $(@D)/cells_by_module.rpt --sync-list $(@D)/sync_first_stages.txt

# ----------------------------------------------------------------------
# Differing points
# ----------------------------------------------------------------------
# 1.0's final netlist against the new one, with scan held off as in the
# equivalence run of 1.0; the golden's scan data pins are tied and its
# lockup latches dropped, since they read nothing with scan_en low
ECO_START   := $(BUILD)/7_eco
ECO_DIFFDIR := $(ECO_BUILD)/diff
ECO_POINTS  := $(ECO_DIFFDIR)/points.txt
ECO_LOCKUP  := $(shell sed -n 's/^set scan_lockup *//p' flow/settings.tcl)

.PHONY: eco-diff
eco-diff: $(ECO_POINTS)

$(ECO_STAMPS)/diff.sha: $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_START).v $(ECO_NETLIST) $(ECO_DIFF_INPUTS))

$(ECO_POINTS): $(ECO_STAMPS)/diff.sha
	@mkdir -p $(@D)
	$(ECO_RUN) 2_diff $(ECO_DIFF) --work $(@D) --top $(DESIGN) \
	    --golden $(ECO_START).v --candidate $(ECO_NETLIST) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --scan-pin SCD --ignore-cell $(ECO_LOCKUP) --cut-buffer "sg13g2_buf_1 A X" --cut-inverter "sg13g2_inv_1 A Y" \
	    --wall $(EQUIV_WALL) --threads $(THREADS) --points $@
	@tail -n 1 $(ECO_LOGS)/2_diff.log

# With a one-second budget the checker gives no answer, and the run must
# then fail without a point list; this target passes only if it does
.PHONY: eco-diff-bad
eco-diff-bad: $(ECO_NETLIST)
	@mkdir -p $(ECO_BUILD)/diff_bad
	@if $(ECO_DIFF) --work $(ECO_BUILD)/diff_bad --top $(DESIGN) \
	    --golden $(ECO_START).v --candidate $(ECO_NETLIST) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(EQUIV_CLOCKS)) \
	    $(addprefix --hold ,$(EQUIV_HOLD)) $(addprefix --drop ,$(EQUIV_DROP)) \
	    --scan-pin SCD --ignore-cell $(ECO_LOCKUP) --cut-buffer "sg13g2_buf_1 A X" --cut-inverter "sg13g2_inv_1 A Y" \
	    --wall 1 --threads $(THREADS) --points $(ECO_BUILD)/diff_bad/points.txt > $(ECO_BUILD)/diff_bad.log 2>&1; then \
	    echo "the diff gave points without an answer"; exit 1; \
	elif grep -q '^no answer' $(ECO_BUILD)/diff_bad.log && [ ! -e $(ECO_BUILD)/diff_bad/points.txt ]; then \
	    grep '^no answer' $(ECO_BUILD)/diff_bad.log; echo "the diff failed without an answer, as it should"; \
	else \
	    tail -n 3 $(ECO_BUILD)/diff_bad.log; echo "the diff did not end as it should"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Layout stages on a copy of the routed 1.0 database
# ----------------------------------------------------------------------
ECO_PREFIX := eco11_
ECO_DATA   := $(ECO_BUILD)/1_patch_data.tcl
ECO_FLOW   := eco/flow

export ECO_PREFIX
export ECO_PATCH_DATA   := $(ECO_DATA)
export ECO_CHAINS_START := $(BUILD)/scan_chains.txt

# Paths through the new logic keep 1.0's worst setup slack at the slow
# corner, and hold keeps its margin
export ECO_SETUP_BAR := 0.816
export ECO_HOLD_BAR  := 0.072

$(ECO_STAMPS)/0_base.sha: $(ECO_START).odb FORCE
	$(call stamp,$(ECO_START).odb $(BUILD)/scan_chains.txt)

$(ECO_BUILD)/0_base.odb: $(ECO_STAMPS)/0_base.sha
	cp $(ECO_START).odb $@

$(ECO_STAMPS)/data.sha: $(ECO_POINTS) FORCE
	$(call stamp,$(ECO_POINTS) $(ECO_NETLIST) eco/scripts/eco_cones.py)

$(ECO_DATA): $(ECO_STAMPS)/data.sha
	python3 eco/scripts/eco_cones.py --netlist $(ECO_NETLIST) --points $(ECO_POINTS) \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --prefix $(ECO_PREFIX) --out $@

# eco_stage: script, checkpoint, inputs
define eco_stage
$(ECO_STAMPS)/$(2).sha: $(3) FORCE
	$$(call stamp,$(3) $(ECO_FLOW)/$(1).tcl $(ECO_FLOW)/eco_common.tcl $(COMMON))

$(ECO_BUILD)/$(2).odb: $(ECO_STAMPS)/$(2).sha
	BUILD_DIR=$(ECO_BUILD) $(ECO_RUN) $(2) $(PNR) $(ECO_FLOW)/$(1).tcl
endef

$(eval $(call eco_stage,patch,1_patch,$(ECO_BUILD)/0_base.odb $(ECO_DATA) $(BUILD)/scan_chains.txt))
$(eval $(call eco_stage,place,2_place,$(ECO_BUILD)/1_patch.odb))
$(eval $(call eco_stage,route,3_route,$(ECO_BUILD)/2_place.odb))
$(eval $(call eco_stage,finish,4_finish,$(ECO_BUILD)/3_route.odb))

# ----------------------------------------------------------------------
# GDS and the changes report
# ----------------------------------------------------------------------
# Streamed exactly as 1.0's final layout
ECO_FINAL := $(ECO_BUILD)/4_finish

$(ECO_STAMPS)/4_finish_gds.sha: $(ECO_FINAL).odb FORCE
	$(call stamp,$(ECO_FINAL).def scripts/def2gds.py)

$(ECO_FINAL).gds: $(ECO_STAMPS)/4_finish_gds.sha
	$(ECO_RUN) 4_finish_gds $(KLAYOUT) -r scripts/def2gds.py \
	    -rd def_file=$(ECO_FINAL).def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM)/sg13g2.lyt \
	    -rd lefs="$(LEFS)" -rd gds="$(CELL_GDS)"

$(ECO_BUILD)/reports/changes.rpt: $(ECO_FINAL).odb eco/scripts/eco_changes.py
	python3 eco/scripts/eco_changes.py $(ECO_START).def $(ECO_FINAL).def --out $@

# ----------------------------------------------------------------------
# Frozen table of the sign-off
# ----------------------------------------------------------------------
# The removed cells follow the patch, so the committed table is written
# anew from the patch stage's report
ECO_FROZEN := signoff/$(DESIGN)_eco_frozen.toml

$(ECO_FROZEN): $(ECO_BUILD)/1_patch.odb eco/scripts/frozen_table.py
	python3 eco/scripts/frozen_table.py $(ECO_BUILD)/reports/1_patch_removed.txt \
	    --start $(ECO_START).def --out $@

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
.PHONY: eco-patch eco-place eco-route eco-finish eco-all
eco-patch:  $(ECO_BUILD)/1_patch.odb
eco-place:  $(ECO_BUILD)/2_place.odb
eco-route:  $(ECO_BUILD)/3_route.odb
eco-finish: $(ECO_FINAL).gds $(ECO_BUILD)/reports/changes.rpt
eco-all:    eco-synth eco-diff eco-finish $(ECO_FROZEN)
