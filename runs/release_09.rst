.. ===========================================================================
.. release_09.rst : release 3.1, one make signoff and the release runs
.. ===========================================================================

=================================================
release_09 : release 3.1, both levels
=================================================

1 Run
=====

Commit ecc1938 was cloned into a folder beside the locked limits, with an
empty build folder (``rel31``), and ``make signoff THREADS=8
LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start from
16:29 to 17:30 UTC. It built both levels from synthesis of ``rtl/``
(release 3.0's RTL freeze, 8b5c41c), ran the sign-off of each with
``--record`` and then every own check. The recorded figures and the
pictures were committed as e61dbf4, which differs from ecc1938 in documents,
run records, ``runs/signoff.csv`` and the pictures only.

The products' SHA-256 sums are listed below (first 16 hex digits). The
lane's equal release 3.0's (release_08, section 1) file for file, the three
timing views included. A second build of both levels from an empty folder
(``rep31``, commit ecc1938, ``make lane-final top-final`` at the same
thread counts, 17:30 to 17:42 UTC) gave the same sums for every product,
the merged GDS included. The top's timing views were not rebuilt there.

.. code-block:: text

   release_09       rep31            product
   24c05c6286dbd394 24c05c6286dbd394 lane/6_final.def
   cfa82dbf05cd81d6 cfa82dbf05cd81d6 lane/6_final.v
   5f8bdc1174931610 5f8bdc1174931610 lane/6_final.gds
   0f1a703b6d5b3c1a 0f1a703b6d5b3c1a lane/abstract/vsu_lane.lef
   79e486791d0dbdc4 79e486791d0dbdc4 lane/abstract/vsu_lane_ss.lib
   e4563d25e2e419ec e4563d25e2e419ec lane/abstract/vsu_lane_ff.lib
   88433fed6e982fb5 88433fed6e982fb5 lane/abstract/vsu_lane_tt.lib
   52cccf1b6ce7c2d7 52cccf1b6ce7c2d7 top/6_final.def
   93eb0fd065297d05 93eb0fd065297d05 top/6_final.v
   27b3a7ba1fa3de0a 27b3a7ba1fa3de0a top/6_final.spef
   b7c9ffbec4da98a5 b7c9ffbec4da98a5 top/6_final.gds

2 Summary of make signoff
=========================

Both levels are signed off and every own check passes. The summary is
shown below.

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
   PASS top-flat
   PASS top-flat-drop
   PASS latency-table
   PASS top-ring-coupling
   PASS hop-table
   PASS top-spare-trial
   PASS saturation-proof
   PASS saturation-proof-mutants
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF PASS noyon_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off reads setup +37.7 ps at SS and hold +2.5 ps, its own
drop 0.865 / 0.893 %, as in release 3.0. The top's reads setup +76.6 ps and
hold +2.0 ps (release 3.0: +86.8 and +2.2), 370.64 mW, and its static drop
check passes at the same figures as release 3.0's:

.. code-block:: text

   pass drop/VDD: 0.95129 % (at most 2), 6.66 mV at u_lane1 (64.56, 191.217)
   pass drop/VSS: 1.0623 % (at most 2), 7.44 mV at u_lane4 (213.702, 31.665)

Flat timing meets setup and hold at every corner in both modes, every lane
budget and the ring hold guarantee at every hop:

.. code-block:: text

   flat func ss: setup 44.5 ps, hold 12.7 ps, ..., ring hold spare 44.4 ps (hop 0), budgets missed 0, PASS
   flat func ff: setup 266.1 ps, hold 2.9 ps, ..., ring hold spare 30.1 ps (hop 2), budgets missed 0, PASS
   flat func tt: setup 199.5 ps, hold 9.2 ps, ..., budgets missed 0, PASS

The ring coupling estimate passes at every hop:

.. code-block:: text

   ring coupling: worst slew of a connection at SS x2.0 31.3 to 301.7 ps (3909 loads read), least margin 18.3 ps to the 320.0 ps limit at u_lane6/ring_in_data[84] (u_lane5/ring_out_data[84])

The route stage's own reading of the lane clock tree on extracted wires is
shown below; the per-hop common points and the clock record are in run
lane_tree_01, and the hops in run stations_01.

.. code-block:: text

   route: lane tree pins 305.5 to 306.1 ps at SS late (spread 0.6), 167.7 to 168.2 ps at FF early (spread 0.5)
   route: lane tree lanes' mean 518.7 ps against the spine's 519.1 ps at SS (-0.4)

The flat drop analysis passes: top share at the lanes' M6 pins 0.806 /
0.597 % (limit 2.0 %), whole at every cell 1.180 / 1.171 % (limit 3.0 %).
The floorplan checks pass (17 items in the lane, 20 at the top). Scan
shift passes through the lane's 4 chains and the top's 33. The four-state
reset run and the latency table pass. The mapping trial binds the 13 gates
of the sample change within 25 um, with slews of 320 ps at most and half of
each spare type free in the north band. Both saturation proof targets pass.

3 Layout items
==============

The lane's global route ends with no edge over capacity, and the top's
with 52 (run route_grt_03). The lane holds 1,067 hold cells and the top
287. Detailed routing is clean at both levels. The top places 1,413
stations in place of 308 placer buffers.

4 Release runs
==============

Commit e61dbf4 was pulled into the run's clone, and each level was run
once more with ``signoff run ... -j 8 --release``, one after the other,
from 17:35 to 18:28 UTC.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS noyon_vsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's record check passed 63 of 63 items and the top's 64 of 64, and
the top's levels check passed against the lane's run.

5 Not run or not judged
=======================

The sign-off's DRC ran on the windows that it draws (191 of 952 at the
top), so not every lane landing of 21 cuts was judged by the deck. The top
sign-off's mutant group reports top mutant 26 as a survivor within its bar,
as in release 3.0.
