SRAM clock channels
===================

Release 1.3's clock report had the nine SRAM clock pins 0.043 ns apart and
the worse core skew 0.033 ns over its bound at the slow corner. This record
gives the cause, the change to the SRAM branch and the ungated builds that
were made to judge it. Each ungated build ran from the clock tree stage to
the hand-off views at 8 threads, from release 1.3's build folder, followed by ``make clock-report``, ``make
clock-branches`` and ``make clock-slew``.

Cause
-----

The branch arrivals of release 1.3 (``make clock-branches``, slow corner)
put each channel's pins within 1 ps of each other, so the spread lay between
the five channel drivers:

.. code-block:: text

    sram   sram_0      2  min 2.079  max 2.079
    sram   sram_1      2  min 2.103  max 2.103
    sram   sram_2      2  min 2.060  max 2.060
    sram   sram_3      2  min 2.088  max 2.088
    sram   sram_4      1  min 2.073  max 2.073

The drivers hung on one long net from the SRAM root, which runs down the
column's west side. The middle channel's driver stands 50 um from the root
and the others 300 to 650 um, and on the routed layout their inputs arrived
1.828 to 1.869 ns. The drivers were sized only on estimated wires after the
tree, to ``sg13g2_buf_8`` or ``sg13g2_buf_16``, a step of 0.023 ns at their
load. The tree stage put the pins 0.033 ns apart on estimated wires, and the
routed layout 0.056 ns on the flow's extracted wires. The routed trim could
move only all nine pins together, because a resized driver has the long net
routed anew, as release 1.2's record had found.

Change
------

Each channel now has a feed stage on the long net, which keeps its size, and
behind it a trim stage and the driver. The channels are brought to the
latest of them at full size by the trim stage's and the driver's sizes, after
the tree and again on extracted wires after routing, and then the nine pins
together to their lead by the sizes of the branch's stages. On the routed
layout the branch's first stage, a load of the trunk ahead of the hub, and
its root keep their size. The lead is half the largest SRAM's latency, the
one that the clock report's bound takes. One greedy trim by cell size,
``trim_sizes``, now serves the first cell of a padded branch, the routed flop
branches and the SRAM branch.

The feed stages first stood at the channel mouths (build 1), where the write
bus also runs up the column. The route change after the first routed trim
left an overflow of 6, which the router cleared by routing the nets around
the congestion again. After it, channels 3 and 4 arrived 0.2 ns later at full
size than before it, more than their trim stages and drivers could take up,
and the pins ended 0.079 ns apart. In that layout the inputs of their feed
stages arrived 0.08 to 0.09 ns after the other three, on a long net of
1,926 um (1,733 um in release 1.3). Standing west of the halo with the root
(build 2), the feed stages kept the long net's arrivals through both routed
rounds:

.. code-block:: text

    Clock balance: SRAM trims/drivers buf_16/buf_8 buf_8/buf_16 buf_16/buf_8 buf_8/buf_16 buf_16/buf_16,
      stages 2 buf_16, 1 buf_8, 2 buf_4, pins at 1.957 ns (target 1.953), 0.014 ns apart on extracted wires
    Clock balance: SRAM trims/drivers buf_8/buf_16 buf_8/buf_16 buf_16/buf_8 buf_8/buf_16 buf_16/buf_16,
      stages 2 buf_16, 1 buf_8, 2 buf_4, pins at 1.958 ns (target 1.953), 0.007 ns apart on extracted wires

Build 2 left the north and east band branches 0.033 and 0.038 ns late after
the routed whole-stage padding, and the flop spread came out 0.152 ns at the
slow corner. The routed trim of each flop branch by the size of its own
cells, which only the gated build had run, now runs in both builds (build 3,
commit db44d0a). It slowed the east mouth branch, then the earliest, from
2.390 to 2.408 ns on the flow's wires. A second build of commit db44d0a gave
the same final DEF, SHA-256
``e302e38779a6af6991f55bc1a4f7d17a23b623f416fc647bf4e401f1c187230f``. On its
GDS, sign-off's slack, electrical and clocks checks passed (``signoff run
--only slack,electrical,clocks``) with setup slack +0.682 ns and hold slack
+0.064 ns (release 1.3: +0.661 and +0.064 ns).

A build with ``CLOCK_GATING=1`` ran from synthesis to the clock tree stage.
The gated groups were trimmed (worst offset 0.026 ns), the SRAM pins came
0.009 ns apart on estimated wires, and the hold repair left no miss.

Results
-------

Slow corner unless marked, from the clock report, the branch arrivals, the
clock slew report and the ECO report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Build 2 (7420299)
     - Build 3 (db44d0a)
   * - SRAM clock pins apart
     - 0.043 ns
     - 0.004 ns
     - 0.004 ns
   * - Core skew by pin / with SRAM latency
     - 0.544 / 0.567 ns
     - 0.541 / 0.527 ns
     - 0.541 / 0.512 ns
   * - Bound (S + L) / 2, and the worse skew over it
     - 0.534 ns, 0.033 ns
     - 0.532 ns, 0.009 ns
     - 0.525 ns, 0.016 ns
   * - Flop spread, slow / typical / fast
     - 0.150 / 0.105 / 0.085 ns
     - 0.152 / 0.111 / 0.089 ns
     - 0.137 / 0.097 / 0.084 ns
   * - Core insertion
     - 2.604 ns
     - 2.592 ns
     - 2.592 ns
   * - Arrival domain insertion and skew
     - 1.291 and 0.042 ns
     - 1.286 and 0.044 ns
     - 1.286 and 0.044 ns
   * - Clock-path slew, worst
     - 0.219 ns
     - 0.290 ns
     - 0.290 ns
   * - Hold cells
     - 0.75% (586)
     - 0.70% (546)
     - 0.70% (550)
   * - Setup / hold after the ECO, flow's wires
     - +0.676 / +0.058 ns
     - +0.659 / +0.064 ns
     - +0.696 / +0.064 ns
   * - Setup / hold, sign-off
     - +0.661 / +0.064 ns
     - not run
     - +0.682 / +0.064 ns

The worst clock-path slew is now at the input of the northmost feed stage,
at the far end of the long net, which carries five ``sg13g2_buf_16`` inputs
in place of five drivers of 8x and 16x. It stays under the limit of 0.38 ns.

Open and unchecked
------------------

- The pins lead the flops by 0.470 ns in the clock report where half the
  largest latency is 0.456 ns, so the skew by pin stays 0.029 ns above the
  skew with latency. The flow times its balance with the flow platform's
  copy of the slow standard-cell Liberty (revision 0.1.3), and the clock
  report with the kit's (revision 0.1.4). On the same
  routed layout and wires the kit's Liberty reads the flop branches 0.03 to
  0.04 ns later and the SRAM branch 0.017 ns later, so the lead that the
  flow centres at 0.458 ns reads 0.470 ns in the report.
- The routed flop trim has been judged on one placement. Release 1.3's
  record lists three earlier ungated builds with the gated build's routed
  trims, at 0.129, 0.241 and 0.164 ns.
- Sign-off's checks were not run on build 1 or build 2, and its full run
  on none of them. The gated build was not routed.
