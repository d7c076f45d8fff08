Worst paths of release 1.3
==========================

Written by scripts/worst_paths.py from the timing reports of release 1.3's release run (``runs/release13.rst``). Slack is in ns, with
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
     - +0.6607
     - core_clk
     - ``u_core.g_window[6].u_sram.u_macro``
     - ``u_core.u_window_ctrl.read_row[442]$_DFF_PN0_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.3031
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[32]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.3685
     - arr_clk
     - ``arr_data[13]``
     - ``u_core.u_arr_capture.data_q[13]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.2054
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[32]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.9035
     - arr_clk
     - ``arr_data[14]``
     - ``u_core.u_arr_capture.data_q[14]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1345
     - core_clk
     - ``u_core.u_select_tree.stage[8].tag[2]$_DFF_PN0_``
     - ``u_core.u_select_merge.lowest_tag[2]$_DFF_PN0_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.6447
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3114
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.8984
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.1525
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.1877
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0637
     - core_clk
     - ``arr_data[15]``
     - ``u_core.u_arr_capture.data_q[15]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.6447
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.3031
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[32]$_DFFE_PN0P_``
     - ``u_core.g_window[6].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.8984
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.1525
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.1877
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.ring_rdata[15]$_DFFE_PN0P_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0637
     - core_clk
     - ``arr_data[15]``
     - ``u_core.u_arr_capture.data_q[15]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.g_window[6].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_window_ctrl.read_row[442]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.8845    0.0744    0.1150    0.1150 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5444    0.0537    0.1589    0.2739 ^ wire17470/X (sg13g2_buf_4)
         2   71.5274    0.0475    0.1287    0.4026 ^ core_clk_root/X (sg13g2_buf_16)
         1   58.4684    0.0431    0.1363    0.5389 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   76.1052    0.0479    0.1349    0.6738 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         1   42.8180    0.0524    0.1439    0.8177 ^ core_clk_sram_root_stage_1/X (sg13g2_buf_8)
         1   12.3766    0.0278    0.1242    0.9419 ^ core_clk_sram_stage_1/X (sg13g2_buf_16)
         1   18.6932    0.0353    0.1051    1.0470 ^ core_clk_sram_stage_2/X (sg13g2_buf_8)
         1    9.8346    0.0262    0.1015    1.1485 ^ core_clk_sram_stage_3/X (sg13g2_buf_16)
         1   19.1112    0.0356    0.1042    1.2527 ^ core_clk_sram_stage_4/X (sg13g2_buf_8)
         1   17.6310    0.0290    0.1041    1.3567 ^ core_clk_sram_stage_5/X (sg13g2_buf_16)
         1   11.7841    0.0267    0.0983    1.4550 ^ core_clk_sram_stage_6/X (sg13g2_buf_16)
         1   20.0610    0.0362    0.1054    1.5604 ^ core_clk_sram_stage_7/X (sg13g2_buf_8)
         5  299.3542    0.1367    0.1606    1.7210 ^ core_clk_sram_root/X (sg13g2_buf_16)
         2   88.9115    0.0922    0.2591    1.9801 ^ core_clk_sram_3/X (sg13g2_buf_8)
                        0.1317    0.0200    2.0002 ^ u_core.g_window[6].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1    8.4922    0.0716    5.4820    7.4822 ^ u_core.g_window[6].u_sram.u_macro/A_DOUT[58] (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1   38.1803    0.2482    0.2706    7.7528 ^ max_cap16364/X (sg13g2_buf_1)
         1  164.3512    0.5271    0.5504    8.3032 ^ rebuffer2459/X (sg13g2_buf_2)
                        0.5397    0.0683    8.3715 ^ u_core.u_window_ctrl.read_row[442]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            8.3715   data arrival time

                                  7.5000    7.5000   clock core_clk (rise edge)
                                  0.0000    7.5000   clock source latency
         2  194.7150    0.5000    0.0000    7.5000 ^ core_clk (in)
         1    7.8845    0.0744    0.1040    7.6040 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5444    0.0537    0.1437    7.7478 ^ wire17470/X (sg13g2_buf_4)
         2   71.5274    0.0475    0.1165    7.8643 ^ core_clk_root/X (sg13g2_buf_16)
         1   58.4684    0.0431    0.1233    7.9875 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   76.1052    0.0479    0.1221    8.1096 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         8  266.7004    0.1258    0.1768    8.2864 ^ core_clk_hub/X (sg13g2_buf_16)
         1   43.4591    0.0423    0.1773    8.4637 ^ core_clk_tap_column_2_stage_1/X (sg13g2_buf_16)
         1   18.2663    0.0295    0.1042    8.5679 ^ core_clk_column_2_stage_1/X (sg13g2_buf_16)
         1   18.2794    0.0290    0.0910    8.6589 ^ core_clk_column_2_stage_2/X (sg13g2_buf_16)
         1   19.1396    0.0293    0.0910    8.7499 ^ core_clk_column_2_stage_3/X (sg13g2_buf_16)
         1   17.3569    0.0287    0.0909    8.8408 ^ core_clk_column_2_stage_4/X (sg13g2_buf_16)
         1   18.2092    0.0290    0.0900    8.9308 ^ core_clk_column_2_stage_5/X (sg13g2_buf_16)
         1   18.1185    0.0290    0.0901    9.0209 ^ core_clk_column_2_stage_6/X (sg13g2_buf_16)
         1   19.0106    0.0293    0.0909    9.1118 ^ core_clk_column_2_stage_7/X (sg13g2_buf_16)
         1   17.4194    0.0287    0.0907    9.2026 ^ core_clk_column_2_stage_8/X (sg13g2_buf_16)
         5  148.7839    0.0775    0.1180    9.3206 ^ core_clk_tap_column_2/X (sg13g2_buf_16)
         3  174.9230    0.0892    0.1651    9.4857 ^ clkbuf_1_1_0_core_clk_tap_column_2_net/X (sg13g2_buf_16)
         7  109.0312    0.0571    0.0882    9.5739 v clkbuf_4_4__f_core_clk_tap_column_2_net/Y (sg13g2_inv_16)
         8   34.9384    0.0685    0.0760    9.6499 ^ clkbuf_leaf_29_core_clk_tap_column_2_net/Y (sg13g2_inv_4)
                        0.0685    0.0011    9.6510 ^ u_core.u_window_ctrl.read_row[442]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.4510   clock uncertainty
                                  0.0642    9.5152   clock reconvergence pessimism
                                 -0.4830    9.0322   library setup time
                                            9.0322   data required time
    -------------------------------------------------------------------------------------
                                            9.0322   data required time
                                           -8.3715   data arrival time
    -------------------------------------------------------------------------------------
                                            0.6607   slack (MET)

Worst hold path (shift, fast_1p32V_m40C)
----------------------------------------

::

    Startpoint: arr_data[15] (input port clocked by core_clk)
    Endpoint: u_core.u_arr_capture.data_q[15]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    0.5000    0.0000    0.0000 ^ arr_data[15] (in)
         2   17.7699    0.0488    0.0464    0.0464 ^ u_pad_arr_data_15/p2c (sg13g2_IOPadIn)
         1   32.1679    0.0882    0.0954    0.1417 ^ load_slew10361/X (sg13g2_buf_1)
         1    2.2134    0.0212    0.2620    0.4038 ^ hold16085/X (sg13g2_dlygate4sd3_1)
         1    3.9256    0.0250    0.2357    0.6395 ^ hold16086/X (sg13g2_dlygate4sd3_1)
         1    2.0028    0.0129    0.0379    0.6774 ^ hold18787/X (sg13g2_buf_1)
         1    4.2346    0.0257    0.2331    0.9105 ^ hold16087/X (sg13g2_dlygate4sd3_1)
         1    3.4370    0.0162    0.0406    0.9511 ^ hold18364/X (sg13g2_buf_1)
                        0.0162    0.0002    0.9513 ^ u_core.u_arr_capture.data_q[15]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            0.9513   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.4573    0.0408    0.0459    0.0459 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   19.6599    0.0246    0.0692    0.1152 ^ wire17470/X (sg13g2_buf_4)
         2   67.9501    0.0194    0.0535    0.1687 ^ core_clk_root/X (sg13g2_buf_16)
         2   55.6077    0.0175    0.0527    0.2214 ^ core_clk_early_tap/X (sg13g2_buf_16)
         1   36.1397    0.0157    0.0583    0.2797 ^ core_clk_early_arr_stage_1/X (sg13g2_buf_16)
         1   38.4425    0.0157    0.0537    0.3334 ^ core_clk_early_arr_stage_2/X (sg13g2_buf_16)
         1   37.0353    0.0154    0.0537    0.3872 ^ core_clk_early_arr_stage_3/X (sg13g2_buf_16)
         1   20.6942    0.0135    0.0540    0.4412 ^ core_clk_early_arr/X (sg13g2_buf_16)
         1   20.0120    0.0131    0.0454    0.4865 ^ core_clk_arr_clk_stage_1/X (sg13g2_buf_16)
         1   10.6083    0.0116    0.0440    0.5305 ^ core_clk_arr_clk_stage_2/X (sg13g2_buf_16)
         1    4.0768    0.0108    0.0413    0.5718 ^ core_clk_arr_clk_stage_3/X (sg13g2_buf_8)
         1    9.9901    0.0284    0.0713    0.6432 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   53.7885    0.0249    0.0565    0.6997 ^ clkbuf_0__000677_/X (sg13g2_buf_8)
         5  144.8274    0.0324    0.0738    0.7734 ^ clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         3  161.9740    0.0353    0.0754    0.8489 ^ clkbuf_2_0_0__000677_/X (sg13g2_buf_16)
         7  100.5390    0.0246    0.0494    0.8983 v clkbuf_4_2__f__000677_/Y (sg13g2_inv_16)
         8   34.2115    0.0290    0.0358    0.9341 ^ clkbuf_leaf_17__000677_/Y (sg13g2_inv_4)
                        0.0293    0.0024    0.9366 ^ u_core.u_arr_capture.data_q[15]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9866   clock uncertainty
                                  0.0000    0.9866   clock reconvergence pessimism
                                 -0.0989    0.8877   library hold time
                                            0.8877   data required time
    -------------------------------------------------------------------------------------
                                            0.8877   data required time
                                           -0.9513   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0637   slack (MET)
