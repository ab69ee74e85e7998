# ----------------------------------------------------------------------
# bench.mk
# Release 2.5: bench runs, fault table and the cases on 2.4
# ----------------------------------------------------------------------
ERR_BENCH_CHECKS := errata-faults errata-faults-bad errata-bench-rtl errata-bench-synth errata-bench-final \
                    errata-enable-rule-bad errata-on-2.4 errata-requeue errata-requeue-on-2.4 \
                    errata-loop-range errata-loop-range-bad
ERR_BENCH_CI     := errata-faults errata-faults-bad errata-bench-rtl errata-enable-rule-bad errata-on-2.4 \
                    errata-requeue errata-requeue-on-2.4

ERR_CASES := $(ERR_SRC)/tests/cases/smoke.hex

.PHONY: errata-faults errata-faults-bad errata-bench-rtl errata-bench-synth errata-bench-final

# ----------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------
# The kit's behavioural array stands in every macro, wrapped with the
# faults of the table, so the kit's macro views are left out here
ERR_FAULT_DIR    := $(ERR_BUILD)/faults
ERR_FAULT_SCRIPT := $(MBS_FAULT_SCRIPT)
ERR_FAULT_FILES  := $(MBS_FAULT_FILES)
ERR_FAULT_BENCH   = $(SIM_TOP) mbist_fault_tb $(1) $(ERR_FAULT_FILES) $(ERR_RTL) $(MBS_FAULT_MODELS)

# The bad table is 2.4's
ERR_FAULT_WRONG := $(MBS_FAULT_WRONG)
ERR_FAULT_NAMED := $(MBS_FAULT_NAMED)

errata-faults: $(ERR_CASES) $(ERR_FAULT_SCRIPT) $(ERR_FAULT_FILES)
	@mkdir -p $(ERR_FAULT_DIR)
	python3 $(ERR_FAULT_SCRIPT) --out $(ERR_FAULT_DIR)/mbist_fault_table.sv
	@$(SIM) $(call ERR_FAULT_BENCH,$(ERR_FAULT_DIR)/mbist_fault_table.sv) \
	    > $(ERR_FAULT_DIR)/faults.log 2>&1; status=$$?; \
	grep -E '^(mbist_fault_tb|FAULT TABLE FAIL)' $(ERR_FAULT_DIR)/faults.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ERR_FAULT_DIR)/faults.log)" = "BENCH PASS" ]; then \
	    echo "every planted fault reported where the table expects it"; \
	else \
	    tail -n 3 $(ERR_FAULT_DIR)/faults.log; echo "fault table not met"; exit 1; \
	fi

# Passes only if the bench runs to its verdict and fails on that entry
# alone
errata-faults-bad: $(ERR_CASES) $(ERR_FAULT_SCRIPT) $(ERR_FAULT_FILES)
	@mkdir -p $(ERR_FAULT_DIR)
	@python3 $(ERR_FAULT_SCRIPT) --out $(ERR_FAULT_DIR)/mbist_fault_table_bad.sv \
	    --wrong-address $(ERR_FAULT_WRONG) > $(ERR_FAULT_DIR)/fault_table_bad.txt
	@$(SIM) $(call ERR_FAULT_BENCH,$(ERR_FAULT_DIR)/mbist_fault_table_bad.sv) \
	    > $(ERR_FAULT_DIR)/faults_bad.log 2>&1; status=$$?; \
	grep '^FAULT TABLE FAIL' $(ERR_FAULT_DIR)/faults_bad.log; \
	if ! grep -q '^mbist_fault_tb: .* errors$$' $(ERR_FAULT_DIR)/faults_bad.log; then \
	    tail -n 3 $(ERR_FAULT_DIR)/faults_bad.log; echo "the bench did not run to a verdict"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(ERR_FAULT_DIR)/faults_bad.log)" = "BENCH FAIL" ] \
	        && [ "$$(grep -c '^FAULT TABLE FAIL' $(ERR_FAULT_DIR)/faults_bad.log)" -eq 1 ] \
	        && grep -q '^FAULT TABLE FAIL $(ERR_FAULT_NAMED): ' $(ERR_FAULT_DIR)/faults_bad.log; then \
	    echo "the wrong table entry failed the bench, as it should"; \
	else \
	    echo "the wrong table entry was not caught alone"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# Every run of the design description in the simulator, on the RTL and
# on the netlists, whose scan ports the bench holds at 0
ERR_BENCH_DESIGN ?= errata/design.json
ERR_BENCH_DIR    := $(ERR_BUILD)/bench
ERR_BENCH_JOBS   ?= 4
ERR_BENCH_RUN     = python3 mbist/tb/run_bench.py --design $(ERR_BENCH_DESIGN) --logs $(ERR_BENCH_DIR)/$(1) \
                    --jobs $(ERR_BENCH_JOBS) -- $(SIM) $(SIM_TOP) bintan_tb $(ERR_SRC)/tb/bintan_tb.sv \
                    $(2) $(SIM_MODELS)

errata-bench-rtl: $(ERR_CASES) $(ERR_BENCH_DESIGN)
	$(call ERR_BENCH_RUN,rtl,$(ERR_RTL))

errata-bench-synth: $(ERR_CASES) $(ERR_BENCH_DESIGN) $(ERR_NETLIST)
	$(call ERR_BENCH_RUN,synth,$(ERR_NETLIST))

errata-bench-final: $(ERR_CASES) $(ERR_BENCH_DESIGN) $(ERR_FINAL).odb
	$(call ERR_BENCH_RUN,final,$(ERR_FINAL).v)

# ----------------------------------------------------------------------
# Enable rule
# ----------------------------------------------------------------------
# A copy of the 2.5 RTL whose sample buffers lose the block of their
# functional enables: the run in mid-traffic must then fail on the
# wrappers' assertion of the datasheet's enable rule, not on a beat
ERR_RULE_FAULT := $(ERR_BUILD)/enable_rule_fault
ERR_RULE_RUN   := +test=registers,mbist_traffic

.PHONY: errata-enable-rule-bad
errata-enable-rule-bad: $(ERR_CASES)
	@rm -rf $(ERR_RULE_FAULT) && mkdir -p $(ERR_RULE_FAULT)
	@cp $(ERR_RTL) $(ERR_RULE_FAULT)/
	@sed -i 's/assign bank_enable\[b\] = (write_hit\[b\] | read_hit\[b\]) & ~block;/assign bank_enable[b] = write_hit[b] | read_hit[b];/' \
	    $(ERR_RULE_FAULT)/sample_buffers.v
	@if cmp -s $(ERR_SRC)/rtl/sample_buffers.v $(ERR_RULE_FAULT)/sample_buffers.v; then \
	    echo "the block of the buffers' enables was not found"; exit 1; \
	fi
	@$(SIM) $(SIM_TOP) bintan_tb $(ERR_SRC)/tb/bintan_tb.sv $(patsubst $(ERR_SRC)/rtl/%,$(ERR_RULE_FAULT)/%,$(ERR_RTL)) \
	    $(SIM_MODELS) $(ERR_RULE_RUN) +period_ns=8.333 > $(ERR_RULE_FAULT)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'enable_rule' $(ERR_RULE_FAULT)/run.log; then \
	    grep -m 2 'enable_rule' $(ERR_RULE_FAULT)/run.log; \
	    echo "the unblocked enables failed the enable rule, as they should"; \
	else \
	    tail -n 5 $(ERR_RULE_FAULT)/run.log; echo "the unblocked enables were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Cases of 2.5 on 2.4
# ----------------------------------------------------------------------
# Each case that 2.5 adds or tightens, run by 2.5's bench on 2.4's RTL,
# must fail there with the fault that it tests: the busy bit after a
# write, the window count of a dropped queued visit, the symbols of the
# drifting frame, the frame after an opposite offset and the assertions
# in scan shift
ERR_ON_2_4_DIR := $(ERR_BUILD)/on_2.4
# (entries are case:pattern, with + for a space)
ERR_ON_2_4     := registers:in+the+first+read+after+a+write \
                  requeued_visit:AHB+read+018 \
                  drift_full_scale:channel+5+beat \
                  offset_flip:channel+9+beat \
                  scan_entry:cdc_status.v:.*assertion+failed

.PHONY: errata-on-2.4
errata-on-2.4: $(ERR_CASES) $(MBS_CASES)
	@mkdir -p $(ERR_ON_2_4_DIR)
	@for entry in $(ERR_ON_2_4); do \
	    name=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr + ' '); \
	    $(SIM) $(SIM_TOP) bintan_tb $(ERR_SRC)/tb/bintan_tb.sv $(MBS_RTL) $(SIM_MODELS) +test=$$name \
	        > $(ERR_ON_2_4_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || tail -n 1 $(ERR_ON_2_4_DIR)/$$name.log | grep -q 'BENCH FAIL'; then \
	        if grep -q "$$pattern" $(ERR_ON_2_4_DIR)/$$name.log; then \
	            echo "$$name failed on 2.4's RTL: $$(grep -m 1 "$$pattern" $(ERR_ON_2_4_DIR)/$$name.log | cut -c1-110)"; \
	        else \
	            tail -n 3 $(ERR_ON_2_4_DIR)/$$name.log; echo "$$name failed on 2.4's RTL, but not on its fault"; exit 1; \
	        fi; \
	    else \
	        echo "$$name passed on 2.4's RTL"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Loop range
# ----------------------------------------------------------------------
# Frame loss of the model over the loops' bounds, drift included, and of
# frames that follow a frame of the opposite offset; 2.5's model must lose
# none, and 2.4's must lose some, or the study has lost its reach
ERR_RANGE := python3 errata/scripts/loop_range_study.py --workers $(THREADS) --fail-on-loss

.PHONY: errata-loop-range errata-loop-range-bad
errata-loop-range: $(ERR_CASES)
	$(ERR_RANGE) --model-dir $(ERR_SRC)/model --out $(ERR_BUILD)/loop_range

errata-loop-range-bad: $(MBS_CASES)
	@if $(ERR_RANGE) --model-dir $(MBS_SRC)/model --out $(ERR_BUILD)/loop_range_2.4; then \
	    echo "2.4's model lost no frame in the loop range study"; exit 1; \
	else \
	    echo "2.4's model lost frames in the loop range study, as it should"; \
	fi

# ----------------------------------------------------------------------
# Revived visits
# ----------------------------------------------------------------------
# The requeue bench holds pipe 1's loads inside the RTL, which the locked
# bench's runs cannot reach from the ports: on 2.5 it must pass, and on
# 2.4 the toggled channels must overrun
ERR_REQUEUE_DIR   := $(ERR_BUILD)/requeue
ERR_REQUEUE_BENCH  = $(SIM_TOP) requeue_tb errata/tb/requeue_tb.sv $(1) $(SIM_MODELS)

.PHONY: errata-requeue errata-requeue-on-2.4
errata-requeue: $(ERR_CASES)
	@mkdir -p $(ERR_REQUEUE_DIR)
	@$(SIM) $(call ERR_REQUEUE_BENCH,$(ERR_RTL)) > $(ERR_REQUEUE_DIR)/rtl.log 2>&1; status=$$?; \
	grep '^requeue_tb\|^ERROR' $(ERR_REQUEUE_DIR)/rtl.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(ERR_REQUEUE_DIR)/rtl.log)" = "BENCH PASS" ]

errata-requeue-on-2.4: $(MBS_CASES)
	@mkdir -p $(ERR_REQUEUE_DIR)
	@$(SIM) $(call ERR_REQUEUE_BENCH,$(MBS_RTL)) > $(ERR_REQUEUE_DIR)/on_2.4.log 2>&1; \
	if [ "$$(tail -n 1 $(ERR_REQUEUE_DIR)/on_2.4.log)" = "BENCH FAIL" ] \
	        && grep -q 'a cancelled channel overran' $(ERR_REQUEUE_DIR)/on_2.4.log; then \
	    grep -m 1 '^ERROR' $(ERR_REQUEUE_DIR)/on_2.4.log; \
	    echo "the toggled channels overran on 2.4's RTL, as they should"; \
	else \
	    tail -n 3 $(ERR_REQUEUE_DIR)/on_2.4.log; echo "the requeue bench did not catch 2.4"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Slowest hclk
# ----------------------------------------------------------------------
# The status crossing with core resets of the minimum width stepped over
# two hclk periods after hclk's first sample of a request: at the
# Interface document's slowest period, 30 ns, and at 50 MHz no capture
# may take a changing snapshot, and at 40 ns some must, since the bound
# of specification section 16.4 lies at 33.3 ns
ERR_RATE_DIR    := $(ERR_BUILD)/hclk_rate
ERR_RATE_SRC    ?= $(ERR_SRC)
ERR_RATE_FILES   = $(addprefix $(ERR_RATE_SRC)/rtl/,reset_sync.v cdc_status.v sync_2ff.v clock_gate.v)
ERR_RATE_BENCH   = $(SIM_TOP) hclk_rate_tb errata/tb/hclk_rate_tb.sv $(ERR_RATE_FILES) $(SIM_MODELS) \
                   +hclk_period_ns=$(1)
ERR_RATE_HOLD   := 20 30
ERR_RATE_BAD    := 40
ERR_RATE_SWEEP  := 20 30 32 33 34 35 36 38 40

.PHONY: errata-hclk-rate errata-hclk-rate-bad errata-hclk-rate-sweep
errata-hclk-rate: $(ERR_CASES)
	@mkdir -p $(ERR_RATE_DIR)
	@for period in $(ERR_RATE_HOLD); do \
	    $(SIM) $(call ERR_RATE_BENCH,$$period) > $(ERR_RATE_DIR)/$$period.log 2>&1; status=$$?; \
	    grep '^hclk_rate_tb' $(ERR_RATE_DIR)/$$period.log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(ERR_RATE_DIR)/$$period.log)" != "BENCH PASS" ]; then \
	        tail -n 3 $(ERR_RATE_DIR)/$$period.log; echo "the status crossing failed at $$period ns"; exit 1; \
	    fi; \
	done

# Passes only if the bench runs to its verdict and some offset fails
errata-hclk-rate-bad: $(ERR_CASES)
	@mkdir -p $(ERR_RATE_DIR)
	@$(SIM) $(call ERR_RATE_BENCH,$(ERR_RATE_BAD)) > $(ERR_RATE_DIR)/bad.log 2>&1; \
	grep '^hclk_rate_tb' $(ERR_RATE_DIR)/bad.log; \
	if [ "$$(tail -n 1 $(ERR_RATE_DIR)/bad.log)" = "BENCH FAIL" ] \
	        && grep -q '^hclk_rate_tb: hclk period .* [1-9][0-9]* of [0-9]* reset offsets failed' $(ERR_RATE_DIR)/bad.log; then \
	    echo "a capture took a changing snapshot at $(ERR_RATE_BAD) ns, as it should"; \
	else \
	    tail -n 3 $(ERR_RATE_DIR)/bad.log; echo "the status crossing was not caught at $(ERR_RATE_BAD) ns"; exit 1; \
	fi

# Figures over the periods, for the record; fails only when a run ends
# without its verdict
errata-hclk-rate-sweep: $(ERR_CASES)
	@mkdir -p $(ERR_RATE_DIR)
	@for period in $(ERR_RATE_SWEEP); do \
	    $(SIM) $(call ERR_RATE_BENCH,$$period) > $(ERR_RATE_DIR)/sweep_$$period.log 2>&1; \
	    grep '^hclk_rate_tb\|^first failing' $(ERR_RATE_DIR)/sweep_$$period.log \
	        || { tail -n 3 $(ERR_RATE_DIR)/sweep_$$period.log; echo "no verdict at $$period ns"; exit 1; }; \
	done
