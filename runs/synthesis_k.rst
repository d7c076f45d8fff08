First synthesis and the choice of K
===================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) with
``tools/synth.tcl``, registers kept as written, and counted with
``scripts/cell_counts.py``. The first run used the planned K = 4, on the RTL of
commit c1bf4a9.

.. list-table::
   :header-rows: 1

   * - K
     - Logic cells without buffers
     - Standard cells
     - Flops
     - Cell area (um2)
   * - 4
     - 49,359
     - 51,283
     - 9,748
     - 856,440
   * - 2
     - 44,373
     - 46,222
     - 8,887
     - 780,696

The estimate was about 30,000 cells. The selection units alone, synthesized
one by one, take 5,737 cells at K = 2, 9,971 at K = 4, 13,335 at K = 6 and
15,375 at K = 8, so a larger K only moves further away. K = 2 is the nearest
that the accepted range reaches, and it was set in commit affc22b. The chip
is still about 48% above the estimate. The excess is spread over the units
rather than in the selection: the 32 NCOs take about 12,600 cells (3,180
flops with the read port), the loop engine about 8,000, the delay calculation
about 5,400 and the window control about 4,500. Nothing was padded or cut to
reach the estimate.

The counts are inside the specification's ceiling of 60,000 cells.
