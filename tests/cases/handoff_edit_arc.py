#!/usr/bin/env python3
import re
import sys

# usage: handoff_edit_arc.py MODEL PIN TIMING_TYPE OFFSET_PS > EDITED
# adds the offset to every figure of the pin's arcs of the timing type
model, pin, timing_type, offset = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
text = open(model).read()
start = text.find(f'\n    pin("{pin}") {{')
if start < 0:
    sys.exit(f"no pin {pin} in {model}")
end = text.find("\n    pin(", start + 1)
end = len(text) if end < 0 else end
edits = 0


def shift(group):
    global edits
    if f"timing_type : {timing_type};" not in group.group(0):
        return group.group(0)
    edits += 1
    return re.sub(r'values\(([^)]*)\)',
                  lambda table: re.sub(r"-?\d[\d.eE+-]*", lambda number: f"{float(number.group(0)) + offset:.2f}",
                                       table.group(0)), group.group(0))


body = re.sub(r"timing\(\) \{.*?\n      \}", shift, text[start:end], flags=re.S)
if not edits:
    sys.exit(f"no {timing_type} arc on {pin} in {model}")
sys.stdout.write(text[:start] + body + text[end:])
