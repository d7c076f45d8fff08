#!/usr/bin/env python3
# High metal case

import re
import sys

# Copy a final DEF with the irq port moved off its bond pad into the core, and
# a TopMetal1 segment added to the first routed signal net, so that both
# layer checks of the floorplan check must fail
if len(sys.argv) != 3:
    sys.exit("usage: make_case.py FINAL_DEF OUTPUT_DEF")
with open(sys.argv[1]) as source:
    text = source.read()

port = re.search(r"(- irq \+ NET irq .*?\+ FIXED \( )(-?\d+) (-?\d+)( \))", text, re.S)
if not port:
    sys.exit("no irq port in the DEF")
text = text[:port.start(2)] + "1200000 1200000" + text[port.end(3):]

nets = text.index("\nNETS ")
routed = re.compile(r"\+ ROUTED (\S+) \( (-?\d+) (-?\d+) \)").search(text, nets)
if not routed:
    sys.exit("no routed signal net in the DEF")
x, y = int(routed.group(2)), int(routed.group(3))
segment = f"+ ROUTED TopMetal1 ( {x} {y} ) ( {x + 20000} * )\n      NEW {routed.group(1)} ( {x} {y} )"
text = text[:routed.start()] + segment + text[routed.end():]

with open(sys.argv[2], "w") as output:
    output.write(text)
print(f"High metal case written to {sys.argv[2]}: irq moved into the core, TopMetal1 at ({x}, {y})")
