.. ===========================================================================
.. lane_10_route.rst : the lane's last global route edge over capacity
.. ===========================================================================

=====================================================
lane_10 : the lane's last global route edge
=====================================================

1 Run
=====

lane_09 routed clean but ended global routing with one edge over capacity.
Three route-stage trials on the same clock-tree database (40 s each) and one
placement trial through routing were run in scratch folders; the last was
carried into the flow and rebuilt from committed files.

2 Cause
=======

The edge lies at (119.13, 30.78) to (119.70, 31.35) um, 3.4 um inside the
east edge at the lane's middle, where the ring's input pins (upper half)
meet its output pins (lower half) and the scan chains' two middle bands end
at their ports. It held 24 vertical wires against a capacity of 23, most of
them scan stitches and the ring output registers' inverters.

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:23 usage:24 congestion:1
   bbox = (119.1300, 30.7800) - (119.7000, 31.3500)

3 Trials
========

The following table gives each trial and its global route result.

================================================ ============ ============
Trial                                            Edges over   Router
                                                 capacity     markers
================================================ ============ ============
lane_09 as built                                 1            0
200 congestion rounds instead of the early end   1 (same)     0
M5 and M6 keep back 0.05 instead of 0.10         7            0
M5 keeps back nothing in a 6 um east strip       2            0
Partial blockage (50 %) of 6 x 12 um at the      0            0
east edge's middle, during global placement
================================================ ============ ============

The first three trials change only the router's view of capacity and were
dropped. The partial blockage thins the cells where the vertical tracks ran
short; it is removed before legalization, since the fixed edge taps under it
would fail the placement check.

4 Result
========

The rebuilt lane routes with no edge over capacity and no marker (setup
+30.3 ps at SS and hold +10.0 ps at FF by the flow's own extraction). Its
sign-off passed every check but the record, whose new per-direction slide
figures were not yet recorded (setup +33.4 ps, hold +7.3 ps, 45.46 mW).

5 Consequence at the top
========================

The new placement gave the lane's clock tree a fifth level, and the lane's
FF view asks about 17 ps more hold on its result inputs (72 against 55 ps
on ``rslt_data[103]``). On the old top grid, the top's route then added
1,078 hold buffers in the 3 um edge channels against 159 before, and ended
with 57 edges over capacity, most of them at the die edges beside lanes 2
and 5. On the final top grid the same lane leaves 474 hold buffers in the
channels and 16 edges over capacity, none at the die edges (run top_20).
