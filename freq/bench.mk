# ----------------------------------------------------------------------
# bench.mk
# Release 2.6: bench runs, fault table and the cases on 2.5
# ----------------------------------------------------------------------
FRQ_BENCH_CHECKS := freq-faults freq-faults-bad freq-bench-rtl freq-bench-synth freq-bench-final \
                    freq-enable-rule-bad freq-on-2.5 freq-requeue freq-loop-range freq-loop-range-bad \
                    freq-hclk-rate freq-hclk-rate-bad
FRQ_BENCH_CI     := freq-faults freq-faults-bad freq-bench-rtl freq-enable-rule-bad freq-on-2.5 \
                    freq-requeue

FRQ_CASES := $(FRQ_SRC)/tests/cases/smoke.hex

.PHONY: freq-faults freq-faults-bad freq-bench-rtl freq-bench-synth freq-bench-final

# ----------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------
# The kit's behavioural array stands in every macro, wrapped with the
# faults of the table, so the kit's macro views are left out here
FRQ_FAULT_DIR    := $(FRQ_BUILD)/faults
FRQ_FAULT_SCRIPT := $(MBS_FAULT_SCRIPT)
FRQ_FAULT_FILES  := $(MBS_FAULT_FILES)
FRQ_FAULT_BENCH   = $(SIM_TOP) mbist_fault_tb $(1) $(FRQ_FAULT_FILES) $(FRQ_RTL) $(MBS_FAULT_MODELS)

# The bad table is 2.4's
FRQ_FAULT_WRONG := $(MBS_FAULT_WRONG)
FRQ_FAULT_NAMED := $(MBS_FAULT_NAMED)

freq-faults: $(FRQ_CASES) $(FRQ_FAULT_SCRIPT) $(FRQ_FAULT_FILES)
	@mkdir -p $(FRQ_FAULT_DIR)
	python3 $(FRQ_FAULT_SCRIPT) --out $(FRQ_FAULT_DIR)/mbist_fault_table.sv
	@$(SIM) $(call FRQ_FAULT_BENCH,$(FRQ_FAULT_DIR)/mbist_fault_table.sv) \
	    > $(FRQ_FAULT_DIR)/faults.log 2>&1; status=$$?; \
	grep -E '^(mbist_fault_tb|FAULT TABLE FAIL)' $(FRQ_FAULT_DIR)/faults.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FRQ_FAULT_DIR)/faults.log)" = "BENCH PASS" ]; then \
	    echo "every planted fault reported where the table expects it"; \
	else \
	    tail -n 3 $(FRQ_FAULT_DIR)/faults.log; echo "fault table not met"; exit 1; \
	fi

# Passes only if the bench runs to its verdict and fails on that entry
# alone
freq-faults-bad: $(FRQ_CASES) $(FRQ_FAULT_SCRIPT) $(FRQ_FAULT_FILES)
	@mkdir -p $(FRQ_FAULT_DIR)
	@python3 $(FRQ_FAULT_SCRIPT) --out $(FRQ_FAULT_DIR)/mbist_fault_table_bad.sv \
	    --wrong-address $(FRQ_FAULT_WRONG) > $(FRQ_FAULT_DIR)/fault_table_bad.txt
	@$(SIM) $(call FRQ_FAULT_BENCH,$(FRQ_FAULT_DIR)/mbist_fault_table_bad.sv) \
	    > $(FRQ_FAULT_DIR)/faults_bad.log 2>&1; status=$$?; \
	grep '^FAULT TABLE FAIL' $(FRQ_FAULT_DIR)/faults_bad.log; \
	if ! grep -q '^mbist_fault_tb: .* errors$$' $(FRQ_FAULT_DIR)/faults_bad.log; then \
	    tail -n 3 $(FRQ_FAULT_DIR)/faults_bad.log; echo "the bench did not run to a verdict"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(FRQ_FAULT_DIR)/faults_bad.log)" = "BENCH FAIL" ] \
	        && [ "$$(grep -c '^FAULT TABLE FAIL' $(FRQ_FAULT_DIR)/faults_bad.log)" -eq 1 ] \
	        && grep -q '^FAULT TABLE FAIL $(FRQ_FAULT_NAMED): ' $(FRQ_FAULT_DIR)/faults_bad.log; then \
	    echo "the wrong table entry failed the bench, as it should"; \
	else \
	    echo "the wrong table entry was not caught alone"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# Every run of the design description in the simulator, on the RTL and
# on the netlists, whose scan ports the bench holds at 0
FRQ_BENCH_DESIGN ?= freq/design.json
FRQ_BENCH_DIR    := $(FRQ_BUILD)/bench
FRQ_BENCH_JOBS   ?= 4
FRQ_BENCH_RUN     = python3 mbist/tb/run_bench.py --design $(FRQ_BENCH_DESIGN) --logs $(FRQ_BENCH_DIR)/$(1) \
                    --jobs $(FRQ_BENCH_JOBS) -- $(SIM) $(SIM_TOP) bintan_tb $(FRQ_SRC)/tb/bintan_tb.sv \
                    $(2) $(SIM_MODELS)

freq-bench-rtl: $(FRQ_CASES) $(FRQ_BENCH_DESIGN)
	$(call FRQ_BENCH_RUN,rtl,$(FRQ_RTL))

freq-bench-synth: $(FRQ_CASES) $(FRQ_BENCH_DESIGN) $(FRQ_NETLIST)
	$(call FRQ_BENCH_RUN,synth,$(FRQ_NETLIST))

freq-bench-final: $(FRQ_CASES) $(FRQ_BENCH_DESIGN) $(FRQ_FINAL).odb
	$(call FRQ_BENCH_RUN,final,$(FRQ_FINAL).v)

# ----------------------------------------------------------------------
# Enable rule
# ----------------------------------------------------------------------
# A copy of the 2.6 RTL whose sample buffers lose the block of their
# functional enables: the run in mid-traffic must then fail on the
# wrappers' assertion of the datasheet's enable rule, not on a beat
FRQ_RULE_FAULT := $(FRQ_BUILD)/enable_rule_fault
FRQ_RULE_RUN   := +test=registers,mbist_traffic

.PHONY: freq-enable-rule-bad
freq-enable-rule-bad: $(FRQ_CASES)
	@rm -rf $(FRQ_RULE_FAULT) && mkdir -p $(FRQ_RULE_FAULT)
	@cp $(FRQ_RTL) $(FRQ_RULE_FAULT)/
	@sed -i 's/assign bank_enable\[b\] = (write_hit\[b\] | read_hit\[b\]) & ~block;/assign bank_enable[b] = write_hit[b] | read_hit[b];/' \
	    $(FRQ_RULE_FAULT)/sample_buffers.v
	@if cmp -s $(FRQ_SRC)/rtl/sample_buffers.v $(FRQ_RULE_FAULT)/sample_buffers.v; then \
	    echo "the block of the buffers' enables was not found"; exit 1; \
	fi
	@$(SIM) $(SIM_TOP) bintan_tb $(FRQ_SRC)/tb/bintan_tb.sv $(patsubst $(FRQ_SRC)/rtl/%,$(FRQ_RULE_FAULT)/%,$(FRQ_RTL)) \
	    $(SIM_MODELS) $(FRQ_RULE_RUN) +period_ns=8.333 > $(FRQ_RULE_FAULT)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'enable_rule' $(FRQ_RULE_FAULT)/run.log; then \
	    grep -m 2 'enable_rule' $(FRQ_RULE_FAULT)/run.log; \
	    echo "the unblocked enables failed the enable rule, as they should"; \
	else \
	    tail -n 5 $(FRQ_RULE_FAULT)/run.log; echo "the unblocked enables were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Cases of 2.6 on 2.5
# ----------------------------------------------------------------------
# Each case that 2.6 adds, run by 2.6's bench on 2.5's RTL, must fail
# there on channel 9, whose frame after a transmission of the opposite
# offset that started no frame gives no beat
FRQ_ON_2_5_DIR := $(FRQ_BUILD)/on_2.5
# (entries are case:pattern, with + for a space)
FRQ_ON_2_5     := lost_preamble:channel+9+beat \
                  lost_delimiter:channel+9+beat

.PHONY: freq-on-2.5
freq-on-2.5: $(FRQ_CASES) $(ERR_CASES)
	@mkdir -p $(FRQ_ON_2_5_DIR)
	@for entry in $(FRQ_ON_2_5); do \
	    name=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr + ' '); \
	    $(SIM) $(SIM_TOP) bintan_tb $(FRQ_SRC)/tb/bintan_tb.sv $(ERR_RTL) $(SIM_MODELS) +test=$$name \
	        > $(FRQ_ON_2_5_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || tail -n 1 $(FRQ_ON_2_5_DIR)/$$name.log | grep -q 'BENCH FAIL'; then \
	        if grep -q "$$pattern" $(FRQ_ON_2_5_DIR)/$$name.log; then \
	            echo "$$name failed on 2.5's RTL: $$(grep -m 1 "$$pattern" $(FRQ_ON_2_5_DIR)/$$name.log | cut -c1-110)"; \
	        else \
	            tail -n 3 $(FRQ_ON_2_5_DIR)/$$name.log; echo "$$name failed on 2.5's RTL, but not on its fault"; exit 1; \
	        fi; \
	    else \
	        echo "$$name passed on 2.5's RTL"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Loop range
# ----------------------------------------------------------------------
# Frame loss of the model over the loops' bounds, drift included, of
# frames that follow a frame of the opposite offset, and of frames that
# follow a transmission of the opposite offset that starts no frame;
# 2.6's model must lose none, and 2.5's must lose some, or the study has
# lost its reach
FRQ_RANGE := python3 errata/scripts/loop_range_study.py --workers $(THREADS) --bursts 200 --fail-on-loss

.PHONY: freq-loop-range freq-loop-range-bad
freq-loop-range: $(FRQ_CASES)
	$(FRQ_RANGE) --model-dir $(FRQ_SRC)/model --out $(FRQ_BUILD)/loop_range

freq-loop-range-bad: $(ERR_CASES)
	@if $(FRQ_RANGE) --model-dir $(ERR_SRC)/model --out $(FRQ_BUILD)/loop_range_2.5; then \
	    echo "2.5's model lost no frame in the loop range study"; exit 1; \
	else \
	    echo "2.5's model lost frames in the loop range study, as it should"; \
	fi

# ----------------------------------------------------------------------
# Revived visits
# ----------------------------------------------------------------------
# 2.5's requeue bench, which holds pipe 1's loads inside the RTL, on 2.6
FRQ_REQUEUE_DIR := $(FRQ_BUILD)/requeue

.PHONY: freq-requeue
freq-requeue: $(FRQ_CASES)
	@mkdir -p $(FRQ_REQUEUE_DIR)
	@$(SIM) $(call ERR_REQUEUE_BENCH,$(FRQ_RTL)) > $(FRQ_REQUEUE_DIR)/rtl.log 2>&1; status=$$?; \
	grep '^requeue_tb\|^ERROR' $(FRQ_REQUEUE_DIR)/rtl.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(FRQ_REQUEUE_DIR)/rtl.log)" = "BENCH PASS" ]

# ----------------------------------------------------------------------
# Slowest hclk
# ----------------------------------------------------------------------
# 2.5's rate bench on 2.6's reset synchronizer and status crossing, which
# 2.6 keeps: no changing capture at 20 and 30 ns, and some at 40 ns
.PHONY: freq-hclk-rate freq-hclk-rate-bad
freq-hclk-rate: $(FRQ_CASES)
	$(MAKE) errata-hclk-rate ERR_RATE_SRC=$(FRQ_SRC) ERR_RATE_DIR=$(FRQ_BUILD)/hclk_rate

freq-hclk-rate-bad: $(FRQ_CASES)
	$(MAKE) errata-hclk-rate-bad ERR_RATE_SRC=$(FRQ_SRC) ERR_RATE_DIR=$(FRQ_BUILD)/hclk_rate
