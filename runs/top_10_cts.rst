.. ===========================================================================
.. top_10_cts.rst : core clock trunk and the lanes' insertion
.. ===========================================================================

======================================================
top_10_cts : core clock trunk and the lanes' insertion
======================================================

1 Run
=====

The clock tree stage of the top was written: a trunk of five ``BUFx16f``
from the clock pin on the north edge down the spine column to a tap at the
centre of the lane stack (139.1, 144.3 um), one tree from the tap to the
eight lane clock pins, the 13 clock gates and the spine's flops, and a
local tree for ``hclk``. The tree builder takes each lane's insertion from
the ``max_clock_tree_path`` arcs of its timing view (213 to 249 ps at SS for
the routed lane). After the tree the constraints are read again with the
tree built, and setup and hold are repaired at SS and FF. The views are
those of the routed lane (``build/lane/abstract``).

2 Result
========

The builder held the trunk and balanced the spine's flops against the
lanes' flops rather than against the lane pins, so the spine's flops are
clocked about 250 ps after the lane pins at SS.

.. code-block:: text

   cts: trunk of 5 buffers from y 331.9 to the tap at 139.1, 144.3 um; 1272 sinks moved to the tap
   clock tree: latency 223.4 - 474.8 ps, skew 251.3 ps, largest slew at a register 41.1 ps
   clock tree: latency 71.3 - 72.0 ps, skew 0.7 ps (hclk, 85 sinks, 5 buffers)
   cts: ss_wns_ps 41.9, ss_hold_ps 10.7, ff_wns_ps 231.5, ff_hold_ps 6.3,
        lane_pins_ps 266.6-273.9, spine_flops_ps 489.4-498.0

3 Cause and fix
===============

Balanced at SS against the lanes' latest insertion, the lanes' flops came
out a few picoseconds ahead of the spine's at FF. The operand outputs'
minimum delay counts from the spine's mean arrival, so hold repair put 100
buffers on operand outputs into the 3 um edge channels, which are already
the most crowded part of the die. Each lane's clock pin now gets a buffer of
its own (``BUFx4``, about 10 ps at FF and 30 ps at SS), which moves the
lanes behind the spine; the result inputs keep 20 ps or more of hold slack
at FF. The edge channels then took no hold buffers at this stage.

``scan_mode`` now has a port buffer, inserted beside its pin, as do the
ports whose buffers earlier repairs had taken away; setup repair no longer
removes buffers. The scan input whose hold missed at placement
(``scan_in[12]``, -5.4 ps in top_place_08) met hold at FF by 48.8 ps after
routing.

The following table compares the stage before and after the lane clock
buffers.

========================= ============== ==============
Figure                    no lane buffer lane buffer
========================= ============== ==============
Lane pins, SS late (ps)   234.5 to 248.0 266.6 to 273.9
Spine flops, SS late (ps) 489.9 to 497.8 489.4 to 498.0
Setup WNS, SS (ps)        38.6           41.9
Hold WNS, FF (ps)         6.2            6.3
Hold buffers in edges     100            0
========================= ============== ==============

4 Not checked
=============

The lane's insertion comes from its timing view, which signoff's levels
check does not hold to the lane's layout. Flat timing (top_15_flat) times
the lane's own tree.
