First routed chip
=================

The K = 4 netlist was taken through the whole flow with the stock clock tree
(``make final`` with the K = 4 RTL and the first layout scripts, commits c1bf4a9 to 46e7ef4) to check that every stage runs, and the
layout was held to the timing checks of sign-off and to the project's own
scripts. No whole sign-off was run on it.

Sign-off timing (``signoff run --only timing``) passed parasitics, electrical,
corners, clocks, sdc, constrained and exceptions, with setup slack +0.07 ns.
Hold missed by 48 ps at the fast corner in the shift and capture modes, on two
endpoints from ``arr_data`` to ``arr_capture``'s input flops.

The project's scripts found three faults:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause and fix
   * - Clock report
     - core skew 1.04 ns by pin arrival, 0.90 ns with the SRAMs' latency (0.6 ns allowed); insertion 2.34 ns; arr_clk skew 0.07 ns; hold buffers 0.47%
     - the stock tree does not balance the SRAM clock pins against the flops; the designed trunk of ``doc/plan.rst`` is still to be built
   * - Scan shift simulation
     - 2 of 17 chains differ
     - the soft reset flops sit in the ring chain and reset the synchronizers in mid-shift; fixed in commit eedecd0 by masking them in test mode
   * - Crossings (sign-off, timing run)
     - the reset crossing failed
     - synthesis merged the reset synchronizers' test bypass into gates; fixed in commit 5305efb with a kept mux cell

The pad list, TopMetal2 spacing (0 violations, worst 5.000 um) and clock slew
(0.187 ns worst, no limit set) scripts passed on this layout.
