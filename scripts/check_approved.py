#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys

# the project's macros are not judged against the list; taps, fill and decap are, since the list holds them
ALLOWED = (
    ("fakeram7_128x64", "lane SRAM"),
    ("fakeram7_256x32", "table SRAM"),
    ("dsc_lane", "hardened lane partition"),
)

# the DEF reader turns every via into a cell of its own in the GDS
GDS_VIA = re.compile(r"^VIA_")

KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar", "integer",
    "real", "time", "specparam", "timeunit", "timeprecision",
}
BLOCKS = {
    "specify": "endspecify", "function": "endfunction", "task": "endtask",
    "always": None, "initial": None, "generate": "endgenerate",
}


class Unreadable(Exception):
    pass


def allowed_rule(cell):
    for pattern, reason in ALLOWED:
        if fnmatch.fnmatchcase(cell, pattern):
            return reason
    return None


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError, EOFError) as error:
        raise Unreadable(f"{path}: {error}")


def read_list(path):
    names = set()
    for line in open_text(path).splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            if not re.fullmatch(r"[A-Za-z0-9_]+", line):
                raise Unreadable(f"{path}: '{line}' is not a cell name")
            names.add(line)
    if not names:
        raise Unreadable(f"{path}: the approved list is empty")
    return names


VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line>//[^\n]*)
  | (?P<block>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<number>[0-9][0-9_]*(?:\.[0-9_]+)?(?:'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)?|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<symbol>[()\[\]{},;#.:=+\-*/&|^~!<>?@%])
""", re.S | re.X)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind in ("word", "escaped", "number", "symbol", "string"):
            value = match.group(0)
            if kind == "escaped":
                value = value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def verilog_instances(path):
    """Yield (module, instance, cell) for every instance, and return the set of defined modules."""
    text = open_text(path)
    tokens = verilog_tokens(text, path)
    modules = {}
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]
        if kind == "word" and value in ("module", "macromodule"):
            if index + 1 >= len(tokens):
                raise Unreadable(f"{path}: module without a name")
            name = tokens[index + 1][1]
            end = index + 2
            while end < len(tokens) and not (tokens[end][0] == "word" and tokens[end][1] == "endmodule"):
                if tokens[end][0] == "word" and tokens[end][1] in ("module", "macromodule"):
                    raise Unreadable(f"{path}: module {name} has no endmodule")
                end += 1
            if end >= len(tokens):
                raise Unreadable(f"{path}: module {name} has no endmodule")
            modules[name] = tokens[index + 2:end]
            index = end + 1
        elif kind == "word" and value in ("primitive", "package", "interface", "program", "config", "library"):
            raise Unreadable(f"{path}: '{value}' does not belong in a gate netlist")
        else:
            raise Unreadable(f"{path}: text outside a module near '{value}'")
    if not modules:
        raise Unreadable(f"{path}: no module")
    found = []
    for module, body in modules.items():
        found.extend((module, instance, cell) for instance, cell in module_instances(module, body, path))
    return found, set(modules)


def split_statements(body, module, path):
    statements = []
    current = []
    depth = 0
    skip_until = None
    # the module header runs to the first semicolon
    for token in body:
        kind, value, _ = token
        if skip_until:
            if kind == "word" and value == skip_until:
                skip_until = None
            continue
        if not current and kind == "word" and value in BLOCKS:
            if BLOCKS[value] is None:
                raise Unreadable(f"{path}: module {module} holds behavioural code ('{value}'), not a netlist")
            skip_until = BLOCKS[value]
            continue
        if value in "([{" and kind == "symbol":
            depth += 1
        elif value in ")]}" and kind == "symbol":
            depth -= 1
            if depth < 0:
                raise Unreadable(f"{path}: unbalanced brackets in module {module}")
        if kind == "symbol" and value == ";" and depth == 0:
            statements.append(current)
            current = []
        else:
            current.append(token)
    if skip_until:
        raise Unreadable(f"{path}: module {module} has no {skip_until}")
    if depth != 0:
        raise Unreadable(f"{path}: unbalanced brackets in module {module}")
    if current:
        raise Unreadable(f"{path}: module {module} ends without a semicolon")
    return statements


def skip_group(statement, index, path, module):
    opening = statement[index][1]
    closing = {"(": ")", "[": "]", "{": "}"}[opening]
    depth = 0
    while index < len(statement):
        kind, value, _ = statement[index]
        if kind == "symbol" and value in "([{":
            depth += 1
        elif kind == "symbol" and value in ")]}":
            depth -= 1
            if depth == 0:
                if value != closing:
                    raise Unreadable(f"{path}: mismatched brackets in module {module}")
                return index + 1
        index += 1
    raise Unreadable(f"{path}: unbalanced brackets in module {module}")


def module_instances(module, body, path):
    statements = split_statements(body, module, path)
    for statement in statements[1:]:
        if not statement:
            continue
        kind, cell, _ = statement[0]
        if kind == "word" and cell in KEYWORDS:
            continue
        if kind not in ("word", "escaped"):
            raise Unreadable(f"{path}: module {module} has a statement that starts with '{cell}'")
        index = 1
        if index < len(statement) and statement[index][1] == "#":
            index += 1
            if index >= len(statement) or statement[index][1] != "(":
                raise Unreadable(f"{path}: parameters of a {cell} instance in module {module} are unreadable")
            index = skip_group(statement, index, path, module)
        while True:
            if index >= len(statement) or statement[index][0] not in ("word", "escaped"):
                raise Unreadable(f"{path}: an instance of {cell} in module {module} has no name")
            instance = statement[index][1]
            index += 1
            while index < len(statement) and statement[index][1] == "[":
                index = skip_group(statement, index, path, module)
            if index >= len(statement) or statement[index][1] != "(":
                raise Unreadable(f"{path}: instance {instance} of {cell} in module {module} has no connection list")
            index = skip_group(statement, index, path, module)
            yield instance, cell
            if index == len(statement):
                break
            if statement[index][1] != ",":
                raise Unreadable(f"{path}: unexpected '{statement[index][1]}' after instance {instance} in module {module}")
            index += 1


def netlist_instances(path, approved):
    found, defined = verilog_instances(path)
    return [(f"{module}/{instance}", cell) for module, instance, cell in found if cell not in defined]


def def_instances(path, approved):
    text = open_text(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))
    found = []
    for statement in re.split(r";\s*(?=-|$)", section.group(2).strip()):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unreadable component '{statement[:60]}'")
        found.append((words[1], words[2]))
    if len(found) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and lists {len(found)}")
    return found


def gds_instances(path, approved):
    try:
        import klayout.db as kdb
    except ImportError:
        python = os.environ.get("PYTHON_EXE")
        if python and os.path.realpath(python) != os.path.realpath(sys.executable) and "CHECK_APPROVED_REEXEC" not in os.environ:
            environment = dict(os.environ, CHECK_APPROVED_REEXEC="1")
            sys.exit(subprocess.call([python] + sys.argv, env=environment))
        raise Unreadable(f"{path}: reading GDS needs the klayout module (set PYTHON_EXE)")
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    tops = list(layout.top_cells())
    if not tops:
        raise Unreadable(f"{path}: no top cell")
    unit = layout.dbu
    found = []
    seen = set()

    def visit(cell, path_name):
        if cell.cell_index() in seen:
            return
        seen.add(cell.cell_index())
        for instance in cell.each_inst():
            child = instance.cell
            name = child.name
            place = instance.trans.disp
            label = f"{path_name}@({place.x * unit:.3f},{place.y * unit:.3f})"
            if instance.is_regular_array():
                label += f"[{instance.na}x{instance.nb}]"
            if GDS_VIA.match(name) and child.child_cells() == 0:
                continue
            if child.child_cells() and not allowed_rule(name) and name not in approved:
                visit(child, name)
                continue
            found.append((label, name))

    for top in tops:
        visit(top, top.name)
    return found


def check(design, approved, kind):
    name = design[:-3] if design.endswith(".gz") else design
    if not kind:
        suffix = os.path.splitext(name)[1].lower()
        kind = {".v": "verilog", ".sv": "verilog", ".vg": "verilog", ".def": "def",
                ".gds": "gds", ".gds2": "gds", ".gdsii": "gds"}.get(suffix)
    if not kind:
        raise Unreadable(f"{design}: unknown format (give --format)")
    reader = {"verilog": netlist_instances, "def": def_instances, "gds": gds_instances}[kind]
    instances = reader(design, approved)
    if not instances:
        raise Unreadable(f"{design}: no instance to judge")
    offending = [(instance, cell) for instance, cell in instances
                 if cell not in approved and not allowed_rule(cell)]
    by_rule = sum(1 for _, cell in instances if allowed_rule(cell))
    for instance, cell in offending:
        print(f"not approved: {instance} {cell}")
    verdict = "FAIL" if offending else "PASS"
    print(f"check_approved: {verdict} {design}, {len(instances)} instances, {len(offending)} not approved, "
          f"{by_rule} macros")
    return not offending


def main():
    parser = argparse.ArgumentParser(
        description="Fail (exit 1) on any standard-cell instance whose cell is not on the approved list, "
                    "and (exit 2) on a design or list that cannot be read.")
    parser.add_argument("designs", nargs="+", metavar="design",
                        help="gate netlist (.v, .sv), DEF (.def) or GDS (.gds, .gds2); .gz is read too")
    parser.add_argument("--approved", required=True, help="approved cell names, one a line")
    parser.add_argument("--format", choices=("verilog", "def", "gds"), help="override the format given by the suffix")
    arguments = parser.parse_args()

    try:
        approved = read_list(arguments.approved)
    except Unreadable as error:
        print(f"check_approved: FAIL, cannot read {error}", file=sys.stderr)
        return 2
    status = 0
    for design in arguments.designs:
        try:
            if not check(design, approved, arguments.format):
                status = max(status, 1)
        except Unreadable as error:
            print(f"check_approved: FAIL, cannot read {error}", file=sys.stderr)
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
