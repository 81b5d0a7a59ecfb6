#!/usr/bin/env python3
# Run as: python3 scripts/service_power.py --windows WINDOWS --power-dir DIR --corner CORNER
#         --top TOP.v --partition PARTITION.v --liberty LIB [--liberty LIB ...] --out OUT
import argparse
import re
import sys
from collections import defaultdict

PARTITION_MODULE = "trk_ant"
CLOCK_PORTS = ("clkh", "clks", "sclk", "hclk")
SERVICE_CYCLES = {"func_hr": 153450, "func_sv": 61380}
SERVICE_GAIN_EPOCHS = 100
MODE_OF = {"hr": "func_hr", "sv": "func_sv"}


def fail(text):
    print(f"FAIL {text}")
    print("service_power: fail")
    sys.exit(1)


# LIBERTY
# Pin directions and clock pins of every cell, and whether it is a register,
# a latch, a clock gate or a macro.
def read_liberty(path, cells):
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        cell = {"pins": {}, "clocks": set(), "kind": "logic", "widths": {}}
        gating = re.search(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?', body)
        if gating and gating.group(1).endswith("precontrol"):
            cell["kind"] = "gate"
        elif gating:
            cell["kind"] = "clock_latch"
        elif re.search(r'\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(', body):
            cell["kind"] = "register"
        if name.startswith("RM_IHPSG13"):
            cell["kind"] = "macro"
        for group in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            pin = group.group(2)
            head = body[group.end():group.end() + 600]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', head)
            if not direction:
                continue
            cell["pins"][pin] = direction.group(1)
            if re.search(r'\bclock\s*:\s*"?true"?', head):
                cell["clocks"].add(pin)
        if name.startswith("sg13g2_") and re.match(r"sg13g2_(fill|decap|tap|antenna|sighold)", name):
            cell["kind"] = "physical"
        cells[name] = cell


# NETLISTS
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name = match.group(1)
        body = match.group(3)
        ports = {}
        instances = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(\S+)$", statement)
            if declaration:
                width = None
                if declaration.group(2):
                    width = (int(declaration.group(3)), int(declaration.group(4)))
                ports[clean(declaration.group(5))] = (declaration.group(1), width)
                continue
            if statement.startswith("wire") or statement.startswith("assign"):
                if statement.startswith("assign"):
                    fail(f"{path}: assign statements are not read ({statement[:60]})")
                continue
            instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                fail(f"{path}: unread statement in {name}: {statement[:80]}")
            master = instance.group(1)
            label = clean(instance.group(2))
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(3)):
                if pin.group(2).strip():
                    connections[pin.group(1)] = split_bits(pin.group(2))
            instances.append((master, label, connections))
        modules[name] = {"ports": ports, "instances": instances}
    return modules


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        while parent != self.parent[parent]:
            self.parent[parent] = self.parent[self.parent[parent]]
            parent = self.parent[parent]
        self.parent[name] = parent
        return parent

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def pin_bits(cell, pin, count):
    if count == 1 and pin not in cell.get("widths", {}):
        return [pin]
    return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]


def build_graph(top_path, partition_path, cells):
    top = read_modules(top_path)
    partition = read_modules(partition_path)
    if "trk_bank" not in top or PARTITION_MODULE not in partition:
        fail("the netlists do not hold trk_bank and trk_ant")
    nets = Nets()
    leaves = {}          # instance -> master
    pins = []            # (instance, pin, direction, net)

    def constant(net):
        return re.match(r"\d+'[bh]", net) is not None

    def add_leaf(prefix, master, label, connections):
        name = prefix + label
        cell = cells.get(master)
        if cell is None:
            fail(f"cell {master} of {name} is in no Liberty")
        leaves[name] = master
        for pin, bits in connections.items():
            direction = cell["pins"].get(pin)
            if direction is None:
                fail(f"pin {pin} of {master} ({name}) is in no Liberty")
            names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for bit_name, net in zip(names, bits):
                if constant(net):
                    continue
                pins.append((name, bit_name, direction, nets.find(prefix + net)))

    partitions = []
    for master, label, connections in top["trk_bank"]["instances"]:
        if master == PARTITION_MODULE:
            partitions.append(label)
            ports = partition[PARTITION_MODULE]["ports"]
            for port, bits in connections.items():
                direction, width = ports[port]
                names = [port] if width is None else [f"{port}[{index}]" for index in
                                                       (range(width[0], width[1] - 1, -1) if width[0] >= width[1] else range(width[0], width[1] + 1))]
                if len(names) != len(bits):
                    fail(f"port {port} of {label} has {len(bits)} bits connected, {len(names)} declared")
                for inner, outer in zip(names, bits):
                    if not constant(outer):
                        nets.join(f"{label}/{inner}", outer)
        else:
            add_leaf("", master, label, connections)
    if len(partitions) != 4:
        fail(f"{len(partitions)} instances of {PARTITION_MODULE} in {top_path}, 4 expected")
    for label in partitions:
        for master, inner, connections in partition[PARTITION_MODULE]["instances"]:
            add_leaf(f"{label}/", master, inner, connections)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, pin, direction, net in pins:
        net = nets.find(net)
        if direction == "output":
            drivers[net].append((name, pin))
            outputs[name].append(net)
        else:
            loads[net].append((name, pin))
    top_ports = top["trk_bank"]["ports"]
    port_nets = {}
    for port, (direction, width) in top_ports.items():
        bits = [port] if width is None else [f"{port}[{index}]" for index in range(min(width), max(width) + 1)]
        for bit in bits:
            port_nets[bit] = (direction, nets.find(bit))
    return leaves, outputs, loads, port_nets


# UNITS
def unit_of(name):
    level = "trk_bank"
    local = name
    if "/" in name:
        level = PARTITION_MODULE
        local = name.split("/", 1)[1]
    parts = local.split(".")
    if len(parts) == 1:
        return level, "(own)"
    unit = parts[0]
    if len(parts) > 2 and parts[1].startswith("u_"):
        unit = f"{parts[0]}.{parts[1]}"
    return level, unit


def group_of(name):
    local = name.split("/", 1)[1] if "/" in name else name
    path = local.rsplit(".", 1)
    base = re.sub(r"\$.*$", "", path[-1])
    base = re.sub(r"(\[\d+\])+$", "", base)
    level = PARTITION_MODULE if "/" in name else "trk_bank"
    return level, (path[0] + "." + base) if len(path) == 2 else base


# CLASSES, CLOCK NETWORK AND ALLOCATION
def allocate(leaves, outputs, loads, port_nets, cells):
    kind = {name: cells[master]["kind"] for name, master in leaves.items()}
    sink_ids = {}
    clock_cells = {}     # clock cell -> "above" or "below"
    children = defaultdict(set)
    direct_sinks = defaultdict(set)
    queue = []
    for port in CLOCK_PORTS:
        if port not in port_nets:
            fail(f"clock port {port} not in the top netlist")
        queue.append((port_nets[port][1], "above"))
    seen_nets = set()
    while queue:
        net, position = queue.pop()
        if (net, position) in seen_nets:
            continue
        seen_nets.add((net, position))
        for name, pin in loads.get(net, []):
            cell_kind = kind[name]
            if cell_kind in ("register", "macro"):
                sink_ids.setdefault(name, len(sink_ids))
                continue
            if cell_kind == "physical":
                continue
            below = position == "below" or cell_kind == "gate"
            previous = clock_cells.get(name)
            label = "gate" if cell_kind == "gate" else ("below" if below else "above")
            if previous is not None and previous != label and previous != "gate":
                label = "below" if "below" in (previous, label) else label
            clock_cells[name] = label
            for out in outputs.get(name, []):
                queue.append((out, "below" if below else "above"))
    # sinks below each clock cell
    memo = {}

    def sinks_below(name, stack=()):
        if name in memo:
            return memo[name]
        found = set()
        for out in outputs.get(name, []):
            for load, pin in loads.get(out, []):
                if load in sink_ids:
                    found.add(sink_ids[load])
                elif load in clock_cells and load not in stack:
                    found |= sinks_below(load, stack + (name,))
        memo[name] = found
        return found

    sys.setrecursionlimit(100000)
    sink_names = {index: name for name, index in sink_ids.items()}
    shares = {}
    for name in clock_cells:
        below = sinks_below(name)
        if not below:
            shares[name] = {}
            continue
        per_unit = defaultdict(float)
        for index in below:
            per_unit[unit_of(sink_names[index])] += 1.0 / len(below)
        shares[name] = dict(per_unit)
    leaf = {name: any(load in sink_ids for out in outputs.get(name, []) for load, _ in loads.get(out, []))
            for name in clock_cells}

    # logic: the units of the registers, macros and output ports it reaches
    output_port_nets = {net for direction, net in port_nets.values() if direction == "output"}
    reach = {}

    def reached(name, stack):
        if name in reach:
            return reach[name]
        found = set()
        stack.add(name)
        for out in outputs.get(name, []):
            if out in output_port_nets:
                found.add(("trk_bank", "(output ports)"))
            for load, pin in loads.get(out, []):
                load_kind = kind[load]
                if load_kind in ("register", "macro", "gate"):
                    found.add(unit_of(load))
                elif load_kind == "logic" and load not in clock_cells and load not in stack:
                    found |= reached(load, stack)
        stack.discard(name)
        reach[name] = frozenset(found)
        return reach[name]

    return kind, clock_cells, shares, leaf, reached, sink_ids, sinks_below


def read_power(path):
    table = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"unread line in {path}: {line.strip()}")
            table[fields[0]] = tuple(float(value) for value in fields[2:5])
    if header is None:
        fail(f"no header in {path}")
    counts = dict(re.findall(r"(\w+) (\d+)(?= |$)", header))
    pins = int(counts.get("pins_saif", 0)) / max(1, int(counts.get("pins", 1)))
    clock_pins = int(counts.get("clock_pins_saif", 0)) / max(1, int(counts.get("clock_pins", 1)))
    return table, pins, clock_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True)
    parser.add_argument("--power-dir", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        open(arguments.windows).close()
    except OSError as error:
        fail(f"windows: {error}")
    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)
    leaves, outputs, loads, port_nets = build_graph(arguments.top, arguments.partition, cells)
    kind, clock_cells, shares, leaf, reached, sink_ids, sinks_below = allocate(leaves, outputs, loads, port_nets, cells)
    sink_names = {index: name for name, index in sink_ids.items()}

    # WINDOWS AND WEIGHTS
    windows = {}
    with open(arguments.windows) as handle:
        for line in handle:
            fields = line.split()
            if not fields or line.startswith("#"):
                continue
            if len(fields) != 6:
                fail(f"unread line in {arguments.windows}: {line.strip()}")
            windows[fields[0]] = {"mode": fields[1], "cycles": int(fields[4])}
    lines = [f"# service power of release {arguments.release} at the {arguments.corner} corner, in mW, "
             f"written by scripts/service_power.py from the windows in {arguments.windows}"]
    totals = {}
    for short, mode in MODE_OF.items():
        needed = [f"{short}_idle", f"{short}_epochs_g10", f"{short}_epochs_g1000"]
        for name in needed:
            if name not in windows:
                fail(f"window {name} missing from {arguments.windows}")
        epochs = windows[f"{short}_epochs_g10"]["cycles"] / 1000.0
        if windows[f"{short}_epochs_g1000"]["cycles"] != windows[f"{short}_epochs_g10"]["cycles"]:
            fail(f"the {short} epoch windows differ in length")
        service = SERVICE_CYCLES[mode]
        # P = [ (1 - e/G) * 1000 * P_plain + (e/G) * 1000 * P_solver + (N - 1000) * P_idle ] / N
        solver_weight = 1000.0 * epochs / SERVICE_GAIN_EPOCHS
        weights = {
            f"{short}_epochs_g1000": (1000.0 - solver_weight) / service,
            f"{short}_epochs_g10": solver_weight / service,
            f"{short}_idle": (service - 1000.0) / service,
        }
        tables = {}
        for name in needed:
            path = f"{arguments.power_dir}/{name}_{arguments.corner}.power"
            table, pin_share, clock_share = read_power(path)
            if pin_share < 0.95 or clock_share < 0.95:
                fail(f"{path}: {100 * pin_share:.2f}% of pins and {100 * clock_share:.2f}% of clock pins from the SAIF, 95% asked")
            tables[name] = table
            lines.append(f"# window {name}: {windows[name]['cycles']} cycles, weight {weights[name]:.6f}, "
                         f"pins from the SAIF {100 * pin_share:.2f}%, clock pins {100 * clock_share:.2f}%")
        names = set(tables[needed[0]])
        for name in needed[1:]:
            if set(tables[name]) != names:
                fail(f"the windows of {short} list different instances")
        if names != set(leaves) and set(leaves) - names:
            fail(f"{len(set(leaves) - names)} instances of the netlists have no power in the windows")

        # per instance service power, then by unit and category
        units = defaultdict(lambda: defaultdict(float))
        tree = defaultdict(lambda: defaultdict(float))
        groups = defaultdict(lambda: defaultdict(float))
        sink_tree = defaultdict(float)
        idle_table = tables[f"{short}_idle"]
        for name in names:
            internal = switching = leakage = 0.0
            for window, weight in weights.items():
                values = tables[window][name]
                internal += weight * values[0]
                switching += weight * values[1]
                leakage += weight * values[2]
            dynamic = 1000.0 * (internal + switching)
            leakage *= 1000.0
            cell_kind = kind.get(name, "physical")
            level = PARTITION_MODULE if "/" in name else "trk_bank"
            if name in clock_cells:
                tree[level][clock_cells[name]] += dynamic + leakage
                share = shares[name]
                targets = share if share else {(level, "(clock, no sink)"): 1.0}
                if leaf[name] or len(targets) == 1:
                    for unit, part in targets.items():
                        units[unit]["clock"] += part * dynamic
                        units[unit]["leakage"] += part * leakage
                else:
                    units[(level, "(clock trunk, shared)")]["clock"] += dynamic
                    units[(level, "(clock trunk, shared)")]["leakage"] += leakage
                # every clock cell spread over the sinks below it, for the ranking
                below = sinks_below(name)
                for index in below:
                    sink_tree[index] += (dynamic + leakage) / len(below)
            elif cell_kind in ("register", "gate"):
                unit = unit_of(name)
                units[unit]["registers"] += dynamic
                units[unit]["leakage"] += leakage
                group = group_of(name)
                groups[group]["registers"] += 1
                groups[group]["service"] += dynamic + leakage
                groups[group]["idle_pin"] += 1000.0 * (idle_table[name][0] + idle_table[name][1])
            elif cell_kind == "macro":
                unit = unit_of(name)
                units[unit]["macros"] += dynamic
                units[unit]["leakage"] += leakage
            elif cell_kind == "physical":
                units[(level, "(fill, taps, decap)")]["leakage"] += leakage + dynamic
            else:
                targets = reached(name, set()) or {(level, "(logic, no load)")}
                for unit in targets:
                    units[unit]["logic"] += dynamic / len(targets)
                    units[unit]["leakage"] += leakage / len(targets)
        for index, value in sink_tree.items():
            name = sink_names[index]
            if kind[name] == "register":
                groups[group_of(name)]["tree"] += value
        gated = set()
        for name in clock_cells:
            if clock_cells[name] in ("gate", "below"):
                for index in sinks_below(name):
                    gated.add(group_of(sink_names[index]))
        total = sum(sum(values.values()) for values in units.values())
        totals[mode] = total
        lines.append(f"service {mode} {arguments.corner} total {total:.3f} mW")
        categories = defaultdict(float)
        for values in units.values():
            for category, value in values.items():
                categories[category] += value
        lines.append("service {} {} by category: ".format(mode, arguments.corner) +
                     ", ".join(f"{category} {categories[category]:.3f}" for category in ("clock", "registers", "logic", "macros", "leakage")))
        for level in ("trk_ant", "trk_bank"):
            lines.append(f"service {mode} {arguments.corner} clock tree of {level}{' (four copies)' if level == PARTITION_MODULE else ''}: " +
                         ", ".join(f"{position} {tree[level][position]:.3f}" for position in ("above", "gate", "below")))
        lines.append(f"{'level':9} {'unit':34} {'clock':>8} {'registers':>10} {'logic':>8} {'macros':>8} {'leakage':>8} {'total':>8}")
        for (level, unit), values in sorted(units.items(), key=lambda item: -sum(item[1].values())):
            lines.append(f"{level:9} {unit:34} {values['clock']:8.3f} {values['registers']:10.3f} {values['logic']:8.3f} "
                         f"{values['macros']:8.3f} {values['leakage']:8.3f} {sum(values.values()):8.3f}")
        lines.append("")
        lines.append(f"register groups of {mode} at {arguments.corner} by idle clock-pin power plus tree share, mW "
                     "(trk_ant groups summed over the four copies)")
        lines.append(f"{'level':9} {'group':44} {'flops':>6} {'idle pins':>10} {'tree':>8} {'rank sum':>9} {'service':>8} gated")
        ranked = sorted(groups.items(), key=lambda item: -(item[1]["idle_pin"] + item[1]["tree"]))
        for (level, group), values in ranked[:60]:
            lines.append(f"{level:9} {group:44} {int(values['registers']):6d} {values['idle_pin']:10.3f} {values['tree']:8.3f} "
                         f"{values['idle_pin'] + values['tree']:9.3f} {values['service']:8.3f} {'yes' if (level, group) in gated else 'no'}")
        lines.append("")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for mode, total in totals.items():
        print(f"service_power: {arguments.release} {mode} {arguments.corner} {total:.3f} mW")


if __name__ == "__main__":
    main()
