Worst paths of ECO 1
====================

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
     - +0.1496
     - core_clk
     - ``u_core.u_reg_file.cfg_flow_en[18]$_DFFE_PN0P_``
     - ``u_core.u_loop_engine.lock_cnt[22][0]$_DFFE_PN0P_``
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

    Startpoint: u_core.u_reg_file.cfg_flow_en[18]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_loop_engine.lock_cnt[22][0]$_DFFE_PN0P_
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
         1   76.8019    0.0561    0.2739    1.0636 ^ core_clk_branch_east_mouth/X (sg13g2_buf_16)
         1    2.5684    0.0335    0.1257    1.1893 ^ core_clk_pad_4/X (sg13g2_buf_1)
         1   13.2496    0.0960    0.1445    1.3338 ^ core_clk_pad_5/X (sg13g2_buf_1)
         1    6.1431    0.0290    0.1385    1.4723 ^ core_clk_pad_6/X (sg13g2_buf_8)
         1   19.0139    0.0752    0.1393    1.6117 ^ core_clk_pad_111/X (sg13g2_buf_2)
         4  197.9696    0.0985    0.1707    1.7823 ^ core_clk_tap_east_mouth/X (sg13g2_buf_16)
         4  119.8676    0.0681    0.1995    1.9818 ^ clkbuf_1_0_0_core_clk_tap_east_mouth_net/X (sg13g2_buf_16)
         3  151.8735    0.0797    0.1718    2.1537 ^ clkbuf_4_3_0_core_clk_tap_east_mouth_net/X (sg13g2_buf_16)
         6   88.3368    0.0484    0.0840    2.2377 v clkbuf_5_10__f_core_clk_tap_east_mouth_net/Y (sg13g2_inv_16)
         7   34.7986    0.0675    0.0839    2.3216 ^ clkbuf_leaf_63_core_clk_tap_east_mouth_net/Y (sg13g2_inv_4)
                        0.0677    0.0028    2.3244 ^ u_core.u_reg_file.cfg_flow_en[18]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         3   13.9824    0.0786    0.4061    2.7305 v u_core.u_reg_file.cfg_flow_en[18]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         1    3.4610    0.0613    0.6478    3.3783 v hold17267/X (sg13g2_dlygate4sd3_1)
         1    5.5686    0.0441    0.1240    3.5022 v hold17268/X (sg13g2_buf_1)
         4   55.9318    0.1817    0.1648    3.6670 ^ _038477_/Y (sg13g2_inv_2)
         4   70.1879    0.3681    0.4018    4.0688 v _040587_/Y (sg13g2_inv_1)
         1    3.3761    0.1806    0.2501    4.3189 ^ _040766_/Y (sg13g2_a22oi_1)
         1    3.7904    0.1499    0.1931    4.5120 v _040769_/Y (sg13g2_nand4_1)
         1    3.7221    0.1264    0.1563    4.6684 ^ _040770_/Y (sg13g2_a22oi_1)
         1    4.1144    0.0495    0.0816    4.7499 v _040771_/Y (sg13g2_inv_1)
         2    8.2317    0.1723    0.1694    4.9193 ^ _040786_/Y (sg13g2_a22oi_1)
         4   13.7298    0.1159    0.1785    5.0978 v remap13991/Y (sg13g2_nor4_1)
         3   13.8151    0.1319    0.4235    5.5214 v eco1_init_hold/X (sg13g2_or4_1)
         5   44.8445    0.2938    0.3641    5.8854 v _041279_/Y (sg13g2_nand2b_2)
         6   57.8783    0.2295    0.3115    6.1969 ^ _041280_/Y (sg13g2_inv_2)
         2   13.4465    0.2383    0.3009    6.4978 v _071041_/Y (sg13g2_nand3_1)
         3   23.9471    0.1273    0.1705    6.6683 ^ _071043_/Y (sg13g2_nand2_2)
         3   14.1915    0.1048    0.1504    6.8187 v _071047_/Y (sg13g2_nor2_1)
         1    2.5489    0.1075    0.0862    6.9049 ^ _071057_/Y (sg13g2_nand4_1)
         2   31.8006    0.2090    0.2691    7.1740 ^ load_slew17042/X (sg13g2_buf_1)
         3   11.6861    0.1058    0.7351    7.9091 ^ hold17307/X (sg13g2_dlygate4sd3_1)
         2    9.0911    0.1115    0.1441    8.0532 v _071058_/Y (sg13g2_nand2_1)
         3   50.1409    0.3375    0.3372    8.3904 ^ _071587_/Y (sg13g2_nor2_2)
         6   47.3526    0.1623    0.3527    8.7431 ^ rebuffer6222/X (sg13g2_buf_2)
         1    4.2787    0.0790    0.1409    8.8840 v _071588_/Y (sg13g2_nand2_1)
         1    3.4861    0.1418    0.0780    8.9620 ^ _071589_/Y (sg13g2_o21ai_1)
                        0.1418    0.0001    8.9621 ^ u_core.u_loop_engine.lock_cnt[22][0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            8.9621   data arrival time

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
         1  206.7408    0.0745    0.0715    8.8627 ^ clkbuf_2_0_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         4  200.0897    0.1283    0.2175    9.0802 v clkbuf_3_0_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         2  112.1346    0.0981    0.2266    9.3068 v clkbuf_4_2_0_core_clk_tap_column_net/X (sg13g2_buf_8)
         7  195.8920    0.1035    0.1116    9.4184 ^ clkbuf_5_4_0_core_clk_tap_column_net/Y (sg13g2_inv_16)
         4   57.2004    0.0595    0.0938    9.5122 v clkbuf_7_27__f_core_clk_tap_column_net/Y (sg13g2_inv_8)
         8   33.1113    0.0660    0.0745    9.5867 ^ clkbuf_leaf_101_core_clk_tap_column_net/Y (sg13g2_inv_4)
                        0.0661    0.0009    9.5876 ^ u_core.u_loop_engine.lock_cnt[22][0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.3876   clock uncertainty
                                  0.0752    9.4628   clock reconvergence pessimism
                                 -0.3511    9.1117   library setup time
                                            9.1117   data required time
    -------------------------------------------------------------------------------------
                                            9.1117   data required time
                                           -8.9621   data arrival time
    -------------------------------------------------------------------------------------
                                            0.1496   slack (MET)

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
