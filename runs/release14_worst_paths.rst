Worst paths of release 1.4
==========================

Written by scripts/worst_paths.py (``make worst-paths``) from the timing reports of release 1.4's release run (``runs/release14.rst``). Slack is in ns, with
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
     - +0.8618
     - core_clk
     - ``u_core.g_window[7].u_sram.u_macro``
     - ``u_core.u_window_ctrl.read_row[511]$_DFF_PN0_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.2466
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[45]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.3072
     - arr_clk
     - ``arr_data[8]``
     - ``u_core.u_arr_capture.data_q[8]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.1806
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[45]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.8780
     - arr_clk
     - ``arr_data[8]``
     - ``u_core.u_arr_capture.data_q[8]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1176
     - core_clk
     - ``u_core.u_loop_engine.sram_we$_DFF_PN0_``
     - ``u_core.u_loop_sram.u_macro``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.3026
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3568
     - core_clk
     - ``u_core.u_window_ctrl.r_keep_high[12]$_DFFE_PN0P_``
     - ``u_core.u_window_ctrl.r_keep_high[13]$_DFFE_PN0P_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.6779
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.1647
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.0168
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0561
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.3026
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.2466
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[45]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.6779
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.1647
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.0168
     - path
     - ``core_rst_n``
     - ``u_core.u_loop_engine.hold_pending[0]$_DFFE_PN0P_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0561
     - core_clk
     - ``arr_data[7]``
     - ``u_core.u_arr_capture.data_q[7]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.g_window[7].u_sram.u_macro
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_core.u_window_ctrl.read_row[511]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  244.0250    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.8811    0.0743    0.1150    0.1150 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5623    0.0537    0.1589    0.2739 ^ wire17807/X (sg13g2_buf_4)
         2   72.0286    0.0477    0.1289    0.4028 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.5737    0.0426    0.1360    0.5388 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   83.7867    0.0508    0.1346    0.6733 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         1   45.3758    0.0392    0.1388    0.8122 ^ core_clk_sram_root_stage_1/X (sg13g2_buf_16)
         1    4.1777    0.0243    0.1089    0.9211 ^ core_clk_sram_stage_1/X (sg13g2_buf_16)
         1   19.1139    0.0551    0.1410    1.0620 ^ core_clk_sram_stage_2/X (sg13g2_buf_4)
         1    9.7280    0.0268    0.1132    1.1753 ^ core_clk_sram_stage_3/X (sg13g2_buf_16)
         5  294.9605    0.2441    0.2448    1.4201 ^ core_clk_sram_root/X (sg13g2_buf_8)
         1   23.6509    0.0420    0.2357    1.6557 ^ core_clk_sram_feed_3/X (sg13g2_buf_16)
         1    8.9032    0.0261    0.1076    1.7633 ^ core_clk_sram_trim_3/X (sg13g2_buf_16)
         2   88.2795    0.0877    0.1372    1.9005 ^ core_clk_sram_3/X (sg13g2_buf_8)
                        0.1270    0.0208    1.9212 ^ u_core.g_window[7].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1    9.5954    0.0762    5.4839    7.4052 ^ u_core.g_window[7].u_sram.u_macro/A_DOUT[63] (RM_IHPSG13_1P_64x64_c2_bm_bist)
         1   32.2408    0.2125    0.2450    7.6502 ^ max_cap19181/X (sg13g2_buf_1)
         1   77.7633    0.4934    0.5195    8.1697 ^ rebuffer2450/X (sg13g2_buf_1)
                        0.4939    0.0135    8.1832 ^ u_core.u_window_ctrl.read_row[511]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            8.1832   data arrival time

                                  7.5000    7.5000   clock core_clk (rise edge)
                                  0.0000    7.5000   clock source latency
         2  194.7150    0.5000    0.0000    7.5000 ^ core_clk (in)
         1    7.8811    0.0743    0.1040    7.6040 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   17.5623    0.0537    0.1438    7.7478 ^ wire17807/X (sg13g2_buf_4)
         2   72.0286    0.0477    0.1166    7.8644 ^ core_clk_root/X (sg13g2_buf_16)
         1   56.5737    0.0426    0.1231    7.9875 ^ core_clk_hub_stage_1/X (sg13g2_buf_16)
         2   83.7867    0.0508    0.1218    8.1092 ^ core_clk_hub_stage_2/X (sg13g2_buf_16)
         8  248.7750    0.1184    0.1768    8.2860 ^ core_clk_hub/X (sg13g2_buf_16)
         1   33.5228    0.0388    0.1770    8.4630 ^ core_clk_tap_column_3_stage_1/X (sg13g2_buf_16)
         1   41.7932    0.0885    0.1654    8.6285 ^ core_clk_tap_column_3_stage_2/X (sg13g2_buf_4)
         1   44.5745    0.0400    0.1362    8.7647 ^ core_clk_tap_column_3_stage_3/X (sg13g2_buf_16)
         1   18.7779    0.0296    0.1029    8.8676 ^ core_clk_column_3_stage_1/X (sg13g2_buf_16)
         1   10.1284    0.0261    0.0889    8.9565 ^ core_clk_column_3_stage_2/X (sg13g2_buf_16)
         1    9.0392    0.0285    0.0886    9.0451 ^ core_clk_column_3_stage_3/X (sg13g2_buf_8)
         1   19.4618    0.0359    0.0955    9.1407 ^ core_clk_tap_column_3/X (sg13g2_buf_8)
         4  150.7577    0.1377    0.1639    9.3045 ^ clkbuf_0_core_clk_tap_column_3_net/X (sg13g2_buf_8)
         3  155.1388    0.0833    0.1943    9.4988 ^ clkbuf_2_1_0_core_clk_tap_column_3_net/X (sg13g2_buf_16)
         7  100.7303    0.0530    0.0819    9.5807 v clkbuf_3_3__f_core_clk_tap_column_3_net/Y (sg13g2_inv_16)
         8   32.3914    0.0641    0.0713    9.6520 ^ clkbuf_leaf_26_core_clk_tap_column_3_net/Y (sg13g2_inv_4)
                        0.0641    0.0012    9.6533 ^ u_core.u_window_ctrl.read_row[511]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2000    9.4533   clock uncertainty
                                  0.0641    9.5174   clock reconvergence pessimism
                                 -0.4724    9.0450   library setup time
                                            9.0450   data required time
    -------------------------------------------------------------------------------------
                                            9.0450   data required time
                                           -8.1832   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8618   slack (MET)

Worst hold path (shift, fast_1p32V_m40C)
----------------------------------------

::

    Startpoint: arr_data[7] (input port clocked by core_clk)
    Endpoint: u_core.u_arr_capture.data_q[7]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    0.5000    0.0000    0.0000 ^ arr_data[7] (in)
         2   42.1744    0.0726    0.0568    0.0568 ^ u_pad_arr_data_7/p2c (sg13g2_IOPadIn)
         2   26.3226    0.0733    0.0963    0.1530 ^ load_slew10286/X (sg13g2_buf_1)
         1    2.7835    0.0224    0.2556    0.4086 ^ hold16383/X (sg13g2_dlygate4sd3_1)
         1    2.5322    0.0219    0.2333    0.6419 ^ hold16384/X (sg13g2_dlygate4sd3_1)
         1    3.7847    0.0247    0.2357    0.8777 ^ hold16385/X (sg13g2_dlygate4sd3_1)
         1    3.6907    0.0168    0.0408    0.9184 ^ hold16386/X (sg13g2_buf_1)
                        0.0168    0.0002    0.9187 ^ u_core.u_arr_capture.data_q[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            0.9187   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1    7.4547    0.0408    0.0459    0.0459 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         1   19.6740    0.0246    0.0692    0.1152 ^ wire17807/X (sg13g2_buf_4)
         2   68.3439    0.0195    0.0535    0.1687 ^ core_clk_root/X (sg13g2_buf_16)
         2   52.9813    0.0170    0.0524    0.2211 ^ core_clk_early_tap/X (sg13g2_buf_16)
         1   35.6901    0.0157    0.0592    0.2803 ^ core_clk_early_arr_stage_1/X (sg13g2_buf_16)
         1   35.8211    0.0154    0.0530    0.3333 ^ core_clk_early_arr_stage_2/X (sg13g2_buf_16)
         1   36.3710    0.0154    0.0530    0.3864 ^ core_clk_early_arr_stage_3/X (sg13g2_buf_16)
         1   19.5380    0.0132    0.0519    0.4382 ^ core_clk_early_arr/X (sg13g2_buf_16)
         1   20.0064    0.0130    0.0451    0.4833 ^ core_clk_arr_clk_stage_1/X (sg13g2_buf_16)
         1    3.6819    0.0105    0.0431    0.5264 ^ core_clk_arr_clk_stage_2/X (sg13g2_buf_16)
         1   19.3283    0.0387    0.0823    0.6088 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   59.9333    0.0184    0.0574    0.6661 ^ clkbuf_0__000677_/X (sg13g2_buf_16)
         5  165.4280    0.0361    0.0763    0.7424 ^ clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         3  163.0151    0.0349    0.0782    0.8206 ^ clkbuf_2_0_0__000677_/X (sg13g2_buf_16)
         7  102.4553    0.0257    0.0513    0.8718 v clkbuf_4_0__f__000677_/Y (sg13g2_inv_16)
         8   33.5273    0.0288    0.0383    0.9102 ^ clkbuf_leaf_6__000677_/Y (sg13g2_inv_4)
                        0.0289    0.0015    0.9116 ^ u_core.u_arr_capture.data_q[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    0.9616   clock uncertainty
                                  0.0000    0.9616   clock reconvergence pessimism
                                 -0.0991    0.8626   library hold time
                                            0.8626   data required time
    -------------------------------------------------------------------------------------
                                            0.8626   data required time
                                           -0.9187   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0561   slack (MET)
