#!/bin/bash
# ============================================================================
# signoff.sh  Rebuild every level to GDS and sign it off
# ============================================================================
set -uo pipefail

out=build/signoff_all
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

verdict() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
        "build/signoff/$1/report.json" 2>/dev/null || echo MISSING
}

# A level passes only on SIGNOFF PASS
signoff_level() {
    local level=$1
    signoff run "signoff/$level.toml" -j 4 --out "build/signoff/$level" || return 1
    [ "$(verdict "$level")" = PASS ]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The bank takes six threads and reqresp eight, as in the recorded runs,
# because the results repeat exactly only with the same thread counts.
# reqresp's timing ECO runs on its routed database before its views are
# written.
partition() {
    local prefix=$1
    local cores=$2
    shift 2
    make "$prefix-place" NUM_CORES=$cores &&
        make "$prefix-cts" NUM_CORES=$cores &&
        make "$prefix-route" NUM_CORES=$cores &&
        make "$prefix-final" NUM_CORES=$cores &&
        for extra in "$@"; do make "$prefix-$extra" NUM_CORES=$cores || return 1; done &&
        make "$prefix-views" NUM_CORES=$cores
}

step flow_bank    partition bank 6 &
step flow_reqresp partition reqresp 8 eco &
wait

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top() {
    make top-place TOP_CORES=4 &&
        make top-cts TOP_CORES=4 &&
        make top-route TOP_CORES=4 &&
        make top-final TOP_CORES=4 &&
        make top-eco TOP_CORES=4 &&
        make top-handoff-views TOP_CORES=4
}

step flow_top top

# ----------------------------------------------------------------------------
# Sign-off and project checks
# ----------------------------------------------------------------------------
step signoff_bank    signoff_level dtlb_bank &
step signoff_reqresp signoff_level dtlb_reqresp &
step signoff_top     signoff_level dtlb_top &
wait

for check in check-cells-bank check-cells-reqresp check-cells-top \
             four-state scan-shift-bank scan-shift-reqresp scan-shift-top \
             flat-timing clock-tree; do
    step "$check" make "$check"
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
passed=0
failed=0
for result in "$out"/*.result; do
    name=$(basename "$result" .result)
    read -r verdict seconds unit <"$result"
    printf '%-20s %s in %s s\n' "$name" "$verdict" "$seconds"
    if [ "$verdict" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
for level in dtlb_bank dtlb_reqresp dtlb_top; do
    echo "$level: SIGNOFF $(verdict "$level")"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
