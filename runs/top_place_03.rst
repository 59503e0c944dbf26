.. ===========================================================================
.. top_place_03.rst : scan ports constrained in functional mode
.. ===========================================================================

=====================================================
top_place_03 : scan ports in functional mode
=====================================================

1 Run
=====

An early sign-off run on the placed design of top_place_02 failed
``constrained``: the 33 ``scan_in`` and 33 ``scan_out`` ports had no delay in
the functional mode. False paths on them matched no path, because a port
without a delay starts or ends none. The functional constraints then gave
the scan ports the issue ports' budget of 420 ps, on ``clk`` for chains 0 to
31 and on ``hclk`` for chain 32, and the top was placed again.

2 Result
========

Eight scan outputs missed setup, all driven by lanes 3 and 4 at the south
end of the die:

.. code-block:: text

   -7.06 slack (VIOLATED)  u_lane3 -> scan_out[13]
   -6.24 slack (VIOLATED)  u_lane4 -> scan_out[19]
   place: setup WNS -7.1 ps, TNS -43.5 ps, hold WNS 7.7 ps, 11916 spine cells

Each path is the lane's own clock-to-output (300 ps in the provisional
abstract), about 280 um of wire to the north edge with its buffers, and the
420 ps outside.

3 Cause and fix
===============

In the functional mode ``scan_en`` is 0, so the scan ports carry nothing that
is sampled, and the 420 ps of the issue ports has no meaning for them. Their
outside budget is now a quarter of the period, 250 ps, which only keeps the
paths bounded. The locked limits give no functional-mode entry for
``scan_*``, so the sign-off configuration needs one of ``[0, 0.25]`` ns for
inputs and outputs; with it, the early run passes lock, sdc, constrained,
exceptions and the tap rule on this placement.

The following table compares the two runs.

=================== ============== ==============
Figure              top_place_03   top_place_04
=================== ============== ==============
WNS (ps)            -7.1           97.0
TNS (ps)            -43.5          0.0
Hold WNS (ps)       7.7            7.7
Cells placed        11,916         11,617
Cell area (um2)     not recorded   1,537.9
=================== ============== ==============

4 Not checked
=============

Timing rests on the provisional lane abstract. The shift mode was read by
the early run only, with ideal clocks; its hold, which the direct scan
connections make tight, was not repaired.
