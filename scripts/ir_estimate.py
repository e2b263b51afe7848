#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def worst_drop(path, supply):
    """Largest drop on one rail from a voltage file of the power grid analysis, in volts, with its place."""
    rail = os.path.basename(path).split(".")[0]
    ground = supply == 0.0
    try:
        with open(path, newline="", encoding="utf-8") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise ValueError(f"{path}: {error}")
    if not rows or "Voltage" not in rows[0]:
        raise ValueError(f"{path}: no column Voltage")
    worst = None
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except (TypeError, ValueError):
            raise ValueError(f"{path}: unreadable voltage '{row.get('Voltage')}'")
        drop = volts if ground else supply - volts
        if worst is None or drop > worst[0]:
            worst = (drop, row.get("Instance", "?"), row.get("X location", "?"), row.get("Y location", "?"))
    return rail, worst, len(rows)


def main():
    parser = argparse.ArgumentParser(
        description="Worst static drop of each rail from the voltage files of the power grid analysis; "
                    "an estimate beside sign-off's figure, which it does not judge.")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner, volts")
    parser.add_argument("--ground", action="append", default=[], help="voltage file of a ground rail (repeat)")
    parser.add_argument("--power", action="append", default=[], help="voltage file of a power rail (repeat)")
    parser.add_argument("--limit", type=float, help="highest drop on a rail, percent of the supply; fail (exit 1) above it")
    arguments = parser.parse_args()
    if not arguments.ground or not arguments.power:
        print("ir_estimate: FAIL, give the voltage files of a power and a ground rail", file=sys.stderr)
        return 2

    status = 0
    for path, level in [(path, arguments.supply) for path in arguments.power] + \
                       [(path, 0.0) for path in arguments.ground]:
        try:
            rail, (drop, instance, x, y), pins = worst_drop(path, level)
        except ValueError as error:
            print(f"ir_estimate: FAIL, cannot read {error}", file=sys.stderr)
            status = 2
            continue
        percent = 100.0 * drop / arguments.supply
        print(f"ir_estimate: {rail}: {percent:.3f}% of {arguments.supply:g} V, "
              f"{1000.0 * drop:.2f} mV at {instance} ({x}, {y}), over {pins} pins")
        if arguments.limit is not None and round(percent, 3) > arguments.limit:
            print(f"ir_estimate: FAIL {rail}: {percent:.3f}% over {arguments.limit:g}%")
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
