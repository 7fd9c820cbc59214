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

Runs 1 to 11 are the field studies of ``01_fields.rst`` and
``02_tracks.rst``; run 8 also stands for a variant with the fit engines in
the south strip (1,728%, 10.5%). Runs 18 and 19 are ``make signoff`` from a
clean checkout; run 19 is the committed flow, and ``signoff.csv`` holds its
figures.

Pictures
--------

``kasos_tpg_placed.png`` is the placement of the final flow, and
``kasos_tpg_routed.png`` its routed layout, both without the supply grid,
taps and fillers, at 4 um a pixel. ``make pictures`` draws them again.
