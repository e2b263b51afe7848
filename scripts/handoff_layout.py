#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


def say(design, *words):
    print("handoff: layout", design, *words)


def netlist_ports(path):
    ports = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;")
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*\S+\s+\S+\s*\(", line) and not line.lstrip().startswith("module"):
                break
            match = declaration.match(line)
            if not match:
                continue
            name = match.group(5)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    if not ports:
        raise Unreadable(f"no ports in {path}")
    return ports


def liberty_ports(path):
    with open(path) as liberty:
        text = liberty.read()
    ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
    buses = set(re.findall(r'^\s*bus\("([^"]+)"\)', text, re.M))
    if not ports:
        raise Unreadable(f"no pins in {path}")
    # a bus group holds its bits as pins, so the bus name itself is no port
    return ports - buses


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    return layout


def edge_of(box, width, height):
    sides = {"west": box.left, "east": width - box.right, "south": box.bottom, "north": height - box.top}
    side = min(sides, key=sides.get)
    return side if sides[side] == 0 else "inside"


def check_lef(args, faults):
    layout = read(args.lef)
    cell = layout.cell(args.design)
    if cell is None:
        raise Unreadable(f"{args.lef}: no macro {args.design}")
    outline = None
    pins = {}
    obstructed = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        shapes = list(cell.shapes(index).each())
        if name == "OUTLINE":
            outline = db.Box()
            for shape in shapes:
                outline += shape.bbox()
        elif name.endswith(".OBS") and shapes:
            obstructed.add(name[:-4])
        elif name.endswith(".LABEL"):
            layer = name[:-6]
            for shape in shapes:
                if shape.is_text():
                    pins.setdefault(shape.text.string, set()).add(layer)
    if outline is None:
        raise Unreadable(f"{args.lef}: no outline")
    width, height = outline.width(), outline.height()
    say(args.design, "lef_size_um", width * layout.dbu, height * layout.dbu)

    # pin shapes by edge and layer, from the PIN purpose layers
    by_edge = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        if not name.endswith(".PIN"):
            continue
        layer = name[:-4]
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            # supply pins lie on the supply layer alone, as straps or, at the lane, as pieces of straps
            long_strap = box.height() > height / 2 or box.width() > width / 2
            edge = "grid" if long_strap or layer == args.supply_layer else edge_of(box, width, height)
            by_edge[(edge, layer)] = by_edge.get((edge, layer), 0) + 1
    for (edge, layer), count in sorted(by_edge.items()):
        say(args.design, "lef_pin_shapes", edge, layer, count)

    for supply in ("VDD", "VSS"):
        if args.supply_layer not in pins.get(supply, set()):
            faults.append(f"LEF has no {supply} pin on {args.supply_layer}")
    for layer in args.obstructed:
        if layer not in obstructed:
            faults.append(f"LEF has no obstruction on {layer}")
    say(args.design, "lef_obstructions", " ".join(sorted(obstructed)))
    inside = sum(count for (edge, _), count in by_edge.items() if edge == "inside")
    if inside:
        faults.append(f"{inside} signal pin shapes of the LEF do not touch an edge")
    return set(pins) - {"VDD", "VSS"}, (width * layout.dbu, height * layout.dbu)


def check_gds(args, size, faults):
    layout = read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    say(args.design, "gds_top_cells", " ".join(tops))
    if tops != [args.design]:
        faults.append(f"GDS top cells are {tops}, not {args.design} alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    say(args.design, "gds_box_um", f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    if box.left < -1e-6 or box.bottom < -1e-6 or box.right > size[0] + 1e-6 or box.top > size[1] + 1e-6:
        faults.append(f"GDS reaches outside the {size[0]:.3f} x {size[1]:.3f} um outline")

    # every cell below the top holds shapes, but for the SRAMs, which have no layout in the kit
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if cell.is_empty() or cell.bbox().empty():
            if not (allowed and allowed.fullmatch(cell.name)):
                empty.append(cell.name)
    if empty:
        faults.append(f"{len(empty)} empty cells in the GDS, first {empty[:5]}")

    for block in args.block:
        name, count = block.split("=")
        cell = layout.cell(name)
        placed = 0 if cell is None else sum(1 for _ in top.each_inst() if _.cell_index == cell.cell_index())
        say(args.design, "gds_block", name, placed, "placed")
        if placed != int(count):
            faults.append(f"GDS holds {placed} instances of {name}, not {count}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        say(args.design, "gds_block_content", name, cell.child_cells(), "cells", shapes, "shapes")
        if shapes == 0 or cell.child_cells() == 0:
            faults.append(f"{name} has no layout of its own in the GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--obstructed", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args()

    faults = []
    try:
        lef_pins, size = check_lef(args, faults)
        check_gds(args, size, faults)
        ports = netlist_ports(args.netlist)
        say(args.design, "ports", len(ports))
        if lef_pins != ports:
            faults.append(f"LEF and netlist ports differ: {sorted(lef_pins ^ ports)[:5]}")
        for liberty in args.liberty:
            if liberty_ports(liberty) != ports:
                faults.append(f"{liberty} and netlist ports differ: {sorted(liberty_ports(liberty) ^ ports)[:5]}")
    except (Unreadable, OSError) as error:
        print(f"handoff: layout {args.design} unreadable: {error}")
        return 2
    for fault in faults:
        print(f"handoff: layout {args.design} fault: {fault}")
    if faults:
        return 1
    say(args.design, "done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
