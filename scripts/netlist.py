import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
PUNCTUATION = set("()[]{},;:.=#")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
# cells without pins have no function, and there are over a million of them at the top
EMPTY_CELL = re.compile(r"^[ \t]*(?:FILLER|TAPCELL|DECAP)\w*[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;[ \t]*$", re.M)
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit nets of a port or wire, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def _line_of(text, index):
    position = 0
    for count, match in enumerate(TOKEN.finditer(text)):
        if count == index:
            position = match.start()
            break
    return text.count("\n", 0, position) + 1


def read_netlist(path):
    """Modules of a structural netlist. Every statement must parse."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error}")
    text = COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    # blank out the pinless cells in place, so that line numbers hold
    text = EMPTY_CELL.sub("", text)
    tokens = TOKEN.findall(text)
    try:
        return _statements(path, text, tokens)
    except IndexError:
        raise NetlistError(f"{path}: unexpected end of file")


def _statements(path, text, tokens):
    modules = {}
    index = 0
    count = len(tokens)

    def fail(message, at):
        raise NetlistError(f"{path}:{_line_of(text, at)}: {message}")

    def expect(value):
        nonlocal index
        if index >= count or tokens[index] != value:
            fail(f"expected '{value}', found '{tokens[index] if index < count else 'end of file'}'", index)
        index += 1

    def name_token():
        nonlocal index
        if index >= count:
            fail("unexpected end of file", index)
        token = tokens[index]
        if token in PUNCTUATION or token[0].isdigit():
            fail(f"expected a name, found '{token}'", index)
        index += 1
        return token

    def number():
        nonlocal index
        token = tokens[index]
        if not token.isdigit():
            fail(f"expected a number, found '{token}'", index)
        index += 1
        return int(token)

    def expression(module):
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            bits = expression(module)
            while tokens[index] == ",":
                index += 1
                bits += expression(module)
            expect("}")
            return bits
        if token in CONSTANTS:
            index += 1
            return [CONSTANTS[token]]
        if token[0].isdigit():
            fail(f"constant '{token}' is not read", index)
        name = name_token()
        if tokens[index] == "[":
            index += 1
            high = number()
            low = high
            if tokens[index] == ":":
                index += 1
                low = number()
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return module.bits(name)

    module = None
    while index < count:
        token = tokens[index]
        start = index
        if token == "module":
            index += 1
            module = Module(name_token())
            if module.name in modules:
                fail(f"module {module.name} given twice", start)
            modules[module.name] = module
            expect("(")
            while tokens[index] != ")":
                module.port_order.append(name_token())
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")
        elif module is None:
            fail(f"'{token}' outside a module", start)
        elif token == "endmodule":
            index += 1
            module = None
        elif token in ("input", "output", "inout", "wire"):
            index += 1
            span = None
            if tokens[index] == "[":
                index += 1
                msb = number()
                expect(":")
                lsb = number()
                expect("]")
                span = (msb, lsb)
            while True:
                name = name_token()
                module.ranges[name] = span
                if token != "wire":
                    module.ports[name] = token
                if tokens[index] != ",":
                    break
                index += 1
            expect(";")
        elif token == "assign":
            index += 1
            target = expression(module)
            expect("=")
            source = expression(module)
            expect(";")
            if len(target) != len(source):
                fail("assign of unequal widths", start)
            module.assigns += list(zip(target, source))
        else:
            cell = name_token()
            if tokens[index] == "#":
                fail(f"parameters on an instance of {cell} are not read", index)
            name = name_token().lstrip("\\")
            expect("(")
            pins = {}
            while tokens[index] != ")":
                if tokens[index] != ".":
                    fail(f"connection by position on {name} is not read", index)
                index += 1
                pin = name_token()
                expect("(")
                pins[pin] = [] if tokens[index] == ")" else expression(module)
                expect(")")
                if tokens[index] == ",":
                    index += 1
            expect(")")
            expect(";")
            module.instances.append(Instance(cell, name, pins))
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# liberty functions

class Expression:
    """A Boolean function of a Liberty file, with a truth table over its inputs."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise NetlistError(f"function '{text}' is not read")
        self.inputs = sorted(set(self._names(self.tree)))

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self):
        node = self._xor()
        while self._peek() in ("+", "|"):
            self.position += 1
            node = ("or", node, self._xor())
        return node

    def _xor(self):
        node = self._and()
        while self._peek() == "^":
            self.position += 1
            node = ("xor", node, self._and())
        return node

    def _and(self):
        node = self._unary()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")"):
                return node
            node = ("and", node, self._unary())

    def _unary(self):
        token = self._peek()
        if token == "!":
            self.position += 1
            return ("not", self._unary())
        if token == "(":
            self.position += 1
            node = self._or()
            if self._peek() != ")":
                raise NetlistError(f"function '{self.text}' is not read")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            node = ("pin", token)
        else:
            raise NetlistError(f"function '{self.text}' is not read")
        while self._peek() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def _names(self, node):
        if node[0] == "pin":
            yield node[1]
        for child in node[1:]:
            if isinstance(child, tuple):
                yield from self._names(child)

    def value(self, values):
        """Value for a dict of 0, 1 or None (unknown)."""
        unknown = [name for name in self.inputs if values.get(name) is None]
        if not unknown:
            return self._evaluate(self.tree, values)
        seen = set()
        trial = dict(values)
        for pattern in range(1 << len(unknown)):
            for bit, name in enumerate(unknown):
                trial[name] = (pattern >> bit) & 1
            seen.add(self._evaluate(self.tree, trial))
            if len(seen) > 1:
                return None
        return seen.pop()

    def _evaluate(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "not":
            return 1 - self._evaluate(node[1], values)
        left = self._evaluate(node[1], values)
        right = self._evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.state = None
        self.sequential = {}
        self.gate_pins = {}

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


# a simple attribute ends at its semicolon or, as the kit's ICGx8DC gives its area, at the end of the line
LIBERTY_ITEM = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)[ \t]*(?:;|\n)|(\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;|(\})', re.S)


def read_liberty(paths):
    """Pins, functions and storage of every cell of the given Liberty files."""
    cells = {}
    for path in paths:
        try:
            with open(path, encoding="utf-8") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"{path}: {error}")
        text = COMMENT.sub("", text).replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value, _, close = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif group in ("ff", "latch") and cell is not None:
                    cell.kind = group
                    cell.state = [name.strip() for name in argument.split(",")]
                elif group == "statetable" and cell is not None:
                    cell.kind = "statetable"
            elif close:
                if stack:
                    group, _ = stack.pop()
                    if group == "cell":
                        if "gating" in cell.sequential:
                            cell.kind = "gate"
                        elif cell.kind == "logic" and any(pin not in cell.functions for pin in cell.outputs):
                            cell.kind = "macro"
                        cell = None
            elif attribute and cell is not None and stack:
                value = value.strip().strip('"')
                scope, name = stack[-1]
                if scope in ("pin", "bus") and len(stack) >= 2 and stack[-2][0] == "cell":
                    if attribute == "direction":
                        cell.directions[name] = value
                    elif attribute in ("function", "state_function"):
                        cell.functions[name] = Expression(value)
                    elif attribute.startswith("clock_gate_") and value == "true":
                        cell.gate_pins[attribute[len("clock_gate_"):-len("_pin")]] = name
                elif scope in ("ff", "latch"):
                    cell.sequential[attribute] = value if attribute.startswith("clear_preset") else Expression(value)
                elif scope == "cell" and attribute == "clock_gating_integrated_cell":
                    cell.kind = "gate"
                    cell.sequential["gating"] = value
    return cells


def kit_liberty(kit):
    """One corner of every Liberty file of the kit: the functions are the same at all corners."""
    paths = sorted(glob.glob(os.path.join(kit, "lib", "*_TT_*.lib")))
    paths += sorted(path for path in glob.glob(os.path.join(kit, "lib", "*.lib")) if "_nldm_" not in path)
    if not paths:
        raise NetlistError(f"{kit}/lib: no Liberty files")
    return paths


class Design:
    """A module with its sub-modules flattened under their instance names (u_lane0/...)."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.modules = modules
        self.top = modules[top]
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        for port, direction in self.top.ports.items():
            for bit in self.top.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
        self._add(self.top, "", {})
        self._resolve_assigns()

    def _net(self, prefix, mapping, net):
        if net in ("0", "1"):
            return net
        if net in mapping:
            return mapping[net]
        return prefix + net

    def _add(self, module, prefix, mapping):
        for instance in module.instances:
            name = prefix + instance.name
            pins = {}
            for pin, nets in instance.pins.items():
                pins[pin] = [self._net(prefix, mapping, net) for net in nets]
            if instance.cell in self.modules:
                inner = self.modules[instance.cell]
                inner_mapping = {}
                for pin, nets in pins.items():
                    if pin not in inner.ports:
                        raise NetlistError(f"{name}: {instance.cell} has no port {pin}")
                    bits = inner.bits(pin)
                    if len(bits) != len(nets):
                        raise NetlistError(f"{name}.{pin}: {len(nets)} nets on a port of {len(bits)} bits")
                    inner_mapping.update(zip(bits, nets))
                for port in inner.ports:
                    for bit in inner.bits(port):
                        inner_mapping.setdefault(bit, f"{name}/{bit}")
                self._add(inner, name + "/", inner_mapping)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"{name}: no Liberty view or netlist of {instance.cell}")
            record = (name, cell, pins)
            self.instances[name] = record
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: {cell.name} has no pin {pin}")
                for bit, net in enumerate(nets):
                    where = (name, pin, len(nets) - 1 - bit)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"net {net} has two drivers, {self._describe(self.driver[net])} and {name}.{pin}")
                        self.driver[net] = where
                    else:
                        self.loads.setdefault(net, []).append(where)
        for target, source in module.assigns:
            self.alias[self._net(prefix, mapping, target)] = self._net(prefix, mapping, source)

    def _resolve_assigns(self):
        for target, source in self.alias.items():
            if target in self.driver:
                raise NetlistError(f"net {target} is assigned and driven")
            self.driver[target] = ("assign", source)

    def _describe(self, where):
        if where[0] == "port":
            return f"port {where[1]}"
        return f"{where[0]}.{where[1]}"
