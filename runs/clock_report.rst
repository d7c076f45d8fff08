Clock report
============

Copied from the release run's hand-off folder, where ``scripts/clock_report.tcl``
(``make clock-report``) writes it.


Layout 6_final.odb, constraints func.sdc, propagated clocks. Insertion is the late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds each SRAM's internal latency to its pin arrival. The limits apply at slow_1p08V_125C.

===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
Corner           Domain    Sinks  SRAMs  Max (ns)  Min (ns)  Mean (ns)  Skew, pins (ns)  Skew, SRAM latency (ns)  Limit (ns)  Result
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========
slow_1p08V_125C  core_clk  7962   9      2.519     1.975     2.425      0.544            0.592                    3.5 / 0.6   pass
slow_1p08V_125C  arr_clk   763    0      1.220     1.185     1.209      0.035            0.035                    3.5 / 0.5   pass
slow_1p08V_125C  ring_clk  239    0      1.246     1.208     1.220      0.038            0.038                    none        reported
typ_1p20V_25C    core_clk  7962   9      1.713     1.295     1.627      0.418            0.285                    none        reported
typ_1p20V_25C    arr_clk   763    0      0.812     0.791     0.805      0.022            0.022                    none        reported
typ_1p20V_25C    ring_clk  239    0      0.843     0.805     0.814      0.038            0.038                    none        reported
fast_1p32V_m40C  core_clk  7962   9      1.239     0.899     1.164      0.340            0.127                    none        reported
fast_1p32V_m40C  arr_clk   763    0      0.577     0.559     0.568      0.017            0.017                    none        reported
fast_1p32V_m40C  ring_clk  239    0      0.610     0.569     0.580      0.041            0.041                    none        reported
===============  ========  =====  =====  ========  ========  =========  ===============  =======================  ==========  ========

SRAM latency
------------

The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout, held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides.

===============  ========  =================================  ==================  ======================  ===============  =====================
Corner           Domain    SRAM                               A_CLK arrival (ns)  Lead on mean flop (ns)  A_CLK slew (ns)  Internal latency (ns)
===============  ========  =================================  ==================  ======================  ===============  =====================
slow_1p08V_125C  core_clk  u_core.g_window[0].u_sram.u_macro  1.980               0.446                   0.112            0.917
slow_1p08V_125C  core_clk  u_core.g_window[1].u_sram.u_macro  1.980               0.446                   0.112            0.916
slow_1p08V_125C  core_clk  u_core.g_window[2].u_sram.u_macro  1.984               0.442                   0.124            0.912
slow_1p08V_125C  core_clk  u_core.g_window[3].u_sram.u_macro  1.983               0.442                   0.124            0.912
slow_1p08V_125C  core_clk  u_core.g_window[4].u_sram.u_macro  1.984               0.441                   0.121            0.913
slow_1p08V_125C  core_clk  u_core.g_window[5].u_sram.u_macro  1.984               0.441                   0.121            0.907
slow_1p08V_125C  core_clk  u_core.g_window[6].u_sram.u_macro  1.987               0.438                   0.115            0.915
slow_1p08V_125C  core_clk  u_core.g_window[7].u_sram.u_macro  1.987               0.438                   0.115            0.909
slow_1p08V_125C  core_clk  u_core.u_loop_sram.u_macro         1.975               0.450                   0.091            0.898
typ_1p20V_25C    core_clk  u_core.g_window[0].u_sram.u_macro  1.295               0.332                   0.079            0.537
typ_1p20V_25C    core_clk  u_core.g_window[1].u_sram.u_macro  1.295               0.332                   0.079            0.537
typ_1p20V_25C    core_clk  u_core.g_window[2].u_sram.u_macro  1.296               0.331                   0.087            0.533
typ_1p20V_25C    core_clk  u_core.g_window[3].u_sram.u_macro  1.296               0.331                   0.087            0.533
typ_1p20V_25C    core_clk  u_core.g_window[4].u_sram.u_macro  1.297               0.330                   0.085            0.534
typ_1p20V_25C    core_clk  u_core.g_window[5].u_sram.u_macro  1.297               0.330                   0.085            0.530
typ_1p20V_25C    core_clk  u_core.g_window[6].u_sram.u_macro  1.303               0.324                   0.081            0.536
typ_1p20V_25C    core_clk  u_core.g_window[7].u_sram.u_macro  1.303               0.324                   0.081            0.532
typ_1p20V_25C    core_clk  u_core.u_loop_sram.u_macro         1.296               0.331                   0.065            0.527
fast_1p32V_m40C  core_clk  u_core.g_window[0].u_sram.u_macro  0.899               0.265                   0.059            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[1].u_sram.u_macro  0.899               0.265                   0.059            0.324
fast_1p32V_m40C  core_clk  u_core.g_window[2].u_sram.u_macro  0.899               0.265                   0.066            0.321
fast_1p32V_m40C  core_clk  u_core.g_window[3].u_sram.u_macro  0.899               0.265                   0.065            0.320
fast_1p32V_m40C  core_clk  u_core.g_window[4].u_sram.u_macro  0.900               0.264                   0.065            0.322
fast_1p32V_m40C  core_clk  u_core.g_window[5].u_sram.u_macro  0.900               0.264                   0.064            0.320
fast_1p32V_m40C  core_clk  u_core.g_window[6].u_sram.u_macro  0.907               0.257                   0.062            0.323
fast_1p32V_m40C  core_clk  u_core.g_window[7].u_sram.u_macro  0.907               0.257                   0.061            0.320
fast_1p32V_m40C  core_clk  u_core.u_loop_sram.u_macro         0.903               0.261                   0.051            0.319
===============  ========  =================================  ==================  ======================  ===============  =====================

Hold cells
----------

Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*). The standard-cell area leaves out fill, decap and antenna cells.

=====  ==========  ====================  =========  =========  ======
Cells  Area (um2)  Standard cells (um2)  Share (%)  Limit (%)  Result
=====  ==========  ====================  =========  =========  ======
1220   12051.2     1058364.9             1.14       under 8.0  pass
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

