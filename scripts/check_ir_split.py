#!/usr/bin/env python3
import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*([0-9]+(?:\.[0-9]+)?)\s*%")


class Unreadable(Exception):
    pass


def level_drops(path):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{path}: the ir check did not measure ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Unreadable(f"{path}: unreadable drop in {name}: '{item.get('text', '')[:60]}'")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check names no rail")
    layout = [name for name in report.get("inputs", {}) if name.endswith((".def", ".odb"))]
    return drops, report.get("name", "?"), layout


def main():
    parser = argparse.ArgumentParser(
        description="Add the static drop of every level on each rail and fail (exit 1) above the limit, "
                    "or (exit 2) where a level's figure is missing.")
    parser.add_argument("reports", nargs="+", metavar="report", help="report.json of each level's sign-off run")
    parser.add_argument("--limit", type=float, default=3.0, help="highest total drop on a rail, percent")
    arguments = parser.parse_args()

    if len(arguments.reports) < 2:
        print("check_ir_split: FAIL, the drops of one level alone say nothing of the total", file=sys.stderr)
        return 2

    levels = []
    status = 0
    for path in arguments.reports:
        try:
            drops, name, layout = level_drops(path)
        except Unreadable as error:
            print(f"check_ir_split: FAIL, cannot read {error}", file=sys.stderr)
            status = 2
            continue
        levels.append((path, name, drops))
        figures = ", ".join(f"{rail} {value:.3f}%" for rail, value in sorted(drops.items()))
        print(f"check_ir_split: {name}: {figures} (layout {' '.join(layout) or 'not named'})")
    if status:
        return status

    rails = sorted(set().union(*(drops for _, _, drops in levels)))
    for rail in rails:
        missing = [path for path, _, drops in levels if rail not in drops]
        if missing:
            print(f"check_ir_split: FAIL, no drop of {rail} in {' '.join(missing)}", file=sys.stderr)
            status = 2
            continue
        total = sum(drops[rail] for _, _, drops in levels)
        parts = " + ".join(f"{drops[rail]:.3f}" for _, _, drops in levels)
        verdict = "PASS" if total <= arguments.limit else "FAIL"
        if verdict == "FAIL":
            status = max(status, 1)
        print(f"check_ir_split: {verdict} {rail}: {parts} = {total:.3f}% (at most {arguments.limit:g}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
