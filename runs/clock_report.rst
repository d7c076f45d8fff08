Clock report
============

Copied from the hand-off folder, where ``scripts/clock_report.tcl`` (``make clock-report``)
writes it. This run measured the final layout of an earlier build, not the release layout:
its hold cells take 1.69% of the standard-cell area against the release run's 1.14%, and
its core skews differ. The release run's own figures are in ``runs/signoff_release.rst``.

Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7962   9      2.667     2.140     2.586      0.527            0.536                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.345     1.322     1.336      0.022            0.022                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.256     1.246     1.251      0.010            0.010                    none        reported
typ_1p20V_25C    core_clk  7962   9      1.824     1.409     1.740      0.415            0.268                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.904     0.885     0.896      0.020            0.020                    none        reported
typ_1p20V_25C    ring_clk  239    0      0.834     0.824     0.830      0.010            0.010                    none        reported
fast_1p32V_m40C  core_clk  7962   9      1.351     0.994     1.256      0.358            0.142                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.650     0.627     0.640      0.023            0.023                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.586     0.576     0.582      0.010            0.010                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

Skew bound
----------

S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below the bound.

===============  ========  ======  ======  ================  ===============  =======================  ===============
Corner           Domain    S (ns)  L (ns)  (S + L) / 2 (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Worse skew (ns)
===============  ========  ======  ======  ================  ===============  =======================  ===============
slow_1p08V_125C  core_clk  0.139   0.918   0.528             0.527            0.536                    0.536
typ_1p20V_25C    core_clk  0.139   0.538   0.339             0.415            0.268                    0.415
fast_1p32V_m40C  core_clk  0.142   0.325   0.233             0.358            0.142                    0.358
===============  ========  ======  ======  ================  ===============  =======================  ===============

Clock tree cells
----------------

Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at slow_1p08V_125C in the constraints' mode. A cell that passes two clocks is counted in both trees.

========  ==========  ====================  =====
Domain    Kind        Cell                  Count
========  ==========  ====================  =====
core_clk  input pad   sg13g2_IOPadIn        1
core_clk  buffer      sg13g2_buf_1          16
core_clk  buffer      sg13g2_buf_16         244
core_clk  buffer      sg13g2_buf_2          13
core_clk  buffer      sg13g2_buf_4          20
core_clk  buffer      sg13g2_buf_8          36
core_clk  inverter    sg13g2_inv_1          2
core_clk  inverter    sg13g2_inv_16         173
core_clk  inverter    sg13g2_inv_2          17
core_clk  inverter    sg13g2_inv_4          801
core_clk  inverter    sg13g2_inv_8          349
core_clk  clock gate  sg13g2_slgcp_1        32
core_clk  delay       sg13g2_dlygate4sd1_1  14
core_clk  delay       sg13g2_dlygate4sd2_1  48
core_clk  delay       sg13g2_dlygate4sd3_1  4
arr_clk   input pad   sg13g2_IOPadIn        1
arr_clk   buffer      sg13g2_buf_16         19
arr_clk   buffer      sg13g2_buf_8          2
arr_clk   inverter    sg13g2_inv_16         2
arr_clk   inverter    sg13g2_inv_2          1
arr_clk   inverter    sg13g2_inv_8          96
arr_clk   mux         sg13g2_mux2_2         1
ring_clk  input pad   sg13g2_IOPadIn        1
ring_clk  buffer      sg13g2_buf_16         5
ring_clk  buffer      sg13g2_buf_8          1
ring_clk  inverter    sg13g2_inv_2          1
ring_clk  inverter    sg13g2_inv_4          1
ring_clk  inverter    sg13g2_inv_8          31
ring_clk  mux         sg13g2_mux2_2         1
========  ==========  ====================  =====

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  2.145               0.441                   0.114            0.918
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  2.146               0.441                   0.114            0.918
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  2.143               0.444                   0.122            0.915
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  2.143               0.444                   0.122            0.915
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  2.144               0.443                   0.128            0.912
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  2.144               0.443                   0.128            0.913
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  2.150               0.436                   0.114            0.913
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  2.150               0.436                   0.115            0.910
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         2.140               0.446                   0.094            0.899
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.414               0.325                   0.080            0.537
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.415               0.325                   0.080            0.538
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.410               0.330                   0.085            0.535
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.410               0.330                   0.085            0.535
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.409               0.331                   0.090            0.533
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.409               0.331                   0.090            0.533
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.419               0.321                   0.080            0.535
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.419               0.320                   0.080            0.532
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.414               0.326                   0.066            0.527
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  1.002               0.254                   0.060            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  1.002               0.254                   0.060            0.325
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.996               0.260                   0.064            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.996               0.260                   0.064            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.994               0.262                   0.068            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.994               0.262                   0.068            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  1.008               0.248                   0.060            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  1.008               0.248                   0.061            0.321
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         1.005               0.251                   0.051            0.319
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
1701   17810.2     1053453.3             1.69       under 8.0  pass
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

