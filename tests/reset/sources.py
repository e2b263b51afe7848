#!/usr/bin/env python3

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--replace", help="a file of ORIGINAL=COPY lines, for a mutated copy of the RTL")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    options = parser.parse_args()

    design = json.loads(pathlib.Path(options.design).read_text())
    files = list(design["files"])
    models = sorted(str(path) for path in pathlib.Path("sim").glob("*.sv"))
    if not models:
        sys.exit("no simulation models in sim/")

    if options.replace:
        for line in pathlib.Path(options.replace).read_text().split():
            original, _, copy = line.partition("=")
            if original not in files:
                sys.exit(f"{original} is not a file of {options.design}")
            files[files.index(original)] = copy

    for name in files + models + [options.bench]:
        if not pathlib.Path(name).is_file():
            sys.exit(f"missing source {name}")
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "files.f").write_text("\n".join(files + models + [options.bench]) + "\n")


if __name__ == "__main__":
    main()
