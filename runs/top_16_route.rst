.. ===========================================================================
.. top_16_route.rst : north pins off the corners, the final top
.. ===========================================================================

=====================================================
top_16_route : north pins off the corners
=====================================================

1 Run
=====

The floorplan check failed on five north-edge ports (``ahb_haddr[10]``,
``ahb_haddr[11]``, ``ahb_hprot[3]``, ``ahb_htrans[0]``, ``scan_in[32]``),
which the pin placer had put within 1 um of the die's corners, where the
check reads them as pins of the side edges. The north pins are now held to
the top edge between the two edge channels. This is the top that was taken
to GDS and sign-off, on the lane's views and GDS of that hour.

2 Result
========

The check passes, and the new placement routed far better than
top_13_inline: the corner ports had drawn their logic, and with it part of
the spine's wiring, towards the edge channels.

.. code-block:: text

   PASS top_pin_sides: 0 misplaced
   13 passed, 0 failed
   route: 10 global route edges over capacity
   route: 390 router violations, 0 wiring faults, 0 supply pins without a net
   route: ss_wns_ps 83.5, ss_hold_ps 17.1, ff_wns_ps 269.2, ff_hold_ps 1.6, tns_ps 0.0, cell_area_um2 1620.9

3 Cause and fix
===============

All 390 markers lie on the lanes' pins, 206 on the outer edges and 184 on
the inner edges, and 209 of them are the spacing of a pin to the lane
abstract's own wide obstruction (top_12). The lane's abstract must be
written from its wires before the top can route clean.

The following table compares the two routes.

======================= ============== ==============
Figure                  top_13_inline  top_16
======================= ============== ==============
Overflow (edges)        132            10
Router markers          1,323          390
Wiring faults           19             0
Setup WNS, SS (ps)      52.2           83.5
Hold WNS, FF (ps)       5.2            1.6
Cell area (um2)         1,648.1        1,620.9
Spine cells, routed     13,198         12,749
======================= ============== ==============

4 Not checked
=============

Hold at FF is 1.6 ps by the flow's own extraction, below the 4 ps that the
route stage aims at; sign-off's figure is in top_17_signoff.
