.. ===========================================================================
.. release_06.rst : release 2.0, one make signoff and the release runs
.. ===========================================================================

===========================================
release_06 : release 2.0, both levels
===========================================

1 Run
=====

Commit add4404 was cloned into a folder beside the locked limits, with an
empty build folder, and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` built both levels from the RTL with
spare cells and revision cells, ran the sign-off at the lane and at the top
with ``--record``, and ran every own check on the top's assembly, in one
start of 54 minutes (21:47 to 22:41 UTC). The sign-off of the lane
took 10 minutes of it and that of the top 36. The landing
checks ran from a clean clone of the same commit beside it and passed in
507 s.

A first start of the same run at commit a983b9b was stopped once the lane
had passed, because the mapping trial failed on the identical layout in a
copy of the build (section 6); commit add4404 changes only the trial's
script.

The recorded figures were committed as f0ede2d, which differs from add4404
in ``runs/signoff.csv`` and in documents, pictures and run records only. The
SHA-256 sums of the products, which the next change starts from, are
listed below (first 16 hex digits).

.. code-block:: text

   0983f738138d8fce lane/6_final.gds
   03893cb1a2a67d06 lane/6_final.def
   d27961ce54d1b09f lane/6_final.v
   f4704ff52113132a lane/abstract/vsu_lane.lef
   d288be5224c1cddb lane/abstract/vsu_lane_ss.lib
   35314fb66285e52b lane/abstract/vsu_lane_ff.lib
   6c4959a6473591ba lane/abstract/vsu_lane_tt.lib
   4d25e78d5642b6b4 top/6_final.def
   024be25342739439 top/6_final.v
   3030d5dc2993d598 top/7_route.odb
   9e5c04f1d4acabe2 top/6_final.spef
   f4391fcb094632d0 top/6_final.gds

A rebuild of both levels from the same commit at eight threads (with the
later move of the route stages' tool commands into ``tools/``) gave the same
sums for every product above but the top's GDS, which this run wrote with
the merge's date in its library and structure records. Its geometry
compared equal to the rebuild's, cell by cell, in KLayout's layout
comparison. The flow after f0ede2d writes the top's GDS without dates, as
the lane's already was, and two such builds give the same file
(7e591469994abc50).

2 Changes after the candidate
=============================

Release_05's candidate failed two own checks of the top. The changes below
were each judged on a rebuild of both levels from synthesis in a build
folder of their own, at eight threads, before this run. Each rebuild repeats
exactly: the final DEFs of the last one and of this run have the same
SHA-256 sums.

2.1 Revision gates at placement
-------------------------------

HEAD after the candidate (4c5ff66) set the gates that read the revision bits
FIRM in the spare stage, which runs between global placement and
legalization, so eight gates stayed off the sites and the top's placement
stopped (``DPL-0033``, site aligned check failed, 8). The spare stage now
leaves them to the legalizer, and the place stage holds them once they are
legal (commit 918ab16). The floorplan check then passes 20 of 20, with the
revision item:

.. code-block:: text

   PASS top_revision_cells: 8 revision bits, revision 0x20, 0 faults

2.2 Lane hold guarantees
------------------------

On the rebuild at 918ab16 the lanes' clock pins lay at 280.8 to 291.5 ps at
SS late after routing, and flat timing failed two lane budgets on the top's
side:

.. code-block:: text

   flat func ss: u_lane6 status hold budget at sts_wr_slide[1]: -5.7 ps
   flat func ff: hop 2: ring minimum input delay 15 ps above the 14.6 ps guaranteed

The lane's outputs held far longer than their guarantees: at FF the status
outputs 33.7 ps or more past the reference (guarantee 10 ps) and the ring
outputs 29.5 ps or more (guarantee 15 ps), read from the same flat run's
budget table. Both guarantees were raised to 20 ps (commit 1320b96; the
specification, section 11.3, and the integration notes, section 2.2, give
the reasons). On the next rebuild flat timing meets every budget at all
eight lanes in both modes at SS, TT and FF; the least status margin is
12.7 ps (SS), and the least allowed ring minimum 20.1 ps (hop 3, SS).

The lane's hold cells rose from 1,170 to 1,624 with this change. The cause
is not the new guarantee: on this run's routed lane, on placement estimates
at FF, the status outputs meet it by 13.2 ps or more and the ring outputs by
8.1 ps or more, with 6 cells on all the output paths together. Instead,
after detailed routing one end point read 3.991 ps against the 4 ps margin,
so the repair on extracted wires ran, and it also padded the end points
that it found narrowly met, 459 cells, with no recovery after it. Section
7.1 gives the trial that shows it.

2.3 Global route under the spine straps
---------------------------------------

M3 and M5 are closed to global routing under the spine column's M7 straps,
as the trial of run route_grt_01 chose (commit a983b9b). On the rebuild the
top's edges over capacity fell from 16 to 6, with route setup +86.9 ps at SS
(+116.6 before) and hold +4.5 ps at FF (+4.9 before).

2.4 Spare mapping trial
-----------------------

On the rebuild the trial bound one NAND2 of the credit counter's saturation
to ``spare_6_nand2_0`` and failed it at 58.4 um, since that gate reads the
enable from ``u_credit_track.credit_q[0]``, which the spine's placement put
58.4 um from the counter. The enable's net already runs past the spare: its
input wire grew by 1.3 um. A fix on the metal layers taps a net where its
wire runs, so the trial now measures a read net from the nearest pin that
stays on it, its driver or a load (commit add4404). Section 6 gives the
result; with a 5 um reach the trial still fails on all 7 gates, as it must.

3 Summary of make signoff
=========================

The summary of the run is shown below. The lane is signed off. The top is
OPEN on the ir tool row alone, as in releases 1.1 and 1.2, and every own
check passes.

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
   PASS top-spare-trial
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF OPEN noyon_vsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The lane's sign-off reads setup +29.6 ps at SS and hold +6.5 ps at FF, and
its static drop 0.603 % (VDD) and 0.632 % (VSS) against 1 %. The top's reads
setup +94.7 ps and hold +3.5 ps. Its static drop check read 4.4457 % (VDD)
and 4.9097 % (VSS) at the lumped lane nodes, as before. The flat drop
analysis stands in and passes: top share at the lanes' M6 pins 1.576 /
1.397 % (limit 2.0 %), whole at every cell 2.390 / 2.167 % (limit 3.0 %).

Flat timing meets setup and hold in both modes at every corner and every
lane budget at all eight instances:

.. code-block:: text

   flat func ss: setup 47.7 ps, hold 18.3 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat func ff: setup 287.8 ps, hold 4.5 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat func tt: setup 224.9 ps, hold 12.0 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat shift ss: setup 6864.9 ps, hold 18.3 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat shift ff: setup 7133.0 ps, hold 4.5 ps, slew 0, cap 0, ..., budgets missed 0, PASS

The least allowed ring minimum is 20.1 ps (hop 3 at SS) and 22.8 ps at FF
(hop 7: H 20, D 17.5, S 25.0, w 2.3 ps), against the 15 ps taken.

4 Figures of release 2.0
========================

The layout figures at each level are listed below, with and without the
spare cells. Utilization is the route stage's cell area, macros included,
over the core area (lane), and the spine's standard-cell area over the core
area outside the eight lanes (top). Cells are counted by the floorplan
check's SLVT item.

============================= =================== ===================
Figure                        Lane                Top (spine)
============================= =================== ===================
Cells, routed                 23,357              12,441
Spare cells                   342 (19 clusters)   198 (11 clusters)
Cells without spares          23,015              12,243
Cells, synthesized            18,728              7,327
Planned cells                 20,000              7,100
Cell area, sign-off (um2)     3,351.9             1,668.9
Spare cell area (um2)         45.7                30.6
Utilization                   62.8 % (62.2 %      5.2 % (5.1 %
                              without spares)     without spares)
Setup SS / hold FF (ps)       +29.6 / +6.5        +94.7 / +3.5
Power at TT (mW)              45.26               366.51
Hold cells                    1,624               123
Global route edges over       5                   6
capacity
SLVT share                    0.3 %               2.1 %
Farthest register from a      18.9 um (25)        44.1 um (46.5),
cluster (limit)                                   7.9 um in the north
                                                  band (25)
============================= =================== ===================

The scan shift simulation passes through the lane's 4 chains and the top's
33 chains. The four-state reset simulation and the latency table pass.

5 Ring coupling
===============

The ring hops' coupling estimate on this top passes at every hop. The
least setup at SS with coupling doubled and the least hold at FF without it,
per hop, are listed below (ps).

================ ============== ==========
Hop              Setup, SS x2   Hold, FF x0
================ ============== ==========
lane 0 to 1      308.9          46.7
lane 1 to 2      263.8          52.3
lane 2 to 3      305.0          45.4
lane 3 to 4      385.3          48.8
lane 4 to 5      282.8          56.4
lane 5 to 6      58.5           59.5
lane 6 to 7      276.8          53.3
lane 7 to 0      371.5          50.0
================ ============== ==========

.. code-block:: text

   ring coupling: 2496 nets, coupling 1.21 to 27.53 fF, setup change 3.5 to 187.9 ps, hold change -80.1 to -1.6 ps
   ring coupling: PASS, every hop keeps a slack of 0.0 ps or more at SS x2.0 and FF x0.0

The longest hop, lane 5 to lane 6, lost 27.4 ps of its doubled-coupling
margin against the candidate (85.9 ps), and no hop lost its margin, so none
is spaced by the non-default rule. Slew under coupling is not judged by the
estimate.

6 Mapping trial of the next change
==================================

Release 2.1's change (``eco/rtl.patch``) was mapped onto the spares of this
routed top by ``make top-spare-trial``. The revision takes no gate, since
bit 0's two tie nets are exchanged. The saturation of the two counters takes
7 gates, and the base with them equals the patched synthesis at all 7,043
sinks over 49,152 vectors. Wires are the placement estimate at SS with the
spares connected in memory. A read net is measured from its nearest pin
that stays on it (section 2.4).

==============  =======  ===============  =============  =========  =====  =========
Gate            Cell     Spare            Read net (um)  Load (um)  Loads  Slew (ps)
==============  =======  ===============  =============  =========  =====  =========
spare_trial_06  NOR2x1   spare_4_nor2_0   3.6            8.6        1      45.6
spare_trial_07  NAND2x1  spare_5_nand2_0  8.6            7.9        1      38.9
spare_trial_08  NAND2x1  spare_0_nand2_0  7.9            1.6        1      40.4
spare_trial_09  INVx2    spare_0_inv_0    1.6            8.5        1      21.4
spare_trial_10  NOR2x1   spare_2_nor2_0   4.2            9.8        1      50.0
spare_trial_11  NOR2x1   spare_0_nor2_0   10.7           8.5        1      45.5
spare_trial_12  INVx2    spare_4_inv_0    8.5            10.0       5      48.8
==============  =======  ===============  =============  =========  =====  =========

Every gate found a spare within 10.7 um (limit 25 um), and the worst slew
is 50.0 ps (limit 320 ps). The north band keeps 4 of 7 NOR2, 5 of 7 NAND2
and 5 of 7 INV free, and every other type whole. Setup and hold of the
changed paths were not timed, and nothing was routed.

7 Open layout items
===================

7.1 Lane hold cells
-------------------

``make hold-cells`` on this build classes the lane's 1,624 cells by the end
point they protect:

==================== ===== ======== ========== ========== ========== ========
Class                Cells Area um2 End points With       Without    Failing
                                               cells (ps) cells (ps) without
==================== ===== ======== ========== ========== ========== ========
Register file inputs 1     0.06     1          31.97      11.80      0
Behind input ports   836   63.25    553        9.40       -49.23     439
Output ports         6     0.35     6          22.81      12.98      0
Register to register 781   46.99    766        10.32      -9.24      92
==================== ===== ======== ========== ========== ========== ========

The slacks are the class's worst FF hold, with its cells on extracted wires
and without them on estimated wires.

The register-file cell and the 6 output-port cells are not needed at the
4 ps margin (11.8 and 13.0 ps without them), and were not removed. At the
top, the 57 register-to-register cells would leave 2.87 ps without them,
under the margin, and the 66 behind the input ports -37.7 ps.

A trial on a copy of commit add4404 with the routed repair's hold margin
1 ps below the earlier repairs' (3 ps against 4 ps) left 1,161 hold cells,
FF hold +3.7 ps and SS setup +34.2 ps on the lane's route stage, with both
guarantees at 20 ps. Lane rebuilds of commit 918ab16 at four threads with
the 4 ps margin gave 1,170 cells with neither guarantee raised, 1,160 with
only the ring's and 1,616 with only the status outputs'; only the last
triggered the routed repair (3.991 ps), so the count follows that trigger,
not the guarantees. The
trial is not in this release's flow, whose lane is signed off with the
1,624 cells, since the change would need the lane and the top rebuilt and
signed off again.

7.2 Global route edges
----------------------

The lane ends global route with 5 edges over capacity, all horizontal and
one track over: three in the last gcell column of bank 1's mirrored
register file (x 83.8 to 84.4 um, y 13.7 to 22.8 um) and two in that of
bank 0's (x 54.2 to 55.3 um, y 16.5 to 17.1 um), at their pin edges, where
the macros' pins and the lane's M6 straps leave 7 or 8 tracks. The
candidate's lane, from the same placement, had 1. The top ends with 6,
beside the spine straps and at lane 6's pin edge. No fix was tried for
either in this run. Detailed routing is clean at both levels.

8 Release runs
==============

``signoff run --release`` ran at each level on the same build after the
record, from the same clone with the recorded figures of f0ede2d checked
out, one level after the other and each with an output folder of its own.
Both finished.

.. code-block:: text

   vsu_lane:  PASS  record       63 of 63 items passed, 0 s
   vsu_lane:  SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   noyon_vsu: FAIL  ir           0 of 2 items passed, 686 s
   noyon_vsu: PASS  routing      6 of 6 items passed, 1764 s
   noyon_vsu: PASS  record       64 of 64 items passed, 0 s
   noyon_vsu: SIGNOFF FAIL noyon_vsu (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The lane's release run took 520 s and passes. The top's took 1,926 s; every
group passes but ir, which under ``--release`` fails as the tool row that it
is (4.4457 / 4.9097 % at the lumped lane nodes, the same figures as the
record run). The flat drop analysis stands in for it (section 3).

9 Slew correlation
==================

``make slew-correlation`` ran on this build after the sign-off. With the
scan ports free during repair, the layout timer's extracted slew lies
within 0.948 to 1.132 of the sign-off's on 355 lane nets and 0.939 to 1.094
on 92 top nets. The script's 8% tolerance fails on three nets, all read
higher by the layout timer than by the sign-off:

.. code-block:: text

   slew_correlation: lane _00753_ extracted_free at 1.132 of the sign-off's slew
   FAIL slew_correlation lane: 1 of 355 nets beyond 8.0%
   slew_correlation: top net871 extracted_free at 1.094 of the sign-off's slew
   slew_correlation: top _04340_ extracted_free at 1.085 of the sign-off's slew
   FAIL slew_correlation top: 2 of 92 nets beyond 8.0%

The lane net reads 210.6 ps against the sign-off's 186.1 ps, and the top's
289.6 against 264.8 ps, so the flow repairs them earlier than the sign-off
would.
