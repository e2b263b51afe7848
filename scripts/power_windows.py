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


def run_bench(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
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
    """Return the duration in ps and the nets of one instance of a SAIF file, as name: (T0, T1, TX, TC).
    The scope is a dotted instance path."""
    wanted = scope.split(".")
    stack = []
    in_net = False
    nets = {}
    duration = None
    timescale = False
    found = False
    state = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
    net_line = re.compile(r"\s*\((\S+)((?: \((?:T0|T1|TZ|TX|TB|TC) \d+\))+)\)\s*$")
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
                    values = dict((key, int(value)) for key, value in state.findall(match.group(2)))
                    if not {"T0", "T1", "TC"} <= set(values):
                        raise Failure(f"{path}: no T0, T1 or TC in '{stripped[:80]}'")
                    nets[match.group(1)] = (values["T0"], values["T1"], values.get("TX", 0), values["TC"])
            elif stripped.startswith("(INSTANCE "):
                stack.append(stripped.split()[1])
                found = found or stack == wanted
            elif stripped == "(NET":
                in_net = True
            elif stripped == ")" and stack:
                stack.pop()
            elif stripped.startswith("(DURATION "):
                duration = int(stripped[len("(DURATION "):].rstrip(")"))
            elif stripped.startswith("(TIMESCALE "):
                if not re.fullmatch(r"\(TIMESCALE 1 ?ps\)", stripped):
                    raise Failure(f"{path}: '{stripped}', where the bench counts in 1 ps")
                timescale = True
    if duration is None or not timescale:
        raise Failure(f"{path}: no DURATION or TIMESCALE, the run did not close its activity file")
    if not found:
        raise Failure(f"{path}: no instance {scope}")
    if not nets:
        raise Failure(f"{path}: instance {scope} has no nets")
    return duration, nets


def write_window(source, scope, length_ns, target, pins=None):
    """Write the activity of one window, read from the scope of a file that covers exactly the window, with
    every cell pin of the netlist given the activity of its net."""
    duration, nets = read_saif(source, scope)
    if duration != length_ns * 1000:
        raise Failure(f"{source}: covers {duration / 1000:g} ns, not the window's {length_ns} ns")
    unknown = 0
    activity = {}
    for net, (low, high, unknown_time, toggles) in nets.items():
        if low + high + unknown_time != duration:
            raise Failure(f"{source}: {net}: T0, T1 and TX do not add up to the duration")
        if unknown_time:
            unknown += 1
        activity[net] = f"(T0 {low}) (T1 {high}) (TZ 0) (TX {unknown_time}) (TB 0) (TC {toggles})"
    if unknown:
        raise Failure(f"{source}: {unknown} nets of {scope} are unknown (x) for part of the window")
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1ps)", f"(DURATION {duration})", f" (INSTANCE {scope.split('.')[-1]}", "  (NET"]
    lines += [f"   ({net} {value})" for net, value in activity.items()]
    lines.append("  )")

    # activity is read for pins, so every cell gets its pins' nets; bus bits are written as name\[i\]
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
    return len(nets)


def windows(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.figures) as handle:
        figures = figures_of(handle.read(), arguments.figures)
    if not figures["full_start_ns"] < figures["full_end_ns"] <= figures["idle_start_ns"] < figures["idle_end_ns"]:
        raise Failure(f"{arguments.figures}: windows out of order: {figures}")
    print("power_windows: " + ", ".join(f"{name} {value}" for name, value in figures.items()))

    # the whole run proves the netlists and the windows; each window's run counts activity from the window's
    # start and stops at its end
    label, scope = arguments.scope.split("=", 1)
    bench = f"{arguments.simulator} {arguments.plusargs}"
    whole_log = os.path.join(arguments.out, "whole.log")
    raw = {window: os.path.join(arguments.out, f"{label}_{window}_run.saif") for window in WINDOWS}
    for path in raw.values():
        if os.path.exists(path):
            os.remove(path)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        jobs = {}
        for window, (start, end) in WINDOWS.items():
            activity = arguments.activity.format(file=raw[window], scope=scope, start_ps=figures[start] * 1000)
            jobs[window] = pool.submit(run_bench, f"{bench} +stop_ns={figures[end]} {activity}",
                                       os.path.join(arguments.out, f"{label}_{window}_run.log"))
        whole = pool.submit(run_bench, bench, whole_log)
        status, text = whole.result()
        last = re.findall(r"^BENCH (PASS|FAIL)\b", text, re.M)
        if status != 0 or not last or last[-1] != "PASS" or "BENCH FAIL" in text:
            raise Failure(f"{whole_log}: the workload did not end in BENCH PASS (exit {status})")
        if figures_of(text, whole_log) != figures:
            raise Failure(f"{whole_log}: the windows differ from those of {arguments.figures}")
        for window, job in jobs.items():
            status, text = job.result()
            stop = figures[WINDOWS[window][1]]
            if status != 0 or f"WINDOW stop_ns {stop}" not in text or "BENCH FAIL" in text:
                raise Failure(f"{arguments.out}/{label}_{window}_run.log: the run did not stop cleanly at {stop} ns "
                              f"(exit {status})")

    pins = netlist_pins(arguments.netlist) if arguments.netlist else None
    for window, (start, end) in WINDOWS.items():
        target = os.path.join(arguments.out, f"{label}_{window}.saif")
        count = write_window(raw[window], scope, figures[end] - figures[start], target, pins)
        print(f"power_windows: {target}: {count} nets over {figures[end] - figures[start]} ns")
    with open(os.path.join(arguments.out, "windows.txt"), "w") as handle:
        for window, (start, end) in WINDOWS.items():
            handle.write(f"{window} {figures[start]} {figures[end]}\n")


def window(arguments):
    pins = netlist_pins(arguments.netlist) if arguments.netlist else None
    count = write_window(arguments.source, arguments.scope, arguments.length_ns, arguments.target, pins)
    print(f"power_windows: {arguments.target}: {count} nets over {arguments.length_ns} ns")


def main():
    parser = argparse.ArgumentParser(description="Activity of the workload's full-load and idle windows.")
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="prepare a layout netlist for simulation")
    netlist.add_argument("source")
    netlist.add_argument("target")
    run = commands.add_parser("run", help="run the bench and write one activity file for each window")
    run.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
    run.add_argument("--activity", required=True,
                     help="options that make the simulator write activity, with the fields {file}, {scope} and "
                          "{start_ps}")
    run.add_argument("--figures", required=True, help="log of the workload on the RTL, with its FIGURE lines")
    run.add_argument("--plusargs", default="+test=workload +seed=1 +period_ns=0.714")
    run.add_argument("--scope", required=True, help="LABEL=INSTANCE.PATH of the activity")
    run.add_argument("--netlist", help="netlist whose cell pins take the activity of their nets")
    run.add_argument("--threads", type=int, default=3)
    run.add_argument("--out", required=True)
    single = commands.add_parser("window", help="write the file of one window from the simulator's activity")
    single.add_argument("--scope", required=True, help="INSTANCE.PATH in the simulator's file")
    single.add_argument("--length-ns", type=int, required=True, help="length of the window")
    single.add_argument("--netlist", help="netlist whose cell pins take the activity of their nets")
    single.add_argument("source")
    single.add_argument("target")
    arguments = parser.parse_args()
    try:
        if arguments.command == "netlist":
            simulation_netlist(arguments.source, arguments.target)
        elif arguments.command == "run":
            windows(arguments)
        else:
            window(arguments)
    except (Failure, OSError, UnicodeDecodeError, KeyError, IndexError, ValueError) as error:
        print(f"power_windows: FAIL, {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
