.. ===========================================================================
.. slew_correlation_02.rst : spare tie nets in the slew correlation
.. ===========================================================================

===================================================================
slew_correlation_02 : spare tie nets in the slew correlation
===================================================================

1 Run
=====

The slew correlation failed on release 3.0's lane on one net, the tie-low
net of spare cluster 11 (``spare_11_low``, 12.2 ps in the layout timer's
extracted column against 14.8 ps at the sign-off, run rerun_30). This run
looks for timed paths through the spare tie nets, finds the cause of the gap,
and leaves the class out of the check. The layouts are release_08's (commit
804e1dd): each level's ``7_route.odb``, the lane's abstract, and each level's
sign-off ``layout/final.odb`` and ``parasitics/SS.spef``, copied into a
build folder of their own, with the same SHA-256 sums as in rerun_30. A
``make -n`` listed no layout stage. Both levels' checks ran at four threads,
before the change from commit 649fd54 and after it from commit b29afc9:

.. code-block:: text

   make BUILD=... SLEW_THREADS=4 SLEW_OUT=... slew-correlation-lane
   make BUILD=... SLEW_THREADS=4 SLEW_OUT=... slew-correlation-top
   make BUILD=... SLEW_OUT=... slew-correlation-lane-faults

2 Timed paths through the spare tie nets
========================================

Each spare cluster has a tie-high and a tie-low net. They feed the inputs of
the cluster's dont_touch spare gates and the data, scan and enable pins of its
spare flop, and no spare output drives anything. The routed layout was timed
at SS in functional mode with the scan ports held and free, in the layout
timer on ``7_route.odb`` with the route stage's extraction and in the
sign-off's timer on the sign-off's layout and SPEF. Every tie net was asked
for setup and hold paths through it, and every spare flop pin on a tie net for
paths that end there. The same query through a timed net (``net2289`` in the
lane, ``issue_valid`` at the top) found paths in every session. The results
were equal in both timers and both cases.

============================== =========== ===========
Item                           Lane        Top
============================== =========== ===========
Spare tie nets                 38          22
Pins they load                 836         561
Timed paths through them       0           0
Spare flop pins on them        57          33
Timed paths ending there       0           0
Spare outputs                  304         176
Pins those outputs drive       0           0
============================== =========== ===========

Both timers hold the tie nets at their constant (0 on ``spare_11_low``, 1 on
``spare_11_high``), so no timed path passes through a spare tie net at either
level.

3 Cause of the gap
==================

A tie cell has no timing arc, so its output slew is 0 and the slew at a load
of its net is the wire's own ramp. The layout timer reads 14.80 ps on
``spare_11_low`` with the sign-off's SPEF, equal to the sign-off, so the timer
is not the cause. The route stage's extraction gives the net's wire 956 ohm in
total where the sign-off's SPEF gives 1,036 ohm (-7.7 %), against -2.4 to
-3.1 % on the other 18 tie-low nets (``spare_2_low`` 1,199 against 1,233 ohm),
whose ratios lie at 0.946 to 0.976.
On a net with a driver the driver's ramp dominates, and such a gap moves the
ratio far less. Mending the cause would change the route stage's extraction
and so the lane's products, and it would serve no timed path, so the class is
left out of the check instead.

4 Change
========

``scripts/slew_correlation.tcl`` adds a class to every row of its pin table.
A net is a spare tie net when a tie cell drives it, it has no port, and every
load is a cell of the level's spare prefix none of whose outputs drives a pin.
``scripts/slew_correlation.py`` reads the class from the sign-off's table,
leaves those nets out before it chooses the worst and the heavily loaded nets,
and gives the count of nets that were left out from the list in its first and
last lines. Every other net is judged as before.

``make slew-correlation-lane-faults`` is the check's fault case. It copies the
lane's tables of the last ``slew-correlation-lane`` run, raises the sign-off's
slew of the worst signal net by a fifth and marks ``spare_11_low`` as a signal
net, as a tie that fed a live gate would be. It passes only when the check
fails on exactly those two nets.

5 Results
=========

The following table gives both levels' results before and after the change.
The range is the extracted column's ratio to the sign-off, with the scan
ports free, over the compared nets.

===== ====== ================ ====== ====== ================ ====== ========
Level Nets   Range before     Beyond Nets   Range after      Beyond Left out
      before                  8 %    after                   8 %
===== ====== ================ ====== ====== ================ ====== ========
Lane  383    0.824 to 1.054   1      364    0.977 to 1.054   0      19
Top   97     0.932 to 1.061   0      86     0.948 to 1.061   0      11
===== ====== ================ ====== ====== ================ ====== ========

The nets left out are each cluster's tie-low net, of fanout 32 in the lane and
37 at the top. No tie-high net and no spare tie net among the worst 50 was
listed before. The figures before equal rerun_30's. The check wrote these
lines after the change:

.. code-block:: text

   slew_correlation: lane, 50 worst nets and 314 nets of fanout 32 or more, 19 spare tie nets left out
   PASS slew_correlation lane: 364 nets within 8.0% in extracted_free, 19 spare tie nets left out
   slew_correlation: top, 50 worst nets and 36 nets of fanout 32 or more, 11 spare tie nets left out
   PASS slew_correlation top: 86 nets within 8.0% in extracted_free, 11 spare tie nets left out

The fault case failed as it must. The worst signal net is ``_02638_``:

.. code-block:: text

   slew_correlation: lane _02638_ extracted_free at 0.826 of the sign-off's slew
   slew_correlation: lane spare_11_low extracted_free at 0.824 of the sign-off's slew
   FAIL slew_correlation lane: 2 of 365 nets beyond 8.0%, 18 spare tie nets left out
   slew correlation on the faulty lane tables: failed as it must

6 Not run or not checked
========================

- The slew correlation was read at SS in functional mode only, as before.
  The timing queries of section 2 ran at SS in functional mode.
- The gap in the wire's resistance on ``spare_11_low`` was not traced to its
  segments or vias.
- The top's fault case was not made. The top's own tie-low nets passed before
  the change (0.932 to 0.970) and are now left out as well.
- A spare that a metal fix binds leaves its tie net and drives loads, so its
  new nets are signal nets and are compared again. This was reasoned from the
  class rule and not run on a changed layout.
