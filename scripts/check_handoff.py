#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^handoff: (\S+) (\S+) (\S+) (\S+) (.*)$")

# the timer's notes that the views are allowed to raise: the kit's own libraries, cells without
# timing (fill and taps), and the SRAMs' supply pins, which their Liberty leaves out
ALLOWED = [
    re.compile(r"^Warning 1212: \S+/lib/asap7sc7p5t_\S+\.lib line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 198: .* module (FILLER|TAPCELL|DECAP)\S* not found\. Creating black box"),
    re.compile(r"^Warning 201: .* port (VDD|VSS) not found\.$"),
]


class Unparsed(Exception):
    pass


def figures(path, scan_warnings):
    found = {}
    faults = []
    done = False
    try:
        text = open(path).read()
    except OSError as error:
        raise Unparsed(f"{path}: {error}")
    for line in text.splitlines():
        if scan_warnings and re.match(r"^(Warning|Error|\[ERROR|\[WARNING)", line):
            if not any(pattern.match(line) for pattern in ALLOWED):
                faults.append(f"{path}: {line}")
            continue
        match = LINE.match(line)
        if not match:
            continue
        step, design, mode, corner, rest = match.groups()
        words = rest.split()
        if words[0] == "done":
            done = True
        elif words[0] in ("setup", "hold"):
            if len(words) < 4:
                raise Unparsed(f"{path}: {line}")
            slack = None if words[3] == "none" else float(words[3])
            found[(words[0], words[1], words[2])] = slack
        else:
            found[words[0]] = words[1:]
    if not done:
        raise Unparsed(f"{path}: no closing line, the session stopped")
    return found, faults


def readback(args):
    faults = []
    rows = []
    for path in args.logs:
        found, warnings = figures(path, True)
        faults += warnings
        for key in ("unconstrained", "unannotated"):
            if key in found and found[key] != ["0"]:
                faults.append(f"{path}: {key} {' '.join(found[key])}")
        worst = [found.get(key, ["-"])[0] for key in ("worst_setup", "worst_hold")]
        rows.append((path, found.get("cells", ["-"])[0], *worst))
    print(f"{'session':60} {'cells':>9} {'setup ps':>9} {'hold ps':>9}")
    for row in rows:
        print(f"{row[0]:60} {row[1]:>9} {row[2]:>9} {row[3]:>9}")
    for fault in faults:
        print(f"FAIL: {fault}")
    return 1 if faults else 0


def compare(args):
    model, _ = figures(args.model, False)
    flat, _ = figures(args.flat, False)
    keys = sorted(key for key in flat if isinstance(key, tuple))
    if not keys or set(keys) != set(key for key in model if isinstance(key, tuple)):
        raise Unparsed(f"{args.model} and {args.flat} time different ports")
    print(f"{'check':6} {'side':6} {'ports':12} {'model ps':>9} {'flat ps':>9} {'model - flat':>12}")
    for key in keys:
        if model[key] is None or flat[key] is None:
            if (model[key] is None) != (flat[key] is None):
                raise Unparsed(f"{key} is timed in one of {args.model} and {args.flat} alone")
            continue
        print(f"{key[0]:6} {key[1]:6} {key[2]:12} {model[key]:9.1f} {flat[key]:9.1f} {model[key] - flat[key]:12.1f}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("readback")
    reading.add_argument("logs", nargs="+")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--model", required=True)
    comparing.add_argument("--flat", required=True)
    args = parser.parse_args()
    try:
        return readback(args) if args.command == "readback" else compare(args)
    except Unparsed as error:
        print(f"FAIL: unparsed: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
