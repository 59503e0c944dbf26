.. ===========================================================================
.. release_04.rst : release 1.2, second draw of the change, one make signoff
.. ===========================================================================

=====================================================
release_04 : release 1.2 with the change of eco_02
=====================================================

This record supersedes ``runs/release_03.rst`` as release 1.2's run. The
change's layout is that of ``runs/eco_02.rst``.

1 Run
=====

Commit 78f1091 was cloned into a folder beside the locked limits, with an
empty build folder on a machine that held no earlier build, and ``make
signoff THREADS=8 LANE_THREADS=8 TOP_THREADS=8 SIGNOFF_ARGS=--record`` built
the lane, release 1.1's top and the changed top, ran the sign-off at the
lane and at the changed top with ``--record``, and ran every own check on the
changed top's assembly, in one start of 100 minutes (the sign-off's routing
check of the changed top alone took 74 of them). The sign-off's lock check
compared the project with the locked files and passed at both levels.

The recorded figures were committed as b4a6f16, which differs from 78f1091
in ``runs/signoff.csv`` alone. ``signoff run --release`` then ran at both
configurations at b4a6f16 on the same build (section 5).

The lane is built from the frozen RTL and from flow files, constraints and
design settings that are those of release 1.1's commit 1c50869 (``git diff
1c50869`` lists only new files outside ``eco/``: the change's stage, its
estimate, the cone extraction and the view comparison). Its recorded
figures in ``runs/signoff.csv`` (cells, area, wire length, power, setup and
hold slack, timed end points and the bench's cycle counts) are those of
release 1.1, number for number; the change's assembly uses that lane. The
earlier builds were not at hand to compare files byte for byte, so the
SHA-256 sums of this run's products are given for the next comparison
(first 16 hex digits):

.. code-block:: text

   d53dfe92cbf180aa lane/6_final.gds
   baf9f49fd716a5a5 lane/6_final.def
   a97e52cb45624177 lane/6_final.v
   f25ed1b542d35b04 lane/abstract/vsu_lane.lef
   a3c7ccf831d292e6 lane/abstract/vsu_lane_ss.lib
   ea9dc5e4d70014d3 lane/abstract/vsu_lane_ff.lib
   ac449615a1c494dc lane/abstract/vsu_lane_tt.lib
   cd83466bd3d68f3f top/6_final.def         (release 1.1's top, the change's start)
   79be0eb5fbc85cb0 top/7_route.odb
   c569e744b5166085 top/6_final.spef
   571d9fd86c69bc50 eco/top/6_final.def     (the changed top)
   adc69a62f539bef6 eco/top/6_final.gds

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
   PASS eco-flat
   PASS eco-flat-drop
   PASS eco-latency-table
   PASS eco-view-compare
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu_eco: SIGNOFF OPEN noyon_vsu_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The changed top's one open item is the ir tool row of ``signoff/pending``,
tried again with this version of the sign-off command (1.6d); its cause is
that of release 1.1's top (the check puts each lane's current on one node
per supply stripe), and its figures are those of release_03:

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
   cells_added 881 (at most 950), cells_removed 84 (at most 150), cells_moved 0 (at most 0),
   nets_rerouted 2901 (at most 3000), cells_resized 146

The changed top's sign-off figures: setup +59.0 ps at SS (the staging
register ``u_credit_track.result_info[6]``), hold +2.7 ps at FF, worst SS
slew 308.4 ps (limit 320), 12,862 placed cells of 1,649.9 um2, wire
337,635 um, 367.07 mW at TT, no router violation and no DRC marker.

3 Own checks on the changed top
===============================

- Floorplan: 13 of 13 items, the core chains' own flops 59 or 60 (differ by
  1, at most 4), chain 32 (``hclk``) 81, 1,972 spine flops all in chains,
  SLVT 847 of 12,862 cells (6.6%).
- Scan shift: all 33 chains of the assembled design, 33,156 flops, pass;
  the six reset synchronizer flops have no scan twin, as in release 1.1.
- Four-state reset on the patched RTL: all control outputs known from E4
  through 800 ns of idle.
- Flat timing with the lanes' own netlists and parasitics:

  .. code-block:: text

     flat func ss: setup 44.3 ps, hold 13.0 ps, slew 0, cap 0, ..., budgets missed 0, PASS
     flat func ff: setup 254.0 ps, hold 1.4 ps, slew 0, cap 0, ..., budgets missed 0, PASS
     flat shift ss: setup 6876.5 ps, hold 13.0 ps, slew 0, cap 0, ..., budgets missed 0, PASS
     flat shift ff: setup 7134.9 ps, hold 1.4 ps, slew 0, cap 0, ..., budgets missed 0, PASS
     flat func tt: setup 188.8 ps, hold 7.6 ps, slew 0, cap 0, ..., budgets missed 0, PASS

  The closest budget is the hold of lane 7's ``opnd_credit`` input, 9.3 ps
  at SS and 8.6 ps at FF. The ring hop with the least allowed minimum at FF
  is hop 2, 17.7 ps allowed against 15 ps taken, as in release 1.1.
- Flat drop: VDD 1.576 % / 2.390 %, VSS 1.396 % / 2.166 % (limits 2.0 % at
  the lanes' pins, 3.0 % at every cell), as in release_03.
- Latency table: as in release 1.1 (the change adds no cycle).

The two misses of release_03 (one slew pin, one lane budget) are gone; their
causes and fixes are in ``runs/eco_02.rst``.

4 The changed top's views against release 1.1's
================================================

``make eco-view-compare`` compared the two tops' timing views port by port
(``scripts/liberty_ports_diff.py``, 2,764 pins and 5,460 arcs each). Most
differing entries differ in their tables' index values alone, which the
writer chooses from the design. Values that moved by more than 1 ps, the
largest of each group with the number of differing arcs:

=============================== ============ ============ ============
Arcs                            SS           FF           TT
=============================== ============ ============ ============
``clk`` clock tree path         32.0 ps      6.9 ps       16.7 ps
``clk`` minimum period          25.8 ps      57.3 ps      45.2 ps
``issue_uop`` setup, hold       14.9 ps      6.0 ps       9.6 ps
                                (233)        (221)        (222)
``scan_out`` clock to out       7.2 ps (88)  3.8 ps (12)  5.2 ps (16)
``scan_in`` setup, hold         6.1 ps (57)  3.5 ps (53)  5.7 ps (57)
``ahb_haddr``, ``ahb_hsize``    below 1 ps   40.8 ps (28) 66.2 ps (28)
setup, hold
``ahb_hready``, ``ahb_hsel``,   below 1 ps   4.0 ps (12)  5.3 ps (12)
``ahb_htrans`` setup, hold
``ahb_hreadyout`` clock to out  below 1 ps   10.1 ps (4)  14.5 ps (4)
Every lane port's arcs          1.0 to 1.3   below 1 ps   below 1 ps
                                ps
=============================== ============ ============ ============

The ``clk`` figures follow the clock tree's common shift and the staging
register's paths, which set the minimum period; the common shift also moves
every lane port's arcs at SS by about 1 ps. The ``issue_uop`` arcs meet
registers of the issue port whose clock arrival moved by a few picoseconds
with the tree. The scan inputs moved by at most 6.1 ps, against 94.2 ps in
release_03, since no new register now sits next to a scan port. The AHB
address and size bits feed the fabric decode, whose cone the change carried.

5 Release runs
==============

``signoff run --release`` ran at b4a6f16 on the same build, the lane with
six threads and the changed top with eight, side by side (``--out``
``build/signoff/release_*``):

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL noyon_vsu_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The changed top fails on the ir item alone, since the release bars allow
nothing open; its lock, frozen, goals and record (64 of 64 figures) pass.
The lane is signed off (record 63 of 63). ``make eco-handoff`` then wrote
the hand-off views of the lane and the changed top from the same build at
commit 80c61c0 (10 files each, from a clean checkout; the pin tables agree
with the layout at all 3,801 pins). The changed top's picture is
``runs/eco_top_routed.png`` (and the README's small picture).
