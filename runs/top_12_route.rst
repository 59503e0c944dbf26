.. ===========================================================================
.. top_12_route.rst : router markers at the lanes' pins and the north pins
.. ===========================================================================

=====================================================
top_12_route : markers at the lanes' pins
=====================================================

1 Run
=====

The route of top_12 (see top_11) left 288 markers. They were sorted by
place, and the causes were tried in scratch builds of the top
(``build/top/exp*``) on the same routed lane.

2 Result
========

Of the 288 markers, 229 lay on the lanes' outer pins, 34 on their inner
pins and 22 on the north edge's M5 pins.

.. code-block:: text

   Metal Spacing net:net3951 inst:u_lane3 (3.0000, 5.0160) - (3.0840, 5.0400) on Layer M4
   OBS M4 0.0 1.824 0.037 11.4 ;   OBS M4 0.037 1.536 0.085 11.496 ;   (lane abstract)
   PIN opnd_data[67] M4 0 1.92 0.084 1.944 ;
   Short net:scan_out[10] net:VDD (126.7200, 333.9630) - (126.7440, 333.9900) on Layer M5

3 Cause and fix
===============

The lane's abstract merges its wires into obstructions 0.037 to 0.048 um
wide and several microns long that cover the pins on both edges. Such an
obstruction counts as wide metal, which needs 0.072 um of space, so every
top wire that reaches a pin inside it breaks spacing. The lane's abstract
is the lane's; a copy written from the same routed lane with
an abstract writer that keeps the lane's real
wires within 2 um of its edges and closes its inside removed all of these
markers.

The north pins on M5 met the stacked vias of the grid on the row rail that
lay on the die's edge. The rows now stop one row inside the north and south
edges.

The following table gives the scratch routes.

=========================== ============== ============== ==============
Figure                      top_12         abstract       abstract and
                                           from wires     rows inset
=========================== ============== ============== ==============
Router markers              288            22             0
Overflow (edges)            7              3              24
Setup WNS, SS (ps)          41.4           56.4           5.9
Hold WNS, FF (ps)           4.4            5.1            5.0
=========================== ============== ============== ==============

The same top flow on the same lane, with the clock changes of top_10 and
the edge placement of top_13, routed with no marker and 3 edges over
capacity (setup +31.3 ps at SS, hold +4.3 ps at FF).

4 Not checked
=============

These routes used a scratch abstract. The lane's abstract in
``build/lane/abstract`` is still written with the default merge, and a top
built on it keeps the pin markers; the lane's abstract script needs the
change above.
