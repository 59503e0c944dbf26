.. ===========================================================================
.. release_08.rst : release 3.0, one make signoff and the release runs
.. ===========================================================================

=================================================
release_08 : release 3.0, both levels
=================================================

1 Run
=====

Commit 804e1dd was cloned into a folder beside the locked limits, with an
empty build folder, and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start from 07:17 to 08:07
UTC. It built both levels from synthesis of ``rtl/`` (release 3.0's RTL
freeze, 8b5c41c), ran the sign-off of each with ``--record`` and then every
own check. The recorded figures and the pictures were committed as aa658cc,
which differs from 804e1dd in ``runs/signoff.csv`` and the pictures only.

The products' SHA-256 sums are listed below (first 16 hex digits). The
lane's came out equal to those of an earlier build of the same files
(folder ``b30``), and the top's DEF, netlist and SPEF equal those of
folder ``g5``, built from the same files at the same thread count. The
top's merged GDS differs from ``g5``'s, which was not looked into.

.. code-block:: text

   24c05c6286dbd394 lane/6_final.def
   cfa82dbf05cd81d6 lane/6_final.v
   5f8bdc1174931610 lane/6_final.gds
   0f1a703b6d5b3c1a lane/abstract/vsu_lane.lef
   79e486791d0dbdc4 lane/abstract/vsu_lane_ss.lib
   d8bcd514641c8d74 top/6_final.def
   aa808ce2d7cbe390 top/6_final.v
   e3975a3798d62c45 top/6_final.spef
   c3d900a944dd1af1 top/6_final.gds

2 Summary of make signoff
=========================

Both levels are signed off. Two own checks fail, each by a small margin,
and ``make signoff`` exits non-zero for them. The summary is shown below.

.. code-block:: text

   PASS lane-final
   PASS top-final
   PASS top-power
   PASS signoff-lane
   PASS signoff-top
   PASS lane-check-final
   PASS top-check-final
   PASS lane-scan-final
   PASS top-scan-final
   PASS reset-x
   FAIL top-flat
   PASS top-flat-drop
   PASS latency-table
   FAIL top-ring-coupling
   PASS top-spare-trial
   PASS saturation-proof
   PASS saturation-proof-mutants
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF PASS noyon_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off reads setup +37.7 ps at SS and hold +2.5 ps (SS) and
+2.7 ps (FF), its own drop 0.865 / 0.893 %. The top's reads setup +86.8 ps
and hold +2.2 ps, and its static drop check passes for the first time:

.. code-block:: text

   pass drop/VDD: 0.95129 % (at most 2), 6.66 mV at u_lane1 (64.56, 191.217)
   pass drop/VSS: 1.0623 % (at most 2), 7.44 mV at u_lane4 (213.702, 31.665)

The flat drop analysis passes: top share at the lanes' M6 pins 0.806 /
0.597 % (limit 2.0 %), whole at every cell 1.180 / 1.171 % (limit 3.0 %).

Flat timing meets setup and hold at every corner in both modes and every
lane budget, but the ring hold guarantee of hop 3 at SS is 0.2 ps short:

.. code-block:: text

   flat func ss: setup 44.5 ps, hold 12.7 ps, slew 0, cap 0, ..., budgets missed 0, FAIL
   flat func ss: hop 3: ring minimum input delay 15 ps above the 14.8 ps guaranteed
   flat func ff: setup 266.9 ps, hold 3.8 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat func tt: setup 202.4 ps, hold 9.2 ps, slew 0, cap 0, ..., budgets missed 0, PASS

Hop 3 runs from lane 3 to lane 4 across the foot of the spine. Its wire is
2.8 ps, and the skew term between lane 3's early and lane 4's late clock
pin is 50.8 ps at SS, because the lane clock step gave lane 4's pin a
BUFx6f that brought it to 280.1 ps against a target of 269.3 ps while lane
3's pin kept none (263.3 ps). The ring coupling estimate keeps every hop's
setup and hold margin, and one connection exceeds the slew limit with its
coupling doubled (run coupling_02):

.. code-block:: text

   ring coupling: FAIL u_lane5-u_lane6 slew 321.7 ps at rebuffer1065/A (u_lane5/ring_out_data[251]) above the limit of 320.0 ps, on 1 of 312 connections

The floorplan checks pass (17 items in the lane, 20 at the top, with the
revision item at 0x30). Scan shift passes through the lane's 4 chains and
the top's 33. The four-state reset run and the latency table pass. The
mapping trial binds the 13 gates of the sample change in ``trial/`` within
25 um, with slews of 320 ps at most and half of each spare type free in
the north band. Both saturation proof targets pass.

3 Layout items
==============

The lane's global route ends with no edge over capacity, and the top's
with 19 (run route_grt_02). The lane holds 1,067 hold cells and the top 75
(run rerun_30). Detailed routing is clean at both levels.

4 Release runs
==============

Commit aa658cc was pulled into the run's clone, and each level was run
once more with ``signoff run ... -j 8 --release``, one after the other,
from 09:15 to 10:01 UTC.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS noyon_vsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's record check passed 63 of 63 items and the top's 64 of 64, and
the top's levels check passed against the lane's run.

5 Not run or not judged
=======================

The sign-off's DRC ran on the windows that it draws (191 of 952 at the
top), so not every lane landing of 21 cuts was judged by the deck.
