.. ===========================================================================
.. lane_04_route.rst : lane global route, overflow over the macro row
.. ===========================================================================

=====================================================
lane_04_route : overflow over the macro row
=====================================================

1 Run
=====

Global routing of the lane after the clock tree, on M2 to M6, first with the
platform's adjustment of 0.25 on every layer.

2 Cause
=======

The congestion report put 460 of 580 overflowing gcell edges on M6, all
horizontal, in a block from x = 32 to 56 um and y = 0 to 36 um: the west
pair of macros and the logic just west of it. The macros' obstructions cover
M1 to M4, and M5 runs north and south, so M6 is the only layer that crosses a
macro east and west. The core grid's M6 straps and the adjustment left 6
tracks in each 0.57 um gcell there, about 360 tracks over the 35 um of the
row.

A count of the nets whose pins all lie below the top of the macro row and on
both sides of the west pair gave 429 such nets, so the demand was over the
supply before any detour. They came from three sources:

* The read stage (``u_read``, 273 registers) sat west of the west pair, so
  the read data of three macros crossed it (192 nets).
* The placer had packed 1,414 cells into the 12 um channel between the pairs,
  whose outputs ran west over the pair.
* The operand and result pins covered the whole west edge, so the result
  word's write data to three macros left the edge below the top of the row.

3 Fix
=====

Each fix works on the demand or the supply over the row, in this order:

* A soft placement blockage over the channel (floorplan).
* A placement region for the read stage registers, 10 um tall, just above
  the macro row between the pairs' outer edges (placement).
* An M6 strap pitch of 10.8 um in place of 5.4 um. M5 still runs at 5.4 um,
  and the macro grid's M5 straps at 2.7 um (power grid).
* Operand and result pins kept above the macro row on the west edge, 310
  pins in 25 um of edge on M4 and M6 (floorplan).
* Adjustments of 0.20 on M2, 0.15 on M3 and 0.10 on M4 to M6.

The overflowing edges after each step are given below. The probes were run
on the placed and clock-tree lane of the time, so the netlist and the die
differ a little from row to row: the die shrank from 125.28 x 62.64 um to
123.12 x 61.56 um before the fourth step, after a change in the floorplan's
rounding, which made that step harder.

============================== =========== =========== ============= =============
Step                           M6 at 0.25  All at 0.25 M6, tuned     All, tuned
============================== =========== =========== ============= =============
as placed                      460         580         16 (0.15)     19 (0.15)
channel blockage               378         498
read stage region              301         447         19 (0.15)     28 (0.15)
M6 straps at 10.8 um           146         227         17 (0.20)     39 (0.20)
west pins above the macro row  47          97          4 (0.20/0.15) 8 (0.20/0.15)
adjustments 0.20/0.15/0.10                             0             0
============================== =========== =========== ============= =============

After the repair on global routes added its hold buffers, the second global
route left one edge of the west pair's pin column one track over (capacity 8,
usage 9, x = 38.8 um). Detailed routing closed with no violation.

.. code-block:: text

   route: 1 global route edges over capacity
   route: 0 router violations, 0 wiring faults
   route: ss_wns_ps 31.3, ss_hold_ps 21.9, ff_wns_ps 146.8, ff_hold_ps 8.4

4 Not checked
=============

The static drop with the wider M6 pitch is left to sign-off's ir check
(lane_06_signoff). The last overflowing edge was not removed: a lower M4
adjustment (0.05) gave three edges, and more congestion iterations changed
nothing.
