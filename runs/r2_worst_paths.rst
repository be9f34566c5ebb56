R2, worst setup and hold paths
==============================

Excerpts of sign-off's own path reports in run R2 (``func`` mode), cut to the data path and the
check. The setup path is at the slow corner with maximum RC, the hold path at the fast corner with
minimum RC.

Worst setup path, ``core_clk``, slow corner::

    Startpoint: u_plane_m/u_decoder/read_offset[2]$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_plane_m/u_fifo/head_entry[10]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: max
    ... clock path to the launching register ...
                        0.0506    0.0019    2.1224 ^ u_plane_m/u_decoder/read_offset[2]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2    8.9302    0.0853    0.3718    2.4942 ^ u_plane_m/u_decoder/read_offset[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         8   39.8222    0.2590    0.3165    2.8106 ^ u_plane_m/u_decoder/fanout19615/X (sg13g2_buf_1)
         4   16.6919    0.0918    0.1482    2.9588 v u_plane_m/u_decoder/_4953_/Y (sg13g2_inv_2)
         4   36.2184    0.2624    0.2708    3.2296 ^ u_plane_m/u_decoder/_4957_/Y (sg13g2_nor2_2)
         8   70.6209    0.2284    0.3284    3.5581 v u_plane_m/u_decoder/_4958_/Y (sg13g2_inv_2)
         1   18.8861    0.1830    0.2542    3.8123 ^ u_plane_m/u_decoder/_4959_/Y (sg13g2_nand3_1)
         2   15.0140    0.1922    0.2393    4.0516 v u_plane_m/u_decoder/_4960_/Y (sg13g2_o21ai_1)
         1    3.3848    0.1209    0.1207    4.1723 ^ u_plane_m/u_decoder/_4961_/Y (sg13g2_o21ai_1)
         2    7.8543    0.1036    0.1487    4.3211 v u_plane_m/u_decoder/_4965_/Y (sg13g2_nand2_1)
         2    7.7173    0.1417    0.1650    4.4860 ^ u_plane_m/u_decoder/_4966_/Y (sg13g2_nor2_1)
         3   10.9125    0.1984    0.2436    4.7296 v u_plane_m/u_decoder/_5201_/Y (sg13g2_nand3_1)
         1    6.6637    0.0980    0.1493    4.8790 ^ u_plane_m/u_decoder/_5210_/Y (sg13g2_nand4_1)
         1   16.6521    0.1149    0.1444    5.0233 v u_plane_m/u_fifo/_2125_/Y (sg13g2_nand2_2)
         5  177.0282    0.1449    0.2297    5.2530 v u_plane_m/u_fifo/place13505/X (sg13g2_buf_8)
         3   26.7564    0.1910    0.3234    5.5764 ^ u_plane_m/u_fifo/_2126_/Y (sg13g2_inv_1)
         2   29.3650    0.2913    0.3714    5.9479 v u_plane_m/u_fifo/_2225_/Y (sg13g2_nand2_1)
         6  260.7136    0.3486    0.4423    6.3902 v u_plane_m/u_fifo/place13311/X (sg13g2_buf_4)
         5   24.6405    0.1391    0.3610    6.7512 v u_plane_m/u_fifo/place13310/X (sg13g2_buf_1)
         8   59.1555    0.3103    0.3959    7.1471 v u_plane_m/u_fifo/place13309/X (sg13g2_buf_1)
         8   53.8902    0.2831    0.4457    7.5928 v u_plane_m/u_fifo/place13308/X (sg13g2_buf_1)
         1    4.1580    0.1057    0.2111    7.8039 ^ u_plane_m/u_fifo/_2234_/Y (sg13g2_a21oi_1)
         1    9.0568    0.1418    0.1630    7.9669 v u_plane_m/u_fifo/_2235_/Y (sg13g2_a22oi_1)
                        0.1418    0.0007    7.9676 v u_plane_m/u_fifo/head_entry[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                            7.9676   data arrival time
    ... clock path to the capturing pin ...
                                 -0.2000    8.6559   clock uncertainty
                                  0.1181    8.7740   clock reconvergence pessimism
                                 -0.3739    8.4001   library setup time
                                            8.4001   data required time
                                            8.4001   data required time
                                            0.4325   slack (MET)

Worst hold path, ``core_clk``, fast corner::

    Startpoint: u_plane_c/u_decoder/write_addr[2]$_DFFE_PN0N_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_plane_c/u_buffer0/u_sram
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    ... clock path to the launching register ...
                        0.0175    0.0009    0.7464 ^ u_plane_c/u_decoder/write_addr[2]$_DFFE_PN0N_/CLK (sg13g2_sdfrbpq_1)
         4   17.3803    0.0575    0.1464    0.8928 ^ u_plane_c/u_decoder/write_addr[2]$_DFFE_PN0N_/Q (sg13g2_sdfrbpq_1)
         1    3.7359    0.0278    0.0411    0.9339 v u_plane_c/_477_/Y (sg13g2_nand2_1)
         1    5.2979    0.0263    0.0302    0.9642 ^ u_plane_c/_478_/Y (sg13g2_o21ai_1)
         1   40.9551    0.1110    0.1027    1.0669 ^ u_plane_c/u_buffer0/place15855/X (sg13g2_buf_1)
         1   56.9309    0.0514    0.1170    1.1839 ^ u_plane_c/u_buffer0/place15854/X (sg13g2_buf_4)
                        0.0720    0.0086    1.1925 ^ u_plane_c/u_buffer0/u_sram/A_ADDR[2] (RM_IHPSG13_2P_256x32_c2_bm_bist)
                                            1.1925   data arrival time
    ... clock path to the capturing pin ...
                                  0.0500    0.9049   clock uncertainty
                                 -0.0486    0.8563   clock reconvergence pessimism
                                  0.2932    1.1494   library hold time
                                            1.1494   data required time
                                            1.1494   data required time
                                            0.0431   slack (MET)
