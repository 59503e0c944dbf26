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

5 Drop by layer on the release top
==================================

The split of grid_01 was repeated on release 3.0's grid, from the drop
check's own outputs of the sign-off in run release_08 (folder ``rel30``,
``signoff/noyon_vsu/ir``) and that run's routed top and lane abstract. The
check's report lines there equal this run's (0.95129 % at u_lane1 and
1.0623 % at u_lane4). ``scripts/grid_estimate.py`` now finds a lane's
entry nodes as the M6 nodes within 1.0 um of the lane's column whose
segment currents do not balance. On this grid the check enters VDD's
current on the centre pair's VDD strap (x 64.252 in u_lane1) and VSS's at
the column, with the landing drawn from there to the strap (x 213.702 to
214.010 in u_lane4), so neither path has an M6 segment from node to strap.
The candidate estimates of grid_01 describe release 2.0's stripe and were
not repeated, and the script refuses them on this grid.

.. code-block:: text

   RUN=/var/cache/noyon-vsu/rel30; IR=$RUN/signoff/noyon_vsu/ir
   python3 scripts/grid_estimate.py --split-only \
       --current VDD=$IR/VDD.current.csv --current VSS=$IR/VSS.current.csv \
       --voltage VDD=$IR/VDD.voltage.csv --voltage VSS=$IR/VSS.voltage.csv \
       --log VDD=$IR/VDD.log --log VSS=$IR/VSS.log \
       --def $RUN/top/6_final.def --lane-lef $RUN/lane/abstract/vsu_lane.lef \
       --rc $PLATFORM_DIR/setRC.tcl --settings flow/top/settings.tcl \
       --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef

It ran in 9 s on one thread. The following table gives the VDD path of
u_lane1, from the stripe node at (64.252, 218.217), which takes 6.377 mA of
the lane's 65.20 mA on eleven stripes, to the source node at M9
(62.100, 216.661) in 15 segments.

=========================== ======== ============ ========= ========= =========
Part                        Segments Current (mA) R (ohm)   Drop (mV) Share (%)
=========================== ======== ============ ========= ========= =========
Lane M6, node to strap      0        n/a          n/a       0         0
V6 landing (21 cuts)        1        4.241        0.3905    1.656     24.9
M7 strap                    2        2.797        1.2627    3.129     47.0
V7                          1        0.890        0.0558    0.050     0.7
M8                          6        1.317        0.8438    1.432     21.5
V8                          1        0.319        0.0250    0.008     0.1
M9                          4        0.672        0.6274    0.421     6.3
Bump                        0        n/a          n/a       0         0
Sum along the path                                          6.697     100.6
Check                                                       6.659
Residual (check less sum)                                   -0.038    -0.6
=========================== ======== ============ ========= ========= =========

The next table gives the VSS path of u_lane4, from the stripe node at
(213.702, 58.665), which takes 6.840 mA, to the source node at M9
(217.731, 61.191) in 9 segments.

=========================== ======== ============ ========= ========= =========
Part                        Segments Current (mA) R (ohm)   Drop (mV) Share (%)
=========================== ======== ============ ========= ========= =========
Lane M6, node to strap      0        n/a          n/a       0         0
V6 landing (21 cuts)        1        4.363        0.3905    1.704     22.9
M7 strap                    1        2.848        1.1610    3.306     44.5
V7                          1        1.347        0.0558    0.075     1.0
M8                          5        1.347        1.4192    2.508     33.7
V8                          1        0.495        0.0250    0.012     0.2
M9                          0        n/a          n/a       0         0
Bump                        0        n/a          n/a       0         0
Sum along the path                                          7.606     102.3
Check                                                       7.436
Residual (check less sum)                                   -0.170    -2.3
=========================== ======== ============ ========= ========= =========

The paths from the lane's other ten stripe nodes sum to 6.786 to 6.977 mV
on VDD and 7.567 to 7.682 mV on VSS. Every path therefore reads above the
check's one voltage for the lane, by 0.6 to 4.8 % on VDD and 1.8 to 3.3 %
on VSS, against 0.1 % and 0.9 % on release 2.0's grid in grid_01. The
excess is not explained, so the split is good to a few percent.

The next table sets each part of the drop against grid_01's split of
release 2.0's grid and its G2 estimate (pair A), in mV. The part above M7
is V7 to M9.

========= ============ ========== =========== ============ ========== ===========
Part      VDD 2.0      VDD G2 est VDD 3.0     VSS 2.0      VSS G2 est VSS 3.0
========= ============ ========== =========== ============ ========== ===========
Lane M6   14.663       1.40       0           20.022       1.51       0
V6        8.803        1.35       1.656       7.894        1.45       1.704
M7        4.547        2.21       3.129       3.892        2.55       3.306
Above M7  3.131        1.68       1.911       2.871        1.85       2.595
Sum       31.143       6.63       6.697       34.679       7.37       7.606
========= ============ ========== =========== ============ ========== ===========

With the centre pair the lane's M6 carries none of the drop, the M7 strap
from the landing to the V7 landings above and below takes 45 to 47 % of
it, the landing 23 to 25 % and the M8 and M9 mesh the rest. The estimate
put 1.4 and 1.5 mV in a 0.308 um run of lane M6 that the check does not
have, and read the M7 strap 0.9 and 0.8 mV low and the part above M7 0.2
and 0.7 mV low, so its totals came 1.0 % (VDD) and 3.1 % (VSS) below the
split's.

The script was run twice on spoiled copies of these inputs, and each run
stopped with exit code 1. The inputs were VDD's voltage file with u_lane1
moved 5 um east and VSS's current file cut at 30,000,000 bytes. Run
without ``--split-only`` on the sound inputs, it also stops with exit code
1 (third line below). No make target runs the script. On release_07's
inputs of grid_01 its output is unchanged but for the landing's cut count
in the V6 row.

.. code-block:: text

   grid_estimate: FAIL VDD: no M6 entry node of u_lane1 within 1.0 um of x 69.56
   grid_estimate: FAIL /tmp/grid/bad/VSS.current.csv:586241: unparsed line M2,0.6750,309.6900,M2,0.8910,309
   grid_estimate: FAIL VDD: the lane node's path starts at its landing, not on release 2.0's M6
   node-to-strap segment, so the candidate grids cannot be estimated (run with --split-only)

6 Not checked here
==================

Only one grid was built, since it met the limit. The routing and DRC
groups over the 21-cut landings, the flat drop analysis and the grid's
effect on the lanes' and the top's global routes are judged on the release
top in run release_08. The split of section 5 covers the worst node of
each rail only, and its excess over the check in every path is not
explained.
