#!/usr/bin/env python3

import re
import sys

MUXES = ["a0", "a1", "a2", "a3", "t"]
PORTS = {"clkh", "clks", "sclk", "scan_mode", "rst_n", "hresetn"}
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}
FOLLOWED = re.compile(r"sg13g2_(buf|inv|dlygate|tie)")
CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def read_cells(netlist):
    cells = {}
    for found in CELL.finditer(netlist):
        cell, name, body = found.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (cell, pins, found.group(0))
    return cells


# The cut holds the five mux cells and everything in their fan-in inside the
# hub, with the buffers and trees in front of it, up to the ports. A net
# driven from elsewhere (the sequencer's select register) becomes an input.
def cut(cells):
    driver = {}
    for name, (cell, pins, text) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    for mux in MUXES:
        if f"u_hub.u_mux_{mux}.u_scan_mux" not in cells:
            sys.exit(f"hub_cut: no cell u_hub.u_mux_{mux}.u_scan_mux in the top's netlist")
    keep = set()
    inputs = set()
    todo = [f"u_hub.u_mux_{mux}.u_scan_mux" for mux in MUXES]
    while todo:
        name = todo.pop()
        if name in keep:
            continue
        keep.add(name)
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS or net == "" or re.match(r"^\d+'b", net):
                continue
            source = driver.get(net)
            if source is not None and (source.startswith("u_hub.") or FOLLOWED.match(cells[source][0])):
                todo.append(source)
            else:
                inputs.add(net)
    return keep, inputs


# The one input from outside the hub is the sequencer's select, which the
# bench drives as select_s whatever the netlist calls it.
def write_netlist(cells, keep, inputs, name):
    nets = set()
    for cell in keep:
        nets |= {net for net in cells[cell][1].values() if net and not re.match(r"^\d+'b", net)}
    missing = PORTS - inputs
    foreign = sorted(inputs - PORTS)
    if missing or len(foreign) != 1:
        sys.exit(f"hub_cut: the hub's inputs are {' '.join(sorted(inputs))}, expected {' '.join(sorted(PORTS))} and a select")
    with open(name, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        out.write("module trk_bank (" + ", ".join(sorted(PORTS)) + ", select_s);\n")
        for net in sorted(PORTS) + ["select_s"]:
            out.write(f" input {net};\n")
        for net in sorted(nets - PORTS):
            out.write(f" wire {net} ;\n")
        out.write(f" assign {foreign[0]} = select_s;\n")
        for cell in sorted(keep):
            out.write(cells[cell][2] + "\n")
        out.write("endmodule\n")


# Only the cut's cells and wires stay in the SDF. Timing checks go, because a
# synchronizer's first flop meets its setup window by design and the kit's
# models would turn that into an unknown that no silicon shows.
def write_sdf(sdf, keep, name):
    head, *blocks = sdf.rstrip().removesuffix(")").split("\n (CELL\n")
    kept = []
    for block in blocks:
        block = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)", "", block, flags=re.S)
        instance = re.search(r"\(INSTANCE ?(\S*)\)", block).group(1).replace("\\", "")
        if instance in keep:
            kept.append(block)
        elif instance == "":
            wires = [line for line in block.splitlines() if line.strip().startswith("(INTERCONNECT")
                     and re.sub(r"\.\w+$", "", line.split()[2].replace("\\", "")) in keep]
            kept.append('  (CELLTYPE "trk_bank")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n' + "\n".join(wires)
                        + "\n   )\n  )\n )")
    with open(name, "w") as out:
        out.write(head + "".join("\n (CELL\n" + block.rstrip() for block in kept) + "\n)\n")


def write_models(kit, types, name):
    text = open(kit).read()
    with open(name, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for cell in sorted(types):
            found = re.search(rf"^module {cell} .*?^endmodule", text, re.M | re.S)
            if found is None:
                sys.exit(f"hub_cut: no model of {cell} in {kit}")
            out.write(found.group(0) + "\n\n")


# Before layout there is no SDF, and static timing of the cut needs no
# models, so "-" leaves out the SDF files and the models.
def main():
    if len(sys.argv) != 7:
        sys.exit("usage: hub_cut.py TOP.v TOP.sdf|- KIT_CELLS.v|- CUT.v CUT.sdf|- CELLS.v|-")
    top, sdf, kit, cut_name, sdf_name, models_name = sys.argv[1:]
    cells = read_cells(open(top).read())
    keep, inputs = cut(cells)
    write_netlist(cells, keep, inputs, cut_name)
    if sdf != "-":
        write_sdf(open(sdf).read(), keep, sdf_name)
    if kit != "-":
        write_models(kit, {cells[cell][0] for cell in keep}, models_name)
    print(f"hub cut: {len(keep)} cells, inputs {' '.join(sorted(inputs))}")


if __name__ == "__main__":
    main()
