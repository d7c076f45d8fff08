#!/usr/bin/env python3
# Gate reset-open case

import re
import sys

# Copy a netlist with the first clock gate whose enable passes a reset-open cell wired to the
# enable itself, so that the gate stays closed in reset while its enable is low
if len(sys.argv) != 3:
    sys.exit("usage: make_case.py NETLIST OUTPUT")
with open(sys.argv[1]) as netlist:
    text = netlist.read()

opens = {match.group(3).strip(): match.group(2).strip() for match in re.finditer(
    r"sg13g2_nand2b_1\s+(\\\S+\s|\S+)\s*\(\s*\.A_N\(([^)]*)\),\s*\.B\([^)]*\),\s*\.Y\(([^)]*)\)", text)}
for gate in re.finditer(r"sg13g2_slgcp_1\s+(\\\S+\s|\S+)\s*\((?:[^;]*?)\.GATE\(([^)]*)\)", text):
    enable = opens.get(gate.group(2).strip())
    if enable:
        start, end = gate.span(2)
        text = text[:start] + (enable + " " if enable.startswith("\\") else enable) + text[end:]
        break
else:
    sys.exit("no clock gate behind a reset-open cell in the netlist")

with open(sys.argv[2], "w") as output:
    output.write(text)
print(f"Gate reset-open case written to {sys.argv[2]}: {gate.group(1).strip()} takes {enable.strip()} directly")
