.. ===========================================================================
.. lane_place_01.rst : first lane placement, synthesis port credit
.. ===========================================================================

=====================================================
lane_place_01 : first lane placement
=====================================================

1 Run
=====

The first full-size synthesis of the lane RTL (``WCB_DEPTH`` of 8) was
taken through floorplan, power grid, scan swap, timing-driven global
placement, repair and detailed placement at SS with 5% OCV and ideal clocks.
Synthesis gave 15,031 cells, 2,889 of them flops, and 3,217.0 um2 with the
four register file macros. The die came out at 115.560 x 57.780 um for 51.4%
starting utilization.

2 Result
========

Synthesis reported the clock missed by 5 ps, while placement missed it by
188 ps (synthesis's note paraphrased, the placement line as printed):

.. code-block:: text

   synthesis: 15031 cells, 2889 of them registers, area 3217.0; the clock
              of 937 ps missed by 5 ps, by an estimate of the layout
   place: wns_ps -188.1, tns_ps -209300.7, hold_ps 9.8, area_um2 3645.7

All 1,370 failing endpoints but 51 start at ``ring_in_*``. The other 51 are
register paths into the WCB entries, down to -74.8 ps, where repair had left
chains of INVx1 on a select of fan-out 13 after setting the far ring paths
apart.

3 Cause and fix
===============

Synthesis estimates a clock tree and lets an input arrive that much before
the registers' clock. The lane's port budgets count from the registers' mean
clock arrival, so that credit hid the ring input paths from synthesis. The
synthesis script now sets a clock latency of 0 after the constraints, and
synthesis then reports the ring input path as missed by 165 ps. The result is
in lane_place_02.

The following table compares the two runs.

=================== ============== ==============
Figure              lane_place_01  lane_place_02
=================== ============== ==============
WNS (ps)            -188.1         -206.5
TNS (ns)            -209.3         -226.3
Register paths (ps) -74.8          -3.2
Cells placed        16,958         18,387
Area (um2)          3,645.7        3,738.0
=================== ============== ==============

4 Not checked
=============

Hold is with ideal clocks before the clock tree. Routing, congestion and the
power grid's drop were not run.
