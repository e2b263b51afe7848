#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

EXPECTED_STAGE = {"scan": 1, "pipeline": 0, "lockup": 0}
SPARE = re.compile(r"spare_\d+_\w+$")


class Unreadable(Exception):
    pass


def spare(name):
    """Spare cells have every input tied and stand outside the chains."""
    return bool(SPARE.match(name.rsplit("/", 1)[-1]))


def storage(cell):
    """Kind, shift data pin, and the inversions from that pin to the state and from the state to the output."""
    if cell.kind == "latch":
        data = cell.sequential["data_in"]
        if len(data.inputs) != 1:
            return None
        output = cell.outputs[0]
        through = cell.functions[output]
        return "lockup", data.inputs[0], data.value({data.inputs[0]: 0}), through.value({cell.state[0]: 0, cell.state[1]: 1})
    if cell.kind != "ff" or len(cell.outputs) != 1:
        return None
    next_state = cell.sequential["next_state"]
    fixed = {"SE": 1} if "SE" in next_state.inputs else {}
    free = [pin for pin in next_state.inputs if pin not in fixed and depends(next_state, pin, fixed)]
    if len(free) != 1:
        return None
    state_inverted = next_state.value({**fixed, free[0]: 0})
    output = cell.outputs[0]
    through = cell.functions[output]
    output_inverted = through.value({cell.state[0]: 0, cell.state[1]: 1})
    kind = "scan" if fixed else "pipeline"
    return kind, free[0], state_inverted, output_inverted


def depends(function, pin, fixed):
    others = [name for name in function.inputs if name != pin and name not in fixed]
    for pattern in range(1 << len(others)):
        values = {**fixed, **{name: (pattern >> bit) & 1 for bit, name in enumerate(others)}}
        if function.value({**values, pin: 0}) != function.value({**values, pin: 1}):
            return True
    return False


def repeater(cell):
    """Inversion of a buffer or inverter, None for any other cell."""
    if cell.kind != "logic" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if function is None or function.inputs != cell.inputs:
        return None
    return function.value({cell.inputs[0]: 0})


def back(design, net):
    """Walk from a net towards its source through buffers and inverters."""
    inversions = 0
    hops = 0
    while True:
        if net in ("0", "1"):
            return ("constant", net), inversions
        where = design.driver.get(net)
        if where is None:
            return ("undriven", net), inversions
        if where[0] == "port":
            return ("port", where[1]), inversions
        if where[0] == "assign":
            net = where[1]
            continue
        name, pin, _ = where
        _, cell, pins = design.instances[name]
        inverted = repeater(cell)
        if inverted is None:
            return ("cell", name, pin), inversions
        inversions += inverted
        net = pins[cell.inputs[0]][0]
        hops += 1
        if hops > 10000:
            return ("loop", net), inversions


def trace(design, port_bit):
    """Elements from scan_in to scan_out of one chain: name, kind, cell, inversion into the state, out of the
    state, and along the wire to the next element."""
    elements = []
    seen = set()
    found, inversions = back(design, f"scan_out[{port_bit}]")
    after = inversions
    while found[0] == "cell":
        name = found[1]
        _, cell, pins = design.instances[name]
        role = storage(cell)
        if role is None or found[2] != cell.outputs[0]:
            return elements[::-1], found, None, f"{name} ({cell.name}) drives the chain through pin {found[2]}"
        if name in seen:
            return elements[::-1], found, None, f"the chain loops at {name}"
        seen.add(name)
        kind, data_pin, into, out = role
        elements.append((name, kind, cell.name, into, out, after))
        found, after = back(design, pins[data_pin][0])
    if found[0] != "port" or not found[1].startswith("scan_in["):
        return elements[::-1], found, after, f"the chain starts at {found[0]} {found[1]}"
    return elements[::-1], found, after, None


def enable_problems(design):
    """Every SE pin must reach scan_en through buffers and inverters without an inversion."""
    problems = collections.Counter()
    example = {}
    for name, cell, pins in design.instances.values():
        if "SE" not in pins or spare(name):
            continue
        found, inversions = back(design, pins["SE"][0])
        if found != ("port", "scan_en") or inversions % 2:
            reason = "inverted scan_en" if found == ("port", "scan_en") else f"{found[0]} {found[1]}"
            problems[reason] += 1
            example.setdefault(reason, name)
    return [f"{count} SE pins on {reason}, such as {example[reason]}" for reason, count in problems.items()]


def read_list(path):
    chains = collections.defaultdict(list)
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames is None or not {"port", "cycle", "element", "kind"} <= set(reader.fieldnames):
                raise Unreadable(f"{path}: not a chain list (port, cycle, element, kind)")
            for row in reader:
                try:
                    chains[int(row["port"])].append((int(row["cycle"]), row["element"], row["kind"]))
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}: unreadable line {row}")
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    return chains


def load_design(top_netlist, lane_netlist, kit):
    cells = netlist.read_liberty(netlist.kit_liberty(kit))
    modules = netlist.read_netlist(top_netlist)
    if lane_netlist:
        lane = netlist.read_netlist(lane_netlist)
        twice = set(lane) & set(modules)
        if twice:
            raise netlist.NetlistError(f"{', '.join(sorted(twice))} defined in both netlists")
        modules.update(lane)
    top = [name for name in modules if not any(
        instance.cell == name for module in modules.values() for instance in module.instances)]
    if len(top) != 1:
        raise netlist.NetlistError(f"expected one top module, found {', '.join(top) or 'none'}")
    return netlist.Design(modules, top[0], cells)


def compare(port, listed, elements, start, problem):
    """Problems of one chain against its list entry."""
    problems = []
    if problem:
        problems.append(f"break: {problem}, {len(elements)} elements traced before it")
    elif start[1] != f"scan_in[{port}]":
        problems.append(f"swap: scan_out[{port}] is reached from {start[1]}")
    names = [element[0] for element in elements]
    expected = [element for _, element, _ in listed]
    if not problem and len(names) != len(expected):
        problems.append(f"length: {len(names)} elements, the list has {len(expected)}")
    for index, (name, want) in enumerate(zip(names, expected)):
        if name != want:
            problems.append(f"order: element {index + 1} is {name}, the list has {want}")
            break
    kinds = {element: kind for _, element, kind in listed}
    for name, kind, cell, *_ in elements:
        if name in kinds and kinds[name] != kind:
            problems.append(f"kind: {name} is a {kind} element ({cell}), the list has {kinds[name]}")
            break
    cycles = [cycle for cycle, _, kind in listed if kind != "lockup"]
    if cycles != list(range(1, len(cycles) + 1)):
        problems.append("the list's shift cycles do not run from 1 without a gap")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Trace every scan chain of the final netlists from scan_out back to scan_in through buffers "
                    "and inverters, and compare it with the chain list. Exit 1 on a mismatch, 2 on an "
                    "unreadable input.")
    parser.add_argument("--chains", required=True, help="chain list of the top's ports")
    parser.add_argument("--netlist", required=True, help="top netlist")
    parser.add_argument("--lane-netlist", help="netlist of the lane module instantiated by the top")
    parser.add_argument("--kit", required=True, help="kit folder with lib/")
    arguments = parser.parse_args()

    try:
        listed = read_list(arguments.chains)
        design = load_design(arguments.netlist, arguments.lane_netlist, arguments.kit)
    except (Unreadable, netlist.NetlistError) as error:
        print(f"trace: FAIL, {error}")
        return 2

    width = len(design.top.bits("scan_out")) if "scan_out" in design.top.ports else 0
    if sorted(listed) != list(range(width)):
        print(f"trace: FAIL, the list has ports {min(listed)} to {max(listed)} ({len(listed)}), "
              f"the netlist has scan_out of {width} bits")
        return 1

    passed = failed = 0
    traced = collections.Counter()
    for port in range(width):
        elements, start, head, problem = trace(design, port)
        problems = compare(port, listed[port], elements, start, problem)
        for element in elements:
            traced[element[0]] += 1
        if head is not None and head % 2:
            problems.append(f"inversion: scan_in[{port}] reaches the first element inverted")
        for name, kind, cell, into, out, after in elements:
            inverted = into + out + after
            if inverted % 2 != EXPECTED_STAGE[kind]:
                problems.append(f"inversion: the {kind} stage {name} ({cell}) "
                                f"{'inverts' if inverted % 2 else 'does not invert'}")
                break
        scan = sum(1 for element in elements if element[1] == "scan")
        total = ((head or 0) + sum(sum(element[3:]) for element in elements)) % 2
        if not problem and total != scan % 2:
            problems.append(f"inversion: the chain {'inverts' if total else 'does not invert'} "
                            f"with {scan} scan flops")
        cycles = sum(1 for element in elements if element[1] != "lockup")
        if problems:
            failed += 1
            print(f"chain {port}: FAIL, {'; '.join(problems)}")
        else:
            passed += 1
            print(f"chain {port}: pass, {len(elements)} elements, {cycles} shift cycles, "
                  f"{'inverting' if total else 'not inverting'}")

    checks = []
    twice = [name for name, count in traced.items() if count > 1]
    if twice:
        checks.append(f"{len(twice)} elements in more than one chain, such as {twice[0]}")
    loose = sorted(name for name, (_, cell, _) in design.instances.items()
                   if (storage(cell) or ("",))[0] in ("scan", "lockup") and name not in traced and not spare(name))
    if loose:
        checks.append(f"{len(loose)} scan flops or latches in no chain, such as {loose[0]}")
    checks += enable_problems(design)
    for check in checks:
        print(f"trace: FAIL, {check}")
    scan_flops = sum(1 for name, cell, _ in design.instances.values()
                     if (storage(cell) or ("",))[0] == "scan" and not spare(name))
    spares = sum(1 for name in design.instances if spare(name))
    print(f"trace: {scan_flops} scan flops, {len(design.instances)} cells and macros, {spares} of them spares")
    failed += len(checks)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
