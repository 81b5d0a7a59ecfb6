#!/usr/bin/env bash
# Space beside wide metal lines (signoff/wide_space.drc) on both levels' GDS,
# or with --bad on the layout that tests/cases/wide_space_bad.rb writes,
# where the deck must find TM2.bR twice (one break seen from each strap) and
# M2.e once, and nothing at the pairs that come up to the rules.
# Run as: bash tests/own_checks/wide_space.sh [--bad] (from the repository's root)
set -uo pipefail
build=${WIDE_SPACE_BUILD:-build}
out=$build/wide_space
mkdir -p "$out"
command -v klayout > /dev/null || { echo "FAIL wide_space: klayout is not installed"; exit 2; }

# Counts the markers of each rule in a report: 'RULE COUNT' for each of the
# deck's eleven rules, or exit 2 if the report is missing, unreadable or
# lacks a rule.
counts() {
    python3 - "$1" <<'PY'
import sys
import xml.etree.ElementTree as ET
rules = ["M1.e", "M1.f", "M2.e", "M2.f", "M3.e", "M3.f", "M4.e", "M4.f", "M5.e", "M5.f", "TM2.bR"]
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL wide_space: cannot read {sys.argv[1]}: {error}")
    sys.exit(2)
categories = root.find("categories")
names = [c.findtext("name") for c in categories.findall("category")] if categories is not None else []
missing = [rule for rule in rules if rule not in names]
extra = [name for name in names if name not in rules]
if missing or extra:
    print(f"FAIL wide_space: {sys.argv[1]} lacks {missing} or has unknown rules {extra}")
    sys.exit(2)
found = dict.fromkeys(rules, 0)
items = root.find("items")
for item in (items.findall("item") if items is not None else []):
    category = (item.findtext("category") or "").strip("'")
    if category not in found:
        print(f"FAIL wide_space: a marker of unknown rule '{category}' in {sys.argv[1]}")
        sys.exit(2)
    found[category] += 1
for rule in rules:
    print(rule, found[rule])
PY
}

run_deck() {
    local gds=$1 cell=$2 report=$3
    [ -f "$gds" ] || { echo "FAIL wide_space: $gds is missing"; return 2; }
    rm -f "$report"
    # The deck counts a relative report path from the layout's folder.
    report=$(realpath -m "$report")
    gds=$(realpath "$gds")
    klayout -b -r signoff/wide_space.drc -rd input="$gds" -rd top_cell="$cell" -rd report="$report" \
        > "${report%.lyrdb}.log" 2>&1 || { echo "FAIL wide_space: the deck stopped on $gds"; tail -n 5 "${report%.lyrdb}.log"; return 2; }
    # KLayout can end with exit 0 after an error in writing the report.
    if grep -q '^ERROR' "${report%.lyrdb}.log"; then
        echo "FAIL wide_space: the deck reported an error on $gds"
        grep -m 3 '^ERROR' "${report%.lyrdb}.log"
        return 2
    fi
}

if [ "${1:-}" = --bad ]; then
    klayout -b -r tests/cases/wide_space_bad.rb -rd output="$out/bad.gds" > "$out/bad_gds.log" 2>&1 \
        || { echo "FAIL wide_space: the bad layout was not written"; exit 2; }
    run_deck "$out/bad.gds" wide_space_bad "$out/bad.lyrdb" || exit 2
    result=$(counts "$out/bad.lyrdb") || { echo "$result"; exit 2; }
    echo "$result" | sed 's/^/bad /'
    expected="M1.e 0
M1.f 0
M2.e 1
M2.f 0
M3.e 0
M3.f 0
M4.e 0
M4.f 0
M5.e 0
M5.f 0
TM2.bR 2"
    if [ "$result" = "$expected" ]; then
        echo "PASS wide_space: the deck finds TM2.bR twice and M2.e once on the bad layout, and nothing else"
        exit 0
    fi
    echo "FAIL wide_space: the deck's counts on the bad layout are not TM2.bR 2 and M2.e 1 alone"
    exit 1
fi

status=0
for level in trk_ant trk_bank; do
    run_deck "$build/$level/final.gds" "$level" "$out/$level.lyrdb" || { status=2; continue; }
    result=$(counts "$out/$level.lyrdb") || { echo "$result"; status=2; continue; }
    markers=$(echo "$result" | awk '{ total += $2 } END { print total + 0 }')
    echo "$result" | sed "s/^/$level /"
    if [ "$markers" -eq 0 ]; then
        echo "PASS wide_space $level: no marker"
    else
        echo "FAIL wide_space $level: $markers markers"
        [ "$status" -eq 0 ] && status=1
    fi
done
exit "$status"
