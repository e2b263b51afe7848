#!/usr/bin/env python3
"""Worst paths across the lanes' pins: the top's sign-off timing against flat timing of the routed top."""
import argparse
import pathlib
import re
import sys

from compare_timing import ReportError, signoff_slacks

LANE_PIN = re.compile(r"^u_lane\d+/[^/]+$")
SUMMARY = re.compile(r"^(\w+) (\w+) (setup|hold) (\w+): flat (-?[\d.]+),")
SIDES = {"max": "setup", "min": "hold"}
KINDS = ("top_to_lane", "lane_to_top")


def read_signoff(path):
    """Worst slack in ps of each kind and check, from sign-off's sta.tsv of the top."""
    worst = {}
    for side, slack, endpoint, startpoint in signoff_slacks(path):
        if LANE_PIN.match(endpoint):
            kind = "top_to_lane"
        elif LANE_PIN.match(startpoint):
            kind = "lane_to_top"
        else:
            continue
        key = (SIDES[side], kind)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, f"{startpoint} to {endpoint}")
    return worst


def read_flat(path):
    """Worst flat slack in ps by (mode, corner, check, kind), from the flat timing summary."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    worst = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            break
        match = SUMMARY.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: cannot read '{line.strip()}'")
        mode, corner, check, kind, slack = match.groups()
        worst[(mode, corner, check, kind)] = float(slack)
    return worst


# exit 1 for a pair that differs, 2 for a report that is missing or cannot be read
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="the top's sign-off timing folder")
    parser.add_argument("--flat", required=True, type=pathlib.Path, help="summary of flat timing")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest difference in ps (5)")
    args = parser.parse_args()

    sessions = sorted(path.parent for path in args.signoff.glob("*/*/sta.tsv"))
    if not sessions:
        print(f"lane pins: no sign-off timing under {args.signoff}")
        return 2
    try:
        flat = read_flat(args.flat)
        rows = []
        for session in sessions:
            mode, corner = session.parent.name, session.name
            signoff = read_signoff(session / "sta.tsv")
            for check in SIDES.values():
                for kind in KINDS:
                    if (check, kind) not in signoff:
                        raise ReportError(f"{session / 'sta.tsv'}: no {check} path {kind.replace('_', ' ')}")
                    if (mode, corner, check, kind) not in flat:
                        raise ReportError(f"{args.flat}: no {mode} {corner} {check} {kind}")
                    signed, path = signoff[(check, kind)]
                    rows.append((mode, corner, check, kind, signed, flat[(mode, corner, check, kind)], path))
    except ReportError as error:
        print(f"lane pins: {error}")
        return 2

    bad = 0
    print(f"{'mode':6} {'corner':6} {'check':6} {'paths':12} {'sign-off':>9} {'flat':>9} {'diff':>7}  sign-off's path")
    for mode, corner, check, kind, signed, measured, path in rows:
        difference = signed - measured
        mark = ""
        if abs(difference) > args.tolerance:
            bad += 1
            mark = "  DIFFERS"
        print(f"{mode:6} {corner:6} {check:6} {kind:12} {signed:+9.1f} {measured:+9.1f} {difference:+7.1f}  {path}{mark}")
    largest = max(abs(row[4] - row[5]) for row in rows)
    print(f"lane pins: {len(rows)} worst paths, largest difference {largest:.1f} ps, {bad} over {args.tolerance:g} ps")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
