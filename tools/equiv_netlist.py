#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def strip_header(statement, removed, found):
    match = re.match(r"^(\s*module\s+\S+\s*)\((.*)\)\s*;\s*$", statement, re.S)
    if not match:
        sys.exit("equiv_netlist: cannot read the module header")
    ports = [port.strip() for port in match.group(2).split(",")]
    found.update(port for port in ports if port in removed)
    ports = [port for port in ports if port not in removed]
    return match.group(1).rstrip() + " (" + ",\n    ".join(ports) + ");"


def main():
    parser = argparse.ArgumentParser(description="copy a placed netlist for the equivalence check")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cells", action="append", default=[], metavar="PATTERN")
    parser.add_argument("--drop-instances", action="append", default=[], metavar="PATTERN",
                        help="instance names to leave out, such as the spare cells, whose outputs are open")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.read().split("\n")

    kept = []
    dropped = {}
    skipping = False
    in_header = False
    header = []
    header_ports = set()
    declared = set()
    for line in lines:
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue

        words = line.split()
        if words and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cells):
            dropped[words[0]] = dropped.get(words[0], 0) + 1
            skipping = not line.rstrip().endswith(";")
            continue
        instance = len(words) > 1 and words[0] not in ("wire", "input", "output", "inout", "assign")
        if instance and any(fnmatch.fnmatchcase(words[1].lstrip("\\"), pattern) for pattern in args.drop_instances):
            dropped[words[0]] = dropped.get(words[0], 0) + 1
            skipping = not line.rstrip().endswith(";")
            continue

        # port list of the module header
        if words and words[0] == "module" and not header:
            in_header = True
        if in_header:
            header.append(line)
            if line.rstrip().endswith(";"):
                in_header = False
                kept.append(strip_header(" ".join(header), args.remove_port, header_ports))
            continue

        # the removed output stays as an internal wire, so that its drivers still connect
        match = re.match(r"^(\s*)output(\s+(\[[^\]]+\]\s*)?)([\w$]+)\s*;", line)
        if match and match.group(4) in args.remove_port:
            declared.add(match.group(4))
            line = match.group(1) + "wire" + line[match.start(2):]

        kept.append(line)

    missing = [port for port in args.remove_port if port not in header_ports or port not in declared]
    if missing:
        sys.exit(f"equiv_netlist: no output port {', '.join(missing)} in {args.netlist}")

    text = "\n".join(kept)
    with open(args.out, "w") as target:
        target.write(text)

    for cell, count in sorted(dropped.items()):
        print(f"equiv_netlist: dropped {count} {cell}")
    print(f"equiv_netlist: removed output {', '.join(args.remove_port) or 'none'}")


if __name__ == "__main__":
    main()
