#!/usr/bin/env bash
# Run as: bash scripts/ci.sh (from the repository's root)
set -uo pipefail
out=build/ci
mkdir -p "$out"
rm -f "$out"/*.result

# Each step leaves its verdict in NAME.result, so that steps run beside each
# other are counted alike.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/$name.result"
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        echo fail > "$out/$name.result"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log"
    fi
    grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^check_|^timing ' "$out/$name.log" | head -n 40
}

# SIGN-OFF: LOCK, DESIGN, BENCH, MUTANTS AND COVERAGE
# These read only the RTL and the bench, so they run beside the flow, with six
# jobs against the flow's eight threads.
(
    step function_trk_bank signoff run signoff/trk_bank.toml --only lock,design,bench,mutants,coverage --out "$out/function_trk_bank" -j 6
    step function_trk_ant signoff run signoff/trk_ant.toml --only lock,design,bench,mutants,coverage --out "$out/function_trk_ant" -j 6
    step cn0_load make cn0-load-check
    step rebuild_compare_bad make rebuild-compare-bad
    step gating make gating-check
    step s4_normalize make s4-normalize-proof s4-normalize-proof-bad s4-survivor-check
    step unit_benches make unit-benches
    step service_power_check_bad make service-power-check-bad
) > "$out/function.txt" 2>&1 &
function_checks=$!

# FLOW AT FULL SIZE
# Both levels go through detailed routing to GDS. The final stage stops on an
# unrouted net, and the slack check below holds each stage's slack and the
# router's violations to the pending list.
step flow make place picture timing
step partition_layout make final-trk_ant report-trk_ant
step top_layout make final-trk_bank report-trk_bank

# SPACE BESIDE WIDE LINES ON BOTH LEVELS' GDS, AND ITS BAD CASE
step wide_space make wide-space wide-space-bad

# FLOORPLAN AND SCAN TARGETS
step floorplan make check

# PLACED SLACK AGAINST THE PENDING LIST
step slack tclsh scripts/check_slack.tcl build signoff/pending

# EQUIVALENCE OF THE LAST NETLISTS
step equiv make equiv

# C/N0 HOLD BETWEEN THE LOADS
step cn0_hold make cn0-hold-check

# CONSTRAINTS ON THE PLACED LAYOUTS
step early_trk_ant signoff run signoff/trk_ant.toml --early build/trk_ant/placed.def --out "$out/early_trk_ant"
step early_trk_bank signoff run signoff/trk_bank.toml --early build/trk_bank/placed.def --out "$out/early_trk_bank"

wait "$function_checks"
cat "$out/function.txt"
for name in function_trk_bank function_trk_ant cn0_load rebuild_compare_bad gating s4_normalize unit_benches service_power_check_bad; do
    [ -f "$out/$name.result" ] || { echo "FAIL $name: no verdict"; echo fail > "$out/$name.result"; }
done
passed=$(grep -l '^pass$' "$out"/*.result | wc -l)
failed=$(grep -l '^fail$' "$out"/*.result | wc -l)
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
