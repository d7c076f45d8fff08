Placement: SRAM channels, timing-driven placement and the NCO bands
====================================================================

These runs took the K = 4 netlist through floorplan and global placement
while the floorplan scripts were written. Each was judged at global route.

Channel width
-------------

The first floorplan faced each pair of window SRAMs across a channel of about
100 um, as the plan drew it. Global routing overflowed by 21,885 tracks, almost
all at the channel mouths, where the 512 read-data wires and the write bus leave
the SRAM pins. The read data runs along the channels, so the channels were
widened and the router's layer adjustments set to 0.5 on Metal2, 0.3 on Metal3
and 0.15 above.

.. list-table::
   :header-rows: 1

   * - Channel
     - Layer adjustments
     - Overflow (tracks)
   * - 100 um
     - flow defaults
     - 21,885
   * - 160 um
     - 0.65, 0.5, 0.15
     - 4,256
   * - 200 um
     - 0.5, 0.3, 0.15
     - 117

The 200 um channel is kept. ``doc/plan.rst`` gives the column with it.

Placement mode and NCO bands
----------------------------

Plain global placement left setup at -4.7 to -12 ns at the slow corner, with
ideal clocks, because the NCOs were pulled towards the SRAM column, about
1,500 um from their pads. Timing-driven placement, and placement regions that
hold each NCO's flops and the logic that feeds only them in a 150 um slot behind
its pad (``flow/nco_band.tcl``), brought the placed chip to WNS 0.00 ns and TNS
0.00 ns with ideal clocks. The worst path was +0.051 ns, from the synchronized
drop counters in ``reg_file`` to ``irq_status[0]``.

Figures of the kept run
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core, die
     - 1,766.9 x 1,769.0 um, 2,490 um
   * - Utilization at the start (10 um SRAM halos counted)
     - 51.2%
   * - Setup WNS, TNS (slow, ideal clocks)
     - 0.00 ns, 0.00 ns
   * - Hold before the clock tree
     - -0.62 ns at the SRAM A_DIN pins
   * - Global-route overflow
     - 117 tracks on 111 edges
   * - Static IR drop, estimate at default activity
     - 2.21% on VDD and VSS

``placed_k4.png`` is the placed chip of this run. The window SRAMs stand in one
column as four facing pairs, the loop SRAM above them facing north, and the NCO
bands run along the north and east edges. Not checked in these runs: the clock
tree, routing and hold.
