Release 1.2
===========

Release 1.2 is a new layout of release 1.1's function at the same outline, pad
ring, macro places and power grid. Its RTL, model and bench are release 1.1's,
now in place in ``rtl/``, ``model/`` and ``tb/``. It brings a clock tree whose
branches track across corners, a flow whose timing agrees with sign-off's,
a hold policy, build records of what each stage reads, and clock gating by
synthesis as a build setting that release 1.2 leaves off.

The release run
---------------

Commit 66a3929 was cloned into an empty folder with an empty build folder
and an empty home, and ``make signoff`` ran at 8 threads: synthesis, the
layout through the ECO stage, the GDS with seal ring and fill, the hand-off
views, the whole sign-off with ``--record`` and the project's own checks. It
took 73 minutes (4,396 s) and ended with exit 0.

.. code-block:: text

    PASS  lvs          22 of 22 items passed, 2083 s
    PASS  drc          3 of 3 items passed, 3452 s
    OPEN  routing      5 of 6 items passed, 1366 s
    OPEN  goals        4 of 5 items passed, 0 s
    figures: bench_arrival_cycles=4 bench_ring_read_frames=1 synth_cells=46504 die_area_um2=5.9536e+06
      power_mw=75.246 period_ns=7.5 setup_slack_ns=0.542 hold_slack_ns=0.062821
    SIGNOFF OPEN acr_chip (not signed off): 26 passed; open: routing, goals; not applicable: lock,
      frozen, rebuilt, levels, faults, record

The two open items are rows of ``signoff/pending``: the routing check's
top-layer item, a ``tool:`` row (the 58 signal ports lie on their bond pads'
TopMetal2), and the power goal, 75.25 mW against 67.5 mW. Every other check
passed, DRC with 0 markers, LVS clean, antennas, IR drop 0.288%, the rtl
check with 66 of 29,398 compare points left to random runs, mutants 26 of 30
and 18 of 20, and coverage 100% of lines and branches. The lock check was not
applicable in the clone, which has no lock beside it; ``signoff run
signoff/acr_chip.toml --only lock`` passes in the project. The record check
wrote the run's figures to ``runs/signoff.csv``.

All 17 of the project's own checks passed: worst paths
(``release12_worst_paths.rst``), correlation and its case, picture, clock
report (``release12_clock_report.rst``), clock branches, clock slew, pad
list, TopMetal2 spacing, floorplan (placed and final), scan shift through
every chain of the final netlist, the four-state run, the gate-level reset
run, the read-back of the views, the bad-input cases and the read-back case.
Of the cases, ``gate_reset_open`` did not run, since a netlist without
inferred gates has none to break; every other case failed as it must.

Release 1.1 rebuilt
-------------------

``make rebuild-release RELEASE=1.1`` exported commit e51ba3a (release 1.1's
commit 7a3f337 with its clean run's record and a tidy-up of the ECO script
that left its layout alone) into ``build/rebuild-1.1`` and ran that commit's
own ``make signoff SIGNOFF_FLAGS=`` there at 8 threads, from an empty build
folder. It took 153 minutes on a machine shared with other runs. Both final
DEFs came out byte for byte the releases':

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF, SHA-256
     - Verdict
   * - 1.0
     - ``60030e41efa5c7fbe64e2d647cc70a86d9d8c06cedead0b2ab2e826d22462100``
     - SIGNOFF OPEN, 28 passed, record 16 of 16, routing's top-layer ``tool:`` row open
   * - 1.1
     - ``747c0b328aa105435dfe3bacea4e69849ba4d411fa714f27694ba4756ba0ab50``
     - SIGNOFF OPEN, 29 passed, record 17 of 17, routing's top-layer ``tool:`` row open

Every own check of both layouts passed, the ECO's bad inputs among them. The
lock check was not applicable there, since the export has no lock beside it.

The figures of release 1.1 below come from that rebuild's sign-off run, its
power run's ``power/instances.tsv`` (``scripts/clock_power.py``) and its timing
tables (``scripts/pad_window.py``).

Build records
-------------

Each stage now records the project files that its session opened in its last
run, traced with strace, beside the files named with it, the thread count and
the clock gating setting (``scripts/stage_inputs.py``). In the release build
the stages read these project files:

.. list-table::
   :header-rows: 1

   * - Stage
     - Files read
   * - synthesis
     - 22: the 20 RTL files, ``constraints/func.sdc`` and ``tools/synth.tcl``, beside ``design.json`` and the tools' files named with the stage
   * - floorplan
     - 12: ``flow/config.mk``, ``flow/parasitics.tcl``, ``constraints/func.sdc``, the floorplan, pad, track, routing, macro, grid, pad feed and scan swap hooks, and ``scripts/check_floorplan.tcl``
   * - global placement
     - 5: ``flow/config.mk``, ``flow/parasitics.tcl``, ``constraints/func.sdc``, ``flow/nco_band.tcl``, ``flow/scan_stitch.tcl``
   * - detailed placement
     - 3: ``flow/config.mk``, ``flow/parasitics.tcl``, ``constraints/func.sdc``
   * - clock tree
     - 6: the three above, ``flow/clock_tree.tcl``, ``flow/post_cts.tcl``, ``flow/clock_balance.tcl``
   * - routing
     - 8: the three above, ``flow/routing.tcl``, ``flow/antennas.tcl``, ``flow/post_route.tcl``, ``flow/clock_balance.tcl``, ``flow/route_change.tcl``
   * - timing ECO
     - 6: the three above, ``flow/eco.tcl``, ``flow/clock_balance.tcl``, ``flow/route_change.tcl``
   * - finishing
     - 3: ``flow/config.mk``, ``flow/parasitics.tcl``, ``constraints/func.sdc``
   * - seal ring and fill
     - 1: ``flow/finish.py`` (the kit's scripts lie outside the project)
   * - hand-off views
     - 4: the three mode SDCs and ``scripts/write_views.tcl``

The integration build shows the records at work. Its first build was gated;
with ``CLOCK_GATING`` off the synthesis record changed and every stage ran
again. An edit of a comment in ``flow/post_cts.tcl`` then redid the clock tree
stage alone: the tree stage's database came out byte for byte the same, so the
routing record did not change and nothing after it ran. The final DEF of that
incremental build and the release run's clean build are the same file,
SHA-256 ``e378ead5d2183fc782a2cdba41a9e3a1cd38ae0bda4613ba40694e86d4dfbc53``.

Clock gating, tried and not accepted
------------------------------------

With ``CLOCK_GATING=1`` synthesis inferred 296 gates for 2,066 registers, and
202 registers stayed ungated for their slack in release 1.1 (``clock_gating.rst``,
``clock_gates.tsv``). A gated layout was built through sign-off's timing and
power (commit 12e8d33, four threads). The tree builder took each inferred
gate as a sink of its tap, with no tree on its ``GCLK`` net, and a gate whose
registers lay more than 150 um apart was copied for each group (111 copies,
407 gates in all).

.. list-table::
   :header-rows: 1

   * - Figure
     - Gated layout
     - Target
   * - Flop spread slow / typ / fast (ns)
     - 0.263 / 0.179 / 0.141
     - 0.15 at every corner, fast no larger than slow
   * - Core skew by pin / with SRAM latency, slow (ns)
     - 0.606 / 0.605
     - 0.6
   * - SRAM clock pins apart, slow (ns)
     - 0.033
     - 0.01
   * - Hold cells
     - 1.08% of standard-cell area
     - 1.0%
   * - Sign-off setup / hold (ns)
     - +0.703 / +0.089
     - +0.45 / met
   * - Sign-off power on the workload
     - 66.57 mW (sequential 34.53, clock 18.37, combinational 4.58, macro 7.78, pads 1.31)
     - 67.5 mW

Timed one register at a time on that layout's extracted wires, the registers
behind one gate arrive within 0.006 ns of each other, but each gate's
registers sit at a fixed offset from the middle of the free flops of the
tap, from 0.130 ns before to 0.133 ns after it at the slow corner. The gated
registers span 2.341 to 2.605 ns against 2.396 to 2.569 ns for the free
flops. The offsets point at the gate's own delay into its registers, which
varies with their wire and which the tree builder, balancing the gate's clock
pin as a sink, does not count. That cause is reasoned from the offsets, not
traced gate by gate. Gating is accepted only when the clock report meets the spread target
at every corner, so release 1.2 is built without it.

Attempts on the gated spread, each judged on the clock report after routing
or on the tree stage's arrivals:

- Gates as sinks of their taps without copies: spread 0.481 ns at the slow
  corner, and a ``GCLK`` net over its capacitance limit, since the up to
  eight registers of one gate lay up to 1.3 mm apart (313 fF).
- The tree builder's own gate cloning: no change.
- Copies of a gate for each group of its registers 150 um across: 0.263 ns
  (the table above).
- Copies for each group 60 um across: 0.224 ns, but the tree builder left
  nine loads on one column tap's net, and the electrical check failed.
- Registers shared out among the gates of one enable by place after the
  first global placement: spans within 100 um, but 21 gate enables then
  missed setup, the worst by 0.426 ns. Not kept.

What would close it: trim each inferred gate's depth after the tree, moving
its clock pin up a level where its registers come late and adding a stage
where they come early, or keep each gate's registers together in placement.
Neither is built.

What failed on the way
----------------------

The tree was iterated at the clock tree stage on estimated wires, one cause
at a time, at four threads on the ungated netlist, and routed once it looked
right:

- One stage pitch of 500 um for every branch: the fast corner's spread
  (0.180 ns) came out above the slow corner's (0.125 ns). Branch stages at
  250 um and a tap for each pair channel of the column, whose leaves had
  crossed the SRAMs, fixed it.
- Rebalancing the branches on the latest of them raised the stage counts at
  every pass. The balance now aims at the middle of the flops, raised where a
  branch has no stage to give back.
- SRAM drivers moved west: the estimated and extracted wires parted by up to
  0.13 ns. Dropped.
- SRAM clock pins left to the tree builder: it left the nine-pin net
  unbuffered, over the fanout limit.
- SRAM drivers on the pin line inside the channels: the pins ended 0.16 to
  0.53 ns apart. Reverted.
- Resizing the SRAM drivers after routing reroutes the long feed between the
  channels and widened the pins' spread, so drivers are sized before routing
  only.
- The SRAM branch on the hub gave the hub nine loads, and the electrical
  check failed. The branch hangs on the last trunk stage ahead of the hub.

The clock gating attempts are listed in the section above.

Clock tree before and after
---------------------------

Release 1.1's trunk split at the hub into five branches of two 16x stages,
padded by chains of weak cells (95 in all: 19 ``buf_1``, 5 ``buf_2``, 22
``buf_4``, 3 ``buf_8``, 8 ``inv_1`` and 38 ``inv_2`` at the tree stage). Release
1.2's trunk has four 16x stages from the pad to the hub, and every branch is
a chain of 16x stages at most 250 um apart, with an 8x cell where a tap's load
is small. The table gives the designed stages from the hub to each tap and
the mean flop arrival under it, in ns at the slow, typical and fast corners.
Both layouts are timed on sign-off's extracted wires with its corner factors
(``scripts/clock_branches.tcl``; release 1.1 on its rebuild's sign-off SPEFs,
release 1.2 on the release run's hand-off SPEFs, which carry the same factors).

.. list-table::
   :header-rows: 1

   * - Branch
     - Release 1.1 stages
     - Release 1.1 arrival
     - Release 1.2 stages
     - Release 1.2 arrival
   * - column (one tap in 1.1, one per pair channel in 1.2)
     - 2 x 16x, 1 x 8x
     - 2.394 / 1.622 / 1.176
     - 9 to 10, all 16x but one 8x in two channels
     - 2.503 to 2.538 / 1.621 to 1.645 / 1.126 to 1.144
   * - west strip
     - 2 x 16x, 1 x 1x, 2 x 2x, 2 x 4x
     - 2.323 / 1.511 / 1.052
     - 10 x 16x
     - 2.565 / 1.659 / 1.159
   * - east mouth
     - 2 x 16x, 2 x 1x, 1 x 2x, 1 x 8x
     - 2.361 / 1.555 / 1.090
     - 5 x 16x, 1 x 8x
     - 2.490 / 1.611 / 1.113
   * - east NCO band
     - 2 x 16x, 3 x 1x, 1 x 4x
     - 2.378 / 1.582 / 1.125
     - 8 x 16x
     - 2.560 / 1.668 / 1.163
   * - north NCO band
     - 2 x 16x, 2 x 1x, 2 inverters (2x, 4x)
     - 2.415 / 1.636 / 1.177
     - 5 x 16x, 1 x 8x
     - 2.491 / 1.613 / 1.113
   * - SRAM pins (from the trunk)
     - 2 x 16x, 6 x 1x, 1 x 2x, 1 x 4x, 1 x 8x
     - 1.893 to 1.940 / 1.215 to 1.259 / 0.832 to 0.876
     - 9 to 10 x 16x, 3 to 4 x 8x
     - 2.028 to 2.056 / 1.309 to 1.322 / 0.907 to 0.917
   * - arrival and ring clock muxes (test mode)
     - on the padded SRAM feed
     - 2.343, 2.330 / 1.514, 1.498 / 1.048, 1.032
     - early tap, 6 stages
     - 2.258, 2.262 / 1.456, 1.463 / 1.017, 1.016

On sign-off's wires release 1.1's flop spread is 0.183 ns slow and 0.197 ns
fast (its clock report, on the nominal SPEFs of its views, gave 0.136 and
0.209 ns). Release 1.2's clock report gives 0.148, 0.107 and 0.092 ns. In
release 1.1 the west strip was the earliest tap at the slow corner and the
column the latest at the fast one, which is the parting of weak and strong
cells across corners. In release 1.2 the order of the taps is nearly the
same at every corner.

Power
-----

Sign-off's power on the workload (typical corner), in mW. The clock's rows
come from sign-off's ``power/instances.tsv`` by ``scripts/clock_power.py``,
which walks the core clock from its pad: the designed trunk and branches, the
tool's levels above the leaves, the leaves that drive flops, gates and SRAMs,
the 32 NCO gates, and the flops that the core clock reaches (their whole
power, most of it on the clock pin).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - Total (``power_mw``, goal at most 67.5)
     - 76.78
     - 75.25
   * - Clock (``clock_power_mw``)
     - 18.95
     - 17.48
   * - Sequential (``sequential_power_mw``)
     - 43.50
     - 43.31
   * - Combinational (``combinational_power_mw``)
     - 5.25
     - 5.38
   * - SRAMs (``macro_power_mw``)
     - 7.78
     - 7.78
   * - Pads (``pad_power_mw``)
     - 1.31
     - 1.30
   * - Core clock: designed trunk and branches
     - 1.63 (179 cells)
     - 3.27 (121 cells)
   * - Core clock: tool levels
     - 7.63 (309 cells)
     - 5.28 (248 cells)
   * - Core clock: leaves
     - 8.18 (1,071 cells)
     - 7.64 (1,069 cells)
   * - Core clock: NCO clock gates
     - 0.065 (32)
     - 0.064 (32)
   * - Core clock: flops reached
     - 40.22 (7,954)
     - 40.04 (7,952)

The tree of strong stages costs 1.6 mW more in its designed part and saves
2.9 mW in the tool's levels and leaves, 1.25 mW in all. The flops, which take
most of the power whether they load or not, are unchanged, and only clock
gating would take their clock pins' share. The gated layout's 66.57 mW (see
above) shows what gating is worth: 8.8 mW less in the flops at 2,066 gated
registers, for 407 gates.

Timing in every mode and corner
-------------------------------

Worst slack in ns from sign-off, setup / hold:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Release 1.1
     - Release 1.2
   * - func
     - slow
     - +0.150 / +0.255
     - +0.542 / +0.275
   * - func
     - typical
     - +2.172 / +0.212
     - +2.345 / +0.185
   * - func
     - fast
     - +2.790 / +0.143
     - +2.887 / +0.134
   * - shift
     - slow
     - +1.321 / +0.326
     - +1.922 / +0.332
   * - shift
     - typical
     - +3.668 / +0.202
     - +4.078 / +0.160
   * - shift
     - fast
     - +5.021 / +0.078
     - +5.311 / +0.063
   * - capture
     - slow
     - +1.321 / +0.255
     - +1.922 / +0.275
   * - capture
     - typical
     - +3.668 / +0.202
     - +4.078 / +0.160
   * - capture
     - fast
     - +5.021 / +0.078
     - +5.311 / +0.063

The flow's own final timing (the ECO stage's report on extracted wires, both
corners in one session under its merged constraints) read setup +0.305 ns
and hold +0.103 ns on release 1.1, 0.155 and 0.025 ns kinder than sign-off.
On release 1.2 it reads +0.563 ns and +0.056 ns, and the correlation, which
times the flow's database under each mode's constraints one corner a session,
puts the flow's func setup at the slow corner 0.021 ns above sign-off's and
its worst hold at the fast corner 0.006 ns below.

Hold cells
----------

The clock report counts 524 hold cells of 7,049 um2, 0.67% of the
standard-cell area (release 1.1: 1,771 cells, 1.88%). The flow repairs hold
first with 1 ns of setup slack kept at the slow corner, and lists in
``hold_cells.rpt`` every miss left after that and every hold cell added
later. In the release build no miss was left after the first step at the
tree, routing or ECO stage. Routing added five cells later, each on a path
with 3.5 ns or more of setup slack:

.. code-block:: text

    hold19504 sg13g2_buf_1 bundle_wdata[22] to flow_init[22]            hold 0.204 setup 5.382
    hold19505 sg13g2_buf_1 sram_wdata[8] to g_window[6] A_DIN[8]        hold 0.182 setup 6.050
    hold19506 sg13g2_buf_1 fill[20][0] to nco[0].acc[29] SCD            hold 0.180 setup 6.131
    hold19507 sg13g2_buf_1 bundle_wdata[19] to cfg_flow_en[19]          hold 0.200 setup 3.522
    hold19554 sg13g2_buf_1 lane_mask[1] to g_window[2] A_BM[30]          hold 0.193 setup 6.124

By their loads in the final netlist, the hold and delay cells sit before the
data inputs of ``delay_calc`` (75), the scan inputs of the NCOs (70), the
arrival capture registers behind the pads (62, with 9 more shared with
neighbouring chains), ``reg_file``'s data (58) and scan (22) inputs, the
selection tree's scan inputs (28), and smaller groups. The path that carried
1.3 ns of hold cells in release 1.1 (``u_arr_fifo.rd_pointer`` to
``u_delay_calc.m_work``) has none. Since no miss was left on a path with less
than 1 ns of setup slack, the policy's second step, mending such a miss at
the clock arrivals, never ran.

Correlation
-----------

``runs/timing_correlation.rst`` splits release 1.0's gap between the flow and
sign-off into its causes: the whole of it lay in the wires (corner scaling
of the capacitance, the port nets, the trunk's resistance), none in derates,
reconvergence pessimism, uncertainty or Liberty files. On release 1.2's final
layout the release run's ``make correlation`` gives:

.. code-block:: text

    func setup at slow_1p08V_125C: gap +0.021 ns, within 0.030 ns
    hold at fast_1p32V_m40C, worst of all modes: gap -0.006 ns, within 0.030 ns

and ``make correlation-case`` failed on its bad input, as it must.

Layout
------

.. image:: release12_small.png
   :width: 360

The routed chip of the release run (``make picture``), with the top metals
hidden. Pads, SRAMs and the NCO bands stand where release 1.1 had them.

Arrival pad window
------------------

Worst slack in ns of sign-off's paths from ``arr_data`` and ``arr_valid``
(``scripts/pad_window.py`` on each run's timing tables). The functional
setup at the slow corner gained 0.34 ns. Scan-in hold at the fast corner in
shift and capture lost 0.015 ns and stays met. The early tap of the clock
muxes, set 0.3 ns ahead of the flops at the slow corner, keeps the arrival
capture flops clocked early in test mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Release 1.1
     - Release 1.2
   * - func
     - slow
     - setup
     - +1.031
     - +1.371
   * - func
     - slow
     - hold
     - +2.396
     - +2.264
   * - func
     - typical
     - setup
     - +2.172
     - +2.345
   * - func
     - typical
     - hold
     - +1.844
     - +1.762
   * - func
     - fast
     - setup
     - +2.790
     - +2.887
   * - func
     - fast
     - hold
     - +1.545
     - +1.503
   * - shift
     - slow
     - setup
     - +25.773
     - +26.074
   * - shift
     - slow
     - hold
     - +0.423
     - +0.332
   * - shift
     - typical
     - setup
     - +27.271
     - +27.395
   * - shift
     - typical
     - hold
     - +0.202
     - +0.160
   * - shift
     - fast
     - setup
     - +28.068
     - +28.132
   * - shift
     - fast
     - hold
     - +0.078
     - +0.063
   * - capture
     - slow
     - setup
     - +25.773
     - +26.074
   * - capture
     - slow
     - hold
     - +0.423
     - +0.332
   * - capture
     - typical
     - setup
     - +27.271
     - +27.395
   * - capture
     - typical
     - hold
     - +0.202
     - +0.160
   * - capture
     - fast
     - setup
     - +28.068
     - +28.132
   * - capture
     - fast
     - hold
     - +0.078
     - +0.063

Open and unchecked
------------------

- The power goal stands open at 75.25 mW, since clock gating was not
  accepted. The SRAM clock pins arrive 0.028 ns apart against 0.01 ns.
- The hold policy's second step has not been exercised.
- The kit's stricter antenna deck (``make antenna-strict``) was not run on
  release 1.2's GDS.
- The project's equivalence proof ran in ``make ci`` on the placed netlist of
  the same RTL and flow, not inside the release run; sign-off's equiv and rtl
  checks ran in it.
- The typical corner is not correlated, and the flow's wire factors were
  fitted on release 1.0's layout.
- The gated layout's figures come from a run at four threads on a branch, and
  only sign-off's slack, electrical and power checks ran on it.
