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
     - +0.5719
     - path
     - ``u_core.u_reg_file.bundle_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_reg_file.reply_data[1]$_DFFE_PN0P_``
   * - func
     - slow_1p08V_125C
     - hold
     - +0.3433
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[60]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - typ_1p20V_25C
     - setup
     - +2.0090
     - arr_clk
     - ``arr_data[9]``
     - ``u_core.u_arr_capture.data_q[9]$_DFF_PN0_``
   * - func
     - typ_1p20V_25C
     - hold
     - +0.2367
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[60]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - func
     - fast_1p32V_m40C
     - setup
     - +2.6642
     - arr_clk
     - ``arr_data[9]``
     - ``u_core.u_arr_capture.data_q[9]$_DFF_PN0_``
   * - func
     - fast_1p32V_m40C
     - hold
     - +0.1521
     - core_clk
     - ``u_core.u_select_tree.stage[7].tag[23]$_DFF_PN0_``
     - ``u_core.u_select_tree.stage[8].tag[23]$_DFF_PN0_``
   * - shift
     - slow_1p08V_125C
     - setup
     - +1.2689
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - shift
     - slow_1p08V_125C
     - hold
     - +0.3882
     - core_clk
     - ``u_core.u_select_tree.stage[7].tag[23]$_DFF_PN0_``
     - ``u_core.u_select_tree.stage[8].tag[23]$_DFF_PN0_``
   * - shift
     - typ_1p20V_25C
     - setup
     - +3.6595
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - shift
     - typ_1p20V_25C
     - hold
     - +0.1978
     - core_clk
     - ``arr_valid``
     - ``u_core.u_arr_capture.valid_q$_DFF_PN0_``
   * - shift
     - fast_1p32V_m40C
     - setup
     - +5.0031
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - shift
     - fast_1p32V_m40C
     - hold
     - +0.0889
     - core_clk
     - ``arr_data[4]``
     - ``u_core.u_arr_capture.data_q[4]$_DFF_PN0_``
   * - capture
     - slow_1p08V_125C
     - setup
     - +1.2689
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - capture
     - slow_1p08V_125C
     - hold
     - +0.3433
     - core_clk
     - ``u_core.u_window_ctrl.sram_wdata[60]$_DFFE_PN0P_``
     - ``u_core.g_window[5].u_sram.u_macro``
   * - capture
     - typ_1p20V_25C
     - setup
     - +3.6595
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - capture
     - typ_1p20V_25C
     - hold
     - +0.1978
     - core_clk
     - ``arr_valid``
     - ``u_core.u_arr_capture.valid_q$_DFF_PN0_``
   * - capture
     - fast_1p32V_m40C
     - setup
     - +5.0031
     - path
     - ``core_rst_n``
     - ``u_core.u_reg_file.mem_wdata[51]$_DFFE_PN0P_``
   * - capture
     - fast_1p32V_m40C
     - hold
     - +0.0889
     - core_clk
     - ``arr_data[4]``
     - ``u_core.u_arr_capture.data_q[4]$_DFF_PN0_``

Worst setup path (func, slow_1p08V_125C)
----------------------------------------

::

    Startpoint: u_core.u_reg_file.bundle_addr[2]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by ring_clk)
    Endpoint: u_core.u_reg_file.reply_data[1]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                        0.0413    0.0000    0.0000 ^ u_core.u_reg_file.bundle_addr[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
         6  238.5618    0.7681    0.8810    0.8810 ^ u_core.u_reg_file.bundle_addr[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
         4   20.9288    0.1948    0.2831    1.1641 v _041266_/Y (sg13g2_nor2b_2)
         3   35.1784    0.1551    0.2071    1.3712 ^ _044456_/Y (sg13g2_nand2_2)
         6  232.8969    0.7433    0.6511    2.0224 ^ _044457_/X (sg13g2_or2_2)
         5   29.5601    0.2379    0.4435    2.4658 v rebuffer13621/Y (sg13g2_inv_2)
         1   36.5469    0.5167    0.5286    2.9944 ^ _074051_/Y (sg13g2_a22oi_1)
         1   52.3887    0.3499    0.6734    3.6678 ^ _074052_/X (sg13g2_and4_1)
         1    2.8602    0.1649    0.2353    3.9031 v _074056_/Y (sg13g2_nand4_1)
         1   92.8013    0.4836    0.4929    4.3960 v load_slew13085/X (sg13g2_buf_1)
         1   29.5573    0.6251    0.7446    5.1406 ^ _074075_/Y (sg13g2_nor3_1)
         1  226.1772    0.7159    0.6978    5.8384 ^ rebuffer5749/X (sg13g2_buf_2)
         1   16.7288    0.2965    0.6666    6.5050 v _074080_/Y (sg13g2_o21ai_1)
                        0.2965    0.0014    6.5064 v u_core.u_reg_file.reply_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            6.5064   data arrival time

                                  7.5000    7.5000   max_delay
                                 -0.4217    7.0783   library setup time
                                            7.0783   data required time
    -------------------------------------------------------------------------------------
                                            7.0783   data required time
                                           -6.5064   data arrival time
    -------------------------------------------------------------------------------------
                                            0.5719   slack (MET)

Worst hold path (shift, fast_1p32V_m40C)
----------------------------------------

::

    Startpoint: arr_data[4] (input port clocked by core_clk)
    Endpoint: u_core.u_arr_capture.data_q[4]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock network delay (propagated)
                                  0.0000    0.0000 ^ input external delay
         2  196.2620    0.5000    0.0000    0.0000 ^ arr_data[4] (in)
         1    6.9963    0.0404    0.0413    0.0413 ^ u_pad_arr_data_4/p2c (sg13g2_IOPadIn)
         2   36.8916    0.1006    0.0976    0.1389 ^ wire13279/X (sg13g2_buf_1)
         1   40.0374    0.1083    0.2092    0.3481 ^ load_slew10100/X (sg13g2_dlygate4sd2_1)
         1    1.7732    0.0202    0.2711    0.6191 ^ hold16545/X (sg13g2_dlygate4sd3_1)
         1    2.6956    0.0222    0.2327    0.8518 ^ hold16546/X (sg13g2_dlygate4sd3_1)
         1    3.8123    0.0247    0.2359    1.0877 ^ hold16547/X (sg13g2_dlygate4sd3_1)
                        0.0247    0.0003    1.0880 ^ u_core.u_arr_capture.data_q[4]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                            1.0880   data arrival time

                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2  239.8960    0.5000    0.0000    0.0000 ^ core_clk (in)
         1   22.7045    0.0531    0.0538    0.0538 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)
         2  119.5709    0.0197    0.0592    0.1130 ^ core_clk_root/X (sg13g2_buf_16)
         7  281.8516    0.0386    0.1222    0.2352 ^ core_clk_hub/X (sg13g2_buf_16)
         1    2.3353    0.0158    0.1786    0.4138 ^ core_clk_pad_40/X (sg13g2_dlygate4sd2_1)
         1    1.9275    0.0139    0.0836    0.4974 ^ core_clk_pad_41/X (sg13g2_dlygate4sd1_1)
         1    2.9477    0.0172    0.1242    0.6215 ^ core_clk_pad_75/X (sg13g2_dlygate4sd2_1)
         1    3.6493    0.0164    0.0425    0.6640 ^ core_clk_pad_94/X (sg13g2_buf_1)
         1   28.0578    0.0511    0.0934    0.7574 ^ u_core.u_clock_reset.u_arr_clk_mux.u_mux/X (sg13g2_mux2_2)
         1   51.9789    0.0242    0.0317    0.7891 v clkbuf_0__000677_/Y (sg13g2_inv_8)
         5  162.8368    0.0322    0.0741    0.8632 v clkbuf_1_0_0__000677_/X (sg13g2_buf_16)
         4  102.4153    0.0240    0.0802    0.9434 v clkbuf_2_1_0__000677_/X (sg13g2_buf_16)
         6  157.1540    0.0321    0.0755    1.0189 v clkbuf_4_6__f__000677_/X (sg13g2_buf_16)
         8   32.3765    0.0188    0.0299    1.0489 ^ clkbuf_leaf_39__000677_/Y (sg13g2_inv_8)
                        0.0191    0.0016    1.0505 ^ u_core.u_arr_capture.data_q[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                  0.0500    1.1005   clock uncertainty
                                  0.0000    1.1005   clock reconvergence pessimism
                                 -0.1014    0.9991   library hold time
                                            0.9991   data required time
    -------------------------------------------------------------------------------------
                                            0.9991   data required time
                                           -1.0880   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0889   slack (MET)
