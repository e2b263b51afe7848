#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import klayout.db as db

# sections of a DEF, each closed by END and its name
SECTIONS = {
    "PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
}
MODULUS = 1 << 256


class Unreadable(Exception):
    pass


class Multiset:
    """Digest of a bag of strings that does not depend on their order: the sum of their hashes,
    so that two bags are joined by adding their sums."""

    __slots__ = ("total", "count")

    def __init__(self):
        self.total = 0
        self.count = 0

    def add(self, text):
        value = int.from_bytes(hashlib.blake2b(text.encode(), digest_size=32).digest(), "little")
        self.total = (self.total + value) % MODULUS
        self.count += 1

    def join(self, other):
        self.total = (self.total + other.total) % MODULUS
        self.count += other.count

    def digest(self):
        return self.total.to_bytes(32, "little").hex()


# def: statements by section, comments and HISTORY left out, whitespace and order of statements ignored
def def_items(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    items = {}
    declared = {}
    section = None
    statement = []
    ended = False
    with open(path, encoding="latin-1") as stream:
        for number, line in enumerate(stream, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            if ended:
                raise Unreadable(f"{path}:{number}: text after END DESIGN")
            if not statement:
                if tokens[0] == "END":
                    if len(tokens) != 2 or tokens[1] != (section or "DESIGN"):
                        raise Unreadable(f"{path}:{number}: unexpected {line.strip()}")
                    if section is None:
                        ended = True
                    section = None
                    continue
                if section is None and tokens[0] in SECTIONS:
                    section = tokens[0]
                    items.setdefault(section, Multiset())
                    if len(tokens) == 3 and tokens[2] == ";" and tokens[1].isdigit():
                        declared[section] = int(tokens[1])
                    elif len(tokens) != 1:
                        raise Unreadable(f"{path}:{number}: unparsed section start {line.strip()}")
                    continue
            statement.extend(tokens)
            if statement[-1].endswith(";"):
                name = section or statement[0]
                if name != "HISTORY":
                    items.setdefault(name, Multiset()).add(" ".join(statement))
                statement = []
    if not ended or statement:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    for name, count in declared.items():
        if items[name].count != count:
            raise Unreadable(f"{path}: {name} declares {count} statements and holds {items[name].count}")
    if "DESIGN" not in items:
        raise Unreadable(f"{path}: no DESIGN statement")
    return {("def", name): (bag.count, bag.digest()) for name, bag in items.items()}


# gds: every shape as its polygon (boxes and paths converted) or its text
def shape_key(shape, trans=None):
    if shape.is_text():
        text = shape.text if trans is None else shape.text.transformed(trans)
        return f"text {text.string!r} {text.trans} {text.size} {text.font} {text.halign} {text.valign}"
    polygon = shape.polygon
    if polygon is None:
        raise Unreadable(f"a shape that is neither polygon, box, path nor text: {shape}")
    return str(polygon if trans is None else polygon.transformed(trans))


def instance_key(instance):
    key = str(instance.cplx_trans)
    if instance.is_regular_array():
        key += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def instance_count(instance):
    return instance.na * instance.nb if instance.is_regular_array() else 1


def read_gds(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    if not layout.top_cells():
        raise Unreadable(f"{path}: no cells")
    return layout


class Hierarchy:
    """Digest of each cell on each layer from its own shapes and, for every child with shapes on that
    layer, the child's digest and the bag of places where it is placed. Children whose digests are equal
    are pooled, so that two cells with the same shapes may trade places. Equal digests mean equal
    flattened shapes; a hierarchy rearranged around the same shapes gives other digests."""

    def __init__(self, layout):
        self.layout = layout
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[index] = f"{info.layer}/{info.datatype}"
        self.digest = {}
        self.count = {}
        self.pools = {}
        for cell_index in layout.each_cell_bottom_up():
            self.add_cell(layout.cell(cell_index))

    def add_cell(self, cell):
        placements = {}
        for instance in cell.each_inst():
            bag = placements.get(instance.cell_index)
            if bag is None:
                bag = placements[instance.cell_index] = [Multiset(), 0]
            bag[0].add(instance_key(instance))
            bag[1] += instance_count(instance)
        for layer in self.layers:
            own = Multiset()
            for shape in cell.shapes(layer).each():
                own.add(shape_key(shape))
            count = own.count
            pools = {}
            for child, (bag, elements) in placements.items():
                child_digest = self.digest.get((child, layer))
                if child_digest is None:
                    continue
                pool = pools.setdefault(child_digest, (Multiset(), []))
                pool[0].join(bag)
                pool[1].append(child)
                count += self.count[(child, layer)] * elements
            if count == 0:
                continue
            digest = hashlib.blake2b(digest_size=32)
            digest.update(f"own {own.count} {own.digest()}\n".encode())
            for child_digest in sorted(pools):
                bag = pools[child_digest][0]
                digest.update(f"{child_digest.hex()} {bag.count} {bag.digest()}\n".encode())
            key = (cell.cell_index(), layer)
            self.digest[key] = digest.digest()
            self.count[key] = count
            if cell.is_top():
                self.pools[key] = pools

    def top_items(self):
        tops = self.layout.top_cells()
        items = {
            ("gds", "units"): (1, repr(self.layout.dbu)),
            ("gds", "top"): (len(tops), ",".join(sorted(cell.name for cell in tops))),
        }
        for layer, name in self.layers.items():
            found = sorted(
                (self.digest[(cell.cell_index(), layer)], self.count[(cell.cell_index(), layer)])
                for cell in tops if (cell.cell_index(), layer) in self.digest
            )
            if found:
                digest = hashlib.blake2b(b"".join(value for value, _ in found), digest_size=32)
                items[("gds", name)] = (sum(count for _, count in found), digest.hexdigest())
        return items


def gds_items(path):
    return Hierarchy(read_gds(path)).top_items()


def order(key):
    kind, name = key
    if kind == "gds" and "/" in name:
        layer, datatype = name.split("/")
        return (kind, 1, int(layer), int(datatype), "")
    return (kind, 0, 0, 0, name)


def read_checksums(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    items = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 4 or words[0] not in ("def", "gds") or not words[2].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()}")
            items[(words[0], words[1])] = (int(words[2]), words[3])
    kinds = {kind for kind, _ in items}
    if kinds != {"def", "gds"}:
        raise Unreadable(f"{path}: no {' and no '.join(sorted({'def', 'gds'} - kinds))} checksums")
    return items


def write(args):
    items = def_items(args.def_file)
    items.update(gds_items(args.gds))
    with open(args.out, "w") as out:
        out.write(f"# scripts/frozen_checksums.py write, from the build of commit {args.commit} "
                  f"({os.path.basename(args.def_file)} and {os.path.basename(args.gds)})\n")
        for key in sorted(items, key=order):
            count, digest = items[key]
            out.write(f"{key[0]} {key[1]} {count} {digest}\n")
    print(f"frozen_checksums: {len(items)} checksums written to {args.out}")
    return 0


def compare(args):
    expected = read_checksums(args.checksums)
    found = def_items(args.def_file)
    found.update(gds_items(args.gds))
    faults = 0
    for key in sorted(set(expected) | set(found), key=order):
        name = " ".join(key)
        if key not in found:
            print(f"frozen_checksums: missing {name} ({expected[key][0]} items expected)")
        elif key not in expected:
            print(f"frozen_checksums: new {name} ({found[key][0]} items)")
        elif found[key] != expected[key]:
            print(f"frozen_checksums: differs {name} ({found[key][0]} items, {expected[key][0]} expected)")
        else:
            continue
        faults += 1
    if faults:
        print(f"frozen_checksums: FAIL, {faults} items differ from {args.checksums}")
        return 1
    print(f"frozen_checksums: {len(expected)} items equal to {args.checksums}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    writer = modes.add_parser("write")
    writer.add_argument("--commit", required=True, help="commit whose build the DEF and GDS are")
    writer.add_argument("--out", required=True)
    comparer = modes.add_parser("compare")
    comparer.add_argument("--checksums", required=True)
    for mode in (writer, comparer):
        mode.add_argument("--def", dest="def_file", required=True)
        mode.add_argument("--gds", required=True)
    args = parser.parse_args()
    try:
        return write(args) if args.mode == "write" else compare(args)
    except Unreadable as error:
        print(f"frozen_checksums: FAIL, {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
