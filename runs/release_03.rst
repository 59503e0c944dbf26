.. ===========================================================================
.. release_03.rst : release 1.2, one make signoff from a clean checkout
.. ===========================================================================

=====================================================
release_03 : release 1.2
=====================================================

This run is superseded by ``runs/release_04.rst`` as release 1.2's run; the
two flat timing misses below are diagnosed and mended in ``runs/eco_02.rst``.

1 Run
=====

Commit 7339c9e was cloned into a folder beside the locked limits, with an
empty build folder, and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` built the lane, release 1.1's top and
the changed top (the ECO of ``runs/eco_01.rst``), ran the sign-off at the
lane and at the changed top with ``--record``, and ran every own check on
the changed top's assembly, in one start of 47 minutes. The sign-off's lock
check compared the project with the locked files and passed at both levels.

The recorded figures were committed as 748193f, which differs from 7339c9e
in ``runs/signoff.csv`` alone. ``signoff run --release`` then ran at both
configurations at 748193f on the same build (section 5).

The lane and release 1.1's top came out byte for byte as in release_02
(SHA-256 of the lane's GDS, DEF, netlist, LEF and three timing views, and of
the released top's DEF, database and SPEF), so the change's assembly uses
release 1.1's lane, and make still builds release 1.1.

2 Summary of make signoff
=========================

.. code-block:: text

   PASS lane-final
   PASS top-final
   PASS top-power
   PASS eco-final
   PASS eco-views
   PASS signoff-lane
   PASS signoff-eco
   PASS lane-check-final
   PASS eco-check-final
   PASS lane-scan-final
   PASS eco-scan-final
   PASS eco-reset-x
   FAIL eco-flat
   PASS eco-flat-drop
   PASS eco-latency-table
   FAIL eco-view-compare
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu_eco: SIGNOFF OPEN noyon_vsu_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The changed top's one open item is the ir tool row of ``signoff/pending``,
whose cause is that of release 1.1's top (the check puts each lane's current
on one node per supply stripe):

.. code-block:: text

   fail drop/VDD: 4.4534 % (at most 2), 31.2 mV at u_lane1 (64.56, 191.217)
   fail drop/VSS: 4.9183 % (at most 2), 34.4 mV at u_lane3 (64.56, 31.665)

The frozen table and the change's goals passed:

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   cells_added 805 (at most 950), cells_removed 84 (at most 150), cells_moved 0 (at most 0),
   nets_rerouted 2732 (at most 3000), cells_resized 167

``eco-view-compare`` failed because the make rule did not build release
1.1's top views, which the comparison reads; the rule was corrected after
the run, and the comparison was then run on the same build (section 4).
``eco-flat`` failed on two items, listed under ``eco_flat_timing`` in
``signoff/pending``:

.. code-block:: text

   flat func ss: setup 23.3 ps, hold 13.0 ps, slew 1, cap 0, ..., budgets missed 1, FAIL
   flat func ff: setup 256.2 ps, hold 1.4 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat shift ss: setup 6880.2 ps, hold 13.0 ps, slew 1, cap 0, ..., budgets missed 1, FAIL
   flat shift ff: setup 7136.5 ps, hold 1.4 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   u_lane6/input2472/A  320.00  323.62  -3.62 (VIOLATED)
   u_lane0 status sts_wr_reg[6] output hold: budget -10 ps, required margin -8.3 ps

Both are new against release_02 and neither has been diagnosed. The level
sign-off's electrical check, which reads the lane's view, passed (worst SS
slew 318.1 ps at a scan input of the spine).

3 Own checks on the changed top
===============================

- Floorplan: 13 of 13 items, the core chains' own flops 59 or 60 (differ by
  1, at most 4), chain 32 (``hclk``) 81, 1,972 spine flops all in chains,
  SLVT 734 of 12,786 cells (5.7%).
- Scan shift: all 33 chains of the assembled design, 33,156 flops, pass.
- Four-state reset on the patched RTL: all control outputs known from E4.
- Flat drop: VDD 1.576 % / 2.390 %, VSS 1.396 % / 2.166 % (limits 2.0 % at
  the lanes' pins, 3.0 % at every cell).
- Latency table: as in release 1.1 (the change adds no cycle).

4 The changed top's views against release 1.1's
================================================

``make eco-view-compare`` compared the two tops' timing views port by port
(``scripts/liberty_ports_diff.py``, 2,764 pins and 5,460 arcs each). Most
differing arcs differ in their tables' index values alone, which the writer
chooses from the design. Values that moved by more than 1 ps:

=========================== ================ ================
Arcs                        SS, largest      FF, largest
=========================== ================ ================
``scan_in`` setup and hold  94.2 ps (53)     58.7 ps (53)
``clk`` minimum period      46.7 ps          64.7 ps
``issue_uop`` setup, hold   12.4 ps (220)    below 1 ps
``scan_out`` clock to out   8.7 ps (31)      5.7 ps (14)
``ahb_haddr`` setup, hold   below 1 ps       41.5 ps (20)
=========================== ================ ================

The scan inputs' arcs moved where new registers joined the chains near
their inputs, on clock leaves of their own. The ``ahb_haddr`` bits feed
the fabric decode, whose cone the change carried.

5 Release runs
==============

``signoff run --release`` ran at 748193f on the same build, the lane with
six threads and the changed top with eight, side by side:

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL noyon_vsu_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The changed top fails on the ir item alone, since the release bars allow
nothing open; its lock, frozen, goals and record (64 of 64 figures) pass.
The lane is signed off. The changed top's picture is
``runs/eco_top_routed.png`` (and the README's small picture).
