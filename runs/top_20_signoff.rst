.. ===========================================================================
.. top_20_signoff.rst : top on the final lane and grid, sign-off and own checks
.. ===========================================================================

=====================================================
top_20 : top on the final lane and grid
=====================================================

1 Run
=====

The top was built at commit 54ca6cc on the lane of lane_10 and lane_11,
with the lane abstract of top_19 and the new top grid: M7 straps of the
lanes' own at 7.2 um per rail over each lane and M8 straps of 1.6 um at
5.4 um. ``make signoff-top SIGNOFF_ARGS=--record`` ran beside the lane's own
recorded run; the flat timing, the flat drop and the floorplan checks ran
on the same build.

2 Sign-off
==========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 422 s
   PASS  slack        42 of 42 items passed, 244 s
   PASS  routing      6 of 6 items passed, 1841 s
   PASS  drc          3 of 3 items passed, 2035 s
   PASS  mutants      2 of 2 items passed, 1930 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail vsu_lane: no run of its own has judged this GDS
   SIGNOFF FAIL noyon_vsu (not signed off): 28 passed; failed: levels

The levels check needs the lane's own run to have passed on the same GDS
before the top's run starts; the two ran side by side, and
``--only levels`` afterwards passed (1 of 1). The same cause left the lanes'
power out of this run's power and ir checks, which read 4.35 mW (the spine
alone) and passed ir at 0.40 % / 0.68 %. ``--only power,ir --record`` then
ran with the lane's run in place: power 368.03 mW with each lane at its own
45.46 mW, and ir failing at its lumped lane nodes.

.. code-block:: text

   fail drop/VDD: 4.4659 % (at most 2), 31.3 mV at u_lane1 (64.56, 191.217)
   fail drop/VSS: 4.9319 % (at most 2), 34.5 mV at u_lane3 (64.56, 31.665)

3 The ir check's load model
===========================

The check's own current file shows where the lanes' current enters. On
each lane M6 supply stripe the whole share of that stripe enters at one
node at the lane's centre column (x 64.56 um for the R0 lanes, 213.702 um
for the MY lanes).

.. code-block:: text

   M6,213.7020,59.0490,M6,215.1420,59.0490,8.172e-03    (A, 1.44 um of M6)
   M6,215.1420,59.0490,M7,215.1420,59.0490,7.087e-03    (A, one V6 landing)
   M6,265.5420,101.0010,M6,272.7420,101.0010,3.240e-06  (largest other M6 segment)

In top_18 the check read 6.56 % (VDD) and 7.18 % (VSS). Both the grid and
the load model gave that figure. The flat analysis of top_18's grid put the
top's share at the lanes' M6 pins at 2.83 % / 2.34 %, above its 2.0 %, with
the register files' current through one or two landings a rail. On the new
grid the flat analysis passes, and the check still reads 4.47 % / 4.93 % at
its lumped nodes, which is the load model alone. ``signoff/pending`` keeps
the item as a tool row, with the flat analysis standing in.

4 Own checks on the same build
==============================

The following table gives the project's own checks (``make top-flat``,
``make top-flat-drop``, ``make top-check-final``, ``make lane-check-final``).

================================= ================ ================ ======
Figure                            VDD or SS        VSS or FF        Limit
================================= ================ ================ ======
Flat drop, top share at M6 pins   1.578 %          1.398 %          2.0 %
Flat drop, whole at cells         2.392 %          2.168 %          3.0 %
Flat drop, top grid alone         1.167 %          1.035 %
Flat func setup / hold (ps)       +37.8 / +16.5    +233.5 / +4.1    >= 0
Flat shift setup / hold (ps)      +6843 / +16.5    +7117 / +4.1     >= 0
Slew and load misses, flat        0                0                0
Floorplan checks                  13 of 13 (lane)  13 of 13 (top)
================================= ================ ================ ======

The worst flat hold at FF, +4.1 ps, runs from the top's input port
``issue_uop[17]`` through its port buffer to
``u_issue_port.g_entry[0].stored_uop[17]``. Its minimum input delay of 0
counts from the top's reference register ``u_ring_track.booked_one[25]``
(277.2 ps); the capture register's clock arrives later on the same tree,
with the 5 % derate on the whole insertion, and the top's route repairs hold
to a margin of 4 ps. The flat run takes the top's port budgets against the
top's own registers, as the top's timing does: with the lanes' registers in
the mean, the reference moved 8 ps earlier and this path read -0.7 ps on a
trial build.

The top's share and the whole drop are worst under the register files
(``u_lane1/u_bank0.u_sram_lo``, ``u_lane4/u_bank0.u_sram_lo``), which draw
39.6 of each lane's 45.46 mW, 9.9 mW each with the 4 mW of the limits.

5 Not checked
=============

The top's global route still ends with 16 edges one or two tracks over the
adjusted capacity, all in the spine column and channel beside the middle of
the right-column lanes (y 97, 192 to 195 and 255 um), where the right
column's ring hops run north past each lane's boundary between ring inputs
and outputs. Detailed routing is clean and every track there is free by the
router's count. Two trials that lowered the kept-back capacity on M7 or
raised the congestion rounds moved the overflow rather than removing it.
