#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
WINDOWS = {"full": ("full_start_ns", "full_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


class Failure(Exception):
    pass


def simulation_netlist(source, target):
    """Copy a layout netlist without its physical-only cells, renaming instances that share a net's name,
    which the simulator refuses."""
    with open(source, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    nets = set()
    for line in lines:
        match = re.match(r"\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", line)
        if match:
            nets.add(match.group(1))
    kept = []
    dropped = renamed = 0
    for line in lines:
        if re.fullmatch(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;", line):
            dropped += 1
            continue
        match = re.match(r"(\s*[A-Za-z_]\w*\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\(.*)$", line)
        if match and match.group(2) in nets and match.group(1).strip() not in ("wire", "input", "output", "inout"):
            name = match.group(2)
            name = f"{name}_cell " if name.startswith("\\") else f"{name}_cell"
            line = match.group(1) + name + match.group(3)
            renamed += 1
        kept.append(line)
    with open(target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"power_windows: {target}: {dropped} physical-only instances dropped, {renamed} instances renamed")


def netlist_pins(path):
    """Return {instance: [(pin, net)]} of a flat gate netlist, with escaped names unescaped."""
    connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    header = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    pins = {}
    statement = ""
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = header.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found = [(pin, net.strip().lstrip("\\")) for pin, net in connection.findall(statement)]
                if found:
                    pins[match.group(2).lstrip("\\")] = found
            statement = ""
    if not pins:
        raise Failure(f"{path}: no instance with connections")
    return pins


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def run_bench(executable, plusargs, log, saif=None, stop_ns=None):
    command = [executable] + plusargs.split()
    if saif:
        command.append(f"+saif={saif}")
    if stop_ns is not None:
        command.append(f"+stop_ns={stop_ns}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text


def figures_of(text, log):
    found = {}
    for name in FIGURES:
        match = re.search(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
        if not match:
            raise Failure(f"{log}: no FIGURE {name}")
        found[name] = int(match.group(1))
    return found


def read_saif(path, scope):
    """Return the duration and the nets of one instance path of a SAIF file, as name: (T1, TC)."""
    wanted = scope.split("/")
    stack = []
    in_net = False
    nets = {}
    duration = None
    found = False
    net_line = re.compile(r"\s*\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")
    with open(path, encoding="utf-8", errors="strict") as handle:
        for line in handle:
            stripped = line.strip()
            if in_net:
                if stripped == ")":
                    in_net = False
                elif stack == wanted:
                    match = net_line.match(line)
                    if not match:
                        raise Failure(f"{path}: unreadable line '{stripped[:80]}'")
                    nets[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped.split()[1])
                found = found or stack == wanted
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")" and stack:
                stack.pop()
            elif stripped.startswith("(DURATION "):
                duration = int(stripped[len("(DURATION "):].rstrip(")"))
    if duration is None:
        raise Failure(f"{path}: no DURATION, the run did not close its activity file")
    if not found:
        raise Failure(f"{path}: no instance {scope}")
    if not nets:
        raise Failure(f"{path}: instance {scope} has no nets")
    return duration, nets


def write_window(start_file, end_file, scope, name, target, timescale_ps, pins=None):
    start_duration, start_nets = read_saif(start_file, scope)
    end_duration, end_nets = read_saif(end_file, scope)
    duration = end_duration - start_duration
    if duration <= 0:
        raise Failure(f"{end_file} does not end after {start_file}")
    if set(start_nets) != set(end_nets):
        raise Failure(f"{start_file} and {end_file} hold different nets of {scope}")
    activity = {}
    for net, (end_high, end_toggles) in end_nets.items():
        start_high, start_toggles = start_nets[net]
        high = end_high - start_high
        toggles = end_toggles - start_toggles
        if high < 0 or high > duration or toggles < 0:
            raise Failure(f"{net}: activity of {start_file} is not a prefix of {end_file}")
        activity[net] = f"(T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles})"
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             f"(TIMESCALE {timescale_ps}ps)", f"(DURATION {duration})", f" (INSTANCE {name}", "  (NET"]
    lines += [f"   ({net} {value})" for net, value in activity.items()]
    lines.append("  )")

    # activity is read for pins, so every cell gets its pins' nets; the simulator writes bus bits as name\[i\]
    known = {net.replace("\\", ""): value for net, value in activity.items()}
    annotated = missed = 0
    for instance, connections in (pins or {}).items():
        entries = []
        for pin, net in connections:
            if net in known:
                entries.append(f"    ({pin} {known[net]})")
                annotated += 1
            else:
                missed += 1
        if entries:
            lines += [f"  (INSTANCE {saif_name(instance)}", "   (NET"] + entries + ["   )", "  )"]
    lines += [" )", ")"]
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if pins is not None:
        print(f"power_windows: {target}: {annotated} cell pins from the nets, {missed} on nets the simulator "
              f"did not trace")
    return duration, len(end_nets)


def windows(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.figures) as handle:
        figures = figures_of(handle.read(), arguments.figures)
    if not figures["full_start_ns"] < figures["full_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        raise Failure(f"{arguments.figures}: windows out of order: {figures}")
    print("power_windows: " + ", ".join(f"{name} {value}" for name, value in figures.items()))

    # the whole run proves the netlists and the windows; each other run stops at one end of a window
    stops = sorted(set(figures.values()))
    saifs = {stop: os.path.join(arguments.out, f"to_{stop}.saif") for stop in stops}
    whole_log = os.path.join(arguments.out, "whole.log")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        whole = pool.submit(run_bench, arguments.bench, arguments.plusargs, whole_log)
        jobs = {stop: pool.submit(run_bench, arguments.bench, arguments.plusargs,
                                  os.path.join(arguments.out, f"to_{stop}.log"), saifs[stop], stop)
                for stop in stops}
        status, text = whole.result()
        last = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
        if status != 0 or not last or last[-1] != "PASS" or "BENCH FAIL" in text:
            raise Failure(f"{whole_log}: the workload did not end in BENCH PASS (exit {status})")
        if figures_of(text, whole_log) != figures:
            raise Failure(f"{whole_log}: the windows differ from those of {arguments.figures}")
        for stop, job in jobs.items():
            status, text = job.result()
            if status != 0 or f"WINDOW stop_ns {stop}" not in text or "BENCH FAIL" in text:
                raise Failure(f"{arguments.out}/to_{stop}.log: the run did not stop cleanly at {stop} ns "
                              f"(exit {status})")

    with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
        for window, (start, end) in WINDOWS.items():
            handle.write(f"{window} {figures[start]} {figures[end]}\n")
    netlists = dict(entry.split("=", 1) for entry in arguments.netlist)
    for scope in arguments.scope:
        label, path = scope.split("=", 1)
        pins = netlist_pins(netlists[label]) if label in netlists else None
        for window, (start, end) in WINDOWS.items():
            target = os.path.join(arguments.out, f"{label}_{window}.saif")
            duration, count = write_window(saifs[figures[start]], saifs[figures[end]], path,
                                           path.split("/")[-1], target, 1, pins)
            print(f"power_windows: {target}: {count} nets over {duration / 1000:.1f} ns")


def main():
    parser = argparse.ArgumentParser(description="Activity of the workload's full-load and idle windows.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="prepare a layout netlist for simulation")
    netlist.add_argument("source")
    netlist.add_argument("target")
    run = commands.add_parser("run", help="run the bench and write one SAIF file for each window and scope")
    run.add_argument("--bench", required=True, help="the built simulation")
    run.add_argument("--figures", required=True, help="log of the workload on the RTL, with its FIGURE lines")
    run.add_argument("--plusargs", default="+test=workload +seed=1 +period_ns=0.714")
    run.add_argument("--scope", action="append", required=True, help="LABEL=INSTANCE/PATH of the SAIF")
    run.add_argument("--netlist", action="append", default=[],
                     help="LABEL=NETLIST whose cell pins take the activity of their nets")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "netlist":
            simulation_netlist(arguments.source, arguments.target)
        else:
            windows(arguments)
    except (Failure, OSError, UnicodeDecodeError) as error:
        print(f"power_windows: FAIL, {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
