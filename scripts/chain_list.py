#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LANES = 6
LANE_CHAINS = 8


class Unreadable(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if rows and not set(columns) <= set(rows[0]):
        raise Unreadable(f"{path}: expected the columns {', '.join(columns)}")
    return rows


def read_chains(path):
    chains = {}
    for row in read_table(path, ("chain", "position", "flop", "clock")):
        try:
            chain, position = int(row["chain"]), int(row["position"])
        except (TypeError, ValueError):
            raise Unreadable(f"{path}: unreadable line {row}")
        chains.setdefault(chain, []).append((position, row["flop"], row["clock"]))
    for chain, members in chains.items():
        members.sort()
        if [position for position, _, _ in members] != list(range(1, len(members) + 1)):
            raise Unreadable(f"{path}: chain {chain} does not run from position 1 without a gap")
    if not chains:
        raise Unreadable(f"{path}: no chain")
    return chains


def read_lockups(path):
    lockups = {}
    for row in read_table(path, ("chain", "after", "latch", "clock")):
        try:
            lockups.setdefault(int(row["chain"]), []).append((int(row["after"]), row["latch"], row["clock"]))
        except (TypeError, ValueError):
            raise Unreadable(f"{path}: unreadable line {row}")
    return lockups


def pipeline_registers(netlist):
    try:
        with open(netlist, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{netlist}: {error}")
    found = {}
    for name, side, bit in re.findall(r"^\s*DFF\w+\s+\\(scan_(in|out)_stage\[(\d+)\]\S*)\s", text, re.M):
        found.setdefault((side, int(bit)), []).append(name)
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Write every chain of the top as a tester sees it at scan_in[c] and scan_out[c]: pipeline "
                    "registers, lane flops, top flops and lockup latches in shift order, with each chain's "
                    "shift cycles and inversion. Exit 2 on a missing or inconsistent input.")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--top-lockups", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-netlist", required=True, help="netlist that holds the pipeline registers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        top = read_chains(arguments.top_chains)
        lockups = read_lockups(arguments.top_lockups)
        lane = read_chains(arguments.lane_chains)
        stages = pipeline_registers(arguments.top_netlist)
    except Unreadable as error:
        print(f"chain_list: FAIL, {error}", file=sys.stderr)
        return 2

    problems = []
    if sorted(lane) != list(range(LANE_CHAINS)):
        problems.append(f"the lane has chains {sorted(lane)}, expected 0 to {LANE_CHAINS - 1}")
    if sorted(top) != list(range(LANES * LANE_CHAINS, LANES * LANE_CHAINS + 8)):
        problems.append(f"the top has chains {sorted(top)}, expected 48 to 55")
    for bit in range(LANES * LANE_CHAINS):
        for side in ("in", "out"):
            count = len(stages.get((side, bit), []))
            if count != 1:
                problems.append(f"scan_{side}_stage[{bit}] found {count} times, expected once")
    if problems:
        for problem in problems:
            print(f"chain_list: FAIL, {problem}", file=sys.stderr)
        return 2

    rows = []
    summary = []
    for lane_index in range(LANES):
        for chain, members in sorted(lane.items()):
            port = LANE_CHAINS * lane_index + chain
            elements = [(stages[("in", port)][0], "pipeline", "clk")]
            elements += [(f"u_lane{lane_index}/{flop}", "scan", clock) for _, flop, clock in members]
            elements.append((stages[("out", port)][0], "pipeline", "clk"))
            rows += [(port, index + 1, *element) for index, element in enumerate(elements)]
            summary.append((port, len(elements), len(members) % 2 == 1))
    for chain, members in sorted(top.items()):
        latches = {after: (latch, clock) for after, latch, clock in lockups.get(chain, [])}
        cycle = 0
        for position, flop, clock in members:
            cycle += 1
            rows.append((chain, cycle, flop, "scan", clock))
            if position in latches:
                rows.append((chain, cycle, latches[position][0], "lockup", latches[position][1]))
        summary.append((chain, len(members), len(members) % 2 == 1))

    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write("port\tcycle\telement\tkind\tclock\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")

    for port, cycles, inverting in summary:
        print(f"chain_list: scan_in[{port}] to scan_out[{port}]: {cycles} shift cycles, "
              f"{'inverting' if inverting else 'not inverting'}")
    print(f"chain_list: wrote {arguments.out}, {len(summary)} chains, {len(rows)} elements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
