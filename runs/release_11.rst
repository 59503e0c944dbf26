.. ===========================================================================
.. release_11.rst : release 3.2, make signoff of the AHB slave's repair
.. ===========================================================================

==================================================
release_11 : release 3.2, the AHB slave's repair
==================================================

1 Run
=====

Commit ed36d1c was cloned into a folder beside the locked limits, with an
empty build folder (``rel35``), and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start from 07:52 to 09:34
UTC. It built both levels from synthesis with the AHB slave's repair
(``rtl/spine/csr_fabric.sv``, run core_reset_01), the lane tree's cell
choice that skips cells reaching a fixed cell of their row, and the place
stage's second placement of the revision tie pairs beside their held gates
(run release_10, section 3). The rest of ``rtl/`` is release 3.1's.

The build stages took 6 minutes; the lane's sign-off ran from 07:58 to 08:16,
the top's to 09:27, and the own checks to 09:34.

The lane's products carry release 3.0's and 3.1's SHA-256 sums file for file
(DEF 24c05c6286dbd394, netlist cfa82dbf05cd81d6, GDS 5f8bdc1174931610). The
top's DEF (cf775993f2afbf57), netlist (f716b41df34bc76a), SPEF
(04d22b0599d69aa0) and merged GDS (e82b72ec6155afd9) equal those of build
``fix``, where the same commit's top had been built stage by stage and
judged (run release_10, section 3), so the top repeats at eight threads.

The record commit 5042bfc adds the figures that ``--record`` wrote to
``runs/signoff.csv`` and the pictures of ``make pictures`` in that build. The
routed top is shown below.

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
Figure                            release_11
================================= ==========================================
Lane setup SS / hold SS / hold FF +37.7 / +2.5 / +2.7 ps (release 3.1's)
Top setup SS / hold FF            +54.6 / +6.2 ps (hold SS +28.2)
Top shift setup SS                +6,800.6 ps
Crossings, top                    10 of 10 items, 447 crossings
Static drop, top, VDD / VSS       0.951 / 1.062 % (limit 2 %)
Power at TT, lane / top           45.64 / 370.54 mW
Cell area, top                    2,029.1 um2, 13,938 placed cells
Spine cells, synthesized          7,390 (release 3.1: 7,373)
Wire, top                         333,676 um
Flat func SS setup / FF hold      +44.5 / +3.8 ps, every lane budget held
Flat shift SS setup / FF hold     +6,797.6 / +3.8 ps
Ring hold spare, least            44.7 ps at SS, 30.3 ps at FF (hop 0)
Lane clock pins, spread           1.0 ps at SS late, 0.7 ps at FF early
                                  (route stage); lanes' mean 0.7 ps before
                                  the spine's
Ring slew, coupling doubled       319.1 ps at worst (hop 5 to 6,
                                  ``u_lane5/ring_out_data[85]``), limit 320
Ring connections over 280 ps      4 of 2,496, all on hop 5 to 6
Flat drop, lane pins / cells      0.806 / 0.597 % and 1.180 / 1.171 %
Global route edges, lane / top    0 / 17
Hold cells, lane / top            1,067 / 395 (``make hold-cells``)
SLVT share, top                   950 of 13,938 cells (6.8 %)
================================= ==========================================

The top's crossing check names, for the core reset ``u_core_reset.spine_rst_n``,
a reset entry of 3 crossings (the reset synchronizer's two stages and the
catch register), an entry of its own for the asynchronous clear of
``u_csr_ahb.u_fabric.u_request`` (1 crossing, scheme other, with its
reason), and a synchroniser entry for
``u_core_level_sync.stage1`` (1 crossing). The sign-off notes that the
other entry is listed with a reason and not verified; ``make
top-reset-reads`` stands beside it and passes: the core reset synchronizer
and the catch register reach only ``u_request``'s reset pin and the first
stage of the caught synchronizer.

The worst ring connection keeps 0.9 ps to the 320 ps limit. Hop 5 to 6's
next three connections read 293.2, 291.5 and 283.6 ps, so four connections
miss the 280 ps target that the specification sets for the estimate's
headroom (section 16.2); release 3.1 had two.

The top's hold cells are 395 against release 3.1's 287: 61 behind input
ports and 334 between registers. By end point, 222 protect registers of
``u_lane_fanout`` that the lanes' outputs feed and 104 the issue port's
registers (``build/top/hold_cells/hold_cells.csv``). The growth against
release 3.1 was not looked into.

3 Release runs
==============

Commit 5042bfc was pulled into the run's clone, and each level was run once
more with ``signoff run ... -j 8 --release``, one after the other, from
09:36 to 11:21 UTC (lane to 09:55).

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS noyon_vsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's record check passed 63 of 63 items and the top's 64 of 64, and
the top's levels check passed against the lane's run. The top's crossing
check passed 10 of 10 items again.

4 Not run or not judged
=======================

- The top's global route ends with 17 edges over capacity; detailed routing
  is clean at both levels.
- No ECO stage was needed: the release is the top's new run as built.
