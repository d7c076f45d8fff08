Clock gating by synthesis
=========================

Synthesis can gate the clocks of registers that hold their value under an
enable, with ``make CLOCK_GATING=1``. It infers the gates (``sg13g2_slgcp_1``,
at most 8 registers each), and the RTL stays release 1.1's. The runs below
were made at four threads from commits 82d4001 to db7e2d4 with ``make synth``,
``make equivalence_synth``, ``make placed``, ``make floorplan_check``, ``make
equivalence_placed``, ``make scan-shift``, ``make gatelevel-reset`` and
``make gating-cases``, and sign-off's early and gate-level checks with
``--out`` folders of their own. Release 1.1's figures come from its sign-off
run (``eco1.rst``). The clock tree built on this netlist missed the flop
spread target that gating must meet (0.263 ns at the slow corner against
0.15 ns), so release 1.2 is built without gating. The run record of release
1.2 (``release12.rst``) gives that layout's figures.

Why synthesis gated nothing at first
------------------------------------

With the clock gate freed and gating asked for, the first synthesis reported::

    Note: [SEQ-011] module acr_chip: no clock gates: no enable can be taken

Synthesis gates no register whose asynchronous reset it cannot time to the
register's clock. Two things stood in the way, and small test designs showed
each of them alone. The functional constraints hold ``test_mode`` constant and
bound the pad reset as a crossing, so neither port is timed, while every reset
pin is reached from both through the synchronizers' test bypass. With both
ports timed to the core clock, every core register still failed on the
soft-reset bits of the register ring. These are ``ring_clk`` registers, and
they assert the core synchronizers' resets through ``core_request_n``. With
the soft-reset terms cut from a copy of the reset block, synthesis gave 318
gates for 2,267 bits. Keeping the registers under their names
(``set_register_policy keep``, ``set_keep_registers``) made no difference
there.

The build therefore synthesizes a copy of ``rtl/clock_reset.sv`` whose three
synchronizer requests take the pad reset alone, and puts the soft-reset terms
back in front of the eight synchronizer flops afterwards. The same edit opens
every inferred gate while its registers' reset is low, since synthesis leaves
221 of the 296 gates closed in reset. ``tools/README.rst`` describes the steps.
The equivalence proof compares the edited netlist with the unchanged RTL.

Which registers are gated
-------------------------

A gate takes a leaf buffer's place under its tap, and the tree brings its
registers to the free ones' arrival, so the gate sees the clock early by its
own delay. ``sg13g2_slgcp_1`` into eight flops takes 0.26 to 0.33 ns at the
slow corner. The leaf stage that it replaces took 0.081 ns (median) and
0.204 ns (worst) in release 1.1's tree (``make leaf-stage``, 8,956 flops). The
lead is taken as 0.30 ns. The 202 registers whose worst functional setup slack
at the slow corner in release 1.1's sign-off is under 0.45 + 0.30 ns stay
ungated (``make gating-exclusions``, ``constraints/synthesis/ungated_registers.txt``).
They include ``lock_cnt`` of flows 2, 17 and 22 (worst +0.150 ns), ``m_work``
and the rest of the initialisation request's paths. The list kept 22 gates and
200 bits out. It was written from release 1.1's clean sign-off run, and the
timing of the release's rebuild (``make rebuild-release``) gives the same 202
registers.

About 3,870 registers hold their value under an enable. Synthesis gates 2,066
of them. The others are left for these reasons:

- the arrival domain (``arr_fifo`` 528, ``arr_capture`` 152) and the ring
  domain (``ring_port`` 106, the ring side of ``reg_file`` 77) run on clocks
  that pass the test-mode clock multiplexers, and their resets are timed to
  the core clock only;
- most of ``reg_file``'s configuration (575 registers) loads from the command
  bundle, a ``ring_clk`` register behind a synchronized toggle, and synthesis
  gates no enable that a register of another clock drives;
- 213 bits share an enable with too few others, and the 202 listed registers
  are excluded.

.. list-table:: Gates by module (``runs/clock_gates.tsv`` lists every gate)
   :header-rows: 1

   * - Module
     - Gates
     - Registers
   * - ``loop_engine``
     - 115
     - 762
   * - ``window_ctrl``
     - 94
     - 643
   * - ``delay_calc``
     - 42
     - 319
   * - ``reg_file``
     - 17
     - 129
   * - ``acr_core`` (ring access registers)
     - 10
     - 75
   * - ``select_merge``
     - 4
     - 32
   * - ``arr_fifo`` (core side)
     - 1
     - 8
   * - registers of two or three modules under one enable
     - 13
     - 98
   * - Total
     - 296
     - 2,066

136 gates drive 8 registers, 86 drive 7, 40 drive 6 and 34 drive 3 to 5. The
32 gates of the RTL stay as placed, so the netlist holds 328.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Without gates
     - With gates
   * - Standard cells (logic without buffers and ties)
     - 46,446 (44,490)
     - 43,576 (41,929)
   * - Flops
     - 8,954
     - 8,956
   * - Synthesis estimate of the 7.5 ns clock (FLOW-040)
     - met, 0.14 ns to spare
     - met, 0.16 ns to spare
   * - Synthesis worst slack, ideal clocks, wires by fan-out, before repair
     - -1.089 ns
     - -1.015 ns
   * - Worst gate enable in synthesis, 0.30 ns lead
     - n/a
     - +0.323 ns (``reg_file.flow_init[20]`` to ``clockgate$_245``)
   * - Worst gate enable at global placement, 0.30 ns lead
     - n/a
     - +0.613 ns (``time_base.now[1]`` to ``clockgate$_192``)
   * - Global placement WNS / TNS, ideal clocks
     - -4.09 / -37.05 ns (release 1.0's build)
     - -0.97 / -1.70 ns
   * - Starting utilization in the frozen core (floorplan check)
     - 51.2% (release 1.1)
     - 50.7%, FAIL (52% within 1.0 point)
   * - ``scan_en`` tree
     - built from the pad net and the scan flops
     - 1,329 buffers in 4 levels, fanout 8 at most, 328 gate test enables
   * - Equivalence, synthesized and placed netlists
     - equivalent
     - equivalent (gates as enables, ``race: hold``)
   * - Gate-level reset, three random starts
     - n/a
     - 328 gates open over 30 edges, 8,956 registers reset
   * - Scan shift, placed netlist
     - pass
     - pass, 17 chains
   * - Sign-off's gate-level bench, synthesized netlist (``--only gatesim``)
     - pass
     - 12 of 13 items pass: the 12 tests from three random starts and from all ones; the final-netlist item has no final DEF
   * - Sign-off's early run on the placed DEF
     - pass
     - constrained, sdc and exceptions pass

The synthesis report of the gate enables, with the lead applied to the gates'
clock pins, ends as follows::

    0.1577     6.5205 ^      1     0.0062     0.1431  _40853_/A1 -> Y (sg13g2_a21oi_1) _06719_
               6.5205   arrival at clockgate$_245/GATE (sg13g2_slgcp_1)
               6.8438   required
               0.3234   slack (met)

Sign-off's gate-level bench also passes on the netlist without the
reset-open cells (``signoff run --only gatesim`` on a copy of the
configuration that names it), so its bench does not tell the two apart. Only
the count of clock edges at each gate in ``make gatelevel-reset`` shows the
closed gates. The final-netlist item of both runs failed for want of a final
DEF.

Both bad inputs failed as they must (``make gating-cases``)::

    FAIL: every clock gate's test enable is reached from the scan_en pad (328 gates, 1 not {clockgate$_1})
    closed in reset: clockgate$_1 passed 0 of 30 clock edges

Power estimate
--------------

This is an estimate, not a sign-off figure, since the power run needs a routed
layout. ``make gating-power`` takes each gated register's power from release
1.1's sign-off run (5.48 uW on average, 11.32 mW for the 2,065 of them that
release 1.1 has), keeps its leakage and output switching, and scales its
internal power by the share of clocks on which its gate opens. That share is
taken as the fastest output toggle rate among the gate's registers on the
workload (median 0.08%, 90th percentile 2.5%, 11 gates above 10%), and four
times that for a high estimate. Each gate counts at 2.03 uW, the mean of the
32 NCO gates in release 1.1's sign-off run, which are seldom open.

.. list-table::
   :header-rows: 1

   * - Case
     - Gated registers and gates
     - Saved
   * - Release 1.1
     - 11.32 mW
     - n/a
   * - Enable share from the toggle rate
     - 0.80 mW
     - 10.5 mW
   * - Four times that share
     - 1.20 mW
     - 10.1 mW

The tree's leaf nets also lose 2,066 flop clock pins (2.8 fF each) and gain 296
gate clock pins (5.0 fF), which saves about 0.8 mW more at 1.2 V, and some
leaf buffers go. Copies of gates, if the tree needs them, cost about 2 uW
each. Against release 1.1's 76.78 mW this points to about 66 mW,
under the 67.5 mW target, before the tree's own rework.

Gates by place
--------------

Synthesis groups a gate's registers by enable and bit order, not by place.
In the placed layout the registers behind one gate span 76 um (median, half
the perimeter of their box), 472 um at the 90th percentile and 1,325 um at
most (``clockgate$_96``, ``delay_calc.pend_base``), and 47 gates span more
than 200 um. A leaf buffer's flops in release 1.1's tree spanned 65 um
(median) and 97 um (90th percentile). Reading release 1.1's placement into
synthesis does not change the groups.

A step after the first global placement was tried that shares the registers
of gates with one clock and enable out again by place, and adds copies of a
gate where a group spans more than a limit. It is not kept, because the enable
nets then reach the copies and lose the slack that the gates' clock nets gain.
With copies above 100 um the placed netlist was still proved equal to the
RTL, and the starting utilization rose to 50.9%. The worst enable then ran
through a shared reset-open cell that drives 13 gates (0.44 pF, 1.9 ns),
before the flow's timing repair.

.. list-table:: After global placement, enable slack with the 0.30 ns lead
   :header-rows: 1

   * - Step
     - Inferred gates
     - Span, median and largest
     - Worst enable slack
   * - none (as built)
     - 296
     - 76 um, 1,325 um
     - +0.613 ns
   * - registers shared out among gates of one enable
     - 296
     - 79 um, 970 um
     - +0.165 ns
   * - the same with copies above 200 um
     - 393
     - 62 um, 198 um
     - not timed
   * - the same with copies above 100 um
     - 492
     - 46 um, 100 um
     - -0.426 ns, 21 gates under 0

Open and unchecked
------------------

- The floorplan check fails. The gated netlist starts at 50.7% of the frozen
  core, 0.3 points under the 52% target's one-point band, since the enable
  multiplexers are gone (2,870 fewer standard cells). The outline and the
  target stay as they are.
- The gates' clock lead is not part of synthesis' own timing: synthesis takes
  no ``set_clock_gating_check`` for a library gate, and the gates are only named
  once the netlist is built. It is applied when the netlist is timed after
  synthesis and in ``make gate-slack``, and the ungated list covers the paths
  that release 1.1 showed to be short.
- Which bit of ``delay_calc.pacc`` synthesis drops as unread differs from
  release 1.1 (``pacc[1]`` against ``pacc[0]``). Equivalence passes, and
  sign-off's checks that pair registers by name have not been run on it.
- The clock tree, the flop spread at every corner, routing, sign-off timing and
  sign-off power are not run here. Gated registers arrive about 0.2 ns after
  free ones if each gate only replaces a leaf buffer (0.30 ns gate delay
  against a 0.08 ns leaf stage), so the tree has to take that up.
- Synthesis groups a gate's registers by enable and bit order, not by place,
  so 47 gates clock registers that lie more than 200 um apart (see Gates by
  place). That is left to the clock tree, which places the gates.
