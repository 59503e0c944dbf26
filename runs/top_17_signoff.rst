.. ===========================================================================
.. top_17_signoff.rst : whole sign-off of the routed top
.. ===========================================================================

=====================================================
top_17_signoff : whole sign-off of the routed top
=====================================================

1 Run
=====

``signoff run signoff/noyon_vsu.toml -j 8 --out build/signoff/noyon_vsu_full``
on the top of top_16 (``build/top/6_final.def``, ``6_final.gds`` with the
lane's GDS and the kit's cells merged), with the lane's abstract, views and
GDS of that hour. Runs of ``--only slack,electrical`` came before it
(``build/signoff/top_slack``).

2 Result
========

The verdict is SIGNOFF FAIL: 19 checks passed, and equiv, rtl, structure,
crossings, routing, ir, drc, lvs, constrained, levels and record failed.
Timing, clocks, electrical limits, the grid, macros and placement pass.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      4 of 28 items passed        (243 router markers, all at the lanes' pins)
   FAIL  drc          3 of 9 items passed         (M2.S.6 2, M4.S.2 20, M5.S.2 16, V4 7, V5 2, V6 2)
   FAIL  lvs          6 of 7 items passed         (14 shorts between lane 5's port nets)
   FAIL  ir           drop/VDD: 8.188 % at u_lane0, drop/VSS: 9.3761 % at u_lane7
   FAIL  constrained  port_hold: hresetn, rst_n    (shift mode)
   FAIL  equiv, rtl   32 of 4280 macro inputs differ: u_lane7/scan_in[0] ...
   FAIL  levels       build/signoff/vsu_lane/report.json says FAIL
   figures: setup_slack_ns=0.081939 hold_slack_ns=0.002478 clock_skew_ns=0.012676
            clock_latency_ns=0.4418 port_skew_ns=0.0044 power_mw=367.4 ir_drop_pct=9.376

3 Cause and fix
===============

Routing, drc and lvs all fail on wires at the lanes' pins, which the lane's
abstract covers with wide obstructions (top_12 and top_16); they need the
lane's abstract written from its wires.

The ir check fed each rail over its 13 M9 pin shapes, since the
configuration names no bump sources yet, and put each lane's 45.4 mW into
one node of the lane. The spine's cells beside the lanes stay within
0.3%, but cells under the south lanes read 28.8 mV (4.1%), and the lane
nodes 57 to 66 mV. The grid of the specification cannot hold the top's
2.0% share at the lanes' measured power (top_14).

``constrained`` failed on the shift constraints, which cut hold on the
raw resets without bounding them; the shift constraints now give both
resets a bound of one shift period with ``set_max_delay
-ignore_clock_latency``, as the functional ones do. A run of ``--only
slack,constrained,sdc,exceptions,electrical`` on the same layout then
passed all five (constrained 19 of 19).

equiv and rtl compare the lanes' scan inputs, which the stitched chains
drive from the spine's last flop of each segment; the configuration's
``[[inserted]]`` table lists the top's scan ports only. structure (an
``[[allow]]`` bus range that matches nothing), crossings (no
``[[crossing]]`` entries), levels (the lane's own run fails) and record
(no row in ``runs/signoff.csv``) belong to the configuration and the lane.

The following table gives the figures of the route stage and of sign-off.

======================== ============ ============
Figure                   route stage  sign-off
======================== ============ ============
Setup WNS, SS (ps)       83.5         81.9
Hold WNS, FF (ps)        1.6          2.5
Router markers           390          243
Clock skew (ps)          --           12.7
IR drop, worst rail (%)  4.44 (bumps) 9.38 (M9 pins)
======================== ============ ============

4 Not checked
=============

The lane was taken as its views give it; flat timing is top_15. The deck
ran on 191 of the die's 952 windows.
