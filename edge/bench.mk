# ----------------------------------------------------------------------
# bench.mk
# Release 2.8: bench runs, fault table and the cases on 2.7
# ----------------------------------------------------------------------
EDG_BENCH_CHECKS := edge-faults edge-faults-bad edge-bench-rtl edge-bench-synth edge-bench-final \
                    edge-enable-rule-bad edge-on-2.7 edge-requeue edge-loop-range edge-loop-range-bad \
                    edge-hclk-rate edge-hclk-rate-bad
EDG_BENCH_CI     := edge-faults edge-faults-bad edge-bench-rtl edge-enable-rule-bad edge-on-2.7 \
                    edge-requeue

EDG_CASES := $(EDG_SRC)/tests/cases/smoke.hex

.PHONY: edge-faults edge-faults-bad edge-bench-rtl edge-bench-synth edge-bench-final

# ----------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------
# The kit's behavioural array stands in every macro, wrapped with the
# faults of the table, so the kit's macro views are left out here
EDG_FAULT_DIR    := $(EDG_BUILD)/faults
EDG_FAULT_SCRIPT := $(MBS_FAULT_SCRIPT)
EDG_FAULT_FILES  := $(MBS_FAULT_FILES)
EDG_FAULT_BENCH   = $(SIM_TOP) mbist_fault_tb $(1) $(EDG_FAULT_FILES) $(EDG_RTL) $(MBS_FAULT_MODELS)

# The bad table is 2.4's
EDG_FAULT_WRONG := $(MBS_FAULT_WRONG)
EDG_FAULT_NAMED := $(MBS_FAULT_NAMED)

edge-faults: $(EDG_CASES) $(EDG_FAULT_SCRIPT) $(EDG_FAULT_FILES)
	@mkdir -p $(EDG_FAULT_DIR)
	python3 $(EDG_FAULT_SCRIPT) --out $(EDG_FAULT_DIR)/mbist_fault_table.sv
	@$(SIM) $(call EDG_FAULT_BENCH,$(EDG_FAULT_DIR)/mbist_fault_table.sv) \
	    > $(EDG_FAULT_DIR)/faults.log 2>&1; status=$$?; \
	grep -E '^(mbist_fault_tb|FAULT TABLE FAIL)' $(EDG_FAULT_DIR)/faults.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(EDG_FAULT_DIR)/faults.log)" = "BENCH PASS" ]; then \
	    echo "every planted fault reported where the table expects it"; \
	else \
	    tail -n 3 $(EDG_FAULT_DIR)/faults.log; echo "fault table not met"; exit 1; \
	fi

# Passes only if the bench runs to its verdict and fails on that entry
# alone
edge-faults-bad: $(EDG_CASES) $(EDG_FAULT_SCRIPT) $(EDG_FAULT_FILES)
	@mkdir -p $(EDG_FAULT_DIR)
	@python3 $(EDG_FAULT_SCRIPT) --out $(EDG_FAULT_DIR)/mbist_fault_table_bad.sv \
	    --wrong-address $(EDG_FAULT_WRONG) > $(EDG_FAULT_DIR)/fault_table_bad.txt
	@$(SIM) $(call EDG_FAULT_BENCH,$(EDG_FAULT_DIR)/mbist_fault_table_bad.sv) \
	    > $(EDG_FAULT_DIR)/faults_bad.log 2>&1; status=$$?; \
	grep '^FAULT TABLE FAIL' $(EDG_FAULT_DIR)/faults_bad.log; \
	if ! grep -q '^mbist_fault_tb: .* errors$$' $(EDG_FAULT_DIR)/faults_bad.log; then \
	    tail -n 3 $(EDG_FAULT_DIR)/faults_bad.log; echo "the bench did not run to a verdict"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(EDG_FAULT_DIR)/faults_bad.log)" = "BENCH FAIL" ] \
	        && [ "$$(grep -c '^FAULT TABLE FAIL' $(EDG_FAULT_DIR)/faults_bad.log)" -eq 1 ] \
	        && grep -q '^FAULT TABLE FAIL $(EDG_FAULT_NAMED): ' $(EDG_FAULT_DIR)/faults_bad.log; then \
	    echo "the wrong table entry failed the bench, as it should"; \
	else \
	    echo "the wrong table entry was not caught alone"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# Every run of the design description in the simulator, on the RTL and
# on the netlists, whose scan ports the bench holds at 0
EDG_BENCH_DESIGN ?= edge/design.json
EDG_BENCH_DIR    := $(EDG_BUILD)/bench
EDG_BENCH_JOBS   ?= 4
EDG_BENCH_RUN     = python3 mbist/tb/run_bench.py --design $(EDG_BENCH_DESIGN) --logs $(EDG_BENCH_DIR)/$(1) \
                    --jobs $(EDG_BENCH_JOBS) -- $(SIM) $(SIM_TOP) bintan_tb $(EDG_SRC)/tb/bintan_tb.sv \
                    $(2) $(SIM_MODELS)

edge-bench-rtl: $(EDG_CASES) $(EDG_BENCH_DESIGN)
	$(call EDG_BENCH_RUN,rtl,$(EDG_RTL))

edge-bench-synth: $(EDG_CASES) $(EDG_BENCH_DESIGN) $(EDG_NETLIST)
	$(call EDG_BENCH_RUN,synth,$(EDG_NETLIST))

edge-bench-final: $(EDG_CASES) $(EDG_BENCH_DESIGN) $(EDG_FINAL).odb
	$(call EDG_BENCH_RUN,final,$(EDG_FINAL).v)

# ----------------------------------------------------------------------
# Enable rule
# ----------------------------------------------------------------------
# A copy of the 2.8 RTL whose sample buffers lose the block of their
# functional enables: the run in mid-traffic must then fail on the
# wrappers' assertion of the datasheet's enable rule, not on a beat
EDG_RULE_FAULT := $(EDG_BUILD)/enable_rule_fault
EDG_RULE_RUN   := +test=registers,mbist_traffic

.PHONY: edge-enable-rule-bad
edge-enable-rule-bad: $(EDG_CASES)
	@rm -rf $(EDG_RULE_FAULT) && mkdir -p $(EDG_RULE_FAULT)
	@cp $(EDG_RTL) $(EDG_RULE_FAULT)/
	@sed -i 's/assign bank_enable\[b\] = (write_hit\[b\] | read_hit\[b\]) & ~block;/assign bank_enable[b] = write_hit[b] | read_hit[b];/' \
	    $(EDG_RULE_FAULT)/sample_buffers.v
	@if cmp -s $(EDG_SRC)/rtl/sample_buffers.v $(EDG_RULE_FAULT)/sample_buffers.v; then \
	    echo "the block of the buffers' enables was not found"; exit 1; \
	fi
	@$(SIM) $(SIM_TOP) bintan_tb $(EDG_SRC)/tb/bintan_tb.sv $(patsubst $(EDG_SRC)/rtl/%,$(EDG_RULE_FAULT)/%,$(EDG_RTL)) \
	    $(SIM_MODELS) $(EDG_RULE_RUN) +period_ns=8.333 > $(EDG_RULE_FAULT)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'enable_rule' $(EDG_RULE_FAULT)/run.log; then \
	    grep -m 2 'enable_rule' $(EDG_RULE_FAULT)/run.log; \
	    echo "the unblocked enables failed the enable rule, as they should"; \
	else \
	    tail -n 5 $(EDG_RULE_FAULT)/run.log; echo "the unblocked enables were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Cases of 2.8 on 2.7
# ----------------------------------------------------------------------
# Each case that 2.8 adds, run by 2.8's bench on 2.7's RTL, must fail
# there on a channel whose frame at the end of another sender's preamble
# gives no beat
EDG_ON_2_7_DIR := $(EDG_BUILD)/on_2.7
# (entries are case:pattern, with + for a space)
EDG_ON_2_7     := edge_preamble:channel+12+beat

.PHONY: edge-on-2.7
edge-on-2.7: $(EDG_CASES) $(GAP_CASES)
	@mkdir -p $(EDG_ON_2_7_DIR)
	@for entry in $(EDG_ON_2_7); do \
	    name=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr + ' '); \
	    $(SIM) $(SIM_TOP) bintan_tb $(EDG_SRC)/tb/bintan_tb.sv $(GAP_RTL) $(SIM_MODELS) +test=$$name \
	        > $(EDG_ON_2_7_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || tail -n 1 $(EDG_ON_2_7_DIR)/$$name.log | grep -q 'BENCH FAIL'; then \
	        if grep -q "$$pattern" $(EDG_ON_2_7_DIR)/$$name.log; then \
	            echo "$$name failed on 2.7's RTL: $$(grep -m 1 "$$pattern" $(EDG_ON_2_7_DIR)/$$name.log | cut -c1-110)"; \
	        else \
	            tail -n 3 $(EDG_ON_2_7_DIR)/$$name.log; echo "$$name failed on 2.7's RTL, but not on its fault"; exit 1; \
	        fi; \
	    else \
	        echo "$$name passed on 2.7's RTL"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Loop range
# ----------------------------------------------------------------------
# Frame loss of the model over the loops' bounds, drift included, of
# frames that follow a frame of the opposite offset, and of frames that
# follow a transmission that starts no frame, after any gap, after gaps
# of less than a visit and of about one and two symbols and after gaps
# under two samples, and of frames alone drawn over the whole range;
# 2.8's model must lose none, and 2.7's must lose some, or the study has
# lost its reach
EDG_RANGE := python3 errata/scripts/loop_range_study.py --workers $(THREADS) --bursts 200 --gaps 200 \
             --edges 1000 --alone 3000 --fail-on-loss

.PHONY: edge-loop-range edge-loop-range-bad
edge-loop-range: $(EDG_CASES)
	$(EDG_RANGE) --model-dir $(EDG_SRC)/model --out $(EDG_BUILD)/loop_range

edge-loop-range-bad: $(GAP_CASES)
	@if $(EDG_RANGE) --model-dir $(GAP_SRC)/model --out $(EDG_BUILD)/loop_range_2.7; then \
	    echo "2.7's model lost no frame in the loop range study"; exit 1; \
	else \
	    echo "2.7's model lost frames in the loop range study, as it should"; \
	fi

# ----------------------------------------------------------------------
# Revived visits
# ----------------------------------------------------------------------
# 2.5's requeue bench, which holds pipe 1's loads inside the RTL, on 2.8
EDG_REQUEUE_DIR := $(EDG_BUILD)/requeue

.PHONY: edge-requeue
edge-requeue: $(EDG_CASES)
	@mkdir -p $(EDG_REQUEUE_DIR)
	@$(SIM) $(call ERR_REQUEUE_BENCH,$(EDG_RTL)) > $(EDG_REQUEUE_DIR)/rtl.log 2>&1; status=$$?; \
	grep '^requeue_tb\|^ERROR' $(EDG_REQUEUE_DIR)/rtl.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(EDG_REQUEUE_DIR)/rtl.log)" = "BENCH PASS" ]

# ----------------------------------------------------------------------
# Slowest hclk
# ----------------------------------------------------------------------
# 2.5's rate bench on 2.8's reset synchronizer and status crossing, which
# 2.8 keeps: no changing capture at 20 and 30 ns, and some at 40 ns
.PHONY: edge-hclk-rate edge-hclk-rate-bad
edge-hclk-rate: $(EDG_CASES)
	$(MAKE) errata-hclk-rate ERR_RATE_SRC=$(EDG_SRC) ERR_RATE_DIR=$(EDG_BUILD)/hclk_rate

edge-hclk-rate-bad: $(EDG_CASES)
	$(MAKE) errata-hclk-rate-bad ERR_RATE_SRC=$(EDG_SRC) ERR_RATE_DIR=$(EDG_BUILD)/hclk_rate
