.. ===========================================================================
.. top_11_route.rst : first top route and the crosstalk buffers
.. ===========================================================================

=====================================================
top_11_route : first top route
=====================================================

1 Run
=====

The route stage was written: global route on M2 to M7 with M8 and M9 left
to the supply mesh, repair on global routes at SS and FF, detailed route,
repair on extracted wires, fillers, the final DEF, netlist and SPEF. The
first run took the top from top_10's clock tree on the routed lane's views
(the lane's route of that hour, with the lane's own abstract).

2 Result
========

Timing met, but the router left 298 markers and the electrical repair on
global routes inserted 7,498 buffers, which raised the spine's cell area by
half.

.. code-block:: text

   repair: found 4625 net(s) into or over blocks that need sharper edges.
   repair: inserted 7498 buffers in 7038 nets.
   route: 54 global route edges over capacity
   route: 298 router violations, 0 wiring faults, 0 supply pins without a net
   route: ss_wns_ps 25.9, ss_hold_ps 26.9, ff_wns_ps 245.7, ff_hold_ps 5.3, cell_area_um2 2600.5

3 Cause and fix
===============

The buffers answer no limit of the specification or of Liberty: the lane's
pins allow 313 to 320 ps of slew. The router's repairs buffer nets into and
over hardened blocks against crosstalk, which the tool layer of the top's
make include now turns off for every stage. Three changes to the layout
went with it:

* Global routes were closed on M2 to M6 over each lane, except strips of
  2 um along its pin edges, since the lane's abstract obstructs only its own
  wires and 206 markers lay over the lanes.
* The right column now mirrors the left about the die's centre line, and
  the die is an odd number of sites wide, so the vertical M1 and M3 tracks
  meet the mirrored lanes' pins as they meet the left lanes' pins.
* The rows stop one row short of the north and south die edges (see
  top_12).

The following table compares the two routes.

======================= ============== ==============
Figure                  top_11         top_12
======================= ============== ==============
Spine cells, placed     15,289         11,190
Cell area, routed (um2) 2,600.5        1,684.9
Overflow (edges)        54             7
Router markers          298            288
Setup WNS, SS (ps)      25.9           41.4
Hold WNS, FF (ps)       5.3            4.4
======================= ============== ==============

4 Not checked
=============

Crosstalk is not judged at sign-off, and the top's own timing counts none.
