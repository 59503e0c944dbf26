.. ===========================================================================
.. spares_01.rst : spare cells and revision cells, both levels to routing
.. ===========================================================================

=====================================================
spares_01 : spare cells and revision cells to routing
=====================================================

1 Run
=====

Release 2.0's spare stage was run with the lane through routing and the
top through routing on release 1.1's lane views, in a build folder of its
own. A second build of the parent commit, with the revision cells but no
spares, was run through the same stages as the reference (called *base*
below). Release 1.2's build (*rel12b*) is quoted as the earlier layout.

2 Findings and fixes
====================

The first runs showed three faults, each fixed before the figures below.

The revision ties were not in the spine's group, because tie masters are
not of LEF class CORE and the floorplan adds CORE cells alone. Legalization
then pushed them out of the spine region into the lane channel below the
north band, 25 um from the multiplexer gates that they feed. In the base
build, placement repair had also taken three of the sixteen ties out
(``g_revision[2].u_low``, ``[5].u_high``, ``[6].u_low``), since nothing
held them. The spare stage now puts each pair into the group, places it
FIRM and abutted in its gate's row, and sets it dont_touch with its nets.

The spare flops, left free for the tree builder, were swapped from LVT to
RVT by placement repair at the top (11 of 11). They are now dont_touch in
placement and released only for the clock tree stage, where no repair runs
before the tree is built.

Timing repair behind the clock tree places a crowded die again
(``DPL-9527 The cells were placed again``) and moved whole lane clusters by
up to 12 um. The check then read:

.. code-block:: text

   FAIL lane_spare_reach: 3913 registers, farthest 33.9 um from a cluster (limit 25.0 um)

Spares are FIRM from the clock tree stage on, and the routed lane reads
20.3 um.

3 Results
=========

The spare counts and the check items of the final runs are listed below.

========================  =========  =========
Item                      Lane       Top
========================  =========  =========
Spare cells               342        198
Clusters                  19         11 (7 in the north band)
Spare cell area           45.7 um2   30.6 um2
Farthest register         20.3 um    42.5 um (12.2 um in the north band)
Reach limit               25.0 um    46.5 um (25.0 um in the north band)
Spare flops on a leaf     19 of 19   11 of 11
Revision field            none       0x20, 8 pairs
========================  =========  =========

Timing, utilization and cell count with and without spares are compared
below, in ps at SS unless FF is named.

=====================  ==========  ==========  ==========
Figure                 rel12b      base        spares_01
=====================  ==========  ==========  ==========
Lane place WNS         84.0        84.0        79.7
Lane place cells       21,253      21,253      21,588
Lane utilization       60.0%       60.0%       60.6%
Lane CTS WNS           1.2         1.2         1.2
Lane CTS hold SS / FF  13.1 / 6.5  13.1 / 6.5  10.1 / 6.9
Lane route WNS         21.5        21.5        25.9
Lane route hold FF     4.2         4.2         7.4
Lane route overflow    8           8           10
Top place WNS          72.5        116.6       83.7
Top place cells        11,342      11,520      11,697
Top CTS WNS            44.2        58.4        41.1
Top CTS hold SS / FF   18.9 / 6.3  19.5 / 5.9  16.4 / 7.2
Top route WNS          65.5        66.9        90.9
Top route hold FF      4.5         4.1         4.0
Top route overflow     2           25          30
=====================  ==========  ==========  ==========

Every figure stays positive. Lane place WNS falls by 4.3 ps and top CTS WNS
lies 3.1 ps below rel12b and 17.3 ps below base, while the routed WNS of
both levels is better than both references. The base top's overflow of 25
comes from release 2.0's RTL, and spares add 5 at the top and 2 in the lane.

The drive of every spare type was measured by ``make spare-slew`` (50 um of
wire and two loads at SS from a 320 ps input); the worst is NOR4xp75 at
253.9 ps against 320 ps. The lane's scan shift simulation at placement
passes with 19 spare flops exempt, and the lane's placed netlist is
equivalent to the RTL (``make lane-equiv``).

4 Not run or open
=================

The top's floorplan check on its placed DEF fails ``scan_chains`` and
``scan_balance`` in this run and in base alike. Repair put a CKINVDCx20 on
the nets from two of ``u_lane3``'s scan outputs, and the check (like
the scan shift script) follows only BUF, HB and INV masters. The same check
passes on the top after CTS and after routing. No top scan shift simulation,
sign-off run, abstract or GDS was made from these builds, and the top used
release 1.1's lane views rather than the new lane's.
