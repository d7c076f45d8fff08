ECO 1 layout
============

ECO 1 lets a ring access to the loop SRAM that has been refused once take the
next slot that no base write and no job write-back holds, ahead of
initialisations and holdover reads. The RTL change is one flop,
``ring_waited``, in ``loop_engine`` (``eco/ring_access_rtl.patch``). The
functional checks of the patched RTL are in the run record "ECO 1 bench,
coverage and mutants". This record holds the edit of release 1.0's
signed-off layout and its sign-off.

.. image:: eco1_small.png
   :width: 360

ECO 1's routed chip from the release run below, drawn by ``make CONFIG=eco1
picture``. Its nine added cells sit near (1,305, 928), (1,568, 922) and
(1,607, 784) um (the ECO report's places, in nm there) and are too small to show at this
scale.

Release run
-----------

Release 1.1 is commit 7a3f337. ``make signoff RELEASE_SIGNOFF_FLAGS=`` ran in
a clean clone of it, with an empty home folder and an empty build folder, on
8 threads. It rebuilt release 1.0 from the frozen RTL to the GDS with seal
ring and fill and ran its sign-off, with the record check comparing its
figures with ``runs/signoff.csv``. It then built ECO 1 from release 1.0's
signed-off database and ran the ECO's sign-off with ``--record``, and after
each sign-off the project's own checks. The whole target took 126 minutes,
of which the two sign-off runs took 51 and 52.

The commits after 7a3f337 change records, documents and the ECO's own
checks, and no input of either layout. Release 1.0's final DEF came out byte
for byte the release's:

::

    60030e41efa5c7fbe64e2d647cc70a86d9d8c06cedead0b2ab2e826d22462100  build/acr_chip/final/acr_chip.def

ECO 1's final DEF equals that of the integration build in the project's own
folder, byte for byte
(``747c0b328aa105435dfe3bacea4e69849ba4d411fa714f27694ba4756ba0ab50``).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open
     - Targets of the summary, sign-off included
   * - ``signoff/acr_chip.toml``, release 1.0
     - SIGNOFF OPEN, 28 passed, record 16 of 16 within 2%
     - the ``tool:`` row of the routing check's top layer
     - 13 of 13 passed
   * - ``signoff/acr_chip_eco1.toml``, ECO 1
     - SIGNOFF OPEN, 28 passed, record written
     - the ``tool:`` row of the routing check's top layer
     - 13 of 13 passed

Lines of ECO 1's sign-off::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0, test_mode = 0
    PASS  slack        57 of 57 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 66 of 29404 compare points rest on 20000 random cycles (u_core.u_delay_calc.pacc[10], ...)
    OPEN  routing      5 of 6 items passed
    PASS  lvs          22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_arrival_cycles=4 bench_ring_read_frames=1 synth_cells=46504 die_area_um2=5.9536e+06
             core_area_um2=2.9547e+06 cell_area_um2=1.0555e+06 wire_length_um=4.7258e+06 power_mw=76.783
             period_ns=7.5 setup_slack_ns=0.14961 hold_slack_ns=0.078124
    SIGNOFF OPEN acr_chip_eco1 (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup, hold slack
     - +0.248 ns, +0.078 ns
     - +0.150 ns, +0.078 ns
   * - Power on the workload
     - 76.76 mW
     - 76.78 mW
   * - Static IR drop, VDD and VSS (limit 3%)
     - 0.268%, 0.322%
     - 0.268%, 0.322%
   * - Cell area, wire length
     - 1,055,304 um2, 4,723,940 um
     - 1,055,453 um2, 4,725,850 um
   * - DRC, LVS
     - 0 markers, clean (183,944 instances)
     - 0 markers, clean (183,942 instances)
   * - Compare points of the rtl check left to random runs
     - 62 of 29,401
     - 66 of 29,404
   * - Bench, coverage, mutants
     - all runs pass, 100% and 100%, 26 of 30 and 18 of 20
     - all runs pass, 100% and 100%, 26 of 30 and 18 of 20
   * - ``bench_ring_read_frames`` (goal at most 1)
     - not measured (the bench of release 1.0 has no such case)
     - 1

The ECO's own checks were the clock report, the clock-path slew at every
corner and mode, the pad list (equal to release 1.0's), the TopMetal2
spacing, the floorplan check of the placed and the final layout, the scan
shift through every chain of the ECO's netlist (chain 4 now 569 flops), the
four-state run on the patched RTL, the read-back of the ECO's views (14
reads), the two bad-input cases of the ECO and the ECO's bench on the release
RTL, which failed as it must::

    FIGURE ring_read_frames 2
    holdover: ERROR MEM_RDATA read in the frame after the MEM_CMD write returned the previous word
    %Error: reg_file.sv:267: Assertion failed in acr_tb.dut.u_core.u_reg_file.access_bound: 'assert' failed.

After the release run, the project's equivalence check was added for the
ECO and run on the integration build, whose synthesized ECO netlist is the
release run's: ``make eco-equivalence`` proved the synthesized netlist equal
to the patched RTL in 8 s (``Verdict: EQUIVALENT (exit 0)``), and
``make eco-equivalence-case``, release 1.0's netlist against the patched
RTL, failed as it must, after 8.4 minutes, with ``Verdict: INCONCLUSIVE
(exit 2): no-proof no relation between the registers was found``. It names
no differing point, since the release netlist lacks the ``ring_waited``
register. Both now run among the ECO's checks in ``make signoff``.

The kit's stricter antenna deck (``make CONFIG=eco1 antenna-strict``, outside
``make signoff``) found 0 markers in 2,131 s on the ECO's GDS of the
integration build, whose final DEF is the release run's.

How the edit is made
--------------------

``make eco1`` starts from the routed database of release 1.0's ECO stage, the
one that release 1.0 was finished and signed off from.

#. ``scripts/eco_nets.py`` reads the database's netlist and evaluates it on
   65,536 random states of the registers, ports and macro outputs. It finds
   the nets whose function is ``init_start``, ``hold_start``, ``ring_grant``,
   ``ring_req``, the slot left after initialisations and the slot left with
   no job, as the RTL defines them from the registers, and takes each one's
   root, the net that no buffer or inverter of the same signal drives.
#. ``eco/ring_access.tcl`` edits the database by those names, with every
   start cell locked while the new cells are legalized into free sites, and
   routes the nets that it touched again.
#. The edited netlist is compared with the synthesized patched RTL, register
   by register, on the same random states, and the layout goes on only if
   every next state and every macro input agrees.
#. The timing ECO stage (``flow/eco.tcl``) and the finishing stages run on the
   result as flow variant ``eco1``, and the GDS gets its seal ring and fill as
   release 1.0's does.

The roots in release 1.0's netlist:

.. list-table::
   :header-rows: 1

   * - Signal
     - Root net
     - Driver
   * - ``init_start`` (inverted)
     - ``_003517_``
     - ``_040820_`` (OR3)
   * - ``hold_start``
     - ``_003712_``
     - ``_041015_`` (AND3)
   * - no job in the slot (inverted)
     - ``_003716_``
     - ``_041019_`` (NAND2), which selects the ring's address and data
   * - ``ring_req`` and the slot (inverted)
     - ``_023881_``
     - ``remap14088``, whose pin B takes the slot left after initialisations (``net5771``)
   * - ``ring_grant`` (inverted)
     - ``_032727_``
     - ``_070028_`` (OR2)
   * - ``ring_req`` (inverted)
     - ``net13893``
     - ``remap14087`` (NAND4)

The edit
--------

Nine cells are added and none is removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instance
     - Function
   * - ``sg13g2_sdfrbpq_1``
     - ``u_core.u_loop_engine.ring_waited$_DFFE_PN0P_``
     - the new flop, beside the ring request's gate
   * - ``sg13g2_or4_1``
     - ``eco1_init_hold``
     - ``!init_start | ring_waited``, a wider copy of ``_040820_``, which takes over its three loads
   * - ``sg13g2_nor2b_1``
     - ``eco1_hold_hold``
     - gates ``_041015_``'s input B, which has 3.0 ns of setup slack, with ``!ring_waited``
   * - ``sg13g2_nor2b_2``
     - ``eco1_init_waited``
     - ``ring_waited & init_start``, from the old OR3
   * - ``sg13g2_or2_1``
     - ``eco1_slot_after_init``
     - the slot for the ring request's gate: the slot after initialisations, or one that a waited access takes from an initialisation
   * - ``sg13g2_and2_2``
     - ``eco1_waited_slot``
     - ``ring_waited`` and that slot
   * - ``sg13g2_nor2b_2``
     - ``eco1_no_job``
     - the ring's address and data select, ``!no_job & !(ring_waited & slot)``, over the four loads of ``_003716_``
   * - ``sg13g2_o21ai_1``, ``sg13g2_nor2_1``
     - ``eco1_waited_keep``, ``eco1_waited_next``
     - the flop's next state, ``ring_req & !ring_grant & (p2 | ring_waited)``

The flop is ungated. Its clock joins ``clknet_leaf_108_core_clk_tap_east_mouth_net``,
an ungated leaf on the tap of the arbitration flops (8 loads with it), its
scan enable ``scan_en_0_248`` (6) and its reset ``net7297`` (7), each the
nearest driver with 7 loads or fewer among those of the loop engine's flops.
It is stitched into chain 4 between ``u_core.u_reg_file.irq_enable[0]`` and
``u_core.u_loop_engine.ring_active``, the nearest loop engine scan flop, so
that chain grows from 568 to 569 flops. The edit left no gate without loads,
so none was removed.

::

    ECO 1: 9 cells added, 0 removed, 0 resized, 0 moved
    ECO 1: 23 nets routed again, 26 nets on other wires than before
    ECO 1: setup 0.397 ns before, 0.305 ns after; hold 0.101 ns before, 0.103 ns after, on extracted wires
    Compared 9050 registers and macro pins with build/acr_chip_eco1/synth/acr_chip.v: 0 differ
    ECO: nothing to repair, setup and hold slack above their margins (0.05 and 0.05 ns)

The synthesis of the patched copy left out ``u_delay_calc.pacc[2]`` and
``pacc[3]``, which release 1.0's synthesis kept. They feed only themselves
(the low byte of ``pacc`` never borrows into the bytes above it), and the
comparison found that inverting either changes no compared next state. The
sign-off equiv check proves the edited netlist equal to the patched
synthesis.

Sign-off's frozen check, against release 1.0's final DEF, kept ports, pins,
pin order, outline, placement and clock tree, with the new flop as the one
listed change of the clock tree:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 9
   * - ``cells_removed``
     - 0
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 26

Timing
------

Worst slack of each mode and corner, with extracted parasitics, 5% derates
and each mode's uncertainty, from sign-off's timing reports of release 1.0
(run record "Release sign-off run") and of ECO 1 (the release run above, ``runs/eco1_worst_paths.rst``). Only the
func mode's setup at the slow corner moved, on a path through the new OR4.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release 1.0 (ns)
     - Setup, ECO 1 (ns)
     - Hold, release 1.0 (ns)
     - Hold, ECO 1 (ns)
   * - func
     - slow
     - +0.248
     - +0.150
     - +0.255
     - +0.255
   * - func
     - typical
     - +2.172
     - +2.172
     - +0.212
     - +0.212
   * - func
     - fast
     - +2.790
     - +2.790
     - +0.143
     - +0.143
   * - shift, capture
     - slow
     - +1.321
     - +1.321
     - +0.326, +0.255
     - +0.326, +0.255
   * - shift, capture
     - typical
     - +3.668
     - +3.668
     - +0.202
     - +0.202
   * - shift, capture
     - fast
     - +5.021
     - +5.021
     - +0.078
     - +0.078

The ECO's worst setup path runs from ``u_reg_file.cfg_flow_en[18]`` through
the initialisation request's OR tree and ``eco1_init_hold`` to
``u_loop_engine.lock_cnt[22][0]``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ``runs/clock_report.rst`` and ``runs/eco1_clock_report.rst``)
     - Release 1.0
     - ECO 1
   * - Core clock sinks
     - 7,962
     - 7,963
   * - Core insertion, worst
     - 2.419 ns
     - 2.419 ns
   * - Core skew by pin arrival
     - 0.529 ns
     - 0.529 ns
   * - Core skew with SRAM latency
     - 0.553 ns
     - 0.553 ns
   * - Arrival clock insertion, skew
     - 1.378 ns, 0.020 ns
     - 1.378 ns, 0.020 ns
   * - Hold cells
     - 1,771, 1.88%
     - 1,771, 1.88%
   * - Worst clock-pin slew (limit 0.38 ns)
     - 0.224 ns
     - 0.224 ns

What failed on the way
----------------------

- The first edit put every new gate beside the ring request's gate, so the
  gate that takes ``init_start`` hung a 450 um wire on the OR3 at its root.
  Setup on extracted wires fell from 0.397 ns to -0.206 ns. The gates that
  take a root now sit beside its driver: +0.213 ns.
- With a 2-input OR behind the OR3 for ``init_start`` and a NOR behind the
  AND3 for ``hold_start``, sign-off gave +0.061 ns of setup. Every input of
  the OR3 is late (0.19 to 0.24 ns of slack), so a wider OR of the same inputs
  now takes over its loads, and ``hold_start`` is gated on the AND3's input
  with 3.0 ns of slack: +0.305 ns on extracted wires, +0.150 ns at sign-off.
- Sign-off's netlist reader refused the first edited netlist, because a new
  net and a new instance had one name. The nets now have a prefix of their
  own.

Not checked
-----------

- ``eco/ring_access.tcl`` fits the edit to the structure that release 1.0's
  synthesis gave (an OR gate at the root of ``!init_start``, an AND gate at
  that of ``hold_start``) and stops with a message on any other.
- The comparison of the edited netlist with the patched synthesis rests on
  random states. The proof is sign-off's equiv check.
