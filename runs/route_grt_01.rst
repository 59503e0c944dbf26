.. ===========================================================================
.. route_grt_01.rst : top global route overflow under the spine straps
.. ===========================================================================

=======================================================
route_grt_01 : top global route overflow on release 2.0
=======================================================

1 Run
=====

Release 2.0's top clock tree stage (``6_cts.odb``, with release 2.0's lane
views) was copied into a build folder of its own, and the route stage was
run up to and including the second global route, after the repair on
global routes. Detailed routing was not run. Every figure below is the
flow's own count of gcell edges over the adjusted capacity and its timing on
global-route parasitics, at that point. The base run reproduces release
2.0's route log exactly (20 edges).

2 Cause
=======

All 20 edges are vertical and lie in the spine column beside lane row 2
(x = 126.5 to 148.8 um, y = 175 to 194 um). Seventeen are on M3, four on M5
and one on M7 at the first global route. Nineteen lie in gcell columns that
an M7 strap covers (x = 126.6, 132.0, 137.4 and 148.2 um). Where a strap
fills the column, its via stacks to every rail leave 3 or 4 vertical tracks
on M3 and M5 together. The route guides show what crosses them:

* the ring hops from lane 1 to lane 2 (``ring_out_*`` at x = 126.1 um,
  y = 185 to 189 um), running down the lane channel on M3 and M5;
* the ring hops from lane 6 to lane 7 and the slew buffers of lane 6's
  ring inputs, along the strap at x = 148.2 um;
* the spine's write-tag and credit logic (``u_lane_fanout``,
  ``u_credit_track``), whose AO32 cluster at x = 134 to 137 um is the
  densest area of the die (117 % of what detailed routing can fill).

None of the crossing nets belongs to a spare cell, a revision cell or the
north band. The spare clusters' places were not compared with the edges.

3 Trial fix
===========

This change is not part of release 2.0's flow. It was judged at global
route only, after the release run had started, and a release that took it
would need the top routed and signed off again, so it is left for the next
base of both levels. In the trial, M3 and M5 are closed to global routing in the gcell column of each M7
strap between the lanes (five straps). The router cuts only gcells that
lie wholly inside a region, so a region of the strap's own width changed
nothing, and each strap is widened by 0.3 um on each side.

The following table lists the trials, each on the same clock tree stage.

==================================================== ===== ======== ========
Trial                                                Edges SS setup FF hold
                                                           (ps)     (ps)
==================================================== ===== ======== ========
Release 2.0 flow (base)                              20    59.6     -6.8
M3 and M5 closed under the straps (chosen)           9     60.8     -4.5
Same, region of the strap's width only               20    59.6     -6.8
Same, region widened by 0.57 um                      47    70.4     -2.2
M3 and M5 cut by half under the straps               103   60.7     -4.4
M3 and M5 cut by 0.7 under the straps                91    54.2     -2.2
M5 alone closed                                      21    47.4     -2.1
M3 alone closed                                      8     40.7     -3.6
Chosen fix, 100 congestion rounds                    9     60.8     -4.5
Chosen fix, M2 and M3 keep back 0.15                 8     59.9     -1.5
Chosen fix, M4 and M6 keep back 0.10                 6     49.6     -0.5
==================================================== ===== ======== ========

M3 alone was not chosen, since SS setup fell by 19 ps. The changes of the
kept-back capacity were not chosen either, because they only trade the
detailed router's room for a count.

4 Open
======

Nine edges remain, all with free tracks. Six are horizontal edges at the
strap columns (x = 147.6 um at y = 35.3, 55.3 and 59.9 um, x = 137.4 um at
y = 199.5 um, x = 148.2 um at y = 276.5 um and x = 136.8 um at y = 317.5 um),
where nets with pins under a strap now leave it on M2, M4 and M6. Two are
vertical beside the strap at x = 142.8 um (y = 188 um, capacity 16), and one
is at lane 6's pin edge (x = 152.2 um, y = 189 um). Placement was not
changed, so cells still stand under the straps. Detailed routing, the
routed repair, the sign-off command and the drop were not run on this
change.
