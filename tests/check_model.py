#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import dsc_model as model

RECORD = re.compile(r"(?:^|[\s:])(VOLUME|TABLE|DIGEST)\s+(\S+)\s+(\d+)(?:\s+(.*?))?\s*$")
VOLUME_KEYS = ("X", "Y", "Z", "NS", "W", "RANGE_START", "RANGE_STEP", "BACKGROUND", "SEED", "SHIFT")


class LogError(Exception):
    pass


def parse_volume(text):
    fields = dict(item.split("=", 1) for item in text.split() if "=" in item)
    missing = [key for key in VOLUME_KEYS if key not in fields]
    if missing:
        raise LogError(f"VOLUME line lacks {', '.join(missing)}")
    values = {key: model.parse_number(fields[key]) for key in VOLUME_KEYS}
    if values["RANGE_START"] >= 1 << (model.RANGE_START_BITS - 1):
        values["RANGE_START"] = model.signed(values["RANGE_START"], model.RANGE_START_BITS)
    return values


def parse_table(text):
    parts = text.split()
    if len(parts) != 3 or parts[0] not in ("beam", "elev"):
        raise LogError("TABLE line is not '<beam|elev> <z> <word>'")
    return parts[0], int(parts[1]), model.parse_number(parts[2])


def parse_digest(text):
    parts = text.split()
    if len(parts) != 1:
        raise LogError("DIGEST line is not '<crc32 hex>'")
    return int(parts[0], 16)


def read_logs(paths):
    volumes, tables, digests = {}, {}, []
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for number, line in enumerate(handle, 1):
                match = RECORD.search(line)
                if not match:
                    continue
                kind, run, volume, rest = match.group(1), match.group(2), int(match.group(3)), match.group(4) or ""
                key = (run, volume)
                try:
                    if kind == "VOLUME":
                        values = parse_volume(rest)
                        if volumes.get(key, values) != values:
                            raise LogError("a second VOLUME line differs from the first")
                        volumes[key] = values
                    elif kind == "TABLE":
                        name, z, word = parse_table(rest)
                        entries = tables.setdefault(key, {})
                        if entries.get((name, z), word) != word:
                            raise LogError(f"a second {name} word for row {z} differs from the first")
                        entries[(name, z)] = word
                    else:
                        digests.append((key, parse_digest(rest), f"{path}:{number}"))
                except (LogError, ValueError) as error:
                    raise LogError(f"{path}:{number}: {error}") from None
    return volumes, tables, digests


def build_volume(key, values, entries):
    depth = values["Z"]
    beam, elev = [], []
    for name, table in (("beam", beam), ("elev", elev)):
        missing = [z for z in range(depth) if (name, z) not in entries]
        if missing:
            raise LogError(f"no TABLE {name} line for rows {missing[0]} to {missing[-1]}"
                           if len(missing) > 1 else f"no TABLE {name} line for row {missing[0]}")
        table.extend(entries[(name, z)] for z in range(depth))
    volume = model.Volume(width=values["X"], height=values["Y"], depth=depth, samples=values["NS"],
                          window_beats=values["W"], range_start=values["RANGE_START"],
                          range_step=values["RANGE_STEP"], background=values["BACKGROUND"],
                          seed=values["SEED"], shift=values["SHIFT"], number=key[1],
                          beam_table=tuple(beam), elev_table=tuple(elev))
    problems = volume.problems()
    if problems:
        raise LogError("illegal volume: " + "; ".join(problems))
    return volume


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare testbench volume digests with the reference model")
    parser.add_argument("logs", nargs="+", type=Path)
    arguments = parser.parse_args(argv)

    try:
        volumes, tables, digests = read_logs(arguments.logs)
    except (OSError, LogError) as error:
        print(f"FAIL {error}")
        return 1
    if not digests:
        print(f"FAIL no DIGEST line in {', '.join(map(str, arguments.logs))}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    computed = {}
    for key, logged, where in digests:
        run, number = key
        try:
            if key not in volumes:
                raise LogError("no VOLUME line")
            if key not in tables:
                raise LogError("no TABLE lines")
            if key not in computed:
                volume = build_volume(key, volumes[key], tables[key])
                computed[key] = model.volume_digest(model.compute_volume(volume))
        except LogError as error:
            print(f"FAIL run {run} volume {number} ({where}): {error}")
            failed += 1
            continue
        if computed[key] == logged:
            print(f"ok   run {run} volume {number} digest {logged:08x}")
            passed += 1
        else:
            print(f"FAIL run {run} volume {number} ({where}): log digest {logged:08x}, "
                  f"model digest {computed[key]:08x}")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
