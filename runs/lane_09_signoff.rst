.. ===========================================================================
.. lane_09_signoff.rst : whole sign-off of the rebuilt lane, compared with the record
.. ===========================================================================

=====================================================
lane_09 : whole sign-off of the rebuilt lane
=====================================================

1 Run
=====

The lane was rebuilt from committed files in an empty build folder
(``make lane-final``, 8 threads, RTL of commit a834f5b) and
``signoff run signoff/vsu_lane.toml -j 6`` ran on it, comparing its figures
with the row that lane_08 recorded.

2 Result
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 14 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  lvs          7 of 7 items passed, 67 s
   PASS  crossings    2 of 2 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  slack        36 of 36 items passed, 152 s
   PASS  corners      11 of 11 items passed, 152 s
   PASS  electrical   13 of 13 items passed, 152 s
   PASS  rtl          6 of 6 items passed, 200 s
   PASS  routing      6 of 6 items passed, 284 s
   PASS  macros       7 of 7 items passed, 390 s
   PASS  clocks       10 of 10 items passed, 391 s
   PASS  exceptions   3 of 3 items passed, 391 s
   PASS  constrained  19 of 19 items passed, 391 s
   PASS  sdc          20 of 20 items passed, 392 s
   PASS  bench        14 of 14 items passed, 421 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  power        3 of 3 items passed, 441 s
   PASS  ir           2 of 2 items passed, 485 s
   PASS  gatesim      22 of 22 items passed, 523 s
   PASS  drc          3 of 3 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 602 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

All 31 recorded figures lie within 2 % of lane_08's: setup +33.9 ps at SS,
hold +6.1 ps at FF, 45.4 mW, 18,795 synthesized cells.
