Clock report of release 1.3
===========================

Written by scripts/clock_report.tcl (``make clock-report``) in release 1.3's release run (``runs/release13.rst``).

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7961   9      2.604     2.060     2.517      0.544            0.567                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.291     1.249     1.277      0.042            0.042                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.496     1.435     1.463      0.060            0.060                    none        reported
typ_1p20V_25C    core_clk  7961   9      1.692     1.311     1.631      0.381            0.301                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.834     0.808     0.822      0.026            0.026                    none        reported
typ_1p20V_25C    ring_clk  239    0      0.962     0.922     0.944      0.040            0.040                    none        reported
fast_1p32V_m40C  core_clk  7961   9      1.182     0.897     1.135      0.285            0.167                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.568     0.549     0.557      0.019            0.019                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.655     0.627     0.643      0.027            0.027                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.150   0.918   0.534             0.544            0.567                    0.567
typ_1p20V_25C    core_clk  0.105   0.537   0.321             0.381            0.301                    0.381
fast_1p32V_m40C  core_clk  0.085   0.325   0.205             0.285            0.167                    0.285
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ==============  =====
Domain    Kind        Cell            Count
========  ==========  ==============  =====
core_clk  input pad   sg13g2_IOPadIn  1
core_clk  buffer      sg13g2_buf_16   173
core_clk  buffer      sg13g2_buf_4    1
core_clk  buffer      sg13g2_buf_8    29
core_clk  inverter    sg13g2_inv_1    10
core_clk  inverter    sg13g2_inv_16   219
core_clk  inverter    sg13g2_inv_2    284
core_clk  inverter    sg13g2_inv_4    704
core_clk  inverter    sg13g2_inv_8    56
core_clk  clock gate  sg13g2_slgcp_1  32
arr_clk   input pad   sg13g2_IOPadIn  1
arr_clk   buffer      sg13g2_buf_1    1
arr_clk   buffer      sg13g2_buf_16   6
arr_clk   buffer      sg13g2_buf_8    1
arr_clk   inverter    sg13g2_inv_16   14
arr_clk   inverter    sg13g2_inv_4    94
arr_clk   inverter    sg13g2_inv_8    2
arr_clk   mux         sg13g2_mux2_2   1
ring_clk  input pad   sg13g2_IOPadIn  1
ring_clk  buffer      sg13g2_buf_16   9
ring_clk  buffer      sg13g2_buf_4    1
ring_clk  buffer      sg13g2_buf_8    3
ring_clk  inverter    sg13g2_inv_16   3
ring_clk  inverter    sg13g2_inv_8    31
ring_clk  mux         sg13g2_mux2_2   1
========  ==========  ==============  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  2.079               0.438                   0.087            0.911
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  2.079               0.438                   0.087            0.910
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  2.103               0.414                   0.144            0.911
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  2.103               0.414                   0.143            0.918
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  2.060               0.457                   0.140            0.913
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  2.060               0.457                   0.140            0.912
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  2.088               0.429                   0.131            0.912
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  2.088               0.429                   0.130            0.915
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         2.073               0.444                   0.097            0.892
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.344               0.287                   0.059            0.536
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.344               0.287                   0.059            0.535
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.352               0.279                   0.093            0.533
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.351               0.280                   0.092            0.537
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.311               0.320                   0.090            0.534
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.311               0.320                   0.089            0.533
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.341               0.290                   0.085            0.534
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.340               0.291                   0.084            0.535
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.332               0.299                   0.062            0.524
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.939               0.196                   0.044            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.939               0.196                   0.044            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.938               0.197                   0.064            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.938               0.197                   0.063            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.897               0.238                   0.061            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.897               0.238                   0.061            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.929               0.206                   0.058            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.929               0.206                   0.058            0.324
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.925               0.210                   0.041            0.318
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
586    7905.3      1048354.9             0.75       under 8.0  pass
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

