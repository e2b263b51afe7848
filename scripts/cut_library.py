#!/usr/bin/env python3
import argparse
import concurrent.futures
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile

FAMILIES = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SIMPLE": "211120",
    "SEQ": "220123",
}
# the DFFHQN*_FAKE multi-bit libraries and the SRAM-flavour cells are left out, the flow uses neither
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
CELL_LEF = "asap7sc7p5t_28_{}_1x_220121a.lef"
TECH_LEF = "asap7_tech_1x_201209.lef"
MACROS = ("fakeram7_128x64", "fakeram7_256x32")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_NAME = re.compile(r"^(?P<function>[A-Z0-9]+?)x(?P<drive>[0-9a-zA-Z]+)_ASAP7_75t_(?P<vt>R|L|SL)$")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class CutError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii") as handle:
        return handle.read()


def removal_reasons(name, sequential):
    match = CELL_NAME.match(name)
    if not match:
        raise CutError(f"cell name {name} does not follow the kit's naming")
    reasons = []
    if "p" in match.group("drive"):
        reasons.append("fractional-drive")
    function = match.group("function")
    inverting = re.match(r"^(AOI|OAI)(\d+)$", function)
    compound = re.match(r"^((?:[AO]\d)+)I$", function)
    if inverting and len(inverting.group(2)) > 2:
        reasons.append("three-or-more-groups")
    if compound and len(re.findall(r"\d", compound.group(1))) > 2:
        reasons.append("three-or-more-groups")
    if match.group("vt") == "SL" and sequential:
        reasons.append("slvt-sequential")
    return reasons


SKIP = re.compile(r'(?:[^{}"/]++|"(?:[^"\\]|\\.)*+"|/\*.*?\*/|/(?!\*))*+', re.S)
HEADER = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\s*\(([^)]*)\)\s*$", re.S)


def liberty_groups(text):
    """Yield (depth, keyword, argument, start, body_start, end) for every group, innermost first."""
    stack = []
    previous = 0
    position = 0
    while True:
        position = SKIP.match(text, position).end()
        if position >= len(text):
            break
        token = text[position]
        if token == "{":
            origin = max(previous, position - 4096)
            name = HEADER.search(strip_comments(text[origin:position]))
            if not name:
                raise CutError(f"group without a name near offset {position}")
            stack.append((name.group(1), name.group(2).strip().strip('"'), origin + name.start(1), position + 1))
        elif token == "}":
            if not stack:
                raise CutError(f"unbalanced closing brace at offset {position}")
            keyword, argument, start, body = stack.pop()
            yield len(stack), keyword, argument, start, body, position + 1
        else:
            raise CutError(f"unterminated string or comment at offset {position}")
        position += 1
        previous = position
    if stack:
        raise CutError(f"group {stack[-1][0]} ({stack[-1][1]}) is never closed")


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)


def parse_cells(text):
    """Return the library's cells as {name: (start, end, sequential)}, spans covering whole lines."""
    cells = {}
    sequential = set()
    libraries = 0
    for depth, keyword, argument, start, body, end in liberty_groups(text):
        if depth == 0:
            if keyword != "library":
                raise CutError(f"top-level group {keyword} is not a library")
            libraries += 1
        elif depth == 1 and keyword == "cell":
            if argument in cells:
                raise CutError(f"cell {argument} appears twice")
            line_start = text.rfind("\n", 0, start) + 1
            if text[line_start:start].strip():
                raise CutError(f"cell {argument} does not start its own line")
            line_end = text.find("\n", end)
            line_end = len(text) if line_end < 0 else line_end + 1
            if text[end:line_end].strip():
                raise CutError(f"cell {argument} does not end its own line")
            cells[argument] = (line_start, line_end)
        elif depth >= 2 and keyword in SEQUENTIAL_GROUPS:
            sequential.add((start, end))
    if libraries != 1:
        raise CutError(f"expected one library group, found {libraries}")
    for name, (start, end) in list(cells.items()):
        inside = any(start <= s and e <= end for s, e in sequential)
        gated = re.search(r"clock_gating_integrated_cell\s*:", strip_comments(text[start:end])) is not None
        cells[name] = (start, end, inside or gated)
    return cells


def cut_liberty(source, target):
    text = read_text(source)
    cells = parse_cells(text)
    kept_text = []
    position = 0
    dropped = {}
    for name, (start, end, sequential) in sorted(cells.items(), key=lambda item: item[1][0]):
        reasons = removal_reasons(name, sequential)
        if reasons:
            kept_text.append(text[position:start])
            position = end
            dropped[name] = reasons
    kept_text.append(text[position:])
    result = "".join(kept_text)
    kept = set(cells) - set(dropped)
    check = parse_cells(result)
    if set(check) != kept:
        raise CutError(f"{target}: cells after the cut differ from the plan")
    sequential = {name: cells[name][2] for name in cells}
    if not kept:
        return kept, sequential, dropped, None
    with open(target, "w", encoding="ascii") as handle:
        handle.write(result)
    return kept, sequential, dropped, target


def cut_lef(source, target, drop):
    with open(source, encoding="ascii") as handle:
        lines = handle.readlines()
    output = []
    macros = []
    index = 0
    while index < len(lines):
        match = re.match(r"^MACRO\s+(\S+)\s*$", lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        closing = re.compile(r"^END\s+" + re.escape(name) + r"\s*$")
        end = index + 1
        while end < len(lines) and not closing.match(lines[end]):
            if re.match(r"^MACRO\s", lines[end]):
                raise CutError(f"{source}: macro {name} is never closed")
            end += 1
        if end >= len(lines):
            raise CutError(f"{source}: macro {name} is never closed")
        macros.append(name)
        if name in drop:
            end += 1
            while end < len(lines) and not lines[end].strip():
                end += 1
            index = end
            continue
        output.extend(lines[index:end + 1])
        index = end + 1
    with open(target, "w", encoding="ascii") as handle:
        handle.writelines(output)
    return macros


def verify_with_sta(libraries, work):
    script = os.path.join(work, "read_liberty.tcl")
    with open(script, "w", encoding="ascii") as handle:
        for path in libraries:
            handle.write(f"if {{[catch {{read_liberty {{{path}}}}} message]}} {{ puts \"CUT-FAIL {path}: $message\"; exit 1 }}\n")
        handle.write("puts \"CUT-READ [llength [get_libs *]] libraries\"\nexit 0\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "read_liberty.log"), "w", encoding="ascii") as handle:
        handle.write(output)
    problems = [line for line in output.splitlines() if re.match(r"^(Error|ERROR|\[ERROR)", line)]
    if result.returncode != 0 or problems or "CUT-READ" not in output:
        raise CutError("OpenSTA could not read the approved Liberty:\n" + "\n".join(problems or output.splitlines()[-20:]))
    warnings = [line for line in output.splitlines() if line.startswith("Warning")]
    return [line for line in output.splitlines() if line.startswith("CUT-READ")][0], len(warnings)


def verify_with_openroad(lefs, work):
    script = os.path.join(work, "read_lef.tcl")
    with open(script, "w", encoding="ascii") as handle:
        for path in lefs:
            handle.write(f"if {{[catch {{read_lef {{{path}}}}} message]}} {{ puts \"CUT-FAIL {path}: $message\"; exit 1 }}\n")
        handle.write("set count 0\nforeach lib [[ord::get_db] getLibs] { incr count [llength [$lib getMasters]] }\n")
        handle.write("puts \"CUT-READ $count masters\"\nexit 0\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "read_lef.log"), "w", encoding="ascii") as handle:
        handle.write(output)
    problems = [line for line in output.splitlines() if re.match(r"^(Error|ERROR|\[ERROR)", line)]
    if result.returncode != 0 or problems or "CUT-READ" not in output:
        raise CutError("OpenROAD could not read the approved LEF:\n" + "\n".join(problems or output.splitlines()[-20:]))
    return [line for line in output.splitlines() if line.startswith("CUT-READ")][0]


def main():
    parser = argparse.ArgumentParser(description="Cut the approved ASAP7 cell views out of the installed platform.")
    platform_default = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser.add_argument("--platform", default=platform_default)
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--no-verify", action="store_true", help="skip reading the results back in OpenSTA and OpenROAD")
    arguments = parser.parse_args()

    library_dir = os.path.join(arguments.platform, "lib", "NLDM")
    lef_dir = os.path.join(arguments.platform, "lef")
    lib_out = os.path.join(arguments.out, "lib")
    lef_out = os.path.join(arguments.out, "lef")
    approved_list = os.path.join(arguments.out, "approved.txt")
    removed_list = os.path.join(arguments.out, "removed.txt")
    for stale in (approved_list, removed_list):
        if os.path.exists(stale):
            os.remove(stale)
    for folder in (lib_out, lef_out):
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        os.makedirs(folder)

    removed = {}
    approved = set()
    written = []
    sequential_by_vt = {tag: set() for tag in VTS.values()}
    function_cells = {tag: set() for tag in VTS.values()}

    # liberty, every vt and corner
    jobs = []
    for vt, tag in VTS.items():
        for corner in CORNERS:
            for family, date in FAMILIES.items():
                name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
                source = os.path.join(library_dir, name)
                if not os.path.exists(source):
                    source += ".gz"
                if not os.path.exists(source):
                    raise CutError(f"missing kit library {name}")
                jobs.append((tag, name, source))
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        results = [pool.submit(cut_liberty, source, os.path.join(lib_out, name)) for tag, name, source in jobs]
        for (tag, name, source), future in zip(jobs, results):
            kept, sequential, dropped, target = future.result()
            approved.update(kept)
            function_cells[tag].update(sequential)
            sequential_by_vt[tag].update(n for n, s in sequential.items() if s)
            for cell, reasons in dropped.items():
                removed.setdefault(cell, set()).update(reasons)
            if target:
                written.append(target)
            else:
                print(f"cut_library: {name} keeps no cell and is not written")

    # lef, same cells per vt
    lefs = [os.path.join(lef_dir, TECH_LEF)]
    shutil.copyfile(os.path.join(lef_dir, TECH_LEF), os.path.join(lef_out, TECH_LEF))
    for tag in VTS.values():
        name = CELL_LEF.format(tag)
        drop = {cell for cell in function_cells[tag] if removal_reasons(cell, cell in sequential_by_vt[tag])}
        macros = cut_lef(os.path.join(lef_dir, name), os.path.join(lef_out, name), drop)
        lefs.append(os.path.join(lef_out, name))
        physical = {m for m in macros if m not in function_cells[tag]}
        strangers = sorted(m for m in physical if not PHYSICAL_ONLY.match(m))
        if strangers:
            raise CutError(f"{name}: macros without Liberty that are not physical cells: {' '.join(strangers)}")
        missing = sorted(function_cells[tag] - set(macros))
        if missing:
            raise CutError(f"{name}: Liberty cells without a LEF macro: {' '.join(missing)}")
        # physical-only cells have no drive strength; FILLERxp5 is the one-site filler and stays
        approved.update(physical)
        approved.update(function_cells[tag] - drop)

    # sram views, unchanged
    for macro in MACROS:
        shutil.copyfile(os.path.join(library_dir, macro + ".lib"), os.path.join(lib_out, macro + ".lib"))
        shutil.copyfile(os.path.join(lef_dir, macro + ".lef"), os.path.join(lef_out, macro + ".lef"))

    overlap = approved & set(removed)
    if overlap:
        raise CutError("cells both approved and removed: " + " ".join(sorted(overlap)))
    print(f"cut_library: {len(approved)} approved cells, {len(removed)} removed, "
          f"{len(written)} Liberty files, {len(lefs) - 1} cell LEFs")

    # read back before the lists are written, so that make never sees a kit that failed
    if not arguments.no_verify:
        work = os.path.abspath(tempfile.mkdtemp(prefix="verify.", dir=arguments.out))
        libraries = [os.path.abspath(p) for p in written] + [os.path.abspath(os.path.join(lib_out, m + ".lib")) for m in MACROS]
        read, warnings = verify_with_sta(libraries, work)
        print(f"cut_library: sta {read}, {warnings} warnings")
        read = verify_with_openroad([os.path.abspath(os.path.join(lef_out, os.path.basename(p))) for p in lefs]
                                    + [os.path.abspath(os.path.join(lef_out, m + ".lef")) for m in MACROS], work)
        print(f"cut_library: openroad {read}")
        for name in ("read_liberty.log", "read_lef.log"):
            shutil.move(os.path.join(work, name), os.path.join(arguments.out, name))
        shutil.rmtree(work)

    with open(removed_list, "w", encoding="ascii") as handle:
        handle.write("".join(f"{name} {','.join(sorted(removed[name]))}\n" for name in sorted(removed)))
    with open(approved_list, "w", encoding="ascii") as handle:
        handle.write("".join(name + "\n" for name in sorted(approved)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CutError, OSError) as error:
        print(f"cut_library: {error}", file=sys.stderr)
        sys.exit(1)
