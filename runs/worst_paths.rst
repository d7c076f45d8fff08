Worst paths of the sign-off run
===============================

Written by scripts/worst_paths.py from sign-off's timing reports. Slack is in ns, with
extracted parasitics, 5% derates and the clock uncertainty of each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Group
     - Startpoint
     - Endpoint
   * - func
     - slow_1p08V_125C
     - setup
     - +0.2478
     - core_clk
     - ``u_core.u_arr_fifo.rd_pointer[1]$_DFFE_PN0P_``
     - ``u_core.u_delay_calc.m_work[8]$_DFF_PN0_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.2551
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[36]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.1716
     - arr_clk
     - ``arr_data[1]``
     - ``u_core.u_arr_capture.data_q[1]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.2123
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[36]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.7904
     - arr_clk
     - ``arr_data[1]``
     - ``u_core.u_arr_capture.data_q[1]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1426
     - core_clk
     - ``u_core.u_reg_file.g_count_sync[11].u_flowid.meta$_DFF_PN0_``
     - ``u_core.u_reg_file.g_count_sync[11].u_flowid.q$_DFF_PN0_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.3206
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3255
     - core_clk
     - ``u_core.u_time_base.now_gray[1]$_DFF_PN0_``
     - ``u_core.u_arr_capture.g_time_sync[1].u_sync.meta$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.6679
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.2021
     - core_clk
     - ``arr_data[13]``
     - ``u_core.u_arr_capture.data_q[13]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.0207
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0781
     - core_clk
     - ``arr_data[5]``
     - ``u_core.u_arr_capture.data_q[5]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.3206
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.2551
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[36]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.6679
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.2021
     - core_clk
     - ``arr_data[13]``
     - ``u_core.u_arr_capture.data_q[13]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.0207
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.read_row[305]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0781
     - core_clk
     - ``arr_data[5]``
     - ``u_core.u_arr_capture.data_q[5]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.u_arr_fifo.rd_pointer[1]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_delay_calc.m_work[8]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.8845    0.0744    0.1150    0.1150 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5322    0.0536    0.1589    0.2738 ^ wire17089/X (sg13g2_buf_4)
         4  272.3951    0.1025    0.1379    0.4117 ^ core_clk_root/X (sg13g2_buf_16)
         5  310.5072    0.1484    0.3780    0.7897 ^ core_clk_hub/X (sg13g2_buf_16)
         1   13.4209    0.0334    0.1990    0.9887 ^ core_clk_branch_west/X (sg13g2_buf_16)
         1    2.9994    0.0350    0.0974    1.0861 ^ core_clk_pad_0/X (sg13g2_buf_1)
         1    6.6671    0.0397    0.1126    1.1987 ^ core_clk_pad_1/X (sg13g2_buf_2)
         1    5.2158    0.0369    0.1329    1.3316 ^ core_clk_pad_2/X (sg13g2_buf_4)
         1    4.4801    0.0358    0.1301    1.4617 ^ core_clk_pad_3/X (sg13g2_buf_4)
         1   18.6961    0.0748    0.1416    1.6034 ^ core_clk_pad_109/X (sg13g2_buf_2)
         4  165.8292    0.0843    0.1578    1.7612 ^ core_clk_tap_west/X (sg13g2_buf_16)
         2  126.1452    0.0704    0.2087    1.9699 ^ clkbuf_1_3_0_core_clk_tap_west_net/X (sg13g2_buf_16)
         3   92.0326    0.0483    0.0775    2.0473 v clkbuf_3_4_0_core_clk_tap_west_net/Y (sg13g2_inv_16)
         6  100.9615    0.0547    0.1523    2.1996 v clkbuf_4_14__f_core_clk_tap_west_net/X (sg13g2_buf_16)
         6   26.1056    0.0550    0.0776    2.2772 ^ clkbuf_leaf_82_core_clk_tap_west_net/Y (sg13g2_inv_4)
                        0.0551    0.0014    2.2786 ^ u_core.u_arr_fifo.rd_pointer[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         6   18.6269    0.1429    0.4052    2.6837 ^ u_core.u_arr_fifo.rd_pointer[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         4   18.6451    0.2672    0.3470    3.0308 ^ _038365_/Y (sg13g2_nor2b_1)
         7   28.2290    0.3798    0.4801    3.5109 ^ _038368_/Y (sg13g2_nor2b_1)
         1    3.3010    0.1442    0.1770    3.6879 v _038392_/Y (sg13g2_a22oi_1)
         1    5.5109    0.0502    0.1853    3.8732 v _038396_/X (sg13g2_and4_1)
         1  121.7485    0.3874    0.2999    4.1731 ^ rebuffer15217/Y (sg13g2_inv_2)
         5  163.0156    0.2899    0.4094    4.5825 v rebuffer15218/Y (sg13g2_inv_4)
         4   20.3244    0.2052    0.4005    4.9830 v _038417_/Y (sg13g2_nand2b_2)
         6  103.7647    0.6835    0.6186    5.6016 ^ _038472_/Y (sg13g2_nor2_2)
         1    6.6697    0.1917    0.2993    5.9008 v _039010_/Y (sg13g2_a22oi_1)
         1    3.2254    0.0836    0.1164    6.0172 ^ _039014_/Y (sg13g2_nand4_1)
         1    5.5327    0.0538    0.0876    6.1048 v _039020_/Y (sg13g2_nor2_1)
         5   15.9707    0.3276    0.2763    6.3811 ^ _039032_/Y (sg13g2_o21ai_1)
         4   52.2083    0.1848    0.3774    6.7585 ^ _051880_/Y (sg13g2_nand2b_2)
         6   31.1197    0.1862    0.2563    7.0148 v rebuffer5995/Y (sg13g2_inv_1)
         3   16.5408    0.1002    0.2257    7.2405 v fanout17046/X (sg13g2_buf_1)
         1   13.4809    0.2390    0.2450    7.4855 ^ _051936_/Y (sg13g2_a22oi_1)
         1    6.1969    0.0584    0.4014    7.8868 ^ hold17197/X (sg13g2_dlygate4sd2_1)
         1    7.8876    0.0682    0.3281    8.2150 ^ hold17198/X (sg13g2_dlygate4sd2_1)
         1    6.9691    0.0628    0.3293    8.5442 ^ hold17199/X (sg13g2_dlygate4sd2_1)
         1    4.6802    0.0454    0.1207    8.6650 ^ hold17200/X (sg13g2_buf_1)
         1    5.4464    0.0493    0.1144    8.7794 ^ hold17817/X (sg13g2_buf_1)
         1    3.1223    0.0961    0.1229    8.9023 v _051938_/Y (sg13g2_nand3_1)
                        0.0961    0.0001    8.9024 v u_core.u_delay_calc.m_work[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            8.9024   data arrival time

                                  7.5000    7.5000   clock core_clk (rise edge)
                                  0.0000    7.5000   clock source latency
         2  194.7150    0.5000    0.0000    7.5000 ^ core_clk (in)
         1    7.8845    0.0744    0.1040    7.6040 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5322    0.0536    0.1437    7.7478 ^ wire17089/X (sg13g2_buf_4)
         4  272.3951    0.1025    0.1248    7.8725 ^ core_clk_root/X (sg13g2_buf_16)
         5  310.5072    0.1484    0.3420    8.2145 ^ core_clk_hub/X (sg13g2_buf_16)
         1   44.4912    0.0455    0.2255    8.4400 ^ core_clk_branch_column/X (sg13g2_buf_16)
         1   18.5808    0.0359    0.1140    8.5540 ^ core_clk_pad_110/X (sg13g2_buf_8)
         2  151.2355    0.0651    0.1100    8.6640 ^ core_clk_tap_column/X (sg13g2_buf_16)
         1   79.7308    0.0549    0.1271    8.7911 v clkbuf_1_0_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         1  206.7231    0.0745    0.0715    8.8627 ^ clkbuf_2_0_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         4  200.0661    0.1283    0.2175    9.0802 v clkbuf_3_0_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         2  107.3117    0.0944    0.2425    9.3226 v clkbuf_4_3_0_core_clk_tap_column_net/X (sg13g2_buf_8)
         5  213.9158    0.1105    0.1096    9.4322 ^ clkbuf_5_6_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         4  107.9271    0.0627    0.1060    9.5383 v clkbuf_7_36__f_core_clk_tap_column_net/Y (sg13g2_inv_16)
         8   37.3311    0.0734    0.0846    9.6229 ^ clkbuf_leaf_133_core_clk_tap_column_net/Y (sg13g2_inv_4)
                        0.0734    0.0016    9.6245 ^ u_core.u_delay_calc.m_work[8]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.4245   clock uncertainty
                                  0.0752    9.4997   clock reconvergence pessimism
                                 -0.3496    9.1502   library setup time
                                            9.1502   data required time
    -------------------------------------------------------------------------------------
                                            9.1502   data required time
                                           -8.9024   data arrival time
    -------------------------------------------------------------------------------------
                                            0.2478   slack (MET)

Worst hold path (shift, fast_1p32V_m40C)
----------------------------------------

::

    Startpoint: arr_data[5] (input port clocked by core_clk)
    Endpoint: u_core.u_arr_capture.data_q[5]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    0.5000    0.0000    0.0000 ^ arr_data[5] (in)
         1    5.4790    0.0392    0.0406    0.0406 ^ u_pad_arr_data_5/p2c (sg13g2_IOPadIn)
         2   47.2005    0.1272    0.1145    0.1551 ^ wire13297/X (sg13g2_buf_1)
         1   27.1496    0.0800    0.3275    0.4826 ^ load_slew10130/X (sg13g2_dlygate4sd3_1)
         1    2.9815    0.0229    0.2596    0.7421 ^ hold15398/X (sg13g2_dlygate4sd3_1)
         1    2.3381    0.0214    0.2331    0.9752 ^ hold15399/X (sg13g2_dlygate4sd3_1)
         1    3.8187    0.0182    0.0807    1.0559 ^ hold15400/X (sg13g2_dlygate4sd1_1)
                        0.0182    0.0003    1.0562 ^ u_core.u_arr_capture.data_q[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.0562   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.4573    0.0408    0.0459    0.0459 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   19.6503    0.0246    0.0692    0.1152 ^ wire17089/X (sg13g2_buf_4)
         4  222.2360    0.0191    0.0528    0.1679 ^ core_clk_root/X (sg13g2_buf_16)
         1    2.6747    0.0205    0.1782    0.3462 ^ core_clk_pad_90/X (sg13g2_buf_1)
         1    3.4639    0.0161    0.0431    0.3893 ^ core_clk_pad_91/X (sg13g2_buf_1)
         1    2.7712    0.0143    0.0404    0.4297 ^ core_clk_pad_92/X (sg13g2_buf_1)
         1   10.4395    0.0329    0.0545    0.4842 ^ core_clk_pad_93/X (sg13g2_buf_1)
         1    7.1386    0.0128    0.0509    0.5350 ^ core_clk_pad_94/X (sg13g2_buf_8)
         1    6.0613    0.0106    0.0175    0.5526 v core_clk_pad_95/Y (sg13g2_inv_2)
         1    5.2091    0.0118    0.0168    0.5694 ^ core_clk_pad_96/Y (sg13g2_inv_2)
         1    3.4458    0.0146    0.0521    0.6215 ^ core_clk_pad_141/X (sg13g2_buf_4)
         1   12.7718    0.0316    0.0761    0.6975 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   63.2373    0.0433    0.0370    0.7345 v clkbuf_0__000677_/Y (sg13g2_inv_4)
         5  200.7965    0.0370    0.0860    0.8205 v clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         4   92.6902    0.0227    0.0991    0.9196 v clkbuf_2_3_0__000677_/X (sg13g2_buf_16)
         6   86.9394    0.0216    0.0696    0.9893 v clkbuf_4_11__f__000677_/X (sg13g2_buf_16)
         8   33.5183    0.0281    0.0368    1.0261 ^ clkbuf_leaf_55__000677_/Y (sg13g2_inv_4)
                        0.0282    0.0014    1.0275 ^ u_core.u_arr_capture.data_q[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0775   clock uncertainty
                                  0.0000    1.0775   clock reconvergence pessimism
                                 -0.0994    0.9781   library hold time
                                            0.9781   data required time
    -------------------------------------------------------------------------------------
                                            0.9781   data required time
                                           -1.0562   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0781   slack (MET)
