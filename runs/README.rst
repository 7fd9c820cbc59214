Kasos-TPG runs
==============

Each row is a run of the flow at full size and 12.475 ns. Setup and hold are
the worst slacks at ss_100C_1v60 and ff_n40C_1v95, from the flow's own timer
up to global route and from sign-off's extracted timing for the runs that
reached the GDS. The records beside this file cover the runs that decided
something, failed ones too. Figures that touch the SRAM macros rest on their
typical-only view.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC markers
     - Cell area (um2)
     - Record
   * - placed, tables free
     - global placement
     - +0.034
     - 0
     -
     - 12,040 (trial global route)
     -
     - 395,310 synthesized
     - ``01_fields.rst``
   * - placed, fit engines east
     - global placement
     - +0.781
     - 0
     -
     - 28,111 (trial global route)
     -
     - 395,310 synthesized
     - ``01_fields.rst``
   * - 1 to 10
     - global route, stopped
     - see record
     -
     -
     - 5,363 to 14,002
     -
     -
     - ``01_fields.rst``
   * - 11a, 11b
     - global route
     - -2.314, -1.860 after repair
     -
     -
     - 14,002, 6,729
     -
     -
     - ``02_tracks.rst``
   * - 12
     - GDS, whole sign-off
     - +1.295
     - 0
     - +0.062
     - 2,603, no edge short of tracks
     - 5 (npc.2), router 0
     - 564,249
     - ``02_tracks.rst``, ``03_first_signoff.rst``
   * - 13
     - GDS
     - +0.681
     - 0
     - +0.066
     -
     - router 0
     -
     - ``04_repairs.rst``
   * - 14
     - GDS
     - +1.235
     - 0
     - +0.065
     -
     - router 0
     -
     - ``04_repairs.rst``
   * - 15
     - global route, stopped
     -
     -
     -
     - 867% at one channel mouth
     -
     -
     - ``04_repairs.rst``
   * - 16
     - GDS, whole sign-off
     - +0.787
     - 0
     - +0.064
     -
     - 6 (m3.2), router 152
     - 567,140
     - ``04_repairs.rst``

Run 16 is the last whole sign-off. It ended in SIGNOFF FAIL with routing,
lvs, drc, antenna, clocks and electrical open, each listed with its figure in
``signoff/pending``. The two pictures, ``kasos_tpg_placed.png`` and
``kasos_tpg_routed.png``, are of run 16.
