Release 2.0: power breakdown
============================

The tables below were printed by ``scripts/power_table.py`` from the
sign-off runs of rebuild-17 (after) and of rebuild-14, release 1.5 (before,
the spun top ``cornice_eco2``), with::

  python3 scripts/power_table.py --partition build/signoff/endpoint_partition \
    --top build/signoff/cornice --before-partition REBUILD_14/signoff/endpoint_partition \
    --before-top REBUILD_14/signoff/cornice_eco2

They are the script's output, unedited. The 2.0 workload reads the
configuration descriptor every 5.0 us, so the descriptor memories now pulse
115 and 103 times in the run; 1.5's workload never accessed them. The
partition's power fell by 0.4% and the block's rose by 0.2%.

Power by component
------------------

==============  =======================================================  =====================================================
Component (mW)                                       endpoint_partition                                                cornice
==============  =======================================================  =====================================================
internal                                                          2.680                                                  2.902
switching                                                         0.887                                                  1.369
leakage                                                           1.294                                                  0.275
clock                                                             0.703                                                  1.055
sequential                                                        1.812                                                  2.229
combinational                                                     0.427                                                  0.977
macro                                                            21.919                                                104.728
pad                                                               0.000                                                  0.000
total                                                            24.861                                                108.989
workload (ns)                                                   22375.9                                                22375.9
total item      24.86 mW on the run test=workload, mode func, corner TT  109 mW on the run test=workload, mode func, corner TT
==============  =======================================================  =====================================================

endpoint_partition by unit
--------------------------

=====================================  =====  ========  =========  =======  ==========  =========
Row                                    Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
=====================================  =====  ========  =========  =======  ==========  =========
fakeregfile_128x64, Liberty               10     0.619      0.011    1.289       1.919        7.7
fakeregfile_128x64, fixed 10 x 2.0 mW     10                                    20.000       80.4
clock tree                                74     0.163      0.531    0.000       0.694        2.8
clock gates                               18     0.009      0.000    0.000       0.009        0.0
hold buffers                            1498     0.048      0.067    0.000       0.115        0.5
repair buffers                           489     0.023      0.214    0.000       0.237        1.0
port and scan buffers                    367     0.008      0.008    0.000       0.016        0.1
unit g_context[0]                        194     0.063      0.000    0.000       0.063        0.3
unit g_context[1]                        179     0.048      0.000    0.000       0.049        0.2
unit g_context[2]                        194     0.062      0.000    0.000       0.062        0.2
unit g_context[3]                        179     0.048      0.000    0.000       0.048        0.2
unit g_context[4]                        194     0.065      0.000    0.000       0.065        0.3
unit u_engine                           1057     1.352      0.003    0.000       1.355        5.5
flat cells                              5595     0.173      0.052    0.004       0.228        0.9
tap, filler and decap                  15660     0.000      0.000    0.000       0.000        0.0
=====================================  =====  ========  =========  =======  ==========  =========

Sum of rows 24.861 mW, power_mw 24.861 mW, difference -0.0000 mW

endpoint_partition macro clock pins
-----------------------------------

============================================  ========================================  =================  =============  ===========
Macro                                                                       Clock pins  Pulses in the run  Internal (mW)  pJ per edge
============================================  ========================================  =================  =============  ===========
g_context[0].u_buffer.g_ram[0].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[0].u_buffer.g_ram[1].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[1].u_buffer.g_ram[0].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[1].u_buffer.g_ram[1].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[2].u_buffer.g_ram[0].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[2].u_buffer.g_ram[1].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[3].u_buffer.g_ram[0].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[3].u_buffer.g_ram[1].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[4].u_buffer.g_ram[0].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
g_context[4].u_buffer.g_ram[1].u_ram.u_macro  rclk gated 11.4 MHz, wclk gated 11.4 MHz          256 + 256         0.0619       1.3516
============================================  ========================================  =================  =============  ===========

cornice by unit
---------------

================================  =====  ========  =========  =======  ==========  =========
Row                               Cells  Internal  Switching  Leakage  Total (mW)  Share (%)
================================  =====  ========  =========  =======  ==========  =========
fakeram_256x64, Liberty               2     0.027      0.000    0.258       0.285        0.3
fakeram_256x64, fixed 2 x 2.5 mW      2                                     5.000        4.6
clock tree                          234     0.320      0.721    0.000       1.041        1.0
clock gates                          26     0.011      0.002    0.000       0.013        0.0
hold buffers                       2570     0.078      0.033    0.000       0.112        0.1
repair buffers                     6468     0.157      0.306    0.009       0.471        0.4
port and scan buffers               363     0.018      0.013    0.000       0.031        0.0
unit u_clock_reset                   21     0.026      0.001    0.000       0.027        0.0
unit u_control_engine               586     0.456      0.000    0.000       0.456        0.4
unit u_east_mux                    2157     0.177      0.016    0.001       0.194        0.2
unit u_rx_parser                    438     0.665      0.060    0.000       0.725        0.7
unit u_tx_builder                   536     0.758      0.026    0.001       0.785        0.7
flat cells                         8100     0.209      0.191    0.006       0.405        0.4
tap, filler and decap             55918     0.000      0.000    0.000       0.000        0.0
partition u_partition_0               1                                    24.861       22.8
partition u_partition_1               1                                    24.861       22.8
partition u_partition_2               1                                    24.861       22.8
partition u_partition_3               1                                    24.861       22.8
================================  =====  ========  =========  =======  ==========  =========

Sum of rows 108.989 mW, power_mw 108.989 mW, difference +0.0000 mW
Own cells and macros of the top 9.545 mW, 4 partitions 99.444 mW

cornice macro clock pins
------------------------

=========================================  =================  =================  =============  ===========
Macro                                             Clock pins  Pulses in the run  Internal (mW)  pJ per edge
=========================================  =================  =================  =============  ===========
u_control_engine.u_descriptor_ram.u_ram_0  clk gated 5.1 MHz                115         0.0141       1.3691
u_control_engine.u_descriptor_ram.u_ram_1  clk gated 4.6 MHz                103         0.0126       1.3704
=========================================  =================  =================  =============  ===========

Sum of rows 24.954 mW, power_mw 24.954 mW, difference -0.0000 mW
Sum of rows 108.764 mW, power_mw 108.764 mW, difference -0.0000 mW
endpoint_partition against endpoint_partition
---------------------------------------------

=====================================  ======  ======  ======  ==========
Row (mW)                               Before   After  Change  Change (%)
=====================================  ======  ======  ======  ==========
internal                                2.735   2.680  -0.055        -2.0
switching                               0.927   0.887  -0.039        -4.2
leakage                                 1.293   1.294  +0.001        +0.1
clock                                   0.781   0.703  -0.078       -10.0
sequential                              1.804   1.812  +0.007        +0.4
combinational                           0.423   0.427  +0.004        +1.0
macro                                  21.945  21.919  -0.027        -0.1
pad                                     0.000   0.000  +0.000
total                                  24.954  24.861  -0.093        -0.4
fakeregfile_128x64, Liberty             1.945   1.919  -0.027        -1.4
fakeregfile_128x64, fixed 10 x 2.0 mW  20.000  20.000  +0.000        +0.0
clock tree                              0.773   0.694  -0.079       -10.3
clock gates                             0.008   0.009  +0.001       +17.2
hold buffers                            0.088   0.115  +0.027       +30.7
repair buffers                          0.232   0.237  +0.005        +2.2
port and scan buffers                   0.016   0.016  +0.000        +2.7
unit g_context[0]                       0.064   0.063  -0.001        -1.6
unit g_context[1]                       0.049   0.049  -0.001        -1.4
unit g_context[2]                       0.062   0.062  +0.000        -0.1
unit g_context[3]                       0.048   0.048  +0.000        +0.5
unit g_context[4]                       0.064   0.065  +0.001        +2.0
unit u_engine                           1.342   1.355  +0.014        +1.0
flat cells                              0.263   0.228  -0.035       -13.1
tap, filler and decap                   0.000   0.000  +0.000
=====================================  ======  ======  ======  ==========

cornice against cornice (cornice_eco2)
--------------------------------------

================================  =======  =======  ======  ==========
Row (mW)                           Before    After  Change  Change (%)
================================  =======  =======  ======  ==========
internal                            2.462    2.902  +0.440       +17.9
switching                           1.219    1.369  +0.150       +12.3
leakage                             0.266    0.275  +0.009        +3.4
clock                               0.895    1.055  +0.160       +17.8
sequential                          1.924    2.229  +0.305       +15.9
combinational                       0.870    0.977  +0.107       +12.3
macro                             105.075  104.728  -0.347        -0.3
pad                                 0.000    0.000  +0.000
total                             108.764  108.989  +0.225        +0.2
fakeram_256x64, Liberty             0.258    0.285  +0.027       +10.4
fakeram_256x64, fixed 2 x 2.5 mW    5.000    5.000  +0.000        +0.0
clock tree                          0.883    1.041  +0.159       +18.0
clock gates                         0.012    0.013  +0.001        +7.7
hold buffers                        0.072    0.112  +0.039       +54.3
repair buffers                      0.414    0.471  +0.058       +13.9
port and scan buffers               0.028    0.031  +0.003       +10.8
unit u_clock_reset                  0.026    0.027  +0.001        +2.1
unit u_control_engine               0.254    0.456  +0.203       +80.0
unit u_east_mux                     0.174    0.194  +0.021       +11.9
unit u_rx_parser                    0.673    0.725  +0.052        +7.8
unit u_tx_builder                   0.758    0.785  +0.026        +3.5
flat cells                          0.395    0.405  +0.010        +2.5
tap, filler and decap               0.000    0.000  +0.000
partition u_partition_0            24.954   24.861  -0.093        -0.4
partition u_partition_1            24.954   24.861  -0.093        -0.4
partition u_partition_2            24.954   24.861  -0.093        -0.4
partition u_partition_3            24.954   24.861  -0.093        -0.4
================================  =======  =======  ======  ==========

