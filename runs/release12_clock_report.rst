Clock report
============

Copied from the hand-off folder of release 1.2's release run (``runs/release12.rst``),
where ``scripts/clock_report.tcl`` (``make clock-report``) writes it.

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7961   9      2.591     2.028     2.514      0.563            0.530                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.326     1.285     1.311      0.041            0.041                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.644     1.609     1.627      0.035            0.035                    none        reported
typ_1p20V_25C    core_clk  7961   9      1.684     1.309     1.629      0.375            0.282                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.857     0.827     0.846      0.030            0.030                    none        reported
typ_1p20V_25C    ring_clk  239    0      1.074     1.028     1.050      0.047            0.047                    none        reported
fast_1p32V_m40C  core_clk  7961   9      1.179     0.907     1.130      0.272            0.153                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.583     0.560     0.573      0.024            0.024                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.743     0.693     0.718      0.050            0.050                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.148   0.918   0.533             0.563            0.530                    0.563
typ_1p20V_25C    core_clk  0.107   0.537   0.322             0.375            0.282                    0.375
fast_1p32V_m40C  core_clk  0.092   0.325   0.209             0.272            0.153                    0.272
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ==============  =====
Domain    Kind        Cell            Count
========  ==========  ==============  =====
core_clk  input pad   sg13g2_IOPadIn  1
core_clk  buffer      sg13g2_buf_16   166
core_clk  buffer      sg13g2_buf_4    1
core_clk  buffer      sg13g2_buf_8    36
core_clk  inverter    sg13g2_inv_1    10
core_clk  inverter    sg13g2_inv_16   217
core_clk  inverter    sg13g2_inv_2    272
core_clk  inverter    sg13g2_inv_4    645
core_clk  inverter    sg13g2_inv_8    91
core_clk  clock gate  sg13g2_slgcp_1  32
arr_clk   input pad   sg13g2_IOPadIn  1
arr_clk   buffer      sg13g2_buf_1    1
arr_clk   buffer      sg13g2_buf_16   4
arr_clk   buffer      sg13g2_buf_8    1
arr_clk   inverter    sg13g2_inv_16   14
arr_clk   inverter    sg13g2_inv_4    93
arr_clk   inverter    sg13g2_inv_8    3
arr_clk   mux         sg13g2_mux2_2   1
ring_clk  input pad   sg13g2_IOPadIn  1
ring_clk  buffer      sg13g2_buf_16   8
ring_clk  buffer      sg13g2_buf_4    1
ring_clk  buffer      sg13g2_buf_8    2
ring_clk  inverter    sg13g2_inv_16   6
ring_clk  inverter    sg13g2_inv_8    28
ring_clk  mux         sg13g2_mux2_2   1
========  ==========  ==============  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  2.028               0.486                   0.083            0.910
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  2.028               0.486                   0.083            0.909
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  2.055               0.459                   0.134            0.913
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  2.055               0.460                   0.134            0.914
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  2.046               0.469                   0.132            0.913
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  2.046               0.469                   0.132            0.913
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  2.056               0.458                   0.134            0.914
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  2.056               0.459                   0.134            0.918
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         2.046               0.468                   0.117            0.904
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.309               0.320                   0.057            0.535
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.309               0.320                   0.057            0.534
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.321               0.308                   0.087            0.534
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.321               0.308                   0.087            0.535
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.313               0.317                   0.085            0.534
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.313               0.317                   0.085            0.535
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.322               0.307                   0.087            0.534
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.322               0.307                   0.086            0.537
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.319               0.310                   0.081            0.532
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.911               0.219                   0.042            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.911               0.219                   0.042            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.915               0.215                   0.060            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.915               0.215                   0.060            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.907               0.223                   0.058            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.907               0.223                   0.058            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.916               0.214                   0.060            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.916               0.214                   0.059            0.325
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.917               0.213                   0.061            0.322
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
524    7048.9      1048654.3             0.67       under 8.0  pass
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

