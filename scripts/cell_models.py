#!/usr/bin/env python3
import argparse
import re
import sys

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Unreadable(Exception):
    pass


def groups(text, keyword):
    """Yield (argument, body) of each group 'keyword (argument) { body }' at any depth of text."""
    for match in re.finditer(rf"\b{keyword}\s*\(([^)]*)\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1], match.start(), index


def attribute(body, name):
    match = re.search(rf"^\s*{name}\s*:\s*\"?([^\";]*)\"?\s*;", body, re.M)
    return match.group(1).strip() if match else None


def expression(function, cell):
    """A Liberty function as a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() \t]", text):
        raise Unreadable(f"{cell}: cannot read the function '{function}'")
    text = re.sub(r"\b([01])\b", r"1'b\1", text)
    # operands side by side mean AND
    text = re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z_(~])", r"\1 & ", text)
    return text


def cell_model(name, body):
    pins = []
    for pin, pin_body, _, _ in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction not in ("input", "output"):
            raise Unreadable(f"{name}: pin {pin} has direction {direction}")
        pins.append((pin, direction, attribute(pin_body, "function")))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    lines += [f"  {direction} {pin};" for pin, direction, _ in pins]

    for kind in ("ff", "latch"):
        for variables, state, _, _ in groups(body, kind):
            state_name, inverse = [word.strip() for word in variables.split(",")]
            clear = attribute(state, "clear")
            preset = attribute(state, "preset")
            lines += [f"  reg {state_name};", f"  wire {inverse} = ~{state_name};"]
            if clear:
                lines.append(f"  wire {state_name}_clear = {expression(clear, name)};")
            if preset:
                lines.append(f"  wire {state_name}_preset = {expression(preset, name)};")
            if kind == "ff":
                lines.append(f"  wire {state_name}_clock = {expression(attribute(state, 'clocked_on'), name)};")
                events = [f"posedge {state_name}_clock"]
                events += [f"posedge {state_name}_{what}" for what, given in (("clear", clear), ("preset", preset))
                           if given]
                lines.append(f"  always @({' or '.join(events)})")
                value = expression(attribute(state, "next_state"), name)
                assign = "<="
            else:
                lines.append("  always @*")
                lines.append(f"    if ({expression(attribute(state, 'enable'), name)})")
                value = expression(attribute(state, "data_in"), name)
                assign = "="
            branches = []
            if clear:
                branches.append(f"if ({state_name}_clear) {state_name} {assign} 1'b0;")
            if preset:
                branches.append(f"if ({state_name}_preset) {state_name} {assign} 1'b1;")
            branches.append(f"{state_name} {assign} {value};")
            indent = "      " if kind == "latch" else "    "
            lines.append(indent + " else ".join(branches))

    for pin, direction, function in pins:
        if direction == "output":
            if not function:
                raise Unreadable(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = []
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pins[macro].append(words[1])
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write zero-delay Verilog models of every approved cell.")
    parser.add_argument("--approved", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, for the physical-only ones")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    approved = {line.split("#", 1)[0].strip() for line in open(arguments.approved)}
    approved.discard("")
    if not approved:
        print("cell_models: FAIL, the approved list is empty", file=sys.stderr)
        return 2

    models = {}
    try:
        for path in arguments.lib:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
            for name, body, _, _ in groups(text, "cell"):
                if name not in approved:
                    continue
                if re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body):
                    models[name] = ICG_MODEL.format(name=name)
                else:
                    models[name] = cell_model(name, body)
    except Unreadable as error:
        print(f"cell_models: FAIL, {error}", file=sys.stderr)
        return 2

    # taps, fill and decap have supply pins only
    physical = 0
    pins = lef_pins(arguments.lef)
    for name in sorted(approved - set(models)):
        if name in pins and not [pin for pin in pins[name] if pin not in ("VDD", "VSS")]:
            models[name] = f"module {name} ();\nendmodule\n"
            physical += 1
    missing = sorted(approved - set(models))
    if missing:
        print(f"cell_models: FAIL, no model for {len(missing)} approved cells: {' '.join(missing[:10])}",
              file=sys.stderr)
        return 1

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(models[name] for name in sorted(models)))
    print(f"cell_models: {len(models) - physical} cells from Liberty and {physical} physical cells "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
