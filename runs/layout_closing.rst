Closing the layout items of the first sign-off
==============================================

Three layout runs followed the first whole sign-off run
(``runs/signoff_first.rst``). Each rebuilt the chip from the floorplan with
the RTL of commit 191ddaa on 8 threads.

Supply feed cuts
----------------

The 65 TopVia2 markers sat where a pad feed joins the core ring beside a
TopMetal strap. The grid's own via array and the feed's array both filled the
overlap, on different pitches, so cuts merged (TV2.a, 1.46 x 0.9 um shapes)
or stood 0.14 to 0.5 um apart (TV2.b). ``flow/pad_feeds.tcl`` now places the
feed joints as single cuts on their own pitch and leaves out any cut within
the cut spacing of one already there (50 of 990 cuts)::

    Pad feed joint: 55 cuts, 20 left out beside the grid's own
    [INFO DRT-0199]   Number of violations = 0.

On that layout (layout scripts of commit c1f9358) sign-off's DRC, LVS, grid,
IR drop, antenna, routing rules and timing checks passed, with
``--only layout,decks,timing``. The DRC check then failed only on its pending
row, which had nothing left under it.

Bond pad views
--------------

The macro check wanted a timing view and a model for the bond pad. The first
views named its pin an inout, and the check refused them, since the LEF gives
the pin no direction and so reads it as an input. The first Liberty view also
carried a default slew limit of 1 ns, which the electrical check then applied
to the bond pads of the 34 outputs (1.9 ns into the 10 pF board load at the
slow corner). Without it the electrical check passes, as the output pads'
own pins are already held to their delay tables.

Write-bus hold on the trunks
----------------------------

The window SRAMs share one write bus, and hold repair had padded each SRAM
pin on its own. ``flow/post_cts.tcl`` now puts a delay cell after each bus
driver, ahead of the fan-out, before the repair::

    Write bus pass 0: 252 shared trunks, worst hold slack -0.504126, 75 trunks padded
    Write bus pass 1: 252 shared trunks, worst hold slack 0.028704, 11 trunks padded
    Write bus pass 2: 252 shared trunks, worst hold slack 0.101433, 0 trunks padded

The first layout with this step missed setup by 0.116 ns at 4 endpoints in
``delay_calc`` (``ts_work[25]`` to ``s_acc[27]``) in sign-off's extraction,
while the flow read them as met at a margin of 0. Setup is now repaired to
+0.2 ns (``SETUP_SLACK_MARGIN``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off run
     - Trunk padding, margin 0
     - Trunk padding, margin 0.2 ns
   * - Setup slack, worst mode (ns)
     - +0.241
     - -0.116
     - +0.572
   * - Hold slack, worst mode (ns)
     - +0.106
     - not read
     - +0.089
   * - Delay cells on the write-bus trunks
     - 0
     - 83
     - 86
   * - Hold cells behind single SRAM pins
     - 153
     - 41
     - 73
   * - Hold cells, share of standard-cell area
     - 1.69%
     - not read
     - 1.14%
   * - Core skew by pin arrival / with SRAM latency (ns)
     - 0.515 / 0.538
     - not read
     - 0.544 / 0.592

The last layout is the one that the release run rebuilt from a clean
checkout: its DEF is byte for byte the same.

Not checked in these runs: the ECO stage (no violation was left for it), and
the stricter antenna deck that the kit's notes describe for nets across the
SRAMs' edges.
