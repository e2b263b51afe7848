#!/usr/bin/env python3
import argparse
import fnmatch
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
            if len(words) > 6:
                found[("clock", words[1], words[2])] = words[6]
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


def group(model, key, resets):
    if key[2] in resets:
        return "reset"
    clock = model.get(("clock", key[1], key[2]), "-")
    return f"{'in' if key[1] == 'input' else 'out'} {clock}"


# rows DESIGN:handoff:CHECK/PORTS reason of the pending list, * allowed
def read_pending(path, design):
    rows = []
    try:
        lines = open(path, encoding="utf-8").read().splitlines()
    except OSError as error:
        raise Unparsed(f"{path}: {error}")
    for line in lines:
        parts = line.strip().split(None, 1)
        if not parts or parts[0].startswith("#"):
            continue
        key = parts[0].split(":", 2)
        if len(key) == 3 and key[1] == "handoff" and fnmatch.fnmatchcase(design, key[0]):
            rows.append((key[2], parts[1] if len(parts) > 1 else ""))
    return rows


def compare(args):
    model, _ = figures(args.model, False)
    flat, _ = figures(args.flat, False)
    keys = sorted(key for key in flat if isinstance(key, tuple) and key[0] in ("setup", "hold"))
    if not keys or set(keys) != set(key for key in model if isinstance(key, tuple) and key[0] in ("setup", "hold")):
        raise Unparsed(f"{args.model} and {args.flat} time different ports")
    resets = set(args.resets.split())
    faults = []
    spans = {}
    print(f"{'check':6} {'side':6} {'ports':12} {'group':12} {'model ps':>9} {'flat ps':>9} {'model - flat':>12}")
    for key in keys:
        if model[key] is None or flat[key] is None:
            if (model[key] is None) != (flat[key] is None):
                raise Unparsed(f"{key} is timed in one of {args.model} and {args.flat} alone")
            continue
        name = group(model, key, resets)
        difference = model[key] - flat[key]
        verdict = ""
        if difference > args.optimistic:
            verdict = "optimistic"
        elif difference < -args.pessimistic:
            verdict = "pessimistic"
        if verdict:
            faults.append((f"{key[0]}/{key[2]}", f"{key[0]} {key[1]} {key[2]} {verdict} by {abs(difference):.1f} ps"))
        low, high = spans.get((key[0], name), (difference, difference))
        spans[(key[0], name)] = (min(low, difference), max(high, difference))
        print(f"{key[0]:6} {key[1]:6} {key[2]:12} {name:12} {model[key]:9.1f} {flat[key]:9.1f} {difference:12.1f}"
              f"{'  ' + verdict if verdict else ''}")
    print(f"{'check':6} {'group':12} {'least':>9} {'most':>9}")
    for (check, name), (low, high) in sorted(spans.items()):
        print(f"{check:6} {name:12} {low:9.1f} {high:9.1f}")
    rows = read_pending(args.pending, args.design) if args.pending else []
    failed = 0
    for item, fault in faults:
        excuse = next((text for pattern, text in rows if fnmatch.fnmatchcase(item, pattern)), None)
        if excuse is None:
            failed += 1
            print(f"FAIL: {fault} (limits +{args.optimistic:g} and -{args.pessimistic:g} ps)")
        else:
            print(f"pending: {fault}: {excuse}")
    print(f"models against flat timing {'FAIL' if failed else 'OPEN' if faults else 'PASS'}: "
          f"{failed} outside the limits, {len(faults) - failed} pending")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reading = commands.add_parser("readback")
    reading.add_argument("logs", nargs="+")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--model", required=True)
    comparing.add_argument("--flat", required=True)
    comparing.add_argument("--optimistic", type=float, default=3.0)
    comparing.add_argument("--pessimistic", type=float, default=30.0)
    comparing.add_argument("--resets", default="")
    comparing.add_argument("--pending", help="list of open items, whose DESIGN:handoff:CHECK/PORTS rows excuse a group")
    comparing.add_argument("--design", default="")
    args = parser.parse_args()
    try:
        return readback(args) if args.command == "readback" else compare(args)
    except Unparsed as error:
        print(f"FAIL: unparsed: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
