.. ===========================================================================
.. release_07.rst : release 2.1, one make signoff and the release runs
.. ===========================================================================

=================================================
release_07 : release 2.1, the lane and the change
=================================================

1 Run
=====

Commit a5087f1 was cloned into a folder beside the locked limits, with an
empty build folder, and ``make signoff THREADS=8 LANE_THREADS=8
TOP_THREADS=8 SIGNOFF_ARGS=--record`` ran in one start of 47.5 minutes
(01:49:00 to 02:36:30 UTC). It built release 2.0's lane and top from
synthesis, checked them against release_06's SHA-256 sums, made the change
on the rebuilt top (``runs/eco_03.rst``), ran the sign-off at the lane and
at the changed top with ``--record``, and ran every own check on the changed
top. The lane's sign-off took 9 minutes and the changed top's 31.

A first start at commit 0f80c8f was stopped four minutes in, before any
sign-off, because the changed top's design file still ran the ``ahb`` test
without its ``ERR_INFO`` cases, as release 2.0's did. Commit a5087f1 adds
``+err_info`` to that run, which then passed in both simulators.

The recorded figures were committed as 593fceb, which differs from a5087f1
in ``runs/signoff.csv``, the two pictures and their make target. The SHA-256
sums of the changed top's products are listed below (first 16 hex digits).
The rebuilt release 2.0 products had release_06's sums (``check_sums: PASS
11 files``).

.. code-block:: text

   ab27c8c2d5141e8c eco/top/6_final.def
   523d393b7919c303 eco/top/6_final.v
   cb348c9cc2b4d481 eco/top/6_final.spef
   24a5c22b1553917f eco/top/7_route.odb
   eb1656ec8c2cfffe eco/top/6_final.gds
   781b9788b4655605 eco/map/patched.v
   e09ac25801d451db eco/top/abstract/noyon_vsu.lef
   2edf045f40eb6b2a eco/top/abstract/noyon_vsu_ss.lib
   1198b7180304f42e eco/top/abstract/noyon_vsu_ff.lib
   021909f249dbc8e5 eco/top/abstract/noyon_vsu_tt.lib

The change's DEF, netlist, SPEF and GDS have the same sums as those of
eco_03's build folder.

2 Summary of make signoff
=========================

The summary of the run is shown below. The lane is signed off. The changed
top is OPEN on the ir tool row alone, as release 2.0's top was, and every
own check passes.

.. code-block:: text

   PASS lane-final
   PASS top-final
   PASS top-power
   PASS eco-base
   PASS eco-final
   PASS eco-gds
   PASS eco-views
   PASS signoff-lane
   PASS signoff-eco
   PASS lane-check-final
   PASS eco-check-final
   PASS eco-check-final-fault
   PASS lane-scan-final
   PASS eco-scan-final
   PASS eco-reset-x
   PASS eco-flat
   PASS eco-flat-drop
   PASS eco-latency-table
   PASS eco-ring-coupling
   PASS eco-sim
   PASS eco-sim-frozen-fault
   PASS eco-base-fault
   PASS saturation-proof
   PASS saturation-proof-mutants
   vsu_lane: SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   noyon_vsu_eco: SIGNOFF OPEN noyon_vsu_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The lane's sign-off reads setup +29.6 ps at SS and hold +6.5 ps at FF, as
in release_06. The changed top's reads setup +69.6 ps at SS, now on the
counter (``uop_count[1]`` to ``uop_count[30]``), and hold +3.5 ps at FF.
Its frozen items all pass with 0 changes, and its goals read:

.. code-block:: text

   cells_added 0 (at most 0)
   cells_removed 0 (at most 0)
   cells_resized 0 (at most 0)
   cells_moved 0 (at most 0)
   nets_rerouted 46 (at most 46)

The equivalence and RTL checks prove every output, all 1,978 registers and
all 4,280 lane inputs equal to the patched synthesis and the patched RTL.
The static drop check read 4.4457 % (VDD) and 4.9097 % (VSS) at the lumped
lane nodes, as on release 2.0, and the flat drop analysis stands in and
passes: top share at the lanes' M6 pins 1.576 / 1.397 % (limit 2.0 %),
whole at every cell 2.390 / 2.167 % (limit 3.0 %).

Flat timing of the changed top with the lane's netlist in all eight
instances meets setup and hold in both modes at every corner and every lane
budget:

.. code-block:: text

   flat func ss: setup 47.7 ps, hold 18.9 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat func ff: setup 288.0 ps, hold 4.5 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat func tt: setup 224.2 ps, hold 11.4 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat shift ss: setup 6865.4 ps, hold 18.9 ps, slew 0, cap 0, ..., budgets missed 0, PASS
   flat shift ff: setup 7133.2 ps, hold 4.5 ps, slew 0, cap 0, ..., budgets missed 0, PASS

The least allowed ring minimum is 20.1 ps (hop 3 at SS) and 22.8 ps at FF
(hop 7), against the 15 ps taken. The ring coupling estimate keeps every
hop's margin, the least being 58.5 ps of setup at SS with coupling doubled
(lane 5 to lane 6) and 45.4 ps of hold at FF, the same as release 2.0's.
The floorplan check passes 20 of 20 items on the changed top, with the
revision item reading 0x21 and the spare tie item finding the change's 51
pins on its nets, and it fails on that item alone on release 2.0's top read
with the same binding. Scan shift passes through all 33 chains of the
changed top and all 4 of the lane. The four-state reset run and the
latency table pass on the patched RTL, with the latency table unchanged.

3 Figures of release 2.1
========================

The table sets release 2.1 against release 2.0 (run release_06).

================================= =================== ===================
Figure                            2.0 (release_06)    2.1 (release_07)
================================= =================== ===================
``ID``                            0x5653_5520         0x5653_5521
Setup SS / hold FF, top (ps)      +94.7 / +3.5        +69.6 / +3.5
Flat setup SS / hold FF (ps)      +47.7 / +4.5        +47.7 / +4.5
Cells added, removed, resized,    (new base)          0, 0, 0, 0
moved
Spares used, spine                0 of 198            13 of 198
Nets rerouted                     (new base)          46
Spine cells, routed               12,441              12,441
Cell area, top (um2)              1,668.9             1,668.9
Power at TT, top (mW)             366.51              366.51
Static drop check, top            4.4457 / 4.9097 %   4.4457 / 4.9097 %
Flat drop at lane pins / cells    1.576 / 2.390 %     1.576 / 2.390 %
(VDD)
================================= =================== ===================

4 Release runs
==============

Commit 593fceb was pulled into the run's clone, and each level was run
once more with ``signoff run ... -j 8 --release``, one after the other.

.. code-block:: text

   SIGNOFF PASS vsu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL noyon_vsu_eco (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

The lane's run took 9 minutes and passed its record check (63 of 63). The
changed top's took 33.5 minutes and failed on ir alone, the tool row, with
the same 4.4457 / 4.9097 %; its levels check passed against the lane's run,
and its record check passed 64 of 64.

5 Not run or not judged
=======================

The release run does not repeat the slew correlation, the hold cell
classes or the spare drive check, whose inputs the change leaves as
release 2.0's apart from the 46 changed nets. The changed nets' slews are
judged by the sign-off's electrical check, whose worst slew on the changed
top is 294.4 ps on a lane ring input, and are listed in eco_03.
