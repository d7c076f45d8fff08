Clock report
============

Copied from the hand-off folder of ECO 1 in the release 1.1 run (``runs/eco1.rst``),
where ``scripts/clock_report.tcl`` (``make CONFIG=eco1 clock-report``) writes it.

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7963   9      2.419     1.890     2.324      0.529            0.553                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.378     1.358     1.367      0.020            0.020                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.281     1.271     1.276      0.010            0.010                    none        reported
typ_1p20V_25C    core_clk  7963   9      1.690     1.246     1.597      0.444            0.287                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.919     0.899     0.909      0.020            0.020                    none        reported
typ_1p20V_25C    ring_clk  239    0      0.859     0.851     0.856      0.008            0.008                    none        reported
fast_1p32V_m40C  core_clk  7963   9      1.307     0.879     1.178      0.428            0.209                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.650     0.628     0.639      0.022            0.022                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.614     0.604     0.610      0.009            0.009                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.136   0.916   0.526             0.529            0.553                    0.553
typ_1p20V_25C    core_clk  0.162   0.537   0.350             0.444            0.287                    0.444
fast_1p32V_m40C  core_clk  0.209   0.324   0.267             0.428            0.209                    0.428
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ==============  =====
Domain    Kind        Cell            Count
========  ==========  ==============  =====
core_clk  input pad   sg13g2_IOPadIn  1
core_clk  buffer      sg13g2_buf_1    26
core_clk  buffer      sg13g2_buf_16   241
core_clk  buffer      sg13g2_buf_2    6
core_clk  buffer      sg13g2_buf_4    60
core_clk  buffer      sg13g2_buf_8    47
core_clk  inverter    sg13g2_inv_1    29
core_clk  inverter    sg13g2_inv_16   122
core_clk  inverter    sg13g2_inv_2    36
core_clk  inverter    sg13g2_inv_4    693
core_clk  inverter    sg13g2_inv_8    299
core_clk  clock gate  sg13g2_slgcp_1  32
arr_clk   input pad   sg13g2_IOPadIn  1
arr_clk   buffer      sg13g2_buf_16   25
arr_clk   buffer      sg13g2_buf_4    1
arr_clk   inverter    sg13g2_inv_16   1
arr_clk   inverter    sg13g2_inv_2    1
arr_clk   inverter    sg13g2_inv_4    96
arr_clk   mux         sg13g2_mux2_2   1
ring_clk  input pad   sg13g2_IOPadIn  1
ring_clk  buffer      sg13g2_buf_16   7
ring_clk  buffer      sg13g2_buf_8    2
ring_clk  inverter    sg13g2_inv_4    1
ring_clk  inverter    sg13g2_inv_8    33
ring_clk  mux         sg13g2_mux2_2   1
========  ==========  ==============  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  1.897               0.427                   0.109            0.916
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  1.897               0.427                   0.109            0.916
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  1.895               0.430                   0.123            0.914
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  1.895               0.430                   0.123            0.915
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  1.890               0.435                   0.114            0.908
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  1.890               0.435                   0.114            0.904
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  1.922               0.403                   0.117            0.914
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  1.922               0.403                   0.117            0.909
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         1.917               0.408                   0.100            0.899
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.256               0.341                   0.076            0.537
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.256               0.341                   0.076            0.537
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.249               0.348                   0.086            0.535
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.249               0.348                   0.086            0.535
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.246               0.351                   0.079            0.531
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.246               0.351                   0.079            0.529
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.280               0.318                   0.082            0.535
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.280               0.318                   0.082            0.532
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.278               0.319                   0.072            0.527
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.891               0.287                   0.058            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.891               0.287                   0.057            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.881               0.297                   0.065            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.881               0.297                   0.065            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.879               0.299                   0.060            0.320
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.879               0.299                   0.060            0.319
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.916               0.262                   0.062            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.916               0.262                   0.062            0.320
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.917               0.261                   0.056            0.318
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
1771   19856.8     1055431.0             1.88       under 8.0  pass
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

