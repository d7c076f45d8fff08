Worst paths of release 1.2
==========================

Written by scripts/worst_paths.py from the timing reports of release 1.2's release run (``runs/release12.rst``). Slack is in ns, with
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
     - +0.5420
     - core_clk
     - ``u_core.g_window[5].u_sram.u_macro``
     - ``u_core.u_window_ctrl.read_row[354]$_DFF_PN0_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.2753
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[43]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.3451
     - arr_clk
     - ``arr_data[11]``
     - ``u_core.u_arr_capture.data_q[11]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.1854
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[43]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.8870
     - arr_clk
     - ``arr_data[11]``
     - ``u_core.u_arr_capture.data_q[11]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1338
     - core_clk
     - ``u_core.u_window_ctrl.sram_we$_DFF_PN0_``
     - ``u_core.g_window[7].u_sram.u_macro``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.9220
     - path
     - ``core_rst_n``
     - ``u_core.u_select_merge.out_avg[5]$_DFF_PN0_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3318
     - core_clk
     - ``arr_data[1]``
     - ``u_core.u_arr_capture.data_q[1]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +4.0782
     - path
     - ``core_rst_n``
     - ``u_core.u_nco_bank.nco[8].freq[27]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.1598
     - core_clk
     - ``arr_data[1]``
     - ``u_core.u_arr_capture.data_q[1]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.3109
     - path
     - ``core_rst_n``
     - ``u_core.u_nco_bank.nco[8].freq[27]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0628
     - core_clk
     - ``arr_data[5]``
     - ``u_core.u_arr_capture.data_q[5]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.9220
     - path
     - ``core_rst_n``
     - ``u_core.u_select_merge.out_avg[5]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.2753
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[43]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +4.0782
     - path
     - ``core_rst_n``
     - ``u_core.u_nco_bank.nco[8].freq[27]$_DFF_PN0_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.1598
     - core_clk
     - ``arr_data[1]``
     - ``u_core.u_arr_capture.data_q[1]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.3109
     - path
     - ``core_rst_n``
     - ``u_core.u_nco_bank.nco[8].freq[27]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0628
     - core_clk
     - ``arr_data[5]``
     - ``u_core.u_arr_capture.data_q[5]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.g_window[5].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_window_ctrl.read_row[354]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.8845    0.0744    0.1150    0.1150 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5322    0.0536    0.1589    0.2738 ^ wire17985/X (sg13g2_buf_4)
         2   72.0721    0.0470    0.1274    0.4012 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.3989    0.0426    0.1406    0.5419 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   72.1053    0.0463    0.1320    0.6739 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         1   38.2128    0.0492    0.1416    0.8155 ^ core_clk_sram_root_stage_1/X (sg13g2_buf_8)
         1   19.1219    0.0301    0.1199    0.9354 ^ core_clk_sram_stage_1/X (sg13g2_buf_16)
         1   22.7842    0.0307    0.1024    1.0378 ^ core_clk_sram_stage_2/X (sg13g2_buf_16)
         1   12.0929    0.0268    0.1000    1.1378 ^ core_clk_sram_stage_3/X (sg13g2_buf_16)
         1   19.6898    0.0360    0.1050    1.2428 ^ core_clk_sram_stage_4/X (sg13g2_buf_8)
         1   11.0491    0.0266    0.1024    1.3452 ^ core_clk_sram_stage_5/X (sg13g2_buf_16)
         1   19.1051    0.0356    0.1045    1.4496 ^ core_clk_sram_stage_6/X (sg13g2_buf_8)
         1   18.9961    0.0295    0.1045    1.5542 ^ core_clk_sram_stage_7/X (sg13g2_buf_16)
         5  261.7273    0.1229    0.1479    1.7020 ^ core_clk_sram_root/X (sg13g2_buf_16)
         2   90.9809    0.0925    0.2310    1.9330 ^ core_clk_sram_2/X (sg13g2_buf_8)
                        0.1317    0.0196    1.9526 ^ u_core.g_window[5].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1    9.6101    0.0765    5.4854    7.4380 ^ u_core.g_window[5].u_sram.u_macro/A_DOUT[34] (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1   89.0398    0.5659    0.4964    7.9344 ^ rebuffer10155/X (sg13g2_buf_1)
         1  123.7446    0.4007    0.5844    8.5188 ^ load_slew16751/X (sg13g2_buf_2)
                        0.4064    0.0404    8.5592 ^ u_core.u_window_ctrl.read_row[354]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            8.5592   data arrival time

                                  7.5000    7.5000   clock core_clk (rise edge)
                                  0.0000    7.5000   clock source latency
         2  194.7150    0.5000    0.0000    7.5000 ^ core_clk (in)
         1    7.8845    0.0744    0.1040    7.6040 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5322    0.0536    0.1437    7.7478 ^ wire17985/X (sg13g2_buf_4)
         2   72.0721    0.0470    0.1153    7.8630 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.3989    0.0426    0.1273    7.9903 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   72.1053    0.0463    0.1195    8.1097 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         8  257.7930    0.1225    0.1754    8.2851 ^ core_clk_hub/X (sg13g2_buf_16)
         1   48.9191    0.0436    0.1701    8.4552 ^ core_clk_tap_column_1_stage_1/X (sg13g2_buf_16)
         1   41.3343    0.0374    0.1106    8.5658 ^ core_clk_tap_column_1_stage_2/X (sg13g2_buf_16)
         1   44.6234    0.0383    0.1088    8.6746 ^ core_clk_tap_column_1_stage_3/X (sg13g2_buf_16)
         1   20.2346    0.0301    0.1027    8.7773 ^ core_clk_column_1_stage_1/X (sg13g2_buf_16)
         1   19.1035    0.0294    0.0918    8.8690 ^ core_clk_column_1_stage_2/X (sg13g2_buf_16)
         1   18.1783    0.0290    0.0910    8.9600 ^ core_clk_column_1_stage_3/X (sg13g2_buf_16)
         1   20.0602    0.0297    0.0912    9.0512 ^ core_clk_column_1_stage_4/X (sg13g2_buf_16)
         1   17.2573    0.0287    0.0910    9.1423 ^ core_clk_column_1_stage_5/X (sg13g2_buf_16)
         1   17.7755    0.0288    0.0904    9.2327 ^ core_clk_column_1_stage_6/X (sg13g2_buf_16)
         4  131.7037    0.0708    0.1155    9.3482 ^ core_clk_tap_column_1/X (sg13g2_buf_16)
         3  159.9897    0.0830    0.1589    9.5072 ^ clkbuf_1_1_0_core_clk_tap_column_1_net/X (sg13g2_buf_16)
         7  107.5168    0.0560    0.0829    9.5900 v clkbuf_3_4__f_core_clk_tap_column_1_net/Y (sg13g2_inv_16)
         8   38.7336    0.0748    0.0846    9.6746 ^ clkbuf_leaf_32_core_clk_tap_column_1_net/Y (sg13g2_inv_4)
                        0.0750    0.0026    9.6772 ^ u_core.u_window_ctrl.read_row[354]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.4772   clock uncertainty
                                  0.0642    9.5414   clock reconvergence pessimism
                                 -0.4402    9.1012   library setup time
                                            9.1012   data required time
    -------------------------------------------------------------------------------------
                                            9.1012   data required time
                                           -8.5592   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5420   slack (MET)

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
         1    6.7490    0.0402    0.0412    0.0412 ^ u_pad_arr_data_5/p2c (sg13g2_IOPadIn)
         2   63.7733    0.0886    0.0937    0.1350 ^ load_slew10358/X (sg13g2_buf_2)
         1    3.1380    0.0232    0.2748    0.4097 ^ hold16484/X (sg13g2_dlygate4sd3_1)
         1    2.8715    0.0226    0.2344    0.6441 ^ hold16485/X (sg13g2_dlygate4sd3_1)
         1    2.7563    0.0224    0.2339    0.8780 ^ hold16486/X (sg13g2_dlygate4sd3_1)
         1    4.2218    0.0191    0.0818    0.9597 ^ hold18829/X (sg13g2_dlygate4sd1_1)
                        0.0191    0.0003    0.9600 ^ u_core.u_arr_capture.data_q[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            0.9600   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.4573    0.0408    0.0459    0.0459 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   19.6503    0.0246    0.0692    0.1152 ^ wire17985/X (sg13g2_buf_4)
         2   68.3781    0.0186    0.0524    0.1676 ^ core_clk_root/X (sg13g2_buf_16)
         2   55.8899    0.0178    0.0583    0.2259 ^ core_clk_early_tap/X (sg13g2_buf_16)
         1   36.8902    0.0158    0.0590    0.2849 ^ core_clk_early_arr_stage_1/X (sg13g2_buf_16)
         1   38.2715    0.0157    0.0542    0.3391 ^ core_clk_early_arr_stage_2/X (sg13g2_buf_16)
         1   37.9550    0.0155    0.0539    0.3930 ^ core_clk_early_arr_stage_3/X (sg13g2_buf_16)
         1   19.0585    0.0132    0.0532    0.4462 ^ core_clk_early_arr/X (sg13g2_buf_16)
         1   10.4104    0.0116    0.0431    0.4893 ^ core_clk_arr_clk_stage_1/X (sg13g2_buf_16)
         1   10.3603    0.0127    0.0433    0.5326 ^ core_clk_arr_clk_stage_2/X (sg13g2_buf_8)
         1    3.7386    0.0107    0.0420    0.5747 ^ core_clk_arr_clk_stage_3/X (sg13g2_buf_8)
         1    9.9485    0.0285    0.0713    0.6459 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   49.1920    0.0236    0.0564    0.7023 ^ clkbuf_0__000677_/X (sg13g2_buf_8)
         3   99.4649    0.0242    0.0671    0.7694 ^ clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         5  275.5801    0.0552    0.0789    0.8483 ^ clkbuf_2_0_0__000677_/X (sg13g2_buf_16)
         7  101.9696    0.0285    0.0550    0.9033 v clkbuf_4_0__f__000677_/Y (sg13g2_inv_16)
         8   34.1472    0.0300    0.0408    0.9441 ^ clkbuf_leaf_2__000677_/Y (sg13g2_inv_4)
                        0.0303    0.0025    0.9466 ^ u_core.u_arr_capture.data_q[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9966   clock uncertainty
                                  0.0000    0.9966   clock reconvergence pessimism
                                 -0.0994    0.8972   library hold time
                                            0.8972   data required time
    -------------------------------------------------------------------------------------
                                            0.8972   data required time
                                           -0.9600   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0628   slack (MET)
