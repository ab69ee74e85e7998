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
# Assertion on a bad input
# ----------------------------------------------------------------------
# Core resets of 1 ns, below the two-cycle minimum, end just before a
# clk edge early enough for the status snapshot to reload ahead of its
# capture. The target passes only if snapshot_held fails and the bench
# still runs to its summary.
GEC_ASSERT_LOG := $(GEC_HOLD_DIR)/assert_bad.log

gated-eco-snapshot-assert-bad: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	@mkdir -p $(GEC_HOLD_DIR)
	@$(SIM) $(GEC_HOLD_BENCH) $(GEC_RTL) +test=width +short > $(GEC_ASSERT_LOG) 2>&1; \
	if grep -q 'watchdog' $(GEC_ASSERT_LOG) || ! grep -q '^width: ' $(GEC_ASSERT_LOG); then \
	    tail -n 5 $(GEC_ASSERT_LOG); echo "short core resets did not run to a verdict"; exit 1; \
	elif grep -q 'snapshot_held' $(GEC_ASSERT_LOG); then \
	    grep '^width: ' $(GEC_ASSERT_LOG); \
	    echo "snapshot_held failed $$(grep -c 'snapshot_held' $(GEC_ASSERT_LOG)) times on short core resets, as it should"; \
	else \
	    grep '^width: ' $(GEC_ASSERT_LOG); echo "snapshot_held did not fail on short core resets"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Slip case on the request side without its settle chain
# ----------------------------------------------------------------------
# A copy of the 2.2 RTL whose status request does not wait for the
# settle chain, as at 2.2's first release commit 13d2b40. Core resets
# released two clk edges ahead of a capture then let the next request
# slip. The target passes only if snapshot_held fails, the case fails and
# the bench still runs to its summary.
GEC_SLIP_BAD     := $(GEC_HOLD_DIR)/slip_bad
GEC_SLIP_BAD_LOG := $(GEC_SLIP_BAD).log

gated-eco-slip-bad: $(GEC_SRC)/tests/cases/smoke.hex $(GEC_HOLD_TB)
	@rm -rf $(GEC_SLIP_BAD) && mkdir -p $(GEC_SLIP_BAD)
	@cp $(GEC_RTL) $(GEC_SLIP_BAD)/
	@sed -i 's/wire settled       = settle\[2\];/wire settled       = 1'"'"'b1;/' $(GEC_SLIP_BAD)/cdc_status.v
	@if ! grep -q "wire settled       = 1'b1;" $(GEC_SLIP_BAD)/cdc_status.v; then \
	    echo "the settle chain was not taken out of the copy"; exit 1; fi
	@$(SIM) $(GEC_HOLD_BENCH) $(patsubst $(GEC_SRC)/rtl/%,$(GEC_SLIP_BAD)/%,$(GEC_RTL)) +test=slip > $(GEC_SLIP_BAD_LOG) 2>&1; status=$$?; \
	if grep -q 'watchdog' $(GEC_SLIP_BAD_LOG) || ! grep -q '^slip: ' $(GEC_SLIP_BAD_LOG); then \
	    tail -n 5 $(GEC_SLIP_BAD_LOG); echo "the slip case did not run to a verdict"; exit 1; \
	elif [ $$status -ne 0 ] && grep -q 'snapshot_held' $(GEC_SLIP_BAD_LOG); then \
	    grep '^slip: ' $(GEC_SLIP_BAD_LOG); \
	    echo "snapshot_held failed $$(grep -c 'Scope: .*snapshot_held' $(GEC_SLIP_BAD_LOG)) times without the settle chain, as it should"; \
	else \
	    grep '^slip: ' $(GEC_SLIP_BAD_LOG); echo "the slip case passed without the settle chain"; exit 1; \
	fi

