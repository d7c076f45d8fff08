Release sign-off run
====================

Release 1.0 is commit 25e151a. ``make signoff SIGNOFF_FLAGS=`` ran in a
clean clone of it, with an empty home folder and an empty build folder, on 8
threads, so that the record check compared the run's figures with
``runs/signoff.csv`` of the release-candidate run below instead of writing
them. The sign-off command took 58 minutes.

::

    PASS  rtl          7 of 7 items passed
            note: not a full proof: 62 of 29401 compare points rest on 20000 random cycles (u_core.u_delay_calc.pacc[10], ...)
    OPEN  routing      5 of 6 items passed
    PASS  lvs          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_arrival_cycles=4 synth_cells=46370 die_area_um2=5.9536e+06 core_area_um2=2.9547e+06
             cell_area_um2=1.0553e+06 wire_length_um=4.7239e+06 power_mw=76.762 period_ns=7.5
             setup_slack_ns=0.24775 hold_slack_ns=0.078124
    SIGNOFF OPEN acr_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed as in the release-candidate run, and all 13 of the
project's own checks passed. The final DEF, the worst paths, the clock report,
the pad list and the pictures equal those of the release-candidate run, byte
for byte, so every figure below holds for release 1.0 too. With twice the
tools' time (``patience = 2``) the rtl check's prover finished, and the open
compare points are the 62 bits of ``delay_calc``'s products.

After the release, commits 8ba07a6 to 43d82c3 reworked scripts only: the
read-back takes its set-up from ``scripts/session.tcl``, the clock tree
script shares one mean, and the outline case uses the cases' own reason check.
The layout rebuilt at commit 458392b gave the release's final DEF byte for
byte, and the read-back, clock report, clock slew, pad list and bad-input
cases gave the same results.

Release-candidate run
---------------------

``make signoff`` ran in a clean clone of commit 9810223, with an empty home
folder and an empty build folder, on 8 threads. It synthesized the frozen RTL
(commit 191ddaa), built the layout through routing and the ECO stage, streamed
the GDS with seal ring and fill from the ECO stage's database, wrote the
hand-off views, and ran ``signoff run signoff/acr_chip.toml --record`` whole
and then the project's own checks. The sign-off command took 53 minutes and
the whole target 71. The final DEF equals, byte for byte, that of the
integration build of the same commit in the project's own folder. This is the
release candidate: the commits after it up to the release change no input of
the layout.

Verdict
-------

SIGNOFF OPEN: 27 checks passed, and the one open item is the ``tool:`` row
for the routing check's top layer. Nothing failed.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       21 of 21 items passed
    PASS  electrical   28 of 28 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 58 nets above Metal5: arr_clk on TopMetal2 at 105.000 1175.000 um, ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_arrival_cycles=4 synth_cells=46370 die_area_um2=5.9536e+06 core_area_um2=2.9547e+06
             cell_area_um2=1.0553e+06 wire_length_um=4.7239e+06 power_mw=76.762 period_ns=7.5
             setup_slack_ns=0.24775 hold_slack_ns=0.078124
    SIGNOFF OPEN acr_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The other passing checks are design, size, structure, antenna, placement,
crossings, parasitics, corners, grid, constrained, exceptions, sdc and macros.
Some lines from the reports::

    ir     drop/VDD : 0.26833 % (at most 3), 3.22 mV at _072115_ (1148.16, 1289.47)
    ir     drop/VSS : 0.32217 % (at most 3), 3.87 mV at core_clk_branch_sram (734.64, 1149.51)
    power  total : 76.76 mW on the run test=workload, mode func, corner typ_1p20V_25C
    goals  die_area_um2 : 5.9536e+06 (at most 5.9536e+06)
    size   cells : 44522 cells (at most 90000), buffers and ties aside; 60000 planned
    mutants  all : 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    mutants  control : 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    coverage lines : 100 % (at least 90), 1131 of 1131 covered
    coverage branches : 100 % (at least 90), 430 of 430 covered
    lvs    top/acr_chip : compared 183944 instances, 60186 nets and 62 ports
    drc    deck : ran 863 KLayout rules, density
    antenna  nets : 0 nets break an antenna rule

Against the previous run
------------------------

The previous release run was of commit f4d439a. The record check wrote the
new figures and compared none, so the moves are given here.

.. list-table::
   :header-rows: 1

   * - Figure
     - f4d439a
     - 9810223
     - Move
   * - Setup slack, slow corner (ns)
     - +0.572
     - +0.248
     - -0.324 ns, over 2% of the period
   * - Hold slack, fast corner (ns)
     - +0.089
     - +0.078
     - -0.011 ns
   * - Power on the workload (mW)
     - 77.82
     - 76.76
     - -1.4%
   * - Placed standard-cell area (um2)
     - 1,058,403
     - 1,055,300
     - -0.3%
   * - Wire length (um)
     - 4,701,550
     - 4,723,940
     - +0.5%
   * - Core insertion / skew by pin / skew with SRAM latency (ns)
     - 2.519 / 0.544 / 0.592
     - 2.419 / 0.529 / 0.553
     - 0.039 ns more margin on skew
   * - Hold cells (share of standard-cell area)
     - 1.14%
     - 1.88%
     - +0.74 points

Setup slack moved because the clock branches are now balanced with buffers
and inverter pairs in place of delay cells. The branches meet at the slow
corner but part at the fast one, where the hold repair then pads paths that
are also the slow corner's longest. The worst setup path,
``u_arr_fifo.rd_pointer[1]`` to ``u_delay_calc.m_work[8]`` in func, is
launched from the west tap 0.15 ns after its capture on the column tap and
carries 1.3 ns of hold cells::

    hold17197/X (sg13g2_dlygate4sd2_1)   0.4014
    hold17198/X (sg13g2_dlygate4sd2_1)   0.3281
    hold17199/X (sg13g2_dlygate4sd2_1)   0.3293
                                  0.2478   slack (MET)

Before the run
--------------

The first integration build of the new clock trees (commit 111db34) passed
timing but failed the electrical check: the tree builder left the net of the
north band's 16 clock gates unbuffered, a fanout of 16 against the Liberty
limit of 8, where the earlier run had buffered it. Commit 8fe4234 splits each
band's gates over buffers of at most eight, so the limit no longer rests on
the tree builder. Commit 9810223 set the clock-path slew limit to 0.38 ns,
the SRAM clock pin's characterized top at the fast corner, since one
constraint file serves every corner.

What the run did not settle
---------------------------

- lock: N/A, because the clone had no locked files beside it. From the
  project's own folder ``signoff run --only lock,goals`` passes, with the new
  die area goal (5,953,600 um2 at most).
- record: the run wrote ``runs/signoff.csv`` and compared nothing; the moves
  are under `Against the previous run`_.
- rtl: the check passed with 91 of 29,401 compare points left to 20,000
  random cycles, among them 4 arrival stamp bits of ``arr_capture``. Its
  prover gave no output in this run, which shared the machine with the DRC
  decks and the strict antenna deck; where it finishes, the open points are
  the bits of ``delay_calc``'s two products, which stop at its conflict limit
  (``runs/rtl_check_points.rst``). The proof holds ``scan_en`` and
  ``test_mode`` at 0.
- antenna: the inputs of the bond pads and of the 30 mA output pads have no
  gate area in their LEF, so the check does not see them. The pad cells
  protect them (``runs/pad_antennas.rst``), and the kit's stricter antenna
  deck, run on this GDS with ``make antenna-strict``, found 0 markers in
  1,991 s.
- ir: IOVDD and IOVSS feed no core cell and were not analysed by the
  command; ``doc/integration.rst`` gives the project's own estimate.
- mutants: survivors 3, 20, 29 and 31 (and 91 and 93 of the control draw)
  change nothing at the pins in legal use, for the reasons given under
  `Surviving mutants`_. The command's own proof gave no answer within its
  time limit for any of them, so the reasons rest on the RTL, not on a proof.

ECO stage
---------

The ECO stage ran in the chain, on extracted wires, and found nothing to
repair::

    ECO: before setup 0.392 ns (TNS 0.000 ns), hold 0.103 ns (TNS 0.000 ns) on extracted wires
    ECO: nothing to repair, setup and hold slack above their margins (0.05 and 0.05 ns)
    ECO: 0 cells added, 0 removed, 0 resized, 0 moved
    ECO: 1 nets routed again, 0 nets on other wires than before
    ECO: after  setup 0.392 ns (TNS 0.000 ns), hold 0.103 ns (TNS 0.000 ns) on extracted wires

Its database is the one signed off, and the one that a later ECO starts from.

Surviving mutants
-----------------

No bench run can catch these six, because no legal input makes them change
an output. Each reason below follows the RTL of the frozen commit. The slot
phase is ``now[1:0]`` of ``time_base``, which counts 0, 1, 2, 3 without a
gap, and it is reset by the same core reset as the window control, the
selection tree and merge, and the loop engine. A register in phase p is the
value it holds during the core cycle in which the phase reads p.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 3
     - Read enable of window SRAM 3 stuck at 1
     - The window control drives the read enable low only in writes, so the
       mutant turns every write of SRAM 3 into a write-through, in which the
       SRAM's output takes the written word. A sample write is clocked at the
       end of p1 and reaches the read register in p3, where neither the row
       (valid in p0 and p1 only) nor the ring read data (picked at the end of
       p2) takes it. The same slot then reads both rows of all eight SRAMs,
       which reloads the output. A ring write reaches the read register in
       p2 and goes back as the write's reply data, which the register file
       drops, because it loads ``MEM_RDATA`` only on a read. Every later use
       of the output follows a read that reloads it.
   * - 20
     - Bit 1 of the class taken straight from the merge inverted
     - With K = 2 the average is valid only in p0. Rows are valid in p0 and
       p1, the merge takes only the second row, which is read in p1, and the
       selection tree (five register stages) and the merge (two) delay it by
       seven cycles. The loop engine loads the error stage only at the end of
       p3, when the average is never valid, so it always takes the class
       from the held copy and never from the mutated path.
   * - 29
     - The window write index loaded at every edge instead of at the end of
       p3
     - The index is read only at the end of p0, to address the sample
       write. It then holds the value loaded at the end of p3 in both
       designs, and both reset it to 0 for the first p0.
   * - 31
     - Bit 9 of the loop's proportional base cleared at every edge outside
       p2
     - The base is read only through the frequency sum, and that sum is
       loaded only at the end of p3, into the loop word and the oscillator's
       load. During p3 the base holds the value loaded at the end of p2 in
       both designs.
   * - 91
     - The loop's write-back valid loaded at every edge instead of at the
       end of p2
     - The valid is read only through the write-back enable, which is loaded
       only at the end of p3. During p3 both designs hold the value that the
       previous stage had at the end of p2, and that stage changes only at
       the end of p1.
   * - 93
     - Bit 3 of a flow's holdover age cleared while ``flow_init`` is high
     - The same edge sets the flow's mode to disabled. A disabled flow
       leaves that mode only by its initialisation, which clears the age, or
       stays in it while ``FLOW_EN`` is low, which also clears the age. The
       age is read only to decide holdover entry, which needs acquisition or
       tracking, and no register returns it.

The project's own checks
------------------------

``make signoff`` ran them after the command, on the same build::

    check            result     time
    signoff-run      pass    3170 s
    worst-paths      pass       1 s
    picture          pass      15 s
    clock-report     pass       4 s
    clock-slew       pass       8 s
    pad-list         pass       1 s
    tm2-spacing      pass       4 s
    floorplan-final  pass     132 s
    scan-final       pass       4 s
    cases            pass     147 s
    xcheck           pass       1 s
    readback         pass      12 s
    readback-case    pass      16 s

The floorplan check of the final layout stands in for the open routing item:
no signal or clock wire lies above Metal5, and all 58 port pins above Metal5
lie on bond pads. The clock report (``runs/clock_report.rst``) gives core
insertion 2.419 ns with skew 0.529 ns by pin arrival and 0.553 ns with the
SRAMs' latency, against a bound of 0.526 ns on the worse of the two from a
flop spread of 0.136 ns and an SRAM latency of 0.916 ns; arrival insertion
1.378 ns with skew 0.020 ns; and hold cells at 1.88% of the standard-cell area.
No clock tree holds a delay cell. The clock-slew check found every tree pin
within the 0.38 ns limit at every corner and mode, the worst 0.224 ns at the
slow corner. The scan shift passed through all 17 chains of the final
netlist, every hand-off view read back, and each bad input of ``tests/cases``
made its check fail, the outline growth case among them. The worst paths of
each mode and corner are in ``runs/worst_paths.rst``, the pad list in
``runs/pad_list.rst``, and the picture in ``runs/routed_chip.png``.
