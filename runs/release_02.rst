.. ===========================================================================
.. release_02.rst : release 1.1, one make signoff from a clean checkout
.. ===========================================================================

=====================================================
release_02 : release 1.1
=====================================================

1 Run
=====

Commit 7aed4d9 was cloned into a fresh folder with an empty build folder,
and ``make signoff THREADS=8 LANE_THREADS=8 TOP_THREADS=8
SIGNOFF_ARGS=--record`` built both levels from synthesis to GDS, ran the
sign-off at the lane and then at the top with ``--record``, and ran every own
check on the final layouts and netlists, in one start of 47 minutes. That
clone lay outside the folder that holds the locked limits, so the sign-off's
lock check had nothing to compare there (N/A); ``signoff lock`` passed in the
working copy.

The recorded figures were committed as 1c50869, which differs from 7aed4d9
in ``runs/signoff.csv`` alone. ``signoff run --release`` then ran at both
levels at 1c50869 on the same build, from a checkout beside the locked
limits, the lane first. Tag v1.1 marks 1c50869.

The build repeats the last trial of budgets_01 to the picosecond in every
stage figure.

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
   vsu_lane: SIGNOFF PASS vsu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF OPEN noyon_vsu (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's one open item is the ir tool row of ``signoff/pending``, tried
again with version 1.6 of the sign-off command: it still puts each lane's
whole current on one node of each of its supply stripes and reads 4.45 %
(VDD) and 4.92 % (VSS) there.

.. code-block:: text

   fail drop/VDD: 4.4534 % (at most 2), 31.2 mV at u_lane1 (64.56, 191.217)
   fail drop/VSS: 4.9183 % (at most 2), 34.4 mV at u_lane3 (64.56, 31.665)

3 Own checks
============

The project's own checks on the release build gave the following results.

=================================== ===============================================
Check                               Result
=================================== ===============================================
Floorplan, lane (final DEF)         13 of 13; SLVT 56 of 23,114 cells (0.2 %)
Floorplan, top (final DEF)          13 of 13; SLVT 54 of 12,065 cells (0.4 %)
Scan shift, lane                    4 chains of 974 or 975 flops, all PASS
Scan shift, top                     33 chains through the lanes' netlists, all PASS
Four-state reset                    PASS
Flat timing, func SS / FF           setup +50.1 ps, hold +13.0 / +1.4 ps
Flat timing, shift SS / FF          setup +6,881 / +7,138 ps, hold +13.0 / +1.4 ps
Flat timing, slew and load          no violation in any run
Lane port budgets, flat             every port of all eight lanes holds, func and
                                    shift, SS and FF (0 misses in each run)
Ring hold guarantee                 holds at every hop; least allowed 17.7 ps
                                    against the 15 ps taken (hop 2, FF)
Flat drop, top share at M6 pins     1.576 % VDD, 1.396 % VSS (limit 2.0 %)
Flat drop, whole at cells           2.390 % VDD, 2.166 % VSS (limit 3.0 %)
Latency table                       first element 9 + h, stream within 8 or 4h
=================================== ===============================================

4 Release bars
==============

``signoff run --release`` ran at both levels at 1c50869 on the release
build, the lane first.

.. code-block:: text

   PASS  record       63 of 63 items passed, 0 s
   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  ir           0 of 2 items passed, 739 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       64 of 64 items passed, 0 s
   SIGNOFF FAIL noyon_vsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the ir tool row fails the top
there, at the same 4.45 % (VDD) and 4.92 % (VSS). Every other check of the
top passed, the lock and the record among them; the lock check found the
testbench and the locked limits as released.

5 Against release 1.0
=====================

The table below sets the figures of both levels against release_01. Power
is the sign-off's at the TT workload. The register files count at their
Liberty power plus the specification's 4 mW, so their share is an estimate
and pessimistic (Noyon-VSU specification, section 10). Hold cells are those
of ``make hold-cells`` (hold_cells_01 for 1.0).

=========================================== ============ ============ ============ ============
Figure                                      Lane 1.0     Lane 1.1     Top 1.0      Top 1.1
=========================================== ============ ============ ============ ============
Cells after synthesis                       18,795       18,728       7,112        7,117
Placed cells                                24,292       23,114       12,673       12,065
Hold cells                                  2,843        1,643        998          257
Cell area (um2)                             3,391.2      3,303.4      1,623.7      1,557.3
Utilization, cells and macros of the core   62.8 %       61.6 %       67.1 %       67.0 %
Power, total (mW)                           45.46        45.34        368.03       366.99
Power, register files (mW)                  39.62        39.63        317.0        317.0
Power, logic (mW)                           5.84         5.71         51.0         50.0
Setup at SS, level (ps)                     +33.4        +23.1        +35.3        +66.8
Hold at FF, level (ps)                      +7.3         +2.7         +5.2         +3.9
Setup at SS, flat, whole design (ps)                                  +37.8        +50.1
Hold at FF, flat, whole design (ps)                                   +4.1         +1.4
Lane budget misses, flat func SS / FF                                 19 / 26      0 / 0
Global route edges over capacity            0            8            16           2
=========================================== ============ ============ ============ ============

The top's power counts the eight lanes, each with its own run's power, and
the spine (4.3 mW in 1.1). The lane's own slacks are smaller than in 1.0.
Its worst setup path is now a ring input (``ring_in_valid[1]`` to the ring
register ``ring_out_tag[21]``), which synthesis and repair closed against the
ring inputs' larger inside share with less to spare, and its worst hold path
is a register-to-register path in the write-combining buffer, which the hold
repair and recovery leave nearer their 4 ps margin. Both stay above their
limits.

6 Not checked
=============

The sign-off command does not judge the flat design; only the project's own
flat timing and flat drop did. The DRC deck ran on the windows the check
chose. ``make handoff`` was run on the release build after the integration
notes' pin tables were renewed from its DEFs (the lane's ring pins moved by
up to 2.7 um); it built both folders and found the tables in agreement.
