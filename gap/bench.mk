# ----------------------------------------------------------------------
# bench.mk
# Release 2.7: bench runs, fault table and the cases on 2.6
# ----------------------------------------------------------------------
GAP_BENCH_CHECKS := gap-faults gap-faults-bad gap-bench-rtl gap-bench-synth gap-bench-final \
                    gap-enable-rule-bad gap-on-2.6 gap-requeue gap-loop-range gap-loop-range-bad \
                    gap-hclk-rate gap-hclk-rate-bad
GAP_BENCH_CI     := gap-faults gap-faults-bad gap-bench-rtl gap-enable-rule-bad gap-on-2.6 \
                    gap-requeue

GAP_CASES := $(GAP_SRC)/tests/cases/smoke.hex

.PHONY: gap-faults gap-faults-bad gap-bench-rtl gap-bench-synth gap-bench-final

# ----------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------
# The kit's behavioural array stands in every macro, wrapped with the
# faults of the table, so the kit's macro views are left out here
GAP_FAULT_DIR    := $(GAP_BUILD)/faults
GAP_FAULT_SCRIPT := $(MBS_FAULT_SCRIPT)
GAP_FAULT_FILES  := $(MBS_FAULT_FILES)
GAP_FAULT_BENCH   = $(SIM_TOP) mbist_fault_tb $(1) $(GAP_FAULT_FILES) $(GAP_RTL) $(MBS_FAULT_MODELS)

# The bad table is 2.4's
GAP_FAULT_WRONG := $(MBS_FAULT_WRONG)
GAP_FAULT_NAMED := $(MBS_FAULT_NAMED)

gap-faults: $(GAP_CASES) $(GAP_FAULT_SCRIPT) $(GAP_FAULT_FILES)
	@mkdir -p $(GAP_FAULT_DIR)
	python3 $(GAP_FAULT_SCRIPT) --out $(GAP_FAULT_DIR)/mbist_fault_table.sv
	@$(SIM) $(call GAP_FAULT_BENCH,$(GAP_FAULT_DIR)/mbist_fault_table.sv) \
	    > $(GAP_FAULT_DIR)/faults.log 2>&1; status=$$?; \
	grep -E '^(mbist_fault_tb|FAULT TABLE FAIL)' $(GAP_FAULT_DIR)/faults.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GAP_FAULT_DIR)/faults.log)" = "BENCH PASS" ]; then \
	    echo "every planted fault reported where the table expects it"; \
	else \
	    tail -n 3 $(GAP_FAULT_DIR)/faults.log; echo "fault table not met"; exit 1; \
	fi

# Passes only if the bench runs to its verdict and fails on that entry
# alone
gap-faults-bad: $(GAP_CASES) $(GAP_FAULT_SCRIPT) $(GAP_FAULT_FILES)
	@mkdir -p $(GAP_FAULT_DIR)
	@python3 $(GAP_FAULT_SCRIPT) --out $(GAP_FAULT_DIR)/mbist_fault_table_bad.sv \
	    --wrong-address $(GAP_FAULT_WRONG) > $(GAP_FAULT_DIR)/fault_table_bad.txt
	@$(SIM) $(call GAP_FAULT_BENCH,$(GAP_FAULT_DIR)/mbist_fault_table_bad.sv) \
	    > $(GAP_FAULT_DIR)/faults_bad.log 2>&1; status=$$?; \
	grep '^FAULT TABLE FAIL' $(GAP_FAULT_DIR)/faults_bad.log; \
	if ! grep -q '^mbist_fault_tb: .* errors$$' $(GAP_FAULT_DIR)/faults_bad.log; then \
	    tail -n 3 $(GAP_FAULT_DIR)/faults_bad.log; echo "the bench did not run to a verdict"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(GAP_FAULT_DIR)/faults_bad.log)" = "BENCH FAIL" ] \
	        && [ "$$(grep -c '^FAULT TABLE FAIL' $(GAP_FAULT_DIR)/faults_bad.log)" -eq 1 ] \
	        && grep -q '^FAULT TABLE FAIL $(GAP_FAULT_NAMED): ' $(GAP_FAULT_DIR)/faults_bad.log; then \
	    echo "the wrong table entry failed the bench, as it should"; \
	else \
	    echo "the wrong table entry was not caught alone"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# Every run of the design description in the simulator, on the RTL and
# on the netlists, whose scan ports the bench holds at 0
GAP_BENCH_DESIGN ?= gap/design.json
GAP_BENCH_DIR    := $(GAP_BUILD)/bench
GAP_BENCH_JOBS   ?= 4
GAP_BENCH_RUN     = python3 mbist/tb/run_bench.py --design $(GAP_BENCH_DESIGN) --logs $(GAP_BENCH_DIR)/$(1) \
                    --jobs $(GAP_BENCH_JOBS) -- $(SIM) $(SIM_TOP) bintan_tb $(GAP_SRC)/tb/bintan_tb.sv \
                    $(2) $(SIM_MODELS)

gap-bench-rtl: $(GAP_CASES) $(GAP_BENCH_DESIGN)
	$(call GAP_BENCH_RUN,rtl,$(GAP_RTL))

gap-bench-synth: $(GAP_CASES) $(GAP_BENCH_DESIGN) $(GAP_NETLIST)
	$(call GAP_BENCH_RUN,synth,$(GAP_NETLIST))

gap-bench-final: $(GAP_CASES) $(GAP_BENCH_DESIGN) $(GAP_FINAL).odb
	$(call GAP_BENCH_RUN,final,$(GAP_FINAL).v)

# ----------------------------------------------------------------------
# Enable rule
# ----------------------------------------------------------------------
# A copy of the 2.7 RTL whose sample buffers lose the block of their
# functional enables: the run in mid-traffic must then fail on the
# wrappers' assertion of the datasheet's enable rule, not on a beat
GAP_RULE_FAULT := $(GAP_BUILD)/enable_rule_fault
GAP_RULE_RUN   := +test=registers,mbist_traffic

.PHONY: gap-enable-rule-bad
gap-enable-rule-bad: $(GAP_CASES)
	@rm -rf $(GAP_RULE_FAULT) && mkdir -p $(GAP_RULE_FAULT)
	@cp $(GAP_RTL) $(GAP_RULE_FAULT)/
	@sed -i 's/assign bank_enable\[b\] = (write_hit\[b\] | read_hit\[b\]) & ~block;/assign bank_enable[b] = write_hit[b] | read_hit[b];/' \
	    $(GAP_RULE_FAULT)/sample_buffers.v
	@if cmp -s $(GAP_SRC)/rtl/sample_buffers.v $(GAP_RULE_FAULT)/sample_buffers.v; then \
	    echo "the block of the buffers' enables was not found"; exit 1; \
	fi
	@$(SIM) $(SIM_TOP) bintan_tb $(GAP_SRC)/tb/bintan_tb.sv $(patsubst $(GAP_SRC)/rtl/%,$(GAP_RULE_FAULT)/%,$(GAP_RTL)) \
	    $(SIM_MODELS) $(GAP_RULE_RUN) +period_ns=8.333 > $(GAP_RULE_FAULT)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'enable_rule' $(GAP_RULE_FAULT)/run.log; then \
	    grep -m 2 'enable_rule' $(GAP_RULE_FAULT)/run.log; \
	    echo "the unblocked enables failed the enable rule, as they should"; \
	else \
	    tail -n 5 $(GAP_RULE_FAULT)/run.log; echo "the unblocked enables were not caught"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Cases of 2.7 on 2.6
# ----------------------------------------------------------------------
# Each case that 2.7 adds, run by 2.7's bench on 2.6's RTL, must fail
# there on channel 9, whose frame shortly after a preamble that started
# no frame gives no beat
GAP_ON_2_6_DIR := $(GAP_BUILD)/on_2.6
# (entries are case:pattern, with + for a space)
GAP_ON_2_6     := gap_frequency:channel+9+beat \
                  gap_count:channel+9+beat

.PHONY: gap-on-2.6
gap-on-2.6: $(GAP_CASES) $(FRQ_CASES)
	@mkdir -p $(GAP_ON_2_6_DIR)
	@for entry in $(GAP_ON_2_6); do \
	    name=$${entry%%:*}; pattern=$$(echo $${entry#*:} | tr + ' '); \
	    $(SIM) $(SIM_TOP) bintan_tb $(GAP_SRC)/tb/bintan_tb.sv $(FRQ_RTL) $(SIM_MODELS) +test=$$name \
	        > $(GAP_ON_2_6_DIR)/$$name.log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] || tail -n 1 $(GAP_ON_2_6_DIR)/$$name.log | grep -q 'BENCH FAIL'; then \
	        if grep -q "$$pattern" $(GAP_ON_2_6_DIR)/$$name.log; then \
	            echo "$$name failed on 2.6's RTL: $$(grep -m 1 "$$pattern" $(GAP_ON_2_6_DIR)/$$name.log | cut -c1-110)"; \
	        else \
	            tail -n 3 $(GAP_ON_2_6_DIR)/$$name.log; echo "$$name failed on 2.6's RTL, but not on its fault"; exit 1; \
	        fi; \
	    else \
	        echo "$$name passed on 2.6's RTL"; exit 1; \
	    fi; \
	done

# ----------------------------------------------------------------------
# Loop range
# ----------------------------------------------------------------------
# Frame loss of the model over the loops' bounds, drift included, of
# frames that follow a frame of the opposite offset, and of frames that
# follow a transmission that starts no frame, after any gap and after
# gaps of less than a visit and of about one and two symbols; 2.7's model
# must lose none, and 2.6's must lose some, or the study has lost its
# reach
GAP_RANGE := python3 errata/scripts/loop_range_study.py --workers $(THREADS) --bursts 200 --gaps 200 \
             --fail-on-loss

.PHONY: gap-loop-range gap-loop-range-bad
gap-loop-range: $(GAP_CASES)
	$(GAP_RANGE) --model-dir $(GAP_SRC)/model --out $(GAP_BUILD)/loop_range

gap-loop-range-bad: $(FRQ_CASES)
	@if $(GAP_RANGE) --model-dir $(FRQ_SRC)/model --out $(GAP_BUILD)/loop_range_2.6; then \
	    echo "2.6's model lost no frame in the loop range study"; exit 1; \
	else \
	    echo "2.6's model lost frames in the loop range study, as it should"; \
	fi

# ----------------------------------------------------------------------
# Revived visits
# ----------------------------------------------------------------------
# 2.5's requeue bench, which holds pipe 1's loads inside the RTL, on 2.7
GAP_REQUEUE_DIR := $(GAP_BUILD)/requeue

.PHONY: gap-requeue
gap-requeue: $(GAP_CASES)
	@mkdir -p $(GAP_REQUEUE_DIR)
	@$(SIM) $(call ERR_REQUEUE_BENCH,$(GAP_RTL)) > $(GAP_REQUEUE_DIR)/rtl.log 2>&1; status=$$?; \
	grep '^requeue_tb\|^ERROR' $(GAP_REQUEUE_DIR)/rtl.log; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(GAP_REQUEUE_DIR)/rtl.log)" = "BENCH PASS" ]

# ----------------------------------------------------------------------
# Slowest hclk
# ----------------------------------------------------------------------
# 2.5's rate bench on 2.7's reset synchronizer and status crossing, which
# 2.7 keeps: no changing capture at 20 and 30 ns, and some at 40 ns
.PHONY: gap-hclk-rate gap-hclk-rate-bad
gap-hclk-rate: $(GAP_CASES)
	$(MAKE) errata-hclk-rate ERR_RATE_SRC=$(GAP_SRC) ERR_RATE_DIR=$(GAP_BUILD)/hclk_rate

gap-hclk-rate-bad: $(GAP_CASES)
	$(MAKE) errata-hclk-rate-bad ERR_RATE_SRC=$(GAP_SRC) ERR_RATE_DIR=$(GAP_BUILD)/hclk_rate
