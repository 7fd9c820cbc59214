Layout runs
===========

Each row is one run of the flow from synthesis, or from the stage that
changed, on the RTL of commit 100dede or later (run 1 on cb7aaf8). Setup is
the worst slack at ss_100C_1v60 and hold at ff_n40C_1v95, both in the
functional mode; the shift mode had more slack in every run. Where the run
stopped before routing, the figures are the estimates after the repair on the
built tree, with the slow corner's wire capacitance raised by the kit update's
factors; from run 12 on they are sign-off's own. Overflow gives the tightest
gcell area, the share of the die above 100% and the router's total against
its adjusted capacity. Area is the utilization of the core by cells, taps
and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 1
     - 01_fields
     - global route, overflow
     - +0.950
     - 0
     - +0.057
     - 322%, 3.6%
     - not run
     - 47%
   * - 2
     - 01_fields
     - global route, overflow
     - +0.528
     - 0
     - +0.069
     - 813%, 5.9%, 33,871
     - not run
     - 47%
   * - 3
     - 01_fields
     - global route, overflow
     - +1.173
     - 0
     - +0.061
     - 890%, 6.0%, 35,235
     - not run
     - 47%
   * - 4
     - 01_fields
     - global route, overflow
     - +0.918
     - 0
     - +0.058
     - 849%, 9.7%, 48,850
     - not run
     - 48%
   * - 5
     - 01_fields
     - global route, overflow
     - +0.324
     - 0
     - +0.061
     - 2,012%, 47%, 350,107
     - not run
     - 49%
   * - 6
     - 01_fields
     - global route, overflow
     - +1.196
     - 0
     - +0.050
     - 278%, 5.8%, 47,320
     - not run
     - 47%
   * - 7
     - 01_fields
     - global route, overflow
     - +1.252
     - 0
     - +0.052
     - 703%, 3.4%, 23,377
     - not run
     - 47%
   * - 8
     - 01_fields
     - global route, overflow
     - +1.121
     - 0
     - +0.050
     - 1,443%, 12.4%, 61,565
     - not run
     - 48%
   * - 9
     - 01_fields
     - global route, off the tracks
     - +1.098
     - 0
     - +0.050
     - 134%, 2.0%, 5,363
     - not run
     - 47%
   * - 10
     - 01_fields
     - global route, overflow
     - +0.756
     - 0
     - +0.051
     - 408%, 7.4%, 29,283
     - not run
     - 47%
   * - 11a
     - 02_tracks
     - global route, overflow
     - -2.314
     - -36.97
     - +0.053
     - 143%, 4.4%, 14,002
     - not run
     - 47%
   * - 11b
     - 02_tracks
     - detailed route
     - -1.860
     - -29.12
     - +0.055
     - 140%, 5.6%, 6,729
     - 0 router
     - 47%
   * - 12
     - 03_first_signoff
     - whole sign-off
     - +1.295
     - 0
     - +0.062
     - 116%, 3.0%, 2,603
     - 5 (npc.2)
     - 47.6%
   * - 13
     - 04_repairs
     - sign-off, five checks
     - +0.681
     - 0
     - +0.066
     - 118%, 3.6%, 3,569
     - 0 router
     - 47%
   * - 14
     - 04_repairs
     - sign-off, five checks
     - +1.235
     - 0
     - +0.065
     - 116%, 3.0%, 2,695
     - 0 router
     - 47%
   * - 15
     - 04_repairs
     - global route, overflow
     - +0.873
     - 0
     - +0.060
     - 867%, 7.3%, 19,347
     - not run
     - 47%
   * - 16
     - 04_repairs
     - whole sign-off
     - +0.787
     - 0
     - +0.064
     - 116%, 3.0%, 2,695
     - 6 (m3.2), 152 router
     - 47.7%
   * - 17
     - 04_repairs
     - ECO, 24 router faults
     - +0.896
     - 0
     - +0.070
     - 116%, 3.0%
     - 24 router
     - 48%
   * - 17b
     - 04_repairs
     - sign-off, stopped in drc
     - met, not kept
     - 0
     - met, not kept
     - 116%, 3.0%
     - 0 router
     - 48%
   * - 18
     - 05_final
     - whole sign-off
     - +1.235
     - 0
     - +0.065
     - 116%, 3.0%, 2,695
     - 0
     - 47.6%
   * - 19
     - 05_final
     - whole sign-off
     - +1.238
     - 0
     - +0.034
     - 116%, 3.0%, 2,695
     - 0
     - 47.6%
   * - 20
     - 06_freeze
     - global route, overflow
     - +0.885
     - 0
     - +0.096
     - 110%, 1.0%, 605
     - not run
     - 48%
   * - 21
     - 06_freeze
     - global route, overflow
     - +0.889
     - 0
     - +0.101
     - 113%, 1.6%, 1,721
     - not run
     - 48%
   * - 22
     - 06_freeze
     - routed, quick sign-off
     - +1.541
     - 0
     - +0.061
     - 112%, 0.5%, 245
     - 0
     - 47%
   * - 23
     - 06_freeze
     - global route, overflow
     - +1.104
     - 0
     - +0.082
     - 121%, 2.4%, 2,380
     - not run
     - 47%
   * - 24
     - 06_freeze
     - global route, overflow
     - +0.594
     - 0
     - +0.071
     - 135%, 1.0%, 1,833
     - not run
     - 48%
   * - 25
     - 06_freeze
     - global route, overflow
     - +0.857
     - 0
     - +0.097
     - 110%, 0.4%, 1,343
     - not run
     - 48%
   * - 26
     - 06_freeze
     - global route, overflow
     - +0.524
     - 0
     - +0.060
     - 108%, 0.7%, 312
     - not run
     - 47%
   * - 27
     - 06_freeze
     - global route, overflow
     - +1.211
     - 0
     - +0.120
     - 125%, 1.8%, 2,119
     - not run
     - 47%
   * - 28
     - 06_freeze
     - global route, stopped
     - not read
     - not read
     - not read
     - 1,688%, 9.8%
     - not run
     - not read
   * - 29
     - 06_freeze
     - routed, quick sign-off
     - +1.396
     - 0
     - +0.066
     - 110%, 1.0%, 913
     - 0
     - 48%
   * - 30
     - 06_freeze
     - global route, overflow
     - +1.125
     - 0
     - +0.112
     - 110%, 1.3%, 985
     - not run
     - 48%
   * - 31
     - 06_freeze
     - routed, quick sign-off
     - +1.291
     - 0
     - +0.058
     - 110%, 1.1%, 460
     - 0
     - 48%
   * - 32
     - 06_freeze
     - global route, overflow
     - +0.713
     - 0
     - +0.086
     - 110%, 1.5%, 835
     - not run
     - 48%
   * - 33
     - 06_freeze
     - routed, quick sign-off
     - +1.167
     - 0
     - +0.040
     - 110%, 1.3%, 881
     - 0
     - 48%
   * - 34
     - 06_freeze
     - routed, quick sign-off
     - +1.297
     - 0
     - +0.035
     - 110%, 1.6%, 808
     - 0
     - 48%
   * - 35
     - 06_freeze
     - routed, quick sign-off
     - +1.254
     - 0
     - +0.033
     - 110%, 2.0%, 244
     - 0
     - 48%
   * - 36
     - 06_freeze
     - global route, overflow
     - +1.085
     - 0
     - +0.065
     - 112%, 2.1%, 113
     - not run
     - 48%
   * - 37
     - 06_freeze
     - global route, overflow
     - +0.825
     - 0
     - +0.084
     - 113%, 2.0%, 76
     - not run
     - 48%
   * - 38
     - 06_freeze
     - global route, overflow
     - +0.452
     - 0
     - +0.076
     - 116%, 1.9%, 302
     - not run
     - 48%
   * - 39
     - 06_freeze
     - global route, overflow
     - +1.005
     - 0
     - +0.052
     - 110%, 2.0%, 36
     - not run
     - 48%
   * - 40
     - 06_freeze
     - global route, overflow
     - +0.794
     - 0
     - +0.072
     - 111%, 1.6%, 33
     - not run
     - 48%
   * - 41
     - 06_freeze
     - global route, overflow
     - +0.862
     - 0
     - +0.059
     - 111%, 1.9%, 226
     - not run
     - 48%
   * - 42
     - 06_freeze
     - global route, overflow
     - +0.259
     - 0
     - +0.073
     - 110%, 1.5%, 50
     - not run
     - 48%
   * - 43
     - 06_freeze
     - global route, overflow
     - +1.231
     - 0
     - +0.074
     - 113%, 1.8%, 72
     - not run
     - 48%
   * - 44
     - 06_freeze
     - routed, quick sign-off
     - +1.160
     - 0
     - +0.063
     - 111%, 1.6%, 33
     - 0
     - 48%
   * - 45
     - 06_freeze
     - routed ECO, stopped
     - +0.146
     - 0
     - +0.066
     - 118%, 2.3%, 165
     - 30 router
     - 48%
   * - 46
     - 06_freeze
     - routed, quick sign-off
     - +0.977
     - 0
     - +0.082
     - 113%, 1.9%, 99
     - 0
     - 48%
   * - 47
     - 06_freeze
     - whole sign-off, both layouts
     - +0.977
     - 0
     - +0.082
     - 113%, 1.9%, 99
     - 0
     - 48.0%
   * - 48
     - 06_freeze
     - ECO, sign-off in part
     - +0.581
     - 0
     - +0.080
     - not rerouted globally
     - 0 router
     - 48.0%
   * - 49
     - 06_freeze
     - ECO, sign-off in part
     - +0.621
     - 0
     - +0.079
     - not rerouted globally
     - 0 router
     - 48.0%
   * - 50
     - 06_freeze
     - ECO, sign-off in part
     - +0.622
     - 0
     - +0.079
     - not rerouted globally
     - 0 router
     - 48.0%
   * - 51
     - 06_freeze
     - whole sign-off, both layouts
     - +0.977
     - 0
     - +0.082
     - 113%, 1.9%, 99
     - 0
     - 48.0%
   * - 52
     - 06_freeze
     - global route, overflow
     - +0.796
     - 0
     - +0.108
     - 113%, 1.9%, 27
     - not run
     - 48%
   * - 53
     - 06_freeze
     - whole sign-off, stopped
     - not read
     - not read
     - not read
     - 113%, 1.9%, 27
     - 0
     - 48%
   * - 54
     - 06_freeze
     - sign-off, stopped
     - met, not read
     - 0
     - -0.008
     - 113%, 2.4%, 191
     - 0
     - 48%
   * - 55
     - 08_closure
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 56
     - 08_closure
     - sign-off
     - +0.977
     - 0
     - +0.082
     - 113%, 1.9%, 99
     - 0
     - 48%
   * - 56 ECO
     - 08_closure
     - sign-off
     - +0.622
     - 0
     - +0.079
     - as run 56
     - 0
     - 48%
   * - 57
     - 08_closure
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 58
     - 09_clock_trunk
     - GDS, flow's figures
     - +0.711
     - 0
     - +0.077
     - 113%, 1.9%, 99
     - 0 (router)
     - not read
   * - 59
     - 09_clock_trunk
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 60
     - 09_clock_trunk
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 61
     - 09_clock_trunk
     - sign-off slack, clocks
     - +0.801
     - 0
     - -0.142
     - 113%, 2.1%, 99
     - 0 (router)
     - not read
   * - 62
     - 09_clock_trunk
     - sign-off slack, clocks
     - +1.197
     - 0
     - +0.015
     - 114%, 2.5%, 222
     - 0 (router)
     - not read
   * - 63
     - 09_clock_trunk
     - sign-off slack, clocks
     - +1.271
     - 0
     - +0.065
     - 113%, 2.1%, 99
     - 0 (router)
     - not read
   * - 64 to 66
     - 09_clock_trunk
     - clock tree, stopped
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - 67
     - 09_clock_trunk
     - sign-off slack, clocks
     - +1.227
     - 0
     - +0.074
     - 113%, 2.1%, 99
     - 0 (router)
     - not read
   * - 68
     - 09_clock_trunk
     - sign-off slack, clocks
     - +1.167
     - 0
     - +0.070
     - 114%, 2.5%, 120
     - 0 (router)
     - not read
   * - 69
     - 09_clock_trunk
     - sign-off, release 1.0
     - +1.227
     - 0
     - +0.074
     - 113%, 2.1%, 99
     - 0
     - 48%
   * - 69 ECO
     - 09_clock_trunk
     - sign-off, release 1.0
     - +1.092
     - 0
     - +0.094
     - as run 69
     - 0
     - 48%
   * - 70
     - 10_recovery
     - sign-off slack, clocks
     - +1.229
     - 0
     - +0.015
     - not read, not read, 86
     - 0 (router)
     - not read
   * - 71
     - 10_recovery
     - sign-off slack, clocks
     - +1.234
     - 0
     - +0.060
     - not read
     - 0 (router)
     - not read
   * - 72
     - 10_recovery
     - routed ECO, flow's figures
     - +1.057
     - 0
     - +0.032
     - not read
     - 0 (router)
     - not read
   * - 73
     - 10_recovery
     - sign-off slack, clocks
     - +1.409
     - 0
     - +0.036
     - not read, not read, 47
     - 0 (router)
     - not read
   * - 74
     - 10_recovery
     - sign-off slack, clocks; electrical failed
     - +0.854
     - 0
     - +0.013
     - 108%, not read, 25
     - 0 (router)
     - not read
   * - 75
     - 10_recovery
     - sign-off slack, clocks
     - +1.425
     - 0
     - +0.046
     - 111%, not read, 47
     - 0 (router)
     - not read
   * - 76
     - 10_recovery
     - sign-off slack, clocks, seed 2
     - +0.980
     - 0
     - +0.051
     - 140%, not read, 166
     - 0 (router)
     - not read
   * - 76 ECO
     - 10_recovery
     - sign-off slack, clocks, seed 2
     - +0.711
     - 0
     - +0.056
     - as run 76
     - 0 (router)
     - not read
   * - 77
     - 10_recovery
     - sign-off of the frozen layout, commit 4d0d921
     - +1.421
     - 0
     - +0.046
     - 111%, not read, 47
     - 0
     - 48%
   * - 78
     - 10_recovery
     - sign-off, release 1.1
     - +1.427
     - 0
     - +0.046
     - 111%, not read, 47
     - 0
     - 48%
   * - 78 ECO
     - 10_recovery
     - sign-off, release 1.1
     - +1.183
     - 0
     - +0.051
     - as run 78
     - 0
     - 48%
   * - 79
     - 12_sizing
     - placement, release 1.1 (weak drivers sized before repair; not kept)
     - -0.981
     - -1.118
     - not run
     - not run
     - not run
     - not read
   * - 80
     - 13_release2
     - quick sign-off, release 2.0 RTL on release 1.1's flow
     - +0.695
     - 0
     - +0.028
     - not read, 91
     - not run
     - 50%
   * - 80 ECO
     - 13_release2
     - quick sign-off
     - +0.637
     - 0
     - +0.030
     - as run 80
     - not run
     - 50%
   * - 81
     - 13_release2
     - quick sign-off, clock buffers moved to their loads
     - +0.820
     - 0
     - +0.040
     - not read, 31
     - not run
     - 50%
   * - 81 ECO
     - 13_release2
     - quick sign-off
     - +0.771
     - 0
     - +0.047
     - as run 81
     - not run
     - 50%
   * - 82
     - 13_release2
     - global route, macro field 100 um west (not kept)
     - -0.502
     - not read
     - +0.012
     - not read, 2,483
     - not run
     - 50%
   * - 83
     - 13_release2
     - quick sign-off, run 81 with placement seed 2
     - +0.751
     - 0
     - +0.068
     - not read, 267
     - not run
     - 51%
   * - 83 ECO
     - 13_release2
     - quick sign-off
     - +0.516
     - 0
     - +0.064
     - as run 83
     - not run
     - 51%
   * - 84
     - 13_release2
     - global route, setup repair of a few cells at a time (not kept)
     - +0.165
     - 0
     - +0.054
     - not read, 39
     - not run
     - 50%
   * - 85
     - 13_release2
     - sign-off, release 2.0
     - +0.820
     - 0
     - +0.040
     - not read, 31
     - 0
     - 50%
   * - 85 ECO
     - 13_release2
     - sign-off, release 2.0
     - +0.771
     - 0
     - +0.047
     - as run 85
     - 0
     - 51%
   * - 86
     - 13_release2
     - make signoff of a777869, stopped in sign-off
     - not read
     - not read
     - not read
     - not read
     - not run
     - 50%
   * - 87
     - 14_clock_balance
     - make signoff of 661ec2a, ECO sign-off stopped on a full disk
     - +0.820
     - 0
     - +0.040
     - not read, 31
     - 0
     - 50%
   * - 88 d
     - 14_clock_balance
     - quick sign-off, trial d (not kept)
     - +1.105
     - 0
     - +0.018
     - not read, 39
     - not run
     - not read
   * - 88 p
     - 14_clock_balance
     - quick sign-off, trial p (not kept)
     - +1.014
     - 0
     - +0.033
     - not read, 38
     - not run
     - not read
   * - 88 t
     - 14_clock_balance
     - quick sign-off, trial t (not kept)
     - +1.177
     - 0
     - +0.067
     - not read, 27
     - not run
     - not read
   * - 88 t2
     - 14_clock_balance
     - quick sign-off, trial t2 (not kept)
     - +1.091
     - 0
     - +0.050
     - not read, 28
     - not run
     - not read
   * - 88 t5
     - 14_clock_balance
     - quick sign-off, trial t5
     - +0.965
     - 0
     - +0.048
     - not read, 20
     - not run
     - 50%
   * - 89
     - 14_clock_balance
     - make kit-eco of db133d6, layouts equal to trial t5's
     - +0.965
     - 0
     - +0.048
     - not read, 20
     - not run
     - 50%
   * - 90
     - 14_clock_balance
     - quick sign-off, db133d6 with placement seed 2
     - +0.969
     - 0
     - +0.050
     - not read, 64
     - not run
     - not read
   * - 90 ECO
     - 14_clock_balance
     - quick sign-off
     - +0.918
     - 0
     - +0.053
     - as run 90
     - not run
     - not read
   * - 91
     - 14_clock_balance
     - route, db133d6 with clkdlybuf4s25_2 delay cells, both seeds (not kept)
     - not read
     - not read
     - not read
     - not read, 29 and 56
     - not run
     - not read
   * - 92
     - 14_clock_balance
     - sign-off, release 2.0
     - +0.965
     - 0
     - +0.048
     - not read, 20
     - 0
     - 50%
   * - 92 ECO
     - 14_clock_balance
     - sign-off, release 2.0
     - +0.880
     - 0
     - +0.061
     - as run 92
     - 0
     - 51%
   * - 93
     - 15_outline
     - global route, the split of the 13 rows and the padding, both seeds (not kept but the last)
     - not read
     - not read
     - not read
     - not read, 2 to 229
     - not run
     - not read
   * - 94
     - 15_outline
     - quick sign-off, ea19c10
     - +0.843
     - 0
     - +0.068
     - not read, 11
     - 0
     - not read
   * - 94 ECO
     - 15_outline
     - quick sign-off
     - +0.779
     - 0
     - +0.067
     - as run 94
     - 0
     - not read
   * - 95
     - 15_outline
     - quick sign-off, ea19c10 with placement seed 2
     - +0.777
     - 0
     - +0.040
     - not read, 11
     - 0
     - not read
   * - 95 ECO
     - 15_outline
     - quick sign-off, clocks failed (port registers 0.503 ns)
     - +0.569
     - 0
     - +0.038
     - as run 95
     - 0
     - not read
   * - 96
     - 15_outline
     - route, port registers on taps of their own, both seeds (not kept)
     - not read
     - not read
     - not read
     - not read, 3 and 7
     - 0
     - not read
   * - 97
     - 15_outline
     - quick sign-off, 98d5566 with placement seed 2
     - +0.734
     - 0
     - +0.050
     - not read, 5
     - 0
     - not read
   * - 97 ECO
     - 15_outline
     - quick sign-off
     - +0.682
     - 0
     - +0.054
     - as run 97
     - 0
     - not read
   * - 98
     - 15_outline
     - route, chain ends near the mean arrival, both seeds (not kept)
     - not read
     - not read
     - not read
     - not read, 11 and 3
     - 0
     - not read
   * - 99
     - 15_outline
     - sign-off, release 2.1
     - +0.691
     - 0
     - +0.041
     - not read, 8
     - 0
     - 48%
   * - 99 ECO
     - 15_outline
     - sign-off, release 2.1
     - +0.602
     - 0
     - +0.039
     - as run 99
     - 0
     - 48%
   * - 100
     - 16_restarts_resets
     - final layout, release 2.1 rebuilt on this machine, flow only
     - +0.615 (flow)
     - 0
     - +0.062 (flow)
     - not read
     - 0
     - not read
   * - 101
     - 16_restarts_resets
     - kit-update ECO, the mended RTL, quick sign-off of the frozen layout
     - +0.783
     - 0
     - +0.053
     - not read, 7
     - 0
     - not read
   * - 102
     - 16_restarts_resets
     - sign-off, release 2.2
     - +0.783
     - 0
     - +0.053
     - not read, 7
     - 0
     - 48%
   * - 102 ECO
     - 16_restarts_resets
     - sign-off, release 2.2
     - +0.689
     - 0
     - +0.047
     - as run 102
     - 0
     - 48%
   * - 103
     - 16_restarts_resets
     - quick sign-off, placement seed 2
     - +0.650
     - 0
     - +0.045
     - not read, 4
     - 0
     - not read
   * - 103 ECO
     - 16_restarts_resets
     - quick sign-off, placement seed 2
     - +0.584
     - 0
     - +0.040
     - as run 103
     - 0
     - not read
   * - 104
     - 17_busy
     - sign-off, release 2.3
     - +0.536
     - 0
     - +0.049
     - not read, 62
     - 0
     - 48%
   * - 104 ECO
     - 17_busy
     - sign-off, release 2.3
     - +0.487
     - 0
     - +0.045
     - as run 104
     - 0
     - 48%
   * - 105
     - 17_busy
     - quick sign-off, placement seed 2
     - +0.861
     - 0
     - +0.046
     - not read, 40
     - 0
     - not read
   * - 105 ECO
     - 17_busy
     - quick sign-off, placement seed 2
     - +0.778
     - 0
     - +0.031
     - as run 105
     - 0
     - not read
   * - 106
     - 17_busy
     - sign-off and release run, release 2.3
     - +0.536
     - 0
     - +0.049
     - not read, 62
     - 0
     - 48%
   * - 106 ECO
     - 17_busy
     - sign-off and release run, release 2.3
     - +0.487
     - 0
     - +0.045
     - as run 106
     - 0
     - 48%

Runs 1 to 11 are the field studies of ``01_fields.rst`` and
``02_tracks.rst``; run 8 also stands for a variant with the fit engines in
the south strip (1,728%, 10.5%). Runs 18, 19, 47 and 51 are ``make signoff``
from a clean checkout. Runs 20 to 51 use the frozen RTL of commit 99bf702,
and from run 21 on the fixed outline. In runs that stopped at global route
the setup and hold figures are the flow's estimates after the repair on the
global routes; in the rest they are sign-off's, for the ECO rows of the ECO
on the updated kit. Overflow is that of the last global route before
detailed routing. Run 28 stopped in global routing. Run 51 is the committed
flow; runs 52 to 54 came after it and were not kept. Run 56 rebuilt the
same layout from a clean checkout of commit c69770b, with the ECO's count
of moved cells, and ``signoff.csv`` holds its figures. Runs 55 and 57 tried
a designed clock trunk and stopped at the tree stage
(``07_constraints.rst`` records the exceptions of run 51). Run 58 rebuilt
the committed flow on a new machine; its figures are the flow's own. Runs 59
to 68 put the designed trunk and the port stage into the flow; in runs 61 to
68 only sign-off's slack, clocks and electrical checks ran, and DRC gives the
router's own count. Run 62 is the port stage on the stock tree, and run 68
the committed flow with placement seed 2 in place of 1. Run 69 is ``make
signoff`` from a clean checkout of commit 1ff06a5, release 1.0, and
``signoff.csv`` holds its figures. Runs 70 to 78 (``10_recovery.rst``)
recover the clock trunk's and the repairs' cells: run 70 changed only the
hold repair on release 1.0's layout, runs 71 to 75 put the gate copies, the
shared delay buffers, the chains by clock leaf and the scan enable tree
into the flow (run 72 was not signed off, and run 74's padding of the drift
unit was not kept), run 76 is the flow with placement seed 2, run 77 ``make
signoff`` from a clean checkout of commit 4d0d921, stopped after the frozen
layout's sign-off, and run 78 ``make signoff`` from a clean checkout of
commit fe27db1, release 1.1, whose figures ``signoff.csv`` held. Run 79
(``12_sizing.rst``) tried sizing weak drivers before the placement repair
on release 1.1 and was not kept. Runs 80 to 85 (``13_release2.rst``) lay
out release 2.0: run 80 on release 1.1's flow, run 81 with the tree's
buffers moved to their loads, run 82 with the macro field moved west and
run 84 with a narrower setup repair (neither kept, both stopped at global
route, whose estimates they give), run 83 with placement seed 2, run 85
``make signoff`` from a clean checkout of commit 24382a8, and run 86 the
same from commit a777869, stopped in its sign-off. Runs 87 to 92
(``14_clock_balance.rst``) balance the clock tree again: run 87 is ``make
signoff`` from a clean checkout of commit 661ec2a, whose ECO sign-off
stopped on a full disk before its conclusion, run 88 the trials of the
balancing from run 85's placement on 4 threads (the rows give the routed
ones, frozen layouts), run 89 ``make kit-eco`` of commit db133d6, run 90 the
same with placement seed 2, run 91 a coarser delay cell on both seeds (not
kept, not signed off), and run 92 ``make signoff`` from a clean checkout of
commit b13c19f, release 2.0. Runs 93 to 99 (``15_outline.rst``) lay release
2.0's RTL out on the outline derived at 44%: run 93 the split of the new rows
and the padding, judged at global route, runs 94 and 95 commit ea19c10 on
both placement seeds, runs 96 to 98 the clock trunk's treatment of the port
registers on both seeds (run 97 is the kept one, on seed 2), and run 99
``make signoff`` from a clean checkout of commit 98d5566, release 2.1. Runs
100 to 103 (``16_restarts_resets.rst``) lay out release 2.2's RTL, which
mends the status at a frame restart and the register port's reset paths:
run 100 rebuilds release 2.1 on this machine, run 101 the mended RTL, run
102 ``make signoff`` from a clean checkout of commit 7773d2c, release 2.2,
whose figures ``signoff.csv`` held, and run 103 the same commit on
placement seed 2. Runs 104 and 105 (``17_busy.rst``) lay out release 2.3's
RTL, which mends ``BUSY``: run 104 is ``make signoff`` from a clean
checkout of commit 9ca15d7, release 2.3, whose figures ``signoff.csv`` now
holds, and run 105 the same commit on placement seed 2. Run 106 is
``make signoff`` from a clean checkout of commit 4cabda7 (9ca15d7 with run
104's records) on a replaced machine, followed by ``signoff run
--release`` of both layouts; it gave the same ``signoff.csv`` as run 104,
and ``make pictures`` and ``make congestion-map`` on its build drew the
same files byte for byte.
``release2_paths.rst`` gives the worst paths of release 2.0's release
runs.

Pictures
--------

``kasos_tpg_placed.png`` is the placement of the final flow, and
``kasos_tpg_routed.png`` its routed layout, both without the supply grid,
taps and fillers, at 4 um a pixel, from run 104. ``make pictures`` draws them
again. ``kasos_tpg_congestion.png`` and ``kasos_tpg_congestion_south.png``
are the congestion maps of run 104's global route (``make congestion-map``),
and ``kasos_tpg_congestion_2_0.png`` and ``kasos_tpg_congestion_south_2_0.png``
those of run 92, release 2.0.
