.. ===========================================================================
.. top_place_01.rst : first top placement, regions lost at the scan swap
.. ===========================================================================

=====================================================
top_place_01 : first top placement
=====================================================

1 Run
=====

The first synthesis of the top RTL, with the lane as a black box, was taken
through floorplan, power grid, scan swap, timing-driven global placement,
scan stitching, repair and detailed placement at SS with 5% OCV and ideal
clocks. The lane was a provisional abstract of the planned 120 x 60 um
outline, with its ports on the planned edges and guessed timing (300 ps from
the clock to each output and 300 ps of setup at SS). The die came out at
272.052 x 326.700 um with a north band of 45.7 um. Synthesis gave the spine
7,427 cells, 1,938 of them flops.

2 Result
========

Setup met, but the north band was empty. The floorplan had put the
registers of the band's units (``u_issue_port``, ``u_uop_seq``,
``u_ring_track``, ``u_credit_track``, ``u_csr_ahb``) in a region group of
1,250 cells, and only 15 were left in it at placement.

.. code-block:: text

   floorplan: region band holds 1250 cells
   scan: 1932 flops swapped to scan flops, 6 flops without a twin left in place
   place: setup WNS 39.8 ps, TNS 0.0 ps, hold WNS 7.7 ps, 12412 spine cells

3 Cause and fix
===============

The scan step replaces each flop by a new instance of its scan twin, and a
new instance belongs to no group. The scan script now adds each twin to the
group of the flop that it replaces. In top_place_02 the band's group kept its
1,381 members and the registers were placed in the band.

The following table compares the two runs.

=================== ============== ==============
Figure              top_place_01   top_place_02
=================== ============== ==============
WNS (ps)            39.8           76.4
TNS (ps)            0.0            0.0
Hold WNS (ps)       7.7            7.7
Band group members  15             1,381
Cells placed        12,412         11,774
=================== ============== ==============

The cell counts of these runs include the tie cells, which later runs leave
out.

4 Not checked
=============

Timing rests on the provisional lane abstract and is an estimate. Hold is
with ideal clocks before the clock tree. Routing and congestion were not
run.
