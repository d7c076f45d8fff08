Antenna protection of the pad nets
==================================

Sign-off's antenna check reads gate and diffusion areas from the LEF, and
the pad LEFs give none. The router's check says so on every run::

    [WARNING ANT-9312] 92 input pins on signal nets have no ANTENNAGATEAREA or
    ANTENNADIFFAREA in the LEF (sg13g2_IOPadOut30mA/c2p). They don't count as gates.

The 92 pins are the c2p inputs of the 34 output pads (``play_clk[31:0]``,
``ring_out`` and ``irq``, all sg13g2_IOPadOut30mA) and the pins of the 58
bond pads on signal pads. Neither the check nor the router's antenna repair
can see these nets, so this run decided from the pad cell's own layout which
of them need a diode. The other 24 signal pads are sg13g2_IOPadIn, and no pad
on the chip has an enable driven from the core.

Output pad inputs
-----------------

In the kit's schematic (CDL), c2p reaches only the gates of the pad's two
level shifters (sg13g2_LevelUpInv), with no diode. The layout holds more.
Beside its input transistors, each level shifter has an n+ island of
0.3 x 2.75 um outside NWell and a p+ island of 0.3 x 4.75 um inside it, both
contacted to the input's Metal1. They carry no diode recognition layer, so
LVS does not extract them, but the antenna deck counts them as diffusion,
each well above the 0.16 um2 that it asks. The c2p net traced in the pad's
GDS, with the deck's layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Area on c2p (um2)
   * - Gate (six transistors)
     - 3.66
   * - Diffusion (four islands)
     - 4.50
   * - Metal1
     - 5.17
   * - Metal2
     - 53.79

Each shifter's thick-oxide input transistor joins the islands on Metal2
inside the pad, and the c2p pin is Metal2 itself, with a Metal3 strip at the
cell edge. A routed wire therefore reaches the gates only on a layer where
the diffusion is already joined, and no length of it counts against them.
No diode is added to these nets.

The case ``tests/cases/pad_antenna`` shows this with the strict deck (below):
a Metal2 line of 313 x 3.71 um on c2p, about 320 times the pad's gate area,
is not flagged, while the same line on an inverter input is::

    first rule                ratio verdict gates gate at (um)           instance
    Ant.b_Metal2 (+11)       4833.6 FAILS       2 (400.72, 480.96)       (unnamed) (sg13g2_inv_1)

``make antenna-strict-case`` fails if the inverter is not flagged or if any
pad cell is, so a kit release without the islands would show there.

Bond pad nets
-------------

The pad pin of each signal pad reaches diffusion on Metal1 inside the pad.
In sg13g2_IOPadOut30mA that is the two ESD diodes (sg13g2_DCNDiode and
sg13g2_DCPDiode) and the drains of the output clamps, 299.5 um2 in all, and
the net has no gate. In sg13g2_IOPadIn the same diodes give 145.2 um2. Its
only gates (the level-down input, 3.29 um2) lie behind the 587 ohm resistor
of sg13g2_SecondaryProtection, whose own diodes (1.98 and 3.19 um2) sit on
the gate side. The bond pad adds metal only, so these nets need no diode
either. The input pad in the case above, with its bond pad, is not flagged.

The p2c outputs of the input pads are driven by the pad's level-down
inverter. The core gates on those nets have their LEF gate areas, so the
router's check sees them, and it takes the pad side as having no diffusion,
which is the safe reading.

Strict deck on the chip
-----------------------

``make antenna-strict`` runs the kit's antenna deck in its stricter form,
which counts a layer's metal only while no diffusion is joined at that
layer, on ``build/acr_chip/final/acr_chip.gds``, and fails above a metal
ratio of 220 against the limit of 200. It took 2,569 s on 4 threads, beside
another run of the same size, so it is kept out of ``make signoff`` and CI.
On the final layout of this branch it found nothing::

    Strict antenna deck: exit 0 after 2569 s
    0 markers on 0 nets: 0 fail, 0 stand (metal ratio up to 220)

A copy of the earlier build that seeded this one (nine router diodes in
place of seven) also gave no marker, in 3,048 s.

Sign-off's placement, antenna, routing and timing checks on the same layout
(``--only antenna,placement,routing,timing``) passed but for the pending
top-layer row of the routing check, which counts the 58 ports on the bond
pads' TopMetal2. Setup slack was +0.572 ns and hold slack +0.089 ns.

What stays unchecked
--------------------

- Sign-off's antenna check still skips the c2p pins and the bond pad pins
  (ANT-9312). Only the strict deck reads those nets, from the GDS, and it
  runs apart from ``make signoff`` and CI because of its run time.
- The level shifters' input islands are not in the kit's CDL, so LVS would
  not notice their loss. ``make antenna-strict-case`` would.
- The islands protect against charging during manufacture only. ESD at the
  core-side pins is not judged by any check here.
