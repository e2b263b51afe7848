#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_approved import Unreadable, def_instances, netlist_instances  # noqa: E402

SLVT_SUFFIX = "_ASAP7_75t_SL"

# LEF classes that hold no logic; they are counted apart and left out of the share
PHYSICAL = {"CORE WELLTAP": "taps", "CORE SPACER": "fill and decap", "ENDCAP": "end caps",
            "CORE ANTENNACELL": "antenna cells"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not classes:
        raise Unreadable("the LEF files name no cell")
    return classes


def count(design, classes):
    name = design[:-3] if design.endswith(".gz") else design
    suffix = os.path.splitext(name)[1].lower()
    if suffix in (".v", ".sv", ".vg"):
        instances = netlist_instances(design, None)
    elif suffix == ".def":
        instances = def_instances(design, None)
    else:
        raise Unreadable(f"{design}: unknown format")
    if not instances:
        raise Unreadable(f"{design}: no instance")

    groups = {"standard": 0, "slvt": 0, "macros": 0}
    unknown = set()
    for _, cell in instances:
        kind = classes.get(cell)
        if kind is None:
            unknown.add(cell)
        elif kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
            groups["macros"] += 1
        elif kind in PHYSICAL:
            groups[PHYSICAL[kind]] = groups.get(PHYSICAL[kind], 0) + 1
        elif kind.startswith("CORE"):
            groups["standard"] += 1
            if cell.endswith(SLVT_SUFFIX):
                groups["slvt"] += 1
        else:
            unknown.add(f"{cell} (CLASS {kind})")
    if unknown:
        raise Unreadable(f"{design}: no LEF class for {len(unknown)} cells: {' '.join(sorted(unknown)[:8])}")
    if groups["standard"] == 0:
        raise Unreadable(f"{design}: no standard cell")
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="Fail (exit 1) where SLVT cells exceed the limit's share of the standard cells, "
                    "and (exit 2) on a design or LEF that cannot be read.")
    parser.add_argument("designs", nargs="+", metavar="design", help="gate netlist (.v) or DEF (.def)")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF of every cell and macro in the designs (repeat)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        classes = lef_classes(arguments.lef)
    except Unreadable as error:
        print(f"check_slvt: FAIL, cannot read {error}", file=sys.stderr)
        return 2

    status = 0
    for design in arguments.designs:
        try:
            groups = count(design, classes)
        except Unreadable as error:
            print(f"check_slvt: FAIL, cannot read {error}", file=sys.stderr)
            status = 2
            continue
        share = 100.0 * groups["slvt"] / groups["standard"]
        verdict = "PASS" if share <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            status = max(status, 1)
        others = ", ".join(f"{group} {number}" for group, number in groups.items()
                           if group not in ("standard", "slvt"))
        print(f"check_slvt: {verdict} {design}, {groups['slvt']} SLVT of {groups['standard']} standard cells "
              f"= {share:.2f}% (at most {arguments.limit:g}%); not counted: {others}")
    return status


if __name__ == "__main__":
    sys.exit(main())
