#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys


class Unreadable(Exception):
    pass


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path, encoding="utf-8", errors="replace")
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        macro = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": (0.0, 0.0)}
                elif macro and words and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not cells:
        raise Unreadable("the LEF files name no cell")
    return cells


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S)
    if not units or not section:
        raise Unreadable(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))
    components = []
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, cell, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            raise Unreadable(f"{path}: {name} is not placed")
        components.append((name.replace("\\", ""), cell, int(place.group(2)) / scale, int(place.group(3)) / scale))
    return components


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare clusters of a placed or final DEF: the share of spare gates among the "
                    "level's logic cells, one mix in every cluster, and the distance from every logic cell to "
                    "the nearest cluster. Exit 1 on a failed check, 2 on an unreadable input.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--share", type=float, nargs=2, default=(0.75, 1.5), metavar=("LOW", "HIGH"),
                        help="percent of the logic cells that the spare gates may make up")
    parser.add_argument("--distance", type=float, default=25.0, help="um from any logic cell to a cluster")
    parser.add_argument("--spread", type=float, default=10.0, help="um from any spare to its cluster's centre")
    parser.add_argument("--list", help="file for every spare's name, cell and position")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef)
        components = read_def(arguments.def_file)
    except Unreadable as error:
        print(f"spares: FAIL, {error}")
        return 2

    pattern = re.compile(re.escape(arguments.prefix) + r"(\d+)_(\w+)$")
    logic = []
    clusters = collections.defaultdict(list)
    unknown = set()
    for name, cell, x, y in components:
        if cell not in cells:
            unknown.add(cell)
            continue
        kind = cells[cell]["class"]
        if not kind.startswith("CORE") or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        width, height = cells[cell]["size"]
        centre = (x + width / 2, y + height / 2)
        match = pattern.match(name)
        if match:
            clusters[int(match.group(1))].append((match.group(2), cell, name, centre))
        elif name.startswith(arguments.prefix):
            print(f"spares: FAIL, {name} has the spare prefix but no cluster number")
            return 1
        else:
            logic.append(centre)
    if unknown:
        print(f"spares: FAIL, no LEF for {len(unknown)} cells, such as {sorted(unknown)[0]}")
        return 2
    if not logic:
        print(f"spares: FAIL, {arguments.def_file} holds no logic cell")
        return 2

    failures = []
    if not clusters:
        failures.append("no spare cells")
    gates = sum(1 for members in clusters.values() for _, cell, _, _ in members if not cell.startswith("TIE"))
    ties = sum(len(members) for members in clusters.values()) - gates
    share = 100.0 * gates / len(logic)
    low, high = arguments.share
    print(f"spares: {gates} spare gates and {ties} tie cells in {len(clusters)} clusters, "
          f"{share:.2f}% of {len(logic)} logic cells (limits {low}% to {high}%)")
    if not low <= share <= high:
        failures.append(f"spare gates are {share:.2f}% of the logic cells, outside {low}% to {high}%")

    mixes = collections.Counter()
    for number, members in clusters.items():
        mixes[tuple(sorted((kind, cell) for kind, cell, _, _ in members))] += 1
    if mixes:
        common, count = mixes.most_common(1)[0]
        print(f"spares: mix of {len(common)} cells: {', '.join(cell for _, cell in common)}")
        if len(mixes) > 1:
            odd = [number for number, members in clusters.items()
                   if tuple(sorted((kind, cell) for kind, cell, _, _ in members)) != common]
            failures.append(f"{len(odd)} of {len(clusters)} clusters differ from the common mix, "
                            f"such as {arguments.prefix}{sorted(odd)[0]}")

    centres = {}
    for number, members in clusters.items():
        centres[number] = (sum(c[3][0] for c in members) / len(members), sum(c[3][1] for c in members) / len(members))
        for _, _, name, (x, y) in members:
            spread = math.hypot(x - centres[number][0], y - centres[number][1])
            if spread > arguments.spread:
                failures.append(f"{name} lies {spread:.1f} um from its cluster's centre, over {arguments.spread} um")
                break

    if centres:
        points = list(centres.values())
        worst = 0.0
        far = 0
        worst_cell = None
        for x, y in logic:
            nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in points)
            if nearest > worst:
                worst = nearest
                worst_cell = (x, y)
            if nearest > arguments.distance ** 2:
                far += 1
        worst = math.sqrt(worst)
        print(f"spares: every logic cell within {worst:.1f} um of a cluster (limit {arguments.distance} um)")
        if far:
            failures.append(f"{far} logic cells lie over {arguments.distance} um from a cluster, the farthest "
                            f"{worst:.1f} um at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f})")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# written by scripts/check_spares.py from {arguments.def_file}, positions are cell centres in um\n")
            handle.write("cluster\tname\tcell\tx_um\ty_um\n")
            for number in sorted(clusters):
                for _, cell, name, (x, y) in sorted(clusters[number], key=lambda member: member[2]):
                    handle.write(f"{number}\t{name}\t{cell}\t{x:.3f}\t{y:.3f}\n")

    for failure in failures:
        print(f"spares: FAIL, {failure}")
    print("spares: pass" if not failures else f"spares: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
