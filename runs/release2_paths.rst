Release 2.0: worst paths and clock figures
==========================================

Release 2.0 is commit b13c19f, whose frozen layout and kit-update ECO were
signed off in run 92. The paths and clock figures below come from the
release runs on run 92's build, ``signoff run --release`` with the checkout
at commit 8080d63 (b13c19f with run 92's recorded figures) and nothing
rebuilt. They were read from the release runs' output folders,
``build/release_frozen`` and ``build/release_eco``, in the timing reports of
each mode and corner and in each run's ``report.json``. Both runs ended in
SIGNOFF PASS.

The worst slacks equal run 92's figures in ``runs/signoff.csv``. Setup at ss
is worst in the func mode for both layouts. The worst hold path at ff is the
same path with the same slack in the func and shift modes.

.. list-table:: Worst slacks of the release runs
   :header-rows: 1

   * - Figure
     - Frozen layout
     - Kit-update ECO
   * - setup at ss_100C_1v60, func
     - +0.9647 ns
     - +0.8800 ns
   * - setup at ss_100C_1v60, shift
     - +1.7143 ns
     - +1.5602 ns
   * - hold at ff_n40C_1v95, func and shift
     - +0.0483 ns
     - +0.0608 ns
   * - run 92, setup at ss; hold at ff
     - +0.965; +0.048 ns
     - +0.880; +0.061 ns

Setup at ss, frozen layout
--------------------------

The path runs inside fit engine 1, from ``side_right[3]`` to ``sum_y[13]``.
Six full adders (``fa_2``) in series take 5.94 ns of the 9.76 ns from the
launch register's clock pin to D, after an ``and2_4`` that drives 24 loads
(0.78 ns). The two registers are clocked from separate trunk branches below
the root buffer, and the capture clock arrives at 3.9211 ns against the
launch clock's 4.4818 ns. That is 0.56 ns earlier, of which 0.07 ns comes
back as reconvergence pessimism. The capture register's setup time is
0.89 ns.

From ``timing/func/ss_100C_1v60/setup.rpt``::

    Startpoint: g_fit[1].u_fit.side_right[3]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_fit[1].u_fit.sum_y[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   43.9398    0.2048    0.1606    0.1606 ^ clk (in)
         2  271.7743    0.4211    0.5706    0.7312 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  189.1187    0.3021    0.6093    1.3405 ^ clock_trunk_clk_1/X (sky130_fd_sc_hd__clkbuf_16)
         4  198.6147    0.3143    0.6244    1.9649 ^ clock_trunk_clk_2/X (sky130_fd_sc_hd__clkbuf_16)
         4  247.4752    0.3847    0.6191    2.5840 ^ clock_trunk_clk_3/X (sky130_fd_sc_hd__clkbuf_16)
         4  141.8384    0.2377    0.5543    3.1383 ^ clock_trunk_clk_4/X (sky130_fd_sc_hd__clkbuf_16)
         6   85.6265    0.1560    0.4010    3.5394 ^ clock_trunk_clk_hub_61/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.4124    0.0890    0.3591    3.8985 ^ g_fit[1].u_fit.u_clock_gate.u_cell_copy_18/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         6   69.4415    0.1336    0.3056    4.2041 ^ clkbuf_0_g_fit_1__u_fit_u_clock_gate_u_cell_copy_18_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         9   28.3530    0.0782    0.2769    4.4810 ^ clkbuf_leaf_4_g_fit_1__u_fit_u_clock_gate_u_cell_copy_18_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0782    0.0008    4.4818 ^ g_fit[1].u_fit.side_right[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
         5   16.6404    0.2690    0.8575    5.3393 ^ g_fit[1].u_fit.side_right[3]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
        24  130.5036    0.5952    0.7844    6.1238 ^ g_fit[1].u_fit._08086_/X (sky130_fd_sc_hd__and2_4)
         1    7.4458    0.0855    0.5752    6.6990 ^ g_fit[1].u_fit._11027_/X (sky130_fd_sc_hd__and2_4)
         1    7.1530    0.1607    0.9697    7.6687 v g_fit[1].u_fit._11029_/SUM (sky130_fd_sc_hd__fa_2)
         1    6.6092    0.1309    0.8144    8.4831 v g_fit[1].u_fit._11041_/COUT (sky130_fd_sc_hd__fa_2)
         1    7.8334    0.1247    1.1424    9.6256 ^ g_fit[1].u_fit._11042_/SUM (sky130_fd_sc_hd__fa_2)
         1    5.6680    0.1536    0.9647   10.5903 v g_fit[1].u_fit._11044_/SUM (sky130_fd_sc_hd__fa_2)
         3   19.2745    0.2076    1.2377   11.8280 ^ g_fit[1].u_fit._11054_/SUM (sky130_fd_sc_hd__fa_2)
         1   10.1170    0.0902    0.3686   12.1966 ^ g_fit[1].u_fit._11076_/X (sky130_fd_sc_hd__and2_4)
         2   10.1824    0.1059    0.1530   12.3496 v g_fit[1].u_fit._11077_/Y (sky130_fd_sc_hd__o22ai_4)
         1    6.1227    0.0896    0.2579   12.6076 v g_fit[1].u_fit._11090_/Y (sky130_fd_sc_hd__o2bb2ai_2)
         3   14.8110    0.1752    0.8111   13.4186 v g_fit[1].u_fit._11091_/COUT (sky130_fd_sc_hd__fa_2)
         3   13.3187    0.3223    0.4072   13.8258 ^ g_fit[1].u_fit._11108_/Y (sky130_fd_sc_hd__a32oi_4)
         1    6.5024    0.1105    0.1951   14.0209 v remap55652/Y (sky130_fd_sc_hd__nand2_2)
         1    2.0341    0.0803    0.2223   14.2432 v g_fit[1].u_fit._11116_/Y (sky130_fd_sc_hd__xnor2_1)
                        0.0803    0.0000   14.2433 v g_fit[1].u_fit.sum_y[13]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
                                           14.2433   data arrival time

                                 12.4750   12.4750   clock clk (rise edge)
                                  0.0000   12.4750   clock source latency
         1   43.9398    0.2048    0.1453   12.6203 ^ clk (in)
         2  271.7743    0.4211    0.5163   13.1366 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  243.2739    0.3793    0.5979   13.7344 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         4  167.3308    0.2767    0.5092   14.2436 ^ clock_trunk_clk_8/X (sky130_fd_sc_hd__clkbuf_16)
         4  242.9019    0.3782    0.5650   14.8086 ^ clock_trunk_clk_9/X (sky130_fd_sc_hd__clkbuf_16)
         2   80.2909    0.1504    0.4202   15.2288 ^ clock_trunk_clk_9_branch_0_hub/X (sky130_fd_sc_hd__clkbuf_16)
         6   88.7692    0.1603    0.3247   15.5535 ^ clock_trunk_clk_hub_57/X (sky130_fd_sc_hd__clkbuf_16)
         1   10.0978    0.0915    0.3318   15.8853 ^ g_fit[1].u_fit.u_clock_gate.u_cell_copy_7/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         4   54.0443    0.1125    0.2618   16.1471 ^ clkbuf_0_g_fit_1__u_fit_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
        10   32.1553    0.0835    0.2465   16.3936 ^ clkbuf_leaf_2_g_fit_1__u_fit_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0836    0.0025   16.3961 ^ g_fit[1].u_fit.sum_y[13]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
                                 -0.3700   16.0261   clock uncertainty
                                  0.0696   16.0958   clock reconvergence pessimism
                                 -0.8878   15.2080   library setup time
                                           15.2080   data required time
    -------------------------------------------------------------------------------------
                                           15.2080   data required time
                                          -14.2433   data arrival time
    -------------------------------------------------------------------------------------
                                            0.9647   slack (MET)

Setup at ss, kit-update ECO
---------------------------

The ECO's worst path ends at the same register, from ``side_right[6]``. It
also passes six full adders in series, five of them the frozen path's cells,
and they take 5.91 ns of the 9.83 ns from the launch register's clock pin to
D. The start register's clock-to-output takes 0.96 ns, and its output then
drives an ``and2_4`` and a ``buf_12`` with 16 loads (0.98 ns together). The capture clock arrives
0.58 ns before the launch clock (4.0795 against 4.6575 ns), of which
0.07 ns comes back as reconvergence pessimism.

From ``timing/func/ss_100C_1v60/setup.rpt``::

    Startpoint: g_fit[1].u_fit.side_right[6]$_DFFE_PP_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_fit[1].u_fit.sum_y[13]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   46.6286    0.2160    0.1692    0.1692 ^ clk (in)
         2  294.5849    0.4542    0.5990    0.7681 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  206.8980    0.3274    0.6448    1.4129 ^ clock_trunk_clk_1/X (sky130_fd_sc_hd__clkbuf_16)
         4  210.5660    0.3317    0.6552    2.0681 ^ clock_trunk_clk_2/X (sky130_fd_sc_hd__clkbuf_16)
         4  265.2378    0.4105    0.6460    2.7141 ^ clock_trunk_clk_3/X (sky130_fd_sc_hd__clkbuf_16)
         4  150.3928    0.2501    0.5775    3.2917 ^ clock_trunk_clk_4/X (sky130_fd_sc_hd__clkbuf_16)
         6   91.2140    0.1640    0.4131    3.7047 ^ clock_trunk_clk_hub_61/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.5643    0.0895    0.3630    4.0677 ^ g_fit[1].u_fit.u_clock_gate.u_cell_copy_18/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         6   71.3306    0.1362    0.3080    4.3757 ^ clkbuf_0_g_fit_1__u_fit_u_clock_gate_u_cell_copy_18_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         9   29.7714    0.0801    0.2803    4.6560 ^ clkbuf_leaf_4_g_fit_1__u_fit_u_clock_gate_u_cell_copy_18_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0802    0.0015    4.6575 ^ g_fit[1].u_fit.side_right[6]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
         4   25.9731    0.3938    0.9585    5.6160 ^ g_fit[1].u_fit.side_right[6]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
        10   52.7482    0.2648    0.6018    6.2178 ^ g_fit[1].u_fit._08079_/X (sky130_fd_sc_hd__and2_4)
        16  100.7916    0.1945    0.3775    6.5953 ^ load_slew50969/X (sky130_fd_sc_hd__buf_12)
         1    7.8772    0.0820    0.3756    6.9709 ^ g_fit[1].u_fit._11022_/X (sky130_fd_sc_hd__and2_4)
         1    6.7757    0.1592    0.9657    7.9366 v g_fit[1].u_fit._11025_/SUM (sky130_fd_sc_hd__fa_2)
         1    6.8184    0.1316    0.7751    8.7117 v g_fit[1].u_fit._11041_/COUT (sky130_fd_sc_hd__fa_2)
         1    8.1004    0.1264    1.1448    9.8565 ^ g_fit[1].u_fit._11042_/SUM (sky130_fd_sc_hd__fa_2)
         1    5.7373    0.1539    0.9659   10.8224 v g_fit[1].u_fit._11044_/SUM (sky130_fd_sc_hd__fa_2)
         3   19.6010    0.2100    1.2399   12.0623 ^ g_fit[1].u_fit._11054_/SUM (sky130_fd_sc_hd__fa_2)
         1   10.2030    0.0905    0.3701   12.4324 ^ g_fit[1].u_fit._11076_/X (sky130_fd_sc_hd__and2_4)
         2   10.3430    0.1065    0.1537   12.5861 v g_fit[1].u_fit._11077_/Y (sky130_fd_sc_hd__o22ai_4)
         1    6.2375    0.0904    0.2590   12.8451 v g_fit[1].u_fit._11090_/Y (sky130_fd_sc_hd__o2bb2ai_2)
         3   15.0949    0.1770    0.8138   13.6589 v g_fit[1].u_fit._11091_/COUT (sky130_fd_sc_hd__fa_2)
         3   13.5038    0.3242    0.4097   14.0685 ^ g_fit[1].u_fit._11108_/Y (sky130_fd_sc_hd__a32oi_4)
         1    6.8086    0.1126    0.1980   14.2665 v remap55652/Y (sky130_fd_sc_hd__nand2_2)
         1    2.0746    0.0809    0.2239   14.4904 v g_fit[1].u_fit._11116_/Y (sky130_fd_sc_hd__xnor2_1)
                        0.0809    0.0000   14.4905 v g_fit[1].u_fit.sum_y[13]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
                                           14.4905   data arrival time

                                 12.4750   12.4750   clock clk (rise edge)
                                  0.0000   12.4750   clock source latency
         1   46.6286    0.2160    0.1530   12.6280 ^ clk (in)
         2  294.5849    0.4542    0.5419   13.1700 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  264.4188    0.4101    0.6321   13.8021 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         4  180.0980    0.2955    0.5353   14.3374 ^ clock_trunk_clk_8/X (sky130_fd_sc_hd__clkbuf_16)
         4  261.8227    0.4056    0.5933   14.9307 ^ clock_trunk_clk_9/X (sky130_fd_sc_hd__clkbuf_16)
         2   85.9160    0.1585    0.4376   15.3683 ^ clock_trunk_clk_9_branch_0_hub/X (sky130_fd_sc_hd__clkbuf_16)
         6   95.1769    0.1693    0.3348   15.7031 ^ clock_trunk_clk_hub_57/X (sky130_fd_sc_hd__clkbuf_16)
         1   10.1769    0.0918    0.3355   16.0386 ^ g_fit[1].u_fit.u_clock_gate.u_cell_copy_7/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         4   55.5860    0.1146    0.2635   16.3022 ^ clkbuf_0_g_fit_1__u_fit_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
        10   33.8879    0.0859    0.2497   16.5519 ^ clkbuf_leaf_2_g_fit_1__u_fit_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0860    0.0027   16.5545 ^ g_fit[1].u_fit.sum_y[13]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
                                 -0.3700   16.1845   clock uncertainty
                                  0.0732   16.2577   clock reconvergence pessimism
                                 -0.8873   15.3704   library setup time
                                           15.3704   data required time
    -------------------------------------------------------------------------------------
                                           15.3704   data required time
                                          -14.4905   data arrival time
    -------------------------------------------------------------------------------------
                                            0.8800   slack (MET)

Hold at ff, frozen layout
-------------------------

The path runs inside vote bank 3, from ``hold0[15]`` to ``peak0[2]``. The
data takes 0.30 ns, of which 0.214 ns is the clock-to-output and the rest
one ``a221o_1``, and passes no hold buffer. Both clocks pass ``clock_trunk_clk_hub_42``
and then different gate copies of the bank's clock gate. The launch side has
two buffers after its copy and arrives at 1.4864 ns, while the capture side
has four and arrives at 1.8628 ns. The capture clock is thus 0.376 ns late,
of which 0.125 ns comes back as reconvergence pessimism. The shift mode's
report holds the same path, line for line.

From ``timing/func/ff_n40C_1v95/hold.rpt``::

    Startpoint: g_bank[3].u_bank.hold0[15]$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_bank[3].u_bank.peak0[2]$_DFFE_PP0P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   40.6738    0.0891    0.0598    0.0598 ^ clk (in)
         2  239.5805    0.1938    0.1986    0.2584 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  212.8727    0.1743    0.2162    0.4747 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         4  145.9545    0.1226    0.1876    0.6623 ^ clock_trunk_clk_8/X (sky130_fd_sc_hd__clkbuf_16)
         4  209.2534    0.1707    0.2251    0.8874 ^ clock_trunk_clk_9/X (sky130_fd_sc_hd__clkbuf_16)
         3  129.7917    0.1108    0.1725    1.0598 ^ clock_trunk_clk_9_branch_2_hub/X (sky130_fd_sc_hd__clkbuf_16)
         4   58.0313    0.0587    0.1276    1.1875 ^ clock_trunk_clk_hub_42/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.5472    0.0347    0.0948    1.2823 ^ g_bank[3].u_bank.u_clock_gate.u_cell_copy_3/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         6   73.6354    0.0695    0.1103    1.3926 ^ clkbuf_0_g_bank_3__u_bank_u_clock_gate_u_cell_copy_3_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         6   21.4700    0.0325    0.0933    1.4859 ^ clkbuf_leaf_3_g_bank_3__u_bank_u_clock_gate_u_cell_copy_3_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0325    0.0005    1.4864 ^ g_bank[3].u_bank.hold0[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         3   12.1137    0.0835    0.2137    1.7001 ^ g_bank[3].u_bank.hold0[15]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
         1    3.0866    0.0301    0.0855    1.7855 ^ g_bank[3].u_bank._0868_/X (sky130_fd_sc_hd__a221o_1)
                        0.0301    0.0001    1.7856 ^ g_bank[3].u_bank.peak0[2]$_DFFE_PP0P_/D (sky130_fd_sc_hd__sdfrtp_1)
                                            1.7856   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   40.6738    0.0891    0.0661    0.0661 ^ clk (in)
         2  239.5805    0.1938    0.2195    0.2856 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  212.8727    0.1743    0.2390    0.5246 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         4  145.9545    0.1226    0.2073    0.7320 ^ clock_trunk_clk_8/X (sky130_fd_sc_hd__clkbuf_16)
         4  209.2534    0.1707    0.2488    0.9808 ^ clock_trunk_clk_9/X (sky130_fd_sc_hd__clkbuf_16)
         3  129.7917    0.1108    0.1906    1.1714 ^ clock_trunk_clk_9_branch_2_hub/X (sky130_fd_sc_hd__clkbuf_16)
         4   58.0313    0.0587    0.1411    1.3125 ^ clock_trunk_clk_hub_42/X (sky130_fd_sc_hd__clkbuf_16)
         1   26.5305    0.0676    0.1346    1.4471 ^ g_bank[3].u_bank.u_clock_gate.u_cell_copy_2/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         3   74.6133    0.0704    0.1324    1.5795 ^ clkbuf_0_g_bank_3__u_bank_u_clock_gate_u_cell_copy_2_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.0568    0.0259    0.0940    1.6735 ^ clkbuf_2_2_0_g_bank_3__u_bank_u_clock_gate_u_cell_copy_2_gclk/X (sky130_fd_sc_hd__clkbuf_8)
         3   30.2328    0.0382    0.0947    1.7682 ^ clkbuf_3_3__f_g_bank_3__u_bank_u_clock_gate_u_cell_copy_2_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         6   23.3922    0.0334    0.0941    1.8623 ^ clkbuf_leaf_7_g_bank_3__u_bank_u_clock_gate_u_cell_copy_2_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0334    0.0005    1.8628 ^ g_bank[3].u_bank.peak0[2]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                  0.0500    1.9128   clock uncertainty
                                 -0.1250    1.7878   clock reconvergence pessimism
                                 -0.0504    1.7373   library hold time
                                            1.7373   data required time
    -------------------------------------------------------------------------------------
                                            1.7373   data required time
                                           -1.7856   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0483   slack (MET)

Hold at ff, kit-update ECO
--------------------------

The path runs from ``g_bank[6].u_bank.left_bin[1]`` to the scan data pin
(``SCD``) of ``u_frame_schedule.number[1][2]``. The start register's output
drives that pin directly, so the data path is the clock-to-output alone
(0.205 ns), with no hold buffer. The clocks part after
``clock_trunk_clk_5_branch_1_hub``, and each side then passes one
``clkdlybuf4s18_2``. The capture register hangs off ``clock_tap_clk_2`` and
its clock arrives at 1.6319 ns, 0.246 ns after the launch register's
1.3863 ns, of which 0.088 ns comes back as reconvergence pessimism. The
shift mode's report holds the same path.

From ``timing/func/ff_n40C_1v95/hold.rpt``::

    Startpoint: g_bank[6].u_bank.left_bin[1]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_frame_schedule.number[1][2]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: min

    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   43.1540    0.0940    0.0631    0.0631 ^ clk (in)
         2  261.1928    0.2099    0.2095    0.2726 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  231.0963    0.1883    0.2276    0.5003 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.9248    0.0446    0.1663    0.6666 ^ clock_pad_clock_trunk_clk_5_branch_1_hub_0/X (sky130_fd_sc_hd__clkdlybuf4s18_2)
         5  199.5699    0.1631    0.1717    0.8382 ^ clock_trunk_clk_5_branch_1_hub/X (sky130_fd_sc_hd__clkbuf_16)
         9   90.3688    0.0831    0.1597    0.9980 ^ clock_trunk_clk_hub_12/X (sky130_fd_sc_hd__clkbuf_16)
         1    5.1582    0.0273    0.1355    1.1335 ^ clock_pad_g_bank_6__u_bank_u_clock_gate_u_cell_copy_7_0/X (sky130_fd_sc_hd__clkdlybuf4s18_2)
         1   10.3738    0.0362    0.0884    1.2219 ^ g_bank[6].u_bank.u_clock_gate.u_cell_copy_7/GCLK (sky130_fd_sc_hd__sdlclkp_4)
         2   21.8799    0.0324    0.0830    1.3049 ^ clkbuf_0_g_bank_6__u_bank_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
         7   19.6134    0.0309    0.0809    1.3858 ^ clkbuf_leaf_1_g_bank_6__u_bank_u_clock_gate_u_cell_copy_7_gclk/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0309    0.0004    1.3863 ^ g_bank[6].u_bank.left_bin[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         2    9.1566    0.0714    0.2053    1.5916 ^ g_bank[6].u_bank.left_bin[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
                        0.0714    0.0001    1.5917 ^ u_frame_schedule.number[1][2]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_1)
                                            1.5917   data arrival time

                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         1   43.1540    0.0940    0.0698    0.0698 ^ clk (in)
         2  261.1928    0.2099    0.2316    0.3013 ^ clock_trunk_clk_root/X (sky130_fd_sc_hd__clkbuf_16)
         4  231.0963    0.1883    0.2516    0.5529 ^ clock_trunk_clk_5/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.9248    0.0446    0.1838    0.7367 ^ clock_pad_clock_trunk_clk_5_branch_1_hub_0/X (sky130_fd_sc_hd__clkdlybuf4s18_2)
         5  199.5699    0.1631    0.1898    0.9265 ^ clock_trunk_clk_5_branch_1_hub/X (sky130_fd_sc_hd__clkbuf_16)
         1    9.4545    0.0429    0.1748    1.1013 ^ clock_pad_clock_trunk_clk_hub_10_0/X (sky130_fd_sc_hd__clkdlybuf4s18_2)
         2   40.9158    0.0457    0.1057    1.2070 ^ clock_trunk_clk_hub_10/X (sky130_fd_sc_hd__clkbuf_16)
         1   14.0287    0.0273    0.0912    1.2982 ^ clock_tap_clk_2/X (sky130_fd_sc_hd__clkbuf_16)
         2   33.9682    0.0409    0.0975    1.3957 ^ clkbuf_0_clock_tap_clk_2_net/X (sky130_fd_sc_hd__clkbuf_16)
         6   70.2243    0.0670    0.1227    1.5184 ^ clkbuf_1_1__f_clock_tap_clk_2_net/X (sky130_fd_sc_hd__clkbuf_16)
        10   37.6741    0.0437    0.1126    1.6310 ^ clkbuf_leaf_13_clock_tap_clk_2_net/X (sky130_fd_sc_hd__clkbuf_16)
                        0.0437    0.0009    1.6319 ^ u_frame_schedule.number[1][2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
                                  0.0500    1.6819   clock uncertainty
                                 -0.0882    1.5937   clock reconvergence pessimism
                                 -0.0627    1.5310   library hold time
                                            1.5310   data required time
    -------------------------------------------------------------------------------------
                                            1.5310   data required time
                                           -1.5917   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0608   slack (MET)

Clock figures
-------------

The ``clocks`` check writes no report file of its own. Its items and
figures stand in the check's entry of ``report.json``, and the
``max_skew.rpt`` files of the timing folders are empty. Below are the name
and text of the main items and the check's figures. The clock latency
figure equals the mean clk insertion at ss that the port items give. The
clock skew figure equals the spread of the clk arrivals at ss over the
10,201 clk sinks that the func mode's ``sta.tsv`` lists, which in the
frozen layout run from 3.775 ns
(``g_bank[4].u_bank.write_nibble[1]``) to 4.831 ns
(``g_bank[3].u_bank.read_word[7]``), and in the ECO from 3.921 ns
(``g_bank[5].u_bank.write_word[6]``) to 5.026 ns (the same
``read_word[7]``). All 16 items of each run passed.

Frozen layout::

    tree/func: 10290 clock pins
    slew/func/tt_025C_1v80: 85.965 ps (at most 150), spare_5_0_8/CLK; 0 of 10274 pins over
    port_skew/func/ss_100C_1v60/clk: 0.29435 ns (at most 0.5), u_stub_output.stub_data[51]$_DFF_PP0_/CLK at 4.398, mean 4.104; 0 of 107 port registers over
    port_skew/func/ss_100C_1v60/reg_clk: 0.14437 ns (at most 1.5), u_reg_rst_sync.stage2$_DFF_PN0_/CLK at 1.94, mean 2.084; 0 of 46 port registers over
    port_skew/func/ff_n40C_1v95/clk: 0.12722 ns (at most 0.5), u_stub_output.stub_data[51]$_DFF_PP0_/CLK at 1.653, mean 1.526; 0 of 107 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.71984 ns (at most 1.5), g_bank[3].u_bank.hold1[3]$_DFFE_PP0P_/CLK at 4.823, mean 4.104; 0 of 2517 port registers over

    clock_latency_ns: 4.103564255857269
    clock_skew_ns: 1.0554690000000004
    port_skew_ns: 0.7198417441427312
    clock_slew_ps: 85.965

Kit-update ECO::

    tree/func: 10290 clock pins
    slew/func/tt_025C_1v80: 90.214 ps (at most 150), spare_5_0_8/CLK; 0 of 10274 pins over
    port_skew/func/ss_100C_1v60/clk: 0.3298 ns (at most 0.5), u_stub_output.stub_data[51]$_DFF_PP0_/CLK at 4.577, mean 4.247; 0 of 107 port registers over
    port_skew/func/ss_100C_1v60/reg_clk: 0.1511 ns (at most 1.5), u_reg_rst_sync.stage2$_DFF_PN0_/CLK at 2.003, mean 2.154; 0 of 46 port registers over
    port_skew/func/ff_n40C_1v95/clk: 0.13945 ns (at most 0.5), u_stub_output.stub_data[51]$_DFF_PP0_/CLK at 1.715, mean 1.575; 0 of 107 port registers over
    port_skew/shift/ss_100C_1v60/clk: 0.76571 ns (at most 1.5), g_bank[3].u_bank.hold1[3]$_DFFE_PP0P_/CLK at 5.013, mean 4.247; 0 of 2517 port registers over

    clock_latency_ns: 4.247003445250465
    clock_skew_ns: 1.1042680000000002
    port_skew_ns: 0.7657125547495349
    clock_slew_ps: 90.214
