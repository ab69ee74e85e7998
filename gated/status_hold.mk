# ----------------------------------------------------------------------
# status_hold.mk
# Registers held through a core reset of 2.1
# ----------------------------------------------------------------------
GTD_HOLD_DIR   := $(GTD_BUILD)/status_hold
GTD_HOLD_FAULT := $(GTD_HOLD_DIR)/fault
GTD_HOLD_BENCH := $(SIM_TOP) status_hold_tb gated/tb/status_hold_tb.sv $(SIM_MODELS)

# The capture enable of the status crossing loses its acknowledge term,
# so the registers keep loading while the request is seen high
GTD_HOLD_FILE  := cdc_status.v
GTD_HOLD_LINE  := 188
GTD_HOLD_FROM  := wire capture_load = request_h & ~acknowledge_h;
GTD_HOLD_TO    := wire capture_load = request_h \& 1'b1;

.PHONY: gated-status-hold gated-status-hold-bad

gated-status-hold: $(GTD_SRC)/tests/cases/smoke.hex gated/tb/status_hold_tb.sv
	@mkdir -p $(GTD_HOLD_DIR)
	@$(SIM) $(GTD_HOLD_BENCH) $(GTD_RTL) > $(GTD_HOLD_DIR)/status_hold.log 2>&1; status=$$?; \
	    grep -v ': warning:' $(GTD_HOLD_DIR)/status_hold.log | sed 's/^/status_hold: /'; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GTD_HOLD_DIR)/status_hold.log

gated-status-hold-bad: $(GTD_SRC)/tests/cases/smoke.hex gated/tb/status_hold_tb.sv
	@rm -rf $(GTD_HOLD_FAULT)
	@mkdir -p $(GTD_HOLD_FAULT)
	@cp $(GTD_RTL) $(GTD_HOLD_FAULT)/
	@sed -i "$(GTD_HOLD_LINE)s/$(GTD_HOLD_FROM)/$(GTD_HOLD_TO)/" $(GTD_HOLD_FAULT)/$(GTD_HOLD_FILE)
	@if cmp -s $(GTD_SRC)/rtl/$(GTD_HOLD_FILE) $(GTD_HOLD_FAULT)/$(GTD_HOLD_FILE); then \
	    echo "status capture fault not applied at line $(GTD_HOLD_LINE) of $(GTD_HOLD_FILE)"; exit 1; \
	fi
	@if $(SIM) $(GTD_HOLD_BENCH) $(patsubst $(GTD_SRC)/rtl/%,$(GTD_HOLD_FAULT)/%,$(GTD_RTL)) \
	        > $(GTD_HOLD_DIR)/status_hold_fault.log 2>&1; then \
	    echo "status capture fault passed the bench"; exit 1; \
	elif grep -q '^STATUS HOLD FAIL' $(GTD_HOLD_DIR)/status_hold_fault.log; then \
	    grep '^STATUS HOLD FAIL' $(GTD_HOLD_DIR)/status_hold_fault.log | head -n 4; \
	    echo "status capture fault failed the bench, as it should"; \
	else \
	    tail -n 5 $(GTD_HOLD_DIR)/status_hold_fault.log; echo "status capture fault did not run to a verdict"; exit 1; \
	fi

# A core reset ahead of a capture edge. The Interface document's reset
# table says that the status registers hold the last snapshot; the
# capture as written (1.0 to 2.1) loads the snapshot that the core reset
# has cleared, so this bench fails on the RTL and is a listed miss, run
# by hand and not in CI. Its check is seen to pass on a copy whose
# snapshot keeps its value through the core reset, which shows that its
# failures come from that reset and not from the bench.
GTD_WINDOW_FILE := cdc_status.v
GTD_WINDOW_FROM := always @(posedge snapshot_clk or negedge rst_n) begin
GTD_WINDOW_TO   := always @(posedge snapshot_clk or negedge rst_probe_n) begin
GTD_WINDOW_HELD := $(GTD_HOLD_DIR)/snapshot_held

.PHONY: gated-status-window gated-status-window-held

gated-status-window: $(GTD_SRC)/tests/cases/smoke.hex gated/tb/status_hold_tb.sv
	@mkdir -p $(GTD_HOLD_DIR)
	@$(SIM) $(GTD_HOLD_BENCH) $(GTD_RTL) +window > $(GTD_HOLD_DIR)/status_window.log 2>&1; status=$$?; \
	    grep -v ': warning:' $(GTD_HOLD_DIR)/status_window.log | sed 's/^/status_window: /'; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GTD_HOLD_DIR)/status_window.log

gated-status-window-held: $(GTD_SRC)/tests/cases/smoke.hex gated/tb/status_hold_tb.sv
	@rm -rf $(GTD_WINDOW_HELD)
	@mkdir -p $(GTD_WINDOW_HELD)
	@cp $(GTD_RTL) $(GTD_WINDOW_HELD)/
	@sed -i "s/$(GTD_WINDOW_FROM)/$(GTD_WINDOW_TO)/; s/^\(    reg  *\[111:0\] snapshot;\)/\1\n    wire        rst_probe_n = 1'b1;/" \
	    $(GTD_WINDOW_HELD)/$(GTD_WINDOW_FILE)
	@if ! grep -q 'negedge rst_probe_n' $(GTD_WINDOW_HELD)/$(GTD_WINDOW_FILE); then \
	    echo "snapshot reset not taken off in $(GTD_WINDOW_FILE)"; exit 1; \
	fi
	@$(SIM) $(GTD_HOLD_BENCH) $(patsubst $(GTD_SRC)/rtl/%,$(GTD_WINDOW_HELD)/%,$(GTD_RTL)) +window \
	    > $(GTD_HOLD_DIR)/status_window_held.log 2>&1; status=$$?; \
	    grep -v ': warning:' $(GTD_HOLD_DIR)/status_window_held.log | sed 's/^/status_window_held: /'; \
	    [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(GTD_HOLD_DIR)/status_window_held.log
