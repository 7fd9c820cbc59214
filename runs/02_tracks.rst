Global route on the tracks
==========================

Runs 11 and 12. Run 9 left 5,363 tracks of overflow and hid it by routing
upper layers off their tracks. From run 11 on, ``global_route`` gets
``-keep_to_tracks``, so that an overflow stops the stage.

Cause
-----

With the layer adjustments of 0.45, 0.35, 0.10 and 0.10 on met1 to met4,
14,002 tracks of overflow were left. With 0.40, 0.25, 0.05 and 0.05 the router
found free tracks for every gcell edge, but the repair on the global routes
then lost 1.9 ns at the register port's crossing::

  Startpoint: u_reg_port.held_addr[3]$_DFFE_PP_
  Endpoint: u_reg_port.read_data[13]$_DFFE_PP_
     3    0.452    1.871    1.320    2.375 ^ rebuffer1965/Y (sky130_fd_sc_hd__inv_4)
                                    -1.860   slack (VIOLATED)

The read multiplexer of the port spans every table bit, and the south field
of 900 to 2,380 um spread the tables so wide that their select lines went
round the congestion at the field's east end.

Fix
---

The south field was narrowed to 1,300 to 2,380 um, beside the east field,
which packs the tables and their readers. The same run then routed in detail
with no violation.

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments met1 to met4
     - South field (um)
     - Tightest area
     - Overflow total
     - Setup after the repair on global routes
   * - 11a
     - 0.45 0.35 0.10 0.10
     - 900 to 2,380
     - 143%
     - 14,002
     - -2.314 ns
   * - 11b
     - 0.40 0.25 0.05 0.05
     - 900 to 2,380
     - 140%
     - 6,729, no edge short of tracks
     - -1.860 ns
   * - 12
     - 0.40 0.25 0.05 0.05
     - 1,300 to 2,380
     - 116%
     - 2,603, no edge short of tracks
     - +0.816 ns

The overflow total is the router's count against the adjusted capacity; the
router found free tracks on every gcell edge in runs 11b and 12, and detailed
routing ended with no violation in about two minutes on 8 threads.

Left open
---------

The overflow total never reached 0. The remaining demand sits at the south
ends of the side channels and at the corner where the south field meets the
east field, 3% of the die above 100%.
