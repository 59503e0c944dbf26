.. ===========================================================================
.. lane_08_signoff.rst : whole sign-off of the lane, recorded
.. ===========================================================================

=====================================================
lane_08_signoff : whole sign-off of the lane
=====================================================

1 Run
=====

``signoff run signoff/vsu_lane.toml --record -j 8`` on the routed lane
(``build/lane/6_final.def`` and ``6_final.gds``), with the RTL and testbench
of commit 0f80a80 (marker words, final bench). The run took about nine
minutes and wrote its figures to ``runs/signoff.csv``.

2 Result
========

The lane is signed off. The earlier run of the same layout (lane_07) failed
only on the shift-mode port delays and the clock driver, which the
constraints and the configuration now give, and on the missing record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  macros       7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 99 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  electrical   13 of 13 items passed, 100 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  corners      11 of 11 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 153 s
   PASS  bench        14 of 14 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 313 s
   PASS  routing      6 of 6 items passed, 326 s
   PASS  clocks       10 of 10 items passed, 340 s
   PASS  exceptions   3 of 3 items passed, 340 s
   PASS  constrained  19 of 19 items passed, 340 s
   PASS  sdc          20 of 20 items passed, 340 s
   PASS  coverage     3 of 3 items passed, 361 s
   PASS  power        3 of 3 items passed, 452 s
   PASS  gatesim      22 of 22 items passed, 467 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 526 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures are listed below.

=============================== ============
Figure                          Value
=============================== ============
setup slack, SS                 +33.9 ps
hold slack, FF                  +6.1 ps
static drop, VDD / VSS          0.76 / 0.78 %
synthesized cells               18,795
die area                        7,579 um2
power (TT workload)             45.4 mW, 39.6 mW of it in the macros
=============================== ============

3 Not checked
=============

Paths and power at the register-file macros rest on their typical-only
view and are estimates. Antenna rules do not exist for ASAP7.
