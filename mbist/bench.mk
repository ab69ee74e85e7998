# ----------------------------------------------------------------------
# bench.mk
# Release 2.4: SRAM fault table and bench runs
# ----------------------------------------------------------------------
MBS_BENCH_CHECKS := mbist-faults mbist-faults-bad mbist-bench-rtl mbist-bench-synth mbist-bench-final mbist-enable-rule-bad
MBS_BENCH_CI     := mbist-faults mbist-faults-bad mbist-bench-rtl mbist-enable-rule-bad

MBS_CASES := $(MBS_SRC)/tests/cases/smoke.hex

.PHONY: mbist-faults mbist-faults-bad mbist-bench-rtl mbist-bench-synth mbist-bench-final

# ----------------------------------------------------------------------
# Fault table
# ----------------------------------------------------------------------
# The kit's behavioural array stands in every macro, wrapped with the
# faults of the table, so the kit's macro views are left out here
MBS_FAULT_DIR    := $(MBS_BUILD)/faults
MBS_FAULT_SCRIPT := mbist/tb/fault_table.py
MBS_FAULT_FILES  := mbist/tb/sram_fault_models.sv mbist/tb/mbist_fault_tb.sv
MBS_FAULT_MODELS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    -v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    +define+FUNCTIONAL
MBS_FAULT_BENCH   = $(SIM_TOP) mbist_fault_tb $(1) $(MBS_FAULT_FILES) $(MBS_RTL) $(MBS_FAULT_MODELS)

# The bad table expects the coupling fault of u_sbuf2 one address too high
MBS_FAULT_WRONG := coupling 2
MBS_FAULT_NAMED := coupling u_sbuf2

mbist-faults: $(MBS_CASES) $(MBS_FAULT_SCRIPT) $(MBS_FAULT_FILES)
	@mkdir -p $(MBS_FAULT_DIR)
	python3 $(MBS_FAULT_SCRIPT) --out $(MBS_FAULT_DIR)/mbist_fault_table.sv
	@$(SIM) $(call MBS_FAULT_BENCH,$(MBS_FAULT_DIR)/mbist_fault_table.sv) \
	    > $(MBS_FAULT_DIR)/faults.log 2>&1; status=$$?; \
	grep -E '^(mbist_fault_tb|FAULT TABLE FAIL)' $(MBS_FAULT_DIR)/faults.log; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(MBS_FAULT_DIR)/faults.log)" = "BENCH PASS" ]; then \
	    echo "every planted fault reported where the table expects it"; \
	else \
	    tail -n 3 $(MBS_FAULT_DIR)/faults.log; echo "fault table not met"; exit 1; \
	fi

# Passes only if the bench runs to its verdict and fails on that entry
# alone
mbist-faults-bad: $(MBS_CASES) $(MBS_FAULT_SCRIPT) $(MBS_FAULT_FILES)
	@mkdir -p $(MBS_FAULT_DIR)
	@python3 $(MBS_FAULT_SCRIPT) --out $(MBS_FAULT_DIR)/mbist_fault_table_bad.sv \
	    --wrong-address $(MBS_FAULT_WRONG) > $(MBS_FAULT_DIR)/fault_table_bad.txt
	@$(SIM) $(call MBS_FAULT_BENCH,$(MBS_FAULT_DIR)/mbist_fault_table_bad.sv) \
	    > $(MBS_FAULT_DIR)/faults_bad.log 2>&1; status=$$?; \
	grep '^FAULT TABLE FAIL' $(MBS_FAULT_DIR)/faults_bad.log; \
	if ! grep -q '^mbist_fault_tb: .* errors$$' $(MBS_FAULT_DIR)/faults_bad.log; then \
	    tail -n 3 $(MBS_FAULT_DIR)/faults_bad.log; echo "the bench did not run to a verdict"; exit 1; \
	elif [ $$status -eq 0 ] && [ "$$(tail -n 1 $(MBS_FAULT_DIR)/faults_bad.log)" = "BENCH FAIL" ] \
	        && [ "$$(grep -c '^FAULT TABLE FAIL' $(MBS_FAULT_DIR)/faults_bad.log)" -eq 1 ] \
	        && grep -q '^FAULT TABLE FAIL $(MBS_FAULT_NAMED): ' $(MBS_FAULT_DIR)/faults_bad.log; then \
	    echo "the wrong table entry failed the bench, as it should"; \
	else \
	    echo "the wrong table entry was not caught alone"; exit 1; \
	fi

# ----------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------
# Every run of the design description in the simulator, on the RTL and
# on the netlists, whose scan ports the bench holds at 0
MBS_BENCH_DESIGN ?= mbist/design.json
MBS_BENCH_DIR    := $(MBS_BUILD)/bench
MBS_BENCH_JOBS   ?= 4
MBS_BENCH_RUN     = python3 mbist/tb/run_bench.py --design $(MBS_BENCH_DESIGN) --logs $(MBS_BENCH_DIR)/$(1) \
                    --jobs $(MBS_BENCH_JOBS) -- $(SIM) $(SIM_TOP) bintan_tb $(MBS_SRC)/tb/bintan_tb.sv \
                    $(2) $(SIM_MODELS)

mbist-bench-rtl: $(MBS_CASES) $(MBS_BENCH_DESIGN)
	$(call MBS_BENCH_RUN,rtl,$(MBS_RTL))

mbist-bench-synth: $(MBS_CASES) $(MBS_BENCH_DESIGN) $(MBS_NETLIST)
	$(call MBS_BENCH_RUN,synth,$(MBS_NETLIST))

mbist-bench-final: $(MBS_CASES) $(MBS_BENCH_DESIGN) $(MBS_FINAL).odb
	$(call MBS_BENCH_RUN,final,$(MBS_FINAL).v)

# ----------------------------------------------------------------------
# Enable rule
# ----------------------------------------------------------------------
# A copy of the 2.4 RTL whose sample buffers lose the block of their
# functional enables: the run in mid-traffic must then fail on the
# wrappers' assertion of the datasheet's enable rule, not on a beat
MBS_RULE_FAULT := $(MBS_BUILD)/enable_rule_fault
MBS_RULE_RUN   := +test=registers,mbist_traffic

.PHONY: mbist-enable-rule-bad
mbist-enable-rule-bad: $(MBS_CASES)
	@rm -rf $(MBS_RULE_FAULT) && mkdir -p $(MBS_RULE_FAULT)
	@cp $(MBS_RTL) $(MBS_RULE_FAULT)/
	@sed -i 's/assign bank_enable\[b\] = (write_hit\[b\] | read_hit\[b\]) & ~block;/assign bank_enable[b] = write_hit[b] | read_hit[b];/' \
	    $(MBS_RULE_FAULT)/sample_buffers.v
	@if cmp -s $(MBS_SRC)/rtl/sample_buffers.v $(MBS_RULE_FAULT)/sample_buffers.v; then \
	    echo "the block of the buffers' enables was not found"; exit 1; \
	fi
	@$(SIM) $(SIM_TOP) bintan_tb $(MBS_SRC)/tb/bintan_tb.sv $(patsubst $(MBS_SRC)/rtl/%,$(MBS_RULE_FAULT)/%,$(MBS_RTL)) \
	    $(SIM_MODELS) $(MBS_RULE_RUN) +period_ns=8.333 > $(MBS_RULE_FAULT)/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'enable_rule' $(MBS_RULE_FAULT)/run.log; then \
	    grep -m 2 'enable_rule' $(MBS_RULE_FAULT)/run.log; \
	    echo "the unblocked enables failed the enable rule, as they should"; \
	else \
	    tail -n 5 $(MBS_RULE_FAULT)/run.log; echo "the unblocked enables were not caught"; exit 1; \
	fi
