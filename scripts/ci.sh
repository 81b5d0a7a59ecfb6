#!/usr/bin/env bash
# Run as: bash scripts/ci.sh (from the repository's root)
set -uo pipefail
out=build/ci
mkdir -p "$out"
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log"
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^check_|^timing ' "$out/$name.log" | head -n 40
}

# SIGN-OFF: LOCK, DESIGN, BENCH AND MUTANTS
step function_trk_bank signoff run signoff/trk_bank.toml --only lock,design,bench,mutants,coverage --out "$out/function_trk_bank" -j 8
step function_trk_ant signoff run signoff/trk_ant.toml --only lock,design,bench --out "$out/function_trk_ant" -j 8

# FLOW AT FULL SIZE
# Both levels go through detailed routing to GDS. The final stage stops on an
# unrouted net, and the slack check below holds each stage's slack and the
# router's violations to the pending list.
step flow make place picture timing
step partition_layout make final-trk_ant report-trk_ant
step top_layout make final-trk_bank report-trk_bank

# FLOORPLAN AND SCAN TARGETS
step floorplan make check

# PLACED SLACK AGAINST THE PENDING LIST
step slack tclsh scripts/check_slack.tcl build signoff/pending

# EQUIVALENCE OF THE LAST NETLISTS
step equiv make equiv

# CONSTRAINTS ON THE PLACED LAYOUTS
step early_trk_ant signoff run signoff/trk_ant.toml --early build/trk_ant/placed.def --out "$out/early_trk_ant"
step early_trk_bank signoff run signoff/trk_bank.toml --early build/trk_bank/placed.def --out "$out/early_trk_bank"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
