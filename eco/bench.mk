# ----------------------------------------------------------------------
# bench.mk
# Bench of release 1.1 and its cases on 1.0
# ----------------------------------------------------------------------
# The cases of 1.1 are written a second time by a copy that has the 1.1
# generator but the 1.0 model, loop and RTL. Its own frame check must
# fail the directed frequency-loop frames, and the 1.0 RTL must still
# equal the 1.0 model on every case.
ECO_BENCH_10         := build/signoff-eco-1.0
ECO_BENCH_10_SRC     := $(ECO_BENCH_10)/src
ECO_BENCH_10_OUT     := build/signoff-eco-1.0-bench
ECO_BENCH_10_PATCHES := eco/01_version_id.patch eco/03_bench.patch
ECO_BENCH_11         := build/signoff-eco-1.1
ECO_BENCH_11_OUT     := build/signoff-eco-1.1-bench

# Frames of these groups of the frequency_loop case must all fail on 1.0
ECO_BENCH_GROUPS := full scale|quarter chip

.PHONY: eco-cases-1.0 eco-bench-1.1

# ----------------------------------------------------------------------
# Bench configuration: config file, design description
# ----------------------------------------------------------------------
define eco_bench_config
	@mkdir -p $(dir $(1))
	printf '%s\n' 'include = ["signoff/bintan.limits.toml"]' 'design  = "$(2)"' '' \
	    '[[macro]]' 'name = "RM_IHPSG13_1P_512x32_c2_bm_bist"' '' \
	    '[[macro]]' 'name = "RM_IHPSG13_1P_256x64_c2_bm_bist"' '' \
	    '[[inserted]]' 'hold   = { scan_en = 0, test_mode = 0 }' 'ports  = ["scan_in*", "scan_out*"]' \
	    'stage  = "layout"' \
	    'reason = "scan flops are swapped after the floorplan and stitched after placement"' > $(1)
endef

# ----------------------------------------------------------------------
# Cases of 1.1 on the 1.0 model and RTL
# ----------------------------------------------------------------------
# The generator exits with an error here, because the frames fail. The
# bench then reads the copy's own cases instead of those of the ECO.
eco-cases-1.0:
	rm -rf $(ECO_BENCH_10_SRC)
	mkdir -p $(ECO_BENCH_10_SRC)/tests
	cp -r rtl tb model $(ECO_BENCH_10_SRC)/
	@for patch in $(ECO_BENCH_10_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_BENCH_10_SRC) < $$patch || exit 1; \
	done
	sed -i 's#$(ECO_SRC)/tests/cases/#$(ECO_BENCH_10_SRC)/tests/cases/#' $(ECO_BENCH_10_SRC)/tb/bintan_tb.sv
	grep -q '"$(ECO_BENCH_10_SRC)/tests/cases/%s.hex"' $(ECO_BENCH_10_SRC)/tb/bintan_tb.sv
	python3 $(ECO_BENCH_10_SRC)/model/gen_cases.py --out $(ECO_BENCH_10_SRC)/tests/cases \
	    > $(ECO_BENCH_10)/cases.log; test $$? -eq 1
	awk '/ beats in, / { run = $$1 } \
	    run == "frequency_loop" && /^ +($(ECO_BENCH_GROUPS)): channels / { for (c = $$4; c <= $$6 + 0; c++) due[c] = 1 } \
	    run == "frequency_loop" && $$1 == "FAILED" { failed[$$3] = 1 } \
	    END { for (c in due) { n++; k += (c in failed) } \
	          printf "frequency_loop: %d of %d directed frames FAILED on 1.0\n", k, n; exit !(n > 0 && k == n) }' \
	    $(ECO_BENCH_10)/cases.log
	sed 's#$(ECO_SRC)/#$(ECO_BENCH_10_SRC)/#g' eco/design.json > $(ECO_BENCH_10)/design.json
	$(call eco_bench_config,$(ECO_BENCH_10)/bench.toml,$(ECO_BENCH_10)/design.json)
	signoff run $(ECO_BENCH_10)/bench.toml --only design,bench --out $(ECO_BENCH_10_OUT)

# ----------------------------------------------------------------------
# Bench of 1.1
# ----------------------------------------------------------------------
eco-bench-1.1: eco-src
	$(call eco_bench_config,$(ECO_BENCH_11)/bench.toml,eco/design.json)
	signoff run $(ECO_BENCH_11)/bench.toml --only design,bench --out $(ECO_BENCH_11_OUT)
