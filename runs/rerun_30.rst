.. ===========================================================================
.. rerun_30.rst : slew, hold cells and spare drive on release 3.0
.. ===========================================================================

==================================================================
rerun_30 : slew, hold cells and spare drive on release 3.0
==================================================================

1 Run
=====

Release 2.1's release run did not repeat the slew correlation, the hold
cell classes or the spare drive check (release_07, section 5). This run
makes all three on release 3.0's layouts, which run release_08 built from
commit 804e1dd. The lane and top folders of that build were copied into a
build folder of their own (``rerun30``) while release_08's sign-off went
on, and every target ran from the same commit, with make's ``-o`` on every
stage product of both levels (``1_synth.v``, ``2_floorplan.odb`` to
``7_route.odb``, ``6_final.def``, ``.v``, ``.spef`` and ``.gds``) and on
the lane's abstract, at four threads:

.. code-block:: text

   make BUILD=rerun30 THREADS=4 LANE_THREADS=4 TOP_THREADS=4 -o ... hold-cells
   make BUILD=rerun30 THREADS=4 LANE_THREADS=4 TOP_THREADS=4 -o ... slew-correlation
   make BUILD=rerun30 THREADS=4 LANE_THREADS=4 TOP_THREADS=4 -o ... spare-slew spare-slew-faults

A ``make -n`` of these targets with the same flags listed no layout stage.
It listed one extraction, the lane's flat SPEF (``top/flat/vsu_lane.spef``),
which the hold cell target reads and which release_08 writes only later,
among its own checks. That extraction ran in the copy. The slew correlation
also reads each level's sign-off layout and SS parasitics. These were copied
from release_08's sign-off folders once each level's parasitics group had
passed.

Release 2.0's layouts (the build of run release_06, whose recorded sums it
matches) were copied into a folder of their own in the same way, and read
by the same hold cell target for the classes before. Release 2.0's slew
correlation was not run again, so its figures are those of release_06,
section 9. Its spare drive figures are those of spares_01.

The inputs read are listed below (SHA-256, first 16 hex digits).

.. code-block:: text

   9770f8e8427eda1d lane/7_route.odb
   24c05c6286dbd394 lane/6_final.def
   e4563d25e2e419ec lane/abstract/vsu_lane_ff.lib
   79e486791d0dbdc4 lane/abstract/vsu_lane_ss.lib
   d06d59f9dd80563a top/7_route.odb
   e3975a3798d62c45 top/6_final.spef
   ccdd8d97a04da0fe top/flat/vsu_lane.spef (made in this run)
   96bffcc271cac50c sign-off vsu_lane layout/final.odb
   0635f1a062cc539f sign-off vsu_lane parasitics/SS.spef
   38e97a5c0731622e sign-off noyon_vsu layout/final.odb
   a116a29df9a4a870 sign-off noyon_vsu parasitics/SS.spef

2 Hold cells
============

``make hold-cells`` classes every hold cell of each routed level by the
worst FF hold path through it, in functional mode, and times each class's
end points again on placement estimates with the class's cells removed.
The lane's classes of release 2.0 and release 3.0 are set side by side
below. The slack without the cells is the class's worst, in ps.

==================== ======== ======== ========= ========= ======== ========
Class                Cells    Cells    Without   Without   Failing  Failing
                     2.0      3.0      2.0       3.0       2.0      3.0
==================== ======== ======== ========= ========= ======== ========
Register file inputs 1        0        +11.80    none      0        0
Behind input ports   836      599      -49.23    -47.45    439      271
Output ports         6        2        +55.54    +0.73     0        0
Register to register 781      466      -9.24     -16.11    92       93
All                  1,624    1,067
Area (um2)           110.65   77.32
Worst hold (ps)      +6.23    +3.84
==================== ======== ======== ========= ========= ======== ========

The top's classes are set side by side in the same way below. Neither
release has a cell on the lane inputs or on the output ports.

==================== ======== ======== ========= ========= ======== ========
Class                Cells    Cells    Without   Without   Failing  Failing
                     2.0      3.0      2.0       3.0       2.0      3.0
==================== ======== ======== ========= ========= ======== ========
Behind input ports   66       29       -37.74    -34.20    7        5
Register to register 57       46       +2.87     -5.81     0        3
All                  123      75
Area (um2)           10.25    6.31
Worst hold (ps)      +4.50    +4.19
==================== ======== ======== ========= ========= ======== ========

The worst hold rows are the level's figure on extracted wires, with the
lane on its flat SPEF and the top on its own SPEF and the lane's FF view.

The lane holds 557 cells fewer than release 2.0, and the top 48 fewer.
Every class that still holds cells is needed at the 4 ps margin. The
register file cell of release 2.0 is gone, and of its six output-port cells
two remain, which would leave 0.73 ps without them. At the top, the
register-to-register cells now fail outright without them (-5.81 ps), where
release 2.0's left 2.87 ps.

The release 2.0 figures were read with this commit's constraints, whose
lane ring outputs carry a 45 fF load in place of 4 fF. The counts and every
other slack equal those of release_06 (section 7.1), but the lane's output
ports read +65.59 ps with their cells and +55.54 ps without them, against
+22.81 and +12.98 ps in release_06.

The lane's worst hold reads +3.84 ps on the flat SPEF, 0.16 ps under the
4 ps margin of the routed repair, on an end point outside every class. The
flow's route stage read +4.3 ps on its own extraction, and release_08's
lane sign-off reads +2.5 ps (``hold_slack_ns=0.002483``) against release
2.0's +6.5 ps (release_06). The sign-off's limit is met. The gap between
the flow and the sign-off has grown from 0.2 ps in release 2.0 to 1.8 ps,
and its cause was not looked for in this run.

3 Slew correlation
==================

``make slew-correlation`` compares each level's slews at SS, read by the
layout timer on the routed database with the parasitics of each flow stage,
against the sign-off's timer on the sign-off's own layout and SPEF. The
nets compared are the 50 worst by the sign-off and every net of fanout 32
or more, and the judged column is the extracted one with the scan ports
free, at 8 %. The results are set against release_06's below, as the ratio
of the layout timer to the sign-off.

========= ====== ================ ======== ====== ================ ========
Level     Nets   Range 2.0        Beyond   Nets   Range 3.0        Beyond
          2.0                     8 %      3.0                     8 %
========= ====== ================ ======== ====== ================ ========
Lane      355    0.948 to 1.132   1        383    0.824 to 1.054   1
Top       92     0.939 to 1.094   2        97     0.932 to 1.061   0
========= ====== ================ ======== ====== ================ ========

The lane fails its tolerance on one net, so ``make slew-correlation`` stops
with error 2 after the lane, and the top ran by its own target
(``slew-correlation-top``). The two levels wrote these lines:

.. code-block:: text

   slew_correlation: lane spare_11_low extracted_free at 0.824 of the sign-off's slew
   FAIL slew_correlation lane: 1 of 383 nets beyond 8.0%
   PASS slew_correlation top: 97 nets within 8.0% in extracted_free

The failing net is the tie-low net of the lane's spare cluster 11, which
holds 32 spare inputs. The layout timer reads 12.2 ps on it and the sign-off
14.8 ps. The other 18 clusters' tie-low nets read 0.946 to 0.976 of the
sign-off, and the 50 worst nets of the lane 0.977 to 1.043. The tolerance is
a ratio with no floor, so a gap of 2.6 ps on a net at 5 % of the 320 ps
limit fails it. Nothing was changed, and the target stays failed on this
net. Release 2.0's three nets beyond the tolerance were all read higher by
the layout timer (1.085 to 1.132), and the highest ratio of release 3.0 is
1.061, at the top.

The worst slews by the sign-off are 234.7 ps in the lane (``_02638_``,
layout timer 232.5 ps) and 214.4 ps at the top (``net4``, 221.1 ps). The
ratio over all compared nets for each parasitic source, with the scan ports
free, is given below (minimum, median, maximum).

============== ======================= =======================
Parasitics     Lane                    Top
============== ======================= =======================
Placement      0.000 0.988 1.500       0.000 0.850 1.065
Global route   0.472 1.029 1.672       0.724 1.041 1.279
Extraction     0.824 1.018 1.054       0.932 1.022 1.061
============== ======================= =======================

With the scan ports held, the extracted column falls to 0.029 (lane) and
0.082 (top) on the nets behind them, as in slew_correlation_01, whose fix
frees those ports for every repair. The placement estimate still reads
long top nets low, as that run found.

4 Spare drive
=============

``make spare-slew`` drives 50 um of routed wire and two loads with each
spare gate type at SS, from a 320 ps input. It reads the spare mixes of the
two levels' settings, not a layout, and release 3.0 keeps release 2.0's
mixes. The layouts of release_08 hold 342 spare cells in 19 clusters in the
lane and 198 in 11 clusters at the top, as release 2.0 did, counted in each
level's final DEF. Every spare gate among them is of one of the types
below, and the rest are tie cells. The slew at the loads is given for each
type.

=============== ========= ===============
Type            Slew (ps) Limit (ps)
=============== ========= ===============
BUFx2           90.2      320
INVx2           153.4     320
AO22x1          157.8     320
SDFHx1          157.8     320
NAND4xp75       196.1     320
XOR2x1          203.7     320
NOR2x1          215.0     320
AOI22x1         216.5     320
OAI22x1         219.6     320
NAND2x1         221.9     320
NOR4xp75        253.9     320
=============== ========= ===============

All 11 types pass, and the worst, NOR4xp75 at 253.9 ps, equals spares_01's
figure. ``make spare-slew-faults`` adds the two weakest four-input gates and
failed on exactly those, as it must:

.. code-block:: text

   spare slew: FAIL NAND4xp25_ASAP7_75t_L     393.9 ps
   spare slew: FAIL NOR4xp25_ASAP7_75t_L      576.6 ps
   spare slew with the weakest four-input gates: failed as it must

5 Not run or not checked
========================

- The slew correlation fails on the lane (section 3), and this failure is
  this run's result. No tolerance, script or layout was changed.
- Hold cells were classed at FF in functional mode only. A cell may also
  serve a shift-mode path or end points of other classes, and the figures
  without cells rest on placement estimates, with no routing or extraction.
  The top was timed on the lane's FF view, not flat.
- The lane's flat SPEF was extracted in this run from release_08's lane DEF
  and was not compared with the one that release_08's own checks write.
- The slew correlation was read at SS in functional mode only, on sign-off
  files copied before release_08's top sign-off had finished. Release 2.0's
  correlation was not run again.
- The spare drive check reads no layout, so the routed slews of spares bound
  by a change are not in it. The mapping trial on release 3.0's routed top
  was not run here.
- The register file's timing is a typical view under the constraints'
  derate, so every hold figure through it is an estimate.
