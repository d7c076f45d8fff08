#!/usr/bin/env python3
# Pad input antenna case

import os
import sys

import klayout.db as kdb

if len(sys.argv) != 2:
    sys.exit("usage: make_case.py OUTPUT.gds")

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sources = [
    os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "gds", "bondpad_70x70.gds"),
]

# Read the kit's cells at run time
layout = kdb.Layout()
layout.dbu = 0.001
for source in sources:
    layout.read(source)
top = layout.create_cell("pad_antenna")
metal2 = layout.layer(10, 0)
via1 = layout.layer(19, 0)


def place(name, x, y):
    top.insert(kdb.DCellInstArray(layout.cell(name).cell_index(), kdb.DTrans(x, y)))


# An output pad with its bond pad and a 313 um Metal2 line on c2p, about 320
# times the gate area behind the pin, and an inverter with the same line on
# its input. The pad must pass, since it has diffusion of its own on c2p,
# and the inverter alone must be flagged.
place("sg13g2_IOPadOut30mA", 0.0, 0.0)
place("bondpad_70x70", 5.0, -70.0)
top.shapes(metal2).insert(kdb.DBox(38.145, 167.0, 41.855, 480.0))

# An input pad with its bond pad, whose gates sit behind the pad's resistor
place("sg13g2_IOPadIn", 600.0, 0.0)
place("bondpad_70x70", 605.0, -70.0)

# Join the inverter's input to its line by a Via1
place("sg13g2_inv_1", 400.0, 480.0)
top.shapes(metal2).insert(kdb.DBox(398.145, 167.0, 401.855, 482.0))
top.shapes(via1).insert(kdb.DBox(400.37, 481.59, 400.56, 481.78))

layout.write(sys.argv[1])
print(f"Pad antenna case written to {sys.argv[1]}: the inverter at x = 400 um must be flagged, the pads must not")
