#!/bin/bash
# ============================================================================
# ci.sh  Steps of the continuous integration run
# ============================================================================
set -uo pipefail

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# Logged and timed step
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        echo "passed $((SECONDS - start)) s" >"$out/$name.result"
    else
        echo "FAILED $((SECONDS - start)) s" >"$out/$name.result"
    fi
}

# Partition flows to global placement
flows() {
    step flow_bank    taskset -c 0-5  make ci-bank-gpl NUM_CORES=6 &
    step flow_reqresp taskset -c 6-11 make ci-reqresp-gpl NUM_CORES=6 &
    wait
    step floorplan_bank make check-floorplan-bank
    step cells_bank     make check-cells-bank
    step cells_cases    make check-cells-case check-cells-utilization-case check-cells-hold-case
    step scan_bank      make scan-shift-bank
    step scan_case      make scan-shift-case
    step floorplan_case make check-floorplan-case
    step ci_checks_case make ci-checks-case
    step views_bank     make bank-views
    step views_reqresp  make reqresp-views
    step early_bank     make early-bank
    step early_reqresp  make early-reqresp
    step early_top      make early-top TOP_CORES=4
}

# Function checks of every level
function_checks() {
    step lock             signoff lock
    step four_state       make four-state four-state-case
    step function_top     signoff run signoff/dtlb_top.toml     -j 2 --only lock,design,bench,coverage,mutants --out "$out/function_top" &
    step function_bank    signoff run signoff/dtlb_bank.toml    -j 1 --only lock,design,bench,coverage --out "$out/function_bank" &
    step function_reqresp signoff run signoff/dtlb_reqresp.toml -j 1 --only lock,design,bench,coverage --out "$out/function_reqresp" &
    wait
}

flows &
function_checks &
wait

# Summary
passed=0
failed=0
for result in "$out"/*.result; do
    name=$(basename "$result" .result)
    read -r verdict seconds unit <"$result"
    printf '%-18s %s in %s s\n' "$name" "$verdict" "$seconds"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 12 "$out/$name.log" | sed 's/^/    /'
    fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
