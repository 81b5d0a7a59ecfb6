#!/usr/bin/env python3
import argparse
import heapq
import re
import sys

CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}       # to fF
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}              # to ohm


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.pins = []          # (node, direction, is_port)
        self.resistors = []     # (node, node, ohm)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise SpefError("%s:%d: not a number: %s" % (path, line_number, text))


def read_spef(path):
    """Nets by plain name. Every line of the name map, the header units and
    the D_NET sections must parse, or SpefError is raised."""
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None

    def plain(word):
        if word.startswith("*"):
            index, colon, pin = word.partition(":")
            if index not in names:
                raise SpefError("%s:%d: %s is not in the name map" % (path, line_number, index))
            word = names[index] + colon + pin
        return word.replace("\\", "")

    with open(path) as lines:
        for line_number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]

            # HEADER AND NAME MAP
            if key in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if key == "*C_UNIT" else RES_UNITS
                if len(words) != 3 or words[2].upper() not in units:
                    raise SpefError("%s:%d: cannot read %s" % (path, line_number, line.strip()))
                scale = number(words[1], path, line_number) * units[words[2].upper()]
                if key == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
                continue
            if key == "*NAME_MAP":
                section = "names"
                continue
            if key == "*PORTS":
                section = "ports"
                continue
            if key == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise SpefError("%s:%d: a net comes before *C_UNIT and *R_UNIT" % (path, line_number))
                if len(words) != 3:
                    raise SpefError("%s:%d: cannot read %s" % (path, line_number, line.strip()))
                section = "net"
                net = Net(plain(words[1]), number(words[2], path, line_number) * cap_scale)
                if net.name in nets:
                    raise SpefError("%s:%d: net %s given twice" % (path, line_number, net.name))
                nets[net.name] = net
                continue
            if section == "names":
                if re.fullmatch(r"\*\d+", key) and len(words) == 2:
                    names[key] = words[1]
                    continue
                if not re.fullmatch(r"\*[A-Z_]+", key):
                    raise SpefError("%s:%d: cannot read name map line %s" % (path, line_number, line.strip()))
                section = "header"
            if section in (None, "header", "ports"):
                continue

            # NET SECTIONS
            if key in ("*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
                continue
            if key == "*END":
                section = "after"
                net = None
                continue
            if section == "after":
                raise SpefError("%s:%d: outside a net: %s" % (path, line_number, line.strip()))
            if key.startswith("*") and key not in ("*P", "*I"):
                raise SpefError("%s:%d: section %s is not read" % (path, line_number, key))
            if section == "conn":
                if key not in ("*P", "*I") or len(words) < 3 or words[2] not in ("I", "O", "B"):
                    raise SpefError("%s:%d: cannot read connection %s" % (path, line_number, line.strip()))
                net.pins.append((plain(words[1]), words[2], key == "*P"))
            elif section == "cap":
                if len(words) not in (3, 4):
                    raise SpefError("%s:%d: cannot read capacitance %s" % (path, line_number, line.strip()))
                number(words[-1], path, line_number)
            elif section == "res":
                if len(words) != 4:
                    raise SpefError("%s:%d: cannot read resistance %s" % (path, line_number, line.strip()))
                ohm = number(words[3], path, line_number) * res_scale
                net.resistors.append((plain(words[1]), plain(words[2]), ohm))
            else:
                raise SpefError("%s:%d: line in no section: %s" % (path, line_number, line.strip()))
    if not nets:
        raise SpefError("%s: no net" % path)
    return nets


def farthest_load(net):
    """Resistance from the driver to the farthest load, or None where the net
    has no driver, no load or no resistor. A load that no resistor reaches
    raises SpefError, since the net is then open."""
    drivers = [node for node, direction, port in net.pins if (direction == "I") == port or direction == "B"]
    loads = [node for node, direction, port in net.pins if (direction == "O") == port and node not in drivers[:1]]
    if not drivers or not loads or not net.resistors:
        return None
    graph = {}
    for first, second, ohm in net.resistors:
        graph.setdefault(first, []).append((second, ohm))
        graph.setdefault(second, []).append((first, ohm))
    distance = {drivers[0]: 0.0}
    queue = [(0.0, drivers[0])]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, ohm in graph.get(node, []):
            if reached + ohm < distance.get(other, float("inf")):
                distance[other] = reached + ohm
                heapq.heappush(queue, (reached + ohm, other))
    open_loads = [load for load in loads if load not in distance]
    if open_loads:
        raise SpefError("net %s: no resistor path from %s to %s" % (net.name, drivers[0], open_loads[0]))
    return max(distance[load] for load in loads)


def ratio(first, second):
    if first is None or second is None or second == 0:
        return "-"
    return "%.2f" % (first / second)


def value(figure, digits):
    return "-" if figure is None else "%.*f" % (digits, figure)


def main():
    parser = argparse.ArgumentParser(
        description="Capacitance and resistance of the largest nets of FIRST, against SECOND.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("count", type=int, help="nets of largest total capacitance in FIRST")
    parser.add_argument("--net", action="append", default=[], help="another net to show (repeatable)")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    arguments = parser.parse_args()

    try:
        first = read_spef(arguments.first)
        second = read_spef(arguments.second)
        ranked = sorted(first.values(), key=lambda net: -net.total)[:arguments.count]
        chosen = [net.name for net in ranked]
        for name in arguments.net:
            plain = name.replace("\\", "")
            if plain not in first:
                raise SpefError("net %s is not in %s" % (plain, arguments.first))
            if plain not in chosen:
                chosen.append(plain)
        missing = [name for name in chosen if name not in second]
        if missing:
            raise SpefError("not in %s: %s" % (arguments.second, " ".join(missing[:10])))
        rows = []
        for name in chosen:
            one, two = first[name], second[name]
            sum_one = sum(ohm for _, _, ohm in one.resistors)
            sum_two = sum(ohm for _, _, ohm in two.resistors)
            path_one, path_two = farthest_load(one), farthest_load(two)
            rows.append([name, "%.1f" % one.total, "%.1f" % two.total, ratio(one.total, two.total),
                         "%.0f" % sum_one, "%.0f" % sum_two, ratio(sum_one, sum_two),
                         value(path_one, 0), value(path_two, 0), ratio(path_one, path_two)])
    except (SpefError, OSError) as error:
        sys.exit("spef_compare.py: %s" % error)

    header = ["net", "C1 fF", "C2 fF", "C1/C2", "R1 sum", "R2 sum", "R1/R2",
              "R1 path", "R2 path", "R1/R2"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    print("1: %s\n2: %s" % (arguments.first, arguments.second))
    print("R sum is the RES section's total and R path the driver to the farthest load, both in ohm.")
    rule = "  ".join("=" * width for width in widths)
    if arguments.rst:
        print("\n" + rule)
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))
        if arguments.rst and row is header:
            print(rule)
    if arguments.rst:
        print(rule)


main()
