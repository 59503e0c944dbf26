.. ===========================================================================
.. release_10.rst : first make signoff of the AHB slave's repair
.. ===========================================================================

====================================================
release_10 : the AHB slave's repair, first candidate
====================================================

1 Run
=====

Commit 54cc34f was cloned into a folder beside the locked limits, with an
empty build folder (``rel34``), and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start from 03:31 to 05:24
UTC. It built both levels from synthesis, with ``rtl/spine/csr_fabric.sv``
repaired (run core_reset_01) and the rest of ``rtl/`` as in release 3.1. CI
ran from a clean clone of the same commit in 672 s beside it and passed.

The lane's products carry release 3.0's and 3.1's SHA-256 sums file for file
(DEF 24c05c6286dbd394, netlist cfa82dbf05cd81d6, GDS 5f8bdc1174931610, LEF
and the three views). The top's are new (DEF c1f54109ce199451, netlist
62b923810b548976, SPEF 02a96fc0bb6ffab2, GDS 273b9a6be58d8af4).

The routed top of the candidate, drawn by ``make pictures`` in that build,
is shown below.

.. image:: release_10_top_routed.png
   :width: 480

2 Outcome
=========

Both levels are SIGNOFF PASS, and two own checks fail, so the candidate is
not a release. The summary is shown below.

.. code-block:: text

   PASS signoff-lane
   PASS signoff-top
   FAIL top-check-final
   FAIL top-ring-coupling
   PASS every other own check (18 steps, core-reset-split and reset-reads included)
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF PASS noyon_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off reads setup +71.5 ps at SS and hold +2.4 ps at FF, 370.48
mW at TT, cell area 2,018.9 um2 and 13,868 placed cells, with its crossing
check passing 10 of 10 items. Flat timing passes in both modes at every
corner (func SS setup +44.5 ps, FF hold +3.8 ps, least ring hold spare 30.1
ps at hop 2), and so does the flat drop analysis.

The two misses:

.. code-block:: text

   FAIL top_revision_cells: 8 revision bits, revision 0x30, 1 faults {bit 4 ties 0.0 um apart, 6.4 um from their gate}
   ring coupling: FAIL u_lane5-u_lane6 slew 323.5 ps at u_lane6/ring_in_data[61] (u_lane5/ring_out_data[61]) above the limit of 320.0 ps, on 1 of 312 connections

- Bit 4's tie pair was placed beside its gate (an ``INVx1``) before
  legalization, and the gate was held only after legalization and repair had
  moved it 6.4 um away (limit 5.0 um). The place stage now places each pair
  again beside its gate once the gates are held.
- Bit 61 of hop 5 to 6 has one station, 57.7 fF of load and a route that
  wanders 23 um west of its column on M5 and M6. With the coupling doubled it
  reads 323.5 ps. Three more single-station bits of the hop read 295 to 296
  ps.

3 Runs after the candidate
==========================

The top was run again from placement in build ``fix`` (RTL of 54cc34f) to
judge each change at the route stage:

========================================= ======== ===== ============== =====================
Change                                    WNS (ps) Edges Revision check Worst ring connection
========================================= ======== ===== ============== =====================
candidate (release_10)                    69.2     19    fails (6.4 um) 323.5 ps (bit 61)
pairs placed again, hop 5 to 6's station  56.2     44    passes         322.8 ps (bit 71)
nets routed first
pairs placed again, hop 5 to 6's station  43.6     8     not run        387.0 ps (tag 7), hop
nets at double spacing                                                  1 to 2 at 356.5 ps
pairs placed again (HEAD, 8bb219a)        54.7     17    passes         319.1 ps (bit 85)
========================================= ======== ===== ============== =====================

Routing the hop's station nets first left its four worst bits at 300.8 to
322.8 ps. Double spacing on its 477 station nets cut the global route's
edges to 8, but the detailed router took longer ways around them, and seven
connections of hops 1 to 2 and 5 to 6 went over the limit, as spacing did
before the stations (run coupling_02). Both were dropped. The place stage's
mend of the revision pairs is kept. With it alone, the route differs from the
candidate's and every ring connection holds the limit, the worst by 0.9 ps
(``make top-ring-coupling`` in build ``fix``). That margin is thin: the
hop's single-station bits sit within a few ps of the limit, and a route that
wanders off its column can cross it.

These products (build ``fix``, not a clean clone, top stages rerun in
turn) were then judged without a release run. ``make signoff-top
THREADS=10``, from 06:24 to 07:34 UTC, passed every check of the design,
routing, DRC, LVS, mutants, crossings (10 of 10) and slack among them, with
setup +54.6 ps at SS and hold +6.2 ps at FF. It failed two checks of the
project only: ``levels``, since no run of the lane's own had judged the lane
in that folder, and ``record``, since ``runs/signoff.csv`` still holds
release 3.1's figures and the top's power then counted the spine alone.

.. code-block:: text

   SIGNOFF FAIL noyon_vsu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   fail vsu_lane: no run of its own has judged this GDS; see 'signoff help levels'

The own checks passed in the same folder: ``top-check-final`` (20 of 20),
``top-ring-coupling`` (worst 319.1 ps), ``top-scan-final``, ``reset-x``,
``top-flat`` (func SS setup +44.5 ps, FF hold +3.8 ps, least ring hold spare
30.3 ps), ``top-flat-drop`` (with the lane's power of run release_10, whose
lane products are the same), ``hop-table``, ``top-spare-trial``,
``top-reset-reads`` and ``latency-table``. The release run of HEAD from a
clean clone, with ``--record``, is still to be made.
