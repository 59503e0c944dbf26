.. ===========================================================================
.. grid_02.rst : release 3.0 supply grid judged by the drop check
.. ===========================================================================

=====================================================
grid_02 : release 3.0 supply grid, drop check
=====================================================

1 Run
=====

Run grid_01 showed that three quarters of the worst lane node's drop lay in
the lane's own M6 and the six V6 cuts of one landing, so the top's straps
alone could not meet 2.0 %. This run built grid G2 of grid_01 at both
levels and judged it with the sign-off's power and drop groups on a routed
top, in a build folder of its own (``g2``):

.. code-block:: text

   signoff run signoff/noyon_vsu.toml --only power,ir -j 4 --out g2/so_top_ir

The lane of that folder is the release 3.0 candidate lane (grid, hold
recovery and ring output load), whose whole sign-off run said SIGNOFF PASS
and gave each lane copy its power.

2 Grid
======

The grid built is the following, against release 2.0's.

==================================== ====================== ======================
Item                                 Release 2.0            G2 (release 3.0)
==================================== ====================== ======================
Lane M6 stripes                      0.288 um at 10.8 um    0.288 um at 5.4 um
Stripes a rail                       6                      11
M7 straps over a lane                0.544 um, 3.6 um apart same, and a centre pair
Centre pair                          none                   VDD west, VSS east,
                                                            0.072 um apart
V6 cuts a lane landing               6 (0.34 x 0.08 um)     21 (0.08 x 0.08 um)
Strap nearest the inner edge         kept                   left out
M8, M9, bumps                        as built               unchanged
==================================== ====================== ======================

VDD takes the west side of the pair because grid_01 found that order 0.2
to 0.6 % better. With the strap nearest each lane's inner edge left out,
the M7 strip along that edge is 5.9 um wide in the R0 lanes and 5.1 um in
the MY lanes, against 2.3 and 1.5 um, for the ring hops (run route_grt_02).

3 Result
========

The check passed on both rails, and its report lines were:

.. code-block:: text

   pass drop/VDD: 0.95129 % (at most 2), 6.66 mV at u_lane1 (64.56, 191.217)
   pass drop/VSS: 1.0623 % (at most 2), 7.44 mV at u_lane4 (213.702, 31.665)
   note: each vsu_lane counts with the 45.64 mW of its own run

The following table sets the figures against release 2.1's and the
estimate of grid_01.

=================== ============= ============= ==================
Rail                release_07    G2 estimate   G2 judged
=================== ============= ============= ==================
VDD                 4.4457 %      0.95 %        0.95129 %
VSS                 4.9097 %      1.05 %        1.0623 %
=================== ============= ============= ==================

The lane's own drop check read 0.86471 % (VDD) and 0.89257 % (VSS) against
its 1.0 % limit in the candidate lane's sign-off run. The grid of the
candidate top also passed the sign-off's grid group (7 of 7 items) in
folder ``g4``, whose grid equals ``g2``'s.

4 First judge attempt
=====================

The first power and drop run on this grid, in folder ``g1``, gave each lane
no power, because no whole sign-off run of that lane stood where the check
takes a lane's power from. It read 0.402 % and 0.755 %, all of it spine
current, and is not counted as a figure of the grid.

5 Not checked here
==================

Only one grid was built, since it met the limit. The routing and DRC
groups over the 21-cut landings, the flat drop analysis and the grid's
effect on the lanes' and the top's global routes are judged on the release
top in run release_08. The per-layer split of grid_01 was not repeated on
this grid, because ``scripts/grid_estimate.py`` looks for release 2.0's
node-to-strap segment and stops on the new geometry.
