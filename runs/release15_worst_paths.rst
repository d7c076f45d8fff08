Worst paths of release 1.5
==========================

Written by scripts/worst_paths.py (``make worst-paths``) from the timing reports of release 1.5's release run (``runs/release15.rst``). Slack is in ns, with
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
     - +0.6569
     - core_clk
     - ``u_core.u_loop_engine.loop_rdata[49]$_DFF_PN0_``
     - ``u_core.u_loop_engine.sram_wdata[12]$_DFFE_PN0P_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.3154
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[38]$_DFFE_PN0P_``
     - ``u_core.g_window[7].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.3128
     - arr_clk
     - ``arr_data[6]``
     - ``u_core.u_arr_capture.data_q[6]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.2092
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[38]$_DFFE_PN0P_``
     - ``u_core.g_window[7].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.8760
     - arr_clk
     - ``arr_data[6]``
     - ``u_core.u_arr_capture.data_q[6]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1444
     - core_clk
     - ``u_core.u_loop_engine.sram_wdata[63]$_DFFE_PN0P_``
     - ``u_core.u_loop_sram.u_macro``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.0261
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.w_index[5]$_DFFE_PN0P_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3574
     - core_clk
     - ``arr_data[14]``
     - ``u_core.u_arr_capture.data_q[14]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.5076
     - path
     - ``core_rst_n``
     - ``u_core.u_delay_calc.base_valid[22]$_DFFE_PN0P_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.1655
     - core_clk
     - ``arr_data[3]``
     - ``u_core.u_arr_capture.data_q[3]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +4.8888
     - path
     - ``core_rst_n``
     - ``u_core.u_delay_calc.base_valid[27]$_DFFE_PN0P_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0582
     - core_clk
     - ``arr_data[3]``
     - ``u_core.u_arr_capture.data_q[3]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.0261
     - path
     - ``core_rst_n``
     - ``u_core.u_window_ctrl.w_index[5]$_DFFE_PN0P_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.3154
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[38]$_DFFE_PN0P_``
     - ``u_core.g_window[7].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.5076
     - path
     - ``core_rst_n``
     - ``u_core.u_delay_calc.base_valid[22]$_DFFE_PN0P_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.1655
     - core_clk
     - ``arr_data[3]``
     - ``u_core.u_arr_capture.data_q[3]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +4.8888
     - path
     - ``core_rst_n``
     - ``u_core.u_delay_calc.base_valid[27]$_DFFE_PN0P_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0582
     - core_clk
     - ``arr_data[3]``
     - ``u_core.u_arr_capture.data_q[3]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.u_loop_engine.loop_rdata[49]$_DFF_PN0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_loop_engine.sram_wdata[12]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.8811    0.0743    0.1150    0.1150 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5623    0.0537    0.1589    0.2739 ^ wire18037/X (sg13g2_buf_4)
         2   81.2004    0.0507    0.1308    0.4047 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.0768    0.0426    0.1408    0.5455 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   80.8325    0.0494    0.1336    0.6791 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         8  245.6481    0.1153    0.1955    0.8746 ^ core_clk_hub/X (sg13g2_buf_16)
         1   45.3858    0.0429    0.2063    1.0808 ^ core_clk_tap_column_3_stage_1/X (sg13g2_buf_16)
         1   40.2280    0.0370    0.1237    1.2046 ^ core_clk_tap_column_3_stage_2/X (sg13g2_buf_16)
         1   30.8453    0.0337    0.1148    1.3194 ^ core_clk_tap_column_3_stage_3/X (sg13g2_buf_16)
         1   12.7438    0.0469    0.1431    1.4625 ^ core_clk_column_3_stage_1/X (sg13g2_buf_4)
         1   19.3621    0.0364    0.1168    1.5793 ^ core_clk_column_3_stage_2/X (sg13g2_buf_8)
         1   19.5513    0.0297    0.1052    1.6845 ^ core_clk_column_3_stage_3/X (sg13g2_buf_16)
         1    7.2696    0.0251    0.0975    1.7820 ^ core_clk_column_3_stage_4/X (sg13g2_buf_16)
         1   20.2811    0.0566    0.1427    1.9247 ^ core_clk_column_3_stage_5/X (sg13g2_buf_4)
         3  134.7087    0.0724    0.1481    2.0728 ^ core_clk_tap_column_3/X (sg13g2_buf_16)
         3  163.9453    0.0849    0.1799    2.2527 ^ clkbuf_1_2_0_core_clk_tap_column_3_net/X (sg13g2_buf_16)
         7  104.3306    0.0550    0.0991    2.3519 v clkbuf_3_7__f_core_clk_tap_column_3_net/Y (sg13g2_inv_16)
         8   35.6164    0.0695    0.0874    2.4393 ^ clkbuf_leaf_48_core_clk_tap_column_3_net/Y (sg13g2_inv_4)
                        0.0695    0.0008    2.4401 ^ u_core.u_loop_engine.loop_rdata[49]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
         5  110.0654    0.3694    0.6371    3.0772 ^ u_core.u_loop_engine.loop_rdata[49]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         4   15.7621    0.1665    0.2580    3.3352 v rebuffer8833/Y (sg13g2_inv_1)
         2   11.9793    0.1612    0.2612    3.5964 v _041152_/Y (sg13g2_xnor2_1)
         3    9.8778    0.1664    0.1977    3.7942 ^ _041156_/Y (sg13g2_nor2_1)
         3   55.2603    0.3568    0.4373    4.2314 ^ _041242_/X (sg13g2_and2_1)
         1    6.2264    0.0692    0.2632    4.4946 ^ _041317_/X (sg13g2_and2_1)
         2   10.9546    0.0839    0.1122    4.6068 v _041318_/Y (sg13g2_nand2_2)
         2   15.5949    0.1439    0.1661    4.7729 ^ _041321_/Y (sg13g2_a21oi_2)
         3   43.5846    0.5855    0.5817    5.3547 ^ _041327_/X (sg13g2_xor2_1)
         3   13.8289    0.2596    0.4261    5.7807 ^ _041328_/X (sg13g2_xor2_1)
         1    3.6287    0.0753    0.1632    5.9439 v remap18547/Y (sg13g2_a21oi_2)
         2   11.0743    0.2153    0.2295    6.1735 ^ remap18548/Y (sg13g2_o21ai_1)
         2    6.3915    0.0913    0.1519    6.3254 v _041354_/Y (sg13g2_a21oi_2)
         1    3.9937    0.0474    0.1960    6.5214 v _041370_/X (sg13g2_a21o_1)
         2   11.2949    0.0821    0.2103    6.7317 v _041381_/X (sg13g2_a21o_1)
         2   23.9340    0.0979    0.2785    7.0101 v _041403_/X (sg13g2_a21o_2)
         3   13.2996    0.0663    0.0935    7.1036 ^ _042402_/Y (sg13g2_nand2_2)
         3   15.1307    0.0964    0.1167    7.2204 v _042403_/Y (sg13g2_nand2b_2)
         1    3.5626    0.0908    0.1330    7.3534 ^ _042478_/Y (sg13g2_a21oi_1)
         3   11.0616    0.1380    0.1538    7.5072 v _042479_/Y (sg13g2_o21ai_1)
         1    3.2386    0.0586    0.1725    7.6797 v _042483_/Y (sg13g2_nand2b_1)
         4   19.7876    0.1270    0.2558    7.9355 v _042484_/X (sg13g2_a21o_1)
         5   32.1596    0.1263    0.1518    8.0872 ^ _042671_/Y (sg13g2_inv_2)
         1    3.5976    0.1031    0.1317    8.2189 v _043116_/Y (sg13g2_a21oi_1)
         2   20.0443    0.1175    0.2135    8.4324 v _043117_/X (sg13g2_and2_1)
         1    4.8719    0.0777    0.1780    8.6104 v _043124_/Y (sg13g2_nand2b_1)
                        0.0777    0.0002    8.6106 v u_core.u_loop_engine.sram_wdata[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            8.6106   data arrival time

                                  7.5000    7.5000   clock core_clk (rise edge)
                                  0.0000    7.5000   clock source latency
         2  194.7150    0.5000    0.0000    7.5000 ^ core_clk (in)
         1    7.8811    0.0743    0.1040    7.6040 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5623    0.0537    0.1438    7.7478 ^ wire18037/X (sg13g2_buf_4)
         2   81.2004    0.0507    0.1184    7.8662 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.0768    0.0426    0.1274    7.9935 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   80.8325    0.0494    0.1209    8.1144 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         8  245.6481    0.1153    0.1769    8.2913 ^ core_clk_hub/X (sg13g2_buf_16)
         1   34.7736    0.0385    0.1579    8.4492 ^ core_clk_tap_east_mouth_stage_1/X (sg13g2_buf_16)
         1   32.6904    0.0450    0.1123    8.5615 ^ core_clk_tap_east_mouth_stage_2/X (sg13g2_buf_8)
         1   35.2366    0.0468    0.1171    8.6786 ^ core_clk_tap_east_mouth_stage_3/X (sg13g2_buf_8)
         1   51.2581    0.0589    0.1264    8.8050 ^ core_clk_tap_east_mouth_stage_4/X (sg13g2_buf_8)
         1   18.6852    0.0303    0.1147    8.9198 ^ core_clk_east_mouth_stage_1/X (sg13g2_buf_16)
         1   18.7119    0.0292    0.0916    9.0114 ^ core_clk_east_mouth_stage_2/X (sg13g2_buf_16)
         1   18.6349    0.0292    0.0910    9.1024 ^ core_clk_east_mouth_stage_3/X (sg13g2_buf_16)
         7  310.9833    0.1432    0.1477    9.2501 ^ core_clk_tap_east_mouth/X (sg13g2_buf_16)
         6  191.6711    0.0987    0.2369    9.4870 ^ clkbuf_1_5_0_core_clk_tap_east_mouth_net/X (sg13g2_buf_16)
         6   66.1815    0.0641    0.0937    9.5807 v clkbuf_5_32__f_core_clk_tap_east_mouth_net/Y (sg13g2_inv_8)
         8   37.4947    0.1307    0.1258    9.7065 ^ clkbuf_leaf_205_core_clk_tap_east_mouth_net/Y (sg13g2_inv_2)
                        0.1308    0.0015    9.7081 ^ u_core.u_loop_engine.sram_wdata[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.5081   clock uncertainty
                                  0.0833    9.5914   clock reconvergence pessimism
                                 -0.3238    9.2676   library setup time
                                            9.2676   data required time
    -------------------------------------------------------------------------------------
                                            9.2676   data required time
                                           -8.6106   data arrival time
    -------------------------------------------------------------------------------------
                                            0.6569   slack (MET)

Worst hold path (shift, fast_1p32V_m40C)
----------------------------------------

::

    Startpoint: arr_data[3] (input port clocked by core_clk)
    Endpoint: u_core.u_arr_capture.data_q[3]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    0.5000    0.0000    0.0000 ^ arr_data[3] (in)
         1   13.5385    0.0455    0.0445    0.0445 ^ u_pad_arr_data_3/p2c (sg13g2_IOPadIn)
         2   72.8327    0.1004    0.1031    0.1476 ^ load_slew10219/X (sg13g2_buf_2)
         1    2.8725    0.0226    0.2798    0.4274 ^ hold16861/X (sg13g2_dlygate4sd3_1)
         1    2.3438    0.0214    0.2330    0.6604 ^ hold16862/X (sg13g2_dlygate4sd3_1)
         1    3.1706    0.0233    0.2342    0.8946 ^ hold16863/X (sg13g2_dlygate4sd3_1)
         1    3.0437    0.0152    0.0392    0.9338 ^ hold20934/X (sg13g2_buf_1)
         1    4.1328    0.0174    0.0387    0.9725 ^ hold20978/X (sg13g2_buf_1)
                        0.0174    0.0003    0.9727 ^ u_core.u_arr_capture.data_q[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            0.9727   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.4547    0.0408    0.0459    0.0459 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   19.6740    0.0246    0.0692    0.1152 ^ wire18037/X (sg13g2_buf_4)
         2   75.5503    0.0201    0.0539    0.1691 ^ core_clk_root/X (sg13g2_buf_16)
         2   53.3415    0.0172    0.0532    0.2223 ^ core_clk_early_tap/X (sg13g2_buf_16)
         1   35.1641    0.0156    0.0590    0.2813 ^ core_clk_early_arr_stage_1/X (sg13g2_buf_16)
         1   36.8029    0.0155    0.0532    0.3345 ^ core_clk_early_arr_stage_2/X (sg13g2_buf_16)
         1   35.4096    0.0152    0.0531    0.3877 ^ core_clk_early_arr_stage_3/X (sg13g2_buf_16)
         1   19.5815    0.0133    0.0525    0.4402 ^ core_clk_early_arr/X (sg13g2_buf_16)
         1   10.1749    0.0115    0.0439    0.4841 ^ core_clk_arr_clk_stage_1/X (sg13g2_buf_16)
         1   10.3553    0.0127    0.0432    0.5274 ^ core_clk_arr_clk_stage_2/X (sg13g2_buf_8)
         1    3.4298    0.0106    0.0420    0.5694 ^ core_clk_arr_clk_stage_3/X (sg13g2_buf_8)
         1    9.9773    0.0280    0.0714    0.6407 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   51.1548    0.0242    0.0560    0.6968 ^ clkbuf_0__000677_/X (sg13g2_buf_8)
         4  168.8159    0.0339    0.0705    0.7673 ^ clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         4  215.7756    0.0459    0.1029    0.8702 ^ clkbuf_2_0_0__000677_/X (sg13g2_buf_16)
         7  102.5776    0.0271    0.0539    0.9241 v clkbuf_4_1__f__000677_/Y (sg13g2_inv_16)
         8   33.3821    0.0291    0.0369    0.9610 ^ clkbuf_leaf_6__000677_/Y (sg13g2_inv_4)
                        0.0294    0.0028    0.9637 ^ u_core.u_arr_capture.data_q[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.0137   clock uncertainty
                                  0.0000    1.0137   clock reconvergence pessimism
                                 -0.0991    0.9146   library hold time
                                            0.9146   data required time
    -------------------------------------------------------------------------------------
                                            0.9146   data required time
                                           -0.9727   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0582   slack (MET)
