#!/bin/bash
# ============================================================================
# stage_key.sh  Content key of a level's flow inputs
# ============================================================================
# Prints one hash for a level (dtlb_bank, dtlb_reqresp, dtlb_top) or for a
# level's sign-off (signoff:LEVEL). It covers the content of every project
# file that the level's flow reads, the tools' versions and the installed
# flow's file list, so that a build folder kept from an earlier checkout is
# reused exactly when none of these changed, whatever the files' dates.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Project files and their content
files_of() {
    case $1 in
        dtlb_bank | dtlb_reqresp)
            ls rtl/*.sv constraints/"$1"*.sdc flow/Makefile.flow flow/partition.mk \
                flow/scripts/* flow/"$1"/*
            ;;
        dtlb_top)
            ls rtl/*.sv constraints/dtlb_top*.sdc flow/Makefile.top flow/scripts/* flow/dtlb_top/*
            ;;
        *)
            echo "stage_key: unknown level '$1'" >&2
            exit 1
            ;;
    esac
}

# Whole-line comments and blank lines are left out, so that a change of
# wording alone keeps the build
stripped() {
    local path
    for path in "$@"; do
        case $path in
            *.sv) grep -v -E '^[[:space:]]*(//|$)' "$path" ;;
            *) grep -v -E '^[[:space:]]*(#|$)' "$path" ;;
        esac | sha256sum | sed "s|-\$|$path|"
    done
}

content() {
    stripped $(files_of "$1" | LC_ALL=C sort)
}

# Tools and the installed flow
tools() {
    openroad -version 2>/dev/null | head -1
    yosys -V 2>/dev/null | head -1
    find "$FLOW_HOME/Makefile" "$FLOW_HOME/scripts" "$FLOW_HOME/platforms/asap7" \
        -type f -printf '%P %s\n' | LC_ALL=C sort
}

level_key() {
    {
        echo "level $1"
        content "$1"
        tools
        # The top is built on the partitions' views
        if [ "$1" = dtlb_top ]; then
            level_key dtlb_bank
            level_key dtlb_reqresp
        fi
    } | sha256sum | cut -d' ' -f1
}

signoff_key() {
    {
        echo "signoff $1"
        level_key "$1"
        stripped $(ls signoff/*.toml design.json rtl/*.sv tb/*.sv constraints/*.sdc | LC_ALL=C sort)
        grep "^$1:" signoff/pending || true
        find tests/cases -type f | LC_ALL=C sort | xargs sha256sum
        signoff --version 2>/dev/null | head -1
        if [ "$1" = dtlb_top ]; then
            level_key dtlb_bank
            level_key dtlb_reqresp
        fi
    } | sha256sum | cut -d' ' -f1
}

case ${1:-} in
    signoff:*) signoff_key "${1#signoff:}" ;;
    dtlb_*) level_key "$1" ;;
    *)
        echo "usage: stage_key.sh LEVEL | signoff:LEVEL" >&2
        exit 1
        ;;
esac
