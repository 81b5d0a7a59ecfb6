#!/usr/bin/env python3
import argparse
import re
import sys
import time
from pathlib import Path

MUXES = ("u_mux_a0", "u_mux_a1", "u_mux_a2", "u_mux_a3", "u_mux_t")
CORNERS = ("slow", "typ", "fast")
MIN_PHASE_NS = 3.2
NUMBER = r"-?\d+(?:\.\d+)?"


class Incomplete(Exception):
    pass


# SWITCHING TEST LOG
# Every line of a run's log must match one of these, or the report refuses it.
BENCH_LINES = {
    "started": rf"note: (\d+) channels started at ({NUMBER}) us",
    "slip": r"note: slip flagged by antenna (\d+) channel (\d+), C/N0 estimate (\d+) \(0\.25 dB-Hz\)",
    "settled": r"note: (\d+) slips flagged while the channels settled, (\d+) records missing",
    "slip_flag": r"note: slip flag of antenna (\d+) channel (\d+) in the record of epoch index (\d+), "
                 r"correlator epoch (\d+), after change (\d+)",
    "request": r"note:\s+(survey|high rate) requested at epoch (\d+) cycle (\d+)",
    "change": r"change (\d+) to (CLKH|CLKS)( \(rate in use\))? in epoch (\d+): rate_req rose at cycle (\d+), "
              r"high for (\d+) TCLK_T cycles, fell at cycle (\d+)",
    "handover": r"  output low during the handover:((?: u_mux_\w+ [\d.]+ ns \([\d.]+ CLK[HS] periods\))+)",
    "first_pulse": rf"  first new pulse ({NUMBER}) ns after both acknowledges, the five outputs within ({NUMBER}) ns",
    "resume": r"resume (after change (\d+)|at the end): (\d+) channels resumed with a restart record so far, (\d+) still waiting",
    "dropped": r"note: (\d+) records dropped at the partitions' FIFOs \(SEQ_GAPS (\d+)\), (\d+) packets at the packer",
    "record_drop": r"note: antenna (\d+) dropped a record at epoch (\d+) cycle (\d+) on (\S+)",
    "dumps_left": r"note: antenna (\d+) had (\d+) dumps left at the tick",
    "state": r"note: state of (\d+) channels compared with the model: (\d+) loop, (\d+) of (\d+) gain pairs and (\d+) S4 states differ",
    "residual": rf"note: worst residual phase ({NUMBER}) cycle, worst frequency error ({NUMBER}) Hz, (\d+) channels beyond 0\.05 cycle",
    "checked": r"note: (\d+) dumps, (\d+) NCO words, (\d+) records and (\d+) S4 packets checked, (\d+) slips, (\d+) restarts",
    "packets": r"note: (\d+) observation packets read for flags, (\d+) channels resumed after a gap",
    "latency": r"note: NCO return (\d+) cycles, NCO latency (\d+) cycles, latest change end at epoch cycle (\d+)",
    "ended": rf"note: run ended at ({NUMBER}) us",
    "shortest": rf"shortest phase (?P<mux>u_mux_\w+)\s+high ({NUMBER}) ns, low ({NUMBER}) ns, (\d+) phases",
    "verdict": r"SWITCHING (PASS|FAIL)(?: (\d+) errors)?",
    "error": r"BENCH ERROR (.*)",
}
BENCH_SECTIONS = ("started", "settled", "request", "change", "resume", "dropped", "state", "residual",
                  "checked", "packets", "latency", "ended", "shortest", "verdict")

# HUB LOG
HUB_LINES = {
    "short": rf"HUB ERROR (u_mux_\w+) (low|high) phase of ({NUMBER}) ns ending at ({NUMBER}) ns",
    "unknown": rf"HUB ERROR (u_mux_\w+) output unknown at ({NUMBER}) ns",
    "period": rf"HUB ERROR change (\d+): (u_mux_\w+) runs at ({NUMBER}) ns, expected ({NUMBER}) ns",
    "short_count": rf"HUB ERROR (\d+) phases under ({NUMBER}) ns",
    "shortest": rf"(\S+) corner: shortest phase (?P<mux>u_mux_\w+) high ({NUMBER}) ns, low ({NUMBER}) ns, (\d+) phases",
    "verdict": r"HUB TIMING (PASS|FAIL)(?: (\d+) errors)?",
}
HUB_SECTIONS = ("shortest", "verdict")

# The simulators' own lines: Verilator's closing lines, its warnings, and
# compiler-style warnings with a file and line.
TOOL_LINES = (r"- .*", r"%Warning.*", r"\S+:\d+: warning: .*")


def read_log(path, patterns, sections, label):
    if not Path(path).is_file():
        raise Incomplete(f"no log of {label} at {path}")
    found = {name: [] for name in patterns}
    tool, unparsed = [], []
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), start=1):
        if not line.strip():
            continue
        for name, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[name].append((number, match))
                break
        else:
            if any(re.fullmatch(pattern, line) for pattern in TOOL_LINES):
                tool.append(line)
            else:
                unparsed.append(f"{path}:{number}: {line}")
    missing = [name for name in sections if not found[name]]
    shortest = {match.group("mux") for number, match in found["shortest"]}
    absent = [mux for mux in MUXES if mux not in shortest]
    if absent:
        missing.append("shortest phase of " + ", ".join(absent))
    return {"path": path, "found": found, "tool": tool, "unparsed": unparsed, "missing": missing,
            "time": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))}


# RATE CHANGES
def changes_of(log):
    """Each change with its request, handover and resume, in the order of the log."""
    events = []
    for name in ("request", "change", "handover", "first_pulse", "resume"):
        events += [(number, name, match) for number, match in log["found"][name]]
    requests, changes = [], []
    for number, name, match in sorted(events, key=lambda event: event[0]):
        if name == "request":
            requests.append((match.group(1), int(match.group(2)), int(match.group(3))))
        elif name == "change":
            changes.append({
                "number": int(match.group(1)), "target": match.group(2), "in_use": bool(match.group(3)),
                "epoch": int(match.group(4)), "rose": int(match.group(5)), "high": int(match.group(6)),
                "fell": int(match.group(7)), "request": requests.pop(0) if requests else None,
                "low": {}, "first_pulse": None, "spread": None, "resume": None,
            })
        elif not changes:
            if name == "resume" and match.group(1) == "at the end":
                continue
            raise Incomplete(f"{log['path']}:{number}: a {name} line before the first change")
        elif name == "handover":
            for mux, gap, periods, clock in re.findall(r"(u_mux_\w+) ([\d.]+) ns \(([\d.]+) (CLK[HS]) periods\)", match.group(1)):
                changes[-1]["low"][mux] = (float(gap), float(periods), clock)
        elif name == "first_pulse":
            changes[-1]["first_pulse"] = float(match.group(1))
            changes[-1]["spread"] = float(match.group(2))
        elif name == "resume" and match.group(2):
            changes[-1]["resume"] = (int(match.group(3)), int(match.group(4)))
    for change in changes:
        if not change["in_use"] and set(change["low"]) != set(MUXES):
            raise Incomplete(f"{log['path']}: change {change['number']} lacks the handover of some mux")
    return changes, requests


def bench_section(label, log):
    found = log["found"]
    lines = [f"{label.upper()} RUN", ""]
    changes, unserved = changes_of(log)

    lines.append("Rate changes in TCLK_T cycles of the epoch, with the request each one served:")
    lines.append(f"{'change':>6}  {'to':<13} {'request':<30} {'epoch':>5} {'req rose':>8} {'high':>5} {'fell':>5}"
                 f"  {'first pulse':>11} {'spread':>6}  resumed / waiting")
    for change in changes:
        request = change["request"]
        asked = f"{request[0]}, epoch {request[1]} cycle {request[2]}" if request else "none"
        target = change["target"] + (" (in use)" if change["in_use"] else "")
        pulse = f"{change['first_pulse']:.1f} ns" if change["first_pulse"] is not None else "-"
        spread = f"{change['spread']:.1f}" if change["spread"] is not None else "-"
        resume = f"{change['resume'][0]} / {change['resume'][1]}" if change["resume"] else "-"
        lines.append(f"{change['number']:>6}  {target:<13} {asked:<30} {change['epoch']:>5} {change['rose']:>8} "
                     f"{change['high']:>5} {change['fell']:>5}  {pulse:>11} {spread:>6}  {resume}")
    for request in unserved:
        lines.append(f"        request {request[0]} at epoch {request[1]} cycle {request[2]} was served by no change")
    lines.append("")
    lines.append("Output low during each handover, ns (source periods):")
    lines.append(f"{'change':>6}  " + " ".join(f"{mux:>16}" for mux in MUXES))
    for change in changes:
        if change["in_use"]:
            lines.append(f"{change['number']:>6}  rate in use, no handover")
            continue
        cells = [f"{change['low'][mux][0]:.1f} ({change['low'][mux][1]:.1f} {change['low'][mux][2]})" for mux in MUXES]
        lines.append(f"{change['number']:>6}  " + " ".join(f"{cell:>16}" for cell in cells))

    lines.append("")
    lines.append(f"Shortest phase at each mux output, against {MIN_PHASE_NS} ns:")
    lines.append(f"{'mux':<10} {'high ns':>8} {'low ns':>8} {'phases':>8}")
    for number, match in found["shortest"]:
        high, low = float(match.group(2)), float(match.group(3))
        flag = "" if min(high, low) >= MIN_PHASE_NS else "  under the limit"
        lines.append(f"{match.group(1):<10} {high:>8.3f} {low:>8.3f} {int(match.group(4)):>8}{flag}")

    lines.append("")
    lines.append("Channel state against the model:")
    for number, match in found["state"]:
        lines.append(f"  {match.group(1)} channels compared: {match.group(2)} loop states, {match.group(3)} of "
                     f"{match.group(4)} gain pairs and {match.group(5)} S4 states differ")
    for number, match in found["settled"]:
        lines.append(f"  {match.group(1)} slips flagged while the channels settled, {match.group(2)} records missing")
    for number, match in found["slip"]:
        lines.append(f"    slip at antenna {match.group(1)} channel {match.group(2)}, C/N0 estimate {match.group(3)}")
    flags = found["slip_flag"]
    late = [match for number, match in flags if int(match.group(5)) >= 1]
    lines.append(f"  {len(flags)} slip flags in the observation stream, {len(late)} after the first rate change (misses)")
    for number, match in flags:
        after = int(match.group(5))
        when = "before the first change" if after == 0 else f"after change {after}, a miss"
        lines.append(f"    slip flag at antenna {match.group(1)} channel {match.group(2)}, epoch index {match.group(3)} "
                     f"(correlator epoch {match.group(4)}), {when}")
    for number, match in found["checked"]:
        lines.append(f"  {match.group(1)} dumps, {match.group(2)} NCO words, {match.group(3)} records and {match.group(4)} "
                     f"S4 packets checked, {match.group(5)} slips in all, {match.group(6)} restarts")
    for number, match in found["dropped"]:
        lines.append(f"  {match.group(1)} records dropped at the partitions' FIFOs (SEQ_GAPS {match.group(2)}), "
                     f"{match.group(3)} packets at the packer")
    for number, match in found["record_drop"]:
        lines.append(f"    antenna {match.group(1)} dropped a record at epoch {match.group(2)} cycle {match.group(3)} on {match.group(4)}")
    for number, match in found["dumps_left"]:
        lines.append(f"    antenna {match.group(1)} had {match.group(2)} dumps left at the tick")
    for number, match in found["residual"]:
        lines.append(f"  worst residual phase {match.group(1)} cycle, worst frequency error {match.group(2)} Hz, "
                     f"{match.group(3)} channels beyond 0.05 cycle")

    lines.append("")
    lines.append("Resume of the channels skipped in survey mode:")
    for number, match in found["resume"]:
        lines.append(f"  {match.group(1)}: {match.group(3)} channels resumed with a restart record, {match.group(4)} still waiting")
    for number, match in found["packets"]:
        lines.append(f"  {match.group(1)} observation packets read for flags, {match.group(2)} channels resumed after a gap")

    lines.append("")
    for number, match in found["latency"]:
        lines.append(f"NCO return {match.group(1)} cycles, NCO latency {match.group(2)} cycles, latest change end at "
                     f"epoch cycle {match.group(3)}.")
    started, ended = found["started"][0][1], found["ended"][-1][1]
    lines.append(f"{started.group(1)} channels started at {started.group(2)} us, run ended at {ended.group(1)} us.")
    if found["error"]:
        lines.append("")
        lines.append(f"Errors ({len(found['error'])}):")
        lines += [f"  {match.group(1)}" for number, match in found["error"][:20]]
    return lines


def hub_table(hubs):
    lines = ["HUB WITH LAYOUT DELAYS", "",
             f"Shortest high and low phase at each mux output per corner, ns, against {MIN_PHASE_NS} ns:"]
    lines.append(f"{'mux':<10}" + "".join(f"{corner + ' high':>11}{corner + ' low':>10}{'phases':>8}" for corner in hubs))
    rows = {mux: {} for mux in MUXES}
    for corner, log in hubs.items():
        for number, match in log["found"]["shortest"]:
            if match.group(1) != corner:
                raise Incomplete(f"{log['path']}:{number}: a {match.group(1)} corner line in the {corner} log")
            rows[match.group(2)][corner] = (float(match.group(3)), float(match.group(4)), int(match.group(5)))
    for mux in MUXES:
        cells = ""
        for corner in hubs:
            high, low, phases = rows[mux][corner]
            mark = lambda value: f"{value:.3f}" + ("*" if value < MIN_PHASE_NS else " ")
            cells += f"{mark(high):>11}{mark(low):>10}{phases:>8}"
        lines.append(f"{mux:<10}{cells}")
    lines.append("A phase marked * is under the limit.")
    lines.append("")
    lines.append(f"{'corner':<8}{'verdict':<9}{'short phases':>13}{'unknown':>9}{'wrong period':>13}")
    for corner, log in hubs.items():
        found = log["found"]
        verdict = found["verdict"][-1][1].group(1)
        short = sum(int(match.group(1)) for number, match in found["short_count"])
        lines.append(f"{corner:<8}{verdict:<9}{short:>13}{len(found['unknown']):>9}{len(found['period']):>13}")
    for corner, log in hubs.items():
        shown = log["found"]["short"] + log["found"]["unknown"] + log["found"]["period"]
        if shown:
            lines.append("")
            lines.append(f"First errors at the {corner} corner:")
            lines += [f"  {match.group(0)[len('HUB ERROR '):]}" for number, match in sorted(shown, key=lambda item: item[0])[:10]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the switching test report from the logs of its runs.")
    parser.add_argument("--rtl", default="build/switching/rtl/run.log", help="log of the run on the RTL")
    parser.add_argument("--netlist", default="build/switching/netlist/run.log", help="log of the run on the netlists")
    parser.add_argument("--hub", action="append", default=[], metavar="CORNER=LOG",
                        help="log of the hub run at one corner, once for each of slow, typ and fast")
    parser.add_argument("--out", default="build/switching/report.txt")
    args = parser.parse_args()

    # Exit 2 is a report that cannot be complete (a missing log or section,
    # or a line it does not know), 1 a complete report of a failed run.
    hub_paths = {corner: f"build/switching/hub_timing/run_{corner}.log" for corner in CORNERS}
    for item in args.hub:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--hub takes CORNER=LOG with CORNER one of {', '.join(CORNERS)}, not '{item}'")
        hub_paths[corner] = path

    problems, logs, hubs = [], {}, {}
    for label, path in (("rtl", args.rtl), ("netlist", args.netlist)):
        try:
            logs[label] = read_log(path, BENCH_LINES, BENCH_SECTIONS, f"the {label} run")
        except Incomplete as error:
            problems.append(str(error))
    for corner in CORNERS:
        try:
            hubs[corner] = read_log(hub_paths[corner], HUB_LINES, HUB_SECTIONS, f"the hub at the {corner} corner")
        except Incomplete as error:
            problems.append(str(error))
    for label, log in list(logs.items()) + [(f"hub {corner}", log) for corner, log in hubs.items()]:
        problems += [f"{log['path']}: no {name} line" for name in log["missing"]]
        problems += [f"unparsed line {text}" for text in log["unparsed"][:10]]
        if len(log["unparsed"]) > 10:
            problems.append(f"{log['path']}: {len(log['unparsed']) - 10} more unparsed lines")

    lines = ["Switching test report, generated by tests/switching/report.py; do not edit.", ""]
    lines.append(f"{'log':<12} {'verdict':<8} {'errors':>6}  {'written':<20} file")
    failed = False
    for label, log in list(logs.items()) + [(f"hub {corner}", log) for corner, log in hubs.items()]:
        verdicts = log["found"]["verdict"]
        verdict = verdicts[-1][1].group(1) if verdicts else "none"
        errors = (verdicts[-1][1].group(2) or "0") if verdicts else "-"
        if verdict != "PASS" or log["found"].get("error") or any(log["found"].get(name) for name in ("short", "unknown", "period")):
            failed = True
        if any(int(match.group(5)) >= 1 for number, match in log["found"].get("slip_flag", [])):
            failed = True
        lines.append(f"{label:<12} {verdict:<8} {errors:>6}  {log['time']:<20} {log['path']}")
        if log["tool"]:
            lines.append(f"{'':<12} {len(log['tool'])} lines of the simulator's own")
    if problems:
        lines += ["", "INCOMPLETE"] + [f"  {text}" for text in problems]

    for label, log in logs.items():
        if log["missing"] or log["unparsed"]:
            continue
        try:
            lines += [""] + bench_section(label, log)
        except Incomplete as error:
            problems.append(str(error))
            lines += ["", f"{label.upper()} RUN", f"  {error}"]
    complete = {corner: log for corner, log in hubs.items() if not (log["missing"] or log["unparsed"])}
    if complete:
        try:
            lines += [""] + hub_table(complete)
        except Incomplete as error:
            problems.append(str(error))
            lines += ["", "HUB WITH LAYOUT DELAYS", f"  {error}"]

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print(f"switching report: incomplete, {len(problems)} problems, written to {args.out}")
        return 2
    print(f"switching report: {'a run failed' if failed else 'every run passed'}, written to {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
