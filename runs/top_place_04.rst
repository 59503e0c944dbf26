.. ===========================================================================
.. top_place_04.rst : spine gates in the edge channels
.. ===========================================================================

=====================================================
top_place_04 : edge channel congestion
=====================================================

1 Run
=====

The placement of top_place_04 met setup by 97.0 ps. A global route on M2 to
M7 was run on it to see whether the floorplan can be routed.

2 Result
========

The router found the east and west edge channels far over capacity:

.. code-block:: text

   global route: 4% of the die asks for more than detailed routing can
   fill, up to 511% near (265.6, 258.8) um. With 15597 tracks over 115% and
   6042 gcell edges short of free tracks ...

The nets there were spine logic of ``u_csr_ahb`` and ``u_ring_track``, placed
in the 3 um channel beside lanes 0 and 7, such as ``_10846_`` (AO32x1) at
(271.1, 261.4) um driving ``u_csr_ahb.u_core.scratch[10]`` in the north band.

3 Cause and fix
===============

The placer closes a region that holds cells to all other cells, whatever
its type. The band and centre groups held only the named registers, so the
unnamed gates of synthesis could go only to rows outside both regions: the
edge channels, the south channel and the strips beside the lanes. The
channels of 3 um route only the lane ports, whose pins face each other on
M4 and M6.

The floorplan now has one spine region over the north band, the spine
column and the monitor row beside the keep-out, whose group holds every
standard cell, and an edge region over the two edge channels, whose group
holds only the buffers of the lane ports. Cells that buffering and repair
add join the spine's group before each detailed placement, and the lane
ports' buffers the edge group. The lane's own abstract (116.64 x 58.32 um,
from the lane's scan stage) replaced the provisional one in the same run,
top_place_05, so its timing is not comparable with top_place_04. Run
top_place_06 set the routing layers (M2 to M7, clocks M4 to M7) in the
floorplan, which the estimates then use; its global route reports no
overflow. Run top_place_07 orders each scan segment so that
none ends on a synchronizer's first stage, spaces the V6 cuts of the grid's
stacked vias, and reads a newer lane abstract. Its worst path is the scan
output of lane 2 (``u_lane2`` to ``scan_out[8]``, 65.0 ps) on the 250 ps
budget of the functional mode, and the worst path of the spine's own logic,
from ``u_issue_port.read_pointer`` to ``u_uop_seq.decode_load_one``, has
103.7 ps.

The following table compares the runs.

=================== ============== ============== ============== ==============
Figure              top_place_04   top_place_05   top_place_06   top_place_07
=================== ============== ============== ============== ==============
WNS (ps)            97.0           133.7          89.9           65.0
TNS (ps)            0.0            0.0            0.0            0.0
Hold WNS (ps)       7.7            -0.8           -4.1           -5.4
Cells placed        11,617         16,608         14,769         14,876
Cell area (um2)     1,537.9        2,048.4        1,829.8        1,839.4
Gates in edge       yes            none           none           none
Route overflow      6,042 edges    not run        none           none
=================== ============== ============== ============== ==============

4 Not checked
=============

The lane abstract of these runs comes from the lane's scan stage, before its
clock tree, so the ring and control paths have much slack that will shrink.
Hold is with ideal clocks and was not repaired. Detailed routing, the power
grid's drop and the shift mode were not run.
