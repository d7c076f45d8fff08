Release sign-off run
====================

``make signoff`` ran in a clean clone of commit f4d439a, with an empty
home folder and an empty build folder, on 8 threads. It synthesized the
frozen RTL (commit 191ddaa), built the layout, streamed the GDS with seal ring
and fill, wrote the hand-off views, and ran ``signoff run
signoff/acr_chip.toml --record`` whole and then the project's own checks.
The sign-off command took 49 minutes. An earlier clean run of
commit a0a3584 gave the same layout, byte for byte, and the same figures; its
floorplan check and bad-input cases stopped for want of the placed DEF, which
commit f4d439a builds first.

Verdict
-------

SIGNOFF OPEN: 27 checks passed, and the one open item is the ``tool:`` row
for the routing check's top layer. Nothing failed.

::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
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
    OPEN  routing      5 of 6 items passed
            fail top_layer: 58 nets above Metal5: arr_clk on TopMetal2 at 105.000 1175.000 um, ...
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_arrival_cycles=4 synth_cells=46370 die_area_um2=5.9536e+06 core_area_um2=2.9547e+06
             cell_area_um2=1.0584e+06 wire_length_um=4.7016e+06 power_mw=77.819 period_ns=7.5
             setup_slack_ns=0.57186 hold_slack_ns=0.088916
    SIGNOFF OPEN acr_chip (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The other passing checks are design, size, structure, antenna, placement,
crossings, parasitics, corners, grid, constrained, exceptions, sdc, macros
and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of func, shift and capture (slow corner)
     - +0.572 ns (``bundle_addr[2]`` to ``reply_data[1]`` in the register file)
   * - Hold slack, worst mode (fast corner, shift and capture)
     - +0.089 ns
   * - Power on the workload (typical corner)
     - 77.82 mW, of which clock 19.71 mW and SRAMs 7.78 mW
   * - Static IR drop, fed at the supply pads
     - VDD 0.287%, VSS 0.304% (3.65 mV)
   * - Standard cells placed, cell area
     - 59,455 cells, 1,058,403 um2
   * - Signal wire length
     - 4,701,554 um on Metal2 to Metal5, 493,632 vias, 0 router markers
   * - DRC
     - 0 markers from 863 rules and density; 996 markers inside the kit's pad cells where a bond pad meets its I/O cell (Pad.fR) are not counted by the command
   * - Lines and branches covered
     - 99.65% and 99.54%
   * - Mutants caught
     - 26 of 30 (86.7%), control logic 18 of 20 (90%)

What the run did not settle
---------------------------

- lock: N/A, because the clone had no locked files beside it. From the
  project's own folder ``signoff run --only lock`` passes (2 of 2 items).
- record: the run wrote ``runs/signoff.csv`` and compared nothing. The next
  run compares its figures with that file.
- rtl: the final netlist matches the RTL by proof at all but 103 of 29,401
  compare points (arrival stamp bits of ``arr_capture``), which rest on
  20,000 random cycles. The proof holds ``scan_en`` and ``test_mode`` at 0.
- antenna: the inputs of the bond pads and of the 30 mA output pads have no
  gate area in their LEF, so nets into them are not checked.
- ir: IOVDD and IOVSS feed no core cell and were not analysed.
- coverage: four lines and two branches stayed uncovered. In ``delay_calc``
  (line 111) the age of a stamp saturates at 0xFFFF when it is over 2^16
  ticks old, which a descriptor can't reach while the FIFO holds eight
  entries. In ``loop_engine`` (line 255) the lock counter stops at 255, which
  only ``LOCK_N`` = 0 and 255 in-lock updates of one flow reach, more than any
  bench run gives. After this run both were listed under
  ``[[coverage.exclude]]`` with these reasons, and ``signoff run --only
  coverage`` passed again with them left out (5 of 5 items).
- mutants: survivors 3, 20, 29 and 31 (and 91 and 93 of the control draw)
  change nothing at the pins in legal use, for the reasons given under
  `Surviving mutants`_. The command's own proof gave no answer within its
  time limit for any of them, so the reasons rest on the RTL, not on a proof.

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

``make signoff`` ran them after the command, on the same build:

::

    worst-paths      pass
    picture          pass
    clock-report     pass
    clock-slew       pass
    pad-list         pass
    tm2-spacing      pass
    floorplan-final  pass
    scan-final       pass
    cases            pass
    xcheck           pass

The floorplan check of the final layout stands in for the open routing item:
no signal or clock wire lies above Metal5, and all 58 port pins above Metal5
lie on bond pads. The clock report (``runs/clock_report.rst``) gives core
insertion 2.519 ns with skew 0.544 ns by pin arrival and 0.592 ns with the
SRAMs' latency, arrival insertion 1.220 ns with skew 0.035 ns, and hold cells
at 1.14% of the standard-cell area. The clock-slew check found no limit in
the constraints to judge. The scan shift passed through all 17 chains of the
final netlist. Each bad input of ``tests/cases`` made its check fail. The
worst paths of each mode and corner are in ``runs/worst_paths.rst``, the pad
list in ``runs/pad_list.rst``, and the picture in ``runs/routed_chip.png``.

ECO stage
---------

``make eco`` then ran on the release build: timing repair on the routed
database with extracted wires, an incremental route of what changed, and the
flow's finishing stages and GDS as a variant of their own. With no violation
to repair it inserted and resized no cell, and rerouted 32 nets whose wires
the hold step had taken off. The flow's own timing read the same before and
after::

    ECO: after
    worst slack max 0.65
    worst slack min 0.10
    tns max 0.00

Its GDS was not taken through the seal ring and fill stage or sign-off.

