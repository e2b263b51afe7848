#!/usr/bin/env python3
import argparse
import json
import re
import sys

WINDOWS = ("full", "idle")
# report groups that are not standard cells
NOT_STANDARD = ("Macro", "Pad")


class Unreadable(Exception):
    pass


def standard_cell_mw(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    try:
        total = float(report["Total"]["total"])
        others = sum(float(report[group]["total"]) for group in NOT_STANDARD)
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no power group {error}")
    standard = (total - others) * 1000.0
    if standard <= 0.0:
        raise Unreadable(f"{path}: no standard-cell power")
    return standard, others * 1000.0


def annotated_share(path):
    """Share of the pins whose activity was read from the activity file, from report_activity_annotation."""
    try:
        text = open(path, encoding="utf-8").read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    counts = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*([A-Za-z_ ]+?)\s+(\d+)\s*", line)
        if match:
            counts[match.group(1).strip().lower()] = int(match.group(2))
    if "saif" not in counts or "unannotated" not in counts:
        raise Unreadable(f"{path}: no count of pins annotated from the activity file")
    total = sum(counts.values())
    return 100.0 * counts["saif"] / total, counts


def main():
    parser = argparse.ArgumentParser(
        description="Fail (exit 1) where idle standard-cell power exceeds the limit's share of full-load "
                    "standard-cell power, and (exit 2) where a level's reports are missing or unreadable.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=PREFIX",
                        help="a level and the prefix of its files PREFIX_full_power.json, PREFIX_idle_power.json "
                             "and PREFIX_WINDOW_annotation.txt")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share, percent")
    parser.add_argument("--annotated", type=float, default=90.0,
                        help="least share of pins, percent, whose activity comes from simulation")
    arguments = parser.parse_args()

    status = 0
    for entry in arguments.levels:
        if "=" not in entry:
            print(f"check_idle_power: FAIL, '{entry}' is not LEVEL=PREFIX", file=sys.stderr)
            status = 2
            continue
        level, prefix = entry.split("=", 1)
        try:
            power = {}
            for window in WINDOWS:
                share, counts = annotated_share(f"{prefix}_{window}_annotation.txt")
                if share < arguments.annotated:
                    raise Unreadable(f"{prefix}_{window}_annotation.txt: only {share:.1f}% of pins annotated "
                                     f"(at least {arguments.annotated:g}%): {counts}")
                power[window] = standard_cell_mw(f"{prefix}_{window}_power.json")
                print(f"check_idle_power: {level} {window}: {power[window][0]:.3f} mW standard cells, "
                      f"{power[window][1]:.3f} mW macros left out, {share:.1f}% of pins annotated")
        except Unreadable as error:
            print(f"check_idle_power: FAIL, cannot read {error}", file=sys.stderr)
            status = 2
            continue
        ratio = 100.0 * power["idle"][0] / power["full"][0]
        verdict = "PASS" if ratio <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            status = max(status, 1)
        print(f"check_idle_power: {verdict} {level}: idle {power['idle'][0]:.3f} mW of full load "
              f"{power['full'][0]:.3f} mW = {ratio:.1f}% (at most {arguments.limit:g}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
