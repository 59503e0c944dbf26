.. ===========================================================================
.. top_15_flat.rst : flat timing of the top and its lanes
.. ===========================================================================

=====================================================
top_15_flat : flat timing across both levels
=====================================================

1 Run
=====

The flat timing script reads the top's routed netlist and its extracted
SPEF, and the routed lane's netlist with its own SPEF under each of the
eight lane instances (``read_spef -path``), both extracted with the
platform's rules. The lane's netlist and SPEF are extracted in one session
from the lane's final DEF of that hour. The functional constraints are read
with the tree built, one corner a session, at SS and FF. The top is the
final route of top_16, whose wires at the lanes' pins still carry router
markers.

2 Result
========

Setup and hold are met at both corners. The worst setup and hold lie
inside the lanes; the ring hops and the paths between spine and lanes keep
wide margins.

.. code-block:: text

   flat ss: setup_wns_ps 43.2, setup_tns_ps 0.0, hold_wns_ps 19.9, ring_setup_ps 216.9, ring_hold_ps 146.9,
            spine_lane_setup_ps 326.2, spine_lane_hold_ps 48.0
   flat ff: setup_wns_ps 260.2, setup_tns_ps 0.0, hold_wns_ps 5.3, ring_setup_ps 562.4, ring_hold_ps 70.5,
            spine_lane_setup_ps 620.9, spine_lane_hold_ps 22.2
   u_lane0/u_wcb.entry_row_high[5] to u_lane0/u_bank1.u_sram_hi.u_macro          43.2 ps (SS, setup)
   u_lane3/u_opnd.opnd_data[15] to u_lane3/u_wcb.gen_entry[1].data_q[101] (SI)   5.3 ps (FF, hold)
   u_lane5/u_ring.ring_out_data[163] to u_lane6/u_ring.ring_out_data[163]     216.9 ps (SS, ring hop)
   u_lane1/u_status.sts_wr_row[1] to u_lane_fanout.lane_write_row[7]            22.2 ps (FF, hold)

3 Comparison
============

The following table sets the flat figures beside each level's own.

================================ ========= ========= ========= =========
Figure (ps)                      top, own  lane, own flat      flat, at
                                 (flow)    sign-off            crossings
================================ ========= ========= ========= =========
Setup WNS, SS                    83.5      33.9      43.2      216.9
Hold WNS, FF                     1.6       6.1       5.3       22.2
================================ ========= ========= ========= =========

The top's own figures are its route stage's, on the lane's views; the
lane's are its whole sign-off run. Sign-off's figures of the top are in
top_17_signoff. The script fails on a missing input (seen with a netlist
path that does not exist) and on any negative slack.

4 Not checked
=============

Crosstalk is not counted. The lane's register files have a typical view
only and are derated by 10% as the constraints say. Flat timing is not a
check of sign-off; this script is the project's own.
