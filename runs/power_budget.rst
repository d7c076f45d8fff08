Clock gating power budget
=========================

This budget was drawn up before release 1.3's gated layouts were built. It
splits the sign-off power of two layouts item by item and projects the gated
layout that would follow once the flop spread of the gated trial is fixed,
against the 67.5 mW goal. The two layouts are release 1.2's release run,
commit 66a3929, and the gated trial layout of commit 12e8d33. Both power runs
are sign-off's, on the workload at the typical corner. The run record
"Release 1.3" compares the projection with sign-off's power of the gated
layout that was then built (65.65 mW against the projected 66.67 mW).

How the power is split
----------------------

``scripts/power_budget.py`` reads a layout's hand-off netlist, sign-off's
``power/instances.tsv`` and the ``power_mw`` figure of the run's
``report.json``. It walks the core clock from its pad with the classification
of ``scripts/clock_power.py`` and then sorts every instance into one item:

- Gated registers are flops whose clock comes from an inferred gate
  (``clockgate$_<n>``) or one of its copies (``clockgate$_<n>_copy_<k>``),
  through any buffers behind it.
- NCO gates (``*u_freq_gate*``) are counted with the buffers and registers
  behind them.
- Free flops are the other flops of the core clock. The registers of
  ``constraints/synthesis/ungated_registers.txt`` are shown as a subset of them.
- Free leaf buffers are the tree cells that drive a free flop directly. The
  rest of the tree is split by level: the designed cells by their names, and
  the tree builder's own cells into its upper levels and the leaves that feed
  only gates and SRAMs.
- The arrival and ring clocks are walked from their pads through the clock
  muxes. Every other instance goes by its cell.

The script fails when the items differ from the report's total by more than
0.01 mW, when an instance of the power table is missing from the netlist or
the other way round (bond pads, corner and filler cells of the pad ring, and
the core's fill and decap cells are left out of that test), and when a
designed tree cell or a clock gate fits no item. ``make power-budget`` runs
it, and ``make power-budget-case`` gives it a power table with one row more
than the netlist, which fails as it must::

    power_budget: case: 1 power rows not in the netlist, such as _35282_
    power_row_orphan: failed, as it must (log in build/acr_chip/cases/power_row_orphan.log)

The tables below were made with ``make power-budget CLOCK_GATING=1
BUDGET_DIR=runs`` at four threads, with ``BUDGET_NETLIST``, ``BUDGET_POWER``
and ``BUDGET_ACTIVITY`` naming the gated trial's files and
``BUDGET_BASE_NETLIST`` and ``BUDGET_BASE_POWER`` release 1.2's. The script
wrote ``runs/power_budget.tsv`` and ``runs/power_projection.tsv``. On both
layouts the items add up to the report's total::

    power_budget: gated-trial: items add up to 66.568 mW, the report gives 66.568 mW
    power_budget: release-1.2: items add up to 75.246 mW, the report gives 75.246 mW

The two layouts
---------------

Power in mW, with the count of instances in parentheses.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2's release run, commit 66a3929
     - Gated trial layout of commit 12e8d33
     - Change
   * - Gated registers
     - 0
     - 2.56 (2,066)
     - +2.56
   * - Inferred gates
     - 0
     - 1.39 (296)
     - +1.39
   * - Gate copies
     - 0
     - 0.54 (111)
     - +0.54
   * - Buffers behind gates
     - 0
     - 0
     - 0
   * - NCO gates, buffers and registers
     - 0.33 (32, 229, 1,024)
     - 0.34 (32, 227, 1,024)
     - +0.01
   * - Free flops
     - 39.79 (6,928)
     - 28.43 (4,864)
     - -11.35
   * - Free flops ungated by the exclusion rule (included above)
     - 1.13 (202)
     - 1.11 (202)
     - -0.01
   * - Free leaf buffers
     - 7.64 (904)
     - 6.63 (640)
     - -1.00
   * - Trunk
     - 0.16 (4)
     - 0.17 (4)
     - 0.00
   * - Taps
     - 0.35 (8)
     - 0.40 (8)
     - +0.06
   * - Branch stages
     - 0.75 (25)
     - 0.75 (25)
     - 0.00
   * - SRAM branch
     - 0.36 (14)
     - 0.37 (14)
     - +0.01
   * - Balance stages
     - 1.19 (57)
     - 1.02 (54)
     - -0.18
   * - NCO gate feeds
     - 0.24 (4)
     - 0.24 (4)
     - 0.00
   * - Early feed of the clock muxes
     - 0.22 (9)
     - 0.24 (9)
     - +0.02
   * - Tree builder's upper levels
     - 5.27 (184)
     - 2.49 (110)
     - -2.79
   * - Tree builder's leaves of gates and SRAMs only
     - 0
     - 2.84 (120)
     - +2.84
   * - Arrival and ring clocks: tree and muxes
     - 1.23 (163)
     - 1.23 (158)
     - 0.00
   * - Arrival and ring clocks: registers
     - 3.28 (1,002)
     - 3.28 (1,002)
     - 0.00
   * - Combinational logic
     - 5.30 (48,176)
     - 4.50 (45,472)
     - -0.80
   * - Fill, decap and antenna cells
     - 0.08 (124,501)
     - 0.08 (124,760)
     - 0.00
   * - SRAMs
     - 7.78 (9)
     - 7.78 (9)
     - 0.00
   * - Pads
     - 1.30 (242)
     - 1.31 (242)
     - +0.01
   * - Total
     - 75.25 (183,515)
     - 66.57 (181,251)
     - -8.68

Gating took 11.35 mW off the flops and added 4.48 mW of gated registers,
gates and copies, 6.87 mW less in all. The free tree fell from 16.17 to
15.15 mW, as it drives 4,864 flops and 407 gates in place of 6,928 flops.
Combinational logic lost 0.80 mW with the enable multiplexers.

Projection for the next gated layout
------------------------------------

The next gated layout is taken to be the trial with its spread fixed by
keeping each gate with its registers in placement and putting one leaf buffer
behind each gate. Every figure below comes from the per-instance power of the
gated trial layout of commit 12e8d33. Release 1.2's release run, commit
66a3929, gives the same registers ungated. The assumptions are these:

- There are no copies. Each gate is placed with its registers, so the 111
  copies and their 0.54 mW go, and their registers stay on the gate that they
  were copied from, with the same enable.
- One leaf buffer (``sg13g2_buf_1`` to ``sg13g2_buf_16``, mostly ``buf_2``
  and ``buf_4``) stands behind each of the 296 inferred gates and drives its
  registers. At full rate it is taken to cost what the trial's free buffer
  leaves cost for each flop that they drive, 1.397 uW. Its power scales with
  the gate's open share, as the gated registers' clock power does.
- A gate's open share is its registers' internal power in the trial against
  the same registers' internal power in release 1.2. Weighted by registers it
  is 0.220. The toggles of the gates' outputs in the trial's activity give
  0.209, so the power ratio is slightly pessimistic, since it also holds the
  registers' data-side internal power.
- The inferred gates keep their trial power. Their output then drives one
  buffer pin instead of their registers, so 0.374 mW of switching is counted
  both with the gates and with the buffers. That is kept as margin.
- The free tree, the free flops, the NCO gates, the other clocks, the logic,
  the SRAMs and the pads are as in the trial.

The script reports its derivation as follows::

    power_budget: 296 gates of 2066 registers (3 not in release-1.2), open share 0.220 weighted by registers
    power_budget: gate output toggles give an open share of 0.209 for comparison
    power_budget: 436 free buffer leaves drive 3232 flops, 1.397 uW a flop
    power_budget:   sg13g2_buf_2: 352 leaves, 1.243 uW a flop
    power_budget:   sg13g2_buf_4: 23 leaves, 1.812 uW a flop
    power_budget:   sg13g2_buf_8: 59 leaves, 2.108 uW a flop
    power_budget: gated registers keep 0.227 of their ungated power; a free flop takes 5.85 uW and would save 4.52 uW gated

Three gated registers have no counterpart of the same name in release 1.2,
which drops another bit of ``delay_calc.pacc``. Their gates' shares come from
the other registers.

.. list-table:: Projection, in mW
   :header-rows: 1

   * - Item
     - Gated trial layout of commit 12e8d33
     - Next gated layout
   * - Gated registers
     - 2.56 (2,066)
     - 2.56 (2,066)
   * - Inferred gates
     - 1.39 (296)
     - 1.39 (296)
   * - Gate copies
     - 0.54 (111)
     - 0
   * - Buffers behind gates
     - 0
     - 0.64 (296)
   * - Free flops
     - 28.43 (4,864)
     - 28.43 (4,864)
   * - Free tree
     - 15.15 (988)
     - 15.15 (988)
   * - Everything else
     - 18.51
     - 18.51
   * - Total
     - 66.57
     - 66.67
   * - Goal
     - 67.5
     - 67.5
   * - Margin
     - 0.93
     - 0.83

The projection closes the budget under 67.5 mW, by 0.83 mW. The buffers cost
0.64 mW and the copies gave back 0.54 mW.

The first reserve is the 213 bits that synthesis leaves ungated because they
share an enable with too few others. A free flop of the trial takes 5.85 uW,
and a gated register keeps 0.227 of its ungated power, so each of these bits
would save 4.52 uW gated, 0.96 mW in all. Taking the gated registers' own drop
instead (1.24 uW gated against about 5.45 uW ungated) gives 4.2 uW a bit. These bits
would need gates of their own, at 4.69 uW each in the trial. With two bits to
a gate, 107 gates cost 0.50 mW and the reserve comes to 0.46 mW, which takes
the projection to 66.21 mW. A gate of one bit costs about what it saves.

Where the risk is
-----------------

- The buffers behind the gates. Their power holds only while each buffer
  sits behind its gate and switches with it. A buffer between the tap and the
  gate runs at full rate, 1.397 uW for each of the 2,066 registers or
  2.89 mW, which would take the projection to 68.92 mW and miss the goal by
  1.42 mW. If every buffer were ``buf_8`` (2.108 uW a flop), they would cost
  0.96 mW, 0.32 mW more.
- The free tree, 15.15 mW in the trial, is taken as it was. The fix of the
  spread moves each gate's clock pin up a level or adds a stage, and the tree
  builder's leaves that feed only gates (2.84 mW) and its upper levels
  (2.49 mW) are rebuilt with it. A change of 5% in the free tree uses most of
  the margin. With 111 fewer gate clock pins the gates' leaves may shrink, but
  no saving is counted for that.
- The exclusion rule. Each register that closing the gated layout's timing
  adds to the ungated list costs about 4.5 uW, so about 180 more registers
  would use the whole margin.
- The hold cells, 1.08% of the standard-cell area in the trial against the
  1.0% target (Release 1.2 record, section Clock gating, tried and not
  accepted), fall under combinational logic (4.50 mW). Fixing them changes
  that item by an amount that is not estimated here.

Not checked
-----------

- The projection is not a layout. No gated layout with buffers behind its
  gates and without copies has been built, timed or signed off, and its
  flop spread is not known.
- The open shares come from the sign-off workload alone.
- The 213 small-group bits are not named in either netlist, so their power is
  the mean of the trial's free flops, and their grouping into gates is
  assumed.
- ``make power-budget`` and ``make power-budget-case`` are not part of ``make
  signoff``. Their defaults, which take this build's sign-off run beside
  release 1.1's rebuild, were not run through make here.
