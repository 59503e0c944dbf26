.. ===========================================================================
.. grid_01.rst : worst lane nodes' drop by layer, candidate grids
.. ===========================================================================

=====================================================
grid_01 : drop of the worst lane nodes by layer
=====================================================

1 Run
=====

The static drop check of release 2.1's changed top in run release_07 failed
at its lumped lane nodes. Its report lines were:

.. code-block:: text

   fail drop/VDD: 4.4457 % (at most 2), 31.1 mV at u_lane1 (64.56, 191.217)
   fail drop/VSS: 4.9097 % (at most 2), 34.4 mV at u_lane3 (64.56, 31.665)

This run splits the drop of each rail's worst node between the layers, from
the check's own outputs, and estimates the candidate grids of the
specification's section 14.2 from the kit's resistances. No grid was
changed and no check was run for it. ``scripts/grid_estimate.py`` read the
following files of release_07's build folder (``RUN`` below):

* ``signoff/noyon_vsu_eco/ir/VDD.current.csv`` and ``VSS.current.csv``, the
  check's segment currents, and ``VDD.voltage.csv`` and ``VSS.voltage.csv``,
  its terminal voltages, of which the ``u_laneN`` rows are the lane nodes,
* ``signoff/noyon_vsu_eco/ir/VDD.log`` and ``VSS.log``, for the supply and
  the totals,
* ``top/6_final.def``, the rebuilt release 2.0 top, for the via arrays and
  strap widths (the change's frozen items held V5 to M9 equal to it),
* ``lane/abstract/vsu_lane.lef``, for the lane's M6 stripes (0.288 um),
* the platform's ``setRC.tcl`` and technology LEF, and the M8 and M9
  resistance of ``flow/top/settings.tcl``.

The check's own scripts were not read.

.. code-block:: text

   RUN=/var/cache/noyon-vsu/rel22; IR=$RUN/signoff/noyon_vsu_eco/ir
   python3 scripts/grid_estimate.py \
       --current VDD=$IR/VDD.current.csv --current VSS=$IR/VSS.current.csv \
       --voltage VDD=$IR/VDD.voltage.csv --voltage VSS=$IR/VSS.voltage.csv \
       --log VDD=$IR/VDD.log --log VSS=$IR/VSS.log \
       --def $RUN/top/6_final.def --lane-lef $RUN/lane/abstract/vsu_lane.lef \
       --rc $PLATFORM_DIR/setRC.tcl --settings flow/top/settings.tcl \
       --tech-lef $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef

It ran in 10 s on one thread.

2 Method
========

The potential difference between a lane node and the supply does not
depend on the path, so the drop of the worst node is exactly the sum of
current times resistance along any path that follows the current to the
supply. The check's currents have no sign, so the script orients them
node by node. At every node inside the grid the segments split into inflow
and outflow of equal sums, within the 0.15 % that four significant digits
allow. From
the lane node it takes the largest inflow at each step, and the path ends
at the first M9 node that does not balance, which is a node that the
check's sources feed.

Each segment's resistance comes from its geometry. A wire takes the sheet
resistance (the kit's value per um at the least width, times that width),
its length and the width of its layer's straps. M6 is 0.380 ohm/sq and M7,
M8 and M9 are 0.401 ohm/sq, as the project gives M8 and M9. A lane landing
is one segment of 8.2 ohm over its 6 cuts. The check spreads each V7 and V8
array over several segments (12 for a V7 array), and the script gives each
segment the whole array's resistance, 8.2 ohm over 147 cuts for V7 and
6.3 ohm over 252 for V8, because that reproduced the check's node voltages
(section 3). A scratch run of the same walk that shared an array's
resistance among its segments read 1 to 2 mV above the check on both rails,
and was not kept. The check lists no resistance between its source nodes
and the supply, so the bump takes no share.

The worst lane node of each rail is the ``u_laneN`` row with the largest
drop, and the path starts at that lane's stripe node with the largest
current. The check reports one voltage for a lane's six stripe nodes, and
the paths from all six are summed as a check of the resistances.

3 Drop by layer
===============

The following table gives the VDD path of u_lane1, from the stripe node at
(64.56, 185.817), which takes 10.928 mA of the lane's 64.65 mA, to the
source node at M9 (62.613, 187.179). The current is that of the first
segment in each part.

=========================== ======== ============ ========= ========= =========
Part                        Segments Current (mA) R (ohm)   Drop (mV) Share (%)
=========================== ======== ============ ========= ========= =========
Lane M6, node to strap      1        7.726        1.8979    14.663    47.1
V6 landing (6 cuts)         1        6.441        1.3667    8.803     28.3
M7 strap                    2        4.094        1.2627    4.547     14.6
V7                          1        1.170        0.0558    0.065     0.2
M8                          6        1.662        1.2801    3.059     9.8
V8                          1        0.263        0.0250    0.007     0.0
M9                          0        n/a          n/a       0         0
Bump                        0        n/a          n/a       0         0
Sum along the path                                          31.143    100.1
Check                                                       31.120
Residual (check less sum)                                   -0.023    -0.1
=========================== ======== ============ ========= ========= =========

The next table gives the VSS path of u_lane3, from the stripe node at
(64.56, 58.665), which takes 11.029 mA, to the source node at M9
(66.531, 60.735). The lane's VSS nodes sit 2.16 um from the nearest VSS
strap, against 1.44 um for VDD.

=========================== ======== ============ ========= ========= =========
Part                        Segments Current (mA) R (ohm)   Drop (mV) Share (%)
=========================== ======== ============ ========= ========= =========
Lane M6, node to strap      1        7.033        2.8469    20.022    58.3
V6 landing (6 cuts)         1        5.776        1.3667    7.894     23.0
M7 strap                    1        3.352        1.1610    3.892     11.3
V7                          1        1.549        0.0558    0.086     0.3
M8                          6        1.549        1.6361    2.777     8.1
V8                          1        0.336        0.0250    0.008     0.0
M9                          0        n/a          n/a       0         0
Bump                        0        n/a          n/a       0         0
Sum along the path                                          34.679    100.9
Check                                                       34.368
Residual (check less sum)                                   -0.311    -0.9
=========================== ======== ============ ========= ========= =========

The paths from the lane's other five stripe nodes sum to 31.107 to
31.148 mV on VDD and 34.584 to 34.694 mV on VSS. The resistances therefore
reproduce the check within 0.1 % on VDD and read up to 0.95 % high on VSS.
The lane's M6 from node to strap and one landing's six V6 cuts carry 75 %
of VDD's drop and 81 % of VSS's, and everything above M7 only 10 % and 8 %.

4 Estimate of the candidate grids
=================================

The estimate is a simple per-node series model. A node's current enters
the grid through the nearest landing of its rail on each side. Each branch
is a series of the lane's M6 to the landing, the landing's V6 cuts, the M7
runs to the V7 landings above and below (1.323 and 2.517 um for VDD, 1.575
and 2.265 um for VSS, in parallel) and the share above M7 of section 3,
taken as an effective resistance (0.486 ohm for VDD, 0.497 ohm for VSS, the
share over the path's landing current) and so scaled with the branch's
current. The two branches share the node's current. Each lane draws
45.3 mW at 0.7 V, shared equally among a rail's stripes (10.786 mA a node
with six stripes, 5.393 mA with twelve). In G1 to G3 the centre pair's
straps stand 0.308 um either side of the node and the far branch is the
nearest strap of the rail in release 2.0's pattern on the other side.
Pair A puts the centre pair's VDD strap west of the node and VSS east, so
that the far branches are 1.44 um (VDD) and 2.16 um (VSS). Pair B is the
reverse, with 5.76 and 5.04 um.

The following table gives each part of the drop on the near branch with
pair A.

==== ======================================= ==== ===== ===== ===== ===== ========= ========
Grid Lane stripes and landings               Rail M6    V6    M7    Above Drop (mV) Drop (%)
==== ======================================= ==== ===== ===== ===== ===== ========= ========
G0   release 2.0 (six of 0.288 um, 6 cuts)   VDD  14.26 10.27 4.80  3.65  32.99     4.71
G0   release 2.0 (six of 0.288 um, 6 cuts)   VSS  19.35 9.29  4.65  3.38  36.67     5.24
G1   six of 0.544 um, 12 cuts                VDD  1.35  4.29  4.01  3.05  12.69     1.81
G1   six of 0.544 um, 12 cuts                VSS  1.43  4.56  4.57  3.32  13.88     1.98
G2   twelve of 0.288 um at 5.4 um, 21 cuts   VDD  1.40  1.35  2.21  1.68  6.63      0.95
G2   twelve of 0.288 um at 5.4 um, 21 cuts   VSS  1.51  1.45  2.55  1.85  7.37      1.05
G3   six of 0.288 um, 21 cuts                VDD  2.80  2.69  4.41  3.35  13.26     1.89
G3   six of 0.288 um, 21 cuts                VSS  3.02  2.91  5.10  3.70  14.74     2.11
==== ======================================= ==== ===== ===== ===== ===== ========= ========

The model reads G0 6.0 % (VDD) and 6.7 % (VSS) above the check, because it
leaves out the landings beyond the nearest two and the spread of the M7
current, so it errs on the safe side. The share above M7 scales with the
landing current, which suits the straps and landings near the node but not
the M8 and M9 mesh, which carries the lane's whole current in every grid.
The next table therefore also gives the drop with that share held at G0's
figure, for both orders of the pair. The specification's limit for the top
is 2.0 % (14.0 mV).

==== ==== ======= ======= ============ ============
Grid Pair VDD (%) VSS (%) VDD held (%) VSS held (%)
==== ==== ======= ======= ============ ============
G0   n/a  4.71    5.24    4.71         5.24
G1   A    1.81    1.98    1.90         1.99
G1   B    2.31    2.31    2.28         2.24
G2   A    0.95    1.05    1.23         1.27
G2   B    1.22    1.23    1.44         1.40
G3   A    1.89    2.11    1.94         2.06
G3   B    2.45    2.46    2.35         2.32
==== ==== ======= ======= ============ ============

5 Result
========

In this model G2 alone meets the limit on both rails in either pair order,
also with the upper share held (1.44 % at most). G1 meets it only with
pair A, by 0.02 % or less on VSS, and G3 misses on VSS. With the centre
pair the lane's M6 from node to strap falls from 14.7 and 20.0 mV in the
check to 1.4 to 3.0 mV, so the V6 cuts and M7 decide between the
candidates. The order of the pair matters too. Pair B adds 0.2 to 0.6 % to
every candidate, and with it only G2 meets the limit.

6 The script on bad inputs
==========================

The script was run three times with one input spoiled, and each run
stopped with exit code 1. The inputs were VDD's current file cut at
30,000,000 bytes, VSS's voltage file without its ``u_laneN`` rows, and a
current file that does not exist.

.. code-block:: text

   grid_estimate: FAIL /tmp/grid/bad/VDD.current.csv:586473: unparsed line M1,276.9390,45.360
   grid_estimate: FAIL /tmp/grid/bad/VSS.voltage.csv holds no lane node (u_laneN row)
   grid_estimate: FAIL /tmp/grid/bad/missing.csv is missing

7 Not checked
=============

The estimate is a per-node model, not a drop analysis. No candidate has
been built, so none has a drop check, a flat drop analysis, a routing or
DRC result, or a global route. The model covers the worst node of each
rail only, and G2's new stripes are assumed to sit at the same place
relative to the M8 straps as today's, which holds at 5.4 um. The 21-cut
landing's 48 nm spacing against V6's 45 nm rule, the stripes' tracks
against the register files' pin edges, the inner-edge strip for the ring
hops and current density were not judged. The VSS residual of 0.3 mV in
section 3 is not explained.
