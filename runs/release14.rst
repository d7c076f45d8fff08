Release 1.4
===========

Release 1.4 is a new layout of release 1.1's function at release 1.3's
outline, core, macro places and power grid, built without clock gating. Its
job was the simultaneous switching of the output pads: a transient analysis
of the pad ring (``make pad-switching``, record "Pad switching"), the budgets
it is held to, and a pad ring designed from it. The chosen ring has 16 mA
output pads, the playout clocks in four groups one ``sg13g2_dlygate4sd3_1``
apart, and two IO supply pairs on each of the north and east sides, whose
core supply pads moved to the south side. The layout also takes release 1.3's
loose ends: the SRAM clock channels (record "SRAM clock channels"), the
routed flop balance (record "Flop spread of the core clock"), the supply pins
of the abstract, the hold report, and the shared report and view code.

The release run
---------------

Commit f9bd92d was cloned beside the lock into an empty folder, with an empty
build folder and an empty home, and ``make signoff`` ran at 8 threads. Before it started,
the switching analysis's case table of the same pad plan (see the next
section) was placed in the build folder, as a release runs ``make
pad-switching`` first. The run built the chip from synthesis through the ECO
stage, streamed the GDS with seal ring and fill, wrote the hand-off views, ran
the whole sign-off with ``--record`` and then the project's own checks. It
took about 90 minutes (sign-off 4,041 s) and ended with exit 0: SIGNOFF
OPEN, 26 checks passed, and three open, each a row of ``signoff/pending``:
routing (the top-layer ``tool:`` row), goals (the power goal) and mutants
(mutant 1, below).

.. code-block:: text

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  placement    3 of 3 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  bench        17 of 17 items passed, 491 s
    PASS  crossings    8 of 8 items passed, 518 s
    PASS  parasitics   3 of 3 items passed, 575 s
    PASS  electrical   28 of 28 items passed, 576 s
    PASS  slack        57 of 57 items passed, 580 s
    PASS  coverage     5 of 5 items passed, 581 s
    PASS  corners      15 of 15 items passed, 582 s
    PASS  grid         11 of 11 items passed, 589 s
    PASS  power        5 of 5 items passed, 604 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  clocks       21 of 21 items passed, 812 s
    PASS  constrained  26 of 26 items passed, 812 s
    PASS  exceptions   3 of 3 items passed, 813 s
    PASS  sdc          34 of 34 items passed, 813 s
    PASS  macros       11 of 11 items passed, 815 s
    PASS  ir           2 of 2 items passed, 1017 s
    OPEN  mutants      1 of 2 items passed, 1111 s
    PASS  rtl          7 of 7 items passed, 1307 s
    OPEN  routing      5 of 6 items passed, 1634 s
    PASS  lvs          22 of 22 items passed, 2741 s
    PASS  drc          3 of 3 items passed, 4032 s
    OPEN  goals        4 of 5 items passed, 0 s
    
    SIGNOFF OPEN acr_chip (not signed off): 26 passed; open: mutants, routing, goals; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks of the final layout, from the same run:

.. code-block:: text

    signoff-run      pass    4041 s
    worst-paths      pass       0 s
    correlation      pass      82 s
    correlation-case pass       5 s
    picture          pass      14 s
    clock-report     pass       4 s
    clock-branches   pass       4 s
    clock-slew       pass      10 s
    gate-trace       pass       4 s
    pad-list         pass       2 s
    port-paths       pass       2 s
    tm2-spacing      pass       5 s
    floorplan-final  pass     144 s
    unloaded-cells   pass       1 s
    scan-final       pass       5 s
    xcheck           pass       0 s
    gatelevel-reset  pass       8 s
    readback         pass      17 s
    cases            pass     307 s
    readback-case    pass      20 s

The kit's stricter antenna deck (``make antenna-strict``) ran on the GDS of
the first release run (below), whose final DEF is the release's byte for
byte: 0 markers, 3,283 s (its first start timed out at 4,500 s on the loaded
machine). The clock report, port paths and worst paths of the run are in
``runs/release14_clock_report.rst``, ``runs/release14_port_paths.rst`` and
``runs/release14_worst_paths.rst``.

The final DEF's SHA-256 is ``ea7c9c20a99a556d54e75a650c9d52cc49e6127212f2b6a2300c16c1848f0ae3``. A build of the same design
in a working clone at 8 threads, made earlier to judge the layout, gave the
same DEF byte for byte, and its clock report, sign-off's slack, electrical
and clocks checks and the port paths below were read on it first.

The switching analysis of the release plan
------------------------------------------

``make pad-switching SWITCHING_FLAGS="--sweep stated"`` ran the release plan
(``flow/pad_plans/release14.tsv``) at 8 threads in a clean clone of commit
660fc90, whose analysis differs from the release commit's only by the
redefined antenna diodes; the pad plan and everything else it reads are the
release's. It ran all 26 cases at the three corners at the stated 5.0 nH in
3,321 s, on a machine that also ran the release's sign-off. The case table is
``runs/pad_switching_release14.tsv``, generated by ``scripts/pad_switching.py``.

.. list-table:: Release 1.4 plan, 5.0 nH, worst victim of each case (V; push-out in ns)
   :header-rows: 1

   * - Case
     - Slow
     - Typical
     - Fast
     - Limit (slow, typ, fast)
     - Push-out, worst
   * - 15 north outputs fall, quiet output low (next, far)
     - 0.074, 0.071
     - 0.197, 0.187
     - 0.384, 0.380
     - 0.40
     - 0.142
   * - 15 east outputs fall, quiet output low (next, far)
     - 0.082, 0.085
     - 0.212, 0.221
     - **0.415, 0.425**
     - 0.40
     - 0.143
   * - 15 outputs rise, quiet output high (worst of north and east)
     - 0.072
     - 0.176
     - 0.336
     - 0.50, 0.65, 0.80
     - 0.192
   * - 15 outputs fall, quiet output high; rise, quiet output low (worst)
     - 0.010
     - 0.028
     - 0.064
     - 0.40 to 0.80
     - 0.195
   * - All 32 playout clocks fall, quiet outputs and inputs low
     - 0.141
     - 0.350
     - **0.689**
     - 0.40
     - 0.336
   * - All 32 rise, quiet outputs and inputs high
     - 0.121
     - 0.281
     - 0.530
     - 0.50, 0.65, 0.80
     - 0.358
   * - Scan shift, all 34 outputs, either edge, inputs low or high
     - none quiet
     - none quiet
     - none quiet
     -
     - 0.377

The largest deviation of any input's ``p2c`` in any case was 0.011 V (fast
corner, all 32 falling with the inputs high), against 0.54 to 0.66 V. The
clocks, the reset and the test inputs (``core_clk``, ``arr_clk``,
``ring_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``) stayed within that.
The worst push-out at the slow corner was 0.230 ns against its budget of
0.90 ns.

Three slow-corner decks (``N15_fall_low_far``, ``N15_fall_high_next``,
``N15_fall_high_far``) failed in that run at every gmin step after 860 to
950 s, while the machine ran the sign-off's DRC and the strict antenna deck
beside it. Run again alone at 3 threads, with the same analysis and plan
(``--corners slow --sweep stated --cases ...``), all three converged and
passed: 0.071 V on a quiet output held low, 0.008 and 0.009 V of droop on one
held high, and push-out of 0.089 to 0.115 ns. The analysis's
400 s limit for one attempt is a wall-clock limit, so a heavily loaded
machine turns slow decks into failures; the release run's table keeps them
as failures.

Three fast-corner cases miss the budget at 5.0 nH: the east side's falling
cases with a quiet output held low (0.415 V at ``irq`` and 0.425 V at
``play_clk[0]``) and all 32 falling (0.689 V at ``irq``). Swept downwards at
the fast corner, the east side's two cases pass at 4 nH (0.360 and 0.371 V) and
all 32 falling passes at 2 nH (0.365 V; 0.488 V at 3 nH), so the release
plan's largest passing lead inductance is 4 nH for the 15-output cases and
2 nH for all 32 playout clocks falling, against the stated 5.0 nH (table
``runs/pad_switching_release14_sweep.tsv``). Every other case passes at 5.0 nH at every corner.

Release 1.3's plan, judged at the fast corner and 5.0 nH before the diode
change (record "Pad switching"), passed 14 of 24 cases: its falling cases
with a quiet output held low reached 0.69 to 0.72 V, and 1.14 V on
``ring_out`` with all 32 falling. Run again beside the release plan with the redefined diodes
(``runs/pad_switching_release13_fast_diodes.tsv``), it passed 12 of 24: the
falling cases with a quiet output held low gave 0.69 to 0.72 V against the
release plan's 0.38 to 0.43 V, all 32 falling 1.143 V on ``ring_out`` against
0.689 V, all 32 rising 0.919 V of droop on ``irq`` against 0.80 V, and its
six falling cases with the inputs high still did not converge and count as
failed.

Port paths by group
-------------------

``make port-paths`` takes each output's clock-to-out from sign-off's timing
tables and groups the outputs by their delay cells. The measured offset of a
group is the mean of its outputs' clock-to-out less that of group 0 on the
same side; the analysis's offset is the delay of the group's cells into the
pad as the switching analysis reads it from the Liberty, the mean of rising
and falling. Func mode, latest clock-to-out of each group (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Side
     - Group
     - Latest clock-to-out
     - Offset, measured
     - Offset, analysis
   * - slow_1p08V_125C
     - E
     - 0
     - 7.907
     - 0.000
     - 0.000
   * - slow_1p08V_125C
     - E
     - 1
     - 8.503
     - 0.602
     - 0.822
   * - slow_1p08V_125C
     - E
     - 2
     - 9.094
     - 1.198
     - 1.396
   * - slow_1p08V_125C
     - E
     - 3
     - 9.688
     - 1.813
     - 1.970
   * - slow_1p08V_125C
     - N
     - 0
     - 7.693
     - 0.000
     - 0.000
   * - slow_1p08V_125C
     - N
     - 1
     - 8.247
     - 0.592
     - 0.822
   * - slow_1p08V_125C
     - N
     - 2
     - 8.869
     - 1.199
     - 1.396
   * - slow_1p08V_125C
     - N
     - 3
     - 9.561
     - 1.811
     - 1.970
   * - typ_1p20V_25C
     - E
     - 0
     - 4.922
     - 0.000
     - 0.000
   * - typ_1p20V_25C
     - E
     - 1
     - 5.299
     - 0.385
     - 0.546
   * - typ_1p20V_25C
     - E
     - 2
     - 5.673
     - 0.759
     - 0.906
   * - typ_1p20V_25C
     - E
     - 3
     - 6.038
     - 1.144
     - 1.267
   * - typ_1p20V_25C
     - N
     - 0
     - 4.770
     - 0.000
     - 0.000
   * - typ_1p20V_25C
     - N
     - 1
     - 5.129
     - 0.373
     - 0.546
   * - typ_1p20V_25C
     - N
     - 2
     - 5.524
     - 0.756
     - 0.906
   * - typ_1p20V_25C
     - N
     - 3
     - 5.964
     - 1.138
     - 1.267
   * - fast_1p32V_m40C
     - E
     - 0
     - 3.404
     - 0.000
     - 0.000
   * - fast_1p32V_m40C
     - E
     - 1
     - 3.659
     - 0.265
     - 0.387
   * - fast_1p32V_m40C
     - E
     - 2
     - 3.916
     - 0.520
     - 0.632
   * - fast_1p32V_m40C
     - E
     - 3
     - 4.169
     - 0.781
     - 0.877
   * - fast_1p32V_m40C
     - N
     - 0
     - 3.298
     - 0.000
     - 0.000
   * - fast_1p32V_m40C
     - N
     - 1
     - 3.558
     - 0.256
     - 0.387
   * - fast_1p32V_m40C
     - N
     - 2
     - 3.821
     - 0.519
     - 0.632
   * - fast_1p32V_m40C
     - N
     - 3
     - 4.119
     - 0.777
     - 0.877

The measured offsets are 0.60 ns a cell at the slow corner, 0.38 ns at the
typical and 0.26 ns at the fast corner, against the analysis's 0.82, 0.55 and
0.39 ns (0.57 to 0.74 of it). The analysis drives the first delay cell with a
0.17 ns ramp and loads the last with the pad's ``c2p`` pin alone, while in the
layout group 0's scan-out multiplexer drives the pad directly and is slowed
by it, and the other groups' multiplexers drive a small delay cell input. The
stagger is therefore about 30% smaller on the chip than in the analysis, so
the analysis's glitch figures are somewhat optimistic for the falling cases.
The latest ``play_clk`` leaves 9.69 ns after the core clock edge at the slow
corner, and ``irq`` 8.74 ns, both within 12 - 0.45 = 11.55 ns with the
analysis's worst slow-corner push-out added.

Clock figures against release 1.3
---------------------------------

From ``make clock-report`` and ``make clock-slew`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
     - Target
   * - Flop spread, slow / typical / fast
     - 0.124 / 0.088 / 0.076 ns
     - 0.150 / 0.105 / 0.085 ns
     - 0.15 ns, fast no larger than slow
   * - Core skew by pin and with SRAM latency (slow)
     - 0.550 and 0.494 ns, bound 0.521 ns (worse 0.029 ns over it)
     - 0.544 and 0.567 ns, bound 0.534 ns (0.033 over)
     - 0.6 ns, worse within 0.03 ns of the bound
   * - Nine SRAM clock pins apart (slow)
     - 0.024 ns (2.014 to 2.038)
     - 0.043 ns
     - 0.028 ns
   * - Core insertion (slow)
     - 2.564 ns
     - 2.604 ns
     - 3.5 ns
   * - Arrival domain insertion and skew (slow)
     - 1.220 and 0.035 ns
     - 1.291 and 0.042 ns
     - 3.5 and 0.5 ns
   * - Clock-path slew, worst (slow)
     - 0.279 ns at the first SRAM feed stage
     - 0.219 ns
     - 0.38 ns
   * - Hold cells
     - 0.74% (574 cells)
     - 0.75% (586)
     - 1.0%

The worse skew is 0.029 ns over its bound, inside the 0.03 ns allowed with
1 ps to spare: the SRAM pins lead the flops by 0.47 to 0.50 ns against the
0.46 ns that the flow centres on, because the flow's copy of the slow
standard-cell Liberty reads the flops 0.03 to 0.04 ns earlier than the kit's
copy that the clock report reads (record "SRAM clock channels").

Timing in every mode and corner
-------------------------------

Worst slack in ns from sign-off, setup / hold (the release run's figures):

.. list-table::
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func
     - +0.862 / +0.247
     - +2.307 / +0.181
     - +2.878 / +0.118
   * - shift
     - +1.303 / +0.357
     - +3.678 / +0.165
     - +5.017 / +0.056
   * - capture
     - +1.303 / +0.247
     - +3.678 / +0.165
     - +5.017 / +0.056

The picture is the release run's routed chip with the top metals hidden
(``runs/release14_small.png``).

.. image:: release14_small.png
   :width: 360

What failed on the way
----------------------

- The first build of the merged flow stopped in the route stage on an unset
  gating flag: the merged trims had dropped the flag from
  ``clock_balance.tcl`` while ``route_change.tcl`` had come to read it there.
  It is set again there.
- A trial build of the stagger with 30 mA pads and release 1.3's supply plan
  put the flop spread at 0.159 ns at the slow corner: the routed flop balance
  chose the stage count nearest each branch's target, and the size trim can
  only slow a branch. The balance now leaves a branch early by no more than
  its own cells can take up (record "Flop spread of the core clock").
- The scan stitch and the floorplan check looked for the scan-out
  multiplexer behind buffers only and stopped on the first delay cell; both
  now pass over delay cells.
- The switching analysis at first gave the candidate plan's ``ring_out``
  three delay cells. ``ring_out`` is timed from ``ring_clk`` with 1.98 ns of
  setup slack at the slow corner, which three cells and the slower pad would
  take, so it stays in group 0.
- The analysis's slow-corner decks did not converge until the kit's antenna
  diode models were redefined without their breakdown branch (plan, section
  Convergence). Before that change, every slow deck of the release plan
  failed after 400 s at each step of the gmin ladder.
- The first release run, from commit a91cf8a, ended SIGNOFF FAIL after
  6,571 s of sign-off, with three checks failed:

  - ``floorplan-final``: the floorplan check still held each side to
    release 1.3's supply pads, and on the final layout it found one scan flop
    whose scan enable timing repair had fed through two inverters, where the
    check passed only buffers and delay cells. The check now holds release
    1.4's supply pads and passes an even count of inverters, and the bad
    input ``scan_en_inverted`` (one inverter) fails it.
  - ``port-paths``: the switching analysis's case table was not in the build
    folder when the check ran, because the analysis ran beside the sign-off.
    A release now places it first, and the check fails with a message, not a
    traceback, where it is missing.
  - sign-off's mutants check: 25 of 30 caught, 83.3% against 85%. Mutant 1
    (``loop_engine.sv`` line 490, the guard ``!(init_start && (init_flow ==
    5'(f)))`` of ``entering[f]`` stuck at 1) was proved equivalent in release
    1.3's run; here its sequential proof ended at the check's 20 s limit. Run
    alone on the same build at a quiet moment (511 s) and with ``patience =
    3`` it ended the same way, so the machine's load was not the cause. The
    change is equivalent: a flow whose initialization is pending has
    ``init_pending[f]`` set, which only the branches that put it in
    ``MODE_OFF`` set and only the branch that leaves ``MODE_OFF`` clears, so
    ``entering[f]`` is 0 with or without the guard. The bench is locked, and
    no test can catch an equivalent change, so the item stands in
    ``signoff/pending`` with that reasoning.

  Its layout was the same as the release's, byte for byte, and its other
  sign-off checks passed: DRC 0 markers (6,559 s), LVS clean, antennas, IR
  drop 0.590%, the clocks, slack and electrical checks; routing and goals
  stayed open as listed.
