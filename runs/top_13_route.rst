.. ===========================================================================
.. top_13_route.rst : the lanes' outer pins crowd the edge channels
.. ===========================================================================

======================================================
top_13_route : crowded outer pins in the edge channels
======================================================

1 Run
=====

The lane was placed again with its operand and result pins above its macro
row, and its routed abstract, views and GDS were written to
``build/lane/abstract`` and ``build/lane/6_final.gds``. The top was built
on them with the flow of top_12 and then with two changes of its own.

2 Result
========

The lane's 308 outer pins now lie between y = 37.2 and 59.5 um of the lane
(before: 1.8 to 47.7 um), 14 pins to a micron of edge. Each needs a port
buffer in the 3 um channel between the lane and the die edge, and the
operand outputs took hold buffers there too. The channels overflowed along
their length and the router could not close them.

.. code-block:: text

   global route: 1% of the die asks for more than detailed routing can fill, up to 475% near (272.5, 198.4) um.
   route: 1926 global route edges over capacity
   route: 12524 router violations, 43 wiring faults
   edge group: input 1296 output 1168 hold 693

3 Cause and fix
===============

The placer spread the port buffers over the channel's length (of 308
buffers of lane 0, 88 stood within 1 um of their pin's height, and others up
to 13 um away), so the nets ran along the channel, which has about 145
vertical tracks in its width. Two changes were made at the top:

* After each placement step, the cells of the edge group are put back in
  line with their ports, into the row at the port's height or the nearest
  row with room, filled from the die edge inward.
* Each lane's clock pin gets a buffer of its own (top_10), which took the
  operand outputs' hold buffers out of the channels at the clock tree
  stage.

A channel of 6 um routed with 317 markers and 7 edges over capacity, but the
specification fixes the die-edge channels at 3 um, so it was not kept.

The following table follows the top on the lane of that hour.

======================= ========== ========== ========== ==========
Figure                  lane pins  in line    in line,   6 um
                        crowded               lane clock channel
                                              buffers    (dropped)
======================= ========== ========== ========== ==========
Overflow (edges)        1,926      281        132        7
Router markers          12,524     2,144      1,323      317
Setup WNS, SS (ps)      15.3       -32.4      52.2       36.5
Hold WNS, FF (ps)       5.0        4.9        5.2        5.1
======================= ========== ========== ========== ==========

4 Not checked
=============

Of the 1,323 markers left, 1,114 lie at the lanes' outer pins and 190 at
their inner pins, which also carry the abstract's wide obstructions
(top_12). The top does not close on this lane. It needs the lane's outer
pins spread over the lane's height again, as in the lane that routed clean
in top_12, and the lane's abstract written from its wires.
