#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from frozen_checksums import Hierarchy, Unreadable, instance_key, read_gds, shape_key


def layer_names(lyp, lyt):
    names = {}
    try:
        for entry in ElementTree.parse(lyp).iter("properties"):
            source = entry.findtext("source") or ""
            name = entry.findtext("name") or ""
            match = re.fullmatch(r"(\d+)/(\d+)@1", source.strip())
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            if match and label:
                names[(int(match.group(1)), int(match.group(2)))] = label
        if lyt:
            # the reader's map of the routed layers names the die area, which the colour map leaves blank
            text = open(lyt).read()
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
                names.setdefault((int(layer), int(datatype)), name)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"layer names: {error}")
    if not names:
        raise Unreadable(f"{lyp}: no layer names")
    return names


def allowed_layers(names, allowed):
    numbers = set()
    for wanted in allowed:
        found = {layer for (layer, _), name in names.items() if name.split()[0] == wanted}
        if not found:
            raise Unreadable(f"no layer named {wanted}")
        numbers |= found
    return numbers


class Side:
    def __init__(self, path):
        self.layout = read_gds(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.hierarchy = Hierarchy(self.layout)
        self.layers = {name: index for index, name in self.hierarchy.layers.items()}
        self.placed = {}

    def digest(self, name):
        return self.hierarchy.digest.get((self.top.cell_index(), self.layers.get(name)))

    def pools(self, name):
        return self.hierarchy.pools.get((self.top.cell_index(), self.layers.get(name)), {})

    def own_shapes(self, name):
        if name not in self.layers:
            return Counter()
        return Counter(shape_key(shape) for shape in self.top.shapes(self.layers[name]).each())

    def instances(self, child):
        for parent in self.layout.cell(child).each_parent_inst():
            if parent.parent_cell_index() == self.top.cell_index():
                yield parent.child_inst()

    def placements(self, children):
        bag = Counter()
        for child in children:
            if child not in self.placed:
                self.placed[child] = Counter(instance_key(instance) for instance in self.instances(child))
            bag.update(self.placed[child])
        return bag

    def flatten(self, name, children, keys):
        # shapes of these placements of the children, in the top's coordinates
        layer = self.layers[name]
        remaining = Counter(keys)
        shapes = Counter()
        for child in children:
            for instance in self.instances(child):
                key = instance_key(instance)
                if remaining[key] <= 0:
                    continue
                remaining[key] -= 1
                for trans in instance.cell_inst.each_cplx_trans():
                    iterator = db.RecursiveShapeIterator(self.layout, instance.cell, layer)
                    while not iterator.at_end():
                        shapes[shape_key(iterator.shape(), trans * iterator.trans())] += 1
                        iterator.next()
        return shapes


def changed_shapes(frozen, eco, name):
    """Shapes on one layer, flattened, that only one side holds. Own shapes of the tops are compared
    directly; placements of equal children at equal places cancel, and the rest is flattened."""
    removed = frozen.own_shapes(name)
    added = eco.own_shapes(name)
    frozen_pools = frozen.pools(name)
    eco_pools = eco.pools(name)
    for digest in set(frozen_pools) | set(eco_pools):
        frozen_bag, frozen_children = frozen_pools.get(digest, (None, []))
        eco_bag, eco_children = eco_pools.get(digest, (None, []))
        if frozen_bag is not None and eco_bag is not None:
            if (frozen_bag.total, frozen_bag.count) == (eco_bag.total, eco_bag.count):
                continue
        frozen_keys = frozen.placements(frozen_children)
        eco_keys = eco.placements(eco_children)
        common = frozen_keys & eco_keys
        if frozen_children:
            removed.update(frozen.flatten(name, frozen_children, frozen_keys - common))
        if eco_children:
            added.update(eco.flatten(name, eco_children, eco_keys - common))
    common = removed & added
    return sum((removed - common).values()), sum((added - common).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="GDS of the frozen layout")
    parser.add_argument("--eco", required=True, help="GDS of the changed layout")
    parser.add_argument("--lyp", required=True, help="layer properties that name the layers")
    parser.add_argument("--lyt", help="technology whose LEF/DEF layer map names the rest")
    parser.add_argument("--allow", nargs="+", required=True, help="layers that may differ, by name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = layer_names(args.lyp, args.lyt)
        allowed = allowed_layers(names, args.allow)
        frozen = Side(args.frozen)
        eco = Side(args.eco)
        if frozen.layout.dbu != eco.layout.dbu:
            raise Unreadable(f"units differ: {frozen.layout.dbu} and {eco.layout.dbu} um")
        rows = []
        hierarchy_only = []
        for layer in sorted(set(frozen.layers) | set(eco.layers), key=lambda text: tuple(map(int, text.split("/")))):
            if frozen.digest(layer) == eco.digest(layer):
                continue
            removed, added = changed_shapes(frozen, eco, layer)
            if removed + added == 0:
                hierarchy_only.append(layer)
                continue
            number, datatype = map(int, layer.split("/"))
            rows.append((names.get((number, datatype), "unnamed"), layer, removed, added, number in allowed))
    except Unreadable as error:
        print(f"compare_masks: FAIL, {error}", file=sys.stderr)
        return 2

    lines = [f"frozen {args.frozen}", f"eco {args.eco}", f"allowed {' '.join(args.allow)}"]
    if rows:
        lines += ["", f"{'layer':<16} {'gds':>7} {'removed':>9} {'added':>9} {'changed':>9}  allowed"]
        for name, layer, removed, added, permitted in rows:
            lines.append(f"{name:<16} {layer:>7} {removed:>9} {added:>9} {removed + added:>9}  "
                         f"{'yes' if permitted else 'no'}")
    if hierarchy_only:
        lines += ["", f"the same shapes in other cells on {' '.join(hierarchy_only)}"]
    refused = [f"{name} ({layer})" for name, layer, _, _, permitted in rows if not permitted]
    if refused:
        lines += ["", f"FAIL: layers outside the allowed ones differ: {', '.join(refused)}"]
    elif rows:
        lines += ["", f"PASS: every layer that differs is allowed ({len(rows)} layers)"]
    else:
        lines += ["", "PASS: no layer differs"]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"compare_masks: {line}" if line else "" for line in lines))
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
