#!/usr/bin/env python3
# Scan bypass case

import re
import sys

# Copy a netlist with chain 3's scan output taken straight from its scan
# input, so that the chain is bypassed and its flops lead nowhere
if len(sys.argv) != 3:
    sys.exit("usage: make_case.py NETLIST OUTPUT")
with open(sys.argv[1]) as netlist:
    text = netlist.read()

pad = re.search(r"sg13g2_IOPadIn u_pad_arr_data_3 \(\.p2c\(([^)]+)\)", text)
mux = re.search(r"(\\u_scan_mux_3\.u_mux\s*\((?:[^;]*?))\.A1\(([^)]+)\)", text)
if not pad or not mux:
    sys.exit("no arr_data[3] pad or scan-out multiplexer 3 in the netlist")
start, end = mux.span(2)
text = text[:start] + pad.group(1) + text[end:]

with open(sys.argv[2], "w") as output:
    output.write(text)
print(f"Scan bypass case written to {sys.argv[2]}: play_clk[3] now follows {pad.group(1).strip()}")
