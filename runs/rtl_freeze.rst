RTL freeze
==========

The RTL of ``acr_chip`` is frozen at commit 191ddaa, the last commit that
changed ``rtl/``. From here on an RTL change must give its reason in its
commit message: a report, a review finding or a failing test.

Outline from the frozen RTL
---------------------------

``flow/floorplan.tcl`` sizes the core from the synthesized netlist of the
frozen RTL at K = 2. Each flop counts at the area of its scan twin, and each
SRAM counts with a 10 um halo on every side. The floorplan log of the build
run gives::

    Outline: 47595 cells 923573 um2 (as scan flops), 9 macros 610793 um2 with halos
    Outline: core 1717.92 x 1719.90 um at 51.9%, die 2440 um

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area, flops as scan flops
     - 923,573 um2
   * - SRAM area with halos (9 x 804.48 x 84.36 um)
     - 610,793 um2
   * - Side of a square core at 52%
     - sqrt(1,534,366 / 0.52) = 1,717.8 um
   * - Core width, 3,579 sites of 0.48 um
     - 1,717.92 um
   * - Core height, 455 rows of 3.78 um
     - 1,719.90 um
   * - Core area
     - 2,954,650.6 um2 (51.9% starting utilization)
   * - Space from core to die edge
     - 360 um: seal ring offset 70, bond pad 70, pad cell 180, core ring 40
   * - Die
     - 2,440 x 2,440 um, 5,953,600 um2

Rounding up to whole sites and rows makes the core 0.2 um wider and 2.1 um
taller than the exact square, so it starts at 51.9%. The
floorplan check holds the placed layout to 52% within one point.
