.. ===========================================================================
.. lane_11_signoff.rst : recorded whole sign-off of the final lane
.. ===========================================================================

=====================================================
lane_11 : recorded whole sign-off of the lane
=====================================================

1 Run
=====

The lane of lane_10 (partial blockage at the east edge's middle, abstract
pins with their own wiring) was built from committed files at 8 threads and
``make signoff-lane SIGNOFF_ARGS=--record`` ran on it. A first attempt was
stopped when its lvs check found the GDS older than the database: the GDS
had been marked current by hand after a copy of the build, and was written
again before this run.

2 Result
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 102 s
   PASS  routing      6 of 6 items passed, 512 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  drc          3 of 3 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 878 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       61 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

3 Figures
=========

The run's main figures are listed below.

=============================== ============
Figure                          Value
=============================== ============
setup slack, SS                 +33.4 ps
hold slack, FF                  +7.3 ps
power, TT workload              45.46 mW
synthesized cells               18,795
cells after routing             24,292
die area                        7,579.3 um2
=============================== ============

4 Not checked
=============

The record check only wrote the figures in this run, so the release run is
the first to compare against them.
