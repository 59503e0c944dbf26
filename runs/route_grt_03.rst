.. ===========================================================================
.. route_grt_03.rst : global route edges at the top, release 3.1
.. ===========================================================================

=====================================================
route_grt_03 : global route edges at the top
=====================================================

1 Run
=====

Release 3.1 adds the lane clock tree, routed first on double spacing, and
1,413 ring stations to the top's spine column. The top's global route edges
over capacity were read for each build from the route stage's log
(``route: N global route edges over capacity``) and, for release_09 and
release_08, from the congestion report (``reports/7_route_congestion.rpt``).
Release_09 is the release run of commit ecc1938 (build folder ``rel31``).
Its top DEF has the SHA-256 sum 52cccf1b6ce7c2d7... of build b31 rebuilt at
the same commit. Detailed routing ends with no violation in release_09, and
the lane's global route ends with no edge over capacity there, as in
release_08.

2 Builds
========

The following table gives the top's edges for each build. The builds and
their ring figures are described in run stations_01.

============================ ========================================= =====
Build                        Change                                    Edges
============================ ========================================= =====
release_08                   release 3.0 as built                      19
x1                           ``BUFx12f`` stations at the lane edge     40
x2                           stations 3 um inside the channel          22
x3                           and a second station on hop 5 to 6        38
x3                           and station nets of all four hops first   78
x3                           only hop 5 to 6 and the tree first        75
b31, with bounds             station nets of all four hops first       422
x4                           hop 5 to 6's station nets first           149
x5                           the lane tree alone first                 26
b31 (commit ec1e3cf)         x5 and the middle net ``dont_touch``      41
x7                           b31's placement, scan input bound 570 ps  52
release_09 (commit ecc1938)  x7's change from a clean checkout         52
============================ ========================================= =====

Three track plans aimed at the spine column were tried: stations beside the
lane edge with the arriving hop free to take the centre side (x2, 22),
station nets of all four hops routed first (x3 with 78 and b31 with bounds
with 422), and hop 5 to 6's station nets first (x4, 149). None reached zero,
so the top's edges stay listed with their cause, as the specification allows
after three well-founded plans. The released configuration routes the lane
tree alone first, for its ring slew (run stations_01). The scan inputs'
lower layout bound of commit ecc1938 changed the repairs, and the count rose
from 41 to 52 with it. That rise was not traced further.

3 Where the edges lie
=====================

The stage counted 52 edges in the report written by its last full global
route. A later incremental session of the route stage (the lane tree's cell
choice on extracted wires and the repair after it) wrote the report again,
so the file kept in release_09 holds 203 edges with 365 tracks of overflow,
the figure of the tool's warning during the repair:

.. code-block:: text

   route: 52 global route edges over capacity
   [WARNING GRT-1276] The global routes already in memory overflow their gcell edges by 365 tracks. ...
   [WARNING GRT-9014] 42 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The report gives each edge's direction but no layer (``on Layer -``), so the
edges are split by direction below, horizontal on M2, M4 and M6 and vertical
on M3, M5 and M7. Areas are taken from each edge's centre: the spine column
lies between x 126.12 and 152.142 um, a pin field is within 3 um of a lane's
inner edge, the monitor row lies between y 128.184 and 162.24 um, and the
north band above y 287.352 um. The table gives release_09's report as kept,
with the edges whose usage exceeds their capacity counted apart.

==================================== ========== ===== ======== ========
Area                                 Direction  Edges Over     Tracks
                                                      capacity
==================================== ========== ===== ======== ========
Spine column, lanes 1 and 6          vertical   91    21       179
Spine column, lanes 1 and 6          horizontal 35    20       49
Spine column, lanes 2 and 5          vertical   55    15       106
Spine column, lanes 0 and 7          vertical   2     0        2
Pin field, lane 1                    vertical   7     7        7
Pin field, lane 1                    horizontal 1     0        1
Pin field, lane 6                    vertical   3     3        5
Monitor row                          vertical   9     0        16
North band                           either     0     0        0
All                                              203   66       365
==================================== ========== ===== ======== ========

Build b31 at commit ec1e3cf kept a report of 200 edges with 381 tracks, of
which 46 exceeded their capacity, in the same areas but for one horizontal
edge beside lanes 3 and 4, and with no edge in lane 6's pin field and no
horizontal one in lane 1's. Release_08's
report, which its stage counted as kept, holds 19 edges with 22 tracks: 14
vertical in the pin fields of lanes 1 and 6, and 5 in the spine column
beside them (3 vertical, 2 horizontal).

4 Cause
=======

The report lists the nets on each edge but not which of them overflowed it.
As far as it shows, release_09's edges follow the lane tree's vertical
branches and the right column's stations:

- The root's net ``clknet_lane_root``, which runs from the tap north and
  south along the centre line to the pair points, is on 134 of the 203
  edges, 111 of them in the gcell column at x 138.51 to 139.08 um and the
  rest at x 136.8 to 140.8 um. The north branch (``clknet_lane_north``) is
  on 13 edges and the south branch on 18.
- Station nets of hop 5 to 6 (``station_u_lane5_*``) are on all 55 edges in
  the row of lanes 2 and 5, at x 136.8 to 139.1 um, the same columns as the
  root's net.
- Station nets of hop 6 to 7 (``station_u_lane6_*``) are on 24 of the 36
  horizontal edges in the row of lanes 1 and 6, at y 175.0 to 204.6 um.
- The 8 edges in lane 1's pin field (x 124.8 to 129.4 um, y 176.1 to 177.3
  um) carry hop 1 to 2's station nets on 6 of them, where release_08's edges
  lay as well. Of the 3 edges in lane 6's pin field (x 149.9 to 153.3 um,
  same rows) one carries hop 6 to 7's station nets.
- The monitor row's 9 edges lie along x 138.5 to 140.8 um between y 155.0
  and lane 1's row and all carry the root's net.

5 Not run or not checked
========================

- Nothing was routed for this record. The report of the full global route
  that the stage counted (52 edges) was not kept, so the split above is of
  the later report and does not sum to the stage's count.
- The split was made once from release_09's report by a short reading of
  its edges that is not kept in the repository.
- The report gives no layer, so the split by layer is by direction only.
- The edges of builds x1 to x5 and x7 were not split by area. Folder x3
  holds only its last variant, and build b31's folder now holds its rebuild
  at commit ecc1938, so its report at ec1e3cf is quoted as recorded.
- The edges stay a listed item of the top. Detailed routing is clean in
  release_09.
