.. ===========================================================================
.. lane_05_route.rst : lane detailed route, macro pin access
.. ===========================================================================

=====================================================
lane_05_route : macro pin access
=====================================================

1 Run
=====

The lane was routed on the same netlist twice, once on a die of
125.28 x 62.64 um and once on a die of 123.12 x 61.56 um after the floorplan's
height was rounded to the nearest four rows instead of up.

2 Cause
=======

The first die routed with no violation. The second left 311 markers, all at
the two macro edges that face the channel:

.. code-block:: text

   127 Metal Spacing, 78 Short, 51 Lef58EolKeepOut, 25 Corner Spacing,
   25 Lef58SpacingEndOfLine, 5 Cut Spacing
   bbox = (67.5710, 1.4640) - (67.5940, 1.4880) on Layer M4   srcs: net:_04092_ net:VDD

The macros' signal pins are 24 nm squares on M4 at their edges, and the
macros' own M4 supply stripes start 48 nm inside. The pins are entered from
M5, whose tracks have a pitch of 48 nm. The macro row started on the site
grid only, so each die put the pin edges somewhere else against the M5
tracks. On the second die the channel edges were 2 nm from an M5 track, and
the vias into the pins met the supply stripes.

3 Fix
=====

The macro row now starts on a fixed phase (0.162 um) of a 0.432 um grid, the
least common multiple of the site (0.054), M3 (0.036) and M5 (0.048) pitches,
which is the phase that routed clean. Every pin edge then keeps its place
against the tracks for any die size.

============================ ============== =========== =============
Die (um)                     Row start (um) Violations  Wiring faults
============================ ============== =========== =============
125.28 x 62.64               39.906         0           0
123.12 x 61.56               38.826         311         0
123.12 x 61.56, on phase     39.042         0           0
============================ ============== =========== =============

4 Not checked
=============

Other phases were not tried. The channel and the macro row were not moved.
