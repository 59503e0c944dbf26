.. ===========================================================================
.. lane_place_02.rst : lane placement, ring input paths
.. ===========================================================================

=====================================================
lane_place_02 : ring input paths
=====================================================

1 Run
=====

Synthesis without the clock tree's credit on ports gave 16,323 cells, 2,889
of them flops, and 3,313.5 um2 with the macros. The die is 116.640 x 58.320 um
at 51.9% starting utilization. After scan swap, chain stitching, port buffers,
repair and detailed placement, 18,387 cells (taps aside) use 58.1% of the
core, 24.1% of them SLVT. Global placement ended at an overflow of 0.099.

2 Result
========

Only the ring input paths fail. Register paths are within 3.2 ps of the clock,
and no output path or other input fails.

.. code-block:: text

   FROM ring_in: failing endpoints 1370, worst -206.5
   FROM ctl: failing endpoints 0
   FROM rslt: failing endpoints 0
   REG2REG failing 2, worst -3.2
   TO OUT failing 0

The ring ports have 600 ps outside the lane, so 309 ps remain for the port
buffer, the logic and the setup time. The worst paths are listed below, with
their cells from the port buffer on and their delay from the port.

========================================= ========== ========== ==========
Path                                      Cells      Logic (ps) Slack (ps)
========================================= ========== ========== ==========
``ring_in_tag`` to WCB entry data         18         479        -206.5
``ring_in_tag`` to WCB entry valid        17         445        -163.7
``ring_in_tag`` to ring register (pass)   16         403        -131.3
``ring_in_tag`` to WCB entry clock gate   15         354        -98.4
========================================= ========== ========== ==========

The WCB path runs through the take decision of ``ring_stop`` (the tables
``take_a_lane`` and ``take_b_lane`` indexed by the tag's slide slot and source
lane, and the boundary compare), the destination row sum of ``wcb``
(``del_row`` plus the slot's offset), the entry match and the merge of the
three deliveries into the entry's data. The pass path runs through the
``end_lane`` lookup and the remaining byte enables (``be & ~take_bytes``) into
the ring register's multiplexer.

3 Cause and fix
===============

The miss is in the RTL: a hop leaves a third of the period inside each lane,
and the take and pass logic on the ring input needs about half. The paths and
their depth go to the RTL's authors. Layout settings do not reach 200 ps
here. The aim at placement is a WNS within 47 ps.

4 Not checked
=============

Hold is with ideal clocks before the clock tree. Routing, congestion and the
power grid's drop were not run.
