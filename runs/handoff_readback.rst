Hand-off views read back
========================

``make readback`` reads every hand-off view in a fresh session, as chip
integration would, and ``make readback-case`` shows that a bad view makes it
fail. Both ran on 4 threads on a copy of the build of the release run of commit
f4d439a (``runs/signoff_release.rst``). The layout was not rerun.

The first read of the release run's views failed. The views were then written
again by ``scripts/write_views.tcl`` alone, from the same final database, and
the second read passed.

In the release run
------------------

``make signoff`` now runs both targets after the sign-off command. In the
release-candidate run of commit 9810223 (``runs/signoff_release.rst``) all
14 reads passed, and the SPEF with ``arr_clk`` taken out failed, as it must::

    READ-BACK PASS: 14 reads, 0 failures
    gds                          top acr_chip 2440.000 x 2440.000 um, 57 layers, seal ring cell 1, 764802 fill shapes on 9 layers
    timing_slow_1p08V_125C_func  183776 instances, 0 unlinked, 60182 nets, 0 unannotated with loads, 17 driving no load
    readback_spef: failed, as it must

The sections below record the first read-back, on the release run of commit
f4d439a, which found the faults that the view writer now avoids.

What failed and why
-------------------

The functional SDC is written once, from the slow corner, and the writer named
the two scan flop cells of its ``set_disable_timing`` lines by the slow
library (``sg13g2_stdcell_slow_1p08V_125C/sg13g2_sdfrbpq_1``). At the
typical and fast corners that library is not loaded, so both lines matched
nothing and the scan data arcs stayed enabled. Paths from the ``arr_data``
pads into the scan inputs of ``core_clk`` flops were then timed, and the
functional setup slack read -1.982 ns at the typical corner and -0.823 ns at
the fast one. The writer now drops the library name (``*/sg13g2_sdfrbpq_1``).

The netlist leaves out the 74 bond pads, which have no logic, but the SPEFs
named the pins of the 58 on signal ports. Every session warned once for each
of the 58 port nets that the pin was unknown and twice that its node was. Each
such pin is now an inner node of its net. Every resistor and capacitor is
kept, and the total capacitance of every net is unchanged.

The timing models gave IOVDD the core voltage (1.08, 1.20 and 1.32 V). They
now carry the pad library's own supply (3.0, 3.3 and 3.6 V).

The abstract, the netlist, the shift and capture SDCs and the models' timing
came out byte for byte as before. The three SPEFs carry the same parasitics,
because the kit has one set of extraction rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run's views
     - Views written again
   * - Reads without a failure
     - 2 of 14 (abstract, GDS)
     - 14 of 14
   * - SPEF pins of unknown instances, per session
     - 58
     - 0
   * - SDC lines that matched nothing (typical and fast, func)
     - 2
     - 0
   * - Worst setup slack, func, typical / fast (ns)
     - -1.982 / -0.823
     - +1.854 / +2.529
   * - IOVDD in the timing models (V)
     - 1.08 / 1.20 / 1.32
     - 3.0 / 3.3 / 3.6
   * - Drivers with loads but no parasitics
     - 0
     - 0

What each read gave
-------------------

The summary is written to ``build/acr_chip/checks/readback.txt``. Lines from
the sessions of the passing read::

    Read-back, abstract: acr_chip 2440.000 x 2440.000 um, 62 pins, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
    Read-back, GDS: top cell acr_chip, 2440.000 x 2440.000 um, 253 cells
    Read-back, GDS: 57 layers, 0 not in the kit's layer table
    Read-back, GDS: 770706 fill shapes on 9 layers
    Read-back, timing model: library acr_chip_typ_1p20V_25C, cell acr_chip at 1.20 V and 25.0 C
    Read-back, timing model: pins input/output 24/34, 119 arc sets with 235 arcs
    Read-back, fast_1p32V_m40C shift: 182759 instances, 0 without a library cell, 58 ports
    Read-back, fast_1p32V_m40C shift: 17 unannotated drivers (17 drive no load), 0 partly annotated
    READ-BACK PASS: 14 reads, 0 failures

.. list-table::
   :header-rows: 1

   * - Read
     - Result
   * - Abstract over the technology LEF
     - ``acr_chip``, class BLOCK, 2,440 x 2,440 um, 58 signal pins and VDD, VSS, IOVDD, IOVSS, obstructions on Metal1 to TopMetal2 over the whole die
   * - GDS in KLayout
     - one top cell ``acr_chip``, 2,440 x 2,440 um, 57 layers all named in the kit's table, the seal ring cell placed once (24 EdgeSeal shapes), 770,706 fill shapes on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2
   * - Timing model, each corner
     - one cell ``acr_chip`` with 24 inputs and 34 outputs, 119 arc sets (setup 21, hold 18, clock to output 68, and the clock pins' width, period and tree arcs), 235 arcs
   * - Netlist, each corner's SPEF and each mode's SDC (9 sessions)
     - 182,759 instances all linked, 60,106 nets, no driver with loads left without parasitics, clocks as in each mode

Worst slack in the nine timing sessions, in ns. These come from the views and
the layout session's timer, not from sign-off, whose figures are in
``runs/signoff_release.rst``.

.. list-table::
   :header-rows: 1

   * - Corner
     - func setup / hold
     - shift setup / hold
     - capture setup / hold
   * - slow_1p08V_125C
     - +0.446 / +0.233
     - +1.294 / +0.297
     - +1.294 / +0.233
   * - typ_1p20V_25C
     - +1.854 / +0.183
     - +3.543 / +0.168
     - +3.543 / +0.168
   * - fast_1p32V_m40C
     - +2.529 / +0.123
     - +4.836 / +0.074
     - +4.836 / +0.074

Each timing session also gives the worst slack at each group of pads, which is
the margin against the board budget of the constraints. In the functional
mode, in ns (setup / hold):

.. list-table::
   :header-rows: 1

   * - Pads
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``arr_data``, ``arr_valid``
     - +0.653 / +2.633
     - +1.854 / +1.981
     - +2.529 / +1.645
   * - ``ring_in``
     - +23.568 / +4.496
     - +25.015 / +3.514
     - +25.815 / +2.978
   * - ``ring_out``
     - +2.052 / +6.283
     - +5.650 / +2.963
     - +7.525 / +1.340
   * - ``play_clk``
     - +3.814 / +6.388
     - +6.727 / +3.852
     - +8.212 / +2.639
   * - ``irq``
     - +3.787 / +6.713
     - +6.707 / +4.033
     - +8.196 / +2.736

The bad-input case (``tests/cases/spef_net_missing``) takes the net
``arr_clk`` out of the slow corner's SPEF. The three slow sessions then
failed on it, and so did the read-back, as it must::

    Case spef_net_missing: removed 14 lines of net arr_clk (*35084)
    FAIL: 2 drivers with loads have no parasitics, first arr_clk
    READ-BACK FAIL: 14 reads, 6 failures

What the read-back leaves open
------------------------------

- The clock report and the clock slew check read the final database, where
  the bond pads are still on the port nets, with these SPEFs. They now warn
  that the bond pads' 58 pins are missing from the parasitics. Both were run
  again on the mended views, and their reports came out as before.

- The 17 tie cells ``u_scan_mux_<n>.u_mux_<m>`` drive nets with no load in the
  layout itself, so those nets have no wire and no parasitics. The read-back
  lists them and does not fail on them.
- VDD and VSS have their abstract pins at the core-side feeds of the supply
  pads, not on the bond pads as every other pin is.
- ``make signoff`` wrote the views but did not copy the GDS into the
  hand-off folder until commit 8c1b6b9, so the release-candidate read-back
  read the GDS in ``build/acr_chip/final``.
- Two warnings are accepted with their reasons: the minimum output delay of
  ``play_clk`` and ``irq`` lies above the maximum, which the constraints
  mean, and the kit's pad LEF ends without its closing statement.
- The timing model holds the functional mode only, with the test controls at
  0, and leaves out the path exceptions that name ``-through`` or ``-to``.
