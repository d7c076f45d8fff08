#!/usr/bin/env python3
# Outline growth case

import re
import sys

# Copy a synthesized netlist with 1,500 extra flops in the top module. They
# count at their scan twin's area, about 103,000 um2, which takes the netlist
# some 3.5 points past the 52% that the frozen core allows.
FLOPS = 1500
CELL = "sg13g2_dfrbp_1"

if len(sys.argv) != 3:
    sys.exit("usage: make_case.py NETLIST OUTPUT_NETLIST")
with open(sys.argv[1]) as source:
    text = source.read()

top = re.search(r"^module acr_chip\b", text, re.M)
end = re.compile(r"^endmodule\b", re.M).search(text, top.end()) if top else None
if not end:
    sys.exit("no acr_chip module in the netlist")
extra = "".join(f"  {CELL} outline_growth_{index} ();\n" for index in range(FLOPS))
text = text[:end.start()] + extra + text[end.start():]

with open(sys.argv[2], "w") as output:
    output.write(text)
print(f"Outline growth case written to {sys.argv[2]}: {FLOPS} extra {CELL} in acr_chip")
