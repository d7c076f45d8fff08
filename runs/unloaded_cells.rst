Unloaded cells and the hold stop
================================

Release 1.2's final netlist held 18 standard cells that drive no load, and
its hold repair had a second step that no build had reached for the misses it
was written for. Commit 1b5463f removes the cells at the scan stitch and takes
the second step out. This record holds the builds that show both, all at four
threads through the final DEF, with sign-off's slack check alone
(``signoff run --only slack``) for the timing.

Cells that drive nothing
------------------------

The floorplan gives every tie-off pin a tie cell of its own, the arm ``A1``
of each ``scan_mux`` among them. The scan stitch moves that arm onto the end
of its chain, which left the 17 tie cells ``u_scan_mux_<n>.u_mux_<m>`` with
empty nets. The stitch also moves the 32 NCO gates' test enables onto the
``scan_en`` tree. Timing-driven placement had fed those test enables through
a chain of six buffers on ``scan_en`` (``rebuffer2320``, ``2326``, ``2327``,
``2325``, ``9237`` and ``9238``), each of which drove some of the gates and,
but for the last, the next buffer. After the move the last of them drove nothing and the other five drove
only the next one.

``flow/scan_stitch.tcl`` now notes every net that it takes a load from and
then walks back from those nets, removing each tie cell, buffer or inverter
that is left driving nothing, until none is left. In the rebuild it printed::

    Scan stitch: scan_en tree of 1286 buffers in 4 levels
    Scan stitch: removed 17 tie cells and 6 buffers that drove nothing

``make unloaded-cells`` reads the final DEF and fails on every standard cell
whose outputs drive no load. On release 1.2's DEF and on the DEF of commit
1b5463f it gave::

    unloaded: rebuffer9238                  sg13g2_buf_1     net9238
    unloaded: u_scan_mux_0.u_mux_1252       sg13g2_tielo     net1252
    ...
    FAIL: 18 standard cells drive no load, of 58763 with outputs

    pass: all 58703 standard cells with outputs drive a load

The hand-off read-back of the new views counts 0 drivers with no load in
every read, where release 1.2's counted 17.

The hold stop
-------------

The second hold step never met a miss, but in release 1.2 it still added five
cells at routing (``hold19504`` to ``hold19507`` and ``hold19554``), on paths
with 3.5 ns or more of setup slack. A hold repair that finds no miss pads the
endpoints that meet hold narrowly, and the second step was such a repair. The
flow now repairs hold once and stops when a miss is left. In the rebuild every
list of misses left was empty:

.. code-block:: text

    Hold: 276 cells added, misses left under the margin of 0.1 ns: 0     (clock tree)
    Hold: 42 cells added, misses left under the margin of 0.05 ns: 0     (routing)
    Hold: 42 cells added, misses left under the margin of 0.05 ns: 0     (routing, after the balance)
    Hold: 1 cells added, misses left under the margin of 0.05 ns: 0      (ECO)

``tests/cases/hold_miss`` gives the repair two flops whose capture clock comes
late through three delay cells, at a period that leaves the path 0.754 ns of
setup slack. The repair adds nothing and the flow stops::

    Hold miss case: hold slack -0.612 ns, setup slack 0.754 ns at u_capture/D
    Hold: 0 cells added, misses left under the margin of 0.05 ns: 1
    [ERROR FLW-0361] Hold misses left after repair with 1.0 ns of setup slack kept: 1. ...

Before and after
----------------

The first build is commit 9b2de10, whose flow is release 1.2's. Its final DEF
is release 1.2's byte for byte, so its sign-off figures are those of the
release run. The second build has the hold change alone on that commit.

.. list-table::
   :header-rows: 1

   * - Build
     - Final DEF, SHA-256
     - Cells driving no load
     - Setup, sign-off (ns)
     - Hold, sign-off (ns)
     - Setup and hold, ECO on extracted wires (ns)
     - Hold cells
   * - release 1.2's flow, 9b2de10
     - ``e378ead5...``
     - 18
     - +0.542
     - +0.063
     - +0.563, +0.056
     - 524, 0.67%
   * - hold change alone
     - ``7f37d997...``
     - 18
     - +0.546
     - +0.063
     - +0.566, +0.056
     - not counted
   * - both changes, 1b5463f
     - ``d60225b2...``
     - 0
     - +0.479
     - +0.064
     - +0.508, +0.058
     - 586, 0.75%

The hold change alone leaves timing where it was. Removing 23 cells before
detailed placement moves every later step a little, and the worst setup path,
still a read of an SRAM's ``A_DOUT`` into ``read_row``, lost 0.063 ns. It stays
0.029 ns above the +0.45 ns goal. The clock report passed, with the core
clock's flop spread at 0.150 ns at the slow corner (release 1.2: 0.148 ns) and
the worse core skew at 0.567 ns with SRAM latency (release 1.2: 0.563 ns by
pin), against 0.6 ns. The full SHA-256 of the new final DEF is
``d60225b23b8576a7a6ebb2892dfc2fae8532ad6b5b5998a231d6a49e4f0c1d4a``.

What ran and what did not
-------------------------

On the DEF of commit 1b5463f these passed: ``unloaded-cells``,
``floorplan-final``, ``scan-final`` (17 chains, 0 mismatches), ``clock-report``,
``clock-slew``, ``clock-branches``, ``readback`` and ``cases``, in which
``unloaded_cell`` and ``hold_miss`` failed as they must and
``gate_reset_open`` did not run, since the netlist has no inferred gate. The
whole sign-off did not run: DRC, LVS, antennas, routing, power, the
equivalence checks and the record check were not run on the new layout, and
the figures above are not in ``runs/signoff.csv``.
