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

Build run from main
-------------------

``make final`` then rebuilt the chip in the project's build folder from the
RTL of commit 191ddaa (with the phase fix) and the layout scripts of commit
90b8664, and sign-off's slack, electrical and clocks checks ran on its DEF.
The project's clock report ran on sign-off's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch run above
     - Build run
   * - Setup WNS, func, slow / typical / fast (ns)
     - +0.556 (slow)
     - +0.241 / +2.02 / +2.69, TNS 0
   * - Hold WNS, func, slow / typical / fast (ns)
     - +0.091 (worst of all modes)
     - +0.337 / +0.231 / +0.146
   * - Hold WNS, shift and capture, slow / typical / fast (ns)
     - included above
     - +0.388 / +0.214 / +0.106
   * - ``ring_out`` output hold at the fast corner (ns)
     - not read
     - +1.076
   * - core_clk insertion max / mean (ns)
     - 2.480
     - 2.722 / 2.628
   * - core_clk skew by pin arrival / with SRAM latency (ns)
     - 0.640 / 0.438
     - 0.571 / 0.524
   * - SRAM clock lead on the mean flop (ns)
     - 0.54 to 0.57
     - 0.46 to 0.48
   * - arr_clk insertion / skew (ns)
     - 1.213 / 0.031
     - 1.322 / 0.025
   * - Hold cells, share of standard-cell area
     - 1.20%
     - 1.69% (1,703 cells)
   * - Router markers
     - 57, supply grid only
     - 65, TopVia2 on VSS at the core-ring feeds near the west VSS pad; none on signal nets
   * - Antenna violations after detailed routing
     - 0
     - 0

The SRAM lead was cut to about 0.35 ns in ``flow/clock_balance.tcl``, which
brought the skew by pin arrival under 0.6 ns, with 0.03 ns to spare by pin
arrival and 0.08 ns with the SRAM latency. The flow's extraction reads the
long leaf nets about 0.1 ns faster than sign-off's, and the delay cells that
balance the branches come in coarse steps, so the margin is thin. The worst
setup path is ``u_delay_calc.m_work[4]`` to ``s_acc[30]`` at the slow corner;
the worst hold paths are the FIFO pointer synchronizer (func, fast) and
``arr_data[4]`` to ``u_arr_capture.data_q[4]`` (shift and capture, fast).

Open
----

- The 65 TopVia2 markers at the core-ring feeds, from the pad feed or grid
  script.
- Write-bus hold into the SRAMs is still repaired at 59 of the 576 A_DIN pins
  and 5 A_BM pins in the scratch run, not on the write-bus trunks as the plan
  asks.
- Not run on this layout: DRC and LVS with the kit's decks, power and IR drop
  on the workload, and the whole sign-off command.
