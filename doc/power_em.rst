.. Written by checks/em_check.py (make em) from the final layout.

.. table-least-start

.. table:: Least margins

   ==============================  =====================================================  ===========================  ================  ================
   figure                          least margin                                           where                        margin at 0.5 eV  margin at 0.9 eV
   ==============================  =====================================================  ===========================  ================  ================
   supply grid, workload activity  Metal1 0.44 um rails, cell currents                    VSS (494.08, 691.74) left    1.88              1.38
   supply grid, bound activity     Metal1 0.44 um rails, cell currents                    VDD (758.68, 1428.84) right  1.52              1.12
   clock nets                      clknet_4_2__f__00663_ (sg13g2_inv_16), Metal1 0.16 um  clkbuf_4_2__f__00663_/Y      2.90              2.13
   ==============================  =====================================================  ===========================  ================  ================

.. table-least-end

.. table-power-start

.. table:: Power by corner

   ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============
   activity  corner  V     clock network (mW)  registers (mW)  combinational (mW)  SRAMs (mW)  total (mW)  current (mA)
   ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============
   workload  slow    1.08  9.9                 11.6            4.3                 19.7        45.4        42.1
   workload  typ     1.20  12.8                13.9            5.4                 24.2        56.3        46.9
   workload  fast    1.32  16.5                16.8            6.8                 31.6        71.7        54.3
   bound     slow    1.08  19.1                47.0            29.6                52.9        148.6       137.6
   bound     typ     1.20  24.6                60.5            37.7                67.2        190.0       158.3
   bound     fast    1.32  31.8                75.5            47.6                95.7        250.6       189.9
   ========  ======  ====  ==================  ==============  ==================  ==========  ==========  ============

.. table-power-end

.. table-feed-start

.. table:: Feed points

   ========  ===  ======  ==========  ============  ===========  =========
   activity  net  points  total (mA)  largest (mA)  at (um)      mean (mA)
   ========  ===  ======  ==========  ============  ===========  =========
   workload  VDD  408     54.3        0.566         (759, 675)   0.133
   workload  VSS  374     54.3        0.594         (721, 600)   0.145
   bound     VDD  408     189.9       1.347         (2119, 825)  0.465
   bound     VSS  374     189.9       1.326         (2157, 750)  0.508
   ========  ===  ======  ==========  ============  ===========  =========

.. table:: Feed points by region

   ===  ==========  ======  ==========  ============
   net  region      points  total (mA)  largest (mA)
   ===  ==========  ======  ==========  ============
   VDD  north-west  44      18.72       1.164
   VDD  north       48      21.02       1.092
   VDD  north-east  44      20.60       0.995
   VDD  west        44      28.67       1.006
   VDD  centre      48      20.95       0.868
   VDD  east        44      20.43       1.347
   VDD  south-west  44      17.95       0.978
   VDD  south       48      21.15       0.778
   VDD  south-east  44      20.37       0.913
   VSS  north-west  48      21.92       1.108
   VSS  north       44      21.00       0.859
   VSS  north-east  44      24.01       0.838
   VSS  west        48      32.18       1.001
   VSS  centre      44      18.05       0.803
   VSS  east        44      22.05       1.326
   VSS  south-west  36      13.51       0.973
   VSS  south       33      17.64       0.925
   VSS  south-east  33      19.50       0.934
   ===  ==========  ======  ==========  ============

.. table-feed-end

.. table-grid-start

.. table:: Supply grid

   =========  ============================  ======  ============  =============  ============  ======  ===============================
   layer      kind                          pieces  largest (mA)  limit (mA)     derated (mA)  margin  where (um)
   =========  ============================  ======  ============  =============  ============  ======  ===============================
   Metal1     0.44 um rails, cell currents  31298   0.1457        0.440          0.163         1.12    VDD (758.68, 1428.84) right
   Metal1     0.44 um rails, grid analysis  16459   0.0100        0.440          0.163         16.23   VSS (585.84, 669.06)
   Metal2     via array metal               1014    0.0039        0.880          0.326         83.54   VDD (13.99, 476.28)
   Metal3     via array metal               1014    0.0019        0.600          0.222         116.30  VDD (13.99, 476.28)
   Metal4     2.81 um SRAM pins             2976    0.0371        5.620          2.083         56.11   VSS (2536.51, 116.46)
   Metal4     4.42 um SRAM pins             1024    0.0338        8.840          3.276         96.96   VSS (642.13, 1307.92)
   Metal4     via array metal               1014    0.0023        0.600          0.222         97.83   VDD (13.99, 476.28)
   Metal5     1.20 um                       7757    0.0930        2.400          0.889         9.56    VDD (2119.48, 793.20)
   Metal5     2.20 um                       12198   0.3069        4.400          1.631         5.31    VDD (1892.14, 216.46)
   Metal5     5.00 um                       148     0.0628        10.000         3.706         59.06   VSS (1628.08, 19.96)
   Metal5     via array metal               2276    0.0652        2.520          0.934         14.33   VSS (1929.84, 1001.10)
   TopMetal1  2.20 um                       12258   0.8284        33.000         12.230        14.76   VSS (2157.28, 751.10)
   TopMetal1  5.00 um                       572     0.0413        75.000         27.796        673.35  VSS (2610.50, 321.30)
   TopMetal1  via array metal               38      0.5587        33.000         12.230        21.89   VDD (1892.68, 1276.10)
   Via1       arrays                        10114   0.0325        0.400 per cut  0.148         4.56    VSS (2157.28, 790.02), 5 cuts
   Via1       single cuts                   7030    0.0470        0.400 per cut  0.148         3.15    VDD (2112.24, 793.80), 1 cut
   Via2       arrays                        10114   0.0325        0.400 per cut  0.148         4.56    VSS (2157.28, 790.02), 5 cuts
   Via2       single cuts                   7030    0.0470        0.400 per cut  0.148         3.15    VDD (2112.24, 793.69), 1 cut
   Via3       arrays                        10114   0.0325        0.400 per cut  0.148         4.56    VSS (2157.28, 790.02), 5 cuts
   Via3       single cuts                   7030    0.0470        0.400 per cut  0.148         3.15    VDD (2112.24, 793.69), 1 cut
   Via4       arrays                        10114   0.0325        0.400 per cut  0.148         4.56    VSS (2157.28, 790.02), 5 cuts
   Via4       arrays at SRAM pins           11296   0.0074        0.400 per cut  0.148         19.92   VDD (2198.89, 1276.35), 12 cuts
   Via4       single cuts                   7030    0.0470        0.400 per cut  0.148         3.15    VDD (2112.24, 793.69), 1 cut
   TopVia1    arrays                        11952   0.1141        1.400 per cut  0.519         4.55    VDD (1892.68, 367.80), 4 cuts
   =========  ============================  ======  ============  =============  ============  ======  ===============================

.. table-grid-end

.. table-clock-start

.. table:: Clock nets by part

   =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================
   clock  part   nets  largest C (pF)  largest average (mA)  least margin                its narrowest wire  wire margin  via margin  largest RMS (mA)
   =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================
   clk    trunk  5     0.208           0.0329                clk_root_out                Metal2 0.20 um      6.76         4.51        0.645
   clk    tree   260   0.174           0.0276                clknet_leaf_0_clk_root_out  Metal2 0.20 um      8.05         5.36        0.578
   clk    gated  1071  0.395           0.0626                clknet_4_2__f__00663_       Metal1 0.16 um      2.13         2.37        0.972
   hclk   tree   18    0.074           0.0065                hclk                        Metal1 0.16 um      20.61        22.90       0.232
   hclk   gated  143   0.362           0.0315                clknet_3_1__f__00652_       Metal1 0.16 um      4.23         4.71        0.661
   =====  =====  ====  ==============  ====================  ==========================  ==================  ===========  ==========  ================

.. table:: Clock nets

   ====  =====  ======  ======  ============  ==========================  ==============  ===========  ==========  ========
   net   clock  driver  C (pF)  average (mA)  narrowest wire              derated (mA)    wire margin  via margin  RMS (mA)
   ====  =====  ======  ======  ============  ==========================  ==============  ===========  ==========  ========
   clk   trunk  5       0.208   0.0329        clk_root_out                Metal2 0.20 um  6.76         4.51        0.645
   clk   tree   260     0.174   0.0276        clknet_leaf_0_clk_root_out  Metal2 0.20 um  8.05         5.36        0.578
   clk   gated  1071    0.395   0.0626        clknet_4_2__f__00663_       Metal1 0.16 um  2.13         2.37        0.972
   hclk  tree   18      0.074   0.0065        hclk                        Metal1 0.16 um  20.61        22.90       0.232
   hclk  gated  143     0.362   0.0315        clknet_3_1__f__00652_       Metal1 0.16 um  4.23         4.71        0.661
   ====  =====  ======  ======  ============  ==========================  ==============  ===========  ==========  ========

.. table-clock-end

