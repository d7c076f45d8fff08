Routed chip at K = 2 with the designed clock trunk
==================================================

The K = 2 netlist (RTL of commit d30329f, before the phase fix of 191ddaa)
was taken through the whole flow with the layout scripts of commit 90b8664:
the core clock trunk from the south-west pad to taps at the SRAM column, the
west strip and the NCO bands, the early SRAM branch, branch balancing by
delay cells, hold repair with a 0.1 ns margin while the test controls are
free, antenna repair after global route, and routing on Metal2 to Metal5.
Sign-off ran only its slack, electrical and clocks checks on it, and the
project's clock report ran on the extracted layout.

Sign-off timing
---------------

::

    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  clocks       21 of 21 items passed
    figures: period_ns=7.5 setup_slack_ns=0.55595 hold_slack_ns=0.091197

Slack covers setup, hold, recovery, removal and pulse width in the func,
shift and capture modes at the slow and fast corners, so the capture mode's
hold between the domains' trees is met on this layout.

Clock report (slow corner)
--------------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion max (ns)
     - Skew by pin arrival (ns)
     - Skew with SRAM latency (ns)
     - Target (ns)
     - Result
   * - core_clk
     - 2.480
     - 0.640
     - 0.438
     - 3.5, 0.6
     - skew by pin arrival misses by 0.040
   * - arr_clk
     - 1.213
     - 0.031
     - 0.031
     - 3.5, 0.5
     - met
   * - ring_clk
     - 1.269
     - 0.011
     - 0.011
     - none
     - reported

The SRAM clock pins arrive 0.54 to 0.57 ns before the mean flop, a little
more than the 0.4 ns that the plan set, which is why the skew by pin arrival
misses while the skew with the SRAMs' Liberty-derived latency (about 0.91 ns
at the slow corner) passes. The hold cells take 1.20% of the standard-cell
area (1,289 cells, 12,603 um2), against 8%.

Routing
-------

Global routing left an overflow of 138 tracks on 114 edges after its passes.
The router ended with 57 violations, all on the supply grid: 30 cut shorts and
25 cut spacings on TopVia2 and 2 metal spacings on TopMetal2, where the pad
feeds meet the core ring. No signal net had a violation. Antenna checks found
none.

Open
----

- Core skew by pin arrival, 0.040 ns over: the SRAM branch needs about
  0.1 ns less lead.
- The 57 TopVia2 and TopMetal2 markers at the pad feeds.
- Not run on this layout: DRC and LVS with the kit's decks, power and IR drop
  on the workload, and the whole sign-off command.
