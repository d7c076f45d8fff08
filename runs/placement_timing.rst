Placement timing at K = 2
=========================

The K = 2 netlist (commit d30329f) was taken through floorplan, global and
detailed placement with ``make place`` at four threads, and timed at the slow
corner with the func constraints, ideal clocks and placement wire estimates
(5% derates and 0.2 ns setup uncertainty included).

Before
------

Global placement estimated -0.44 ns (TNS -1.81 ns) at ``window_ctrl``'s ring
read word. After detailed placement and the flow's repair, the worst path was
-1.87 ns (TNS -59.69 ns)::

    Startpoint: u_core.u_time_base.now[0]
    Endpoint:   u_core.u_select_tree.stage[1].data[5][9]
    slack (VIOLATED) -1.87

``now[1:0]`` is the slot phase, which every core unit reads. The row mask that
replaces slots beyond the fill count with 0xFFFF was chosen by ``phase[0]``
between the read register and the tree, so the phase's fan-out net stood in
front of the tree's first two compare-exchange levels.

Fix
---

Commit 191ddaa registers the slot mask of the next cycle's row, so the tree
input is the read register and one gate. The ring read word is also picked
from the read register one cycle before it is returned, because the read
flops of the eight SRAMs lie along the whole column. The bench passes.

After
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - Detailed placement, before
     - -1.87
     - -59.69
     - ``now[0]`` to ``select_tree`` stage 1
   * - Detailed placement, after
     - -0.80
     - -5.42
     - ``loop_engine`` loop read register to ``sram_wdata``

The remaining path is the one-cycle loop update. Its logic takes about 3 ns;
the rest is a read-register net of 0.22 pF and a buffered net of 0.25 pF whose
1.34 ns edge the placement repair left. That is for the clock-tree stage's
repair to close, and a placement target of -0.375 ns (5% of the period) is not
yet met in this run. Not checked here: hold, the clock tree and routing.
