.. ===========================================================================
.. release_05.rst : release 2.0 candidate, one make signoff
.. ===========================================================================

===============================================
release_05 : release 2.0 candidate, both levels
===============================================

1 Run
=====

Commit 7533e7b was cloned into a folder beside the locked limits, with an
empty build folder, and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` built both levels from the RTL with
spare cells and revision cells, ran the sign-off at the lane and at the top
with ``--record``, and ran every own check on the top's assembly, in one
start of 93 minutes (16:49 to 18:22 UTC). The sign-off of the top took
58 minutes of it. The landing checks ran from a clean clone of the same
commit beside it and passed in 624 s.

The recorded figures were committed as 8a64f33, which differs from 7533e7b
in ``runs/signoff.csv`` and in documents and run records only. The SHA-256
sums of the products, which the next change starts from, are listed below
(first 16 hex digits).

.. code-block:: text

   4411f7f1d4c980bc lane/6_final.gds
   1cfd173fbe76d9a7 lane/6_final.def
   d47b6ec4648d613d lane/6_final.v
   77e01ba7208939b3 lane/abstract/vsu_lane.lef
   9a9320c830e3d302 lane/abstract/vsu_lane_ss.lib
   9593669a273c5e4e lane/abstract/vsu_lane_ff.lib
   4a5eddbd8e78c5bd lane/abstract/vsu_lane_tt.lib
   c94189da1e70fad2 top/6_final.def
   d9cd2e36108871fa top/6_final.v
   18db27cfec75c4cf top/7_route.odb
   ea0b37793467deec top/6_final.spef
   01c13f49f0c7c557 top/6_final.gds

2 Summary of make signoff
=========================

The summary of the run is shown below. The lane is signed off. The top is
OPEN on the ir tool row alone, as in releases 1.1 and 1.2. Two own checks
of the top fail, so this build is a release candidate and not release 2.0.

.. code-block:: text

   PASS lane-final
   PASS top-final
   PASS top-power
   PASS signoff-lane
   PASS signoff-top
   PASS lane-check-final
   FAIL top-check-final
   PASS lane-scan-final
   PASS top-scan-final
   PASS reset-x
   FAIL top-flat
   PASS top-flat-drop
   PASS latency-table
   PASS top-ring-coupling
   PASS top-spare-trial
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF OPEN noyon_vsu (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The static drop check read 4.4441 % (VDD) and 4.908 % (VSS) at the lumped
lane nodes, as before. The flat drop analysis stands in and passes: top
share at the lanes' M6 pins 1.576 / 1.397 % (limit 2.0 %), whole at every
cell 2.390 / 2.167 % (limit 3.0 %).

3 Failed own checks
===================

3.1 Revision cell beside its gate
---------------------------------

.. code-block:: text

   FAIL top_revision_cells: 8 revision bits, revision 0x20, 1 faults {bit 5 ties 0.0 um apart, 6.8 um from their gate}

The pair of bit 5 was placed FIRM beside the inverter ``_10694_`` that
reads the bit, at 5 um or less. The inverter itself is not held, and the
timing repair after the clock tree placed the north band again and moved it
from (148.55, 318.60) to (145.91, 319.41) um, so the pair stands 6.8 um
from it against the 5 um of the check. The pair still abuts and keeps its
padding. The fix, not made here, is to hold the first gate of each bit
FIRM from placement on, as the pairs are.

3.2 Flat timing
---------------

Flat setup and hold hold in both modes at every corner (func SS setup
+75.1 ps, FF hold +4.1 ps, no slew or load over its limit), but the lane
budgets miss at four ports at SS, three at TT, and the ring's hold
guarantee misses at two hops:

.. code-block:: text

   flat func ff: hop 2: ring minimum input delay 15 ps above the 10.0 ps guaranteed
   flat func ff: hop 7: ring minimum input delay 15 ps above the 10.1 ps guaranteed
   func,ss,u_lane0,operand,hold,opnd_credit,input,-30,...,arrival_margin -6.0
   func,ss,u_lane0,result,hold,rslt_data[150],input,-30,...,arrival_margin -6.0
   func,ss,u_lane1,status,hold,sts_wr_tag[12],output,-10,...,required_margin -4.5
   func,ss,u_lane6,status,hold,sts_wr_tag[7],output,-10,...,required_margin -5.9

The ring's guarantee is the lane's 15 ps of output hold plus the wire and
the spread of the lanes' internal trees, less the skew between the two
lanes' clock pins. That skew rose from 27.8 and 23.4 ps (release_04) to
34.3 ps (lane 2 to lane 3) and 32.0 ps (lane 7 to lane 0), while the new
lane's internal spread fell from 19.5 to 16.9 ps. The top's tree spreads the
lanes' clock pins over 280.9 to 308.6 ps at SS (``cts:`` line), and the
hold budgets at SS miss by the same few picoseconds at lanes 0, 1 and 6. The
hops themselves keep 34.6 ps of hold or more with coupling left out
(section 5), so no path fails, but the budgets that the lane was closed
against do not hold at these instances. The fix, not made here, is to
balance the lanes' clock pins within the top's tree to the spread of
release 1.2.

4 Figures of release 2.0
========================

The layout figures at each level are listed below, with and without the
spare cells. Utilization is the route stage's cell area, macros included,
over the core area (lane), and the spine's standard-cell area over the core
area outside the eight lanes (top).

============================= =================== ===================
Figure                        Lane                Top (spine)
============================= =================== ===================
Cells, routed                 22,905              12,370
Spare cells                   342 (19 clusters)   198 (11 clusters)
Cells without spares          22,563              12,172
Cells, synthesized            18,728              7,313
Planned cells                 20,000              7,100
Cell area, sign-off (um2)     3,320.1             1,643.1
Spare cell area (um2)         45.7                30.6
Utilization                   62.4 % (61.7 %      5.1 % (5.0 %
                              without spares)     without spares)
Setup SS / hold FF (ps)       +47.1 / +3.9        +78.8 / +4.4
Power at TT (mW)              45.24               366.27
Hold cells                    1,170               221
Global route edges over       1                   20
capacity
SLVT share                    0.2 %               1.1 %
Farthest register from a      18.9 um (25)        41.8 um (46.5),
cluster (limit)                                   9.3 um in the north
                                                  band (25)
============================= =================== ===================

The scan shift simulation passes through the lane's 4 chains and the top's
33 chains, with 19 and 163 spare flops exempt. The four-state reset
simulation and the latency table pass.

5 Ring coupling
===============

The ring hops' coupling estimate on this top passes at every hop. The
longest hop keeps the least setup margin:

.. code-block:: text

   ring coupling: u_lane5-u_lane6 312 nets, coupling up to 27.44 fF, setup change up to 173.6 ps, setup at SS x2.0 85.9 ps (u_lane5/ring_out_data[97]), hold at FF x0.0 57.0 ps (u_lane5/ring_out_tag[12])
   ring coupling: 2496 nets, coupling 1.11 to 27.44 fF, setup change 2.5 to 173.6 ps, hold change -74.2 to -1.4 ps
   ring coupling: PASS, every hop keeps a slack of 0.0 ps or more at SS x2.0 and FF x0.0

No hop lost its margin, so none is spaced by the non-default rule. Slew
under coupling is not judged by the estimate.

6 Mapping trial of the next change
==================================

Release 2.1's change (``eco/rtl.patch``) was mapped onto the spares of this
routed top by ``make top-spare-trial``. The revision takes no gate, since
bit 0's two tie nets are exchanged. The saturation of the two counters takes
7 gates, which reuse each incrementer's carry, and the base with them equals
the patched synthesis at all 7,043 sinks over 49,152 vectors. Wires are the
placement estimate at SS with the spares connected in memory.

==============  =======  ===============  ===========  =========  =====  =========
Gate            Cell     Spare            Driver (um)  Load (um)  Loads  Slew (ps)
==============  =======  ===============  ===========  =========  =====  =========
spare_trial_06  NOR2x1   spare_5_nor2_0   1.1          1.1        1      31.6
spare_trial_07  NAND2x1  spare_5_nand2_0  2.6          8.3        1      39.2
spare_trial_08  NAND2x1  spare_0_nand2_0  10.6         6.4        1      46.8
spare_trial_09  INVx2    spare_5_inv_0    6.4          9.2        1      21.2
spare_trial_10  NOR2x1   spare_0_nor2_0   11.4         10.4       1      46.1
spare_trial_11  NOR2x1   spare_2_nor2_0   10.4         12.3       1      48.8
spare_trial_12  INVx2    spare_4_inv_0    12.3         14.7       9      59.9
==============  =======  ===============  ===========  =========  =====  =========

Every gate found a spare within 14.7 um of its drivers and loads (limit
25 um), and the worst slew is 59.9 ps (limit 320 ps). The north band keeps
4 of 7 NOR2, 5 of 7 NAND2 and 5 of 7 INV free, and every other type whole,
so at least half of each type stays free. Setup and hold of the changed
paths were not timed, and nothing was routed.

7 Not run
=========

The placed pictures in ``runs/`` are release 1.1's, since the picture step
of the placed views was not run on this build.

8 Release runs
==============

``signoff run --release`` ran at each level on the same build after the
record, with the recorded figures of 8a64f33 in the working tree, one level
after the other. The lane passes:

.. code-block:: text

   PASS  record       63 of 63 items passed, 0 s
   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run started at 18:52 UTC, beside a helper build and a
landing run. By 20:06 UTC 29 of its groups had reported, and every one had
passed except ir, which fails under ``--release`` as the tool row that it
is (4.4441 / 4.908 % again). Its routing check, the record and the verdict
had not reported when this record was written, so the top's release
verdict is not recorded.

9 Slew correlation
==================

``make slew-correlation`` ran on this build after the sign-off. With the
scan ports free during repair, the layout timer's extracted slew lies
within 0.949 to 1.107 of the sign-off's on 356 lane nets and 0.937 to 1.095
on 84 top nets. The script's 8% tolerance fails on three nets, all read
higher by the layout timer than by the sign-off:

.. code-block:: text

   slew_correlation: lane _00755_ extracted_free at 1.107 of the sign-off's slew
   FAIL slew_correlation lane: 1 of 356 nets beyond 8.0%
   slew_correlation: top net5283 extracted_free at 1.095 of the sign-off's slew
   slew_correlation: top net5271 extracted_free at 1.085 of the sign-off's slew
   FAIL slew_correlation top: 2 of 84 nets beyond 8.0%

The lane net reads 200.4 ps against the sign-off's 181.1 ps, so the flow
repairs it earlier than the sign-off would. With the ports held, as before
the fix, the lane's loaded nets read down to 0.028 of the sign-off's.
