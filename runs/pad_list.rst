Pad list
========

Copied from the hand-off folder of release 1.4's release run (``runs/release14.rst``),
where ``scripts/pad_list.tcl`` (``make pad-list``) writes it from the final layout and
holds it to the pad plan ``flow/pad_plans/release14.tsv``.

Pad cells of 6_final.odb, clockwise from the south-west corner. Positions are the centres of the pad cells in um, with the origin at the die's lower left corner. Stagger names the delay cells between an output pad and the logic that drives it, in order from the logic.

====  =================  =======  =======  ===========  ===================  ============  ==============================================================  ===========================================================
Side  Instance           x (um)   y (um)   Orientation  Cell                 Port or net   Stagger                                                         Function
====  =================  =======  =======  ===========  ===================  ============  ==============================================================  ===========================================================
W     u_pad_arr_data_0   230.00   365.00   MXR90        sg13g2_IOPadIn       arr_data[0]   -                                                               descriptor beat bit 0, scan in of chain 0 in test mode
W     u_pad_arr_data_1   230.00   455.00   MXR90        sg13g2_IOPadIn       arr_data[1]   -                                                               descriptor beat bit 1, scan in of chain 1 in test mode
W     u_pad_arr_data_2   230.00   545.00   MXR90        sg13g2_IOPadIn       arr_data[2]   -                                                               descriptor beat bit 2, scan in of chain 2 in test mode
W     u_pad_arr_data_3   230.00   635.00   MXR90        sg13g2_IOPadIn       arr_data[3]   -                                                               descriptor beat bit 3, scan in of chain 3 in test mode
W     u_pad_arr_data_4   230.00   725.00   MXR90        sg13g2_IOPadIn       arr_data[4]   -                                                               descriptor beat bit 4, scan in of chain 4 in test mode
W     u_pad_arr_data_5   230.00   815.00   MXR90        sg13g2_IOPadIn       arr_data[5]   -                                                               descriptor beat bit 5, scan in of chain 5 in test mode
W     u_pad_arr_data_6   230.00   905.00   MXR90        sg13g2_IOPadIn       arr_data[6]   -                                                               descriptor beat bit 6, scan in of chain 6 in test mode
W     u_pad_arr_data_7   230.00   995.00   MXR90        sg13g2_IOPadIn       arr_data[7]   -                                                               descriptor beat bit 7, scan in of chain 7 in test mode
W     u_pad_w_vdd        230.00   1085.00  MXR90        sg13g2_IOPadVdd      VDD           -                                                               core supply
W     u_pad_arr_clk      230.00   1175.00  MXR90        sg13g2_IOPadIn       arr_clk       -                                                               arrival clock, 100 MHz, forwarded with the data
W     u_pad_w_vss        230.00   1265.00  MXR90        sg13g2_IOPadVss      VSS           -                                                               core ground
W     u_pad_arr_valid    230.00   1355.00  MXR90        sg13g2_IOPadIn       arr_valid     -                                                               beat valid, scan in of chain 16 in test mode
W     u_pad_arr_data_8   230.00   1445.00  MXR90        sg13g2_IOPadIn       arr_data[8]   -                                                               descriptor beat bit 8, scan in of chain 8 in test mode
W     u_pad_arr_data_9   230.00   1535.00  MXR90        sg13g2_IOPadIn       arr_data[9]   -                                                               descriptor beat bit 9, scan in of chain 9 in test mode
W     u_pad_arr_data_10  230.00   1625.00  MXR90        sg13g2_IOPadIn       arr_data[10]  -                                                               descriptor beat bit 10, scan in of chain 10 in test mode
W     u_pad_arr_data_11  230.00   1715.00  MXR90        sg13g2_IOPadIn       arr_data[11]  -                                                               descriptor beat bit 11, scan in of chain 11 in test mode
W     u_pad_arr_data_12  230.00   1805.00  MXR90        sg13g2_IOPadIn       arr_data[12]  -                                                               descriptor beat bit 12, scan in of chain 12 in test mode
W     u_pad_arr_data_13  230.00   1895.00  MXR90        sg13g2_IOPadIn       arr_data[13]  -                                                               descriptor beat bit 13, scan in of chain 13 in test mode
W     u_pad_arr_data_14  230.00   1985.00  MXR90        sg13g2_IOPadIn       arr_data[14]  -                                                               descriptor beat bit 14, scan in of chain 14 in test mode
W     u_pad_arr_data_15  230.00   2075.00  MXR90        sg13g2_IOPadIn       arr_data[15]  -                                                               descriptor beat bit 15, scan in of chain 15 in test mode
N     u_pad_play_clk_31  365.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[31]  -                                                               playout clock of flow 31
N     u_pad_play_clk_30  455.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[30]  sg13g2_dlygate4sd3_1                                            playout clock of flow 30
N     u_pad_play_clk_29  545.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[29]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 29
N     u_pad_play_clk_28  635.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[28]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 28
N     u_pad_n_iovss      725.00   2210.00  MX           sg13g2_IOPadIOVss    IOVSS         -                                                               pad ground
N     u_pad_play_clk_27  815.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[27]  sg13g2_dlygate4sd3_1                                            playout clock of flow 27
N     u_pad_play_clk_26  905.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[26]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 26
N     u_pad_play_clk_25  995.00   2210.00  MX           sg13g2_IOPadOut16mA  play_clk[25]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 25
N     u_pad_play_clk_24  1085.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[24]  -                                                               playout clock of flow 24
N     u_pad_n_iovdd_1    1175.00  2210.00  MX           sg13g2_IOPadIOVdd    IOVDD         -                                                               pad supply
N     u_pad_n_iovss_1    1265.00  2210.00  MX           sg13g2_IOPadIOVss    IOVSS         -                                                               pad ground
N     u_pad_play_clk_23  1355.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[23]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 23
N     u_pad_play_clk_22  1445.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[22]  -                                                               playout clock of flow 22
N     u_pad_play_clk_21  1535.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[21]  sg13g2_dlygate4sd3_1                                            playout clock of flow 21
N     u_pad_play_clk_20  1625.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[20]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 20
N     u_pad_n_iovdd      1715.00  2210.00  MX           sg13g2_IOPadIOVdd    IOVDD         -                                                               pad supply
N     u_pad_play_clk_19  1805.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[19]  -                                                               playout clock of flow 19
N     u_pad_play_clk_18  1895.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[18]  sg13g2_dlygate4sd3_1                                            playout clock of flow 18
N     u_pad_play_clk_17  1985.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[17]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 17
N     u_pad_play_clk_16  2075.00  2210.00  MX           sg13g2_IOPadOut16mA  play_clk[16]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 16, scan out of chain 16 in test mode
E     u_pad_play_clk_15  2210.00  2075.00  R90          sg13g2_IOPadOut16mA  play_clk[15]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 15, scan out of chain 15 in test mode
E     u_pad_play_clk_14  2210.00  1985.00  R90          sg13g2_IOPadOut16mA  play_clk[14]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 14, scan out of chain 14 in test mode
E     u_pad_play_clk_13  2210.00  1895.00  R90          sg13g2_IOPadOut16mA  play_clk[13]  sg13g2_dlygate4sd3_1                                            playout clock of flow 13, scan out of chain 13 in test mode
E     u_pad_play_clk_12  2210.00  1805.00  R90          sg13g2_IOPadOut16mA  play_clk[12]  -                                                               playout clock of flow 12, scan out of chain 12 in test mode
E     u_pad_e_iovss      2210.00  1715.00  R90          sg13g2_IOPadIOVss    IOVSS         -                                                               pad ground
E     u_pad_play_clk_11  2210.00  1625.00  R90          sg13g2_IOPadOut16mA  play_clk[11]  sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 11, scan out of chain 11 in test mode
E     u_pad_play_clk_10  2210.00  1535.00  R90          sg13g2_IOPadOut16mA  play_clk[10]  sg13g2_dlygate4sd3_1                                            playout clock of flow 10, scan out of chain 10 in test mode
E     u_pad_play_clk_9   2210.00  1445.00  R90          sg13g2_IOPadOut16mA  play_clk[9]   -                                                               playout clock of flow 9, scan out of chain 9 in test mode
E     u_pad_play_clk_8   2210.00  1355.00  R90          sg13g2_IOPadOut16mA  play_clk[8]   sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 8, scan out of chain 8 in test mode
E     u_pad_e_iovdd_1    2210.00  1265.00  R90          sg13g2_IOPadIOVdd    IOVDD         -                                                               pad supply
E     u_pad_e_iovss_1    2210.00  1175.00  R90          sg13g2_IOPadIOVss    IOVSS         -                                                               pad ground
E     u_pad_play_clk_7   2210.00  1085.00  R90          sg13g2_IOPadOut16mA  play_clk[7]   -                                                               playout clock of flow 7, scan out of chain 7 in test mode
E     u_pad_play_clk_6   2210.00  995.00   R90          sg13g2_IOPadOut16mA  play_clk[6]   sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 6, scan out of chain 6 in test mode
E     u_pad_play_clk_5   2210.00  905.00   R90          sg13g2_IOPadOut16mA  play_clk[5]   sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 5, scan out of chain 5 in test mode
E     u_pad_play_clk_4   2210.00  815.00   R90          sg13g2_IOPadOut16mA  play_clk[4]   sg13g2_dlygate4sd3_1                                            playout clock of flow 4, scan out of chain 4 in test mode
E     u_pad_e_iovdd      2210.00  725.00   R90          sg13g2_IOPadIOVdd    IOVDD         -                                                               pad supply
E     u_pad_play_clk_3   2210.00  635.00   R90          sg13g2_IOPadOut16mA  play_clk[3]   sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1  playout clock of flow 3, scan out of chain 3 in test mode
E     u_pad_play_clk_2   2210.00  545.00   R90          sg13g2_IOPadOut16mA  play_clk[2]   sg13g2_dlygate4sd3_1+sg13g2_dlygate4sd3_1                       playout clock of flow 2, scan out of chain 2 in test mode
E     u_pad_play_clk_1   2210.00  455.00   R90          sg13g2_IOPadOut16mA  play_clk[1]   sg13g2_dlygate4sd3_1                                            playout clock of flow 1, scan out of chain 1 in test mode
E     u_pad_play_clk_0   2210.00  365.00   R90          sg13g2_IOPadOut16mA  play_clk[0]   -                                                               playout clock of flow 0, scan out of chain 0 in test mode
S     u_pad_scan_en      1535.00  230.00   R0           sg13g2_IOPadIn       scan_en       -                                                               scan shift enable, 0 in operation
S     u_pad_s_vss_2      1445.00  230.00   R0           sg13g2_IOPadVss      VSS           -                                                               core ground
S     u_pad_test_mode    1355.00  230.00   R0           sg13g2_IOPadIn       test_mode     -                                                               test mode, 0 in operation
S     u_pad_s_vdd_2      1265.00  230.00   R0           sg13g2_IOPadVdd      VDD           -                                                               core supply
S     u_pad_irq          1175.00  230.00   R0           sg13g2_IOPadOut16mA  irq           sg13g2_dlygate4sd3_1                                            interrupt, active high level
S     u_pad_s_vss_1      1085.00  230.00   R0           sg13g2_IOPadVss      VSS           -                                                               core ground
S     u_pad_ring_out     995.00   230.00   R0           sg13g2_IOPadOut16mA  ring_out      -                                                               register ring data out
S     u_pad_s_vdd_1      905.00   230.00   R0           sg13g2_IOPadVdd      VDD           -                                                               core supply
S     u_pad_ring_in      815.00   230.00   R0           sg13g2_IOPadIn       ring_in       -                                                               register ring data in
S     u_pad_ring_clk     725.00   230.00   R0           sg13g2_IOPadIn       ring_clk      -                                                               register ring clock, 25 MHz
S     u_pad_core_rst_n   635.00   230.00   R0           sg13g2_IOPadIn       core_rst_n    -                                                               reset, asynchronous, active low
S     u_pad_s_vdd        545.00   230.00   R0           sg13g2_IOPadVdd      VDD           -                                                               core supply
S     u_pad_s_vss        455.00   230.00   R0           sg13g2_IOPadVss      VSS           -                                                               core ground
S     u_pad_core_clk     365.00   230.00   R0           sg13g2_IOPadIn       core_clk      -                                                               core clock, 133.33 MHz, and scan clock
====  =================  =======  =======  ===========  ===================  ============  ==============================================================  ===========================================================
