#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\(", re.M)
# spare flops have their clock and inputs tied and belong to no chain
SPARE_FLOP = re.compile(r"^spare_\d+_\w+$")
CHAIN_LINE = re.compile(r"^chain (\d+): (pass|FAIL)")
SUMMARY_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
FLAVOURS = ("R", "L", "SL")


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "flop", "clock"]:
            sys.exit(f"{path}: not a chain list")
        for line in handle:
            chain, position, flop, clock = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), flop, clock))
    return chains


def check_list(netlist, chains):
    """Every scan flop of the netlist stands in exactly one chain, at positions 1 to n."""
    problems = []
    with open(netlist) as handle:
        flops = [name.lstrip("\\") for name in SCAN_FLOP.findall(handle.read())]
    flops = [name for name in flops if not SPARE_FLOP.match(name)]
    listed = collections.Counter(flop for chain in chains.values() for _, flop, _ in chain)
    for chain, members in sorted(chains.items()):
        if [position for position, _, _ in members] != list(range(1, len(members) + 1)):
            problems.append(f"chain {chain} has gaps in its positions")
    missing = set(flops) - set(listed)
    unknown = set(listed) - set(flops)
    twice = [flop for flop, count in listed.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if unknown:
        problems.append(f"{len(unknown)} listed flops not in the netlist, such as {sorted(unknown)[0]}")
    if twice:
        problems.append(f"{len(twice)} flops listed twice, such as {twice[0]}")
    return len(flops), problems


def write_lane_stub(netlist, chains, path):
    """The lane's ports as its netlist declares them, and each chain as a shift register of its length."""
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module dsc_lane\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"{netlist}: no module dsc_lane")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[header.end():text.find("\n wire ")], re.M)
    lines = [f"module dsc_lane ({' '.join(header.group(1).split())});"]
    lines += [f"  {declaration.strip()}" for declaration in declarations]
    for chain, members in sorted(chains.items()):
        length = len(members)
        lines.append(f"  reg [{length - 1}:0] chain_{chain};")
        lines.append(f"  always @(posedge clk) if (scan_en) chain_{chain} <= {{chain_{chain}, scan_in[{chain}]}};")
        lines.append(f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{length % 2};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cells(source, target):
    """The platform models exist for RVT only: give each flavour a renamed copy."""
    os.makedirs(target, exist_ok=True)
    names = sorted(name for name in os.listdir(source) if re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name))
    names.append("empty.v")
    paths = []
    for flavour in FLAVOURS:
        path = os.path.join(target, f"cells_{flavour}.v")
        with open(path, "w") as out:
            for name in names:
                with open(os.path.join(source, name)) as handle:
                    out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", handle.read()))
                out.write("\n")
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser(description="scan shift test of a placed netlist")
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist", help="the lane's own netlist, for the top's stub of the lane")
    parser.add_argument("--lane-chains", help="the lane's chain list, for the top")
    parser.add_argument("--real-lanes", action="store_true",
                        help="simulate the lane netlist itself below the top instead of the stub")
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and plusargs")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.level == "top" and not (args.lane_netlist and args.lane_chains):
        sys.exit("the top needs --lane-netlist and --lane-chains")

    os.makedirs(args.work, exist_ok=True)
    failed_checks = 0

    # chain lengths by scan port bit
    chains = read_chains(args.chains)
    scan_flops, problems = check_list(args.netlist, chains)
    lengths = {chain: len(members) for chain, members in chains.items()}
    sources = [args.netlist]
    if args.level == "top":
        lane_chains = read_chains(args.lane_chains)
        lane_flops, lane_problems = check_list(args.lane_netlist, lane_chains)
        problems += [f"lane: {problem}" for problem in lane_problems]
        # the top's plain pipeline register on each side of a lane chain shifts with it
        with open(args.netlist) as handle:
            found = re.findall(r"^\s*DFF\w+\s+\\scan_(in|out)_stage\[(\d+)\]\S*\s", handle.read(), re.M)
        stages = [bit for _, bit in found]
        print(f"list: {len(stages)} scan pipeline registers at the lane chains")
        # every lane chain bit has exactly one register in and one out
        for bit in range(48):
            for side in ("in", "out"):
                count = found.count((side, str(bit)))
                if count != 1:
                    problems.append(f"scan_{side}_stage[{bit}] found {count} times, expected once")
        for lane in range(6):
            for chain, members in lane_chains.items():
                bit = 8 * lane + chain
                lengths[bit] = len(members) + stages.count(str(bit))
        if args.real_lanes:
            sources.append(args.lane_netlist)
        else:
            stub = os.path.join(args.work, "dsc_lane_stub.v")
            write_lane_stub(args.lane_netlist, lane_chains, stub)
            sources.append(stub)
        scan_flops += 6 * lane_flops
    width = 56 if args.level == "top" else 8
    for problem in problems:
        print(f"list: FAIL, {problem}")
        failed_checks += 1
    print(f"list: {scan_flops} scan flops, {sum(lengths.values())} in chains")

    length_file = os.path.join(args.work, "lengths.hex")
    with open(length_file, "w") as handle:
        for bit in range(width):
            handle.write(f"{lengths.get(bit, 0):x}\n")

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        if args.level == "top":
            handle.write("+define+SCAN_TOP\n")
        for path in write_cells(args.cells, os.path.join(args.work, "cells")):
            handle.write(f"-v {os.path.abspath(path)}\n")
        for path in args.memories + sources + [os.path.join(HERE, "scan_tb.sv")]:
            handle.write(f"{os.path.abspath(path)}\n")

    command = shlex.split(args.simulator) + ["-f", file_list, f"+scan_lengths={os.path.abspath(length_file)}"]
    log_path = os.path.join(args.work, "shift.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    passed = failed = 0
    summary = None
    seen = set()
    with open(log_path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = CHAIN_LINE.match(line)
            if match:
                print(line)
                seen.add(int(match.group(1)))
                if match.group(2) == "pass":
                    passed += 1
                else:
                    failed += 1
            elif SUMMARY_LINE.match(line):
                summary = line
    print(f"simulation: {seconds:.0f} s, exit {result.returncode}, log {log_path}")

    # a run that ended early or reported fewer chains than the level has must not pass
    if summary is None or len(seen) != width:
        print(f"simulation: FAIL, {len(seen)} of {width} chains reported")
        failed_checks += 1
    elif result.returncode != 0 and failed == 0:
        print(f"simulation: FAIL, exit {result.returncode} with every chain passing")
        failed_checks += 1
    failed += failed_checks
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
