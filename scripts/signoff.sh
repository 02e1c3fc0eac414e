#!/bin/bash
# ============================================================================
# signoff.sh  Rebuild every level to GDS and sign it off
# ============================================================================
set -uo pipefail

out=build/signoff_all
stamps=build/stamps
rm -rf "$out"
mkdir -p "$out" "$stamps"
git rev-parse HEAD >"$out/commit" 2>/dev/null || echo "no commit" >"$out/commit"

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

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# A full build takes longer than the build folder is sure to be kept, so
# each stage that ends writes the content key of its level's inputs
# (scripts/stage_key.sh) to its stamp. A stage whose stamp holds the current
# key is kept. The first stage without one runs, and so does every stage
# after it. A level that starts from its first stage starts from an empty
# folder, because the flow's own make judges its first stages by file dates.
#
# $1 level, $2 make prefix, $3 thread setting, then the stages in order
level_flow() {
    local level=$1
    local prefix=$2
    local threads=$3
    shift 3
    local key
    key=$(scripts/stage_key.sh "$level") || return 1
    echo "$level: key $key"
    local rerun=0
    local first=1
    local name
    for name in "$@"; do
        local stamp=$stamps/$level.$name
        if [ "$rerun" = 0 ] && [ "$(cat "$stamp" 2>/dev/null)" = "$key" ]; then
            echo "$level $name: kept from an earlier build"
            first=0
            continue
        fi
        if [ "$rerun" = 0 ] && [ "$first" = 1 ]; then
            make "$prefix-clean" || return 1
        fi
        rerun=1
        rm -f "$stamp"
        echo "$level $name: started $(date -u +%FT%TZ)"
        make "$prefix-$name" "$threads" || return 1
        echo "$key" >"$stamp"
        echo "$level $name: ended $(date -u +%FT%TZ)"
    done
}

# A level passes only on SIGNOFF PASS, and each run writes its figures to
# runs/signoff.csv. A pass is kept while the inputs of the level and of its
# sign-off are unchanged.
signoff_level() {
    local level=$1
    local key
    key=$(scripts/stage_key.sh "signoff:$level") || return 1
    local stamp=$stamps/signoff.$level
    if [ "$(cat "$stamp" 2>/dev/null)" = "$key" ] && [ "$(verdict "$level")" = PASS ]; then
        echo "$level: SIGNOFF PASS kept from an earlier run"
        return 0
    fi
    rm -f "$stamp"
    signoff run "signoff/$level.toml" -j 4 --out "build/signoff/$level" --record
    [ "$(verdict "$level")" = PASS ] || return 1
    echo "$key" >"$stamp"
}

# ----------------------------------------------------------------------------
# Partitions, top and sign-off
# ----------------------------------------------------------------------------
# The bank takes six threads and reqresp eight, as in the recorded runs,
# because the results repeat exactly only with the same thread counts.
# reqresp's three timing ECO rounds run on its routed database before its
# views are written. A partition's sign-off starts as soon as its own flow
# ends, beside the flows still running. The top's timing ECO runs in two
# rounds, eco1 and then eco (Makefile.top). The top's sign-off reads the
# partitions' sign-offs, so it starts after them, and only on a top that
# its flow finished.
passed() {
    grep -q passed "$out/$1.result" 2>/dev/null
}

skipped() {
    echo "FAILED 0 s ($2)" >"$out/$1.result"
}

step flow_bank level_flow dtlb_bank bank NUM_CORES=6 place cts route final views &
bank_flow=$!
step flow_reqresp level_flow dtlb_reqresp reqresp NUM_CORES=8 \
    place cts route final eco1 eco2 eco3 eco-views &
reqresp_flow=$!

wait "$bank_flow"
if passed flow_bank; then
    step signoff_bank signoff_level dtlb_bank &
else
    skipped signoff_bank "the bank's flow failed"
fi

wait "$reqresp_flow"
if passed flow_reqresp; then
    step signoff_reqresp signoff_level dtlb_reqresp &
else
    skipped signoff_reqresp "reqresp's flow failed"
fi

if passed flow_bank && passed flow_reqresp; then
    step flow_top level_flow dtlb_top top TOP_CORES=4 place cts route final eco1 eco handoff-views
else
    skipped flow_top "a partition's flow failed"
fi
wait

if passed flow_top; then
    step signoff_top signoff_level dtlb_top &
else
    skipped signoff_top "the top's flow failed"
fi

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------
# They read the flows' databases only, so they run beside the top's sign-off.
for check in check-cells-bank check-cells-reqresp check-cells-top \
             four-state four-state-command scan-shift-bank scan-shift-reqresp scan-shift-top \
             flat-timing clock-tree; do
    step "$check" make "$check"
done
wait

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
