Clock report of release 1.5
===========================

Written by scripts/clock_report.tcl (``make clock-report``) in release 1.5's release run (``runs/release15.rst``).

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7966   9      2.638     2.075     2.566      0.563            0.492                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   767    0      1.314     1.275     1.298      0.040            0.040                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  240    0      1.526     1.502     1.512      0.024            0.024                    none        reported
typ_1p20V_25C    core_clk  7966   9      1.705     1.328     1.658      0.377            0.258                    none        reported
typ_1p20V_25C    arr_clk   767    0      0.854     0.828     0.841      0.025            0.025                    none        reported
typ_1p20V_25C    ring_clk  240    0      0.991     0.970     0.982      0.021            0.021                    none        reported
fast_1p32V_m40C  core_clk  7966   9      1.201     0.915     1.150      0.286            0.139                    none        reported
fast_1p32V_m40C  arr_clk   767    0      0.584     0.563     0.574      0.021            0.021                    none        reported
fast_1p32V_m40C  ring_clk  240    0      0.686     0.657     0.675      0.028            0.028                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.146   0.907   0.526             0.563            0.492                    0.563
typ_1p20V_25C    core_clk  0.096   0.533   0.315             0.377            0.258                    0.377
fast_1p32V_m40C  core_clk  0.092   0.325   0.209             0.286            0.139                    0.286
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ==============  =====
Domain    Kind        Cell            Count
========  ==========  ==============  =====
core_clk  input pad   sg13g2_IOPadIn  1
core_clk  buffer      sg13g2_buf_1    2
core_clk  buffer      sg13g2_buf_16   162
core_clk  buffer      sg13g2_buf_2    6
core_clk  buffer      sg13g2_buf_4    10
core_clk  buffer      sg13g2_buf_8    39
core_clk  inverter    sg13g2_inv_1    2
core_clk  inverter    sg13g2_inv_16   240
core_clk  inverter    sg13g2_inv_2    273
core_clk  inverter    sg13g2_inv_4    633
core_clk  inverter    sg13g2_inv_8    74
core_clk  clock gate  sg13g2_slgcp_1  32
arr_clk   input pad   sg13g2_IOPadIn  1
arr_clk   buffer      sg13g2_buf_1    1
arr_clk   buffer      sg13g2_buf_16   4
arr_clk   buffer      sg13g2_buf_8    2
arr_clk   inverter    sg13g2_inv_16   15
arr_clk   inverter    sg13g2_inv_4    95
arr_clk   inverter    sg13g2_inv_8    1
arr_clk   mux         sg13g2_mux2_2   1
ring_clk  input pad   sg13g2_IOPadIn  1
ring_clk  buffer      sg13g2_buf_16   7
ring_clk  buffer      sg13g2_buf_2    1
ring_clk  buffer      sg13g2_buf_4    3
ring_clk  buffer      sg13g2_buf_8    4
ring_clk  inverter    sg13g2_inv_16   4
ring_clk  inverter    sg13g2_inv_2    2
ring_clk  inverter    sg13g2_inv_8    27
ring_clk  mux         sg13g2_mux2_2   1
========  ==========  ==============  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  2.077               0.489                   0.077            0.907
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  2.077               0.489                   0.077            0.907
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  2.080               0.487                   0.082            0.900
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  2.080               0.487                   0.082            0.899
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  2.075               0.491                   0.084            0.897
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  2.075               0.491                   0.084            0.898
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  2.079               0.488                   0.083            0.902
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  2.079               0.488                   0.083            0.903
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         2.077               0.490                   0.065            0.884
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.335               0.324                   0.053            0.533
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.335               0.324                   0.053            0.533
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.335               0.324                   0.056            0.529
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.335               0.324                   0.056            0.528
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.328               0.331                   0.057            0.528
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.328               0.331                   0.058            0.528
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.335               0.324                   0.057            0.531
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.335               0.324                   0.057            0.531
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.334               0.324                   0.044            0.520
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.924               0.227                   0.039            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.924               0.227                   0.039            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.922               0.228                   0.042            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.922               0.228                   0.042            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.915               0.236                   0.042            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.915               0.235                   0.043            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.923               0.227                   0.042            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.923               0.227                   0.042            0.323
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.924               0.227                   0.031            0.318
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
640    8355.3      1050352.5             0.80       under 8.0  pass
=====  ==========  ====================  =========  =========  ======

Wires
-----

===============  ==================================
Corner           Wire source
===============  ==================================
slow_1p08V_125C  SPEF acr_chip_slow_1p08V_125C.spef
typ_1p20V_25C    SPEF acr_chip_typ_1p20V_25C.spef
fast_1p32V_m40C  SPEF acr_chip_fast_1p32V_m40C.spef
===============  ==================================

