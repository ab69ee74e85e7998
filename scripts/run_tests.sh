#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_tests.sh
# CI test steps in order, stopping at the first failure
# ----------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
make=${MAKE:-make}
passed=0
failed=0

# A sign-off run fails on its exit code and also on its last verdict line
signoff_ci() {
    local config=${1:-signoff/bintan.toml} out=${2:-build/signoff-ci}
    local log=$out.log
    signoff run "$config" --only lock,design,bench,coverage,mutants --out "$out" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    ! grep '^SIGNOFF' "$log" | tail -n 1 | grep -Eq 'SIGNOFF (FAIL|ERROR)'
}

# The lock check alone, for a configuration whose other checks run
# elsewhere
signoff_lock() {
    local config=$1 out=$2
    signoff run "$config" --only lock --out "$out" 2>&1 | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return "$status"
    ! grep '^SIGNOFF' "$out.log" | tail -n 1 | grep -Eq 'SIGNOFF (FAIL|ERROR)'
}

# Release 2.8 reads its copy of release 2.7's sources with its own
# patch: the copy first, then the checks
signoff_ci_edge() {
    $make edge-src || return $?
    signoff_ci signoff/bintan_edge.toml build/signoff-ci-edge
}

steps=(
    "unit benches|$make unit"
    "unit faults|$make unit-faults"
    "inputs of 1.0 unchanged|$make check-inputs-1.0"
    "changed 1.0 input caught|$make check-inputs-1.0-bad"
    "inputs of 2.0 unchanged|$make check-inputs-2.0"
    "changed 2.0 input caught|$make check-inputs-2.0-bad"
    "inputs of 2.1 unchanged|$make check-inputs-2.1"
    "changed 2.1 input caught|$make check-inputs-2.1-bad"
    "inputs of 2.2 unchanged|$make check-inputs-2.2"
    "changed 2.2 input caught|$make check-inputs-2.2-bad"
    "inputs of 2.3 unchanged|$make check-inputs-2.3"
    "changed 2.3 input caught|$make check-inputs-2.3-bad"
    "inputs of 2.4 unchanged|$make check-inputs-2.4"
    "changed 2.4 input caught|$make check-inputs-2.4-bad"
    "inputs of 2.5 unchanged|$make check-inputs-2.5"
    "changed 2.5 input caught|$make check-inputs-2.5-bad"
    "inputs of 2.6 unchanged|$make check-inputs-2.6"
    "changed 2.6 input caught|$make check-inputs-2.6-bad"
    "inputs of 2.7 unchanged|$make check-inputs-2.7"
    "changed 2.7 input caught|$make check-inputs-2.7-bad"
    "1.0 sign-off lock|signoff_lock signoff/bintan.toml build/signoff-ci-lock"
    "1.1 sign-off lock|signoff_lock signoff/bintan_eco.toml build/signoff-ci-eco-lock"
    "2.0 sign-off lock|signoff_lock signoff/bintan_compact.toml build/signoff-ci-compact-lock"
    "2.1 sign-off lock|signoff_lock signoff/bintan_gated.toml build/signoff-ci-gated-lock"
    "2.2 sign-off lock|signoff_lock signoff/bintan_gated_eco.toml build/signoff-ci-gated-eco-lock"
    "2.3 sign-off lock|signoff_lock signoff/bintan_spares.toml build/signoff-ci-spares-lock"
    "2.4 sign-off lock|signoff_lock signoff/bintan_mbist.toml build/signoff-ci-mbist-lock"
    "2.5 sign-off lock|signoff_lock signoff/bintan_errata.toml build/signoff-ci-errata-lock"
    "2.6 sign-off lock|signoff_lock signoff/bintan_freq.toml build/signoff-ci-freq-lock"
    "2.7 sign-off lock|signoff_lock signoff/bintan_gap.toml build/signoff-ci-gap-lock"
    "2.8 sign-off lock design bench coverage mutants|signoff_ci_edge"
    "2.8 flow to placement and spare plan|$make edge-ci-flow"
    "2.8 four-state reset and gates|$make edge-reset-state-synth"
    "unknown gate enable caught|$make edge-reset-state-bad"
    "four-state reset fault caught|$make reset-state-bad"
    "snapshots held through one reset|$make edge-snapshot-hold"
    "short reset caught without settle chain|$make gated-eco-snapshot-assert-bad"
    "short resets held with settle chain|$make gated-eco-snapshot-short"
    "slip caught without settle chain|$make gated-eco-slip-bad"
    "status crossing held at the slowest hclk|$make edge-hclk-rate"
    "status crossing caught at a too slow hclk|$make edge-hclk-rate-bad"
    "bad floorplan caught|$make check-floorplan-bad"
    "bad constraints caught|$make edge-check-ci-bad"
    "equivalence of placed netlist|$make edge-equiv"
    "early sign-off|$make edge-early"
    "2.8 fault table, bench, enable rule, cases on 2.7|$make edge-bench-ci"
)


timings=()
for step in "${steps[@]}"; do
    name=${step%%|*}
    command=${step#*|}
    echo "=== $name: $command"
    start=$(date +%s)
    $command
    status=$?
    seconds=$(( $(date +%s) - start ))
    if [ "$status" -eq 0 ]; then
        result=PASS
        passed=$(( passed + 1 ))
    else
        result="FAIL (exit $status)"
        failed=$(( failed + 1 ))
    fi
    timings+=("$(printf '%-36s %6d s  %s' "$name" "$seconds" "$result")")
    echo "=== $name: $result after $seconds s"
    [ "$status" -eq 0 ] || break
done

echo
printf '%s\n' "${timings[@]}"
skipped=$(( ${#steps[@]} - passed - failed ))
[ "$skipped" -eq 0 ] || echo "$skipped step(s) not run after the failure"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
