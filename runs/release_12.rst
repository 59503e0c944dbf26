.. ===========================================================================
.. release_12.rst : release 3.3, make signoff of the fabric reset repair
.. ===========================================================================

=========================================================
release_12 : release 3.3, the fabric reset at the toggle
=========================================================

1 Run
=====

Commit e0b2b41 was cloned into a folder beside the locked limits, with an
empty build folder (``rel40``), and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start from 12:50 to 14:33
UTC. It built both levels from synthesis with the AHB slave's repair of the
fabric reset at the request toggle and its scan bypass
(``rtl/spine/csr_fabric.sv``, run fabric_reset_01) and the spare clusters on
an even grid outside the north band. The rest of ``rtl/`` is release 3.2's.

The build stages took 8 minutes; the lane's sign-off ran to 13:19, the
top's to 14:27, and the own checks to 14:33.

The lane's products carry release 3.0's to 3.2's SHA-256 sums file for file
(DEF 24c05c6286dbd394, netlist cfa82dbf05cd81d6, GDS 5f8bdc1174931610). The
top's DEF (81e7799a0c7eea77) and netlist (7b7ae84d3f2eab31) equal those of
build b40, where the same commit's top had been built and its own checks
run (runs.csv row top_22_route), so the top repeats at eight threads. Its
SPEF reads d808d16c6550ce91 and its merged GDS 0ec166c6c132f47a.

The record commit 395832b adds the figures that ``--record`` wrote to
``runs/signoff.csv`` and the top's pictures of ``make pictures`` in that
build. The routed top is shown below.

.. image:: top_routed.png
   :width: 480

2 Outcome
=========

Both levels are SIGNOFF PASS and every own check of ``make signoff`` passes.
The summary is shown below.

.. code-block:: text

   PASS lane-final, top-final, top-power
   PASS signoff-lane
   PASS signoff-top
   PASS lane-check-final, top-check-final, lane-scan-final, top-scan-final
   PASS reset-x, top-flat, top-flat-drop, latency-table
   PASS top-ring-coupling, hop-table, top-spare-trial
   PASS saturation-proof, saturation-proof-mutants
   PASS core-reset-split, core-reset-split-faults
   PASS top-reset-reads, reset-reads-split, reset-reads-faults
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu: SIGNOFF PASS noyon_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures below are the sign-off's unless a check of the project is named.

================================= ==========================================
Figure                            release_12
================================= ==========================================
Lane setup SS / hold SS / hold FF +37.7 / +2.5 / +2.7 ps (release 3.1's)
Top setup SS / hold FF            +77.2 / +2.8 ps (hold SS +25.2)
Top shift setup SS                +4,740.9 ps, from ``u_fabric_sample``
                                  (falling edge) to ``request_state``
Crossings, top                    10 of 10 items, 447 crossings;
                                  ``reset/hresetn`` 2 crossings
Static drop, top, VDD / VSS       0.951 / 1.062 % (limit 2 %)
Power at TT, lane / top           45.64 / 370.64 mW
Cell area, top                    2,045.5 um2, 13,856 placed cells
Spine cells, synthesized          7,375 (release 3.2: 7,390)
Wire, top                         340,435 um
Flat func SS setup / FF hold      +44.5 / +3.2 ps, every lane budget held
Flat shift SS setup / FF hold     +4,736.1 / +3.2 ps
Ring hold spare, least            43.7 ps at SS (hop 2), 29.4 ps at FF
                                  (hop 0)
Lane clock pins, spread           2.0 ps at SS late, 3.2 ps at FF early
                                  (route stage); lanes' mean 0.3 ps before
                                  the spine's
Ring slew, coupling doubled       290.1 ps at worst (hop 5 to 6,
                                  ``u_lane5/ring_out_data[8]``), limit 320
Ring connections over 280 ps      2 of 2,496, both on hop 5 to 6
Flat drop, lane pins / cells      0.806 / 0.597 % and 1.180 / 1.171 %
Global route edges, lane / top    0 / 56
Hold cells, lane / top            1,067 / 345 (``make hold-cells``)
Spare reach, top                  44.3 um at most (limit 46.5 um)
SLVT share, top                   522 of 13,856 cells (3.8 %)
Reset reads, top                  41 register pins from 3 sources, 39 of
                                  them the named reads of the fabric reset
================================= ==========================================

The top's crossing check lists ``hresetn`` with 2 crossings, the fabric reset
synchronizer's two stages. On 32bbd7c's top, before the scan bypass became a
kit cell, it listed 41 and failed (run fabric_reset_01, section 4).

The lane clock pins lie 3.2 ps apart at FF early, against the 3 ps target
of the specification (section 16.1): the four north lanes' pins arrive 2.3
to 3.2 ps after the four south lanes'. The pair cells' trim at the route
stage kept the combination whose larger spread was least on the wires
before its nets were routed again. The ring hold guarantee, which that
target serves, keeps 29.4 ps at FF.

The top's global route ends with 56 edges over capacity (release 3.2: 17),
and detailed routing ends with no violation. The congestion report's
markers lie in the spine column between y 80 and 250 um, most of them
between 170 and 220 um beside lanes 1 and 6, among the stations of those
lanes' ring outputs and the lane tree's nets.

The top's hold cells are 345 against release 3.2's 395: 55 behind input
ports and 290 between registers (``build/top/hold_cells/hold_cells.rst``).

3 Release runs
==============

The record commit 395832b was made in the run's clone, and each level was
run once more with ``signoff run ... -j 8 --release``, one after the other,
from 14:37 to 16:02 UTC (lane to 14:53). The clone then also held the
integration notes' tables written again after the record (section 4), which
no check of the sign-off reads.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS noyon_vsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's record check passed 63 of 63 items and the top's 64 of 64, and
the top's levels check passed against the lane's run. The top's crossing
check passed 10 of 10 items again.

4 Not run or not judged
=======================

- No ECO stage was needed: the release is the top's new run as built, and
  no metal-change script or patch was made for it.
- ``make handoff`` is not a step of ``make signoff``. Run in this build after
  the record, it failed on the integration notes' top pin table, whose
  placer-placed pins had moved with the new run; the tables were written
  again from this run's DEFs and ``make handoff`` then passed.
