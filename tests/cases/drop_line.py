#!/usr/bin/env python3

import pathlib
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_line.py CASE OUTDIR")
    case_path = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])

    case = {}
    for number, line in enumerate(case_path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition(":")
        if not separator or key.strip() not in ("file", "drop", "expect"):
            sys.exit(f"{case_path}:{number}: not a case line: {line}")
        case[key.strip()] = value.strip()
    for key in ("file", "drop", "expect"):
        if key not in case:
            sys.exit(f"{case_path}: no '{key}:' line")

    lines = pathlib.Path(case["file"]).read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == case["drop"]]
    if len(hits) != 1:
        sys.exit(f"'{case['drop']}' found {len(hits)} times in {case['file']}, not once")
    del lines[hits[0]]

    out.mkdir(parents=True, exist_ok=True)
    copy = out / pathlib.Path(case["file"]).name
    copy.write_text("".join(lines))
    (out / "expect.txt").write_text(case["expect"] + "\n")
    (out / "replace.txt").write_text(f"{case['file']}={copy}\n")
    print(f"removed line {hits[0] + 1} of {case['file']}: {case['drop']}", file=sys.stderr)


if __name__ == "__main__":
    main()
