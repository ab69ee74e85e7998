# ----------------------------------------------------------------------
# bench.mk
# Snapshot hold bench on 2.2 and earlier releases
# ----------------------------------------------------------------------
GEC_HOLD_DIR     := $(GEC_BUILD)/snapshot_hold
GEC_HOLD_TB      := gated_eco/tb/snapshot_hold_tb.sv
GEC_HOLD_BENCH   := $(SIM_TOP) snapshot_hold_tb $(GEC_HOLD_TB) $(SIM_MODELS)
GEC_HOLD_CASES   := after window width long config slip
GEC_HOLD_NETLIST ?= $(GEC_BUILD)/3_finish.v

# gec_hold_cases: log folder, sources, plusargs. Every case runs, its summary
# and verdict are printed, and the target fails if any case fails. A case
# passes only on a clean exit whose log ends in BENCH PASS.
define gec_hold_cases
	@mkdir -p $(1)
	@failed=0; \
	for case in $(GEC_HOLD_CASES); do \
	    log=$(1)/$$case.log; \
	    $(SIM) $(GEC_HOLD_BENCH) $(2) +test=$$case $(3) > $$log 2>&1; status=$$?; \
	    grep "^$$case: " $$log; \
	    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        echo "$$case: pass"; \
	    else \
	        grep '^SNAPSHOT HOLD FAIL' $$log | head -n 3; echo "$$case: fail"; failed=1; \
	    fi; \
	done; \
	exit $$failed
endef

.PHONY: gated-eco-snapshot-hold gated-eco-snapshot-hold-netlist gated-eco-snapshot-assert-bad gated-eco-slip-bad \
        gated-eco-on-2.1 gated-eco-on-1.1 gated-eco-on-1.0

gated-eco-snapshot-hold: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(GEC_HOLD_DIR)/rtl,$(GEC_RTL))

# The netlist has the scan ports, which the bench holds at 0
gated-eco-snapshot-hold-netlist: $(GEC_HOLD_NETLIST) $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(GEC_HOLD_DIR)/netlist,$(GEC_HOLD_NETLIST))

# ----------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------
# Listed misses, run by hand and not in CI. Up to 2.1 a reset of one side
# clears the snapshot that the other side may still capture, so every
# case but the core reset after a capture is expected to fail. Each run
# expects its own release's ID.
gated-eco-on-2.1: $(GTD_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(GEC_HOLD_DIR)/on_2.1,$(GTD_RTL),+id=42530101)

gated-eco-on-1.1: $(ECO_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(GEC_HOLD_DIR)/on_1.1,$(ECO_RTL),+id=42530101)

gated-eco-on-1.0: $(GEC_HOLD_TB)
	$(call gec_hold_cases,$(GEC_HOLD_DIR)/on_1.0,$(RTL),+id=42530100)

# ----------------------------------------------------------------------
# RTL without the settle chain
# ----------------------------------------------------------------------
# A copy of the 2.2 RTL whose status request does not wait for the
# settle chain, as at 2.2's first release commit 13d2b40: the chain's
# output is tied high, so the request logic is 13d2b40's.
GEC_NO_SETTLE := $(GEC_HOLD_DIR)/without_settle
GEC_NO_SETTLE_RTL = $(patsubst $(GEC_SRC)/rtl/%,$(GEC_NO_SETTLE)/%,$(GEC_RTL))

$(GEC_NO_SETTLE)/cdc_status.v: $(GEC_SRC)/tests/cases/smoke.hex
	@rm -rf $(GEC_NO_SETTLE) && mkdir -p $(GEC_NO_SETTLE)
	@cp $(GEC_RTL) $(GEC_NO_SETTLE)/
	@sed -i 's/wire settled       = settle\[2\];/wire settled       = 1'"'"'b1;/' $@
	@if ! grep -q "wire settled       = 1'b1;" $@; then \
	    echo "the settle chain was not taken out of the copy"; rm -f $@; exit 1; fi

# gec_assert_bad: case and plusargs, log, what the case does. Passes only
# if snapshot_held fails, the case fails and the bench still runs to its
# summary, on the copy without the settle chain.
define gec_assert_bad
	@mkdir -p $(GEC_HOLD_DIR)
	@$(SIM) $(GEC_HOLD_BENCH) $(GEC_NO_SETTLE_RTL) +test=$(1) > $(2) 2>&1; status=$$?; \
	case=$(firstword $(1)); \
	if grep -q 'watchdog' $(2) || ! grep -q "^$$case: " $(2); then \
	    tail -n 5 $(2); echo "$(3) did not run to a verdict"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q 'snapshot_held' $(2); then \
	    grep "^$$case: " $(2); \
	    echo "snapshot_held failed $$(grep -c 'Scope: .*snapshot_held' $(2)) times on $(3) without the settle chain, as it should"; \
	else \
	    grep "^$$case: " $(2); echo "snapshot_held did not fail on $(3) without the settle chain"; exit 1; \
	fi
endef

# ----------------------------------------------------------------------
# Assertion on bad inputs
# ----------------------------------------------------------------------
# Core resets of 1 ns, below the two-cycle minimum, end just before a clk
# edge early enough for the status snapshot to reload ahead of its
# capture without the settle chain. With the chain the first reload
# comes after the capture, so 2.2's RTL holds through them
# (gated-eco-snapshot-short) and the bad input is the copy without it.
GEC_ASSERT_LOG := $(GEC_HOLD_DIR)/assert_bad.log
GEC_SHORT_LOG  := $(GEC_HOLD_DIR)/short.log

.PHONY: gated-eco-snapshot-short

gated-eco-snapshot-assert-bad: $(GEC_NO_SETTLE)/cdc_status.v $(GEC_HOLD_TB)
	$(call gec_assert_bad,width +short,$(GEC_ASSERT_LOG),short core resets)

# The same 1 ns core resets on 2.2's RTL, where the case must pass
gated-eco-snapshot-short: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	@mkdir -p $(GEC_HOLD_DIR)
	@$(SIM) $(GEC_HOLD_BENCH) $(GEC_RTL) +test=width +short > $(GEC_SHORT_LOG) 2>&1; status=$$?; \
	grep '^width: ' $(GEC_SHORT_LOG); \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GEC_SHORT_LOG))" = "BENCH PASS" ]; then \
	    echo "short core resets held on 2.2's RTL"; \
	else \
	    grep '^SNAPSHOT HOLD FAIL\|snapshot_held' $(GEC_SHORT_LOG) | head -n 3; echo "short core resets not held on 2.2's RTL"; exit 1; \
	fi

# Core resets released two clk edges ahead of a capture let the next
# request slip without the settle chain
gated-eco-slip-bad: $(GEC_NO_SETTLE)/cdc_status.v $(GEC_HOLD_TB)
	$(call gec_assert_bad,slip,$(GEC_HOLD_DIR)/slip_bad.log,the slip case)
