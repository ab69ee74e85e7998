#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_unit.sh
# Unit benches in the simulator, with deliberate faults
# ----------------------------------------------------------------------

set -u

usage() {
    cat <<'TEXT'
tests/run_unit.sh [--faults] [--rtl DIR] [--seed N] [BENCH ...]
  --faults   also apply each tests/faults/*.patch to a copy of the RTL
             under build/unit/faults/ and require its bench to fail there
  --rtl DIR  RTL folder to test (default rtl)
  --seed N   first seed of the benches (default 1)
  BENCH      softchip_rf or window_dispatch (default both)
TEXT
}

root=$(cd "$(dirname "$0")/.." && pwd)
faults=0
rtl_dir=$root/rtl
seed=1
benches=()
while [ $# -gt 0 ]; do
    case "$1" in
        --faults) faults=1 ;;
        --rtl)    rtl_dir=$(cd "$2" && pwd) || exit 2; shift ;;
        --seed)   seed=$2; shift ;;
        -h|--help)
            usage
            exit 0 ;;
        -*)
            usage >&2
            exit 2 ;;
        softchip_rf|window_dispatch)
                  benches+=("$1") ;;
        *)
            usage >&2
            exit 2 ;;
    esac
    shift
done
[ ${#benches[@]} -eq 0 ] && benches=(softchip_rf window_dispatch)
: "${PDK_ROOT:?PDK_ROOT must point at the process kits}"
: "${SIM:?SIM must give the simulator command, as make unit does}"
: "${SIM_TOP:?SIM_TOP must give the simulator option for the top module}"
cd "$root"

build=$root/build/unit
mkdir -p "$build"

# the clock gate cell of the register file comes from the kit's models
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# ----------------------------------------------------------------------
# Sources of each unit
# ----------------------------------------------------------------------
unit_sources() {
    case "$1" in
        softchip_rf)     echo "softchip_rf.v clock_gate.v" ;;
        window_dispatch) echo "window_dispatch.v" ;;
    esac
}

# runs of each bench, one set of plusargs a line
unit_runs() {
    case "$1" in
        softchip_rf)     echo "+seed=$seed" ;;
        window_dispatch) printf "%s\n" "+seed=$seed +done_lag=0" "+seed=$((seed + 1)) +done_lag=1" ;;
    esac
}

# ----------------------------------------------------------------------
# Build and run one bench: build_and_run BENCH RTL_DIR WORK_DIR
# ----------------------------------------------------------------------
build_and_run() {
    local bench=$1 source_dir=$2 work=$3
    local files=()
    for file in $(unit_sources "$bench"); do
        files+=("$source_dir/$file")
    done

    rm -rf "$work"
    mkdir -p "$work"

    # The simulator compiles and runs in one call, once for each run
    local result=0 run=0 plusargs
    while read -r plusargs; do
        run=$((run + 1))
        local log=$work/run$run.log
        local start=$(date +%s%N)
        $SIM $SIM_TOP "${bench}_tb" "$root/tb/${bench}_tb.sv" "${files[@]}" \
            -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" $plusargs > "$log" 2>&1
        local status=$?
        local milliseconds=$((($(date +%s%N) - start) / 1000000))
        local verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
        if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
                && ! grep -q -E "BENCH FAIL" "$log"; then
            printf "  %-16s %-28s PASS  (%d ms)\n" "$bench" "$plusargs" "$milliseconds"
        else
            printf "  %-16s %-28s FAIL  (%d ms, see %s)\n" "$bench" "$plusargs" "$milliseconds" "$log"
            grep -m 3 -E "rror|BENCH" "$log" | sed 's/^/    /'
            # A run without a verdict crashed, which is never a catch
            if [ -z "$verdict" ]; then
                result=2
            elif [ $result -eq 0 ]; then
                result=1
            fi
        fi
    done < <(unit_runs "$bench")
    return $result
}

failures=0
echo "unit benches on $rtl_dir"
for bench in "${benches[@]}"; do
    build_and_run "$bench" "$rtl_dir" "$build/$bench" || failures=$((failures + 1))
done

# ----------------------------------------------------------------------
# Deliberate faults, each must make its bench fail
# ----------------------------------------------------------------------
if [ $faults -eq 1 ]; then
    echo "deliberate faults"
    for patch in "$root"/tests/faults/*.patch; do
        name=$(basename "$patch" .patch)
        target=$(grep -m 1 '^+++ ' "$patch" | sed -e 's|^+++ [ab]/||' -e 's|[[:space:]].*||')
        bench=$(basename "$target" .v)
        if [[ ! " ${benches[*]} " =~ " $bench " ]]; then
            continue
        fi

        copy=$build/faults/$name
        rm -rf "$copy"
        mkdir -p "$copy"
        cp -r "$rtl_dir" "$copy/rtl"
        if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
            echo "  $name: patch does not apply, see $copy/patch.log"
            failures=$((failures + 1))
            continue
        fi

        build_and_run "$bench" "$copy/rtl" "$copy/$bench" > "$copy/result.txt"
        status=$?
        if [ $status -eq 1 ]; then
            echo "  $name: caught by ${bench}_tb"
        else
            echo "  $name: NOT caught by ${bench}_tb"
            sed 's/^/    /' "$copy/result.txt"
            failures=$((failures + 1))
        fi
    done
fi

if [ $failures -ne 0 ]; then
    echo "run_unit.sh: $failures failure(s)"
    exit 1
fi
echo "run_unit.sh: all passed"
