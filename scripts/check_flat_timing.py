#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

DESIGN = "dsc_top"
CHECK = "flat_timing"
CLASSES = ("all", "top", "top_to_lane", "lane_to_top", "inside")
STEP_CLASSES = {
    "flat": CLASSES,
    "views": ("all", "top", "top_to_lane", "lane_to_top"),
    "lane": ("all", "inside"),
}
SUMMARY = re.compile(r"^flat_timing: (?P<step>\w+) (?P<mode>\w+) (?P<corner>\w+) (?P<key>\w+) ?(?P<rest>.*)$")
NUMBER = r"-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?"
PATH = re.compile(rf"^(?P<slack>{NUMBER}) (?P<start>\S+) (?P<end>\S+)$")
SLACK_LINE = re.compile(rf"^\s*(?P<slack>{NUMBER})\s+slack \((?:VIOLATED|MET)\)\s*$")


class Unparsed(Exception):
    pass


def uncertainty(limits_files, mode):
    found = {}
    for path in limits_files:
        try:
            with open(path, "rb") as handle:
                limits = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unparsed(f"{path}: {error}")
        for clock in limits.get("timing", {}).get("clock", []):
            if mode not in clock.get("modes", [mode]):
                continue
            pair = clock.get("uncertainty_ns")
            if not isinstance(pair, list) or len(pair) != 2:
                raise Unparsed(f"{path}: clock {clock.get('name')} has no uncertainty pair")
            name = clock["name"]
            if name in found and found[name] != pair:
                raise Unparsed(f"{path}: clock {name} has {pair}, another limits file {found[name]}")
            found[name] = pair
    if not found:
        raise Unparsed(f"no clock of mode {mode} in {' '.join(limits_files)}")
    return " ".join(f"{name} {{{hold} {setup}}}" for name, (hold, setup) in sorted(found.items()))


def read_pending(path):
    rows = []
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            parts = line.split(None, 1)
            key = parts[0].split(":", 2)
            if len(key) == 3 and key[1] == CHECK and fnmatch.fnmatchcase(DESIGN, key[0]):
                rows.append((key[2], parts[1] if len(parts) > 1 else ""))
    return rows


def read_session(folder, step, mode, corner, classes):
    log = os.path.join(folder, f"{step}.log")
    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unparsed(f"{log}: {error}")
    values = {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("flat_timing:"):
            continue
        match = SUMMARY.match(line)
        if not match or (match["step"], match["mode"], match["corner"]) != (step, mode, corner):
            raise Unparsed(f"{log}:{number}: {line}")
        key, rest = match["key"], match["rest"]
        if key == "uncertainty":
            values.setdefault("uncertainty", []).append(rest)
        elif key.startswith(("setup_", "hold_")) and key.split("_", 1)[1] in CLASSES:
            if rest == "none":
                values[key] = None
            else:
                path = PATH.match(rest)
                if not path:
                    raise Unparsed(f"{log}:{number}: {line}")
                values[key] = (float(path["slack"]), path["start"], path["end"])
        elif key == "lane_latency":
            values.setdefault("lane_latency", []).append(rest)
        elif key in ("setup_tns", "hold_tns", "unconstrained", "unannotated"):
            if not re.fullmatch(NUMBER, rest):
                raise Unparsed(f"{log}:{number}: {line}")
            values[key] = float(rest)
        else:
            raise Unparsed(f"{log}:{number}: {line}")
    expected = [f"{check}_{kind}" for check in ("setup", "hold") for kind in classes]
    expected += ["setup_tns", "hold_tns", "unconstrained", "unannotated", "uncertainty"]
    missing = [key for key in expected if key not in values]
    if missing:
        raise Unparsed(f"{log}: no line for {', '.join(missing)}")
    if values["setup_all"] is None or values["hold_all"] is None:
        raise Unparsed(f"{log}: no timed path at all")

    # each figure must stand in the path report too
    for key in expected[:2 * len(classes)]:
        if values[key] is None:
            continue
        report = os.path.join(folder, f"{step}_paths_{key}.rpt")
        try:
            with open(report, encoding="utf-8", errors="replace") as handle:
                slacks = [float(m["slack"]) for m in map(SLACK_LINE.match, handle) if m]
        except OSError as error:
            raise Unparsed(f"{report}: {error}")
        if not slacks:
            raise Unparsed(f"{report}: no slack line")
        if abs(min(slacks) - values[key][0]) > 0.002:
            raise Unparsed(f"{report}: worst slack {min(slacks)}, the summary says {values[key][0]}")
    return values


def pending_for(item, rows):
    for pattern, reason in rows:
        if fnmatch.fnmatchcase(item, pattern):
            return pattern, reason
    return None


def judge(args):
    rows = read_pending(args.pending)
    used = set()
    failures = []
    opened = []
    table = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            folder = os.path.join(args.dir, mode, corner)
            sessions = {}
            for step in args.steps.split():
                classes = STEP_CLASSES[step]
                sessions[step] = read_session(folder, step, mode, corner, classes)
            flat = sessions["flat"]

            checks = [(f"setup/{mode}/{corner}", flat["setup_all"]),
                      (f"hold/{mode}/{corner}", flat["hold_all"])]
            for item, (slack, start, end) in checks:
                if slack < 0:
                    failures.append((item, f"{slack:.3f} ps from {start} to {end}"))
            if flat["unconstrained"] > 0:
                failures.append((f"unconstrained/{mode}/{corner}", f"{flat['unconstrained']:.0f} endpoints"))
            if flat["unannotated"] > 0:
                failures.append((f"parasitics/{mode}/{corner}", f"{flat['unannotated']:.0f} loaded nets without parasitics"))

            row = [mode, corner]
            for check in ("setup", "hold"):
                for step in ("flat", "views", "lane"):
                    row.append(f"{sessions[step][f'{check}_all'][0]:.1f}" if step in sessions else "-")
            table.append(row)
            for check in ("setup", "hold"):
                for kind in CLASSES[1:]:
                    figures = []
                    for step in ("flat", "views", "lane"):
                        if step in sessions and f"{check}_{kind}" in sessions[step]:
                            path = sessions[step][f"{check}_{kind}"]
                            figures.append(f"{step} {path[0]:.1f}, {path[1]} to {path[2]}" if path else f"{step} no path")
                    print(f"{mode} {corner} {check} {kind}: " + "; ".join(figures))
            for line in flat.get("lane_latency", []):
                print(f"{mode} {corner} lane latency: {line}")

    print()
    print("mode   corner  setup flat   views    lane   hold flat   views    lane")
    for row in table:
        print(f"{row[0]:6} {row[1]:6} " + " ".join(f"{value:>7}" for value in row[2:5]) + "   "
              + " ".join(f"{value:>7}" for value in row[5:8]))
    print()

    status = 0
    for item, text in failures:
        match = pending_for(item, rows)
        if match:
            used.add(match[0])
            opened.append(item)
            print(f"pending: {DESIGN}:{CHECK}:{item} {text}")
        else:
            status = 1
            print(f"FAIL: {DESIGN}:{CHECK}:{item} {text}")
    for pattern, _ in rows:
        if pattern not in used:
            print(f"note: pending row {DESIGN}:{CHECK}:{pattern} covers nothing in this run")
    verdict = "FAIL" if status else ("OPEN" if opened else "PASS")
    print(f"flat timing {verdict}: {len(failures)} misses, {len(opened)} pending")
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    clocks = commands.add_parser("uncertainty")
    clocks.add_argument("--limits", action="append", required=True)
    clocks.add_argument("--mode", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--dir", required=True)
    verdict.add_argument("--pending", required=True)
    verdict.add_argument("--modes", default="func shift")
    verdict.add_argument("--corners", default="SS TT FF")
    verdict.add_argument("--steps", default="flat views lane")
    args = parser.parse_args()
    try:
        if args.command == "uncertainty":
            print(uncertainty(args.limits, args.mode))
            return 0
        steps = args.steps.split()
        if "flat" not in steps or not set(steps) <= set(STEP_CLASSES):
            raise Unparsed(f"steps {args.steps}: flat and some of {', '.join(STEP_CLASSES)}")
        return judge(args)
    except (Unparsed, OSError) as error:
        print(f"FAIL: unparsed or missing report: {error}")
        print("flat timing FAIL: unparsed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
