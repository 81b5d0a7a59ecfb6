#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

LEVELS = ("trk_ant", "trk_bank")
EDGE_TOLERANCE_UM = 1.0
ORDER = {"north": (0, 1), "east": (1, -1), "south": (0, 1), "west": (1, -1)}


class CannotRun(Exception):
    pass


# DEF PINS
def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and design and section):
        raise CannotRun(f"{path} has no DESIGN, UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    signals, supplies = [], {}
    entries = re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        raise CannotRun(f"{path}: PINS says {section.group(1)} entries, found {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not shapes or not place:
            raise CannotRun(f"{path}: pin {name} has no shape or no placement")
        if use and use.group(1) in ("POWER", "GROUND"):
            supply = supplies.setdefault(name, {"use": use.group(1).lower(), "layers": set(), "shapes": 0})
            supply["layers"].update(shape[0] for shape in shapes)
            supply["shapes"] += len(shapes)
            continue
        if len(shapes) != 1:
            raise CannotRun(f"{path}: signal pin {name} has {len(shapes)} shapes")
        layer, x0, y0, x1, y1 = shapes[0]
        x = (int(place.group(1)) + (int(x0) + int(x1)) / 2) / scale
        y = (int(place.group(2)) + (int(y0) + int(y1)) / 2) / scale
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        signals.append({
            "name": name, "layer": layer, "x": x, "y": y,
            "direction": direction.group(1).lower() if direction else "?",
            "side": side_of(x, y, box),
        })
    return design.group(1), box, signals, supplies


def side_of(x, y, box):
    x0, y0, x1, y1 = box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def in_order(pins, side):
    axis, sign = ORDER[side]
    key = "x" if axis == 0 else "y"
    return sorted((pin for pin in pins if pin["side"] == side), key=lambda pin: sign * pin[key])


# INTERFACE TABLES
def sections(text):
    """Body lines of each section, by the title above its underline."""
    lines = text.split("\n")
    found, title = {}, None
    for index, line in enumerate(lines):
        if index + 1 < len(lines) and re.fullmatch(r"-{3,}", lines[index + 1]) and line.strip():
            title = line.strip()
            found[title] = []
        elif title is not None and not re.fullmatch(r"-{3,}", line):
            found[title].append(line)
    return found


def list_tables(lines):
    tables, rows, inside = [], None, False
    for line in lines:
        if ".. list-table::" in line:
            rows = []
            tables.append(rows)
            inside = True
            continue
        if not inside:
            continue
        row = re.match(r"^\s+\* - ?(.*)$", line)
        cell = re.match(r"^\s{5,}- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows and line.strip() and re.match(r"^\s{7,}\S", line):
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif rows and line.strip() and not line.startswith(" "):
            inside = False
    return tables


def ports_of(table, source):
    """Ports of one table as (name, width, edge) in the table's order."""
    header = [cell.lower() for cell in table[0]]
    if "port" not in header or "edge" not in header:
        raise CannotRun(f"{source}: a port table has no port or edge column")
    port_column, edge_column = header.index("port"), header.index("edge")
    width_column = header.index("width") if "width" in header else None
    ports = []
    for row in table[1:]:
        if len(row) != len(header):
            raise CannotRun(f"{source}: row '{row[0]}' has {len(row)} cells, the header {len(header)}")
        names = re.findall(r"``([^`]+)``", row[port_column])
        edge = row[edge_column].strip()
        widths_text = row[width_column].strip() if width_column is not None else ""
        if not names or edge not in ORDER:
            raise CannotRun(f"{source}: cannot read the row '{row[port_column]}'")
        full = []
        for name in names:
            if name.startswith("_"):
                if not full:
                    raise CannotRun(f"{source}: '{name}' follows no full name")
                name = full[-1].rsplit("_", 1)[0] + name
            full.append(name)
        repeat = re.fullmatch(r"(\d+) x (\d+)", widths_text)
        if repeat:
            widths = [int(repeat.group(2))] * int(repeat.group(1))
        elif widths_text:
            widths = [int(value) for value in re.split(r",\s*", widths_text)]
        else:
            widths = [None] * len(full)
        if len(widths) != len(full):
            raise CannotRun(f"{source}: {len(full)} ports but {len(widths)} widths in '{row[port_column]}'")
        for name, width in zip(full, widths):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                name = bus.group(1)
                span = int(bus.group(2)) - int(bus.group(3)) + 1
                if width is not None and width != span:
                    raise CannotRun(f"{source}: {bus.group(0)} is given a width of {width}")
                width = span
            ports.append((name, width, edge))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def expected_pins(level, interface):
    """Expected bits per side, each in the order along its edge."""
    try:
        text = Path(interface).read_text()
    except OSError as error:
        raise CannotRun(f"cannot read {interface}: {error.strerror}")
    found = sections(text)
    for title in ("Top ports", "Partition ports"):
        if title not in found:
            raise CannotRun(f"{interface} has no section '{title}'")
    top = [port for table in list_tables(found["Top ports"]) for port in ports_of(table, interface)]
    if not top:
        raise CannotRun(f"{interface}: no port table under 'Top ports'")

    # The antenna rows stand once with the prefix a<n>_, for n from 0 to 3 west to east.
    antenna = [(name[len("a<n>_"):], width) for name, width, edge in top if name.startswith("a<n>_")]
    if any(edge != "north" for name, width, edge in top if name.startswith("a<n>_")):
        raise CannotRun(f"{interface}: an antenna port is not on the north edge")
    expected = {side: [] for side in ORDER}
    if level == "trk_bank":
        for n in range(4):
            for name, width in antenna:
                expected["north"] += bits(f"a{n}_{name}", width)
        for name, width, edge in top:
            if not name.startswith("a<n>_"):
                expected[edge] += bits(name, width)
        return expected

    partition = [port for table in list_tables(found["Partition ports"]) for port in ports_of(table, interface)]
    if not partition:
        raise CannotRun(f"{interface}: no port table under 'Partition ports'")
    for name, width, edge in partition:
        if width is None:
            # A row without a width stands for the top's antenna ports of that name.
            matched = [(port, size) for port, size in antenna if re.fullmatch(name.replace("*", ".*"), port)]
            if not matched:
                raise CannotRun(f"{interface}: partition row '{name}' matches no antenna port")
            for port, size in matched:
                expected[edge].append((port, size))
        else:
            expected[edge].append((name, width))
    # The north edge keeps the top's antenna order, whatever the order of the partition's rows.
    rank = {port: index for index, (port, size) in enumerate(antenna)}
    north = sorted(expected["north"], key=lambda item: rank[item[0]])
    result = {side: [bit for name, width in expected[side] for bit in bits(name, width)] for side in ORDER}
    result["north"] = [bit for name, width in north for bit in bits(name, width)]
    return result


# CHECK
def check(signals, expected):
    misses = []
    found = {pin["name"]: pin for pin in signals}
    wanted = {bit: side for side, names in expected.items() for bit in names}
    for name, side in wanted.items():
        if name not in found:
            misses.append(f"{name}: no pin, expected on the {side} edge")
        elif found[name]["side"] != side:
            misses.append(f"{name}: on the {found[name]['side']} edge, expected {side}")
    for name, pin in found.items():
        if name not in wanted:
            misses.append(f"{name}: pin on the {pin['side']} edge is not in the interface")

    north = [pin["name"] for pin in in_order(signals, "north")]
    order = [name for name in expected["north"] if found.get(name, {}).get("side") == "north"]
    placed = [name for name in north if name in wanted and wanted[name] == "north"]
    if placed != order:
        for index, (have, want) in enumerate(zip(placed, order)):
            if have != want:
                x = found[have]["x"]
                misses.append(f"north edge position {index + 1} (x = {x:.2f} um): {have}, expected {want}")
        if len(placed) != len(order):
            misses.append(f"north edge holds {len(placed)} of its {len(order)} pins")
    positions = [round(found[name]["x"], 3) for name in north]
    if len(set(positions)) != len(positions):
        misses.append("two north pins share a position")
    return misses


def write_list(path, level, source, box, signals, supplies):
    digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(source).stat().st_mtime))
    lines = [
        f"# Generated by scripts/pin_order.py from {source}; do not edit.",
        f"# Layout written {written}, sha256 {digest}.",
        f"# {level} as built: die {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um, {len(signals)} signal pins,"
        f" positions are pin centres in um from the die's south-west corner.",
        "# North and south edges run west to east, east and west edges north to south.",
        "",
        f"{'index':>5}  {'pin':<24} {'side':<6} {'layer':<10} {'x':>9} {'y':>9}  direction",
    ]
    for side in ("north", "east", "south", "west", "inside"):
        pins = in_order(signals, side) if side != "inside" else [pin for pin in signals if pin["side"] == side]
        for index, pin in enumerate(pins, start=1):
            lines.append(f"{index:>5}  {pin['name']:<24} {side:<6} {pin['layer']:<10} {pin['x']:>9.2f} {pin['y']:>9.2f}  {pin['direction']}")
    lines.append("")
    lines.append("# Supply pins")
    for name, supply in sorted(supplies.items()):
        lines.append(f"{name:<6} {supply['use']:<7} {supply['shapes']:>4} shapes on {', '.join(sorted(supply['layers']))}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write a level's as-built pin list and check it against the interface.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("out", metavar="LIST")
    parser.add_argument("--interface", default="doc/interface.rst")
    args = parser.parse_args()

    # Exit 1 is a pin off its side or order, 2 a check that cannot run.
    try:
        design, box, signals, supplies = read_def(args.def_file)
        if design != args.level:
            raise CannotRun(f"{args.def_file} holds {design}, not {args.level}")
        expected = expected_pins(args.level, args.interface)
    except CannotRun as error:
        print(f"FAIL {error}")
        print("pin_order: cannot run")
        return 2
    write_list(args.out, args.level, args.def_file, box, signals, supplies)

    misses = check(signals, expected)
    counts = ", ".join(f"{len(in_order(signals, side))} {side}" for side in ORDER)
    print(f"pin_order: {args.level} from {args.def_file}: {len(signals)} signal pins ({counts}), list in {args.out}")
    for text in misses[:20]:
        print(f"FAIL {text}")
    if len(misses) > 20:
        print(f"FAIL and {len(misses) - 20} more")
    if misses:
        print(f"pin_order: {args.level} {len(misses)} misses against {args.interface}")
        return 1
    north = len(expected["north"])
    print(f"PASS {args.level}: {north} north pins in the interface's order west to east, every pin on its edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
