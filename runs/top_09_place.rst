.. ===========================================================================
.. top_09_place.rst : top rebuilt on the changed lane
.. ===========================================================================

=====================================================
top_09_place : top rebuilt on the changed lane
=====================================================

1 Run
=====

The lane changed after top_place_08: its ring tags are 22 bits, ``WCB_DEPTH``
is 12, and it places with 60 ps of setup slack. The lane's views were
written again from its placed database and the top was synthesized and
placed on them (8 threads). The top was then given a clock tree on the same
views.

2 Result
========

Placement met setup with ideal clocks, but the clock tree could not be
built on the placed lane's timing view. Its clock pin carries the
capacitance of every clock pin inside the lane, since the lane has no tree
of its own at placement.

.. code-block:: text

   place: setup WNS 87.5 ps, TNS 0.0 ps, hold WNS -7.1 ps, 15134 spine cells, 1866.5 um2
   pin("clk") { capacitance : 1122.4060; ...            (placed lane, SS view)
   clock tree: latency 777.9 - 1141.7 ps, skew 363.8 ps, largest slew at a register 2819.0 ps
   cts: ss_wns_ps -162.0, ss_hold_ps -266.0, ff_wns_ps -155.7, ff_hold_ps -498.2

3 Cause and fix
===============

A view written from a placement has no clock insertion and a clock pin of
1.1 pF, so the top's tree saw eight loads it could not drive and no
insertion to balance the spine against. From here on the top is built on
the views of the routed lane (clock pin 8.1 fF, insertion 166 to 249 ps at
SS and 97 to 141 ps at FF), first from a copy of the lane's route in
progress and then from ``build/lane/abstract``. All figures of the clock
tree and later stages rest on routed-lane views.

The regions were also mended. A repair chain on the path from a lane port
to its lane pin could hold cells that touch neither end, and these joined
the spine's group and were legalized into the monitor row, up to 100 um
from their pins (``rebuffer5641`` of ``lane3_rslt_data[140]`` at (4.3,
130.1) um for a pin near y = 34 um). The edge group now grows along such
chains until it is closed, and cells that an earlier step put in the
spine's group move over. On the routed views, setup at SS after the tree
went from -304.6 ps (``lane3_rslt_data[140]`` through 460 ps of displaced
buffers) to +38.7 ps with this mended.

The following table compares the clock tree stage on the two views.

======================== ============== ===============
Figure                   placed views   routed views
======================== ============== ===============
Lane clock pin (fF)      1,122          8.1
Tree latency (ps)        778 to 1,142   224 to 448
Setup WNS, SS (ps)       -162.0         +38.7
Hold WNS, FF (ps)        -498.2         +6.1
======================== ============== ===============

4 Not checked
=============

The placed views are kept under ``build/top/lane_placed`` and are no longer
used.
