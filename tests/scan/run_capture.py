#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import netlist  # noqa: E402
import trace_chains  # noqa: E402
from run_scan import write_cells  # noqa: E402

CLOCKS = ("clk", "reg_clk")
OBSERVED = re.compile(r"^observe (\d+) ([01xzXZ]+)$")
# the last shift cycles are replayed for the registers outside the chains (synchronizers), which start unknown
SETTLE_CYCLES = 16


class Unsupported(Exception):
    pass


class Evaluator:
    """Values of nets just before a rising edge, with every clock low: flops give their state, latches that
    are open while their clock is low pass their input, and macros give their held outputs."""

    def __init__(self, design, state, inputs, held):
        self.design = design
        self.state = state
        self.inputs = inputs
        self.held = held
        self.memo = {"0": 0, "1": 1}

    def _sources(self, net):
        """Nets that the value of net needs, and a function of their values."""
        where = self.design.driver.get(net)
        if where is None:
            return [], lambda values: None
        if where[0] == "port":
            value = self.inputs.get(where[1])
            return [], lambda values: value
        if where[0] == "assign":
            return [where[1]], lambda values: values[0]
        name, pin, bit = where
        _, cell, pins = self.design.instances[name]
        if cell.kind == "logic":
            function = cell.functions[pin]
            nets = [pins[input_pin][0] for input_pin in function.inputs]
            return nets, lambda values: function.value(dict(zip(function.inputs, values)))
        if cell.kind == "ff":
            state = self.state.get(name)
            inverse = None if state is None else 1 - state
            value = cell.functions[pin].value({cell.state[0]: state, cell.state[1]: inverse})
            return [], lambda values: value
        if cell.kind == "latch":
            enable = cell.sequential["enable"]
            if enable.inputs != ["CLK"] or enable.value({"CLK": 0}) != 1:
                raise Unsupported(f"{name}: {cell.name} is not open while its clock is low")
            data = cell.sequential["data_in"]
            nets = [pins[input_pin][0] for input_pin in data.inputs]
            function = cell.functions[pin]

            def through(values):
                state = data.value(dict(zip(data.inputs, values)))
                inverse = None if state is None else 1 - state
                return function.value({cell.state[0]: state, cell.state[1]: inverse})
            return nets, through
        if cell.kind == "gate":
            return [], lambda values: 0
        if cell.kind == "macro":
            value = self.held(cell.name, pin, bit)
            return [], lambda values: value
        raise Unsupported(f"{name}: {cell.name} ({cell.kind}) is not evaluated")

    def net(self, start):
        if start in self.memo:
            return self.memo[start]
        stack = [start]
        pending = {}
        while stack:
            net = stack[-1]
            if net in self.memo:
                stack.pop()
                continue
            if net not in pending:
                pending[net] = self._sources(net)
            nets, function = pending[net]
            missing = [source for source in nets if source not in self.memo]
            if missing:
                for source in missing:
                    if source in pending and source not in self.memo:
                        raise Unsupported(f"combinational loop through {source}")
                stack.extend(missing)
                continue
            self.memo[net] = function([self.memo[source] for source in nets])
            stack.pop()
        return self.memo[start]


def clock_path(design, net, cache):
    """Root port of a clock net and the clock gates on the way, through buffers only."""
    if net in cache:
        return cache[net]
    gates = []
    start = net
    while True:
        where = design.driver.get(net)
        if where is None:
            raise Unsupported(f"clock net {start} has no driver")
        if where[0] == "port":
            if where[1] not in CLOCKS:
                raise Unsupported(f"clock net {start} comes from port {where[1]}")
            cache[start] = (where[1], gates)
            return cache[start]
        if where[0] == "assign":
            net = where[1]
            continue
        name, _, _ = where
        _, cell, pins = design.instances[name]
        if cell.kind == "gate":
            gates.append(name)
            net = pins[cell.gate_pins["clock"]][0]
            continue
        inverted = trace_chains.repeater(cell)
        if inverted != 0:
            raise Unsupported(f"clock net {start} passes {name} ({cell.name})")
        net = pins[cell.inputs[0]][0]


def step(design, names, state, inputs, held, clock_cache, closed=None):
    """State of the given flops after one rising edge of every clock."""
    values = Evaluator(design, state, inputs, held)
    result = {}
    for name in names:
        _, cell, pins = design.instances[name]
        _, gates = clock_path(design, pins["CLK"][0], clock_cache)
        # a gate latches enable or test enable while the clock is low
        enabled = 1
        for gate in gates:
            _, gate_cell, gate_pins = design.instances[gate]
            opened = 0
            for role in ("enable", "test"):
                value = values.net(gate_pins[gate_cell.gate_pins[role]][0])
                if value == 1:
                    opened = 1
                elif value is None and opened == 0:
                    opened = None
            if opened == 0:
                enabled = 0
                if closed is not None:
                    closed.add(name)
            elif opened is None and enabled == 1:
                enabled = None
        function = cell.sequential["next_state"]
        following = function.value({pin: values.net(pins[pin][0]) for pin in function.inputs})
        old = state.get(name)
        if enabled == 1:
            new = following
        elif enabled == 0:
            new = old
        else:
            new = following if following == old else None
        asynchronous = {}
        for role in ("clear", "preset"):
            if role in cell.sequential:
                condition = cell.sequential[role]
                asynchronous[role] = condition.value({pin: values.net(pins[pin][0]) for pin in condition.inputs})
        if None in asynchronous.values():
            new = None
        elif asynchronous.get("clear") and asynchronous.get("preset"):
            new = {"L": 0, "H": 1}.get(cell.sequential.get("clear_preset_var1"))
        elif asynchronous.get("clear"):
            new = 0
        elif asynchronous.get("preset"):
            new = 1
        result[name] = new
    return result


def chain_model(design, width):
    """For every chain, its flops in shift order with the inversion from scan_in to each state, and the
    inversion from scan_in to scan_out."""
    chains = {}
    for port in range(width):
        elements, start, head, problem = trace_chains.trace(design, port)
        if problem or start[1] != f"scan_in[{port}]":
            raise Unsupported(f"chain {port} does not trace: {problem or start[1]}")
        parity = head
        positions = []
        for name, kind, _, into, out, after in elements:
            state_parity = parity + into
            if kind != "lockup":
                positions.append((name, state_parity % 2))
            parity = state_parity + out + after
        chains[port] = (positions, parity % 2)
    return chains


def write_harness(design, work, held_bits, fixed, width):
    """The DUT wrapper with every functional input held, and macros whose outputs are held."""
    top = design.top
    lines = ["module capture_dut (input clk, input reg_clk, input scan_en, "
             f"input [{width - 1}:0] scan_in, output [{width - 1}:0] scan_out);",
             f"  {top.name} dut ("]
    connections = []
    for port in top.port_order:
        direction = top.ports[port]
        if port in CLOCKS or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            bits = top.bits(port)
            value = "".join(str(fixed[bit]) for bit in bits)
            connections.append(f"    .{port}({len(bits)}'b{value})")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    for cell_name, pins in sorted(held_bits.items()):
        cell = design.cells[cell_name]
        ports = []
        body = []
        for pin, direction in cell.directions.items():
            size = pins.get(pin, {}).get("width", 1)
            ports.append(f"{direction} [{size - 1}:0] {pin}")
            if direction == "output":
                value = "".join(str(bit) for bit in reversed(pins[pin]["bits"]))
                body.append(f"  assign {pin} = {size}'b{value};")
        lines.append(f"module {cell_name} ({', '.join(ports)});")
        lines += body
        lines += ["endmodule", ""]
    path = os.path.join(work, "capture_dut.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description="scan capture test: load, one capture cycle, unload")
    parser.add_argument("--netlist", required=True, help="netlist to simulate")
    parser.add_argument("--lane-netlist", help="lane netlist below the top")
    parser.add_argument("--reference", help="netlist whose logic gives the expected values, the simulated one by "
                                            "default")
    parser.add_argument("--reference-lane", help="lane netlist of the reference")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input held at a value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and plusargs")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    generator = random.Random(args.seed)

    start = time.monotonic()
    try:
        design = trace_chains.load_design(args.reference or args.netlist,
                                          args.reference_lane or args.lane_netlist if args.reference
                                          else args.lane_netlist, args.kit)
        width = len(design.top.bits("scan_out"))
        chains = chain_model(design, width)
    except (netlist.NetlistError, Unsupported, KeyError) as error:
        print(f"capture: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    longest = max(len(positions) for positions, _ in chains.values())
    print(f"model: {len(design.instances)} cells and macros, {width} chains, the longest {longest} flops")

    # held inputs, macro outputs and the pattern
    holds = dict(item.split("=") for item in args.hold)
    fixed = {}
    for port, direction in design.top.ports.items():
        if direction != "input" or port in CLOCKS or port in ("scan_en", "scan_in"):
            continue
        for bit in design.top.bits(port):
            fixed[bit] = int(holds[port]) if port in holds else generator.getrandbits(1)
    held_bits = {}
    for name, cell, pins in design.instances.values():
        if cell.kind != "macro":
            continue
        record = held_bits.setdefault(cell.name, {})
        for pin, nets in pins.items():
            entry = record.setdefault(pin, {"width": len(nets)})
            entry["width"] = max(entry["width"], len(nets))
    for cell_name, record in held_bits.items():
        for pin, entry in record.items():
            if design.cells[cell_name].directions[pin] == "output":
                entry["bits"] = [generator.getrandbits(1) for _ in range(entry["width"])]

    def held(cell_name, pin, bit):
        return held_bits[cell_name][pin]["bits"][bit]

    load = longest
    unload = longest + 4
    cycles = load + 1 + unload
    drive = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    scan_enable = [1] * load + [0] + [1] * unload

    def chain_state(edges):
        state = {}
        for port, (positions, _) in chains.items():
            for index, (name, parity) in enumerate(positions, start=1):
                state[name] = drive[edges - index][port] ^ parity if edges - index >= 0 else None
        return state

    def inputs(cycle):
        values = dict(fixed)
        values["scan_en"] = scan_enable[cycle]
        for port in range(width):
            values[f"scan_in[{port}]"] = drive[cycle][port]
        for clock in CLOCKS:
            values[clock] = 0
        return values

    # the registers outside the chains, replayed over the last shift cycles
    chained = {name for positions, _ in chains.values() for name, _ in positions}
    loose = sorted(name for name, (_, cell, _) in design.instances.items()
                   if cell.kind == "ff" and name not in chained and not trace_chains.spare(name))
    clock_cache = {}
    try:
        loose_state = {}
        for edges in range(max(0, load - SETTLE_CYCLES), load):
            state = {**chain_state(edges), **loose_state}
            loose_state = step(design, loose, state, inputs(edges), held, clock_cache)
        before = {**chain_state(load), **loose_state}
        closed = set()
        captured = step(design, sorted(chained) + loose, before, inputs(load), held, clock_cache, closed)
    except (Unsupported, KeyError) as error:
        print(f"capture: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1
    unknown_loose = sorted(name for name in loose if loose_state.get(name) is None)
    print(f"model: {len(loose)} flops outside the chains, {len(unknown_loose)} of them unknown before capture")

    # how far capture departs from a shift cycle
    shifted = chain_state(load + 1)
    differ = sum(1 for name in chained if captured[name] is not None and captured[name] != shifted[name])
    ones = sum(1 for name in chained if captured[name] == 1)
    print(f"model: of {len(chained)} chain flops, {differ} capture another value than a shift would give, "
          f"{len(closed & chained)} stand behind a closed clock gate, {ones} capture a 1 in their state")
    stages = [name for name in chained if trace_chains.storage(design.instances[name][1])[0] == "pipeline"]
    if stages:
        as_shift = sum(1 for name in stages if captured[name] == shifted[name])
        print(f"model: {as_shift} of {len(stages)} pipeline registers capture the bit in front of them, as in a shift")

    # expected scan_out from the capture cycle on
    expected = {}
    for port, (positions, total) in chains.items():
        length = len(positions)
        column = [drive[load - length][port] ^ total]
        names = [None]
        for shift in range(unload):
            if shift < length:
                name, parity = positions[length - 1 - shift]
                value = captured[name]
                column.append(None if value is None else value ^ parity ^ total)
                names.append(name)
            else:
                column.append(drive[load + 1 + shift - length][port] ^ total)
                names.append(None)
        expected[port] = (column, names)
    model_seconds = time.monotonic() - start

    stimulus = os.path.join(args.work, "stimulus.hex")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            value = scan_enable[cycle] << width
            for port in range(width):
                value |= drive[cycle][port] << port
            handle.write(f"{value:x}\n")
    wrapper = write_harness(design, args.work, held_bits, fixed, width)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+define+CAPTURE_WIDTH={width}\n")
        for path in write_cells(args.cells, os.path.join(args.work, "cells")):
            handle.write(f"-v {os.path.abspath(path)}\n")
        sources = [args.netlist] + ([args.lane_netlist] if args.lane_netlist else [])
        for path in sources + [wrapper, os.path.join(HERE, "capture_tb.sv")]:
            handle.write(f"{os.path.abspath(path)}\n")
    command = shlex.split(args.simulator) + ["-f", file_list, f"+capture_stimulus={os.path.abspath(stimulus)}",
                                              f"+capture_cycles={cycles}", f"+capture_observe={load}"]
    log_path = os.path.join(args.work, "capture.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        print(f"capture: FAIL, the simulator did not start: {error}")
        print("0 passed, 1 failed")
        return 1
    simulation_seconds = time.monotonic() - start

    observed = {}
    finished = False
    with open(log_path) as log:
        for line in log:
            match = OBSERVED.match(line.strip())
            if match:
                observed[int(match.group(1))] = match.group(2)[::-1]
            elif line.startswith("capture: ") and "cycles run" in line:
                finished = True

    passed = failed = 0
    unchecked = []
    for port in range(width):
        column, names = expected[port]
        wrong = []
        for offset, want in enumerate(column):
            line = observed.get(load + offset)
            seen = line[port] if line is not None and len(line) == width else "?"
            if want is None:
                unchecked.append(names[offset])
                continue
            if seen != str(want):
                wrong.append((offset, seen, want, names[offset]))
        flops = len(chains[port][0])
        if wrong:
            failed += 1
            offset, seen, want, name = wrong[0]
            where = f"{name} captured {seen}, expected {want}" if name else f"{seen}, expected {want}"
            print(f"chain {port}: FAIL, {len(wrong)} of {len(column)} bits wrong, the first at unload cycle "
                  f"{offset} ({where})")
        else:
            passed += 1
            print(f"chain {port}: pass, {flops} flops, {len(column)} bits")
    print(f"model: {model_seconds:.0f} s; simulation: {simulation_seconds:.0f} s, exit {result.returncode}, "
          f"log {log_path}")
    problems = []
    if unchecked:
        problems.append(f"{len(unchecked)} flops have an unknown expected value, such as {unchecked[0]}")
    if not finished or len(observed) != 1 + unload:
        problems.append(f"the simulation reported {len(observed)} of {1 + unload} cycles")
    if result.returncode != 0:
        problems.append(f"the simulator ended with exit {result.returncode}")
    for problem in problems:
        print(f"capture: FAIL, {problem}")
    failed += len(problems)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
