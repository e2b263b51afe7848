#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--register", default="u_beam_pass.g_interp[1].u_interp.high_product[0][9]$_DFF_P_")
parser.add_argument("--buffers", type=int, default=40)
args = parser.parse_args()

with open(args.netlist, encoding="utf-8") as handle:
    text = handle.read()

# the register's data pin, behind a chain of buffers
head = re.compile(r"^\s*\S+\s+\\" + re.escape(args.register) + r" \s*\(", re.M)
found = head.search(text)
if not found:
    sys.exit(f"no register {args.register} in {args.netlist}")
close = text.index(");", found.end())
pin = re.compile(r"\.D\((?P<net>[^()]+)\)")
data = pin.search(text, found.end(), close)
if not data:
    sys.exit(f"register {args.register} has no D pin")
source = data["net"].strip()
text = text[:data.start()] + f".D(slow_case_{args.buffers})" + text[data.end():]

chain = []
for index in range(1, args.buffers + 1):
    chain.append(f" wire slow_case_{index};\n")
    before = source if index == 1 else f"slow_case_{index - 1}"
    chain.append(f" BUFx2_ASAP7_75t_R slow_case_buffer_{index} (.A({before}), .Y(slow_case_{index}));\n")
end = text.rindex("endmodule")
sys.stdout.write(text[:end] + "".join(chain) + text[end:])
