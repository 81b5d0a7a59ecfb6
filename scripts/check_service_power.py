#!/usr/bin/env python3
# Run as: python3 scripts/check_service_power.py NEW.txt REFERENCE.txt PENDING
# (service power tables; the typical corner's totals are compared)
import re
import sys

# Survey at most half of the reference release, high rate no higher.
LIMITS = {"func_sv": 0.50, "func_hr": 1.00}


def totals(path):
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"service (func_\w+) typ total ([\d.]+) mW$", line.strip())
                if match:
                    found[match.group(1)] = float(match.group(2))
    except OSError as error:
        print(f"FAIL {path}: {error}")
        sys.exit(1)
    for mode in LIMITS:
        if mode not in found:
            print(f"FAIL {path}: no typical-corner total for {mode}")
            sys.exit(1)
    return found


new_path, reference_path, pending_path = sys.argv[1:4]
new = totals(new_path)
reference = totals(reference_path)

# A target missed after three attempts stands in the pending list as
# service_power_MODE with its ratio, and then fails only if the figure is worse.
listed = {}
with open(pending_path) as handle:
    for line in handle:
        match = re.match(r"service_power_(func_\w+)\s+([\d.]+) of release", line)
        if match:
            listed[match.group(1)] = float(match.group(2))

status = 0
for mode, limit in LIMITS.items():
    ratio = new[mode] / reference[mode]
    text = f"{mode}: {new[mode]:.3f} mW against {reference[mode]:.3f} mW, {ratio:.3f} of the reference (at most {limit:.2f})"
    if ratio <= limit:
        print(f"PASS {text}")
    elif mode in listed and ratio <= listed[mode] + 0.0005:
        print(f"MISS {text}, listed at {listed[mode]:.3f}")
    else:
        print(f"FAIL {text}")
        status = 1
sys.exit(status)
