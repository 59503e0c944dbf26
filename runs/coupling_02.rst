.. ===========================================================================
.. coupling_02.rst : ring hops' slew under doubled coupling, release 3.0
.. ===========================================================================

=====================================================
coupling_02 : ring hops' slew under doubled coupling
=====================================================

1 Run
=====

The ring coupling estimate (``make top-ring-coupling``) now also reads the
slew at every load of every hop with the hop's coupling counted twice, at
SS, and judges it against the 320 ps limit. On release 2.0's top it failed.
This record follows the causes and the builds tried for release 3.0. Each
build is named by its folder under the project's build cache, and each was
timed with the same estimate at four or eight threads.

2 Cause
=======

On release 2.0's top 94 of 2,496 connections on four hops were over the
limit, worst 456.1 ps at ``u_lane6/ring_in_data[81]`` (304.5 ps with the
coupling grounded). Two things added up. The lane's ring outputs were sized
for the 4 fF load of the lane constraints, while a hop's first net carries
27 to 55 fF with its coupling doubled, and the hops between the lane rows
(1 to 2, 4 to 5, 5 to 6) and along lane 6 (6 to 7) run 130 to 176 um without
a repair cell. In build ``g2`` the worst path left lane 5's pin at 141 ps
and reached lane 6 at 384 ps, so the wire itself was most of the slew.

3 Builds
========

The following table gives each build, what it changed, the worst slew with
doubled coupling and the connections over 320 ps.

======== ======================================== ========== ===========
Build    Change                                   Worst (ps) Over 320 ps
======== ======================================== ========== ===========
2.0 top  release 2.0 as built                     456.1      94
g1       release 3.0 grid, four hops at double    450.6      124
         spacing (non-default rule)
b30      ring outputs sized for 45 fF             409.0      36
g2       and repairs to 70 % of the slew limit    408.1      19
g4       repairs split nets over 100 um           403.4      19
g5       repairs split nets over 60 um            321.7      1
g6       g5 with hop 5 to 6 at double spacing     408.4      9
g7       repairs split nets over 50 um            340.8      1
g8       g5 with ring outputs sized for 60 fF     296.9      0
======== ======================================== ========== ===========

Spacing did not help, because repairs split the spaced nets after global
routing and the new parts are not spaced, and the extra tracks that the
rule takes pushed other hop nets into longer detours. Build ``g7`` also
missed a ring setup budget at lane 6 by 15.6 ps in flat timing. Build
``g8`` met the slew limit with 23.1 ps to spare, but its lane held 1,328
hold cells, above the target of 1,200, and its flat timing missed the hold
budget of lane 6's ``rslt_data[138]`` by 0.9 ps at SS.

4 Kept
======

Release 3.0 keeps the configuration of ``g5``: ring outputs sized for 45 fF
in the lane constraints, no spaced hop, and repairs at the top that split
every net longer than 60 um. Its one connection over the limit is
``u_lane5/ring_out_data[251]`` to ``rebuffer1065/A``, a repair cell of hop 5
to 6, at 321.7 ps. This is a listed miss of release 3.0, and the release
run (release_08) gives its figure on the released top.

5 Not checked
=============

A buffer placed next to the sending lane's pin on hop 5 to 6, or a
non-default rule given to the nets that the repairs create, was not tried.
Slew under coupling at the lanes' other inputs (control and status) is not
judged by the estimate.
