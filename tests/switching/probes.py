#!/usr/bin/env python3

import re
import sys

MUXES = ["u_mux_a0", "u_mux_a1", "u_mux_a2", "u_mux_a3", "u_mux_t"]
ANTENNAS = 4
STATE_MACROS = 4
S4_MACROS = 12

MODULE = re.compile(r"^\s*module\s+(\w+)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def read_netlists(files):
    modules = {}
    current = None
    for name in files:
        with open(name) as text:
            for line in text:
                found = MODULE.match(line)
                if found:
                    current = modules.setdefault(found.group(1), {})
                    continue
                found = INSTANCE.match(line)
                if found and current is not None and found.group(1) not in KEYWORDS:
                    current[found.group(2).lstrip("\\")] = found.group(1)
    return modules


# A flattened netlist keeps a hierarchy's instance names as one escaped name
# with dots, and a kept hierarchy as nested modules, so each step tries the
# longest run of path segments that names an instance.
def resolve(modules, module, segments):
    instances = modules.get(module, {})
    for count in range(len(segments), 0, -1):
        name = ".".join(segments[:count])
        if name not in instances:
            continue
        cell = instances[name]
        step = "\\" + name + " " if "." in name or "[" in name else name
        if count == len(segments):
            return [step], cell
        rest = resolve(modules, cell, segments[count:])
        if rest is not None:
            return [step] + rest[0], rest[1]
    return None


def netlist_path(modules, top, path, cell_prefix):
    found = resolve(modules, top, path.split("."))
    if found is None:
        near = sorted(name for name in modules.get(top, {}) if path.split(".")[-2] in name)[:8]
        sys.exit(f"probes: no instance {path} in {top}; near it: {', '.join(near) or 'none'}")
    steps, cell = found
    if not cell.startswith(cell_prefix):
        sys.exit(f"probes: {path} is a {cell}, expected a {cell_prefix} cell")
    return ".".join(steps)


def main():
    if len(sys.argv) < 3 or sys.argv[2] not in ("rtl", "netlist"):
        sys.exit("usage: probes.py OUT.svh rtl | netlist TOP.v PARTITION.v")
    out_name = sys.argv[1]
    if sys.argv[2] == "rtl":
        path = lambda name, prefix: name
    else:
        modules = read_netlists(sys.argv[3:])
        if "trk_bank" not in modules or "trk_ant" not in modules:
            sys.exit("probes: the netlists must hold modules trk_bank and trk_ant")
        path = lambda name, prefix: netlist_path(modules, "trk_bank", name, prefix)

    lines = []

    # MUX CELLS
    for index, mux in enumerate(MUXES):
        scan_mux = path(f"u_hub.{mux}.u_scan_mux", "sg13g2_mux2")
        or_cell = path(f"u_hub.{mux}.u_or", "sg13g2_nor2")
        lines.append(f"assign mux_out[{index}] = dut.{scan_mux}.X;")
        lines.append(f"assign mux_from_s[{index}] = dut.{or_cell}.B;")

    # STATE MACROS
    lines.append("")
    lines.append("function automatic logic [31:0] state_word(int antenna, int macro, int address);")
    lines.append("  case (antenna * 4 + macro)")
    for antenna in range(ANTENNAS):
        for macro in range(STATE_MACROS):
            name = path(f"u_ant{antenna}.u_store.u_ram{macro}.u_macro", "RM_IHPSG13_2P_256x32")
            lines.append(f"    {antenna * 4 + macro}: return dut.{name}.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")

    lines.append("")
    lines.append("function automatic logic [31:0] s4_word(int macro, int address);")
    lines.append("  case (macro)")
    for macro in range(S4_MACROS):
        name = path(f"u_s4.u_ram{macro}.u_macro", "RM_IHPSG13_1P_256x32")
        lines.append(f"    {macro}: return dut.{name}.i_SRAM_1P_behavioral_bm_bist.memory[address];")
    lines.append("    default: return 'x;")
    lines.append("  endcase")
    lines.append("endfunction")

    with open(out_name, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
