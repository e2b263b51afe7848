#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys


NET = re.compile(r"\s*-\s+(\S+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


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
        pin = None
        with handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": "", "size": (0.0, 0.0), "inputs": [], "outputs": []}
                elif macro and words and words[0] == "CLASS":
                    cells[macro]["class"] = " ".join(words[1:])
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        cells[macro]["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        cells[macro]["outputs"].append(pin)
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not cells:
        raise Unreadable("the LEF files name no cell")
    return cells


def read_def(path, prefix):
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

    # pins of the spares by net; only nets that name a spare are read
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Unreadable(f"{path}: no NETS")
    connections = collections.defaultdict(dict)
    loads = collections.defaultdict(list)
    for entry in text[start:end].split(";")[1:]:
        if prefix not in entry:
            continue
        match = NET.match(entry)
        if not match:
            raise Unreadable(f"{path}: unreadable net '{entry.strip()[:60]}'")
        net = match.group(1).replace("\\", "")
        position = match.end()
        while True:
            pin = CONNECTION.match(entry, position)
            if not pin:
                break
            instance, name = pin.group(1).replace("\\", ""), pin.group(2).replace("\\", "")
            if instance.startswith(prefix):
                connections[instance][name] = net
            loads[net].append(instance)
            position = pin.end()
    return components, connections, loads



def main():
    parser = argparse.ArgumentParser(
        description="Check the spare clusters of a placed or final DEF: the share of spare gates left among the "
                    "level's logic cells, one mix in every cluster, and the distance from every logic cell to "
                    "the nearest cluster with gates left. A spare with an input off its cluster's tie nets, or "
                    "an output on a net, is in use. Exit 1 on a failed check, 2 on an unreadable input.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--share", type=float, nargs=2, default=(0.75, 1.5), metavar=("LOW", "HIGH"),
                        help="percent of the logic cells that the spare gates left may make up")
    parser.add_argument("--distance", type=float, default=25.0, help="um from any logic cell to a cluster")
    parser.add_argument("--spread", type=float, default=10.0, help="um from any spare to its cluster's centre")
    parser.add_argument("--list", help="file for every spare's name, cell and position, those in use apart")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef)
        components, connections, loads = read_def(arguments.def_file, arguments.prefix)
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

    # spares in use
    used = {}
    for number, members in clusters.items():
        ties = {f"{arguments.prefix}{number}_lo", f"{arguments.prefix}{number}_hi"}
        own = {name for _, _, name, _ in members}
        for _, cell, name, centre in members:
            pins = connections.get(name, {})
            if not cells[cell]["inputs"] + cells[cell]["outputs"]:
                print(f"spares: FAIL, the LEF gives no pin directions for {cell}")
                return 2
            driven = [pins[pin] for pin in cells[cell]["outputs"] if pin in pins]
            if cell.startswith("TIE"):
                # a tie cell is in use once its net reaches a pin outside the cluster's spares
                if any(load not in own for net in driven for load in loads[net]):
                    used[name] = driven
                continue
            open_inputs = [pin for pin in cells[cell]["inputs"] if pin not in pins]
            if open_inputs:
                failures.append(f"{name} has open inputs {' '.join(open_inputs)}")
            if driven or any(pins[pin] not in ties for pin in cells[cell]["inputs"] if pin in pins):
                used[name] = driven
                if not driven:
                    failures.append(f"{name} is in use but drives no net")
                logic.append(centre)

    gates = sum(1 for members in clusters.values() for _, cell, name, _ in members
                if not cell.startswith("TIE") and name not in used)
    ties = sum(1 for members in clusters.values() for _, cell, _, _ in members if cell.startswith("TIE"))
    for number in sorted(clusters):
        for _, cell, name, (x, y) in sorted(clusters[number], key=lambda member: member[2]):
            if name in used:
                print(f"spares: in use {name} {cell} at ({x:.3f}, {y:.3f}) drives {' '.join(used[name]) or 'no net'}")
    share = 100.0 * gates / len(logic)
    low, high = arguments.share
    gates_used = sum(1 for members in clusters.values() for _, cell, name, _ in members
                     if not cell.startswith("TIE") and name in used)
    in_use = f", {gates_used} more in use" if gates_used else ""
    print(f"spares: {gates} spare gates and {ties} tie cells in {len(clusters)} clusters{in_use}, "
          f"{share:.2f}% of {len(logic)} logic cells (limits {low}% to {high}%)")
    if not low <= share <= high:
        failures.append(f"spare gates are {share:.2f}% of the logic cells, outside {low}% to {high}%")

    # the mix and spread as placed, the spares in use included, because a metal fix changes no cell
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

    # reach to the clusters that still hold a spare gate
    left = {number: {kind for kind, cell, name, _ in members if not cell.startswith("TIE") and name not in used}
            for number, members in clusters.items()}
    reach = [number for number in sorted(centres) if left[number]]
    nearest = []
    if reach:
        worst = 0.0
        far = 0
        worst_cell = None
        points = [(number, centres[number][0], centres[number][1]) for number in reach]
        for x, y in logic:
            distance = math.inf
            for n, cx, cy in points:
                square = (x - cx) ** 2 + (y - cy) ** 2
                if square < distance:
                    distance, number = square, n
            nearest.append(number)
            if distance > worst:
                worst = distance
                worst_cell = (x, y)
            if distance > arguments.distance ** 2:
                far += 1
        worst = math.sqrt(worst)
        print(f"spares: every logic cell within {worst:.1f} um of a cluster (limit {arguments.distance} um)")
        if far:
            failures.append(f"{far} logic cells lie over {arguments.distance} um from a cluster, the farthest "
                            f"{worst:.1f} um at ({worst_cell[0]:.1f}, {worst_cell[1]:.1f})")
    elif clusters:
        failures.append("no cluster holds a spare gate")

    # one gate in use takes some cells past the limit for its kind, so the reach of each kind in use is a
    # figure that is not judged; it is measured again only for the cells whose nearest cluster lacks it
    for kind in sorted({kind for members in clusters.values() for kind, cell, name, _ in members
                        if name in used and not cell.startswith("TIE")}):
        holders = [number for number in reach if kind in left[number]]
        if not holders:
            print(f"spares: no spare {kind} left")
            continue
        worst_kind = worst ** 2
        for (x, y), number in zip(logic, nearest):
            if kind not in left[number]:
                worst_kind = max(worst_kind, min((x - centres[n][0]) ** 2 + (y - centres[n][1]) ** 2 for n in holders))
        print(f"spares: every logic cell within {math.sqrt(worst_kind):.1f} um of a spare {kind} left (not judged)")

    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write(f"# written by scripts/check_spares.py from {arguments.def_file}, positions are cell centres in um\n")
            handle.write(f"# spares in use: {len(used)}, with the nets they drive\n")
            handle.write("cluster\tname\tcell\tx_um\ty_um\tdrives\n")
            for number in sorted(clusters):
                for _, cell, name, (x, y) in sorted(clusters[number], key=lambda member: member[2]):
                    if name in used:
                        handle.write(f"{number}\t{name}\t{cell}\t{x:.3f}\t{y:.3f}\t{' '.join(used[name]) or '-'}\n")
            handle.write(f"# spares left: {sum(len(members) for members in clusters.values()) - len(used)}\n")
            handle.write("cluster\tname\tcell\tx_um\ty_um\n")
            for number in sorted(clusters):
                for _, cell, name, (x, y) in sorted(clusters[number], key=lambda member: member[2]):
                    if name not in used:
                        handle.write(f"{number}\t{name}\t{cell}\t{x:.3f}\t{y:.3f}\n")

    for failure in failures:
        print(f"spares: FAIL, {failure}")
    print("spares: pass" if not failures else f"spares: {len(failures)} checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
