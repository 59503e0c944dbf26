.. ===========================================================================
.. route_grt_02.rst : global route edges over capacity, release 3.0
.. ===========================================================================

=====================================================
route_grt_02 : global route edges, both levels
=====================================================

1 Run
=====

Release 2.0 ended global route with 5 lane and 6 top edges over capacity.
Release 3.0's grid changed both levels' routing resources, so the edges
were read again on every candidate build from the route stage's
congestion report (``reports/7_route_congestion.rpt``) and the router's
per-layer usage. Each build is named by its folder under the project's
build cache. Detailed routing ended with no violation in every build named
here.

2 Lane
======

The lane's edges lie in the last gcell column inside the pin edge of a
register file whose pins face east (``u_bank1.u_sram_lo``, x 83.79 to
84.36 um). Over the macros M6 is the only horizontal layer, and the usage
map showed it full over the whole macro height, not only at the pin edge:
every gcell row clear of the supply stripes carries 8 of 8 tracks. The
nets on the two edges were write-combining data nets crossing the macros,
scan nets, and ``wdata_in`` nets whose drivers the placer put west of the
macros (x 22 to 59 um). The stripes at 5.4 um take about 84 tracks over the
macro height, against about 48 at 10.8 um.

The following table gives the lane builds.

================ ========================================== =====
Build            Change                                     Edges
================ ========================================== =====
release 2.0      as built                                   5
g1               M6 stripes at 5.4 um                       2
grE trials       pin-edge halo of 0.5 to 2.0 um             1 to 2
grE trials       more global route rounds                   2
grE trials       M6 reserve over the macro pairs            89
grE trials       M5 reserve inside the pin edges            2
grE trials       write-combining entries held east          11,909 or more
grE trials       write-data drivers held at the pin edges   1
b30, g5          hold recovery and 45 fF ring outputs       0
g8               ring outputs sized for 60 fF               2
================ ========================================== =====

The released lane is that of ``b30``, which ends global route with no edge
over capacity. No trial aimed at the cause removed the edges: they went
with the placement of the later build, not with a change made for them. A
gap in the stripes over the macro pairs was not tried, since it would cut
the lane's supply pins that the drop check shares the lane's current over.

3 Top
=====

The top's edges lie where the ring hops leave the lanes' inner pins. Lane
1's ring outputs sit on its lower half, and all 312 nets of hop 1 to 2
turn south there. Over a lane only M7 is open to the top, and along the
pin edge only a strip of 2 um, so these nets crowd into the spine beside
the pin field (x 124 to 131 um, y 173 to 177 um, 221 of the 312 nets of
those edges in build ``g2``). In the right column the ring runs north, so
at lane 6 the incoming hop passes the outgoing hop's pins and 624 nets
cross the line between them (x 149 to 152 um, y 189 to 195 um).

The following table gives the top builds.

================ ========================================== =====
Build            Change                                     Edges
================ ========================================== =====
release 2.0      as built                                   6
g1               release 3.0 grid                           4
g1 (route only)  and four hops at double spacing            1
b30, first       hold recovery in the lane, four hops at    27
                 double spacing
b30, second      ring outputs sized for 45 fF, no spacing   52
g2               inner-edge strap left out, repairs to 70 % 39
                 of the slew limit
g2 (route only)  no M7 reserve over the lanes' interiors    41
g3               lane abstract and pin strip of 4 um        40
g4               repairs split nets over 100 um             21
g5               repairs split nets over 60 um              19
g6 (route only)  and hop 5 to 6 at double spacing           2
g7               repairs split nets over 50 um              50
g8               ring outputs sized for 60 fF               46
================ ========================================== =====

Release 3.0 keeps ``g5``'s configuration for the ring slew (run
coupling_02), and its top ends global route with the edges that the
release run gives (release_08). They are a listed miss. The count moved
between 2 and 52 with changes that do not touch the congested area, so no
change here can be credited with a count, and the hops' pin order, which
is the cause at lane 6, is frozen with the lane's pins.

4 Not checked
=============

A wider M7 strip than the strap pitch allows, hop nets moved to M7 over
the lanes by a guide of their own, and a pin order that suits a northward
ring were not tried. Build ``g6``'s spacing, which gave the fewest edges,
failed the ring slew (run coupling_02).
