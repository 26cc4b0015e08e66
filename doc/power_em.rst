.. Written by checks/em_check.py (make em) from the final layout, at 120 MHz and 133 MHz.

.. table-least-start

.. table:: Least margins

   =======  ==============================  =====================================================  ===========================  ================  ================
   rate     figure                          least margin                                           where                        margin at 0.5 eV  margin at 0.9 eV
   =======  ==============================  =====================================================  ===========================  ================  ================
   120 MHz  supply grid, workload activity  Metal1 0.44 um rails, cell currents                    VDD (1061.08, 907.20) right  2.80              2.05
   120 MHz  supply grid, bound activity     Metal1 0.44 um rails, cell currents                    VDD (758.68, 1285.20) right  1.68              1.23
   120 MHz  clock nets                      clknet_2_0__f__00673_ (sg13g2_buf_16), Metal1 0.01 um  clkbuf_2_0__f__00673_/X      2.98              2.19
   133 MHz  supply grid, workload activity  Metal1 0.44 um rails, cell currents                    VDD (1061.08, 907.20) right  2.52              1.85
   133 MHz  supply grid, bound activity     Metal1 0.44 um rails, cell currents                    VDD (758.68, 1285.20) right  1.51              1.11
   133 MHz  clock nets                      clknet_2_0__f__00673_ (sg13g2_buf_16), Metal1 0.01 um  clkbuf_2_0__f__00673_/X      2.68              1.97
   =======  ==============================  =====================================================  ===========================  ================  ================

.. table-least-end

.. table-power-start

.. table:: Power by corner

   =======  ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============
   rate     activity  corner  V     clock network (mW)  registers (mW)  combinational (mW)  SRAMs (mW)  total (mW)  current (mA)
   =======  ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============
   120 MHz  workload  slow    1.08  9.8                 11.6            4.2                 19.7        45.3        41.9
   120 MHz  workload  typ     1.20  12.6                13.9            5.3                 24.2        56.1        46.7
   120 MHz  workload  fast    1.32  16.3                16.9            6.7                 31.6        71.5        54.2
   120 MHz  bound     slow    1.08  19.6                47.1            29.3                52.9        148.9       137.9
   120 MHz  bound     typ     1.20  25.2                60.6            37.4                67.2        190.3       158.6
   120 MHz  bound     fast    1.32  32.6                75.7            47.1                95.7        251.1       190.2
   133 MHz  workload  slow    1.08  10.9                12.9            4.7                 21.8        50.3        46.6
   133 MHz  workload  typ     1.20  14.0                15.5            5.9                 26.9        62.3        51.9
   133 MHz  workload  fast    1.32  18.0                18.8            7.5                 35.1        79.4        60.1
   133 MHz  bound     slow    1.08  21.6                52.2            32.6                58.8        165.2       152.9
   133 MHz  bound     typ     1.20  27.8                67.2            41.5                74.7        211.2       176.0
   133 MHz  bound     fast    1.32  35.9                83.9            52.3                106.4       278.5       211.0
   =======  ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============

.. table-power-end

.. table-feed-start

.. table:: Feed points

   =======  ========  ===  ======  ==========  ============  ===========  =========
   rate     activity  net  points  total (mA)  largest (mA)  at (um)      mean (mA)
   =======  ========  ===  ======  ==========  ============  ===========  =========
   120 MHz  workload  VDD  408     54.2        0.568         (1137, 975)  0.133
   120 MHz  workload  VSS  374     54.2        0.563         (721, 600)   0.145
   120 MHz  bound     VDD  408     190.2       1.359         (1893, 675)  0.466
   120 MHz  bound     VSS  374     190.2       1.186         (1855, 750)  0.509
   133 MHz  workload  VDD  408     60.1        0.631         (1137, 975)  0.147
   133 MHz  workload  VSS  374     60.1        0.626         (721, 600)   0.161
   133 MHz  bound     VDD  408     211.0       1.510         (1893, 675)  0.517
   133 MHz  bound     VSS  374     211.0       1.318         (1855, 750)  0.564
   =======  ========  ===  ======  ==========  ============  ===========  =========

.. table:: Feed points by region

   ===  ==========  ======  =====================  =======================  =====================  =======================
   net  region      points  total (mA) at 120 MHz  largest (mA) at 120 MHz  total (mA) at 133 MHz  largest (mA) at 133 MHz
   ===  ==========  ======  =====================  =======================  =====================  =======================
   VDD  north-west  44      18.19                  1.179                    20.21                  1.310
   VDD  north       48      20.97                  1.021                    23.29                  1.135
   VDD  north-east  44      20.40                  0.953                    22.66                  1.058
   VDD  west        44      27.41                  0.999                    30.26                  1.088
   VDD  centre      48      22.22                  0.988                    24.69                  1.097
   VDD  east        44      18.92                  1.359                    21.02                  1.510
   VDD  south-west  44      19.31                  1.006                    21.34                  1.106
   VDD  south       48      20.78                  0.708                    23.09                  0.786
   VDD  south-east  44      22.01                  0.915                    24.46                  1.016
   VSS  north-west  48      21.30                  0.975                    23.66                  1.083
   VSS  north       44      21.05                  0.855                    23.39                  0.950
   VSS  north-east  44      23.81                  0.873                    26.45                  0.970
   VSS  west        48      31.16                  1.018                    34.40                  1.105
   VSS  centre      44      18.94                  0.858                    21.04                  0.953
   VSS  east        44      21.81                  1.186                    24.24                  1.318
   VSS  south-west  36      14.75                  1.051                    16.30                  1.154
   VSS  south       33      17.86                  0.934                    19.85                  1.038
   VSS  south-east  33      19.53                  0.940                    21.70                  1.045
   ===  ==========  ======  =====================  =======================  =====================  =======================

.. table-feed-end

.. table-grid-start

.. table:: Supply grid

   =======  =========  ============================  ======  ============  =============  ============  ======  ===============================
   rate     layer      kind                          pieces  largest (mA)  limit (mA)     derated (mA)  margin  where (um)
   =======  =========  ============================  ======  ============  =============  ============  ======  ===============================
   120 MHz  Metal1     0.44 um rails, cell currents  31290   0.1324        0.440          0.163         1.23    VDD (758.68, 1285.20) right
   120 MHz  Metal1     0.44 um rails, grid analysis  16459   0.0103        0.440          0.163         15.88   VSS (2054.64, 585.90)
   120 MHz  Metal2     via array metal               1014    0.0037        0.880          0.326         88.96   VDD (13.99, 30.24)
   120 MHz  Metal3     via array metal               1014    0.0018        0.600          0.222         123.88  VDD (13.99, 30.24)
   120 MHz  Metal4     2.81 um SRAM pins             2976    0.0373        5.620          2.083         55.90   VSS (2536.51, 116.46)
   120 MHz  Metal4     4.42 um SRAM pins             1024    0.0338        8.840          3.276         97.04   VSS (642.13, 1307.92)
   120 MHz  Metal4     via array metal               1014    0.0021        0.600          0.222         104.15  VDD (13.99, 30.24)
   120 MHz  Metal5     1.20 um                       7757    0.0718        2.400          0.889         12.39   VDD (1812.69, 1292.16)
   120 MHz  Metal5     2.20 um                       12198   0.3069        4.400          1.631         5.31    VDD (1892.14, 367.80)
   120 MHz  Metal5     5.00 um                       148     0.0629        10.000         3.706         58.94   VSS (1628.08, 19.96)
   120 MHz  Metal5     via array metal               2276    0.0632        2.520          0.934         14.78   VSS (720.24, 1416.90)
   120 MHz  TopMetal1  2.20 um                       12258   0.8989        33.000         12.230        13.61   VDD (1892.68, 676.10)
   120 MHz  TopMetal1  5.00 um                       572     0.0488        75.000         27.796        569.47  VSS (2610.50, 321.30)
   120 MHz  TopMetal1  via array metal               38      0.5492        33.000         12.230        22.27   VDD (1892.68, 1276.10)
   120 MHz  Via1       arrays                        10114   0.0354        0.400 per cut  0.148         4.19    VDD (1892.68, 703.08), 5 cuts
   120 MHz  Via1       single cuts                   7030    0.0441        0.400 per cut  0.148         3.36    VSS (2054.64, 585.90), 1 cut
   120 MHz  Via2       arrays                        10114   0.0354        0.400 per cut  0.148         4.19    VDD (1892.68, 703.08), 5 cuts
   120 MHz  Via2       single cuts                   7030    0.0441        0.400 per cut  0.148         3.36    VSS (2054.64, 585.79), 1 cut
   120 MHz  Via3       arrays                        10114   0.0354        0.400 per cut  0.148         4.19    VDD (1892.68, 703.08), 5 cuts
   120 MHz  Via3       single cuts                   7030    0.0441        0.400 per cut  0.148         3.36    VSS (2054.64, 585.79), 1 cut
   120 MHz  Via4       arrays                        10114   0.0354        0.400 per cut  0.148         4.19    VDD (1892.68, 703.08), 5 cuts
   120 MHz  Via4       arrays at SRAM pins           11296   0.0074        0.400 per cut  0.148         20.01   VDD (2198.89, 1276.35), 12 cuts
   120 MHz  Via4       single cuts                   7030    0.0441        0.400 per cut  0.148         3.36    VSS (2054.64, 585.79), 1 cut
   120 MHz  TopVia1    arrays                        11952   0.1143        1.400 per cut  0.519         4.54    VDD (1892.68, 367.80), 4 cuts
   133 MHz  Metal1     0.44 um rails, cell currents  31290   0.1471        0.440          0.163         1.11    VDD (758.68, 1285.20) right
   133 MHz  Metal1     0.44 um rails, grid analysis  16459   0.0114        0.440          0.163         14.29   VSS (2054.64, 585.90)
   133 MHz  Metal2     via array metal               1014    0.0041        0.880          0.326         80.07   VDD (13.99, 30.24)
   133 MHz  Metal3     via array metal               1014    0.0020        0.600          0.222         111.46  VDD (13.99, 30.24)
   133 MHz  Metal4     2.81 um SRAM pins             2976    0.0414        5.620          2.083         50.31   VSS (2536.51, 116.46)
   133 MHz  Metal4     4.42 um SRAM pins             1024    0.0375        8.840          3.276         87.34   VSS (642.13, 1307.92)
   133 MHz  Metal4     via array metal               1014    0.0024        0.600          0.222         93.75   VDD (13.99, 30.24)
   133 MHz  Metal5     1.20 um                       7757    0.0798        2.400          0.889         11.15   VDD (1812.69, 1292.16)
   133 MHz  Metal5     2.20 um                       12198   0.3410        4.400          1.631         4.78    VDD (1892.14, 367.80)
   133 MHz  Metal5     5.00 um                       148     0.0699        10.000         3.706         53.05   VSS (1628.08, 19.96)
   133 MHz  Metal5     via array metal               2276    0.0702        2.520          0.934         13.30   VSS (720.24, 1416.90)
   133 MHz  TopMetal1  2.20 um                       12258   0.9988        33.000         12.230        12.24   VDD (1892.68, 676.10)
   133 MHz  TopMetal1  5.00 um                       572     0.0542        75.000         27.796        512.56  VSS (2610.50, 321.30)
   133 MHz  TopMetal1  via array metal               38      0.6102        33.000         12.230        20.04   VDD (1892.68, 1276.10)
   133 MHz  Via1       arrays                        10114   0.0393        0.400 per cut  0.148         3.77    VDD (1892.68, 703.08), 5 cuts
   133 MHz  Via1       single cuts                   7030    0.0490        0.400 per cut  0.148         3.02    VSS (2054.64, 585.90), 1 cut
   133 MHz  Via2       arrays                        10114   0.0393        0.400 per cut  0.148         3.77    VDD (1892.68, 703.08), 5 cuts
   133 MHz  Via2       single cuts                   7030    0.0490        0.400 per cut  0.148         3.02    VSS (2054.64, 585.79), 1 cut
   133 MHz  Via3       arrays                        10114   0.0393        0.400 per cut  0.148         3.77    VDD (1892.68, 703.08), 5 cuts
   133 MHz  Via3       single cuts                   7030    0.0490        0.400 per cut  0.148         3.02    VSS (2054.64, 585.79), 1 cut
   133 MHz  Via4       arrays                        10114   0.0393        0.400 per cut  0.148         3.77    VDD (1892.68, 703.08), 5 cuts
   133 MHz  Via4       arrays at SRAM pins           11296   0.0082        0.400 per cut  0.148         18.01   VDD (2198.89, 1276.35), 12 cuts
   133 MHz  Via4       single cuts                   7030    0.0490        0.400 per cut  0.148         3.02    VSS (2054.64, 585.79), 1 cut
   133 MHz  TopVia1    arrays                        11952   0.1270        1.400 per cut  0.519         4.09    VDD (1892.68, 367.80), 4 cuts
   =======  =========  ============================  ======  ============  =============  ============  ======  ===============================

.. table-grid-end

.. table-clock-start

.. table:: Clock nets by part

   =======  =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================
   rate     clock  part   nets  largest C (pF)  largest average (mA)  least margin                its narrowest wire  wire margin  via margin  largest RMS (mA)
   =======  =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================
   120 MHz  clk    trunk  5     0.143           0.0227                clk_root_out                Metal2 0.20 um      9.79         6.53        0.513
   120 MHz  clk    tree   226   0.197           0.0312                clknet_1_0__f_clk_root_out  Metal2 0.20 um      7.14         4.76        0.625
   120 MHz  clk    gated  1092  0.396           0.0627                clknet_2_0__f__00673_       Metal1 0.01 um      2.19         2.43        0.961
   120 MHz  hclk   tree   16    0.074           0.0064                hclk                        Metal2 0.20 um      34.67        23.11       0.191
   120 MHz  hclk   gated  147   0.365           0.0318                clknet_3_5__f__00652_       Metal1 0.16 um      4.26         4.74        0.669
   133 MHz  clk    trunk  5     0.143           0.0252                clk_root_out                Metal2 0.20 um      8.81         5.87        0.541
   133 MHz  clk    tree   226   0.197           0.0346                clknet_1_0__f_clk_root_out  Metal2 0.20 um      6.42         4.28        0.659
   133 MHz  clk    gated  1092  0.396           0.0696                clknet_2_0__f__00673_       Metal1 0.01 um      1.97         2.19        1.013
   133 MHz  hclk   tree   16    0.074           0.0064                hclk                        Metal2 0.20 um      34.67        23.11       0.191
   133 MHz  hclk   gated  147   0.365           0.0318                clknet_3_5__f__00652_       Metal1 0.16 um      4.26         4.74        0.669
   =======  =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================

.. table:: Clock nets

   =======  ======================  =====  =============  ======  ============  ==============  ============  ===========  ==========  ========
   rate     net                     clock  driver         C (pF)  average (mA)  narrowest wire  derated (mA)  wire margin  via margin  RMS (mA)
   =======  ======================  =====  =============  ======  ============  ==============  ============  ===========  ==========  ========
   120 MHz  clknet_2_0__f__00673_   clk    sg13g2_buf_16  0.385   0.0610        Metal1 0.01 um  0.133         2.19         2.43        0.943
   120 MHz  clknet_4_3__f__00663_   clk    sg13g2_inv_16  0.374   0.0592        Metal1 0.16 um  0.133         2.25         2.51        0.865
   120 MHz  clknet_4_5__f__00649_   clk    sg13g2_inv_16  0.373   0.0590        Metal1 0.16 um  0.133         2.26         2.51        0.923
   120 MHz  clknet_4_12__f__00665_  clk    sg13g2_inv_16  0.369   0.0584        Metal1 0.16 um  0.133         2.28         2.54        0.891
   120 MHz  clknet_4_7__f__00665_   clk    sg13g2_inv_16  0.368   0.0582        Metal1 0.16 um  0.133         2.29         2.55        0.881
   120 MHz  clknet_4_12__f__00662_  clk    sg13g2_inv_16  0.362   0.0573        Metal1 0.16 um  0.133         2.33         2.59        0.861
   120 MHz  clknet_4_8__f__00663_   clk    sg13g2_inv_16  0.362   0.0573        Metal1 0.16 um  0.133         2.33         2.59        0.846
   120 MHz  clknet_4_8__f__00649_   clk    sg13g2_inv_16  0.360   0.0570        Metal1 0.16 um  0.133         2.34         2.60        0.901
   133 MHz  clknet_2_0__f__00673_   clk    sg13g2_buf_16  0.385   0.0678        Metal1 0.01 um  0.133         1.97         2.19        0.994
   133 MHz  clknet_4_3__f__00663_   clk    sg13g2_inv_16  0.374   0.0657        Metal1 0.16 um  0.133         2.03         2.25        0.912
   133 MHz  clknet_4_5__f__00649_   clk    sg13g2_inv_16  0.373   0.0656        Metal1 0.16 um  0.133         2.03         2.26        0.973
   133 MHz  clknet_4_12__f__00665_  clk    sg13g2_inv_16  0.369   0.0649        Metal1 0.16 um  0.133         2.06         2.28        0.940
   133 MHz  clknet_4_7__f__00665_   clk    sg13g2_inv_16  0.368   0.0647        Metal1 0.16 um  0.133         2.06         2.29        0.928
   133 MHz  clknet_4_12__f__00662_  clk    sg13g2_inv_16  0.362   0.0637        Metal1 0.16 um  0.133         2.10         2.33        0.908
   133 MHz  clknet_4_8__f__00663_   clk    sg13g2_inv_16  0.362   0.0637        Metal1 0.16 um  0.133         2.10         2.33        0.892
   133 MHz  clknet_4_8__f__00649_   clk    sg13g2_inv_16  0.360   0.0634        Metal1 0.16 um  0.133         2.11         2.34        0.950
   =======  ======================  =====  =============  ======  ============  ==============  ============  ===========  ==========  ========

.. table-clock-end

