Fields for global routing
=========================

The committed floorplan did not route globally, and neither did the first
arrangements of fields that follow the data flow. This record covers runs 1
to 10 of the table in ``README.rst``, all stopped at global route.

Cause
-----

With the committed placement the global router stopped on the mouth of the
side channel between macros 0 and 1, where the fit engines, the frame buffer
and the tables, all placed in the south-west, met the vote banks::

  [WARNING GRT-9012] 4% of the die asks for more than detailed routing can fill,
  up to 322% near (703.8, 703.8) um.
  [WARNING GRT-1285] 341 nets must cross the edge of the area from (255.3, 351.9)
  to (793.5, 738.3) um, but at these settings the router counts 278 tracks across it

Holding the fit engines, selector and stub output to the east field (the
new RTL gives each engine one row of offsets) moved the fault to the east
edge of the macro field: 3,200 nets had to enter the east field past macros 3
and 7. Counting the nets by unit showed why. Synthesis merges the row select
that the RTL puts beside the tables into the engines: each of the 1,021
``u_regfile.g_offset`` outputs still loads cells of ``g_fit[0]``, ``g_fit[1]``,
``u_reg_port`` and ``u_vote_sequencer``. Wherever the tables stood, the whole
table crossed to the engines.

Fix
---

The new stage ``flow/fields.tcl`` runs before placement. It holds the
tables, the register port and the vote sequencer to a south field beside the
register pins, and it moves each engine's row select (the logic ahead of its
``offsets`` register, 671 and 676 cells) into that field as well, so that only
the chosen row crosses east. Soft blockages keep logic out of the side
channels, which the vote banks had filled. The east field holds the fit
engines, frame buffer, selector and stub output at a density of 0.35, so that
it spans the full height of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Fields
     - Tightest area
     - Die over 100%
     - Overflow total
   * - 1
     - committed
     - 322%
     - 3.6%
     - not kept
   * - 2
     - engines, selector, stub east
     - 813%
     - 5.9%
     - 33,871
   * - 4
     - the same, placement density 0.40
     - 849%
     - 9.7%
     - 48,850
   * - 5
     - sequencer and tables west
     - 2,012%
     - 47%
     - 350,107
   * - 7
     - tables, port, sequencer south (900 to 2,380 um), east density 0.35
     - 703%
     - 3.4%
     - 23,377
   * - 9
     - and the row select beside the tables
     - 134%
     - 2.0%
     - 5,363
   * - 10
     - and each bank held to its half of the channel
     - 408%
     - 7.4%
     - 29,283

Holding each bank beside its read edge made things worse, since each bank
then pulled its write path through the side channels; those fields were
dropped. Run 9 routed only by putting upper-layer wires off the tracks
(GRT-9013), which the next record forbids.

Left open
---------

The row select belongs in the RTL beside the tables, or synthesis should keep
the register file's hierarchy. With it there, the south field's cone rule in
``fields.tcl`` becomes unnecessary.
