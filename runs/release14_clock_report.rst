Clock report of release 1.4
===========================

Written by scripts/clock_report.tcl (``make clock-report``) in release 1.4's release run (``runs/release14.rst``).

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7960   9      2.564     2.014     2.506      0.550            0.494                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.220     1.185     1.206      0.035            0.035                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.221     1.196     1.209      0.025            0.025                    none        reported
typ_1p20V_25C    core_clk  7960   9      1.669     1.282     1.621      0.387            0.245                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.796     0.772     0.787      0.024            0.024                    none        reported
typ_1p20V_25C    ring_clk  239    0      0.794     0.777     0.788      0.016            0.016                    none        reported
fast_1p32V_m40C  core_clk  7960   9      1.166     0.873     1.123      0.292            0.124                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.552     0.535     0.544      0.017            0.017                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.549     0.533     0.543      0.016            0.016                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.124   0.918   0.521             0.550            0.494                    0.550
typ_1p20V_25C    core_clk  0.088   0.538   0.313             0.387            0.245                    0.387
fast_1p32V_m40C  core_clk  0.076   0.325   0.201             0.292            0.124                    0.292
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ==============  =====
Domain    Kind        Cell            Count
========  ==========  ==============  =====
core_clk  input pad   sg13g2_IOPadIn  1
core_clk  buffer      sg13g2_buf_1    5
core_clk  buffer      sg13g2_buf_16   157
core_clk  buffer      sg13g2_buf_2    2
core_clk  buffer      sg13g2_buf_4    14
core_clk  buffer      sg13g2_buf_8    33
core_clk  inverter    sg13g2_inv_1    4
core_clk  inverter    sg13g2_inv_16   235
core_clk  inverter    sg13g2_inv_2    26
core_clk  inverter    sg13g2_inv_4    914
core_clk  inverter    sg13g2_inv_8    81
core_clk  clock gate  sg13g2_slgcp_1  32
arr_clk   input pad   sg13g2_IOPadIn  1
arr_clk   buffer      sg13g2_buf_16   7
arr_clk   inverter    sg13g2_inv_1    2
arr_clk   inverter    sg13g2_inv_16   14
arr_clk   inverter    sg13g2_inv_4    95
arr_clk   inverter    sg13g2_inv_8    1
arr_clk   mux         sg13g2_mux2_2   1
ring_clk  input pad   sg13g2_IOPadIn  1
ring_clk  buffer      sg13g2_buf_16   5
ring_clk  buffer      sg13g2_buf_8    2
ring_clk  inverter    sg13g2_inv_16   1
ring_clk  inverter    sg13g2_inv_8    30
ring_clk  mux         sg13g2_mux2_2   1
========  ==========  ==============  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  2.014               0.493                   0.079            0.908
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  2.014               0.493                   0.079            0.909
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  2.015               0.492                   0.083            0.903
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  2.015               0.492                   0.083            0.896
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  2.037               0.470                   0.085            0.895
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  2.036               0.470                   0.085            0.897
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  2.014               0.493                   0.125            0.911
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  2.014               0.492                   0.125            0.918
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         2.038               0.469                   0.065            0.887
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.292               0.329                   0.054            0.534
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.292               0.329                   0.054            0.534
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.291               0.330                   0.057            0.531
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.292               0.330                   0.057            0.527
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.294               0.327                   0.059            0.527
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.294               0.327                   0.058            0.528
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.282               0.339                   0.081            0.534
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.283               0.339                   0.081            0.538
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.298               0.323                   0.043            0.521
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.888               0.235                   0.040            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.888               0.235                   0.040            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.887               0.236                   0.042            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.887               0.236                   0.042            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.879               0.244                   0.043            0.320
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.879               0.244                   0.043            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.873               0.250                   0.056            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.874               0.250                   0.056            0.325
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.884               0.239                   0.030            0.318
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
574    7785.6      1051156.3             0.74       under 8.0  pass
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

