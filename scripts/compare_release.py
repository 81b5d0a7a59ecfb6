#!/usr/bin/env python3
# Run as: python3 scripts/compare_release.py REBUILT.csv RECORD.csv SUMS RELEASE ROOT CONFIG...
import csv
import hashlib
import sys


def read_figures(path):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            figures[(row["name"], row["figure"])] = row["value"]
    return figures


rebuilt_path, record_path, sums_path, release, root = sys.argv[1:6]
configs = sys.argv[6:]
if not configs:
    sys.exit("compare: no configuration named")

rebuilt = read_figures(rebuilt_path)
record = read_figures(record_path)
misses = 0
compared = 0

# FIGURES
# 2% of the recorded value, and for a slack 2% of the configuration's period.
for (name, figure), value in sorted(record.items()):
    if name not in configs:
        continue
    compared += 1
    if (name, figure) not in rebuilt:
        print(f"MISS {name} {figure}: recorded {value}, not written by the rebuild")
        misses += 1
        continue
    new = rebuilt[(name, figure)]
    try:
        old_value = float(value)
        new_value = float(new)
    except ValueError:
        if new != value:
            print(f"MISS {name} {figure}: recorded {value}, rebuilt {new}")
            misses += 1
        continue
    if figure.endswith("slack_ns"):
        period = float(record[(name, "period_ns")])
        allowed = 0.02 * period
    else:
        allowed = 0.02 * abs(old_value)
    verdict = "ok" if abs(new_value - old_value) <= allowed else "MISS"
    if verdict == "MISS":
        misses += 1
    print(f"{verdict} {name} {figure}: recorded {value}, rebuilt {new}")
for name in configs:
    if not any(key[0] == name for key in record):
        print(f"MISS {name}: no row in the record")
        misses += 1

# GDS
sums = 0
with open(sums_path) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"compare: unread line in {sums_path}: {line.strip()}")
        if fields[0] != release:
            continue
        sums += 1
        path = f"{root}/{fields[2]}"
        try:
            with open(path, "rb") as gds:
                digest = hashlib.sha256(gds.read()).hexdigest()
        except OSError:
            print(f"MISS {fields[1]} GDS: {path} not built")
            misses += 1
            continue
        verdict = "ok" if digest == fields[3] else "MISS"
        if verdict == "MISS":
            misses += 1
        print(f"{verdict} {fields[1]} GDS {fields[2]}: {digest[:12]}, recorded {fields[3][:12]}")
if sums == 0:
    print(f"MISS release {release}: no GDS checksum recorded")
    misses += 1

print(f"compare: release {release}, {compared} figures and {sums} layouts, {misses} misses")
sys.exit(1 if misses else 0)
