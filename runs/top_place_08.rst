.. ===========================================================================
.. top_place_08.rst : buffer tree of the scan enable
.. ===========================================================================

=====================================================
top_place_08 : scan enable buffer tree
=====================================================

1 Run
=====

The functional constraints hold ``scan_en`` at 0 by case analysis. The
electrical repair leaves the net of a port under case analysis with all its
loads, which here are the SE pins of 1,934 scan flops, 13 clock gates and
eight lanes. Run top_place_07 buffered it with an option of the placement
tool's own, which the flow scripts may not name. The placement script now
lifts the case analysis on ``scan_en`` for the electrical repair alone and
sets it again before timing repair.

2 Result
========

The scan enable has a tree of 183 buffers under the port, whose largest net
has 49 pins, and reaches 1,955 enable pins. Timing is as before within the
spread of placement.

=================== ============== ==============
Figure              top_place_07   top_place_08
=================== ============== ==============
WNS (ps)            65.0           84.5
TNS (ps)            0.0            0.0
Hold WNS (ps)       -5.4           -5.4
Cells placed        14,876         14,735
Cell area (um2)     1,839.4        1,854.8
=================== ============== ==============

3 Not checked
=============

Both modes hold ``scan_en`` constant, so the delay of its tree is timed in
neither, and the change between the modes is left to the tester's setup
time. ``scan_mode`` drives six pins without a buffer at its port.
