.. ===========================================================================
.. release_01.rst : release 1.0, one make signoff from a clean checkout
.. ===========================================================================

=====================================================
release_01 : release 1.0
=====================================================

1 Run
=====

Commit 9695a87 was cloned into a fresh folder with an empty build folder, and
``make signoff THREADS=8 LANE_THREADS=8 TOP_THREADS=8`` built both levels
from synthesis to GDS (about 5 minutes), ran the sign-off at the lane and
then at the top, and ran every own check on the final layouts and netlists.
A first start was stopped during the lane's sign-off, after the build, to
put the ir row back on the pending list; the second start reused that build
and took 39 minutes. ``signoff run --release`` then ran at both levels on
the same build.

2 Summary of make signoff
=========================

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
   vsu_lane: SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   noyon_vsu: SIGNOFF OPEN noyon_vsu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Both levels' record checks passed (lane 61 figures, top 64 of 64), so the
release build repeats lane_11 and top_20 within 2 %.

3 Own checks
============

The project's own checks on the release build gave the following results.

=================================== ===============================================
Check                               Result
=================================== ===============================================
Floorplan, lane (final DEF)         13 of 13; SLVT 66 of 24,292 cells (0.3 %)
Floorplan, top (final DEF)          13 of 13; SLVT 70 of 12,673 cells (0.6 %)
Scan shift, lane                    4 chains of 974 or 975 flops, all PASS
Scan shift, top                     33 chains through the lanes' netlists, all PASS
Four-state reset                    PASS
Flat timing, func SS / FF           setup +37.8 ps, hold +16.5 / +4.1 ps
Flat timing, shift SS / FF          setup +6,843 / +7,117 ps, hold +16.5 / +4.1 ps
Flat timing, slew and load          no violation in any run
Flat drop, top share at M6 pins     1.578 % VDD, 1.398 % VSS (limit 2.0 %)
Flat drop, whole at cells           2.392 % VDD, 2.168 % VSS (limit 3.0 %)
Latency table                       first element 9 + h, stream within 8 or 4h
=================================== ===============================================

4 Release bars
==============

``signoff run --release`` ran at both levels on the release build, the lane
first.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 801 s
   SIGNOFF FAIL noyon_vsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the ir tool row fails the top
there: 4.47 % (VDD) and 4.93 % (VSS) at the check's lumped lane nodes. Every
other check of the top passed, the record with 64 of 64 figures.

5 Not checked
=============

The sign-off command does not judge the flat design; only the project's
own flat timing and flat drop did. The DRC deck ran on the windows the check
chose. The hand-off folder (``make handoff``) was built on the recorded
build of top_20, which the release build repeats.
