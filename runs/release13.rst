Release 1.3
===========

Release 1.3 is a new layout of release 1.1's function at release 1.2's
outline, pad ring, macro places and power grid. Its job was to recover the
workload power by clock gating, with the gated clock tree balanced at the
registers. The trace, the budgets, the gate placement, the gated tree and its
power are built and recorded here, and seven gated layouts were made, but
none met every clock target at once, so release 1.3 is built without gating,
as release 1.2 was. It also takes release 1.2's loose ends: the netlist keeps
no cell that drives nothing, the hold repair has one step and stops on a
failing path, the ECO repairs setup up to the goal, and the routing row says
that the check cannot serve a padded chip.

The release run
---------------

Commit da8ea5d was cloned beside the lock into an empty folder, with an
empty build folder and an empty home, and ``make signoff`` ran at 8 threads:
synthesis, the layout through the ECO stage, the GDS with seal ring and fill,
the hand-off views, the whole sign-off with ``--record`` and the project's
own checks. It took 75 minutes (4,520 s) and ended with exit 0. The first
lines of its log hold two lines of an earlier start in another folder that
was stopped at once; the run itself began from the empty build folder.

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 1243 s
    PASS  lvs          22 of 22 items passed, 2112 s
    PASS  drc          3 of 3 items passed, 3468 s
    OPEN  goals        4 of 5 items passed, 0 s
    figures: bench_arrival_cycles=4 bench_ring_read_frames=1 synth_cells=46504 die_area_um2=5.9536e+06
      power_mw=75.355 period_ns=7.5 setup_slack_ns=0.66069 hold_slack_ns=0.063663
    SIGNOFF OPEN acr_chip (not signed off): 27 passed; open: routing, goals; not applicable: frozen,
      rebuilt, levels, faults, record

The two open items are rows of ``signoff/pending``: the routing check's
top-layer item, a ``tool:`` row, since the check cannot serve a padded chip
(the 58 signal ports lie on their bond pads' TopMetal2), and the power goal,
75.36 mW against 67.5 mW. The lock check passed (3 of 3), DRC found 0
markers, LVS was clean, antennas passed, IR drop was 0.295%, the rtl check
left 66 of 29,398 compare points to random runs, mutants were caught 26 of
30 and 18 of 20, and coverage was 100% of lines and branches. The record
check wrote the run's figures to ``runs/signoff.csv``. The final DEF's
SHA-256 is ``a390b6175e3978474adf715861b4523cfeb2961fbe497ad37c5bfdce66c98a0f``.

All 19 of the project's own checks passed, the two new ones among them: the
gate trace (``make gate-trace``) and the check that no standard cell drives
nothing (``make unloaded-cells``, 0 of 58,703 cells). Of the bad inputs,
``gate_reset_open`` did not run, since a netlist without inferred gates has
none to break; every other case failed as it must, ``unloaded_cell`` and
``hold_miss`` among them.

The kit's stricter antenna deck (``make antenna-strict``) ran on a copy of
the release run's GDS (the same SHA-256) in 2,142 s and found 0 markers.

Which ungated flow
------------------

The gated build's finer balance steps were tried on the ungated netlist too,
since they would serve any tree. They did not help it: with the routed trims
by size the ungated flop spread came out 0.129, 0.241 and 0.164 ns at the
slow corner in three builds, and without them 0.150 ns, on the same netlist
and placement (commit 854ac8f). Release 1.3 therefore keeps release 1.2's
balance for the ungated build, and runs the finer steps only with
``CLOCK_GATING=1``. An ungated build of commit 82097e7 reproduced 854ac8f's
routed tree exactly (same SRAM trims, same arrivals) before the release run.
The ECO now repairs setup up to 0.51 ns on the flow's wires (the 0.45 ns goal
plus the flow's measured gap), which took one cell and two resizes here.

Release 1.3 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - Setup / hold, worst over modes and corners
     - +0.661 / +0.064 ns
     - +0.542 / +0.063 ns
   * - Workload power
     - 75.36 mW (clock 17.60, sequential 43.32, combinational 5.36, SRAMs 7.78, pads 1.30)
     - 75.25 mW
   * - Flop spread of the core clock, slow / typical / fast
     - 0.150 / 0.105 / 0.085 ns
     - 0.148 / 0.107 / 0.092 ns
   * - Core skew by pin and with SRAM latency, bound
     - 0.544 and 0.567 ns, bound 0.534 ns (0.033 ns over it)
     - 0.563 and 0.530 ns, bound 0.533 ns
   * - SRAM clock pins apart
     - 0.043 ns (2.060 to 2.103 ns)
     - 0.028 ns
   * - Core insertion; arrival domain insertion and skew
     - 2.604 ns; 1.291 and 0.042 ns
     - 2.591 ns; 1.326 and 0.041 ns
   * - Clock-path slew, slow corner
     - 0.219 ns worst
     - 0.262 ns
   * - Hold cells
     - 0.75% (586)
     - 0.67% (524)
   * - Flow against sign-off, func setup slow and hold fast
     - +0.015 and -0.005 ns
     - +0.021 and -0.006 ns
   * - IR drop
     - 0.295% (3.54 mV)
     - 0.288%
   * - Cells driving nothing
     - none
     - 17 ties and 6 buffers

The loose ends moved the placement, which cost the core skew its margin to
the bound: the SRAM pins came out 0.043 ns apart, and about half of the pins' spread
adds to the worse skew beyond the bound. Both figures miss their
targets (the worse skew within 0.03 ns of the bound, the pins no further
apart than 0.028 ns), and stand as open items. The SRAM trim's finer sizes
that would tighten them are among the gated build's steps, which the
ungated runs above did not bear out as a whole.

Power by item, in mW, from ``make power-budget`` on the two release runs
(``runs/power_release13.tsv``): free flops 39.79 and 39.79, free leaf
buffers 7.66 and 7.64, the tree builder's upper levels 5.24 and 5.27, the
designed tree 3.36 and 3.27, other clock domains 4.54 and 4.50, logic 5.28
and 5.30, SRAMs, pads and fill 9.15 and 9.16. Without gating, the layout's
power stays where release 1.2's was.

.. image:: release13_small.png
   :width: 360

The picture is the release run's routed chip with the top metals hidden
(``make picture``). ``release13_worst_paths.rst`` and
``release13_clock_report.rst`` hold the run's worst paths and clock report.

Trace of release 1.2's gated tree
---------------------------------

``make gate-trace`` (``scripts/gate_trace.tcl``) walks every core register's
clock back to its tap. For each inferred gate it gives the arrival at the
gate's clock pin, the gate's own arc at its load, the leaf and wire into its
registers, and its group's offset from the middle of its tap's free flops.
For each leaf it gives the earliest and latest of its free flops. It ran on
commit 9b2de10 built with ``CLOCK_GATING=1`` (copies of a gate per 150 um
group, 409 gates), at the clock tree stage on the flow's estimated wires and
on the routed layout's extracted wires (``5_2_route_wires_*.spef``).

.. list-table:: Release 1.2's gated tree, slow corner unless marked
   :header-rows: 1

   * - Figure
     - Tree stage, estimated
     - Routed, extracted
   * - Free flops, earliest to latest
     - 2.331 to 2.489 ns (0.158)
     - 2.397 to 2.546 ns (0.149)
   * - Gated groups, offset from their tap's free flops
     - -0.095 to +0.111 ns
     - -0.178 to +0.097 ns
   * - All core flops, spread (fast corner)
     - 0.199 ns (0.118 ns)
     - 0.240 ns (0.132 ns)
   * - Gate load, least, median and most
     - 3.7, 34.7 and 126.9 fF
     - 3.4, 30.5 and 101.5 fF
   * - Gate's own arc at its load
     - 0.150 to 0.696 ns (median 0.305)
     - 0.147 to 0.610 ns (median 0.286)
   * - Gate clock pin arrival
     - 1.657 to 2.228 ns
     - 1.771 to 2.353 ns
   * - Wire from the gate to its registers, most
     - 0.089 ns
     - 0.028 ns
   * - Registers behind a gate, span (median, most)
     - 63 um, 328 um
     - 63 um, 328 um

The tree builder does balance each gate's pin against the delay behind it:
the gate's clock pin arrives earlier the slower its arc (correlation -0.92).
What it leaves is a residual of up to 0.11 ns each way, which grows to
-0.18 ns on routed wires, because the gate's arc moves by 0.5 ns over its
range of loads and the routed wires change the loads. The free flops alone
span 0.149 ns on routed wires. Their extremes are whole branches, not leaves:
within one tap they span 0.04 to 0.13 ns, and the taps' middles lie up to
0.10 ns apart (``column_1`` early, ``column_0`` late). Both causes are
therefore real, as the plan's review had found (R13-1).

Gated layouts of this release
-----------------------------

Seven gated layouts were built at 8 threads with ``CLOCK_GATING=1`` and
judged first at the clock tree stage and on routed wires, then, from G2 on,
by the clock report on the final layout and by sign-off's slack,
electrical, clocks and power checks (``signoff run --only``, an output
folder of its own). G1 to G3 were built from the working tree that became
commit 8b72452, G4 from 8b72452, G5 from 2ef0cfb, G6 from 54d5a56 and G7
from 4e02bce.

.. list-table:: Core clock at the slow corner (fast corner in parentheses)
   :header-rows: 1

   * - Layout
     - Change
     - Flop spread, clock report
     - Worse skew, bound
     - Other findings
   * - G1
     - placement cluster per gate, leaf buffer behind each gate, gated groups trimmed by leaf size
     - 0.125 (0.126) at the tree stage; 0.178 (0.094) routed, flow's wires
     - not built to the end
     - spans 18 to 62 um, no copies, gate loads 2.8 to 18.8 fF, leads 0.31 to 0.40 ns
   * - G2
     - routed flop branches trimmed by the size of their cells, gated groups trimmed again on extracted wires
     - 0.133 (0.108), typical 0.111
     - 0.602 by pin, bound 0.526
     - 65.65 mW; setup +0.447 ns; hold +0.071 ns; a tap driving 13 loads (fanout limit 8); SRAM pins 0.535 ns ahead of the mean flop where 0.46 was the target
   * - G3
     - a stage put in or taken out of a branch front, timed on extracted wires
     - 0.163 (0.118) routed, flow's wires
     - not built to the end
     - the target moved later with an NCO branch that had no stage to give back
   * - G4
     - G2 with ``sg13g2_buf_4`` SRAM stages, split tree nets, setup repaired up to the goal
     - 0.200
     - 0.585 by pin, bound 0.558
     - 65.66 mW; setup +0.524 ns; hold +0.058 ns; electrical and clocks pass; the last route changes moved neighbouring clock cells, and three taps came 0.06 to 0.10 ns late
   * - G5
     - route changes legalize only the cells they change; release 1.2's loose ends merged; weakest leaf kept to 28 fF
     - 0.159 (0.105)
     - 0.580 by pin, bound 0.539
     - free flops 0.125 ns; two gated groups beyond them, one by 0.034 ns; SRAM pins 0.040 ns apart
   * - G6
     - late gates moved one level up the tree; SRAM drivers sized again on extracted wires
     - 0.177
     - 0.611 with latency, bound 0.557
     - SRAM pins 0.072 ns apart; NCO branches 0.17 ns apart
   * - G7
     - tree builder's cells behind each tap resized on extracted wires
     - 0.254
     - 0.613 with latency, bound 0.587
     - a cell behind a tap drives part of its branch, so resizing it widened the branch

G2 met the spread at every corner, with the fast corner the smallest, and
drew 65.65 mW, but missed the skew by pin (0.602 ns against 0.6, and 0.076
over its bound), the fanout limit at one tap and the setup goal by 3 ps. The
fixes that followed each mended the item they were made for, as the
figures of G4 and G5 show, while the spread moved between 0.159 and 0.254 ns
from run to run. Its extremes were the NCO branches and whichever tap the
routed balance left a few tens of picoseconds off. The balance cannot hold
them finer: a stage is 0.08 to 0.1 ns, an NCO branch's stage drives almost
no wire so its size hardly counts, and the flow's extracted wires read the
branches up to 0.02 ns differently from the views' wires that the clock
report reads (G2: 0.154 ns on the flow's, 0.133 ns on the views').

These seven attempts come on top of release 1.2's five, and none
met every clock target at once. Gating is therefore not accepted in
release 1.3, the power goal stays in ``signoff/pending`` with G2's 65.65 mW
as its best figure, and the gated build remains ``make CLOCK_GATING=1``.

Power of the gated layout
-------------------------

The power budget was drawn up before the gated layouts were built (run
record "Clock gating power budget"): from the gated trial's per-instance
power, a layout without copies and with a leaf buffer behind each gate came
to 66.67 mW, 0.83 mW under the goal. Sign-off's power of G2 came to
65.65 mW. ``make power-budget`` split it item by item beside release 1.2's
release run (``runs/power_budget13.tsv``), in mW with the instance counts:

.. list-table::
   :header-rows: 1

   * - Item
     - G2
     - Release 1.2
   * - Gated registers
     - 2.61 (2,066)
     - in the free flops
   * - Free flops (with the 202 the exclusion rule leaves ungated)
     - 28.41 (4,864), of which 1.11 (202)
     - 39.79 (6,928), of which 1.13 (202)
   * - Inferred gates, and the leaf buffers behind them
     - 1.11 (296) and 0.76 (296)
     - none
   * - NCO gates, their buffers and registers
     - 0.33
     - 0.33
   * - Free leaf buffers
     - 6.30 (638)
     - 7.64 (904)
   * - Tree builder's upper levels, and its leaves that feed only gates and SRAMs
     - 3.66 (154) and 1.31 (63)
     - 5.27 (184) and none
   * - Designed tree: trunk, taps, branch stages, SRAM branch, balance stages, NCO feeds, early feed
     - 3.14
     - 3.27
   * - Other clock domains, tree and registers
     - 4.47
     - 4.50
   * - Combinational logic
     - 4.41
     - 5.30
   * - SRAMs, pads, fill and decap
     - 9.16
     - 9.16
   * - Total (sign-off's ``power_mw``)
     - 65.65
     - 75.25

The gated registers took 8.8 mW off the flops' clock pins, the enable
multiplexers' removal 0.9 mW off the logic, and the tree 1.6 mW off its
leaves and upper levels, while the gates and their leaf buffers cost
1.9 mW. The budget had put the leaf buffers at 0.64 mW and the whole at
66.67 mW, so the measured layout came 1.0 mW under it. G4, with its split tap
and the setup repaired to the goal, drew 65.66 mW.

Timing in every mode and corner
-------------------------------

Worst slack in ns from sign-off, setup / hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Release 1.3
     - Release 1.2
   * - func
     - slow
     - +0.661 / +0.303
     - +0.542 / +0.275
   * - func
     - typical
     - +2.368 / +0.205
     - +2.345 / +0.185
   * - func
     - fast
     - +2.903 / +0.134
     - +2.887 / +0.134
   * - shift
     - slow
     - +1.645 / +0.311
     - +1.922 / +0.332
   * - shift
     - typical
     - +3.898 / +0.152
     - +4.078 / +0.160
   * - shift
     - fast
     - +5.188 / +0.064
     - +5.311 / +0.063
   * - capture
     - slow
     - +1.645 / +0.303
     - +1.922 / +0.275
   * - capture
     - typical
     - +3.898 / +0.152
     - +4.078 / +0.160
   * - capture
     - fast
     - +5.188 / +0.064
     - +5.311 / +0.063

What failed on the way
----------------------

- G6 sized the SRAM drivers again on the routed layout, which release 1.2's
  record had already found to widen the pins' spread, since a resized driver
  reroutes the feed between the channels. It did so again (0.072 ns apart),
  and the step was taken back.
- G7 resized the tree builder's cells behind each tap. Such a cell drives
  only part of its branch, so the trim moved the branch's middle while
  widening its spread. Taken back.
- G3's stage moves on extracted wires pulled the balance target later each
  round, because an NCO branch without a stage could not follow. Not kept.
- Balancing on global-route wires was looked at on G3's layout before
  detailed routing: those estimates put the free flops 0.352 ns apart
  where the routed wires gave 0.163 ns, so they were not used.
- The layout tool's own tree repair was tried on G3's routed layout, judged by skew
  alone; it undid its round, since it counts the gates' clock pins as sinks.
- A first start of the release run in a folder without the lock beside it
  was stopped after two minutes and started again beside the lock.

Open and unchecked
------------------

- The power goal: 75.36 mW against 67.5 mW (``signoff/pending``). The best
  gated layout drew 65.65 mW but missed the skew by pin, and no gated layout
  met every clock target.
- The worse core skew is 0.033 ns over the clock report's bound, against a
  target of 0.03 ns, and the SRAM pins are 0.043 ns apart, against release
  1.2's 0.028 ns and the target of 0.01 ns.
- The gated build's later steps (gates moved up the tree, the weakest leaf
  kept to 28 fF) were built into G5 to G7 but never reached a gated layout
  that met the targets, and sign-off's full run never ran on a gated layout:
  only its slack, electrical, clocks and power checks did (G2, G4).
- The gate table is G5's; the release layout has no inferred gates.
- The trace at the typical corner is not taken at the clock tree stage, since
  the flow has no typical corner there.
