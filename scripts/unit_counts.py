#!/usr/bin/env python3
"""Cells of a flat synthesized netlist by unit.

Registers keep their RTL names, so each belongs to the unit at the head of its name. A logic cell belongs to the
unit of the registers that its output reaches first, through logic alone; a cell that reaches only ports or macros
counts under "ports". Macros (LEF class BLOCK) are listed apart. Exits 2 on a line it cannot read or a cell that no LEF describes.
"""
import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")

# heads of register names, in the order they are tried
UNITS = [
    ("gather", r"g_gather\[\d+\]\."),
    ("merge", r"(u_merge_head|g_merge\[\d+\]|u_merge_background)\."),
    ("spine", r"u_spine_column\d\."),
    ("plan registers", r"(g_plan_column|g_plan_lane|g_plan_credit|column_plan|lane_plan|plan_credit)"),
    ("lane ports", r"(g_lane_port|plan_return|row_done|window_error|pair_|lane_rows_done)"),
    ("scan pipeline", r"scan_(in|out)_stage"),
    ("volume total", r"(width_half|height|depth_quarter|area_|product_|volume_total)"),
    ("clock gates", r"u_gate_\w+\."),
    ("gate control", r"(background_hold|merge_hold|merge_enable|volume_start_late)"),
]


def unit_of(name):
    name = name.lstrip("\\")
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    head = re.match(r"u_([a-z_]+?)(\d*)\.", name)
    if head:
        return head.group(1).replace("_", " ")
    if "." not in name.split("$")[0]:
        return "level's own"
    return None


def read_directions(lefs):
    outputs = {}
    blocks = set()
    for path in lefs:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pin = None
                outputs.setdefault(macro, set())
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs, blocks


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"unit_counts: {error}", file=sys.stderr)
        sys.exit(2)
    body = text[text.index(");", text.index("module")) + 2:]
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        cells.append((master, name, connections))
    statements = [s for s in body.split(";") if s.strip() and s.strip() != "endmodule"]
    known = sum(1 for s in statements if re.match(r"\s*(wire|input|output|assign)\b", s))
    if known + len(cells) != len(statements):
        print(f"unit_counts: {len(statements) - known - len(cells)} statements of {path} not read", file=sys.stderr)
        sys.exit(2)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    outputs, blocks = read_directions(arguments.lef)
    cells = read_netlist(arguments.netlist)

    loads = collections.defaultdict(list)
    driven = {}
    for index, (master, name, connections) in enumerate(cells):
        if master not in outputs:
            print(f"unit_counts: no LEF for {master}", file=sys.stderr)
            sys.exit(2)
        for pin, net in connections.items():
            if pin in outputs[master]:
                driven.setdefault(index, []).append(net)
            else:
                loads[net].append(index)

    owner = {}
    registers = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if SEQUENTIAL.match(master):
            unit = unit_of(name)
            if unit is None:
                print(f"unit_counts: register {name} belongs to no unit", file=sys.stderr)
                sys.exit(2)
            owner[index] = unit
            registers[unit] += 1

    # logic cells take the unit of the nearest registers downstream, by majority
    logic = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if index in owner or master in blocks:
            continue
        seen = {index}
        frontier = [index]
        found = collections.Counter()
        while frontier and not found:
            following = []
            for cell in frontier:
                for net in driven.get(cell, []):
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        if load in owner:
                            found[owner[load]] += 1
                        elif not cells[load][0] in blocks:
                            following.append(load)
            frontier = following
        unit = max(sorted(found), key=lambda u: found[u]) if found else "ports"
        logic[unit] += 1

    macros = collections.Counter(master for master, name, _ in cells if master in blocks)
    units = sorted(set(registers) | set(logic), key=lambda u: -(registers[u] + logic[u]))
    print(f"{'unit':<20}{'registers':>10}{'logic':>10}{'cells':>10}")
    for unit in units:
        print(f"{unit:<20}{registers[unit]:>10}{logic[unit]:>10}{registers[unit] + logic[unit]:>10}")
    total_registers = sum(registers.values())
    total_logic = sum(logic.values())
    print(f"{'total':<20}{total_registers:>10}{total_logic:>10}{total_registers + total_logic:>10}")
    if macros:
        print("macros: " + ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))


if __name__ == "__main__":
    main()
