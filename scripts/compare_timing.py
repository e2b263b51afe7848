#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SIDES = {"max": "setup", "min": "hold"}
ROW = re.compile(r"^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(max|min)_delay/(setup|hold) group \S.*$")
UNIT = re.compile(r"^\s*time 1(ps|ns)$")
FRAME = re.compile(r"^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)\s*$")
OTHER_UNIT = re.compile(r"^\s*(capacitance|resistance|voltage|current|power|distance) \S+$")


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def keep_worst(table, side, endpoint, slack_ps):
    ends = table.setdefault(side, {})
    if endpoint not in ends or slack_ps < ends[endpoint]:
        ends[endpoint] = slack_ps


def signoff_slacks(path):
    """(side, slack in ps, endpoint, startpoint) of every slack line of sign-off's sta.tsv."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    found = []
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in SIDES:
                raise ReportError(f"{path}:{number}: cannot read slack line")
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                raise ReportError(f"{path}:{number}: slack is not a number") from None
            found.append((fields[1], slack_ps, plain(fields[5]), plain(fields[6])))
    if not ended:
        raise ReportError(f"{path}: report is cut off (no end line)")
    return found


def read_signoff(path):
    """Slack in ps of every endpoint, by side, from sign-off's sta.tsv."""
    table = {}
    for side, slack_ps, endpoint, _ in signoff_slacks(path):
        keep_worst(table, side, endpoint, slack_ps)
    for side in SIDES:
        if not table.get(side):
            raise ReportError(f"{path}: no {SIDES[side]} slack")
    return table


def read_flow(path):
    """Slack in ps of the endpoints that the flow's final report lists, by side."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    table = {}
    scale = None
    side = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            if not line.strip() or OTHER_UNIT.match(line) or FRAME.match(line):
                continue
            unit = UNIT.match(line)
            if unit:
                scale = 1.0 if unit.group(1) == "ps" else 1000.0
                continue
            group = GROUP.match(line)
            if group:
                side = group.group(1)
                continue
            row = ROW.match(line)
            if not row or side is None:
                raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
            if scale is None:
                raise ReportError(f"{path}: no time unit ahead of the paths")
            keep_worst(table, side, plain(row.group(1)), float(row.group(4)) * scale)
    for side in SIDES:
        if not table.get(side):
            raise ReportError(f"{path}: no {SIDES[side]} paths")
    return table


def worst(ends, count):
    return [name for name, _ in sorted(ends.items(), key=lambda item: (item[1], item[0]))[:count]]


def output_ports(ends):
    return {name: slack for name, slack in ends.items() if "/" not in name}


def compare(mode, corner, signoff, flow, count, outputs, tolerance):
    rows = []
    for side, check in SIDES.items():
        names = worst(signoff[side], count)
        names += [name for name in worst(flow[side], count) if name not in names]
        names += [name for name in worst(output_ports(signoff[side]), outputs) if name not in names]
        for name in names:
            signed = signoff[side].get(name)
            measured = flow[side].get(name)
            if signed is None or measured is None:
                rows.append((mode, corner, check, name, signed, measured, None, "unmatched"))
                continue
            difference = measured - signed
            status = "ok" if abs(difference) <= tolerance else "differs"
            rows.append((mode, corner, check, name, signed, measured, difference, status))
    return rows


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


# exit 1 for a pair that differs or is unmatched, 2 for a report that is missing or unreadable
def main():
    parser = argparse.ArgumentParser(description="compare the flow's final timing with sign-off's, endpoint by endpoint")
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="sign-off's timing folder, holding MODE/CORNER/sta.tsv")
    parser.add_argument("--flow", required=True, type=pathlib.Path,
                        help="the level's results folder, holding 6_final_MODE_CORNER.ends")
    parser.add_argument("--count", type=int, default=10, help="worst endpoints of each side (10)")
    parser.add_argument("--outputs", type=int, default=10, help="worst output ports of each side besides (10)")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest difference in ps (3)")
    args = parser.parse_args()

    sessions = sorted(path.parent for path in args.signoff.glob("*/*/sta.tsv"))
    if not sessions:
        print(f"compare timing: no sign-off timing under {args.signoff}")
        return 2

    rows = []
    try:
        for session in sessions:
            mode, corner = session.parent.name, session.name
            signoff = read_signoff(session / "sta.tsv")
            flow = read_flow(args.flow / f"6_final_{mode}_{corner}.ends")
            rows += compare(mode, corner, signoff, flow, args.count, args.outputs, args.tolerance)
    except ReportError as error:
        print(f"compare timing: {error}")
        return 2

    print(f"{'mode':6} {'corner':6} {'check':6} {'sign-off':>9} {'flow':>9} {'diff':>7}  endpoint")
    for mode, corner, check, name, signed, measured, difference, status in rows:
        mark = "" if status == "ok" else f"  {status.upper()}"
        print(f"{mode:6} {corner:6} {check:6} {figure(signed):>9} {figure(measured):>9} {figure(difference):>7}  "
              f"{name}{mark}")
    bad = [row for row in rows if row[-1] != "ok"]
    largest = max((abs(row[6]) for row in rows if row[6] is not None), default=0.0)
    print(f"compare timing: {len(rows)} endpoints in {len(sessions)} sessions, largest difference {largest:.1f} ps, "
          f"{len(bad)} outside {args.tolerance:g} ps or unmatched")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
