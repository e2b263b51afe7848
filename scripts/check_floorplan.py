#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MACRO_COLUMNS = {("1", "0"): "MY", ("1", "1"): "N", ("2", "0"): "MY", ("2", "1"): "N"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "rows": 0}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)END COMPONENTS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = None
        if place:
            location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"].append((name.replace("\\", ""), master, location))
    pins = re.search(r"\nPINS (\d+) ;(.*?)END PINS", text, re.S)
    if not pins:
        raise ValueError(f"{path}: no PINS")
    for entry in pins.group(2).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        if name in ("VDD", "VSS"):
            continue
        design["pins"][name] = (
            (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
            layer.group(1) if layer else None,
        )
    design["rows"] = len(re.findall(r"\nROW ", text))
    return design


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def instance_area(design, sizes, report):
    macro_area = 0.0
    cell_area = 0.0
    for name, master, _ in design["components"]:
        if master not in sizes:
            report.check(False, f"no LEF size for {master} ({name})")
            continue
        width, height = sizes[master]
        if master.startswith("fakeram7_") or master == "dsc_lane":
            macro_area += width * height
        else:
            cell_area += width * height
    return macro_area, cell_area


def check_lane(path, floorplan_path, sizes, report):
    design = read_def(path)
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(1.2 <= height / width <= 1.4, f"lane aspect {height / width:.2f} (1.3:1 wanted, 1.2 to 1.4 taken)")
    floorplan = read_def(floorplan_path)
    core_margin = 4 * 0.270
    core_area = (width - 2 * core_margin) * (height - 2 * core_margin)
    macro_area, cell_area = instance_area(floorplan, sizes, report)
    utilization = (macro_area + cell_area) / core_area
    report.check(0.55 <= utilization <= 0.63,
                 f"lane starting utilization {100 * utilization:.1f}% of the core, synthesized cells and macros "
                 "(62% with a margin for scan flops, so 55 to 63% before the swap)")
    macros = [c for c in design["components"] if c[1] == "fakeram7_128x64"]
    report.check(len(macros) == 32, f"lane macros: {len(macros)} of 32")
    for name, _, location in macros:
        match = re.search(r"u_buffer([12])\W+u_bank([0-7])_half([01])", name)
        if not match or not location:
            report.check(False, f"macro {name} is not placed or not named by buffer, bank and half")
            continue
        wanted = {"MY": ("FN",), "N": ("N",)}[MACRO_COLUMNS[(match.group(1), match.group(3))]]
        if location[2] not in wanted:
            report.check(False, f"macro {name} orientation {location[2]}, wanted {wanted[0]}")
    unplaced = [c[0] for c in design["components"] if c[2] is None]
    report.check(not unplaced, f"lane unplaced instances: {len(unplaced)}")
    wrong_side = [name for name, (point, _) in design["pins"].items() if point is None or edge_of(point, die) != "south"]
    report.check(not wrong_side, f"lane pins off the south (spine) edge: {len(wrong_side)} {wrong_side[:5]}")
    high = [name for name, (_, layer) in design["pins"].items() if layer not in ("M4", "M5", "M6")]
    report.check(not high, f"lane pins above M6 or below M4: {high[:5]}")
    flops = [c for c in design["components"] if re.match(r"DFF[HL]Q", c[1])]
    scan = [c for c in design["components"] if c[1].startswith("SDFH")]
    report.check(not flops and scan, f"lane flops: {len(scan)} scan flops, {len(flops)} plain flops")
    halo_breaks = keepout_breaks(design, sizes, 1.08)
    report.check(not halo_breaks, f"lane cells inside the 1.08 um macro keep-out: {len(halo_breaks)} {halo_breaks[:3]}")


def keepout_breaks(design, sizes, halo):
    boxes = []
    for name, master, location in design["components"]:
        if location and (master.startswith("fakeram7_") or master == "dsc_lane"):
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((location[0] - halo + 0.001, location[1] - halo + 0.001,
                          location[0] + width + halo - 0.001, location[1] + height + halo - 0.001))
    breaks = []
    for name, master, location in design["components"]:
        if not location or master.startswith("fakeram7_") or master == "dsc_lane":
            continue
        x, y = location[0], location[1]
        for box in boxes:
            if box[0] < x < box[2] and box[1] < y < box[3]:
                breaks.append(name)
                break
    return breaks


def check_top(path, sizes, report):
    design = read_def(path)
    die = design["die"]
    lanes = sorted((c for c in design["components"] if c[1] == "dsc_lane"), key=lambda c: c[0])
    report.check(len(lanes) == 6, f"top lanes: {len(lanes)} of 6")
    if len(lanes) != 6 or "dsc_lane" not in sizes:
        return
    lane_width, lane_height = sizes["dsc_lane"]
    placed = {}
    for name, _, location in lanes:
        number = int(name[-1])
        placed[number] = location
        wanted = "N" if number < 3 else "FS"
        report.check(location is not None and location[2] == wanted,
                     f"{name} orientation {location[2] if location else None}, wanted {wanted}")
    for row in ((0, 1, 2), (3, 4, 5)):
        for left, right in zip(row, row[1:]):
            gap = placed[right][0] - (placed[left][0] + lane_width)
            report.check(0 < gap <= 12.0, f"channel between u_lane{left} and u_lane{right}: {gap:.3f} um (at most 12)")
    spine_low = placed[3][1] + lane_height
    spine_high = placed[0][1]
    report.check(placed[0][1] > placed[3][1], "northern lanes stand north of the southern ones")
    sides = {"bf_": "west", "fo_": "east", "reg_": "north", "scan_": "south"}
    for prefix, side in sides.items():
        wrong = [n for n, (p, _) in design["pins"].items()
                 if n.startswith(prefix) and n != "reg_rst_n" and (p is None or edge_of(p, die) != side)]
        report.check(not wrong, f"top {prefix} pins off the {side} edge: {len(wrong)} {wrong[:3]}")
    for name in ("clk", "rst_n", "reg_rst_n"):
        point = design["pins"].get(name, (None, None))[0]
        report.check(point is not None and edge_of(point, die) == "west" and spine_low <= point[1] <= spine_high,
                     f"top {name} on the west edge at the spine")
    high = [name for name, (_, layer) in design["pins"].items() if layer not in ("M4", "M5", "M6", "M7")]
    report.check(not high, f"top pins above M7: {high[:5]}")
    # the scan pipeline registers at each end of a lane chain are plain flops by design
    pipeline = [c for c in design["components"] if re.match(r"DFF[HL]Q", c[1])
                and re.match(r"scan_(in|out)_stage\[\d+\]", c[0])]
    report.check(len(pipeline) == 96, f"top scan pipeline registers: {len(pipeline)} of 96")
    flops = [c for c in design["components"] if re.match(r"DFF[HL]Q", c[1]) and "sync" not in c[0]
             and c not in pipeline]
    report.check(not flops, f"top plain flops outside synchronizers and the scan pipeline: {len(flops)} {[f[0] for f in flops[:3]]}")
    halo_breaks = keepout_breaks(design, sizes, 0.0)
    report.check(not halo_breaks, f"top cells over a lane or table: {len(halo_breaks)} {halo_breaks[:3]}")


def check_settings(report):
    lane_place = open("flow/dsc_lane/place.tcl").read()
    report.check("-signal M2-M6" in lane_place, "lane routing layers end at M6")
    top_place = open("flow/dsc_top/place.tcl").read() if os.path.exists("flow/dsc_top/place.tcl") else ""
    report.check("-signal M2-M7" in top_place, "top routing layers end at M7")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--lane-floorplan", required=True)
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()
    report = Report()
    try:
        sizes = read_lef_sizes(arguments.lef)
        check_settings(report)
        check_lane(arguments.lane, arguments.lane_floorplan, sizes, report)
        if arguments.top:
            check_top(arguments.top, sizes, report)
        else:
            report.check(False, "no placed top given")
    except (OSError, ValueError) as error:
        report.check(False, f"cannot read: {error}")
    print(f"floorplan check: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
