.. ===========================================================================
.. lane_06_signoff.rst : routed lane sign-off, static drop at the macros
.. ===========================================================================

=====================================================
lane_06_signoff : routed lane sign-off
=====================================================

1 Run
=====

The routed lane (``6_final.def`` and ``6_final.gds``) was taken through the
whole sign-off twice, with ``signoff run signoff/vsu_lane.toml --out
build/signoff/vsu_lane_full -j 8``. Each run took about ten minutes.

2 Cause
=======

The first run failed the static drop on both rails, at the macro farthest
east:

.. code-block:: text

   FAIL  ir   drop/VDD: 1.0609 % (at most 1), 7.43 mV at u_bank1.u_sram_lo.u_macro (80.302, 18.048)
              drop/VSS: 1.0807 % (at most 1), 7.56 mV at u_bank1.u_sram_lo.u_macro (80.302, 17.664)

Each macro draws 4 mW through its M4 supply stripes. The macro grid's M5
straps (0.12 um wide, 2.7 um apart) carry that current up to the M6 straps,
which are the lane's supply pins. With the M6 pitch at 10.8 um for routing
(lane_04_route), a macro's centre is 5.4 um of M5 away from the nearest strap
of its net, and sign-off's M5 resistance (0.463 ohm a square, 3.9 ohm a
micron at this width) makes that run most of the drop.

3 Fix
=====

The macro grid's M5 straps now stand 1.35 um apart, which halves the current
in each. M5 runs north and south over the macros, where no signal needs it,
so routing is unchanged (no violation, one global route edge one track over).
The drop was first checked with sign-off's own drop script on the new DEF,
then by the second run.

========================= ============ ============ =====================
Macro M5 strap pitch      VDD drop     VSS drop     Worst place
========================= ============ ============ =====================
2.7 um (first run)        1.061 %      1.081 %      east macro's centre
1.35 um (second run)      0.758 %      0.781 %      macro clock buffer at
                                                    the top of the channel
========================= ============ ============ =====================

4 Result
========

The second run passed 26 checks and failed two:

.. code-block:: text

   FAIL  sdc     driver/func, driver/shift: clk: driven by BUFx4_ASAP7_75t_L, and the
                 specification has BUFx2_ASAP7_75t_L
                 input_delay/shift, output_delay/shift: [0, 0.6] ns (max at least 2.5)
   ERROR record  runs/signoff.csv has no row for vsu_lane

Both sdc items lay in the constraints and the configuration, not in the
layout, and were mended there (the clock pin's driver is the top's leaf
buffer, and the shift constraints carry the shift budget). A third run on the
same layout, and a fourth on the final files (the congestion count and a GDS
without time stamps, same DEF and netlist), gave:

.. code-block:: text

   SIGNOFF FAIL vsu_lane (not signed off): 27 passed; failed: record

The main figures of the third run are listed below.

=============================== ==============================
Figure                          Value
=============================== ==============================
setup slack, SS / TT / FF       +33.9 / +111.0 / +149.8 ps
hold slack, SS / TT / FF        +19.6 / +10.6 / +6.1 ps
clock pin slew at TT            28.1 ps (limit 60)
clock skew / port skew          27.3 / 14.7 ps
clock latency                   202.7 ps
router violations, DRC          0, 0
static drop, VDD / VSS          0.758 / 0.781 % (limit 1.0)
power                           45.4 mW (39.6 in the macros)
placed cells / utilization      23,714 / 62.6 %
=============================== ==============================

5 Not checked
=============

The record check needs a run with ``--record``, which was not made. Paths
into and out of the register file rest on its typical-only view and are
estimates. Hold at FF keeps 6 ps, about what flat timing at the top has been
seen to lose, so the top's flat run should be read with that in mind. Global
routing still leaves one edge one track over (lane_04_route).
