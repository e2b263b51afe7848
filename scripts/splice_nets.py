#!/usr/bin/env python3
"""Copy the wiring of the named nets from one DEF into another that has the same netlist."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


def net_entries(path, names):
    """Entries of the named nets in the NETS section of a DEF, as lists of lines."""
    entries = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if current is None:
                match = NET_START.match(line)
                if match and match.group(1) in names:
                    current = [line]
                    name = match.group(1)
                    if line.rstrip().endswith(";"):
                        entries[name] = current
                        current = None
                continue
            current.append(line)
            if line.rstrip().endswith(";"):
                entries[name] = current
                current = None
    return entries


def pins(entry):
    """Pins of a net entry, from its lines up to the first wiring statement."""
    head = []
    for line in entry:
        if "+ ROUTED" in line or "+ FIXED" in line or "+ COVER" in line:
            break
        head.append(line)
    return sorted(re.findall(r"\( (\S+) (\S+) \)", " ".join(head)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose other nets keep their wiring")
    parser.add_argument("--routed", required=True, help="DEF that holds the new wiring of the nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = {line.strip() for line in handle if line.strip()}
    routed = net_entries(args.routed, names)
    missing = sorted(names - set(routed))
    if missing:
        sys.exit(f"splice: {len(missing)} nets are not in {args.routed}: {' '.join(missing[:5])}")
    # a net left with one pin, such as a tie cell whose spares all went to the patch, has no wire
    unrouted = sorted(name for name, entry in routed.items()
                      if len(pins(entry)) > 1 and not any("ROUTED" in line for line in entry))
    if unrouted:
        sys.exit(f"splice: {len(unrouted)} nets have no wiring in {args.routed}: {' '.join(unrouted[:5])}")

    replaced = set()
    in_nets = False
    entry = None
    with open(args.base) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if entry is None:
                match = NET_START.match(line) if in_nets else None
                if not match or match.group(1) not in names:
                    out.write(line)
                    continue
                name = match.group(1)
                entry = []
            entry.append(line)
            if line.rstrip().endswith(";"):
                if pins(entry) != pins(routed[name]):
                    sys.exit(f"splice: net {name} has other pins in {args.routed}")
                out.writelines(routed[name])
                replaced.add(name)
                entry = None
    if replaced != names:
        sys.exit(f"splice: {len(names - replaced)} nets are not in {args.base}: {' '.join(sorted(names - replaced)[:5])}")
    print(f"splice: wiring of {len(replaced)} nets taken from {args.routed}")


if __name__ == "__main__":
    main()
