.. ===========================================================================
.. top_18_signoff.rst : whole sign-off of the top on the rebuilt lane
.. ===========================================================================

=====================================================
top_18 : whole sign-off of the top
=====================================================

1 Run
=====

Both levels were rebuilt from committed files in an empty build folder
(``make lane-final top-final top-power top-flat``, 8 threads). The top's
M8 and M9 straps are 2.0 um at 10.8 um and fed from micro-bumps at 21.6 um per
rail (commit 00f077f). ``signoff run signoff/noyon_vsu.toml -j 8`` then ran
on ``build/top/6_final.def`` and ``6_final.gds``; it took about 30
minutes, most of it in routing and drc. The lane's own whole run on the same
rebuilt lane is lane_09.

2 Result
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  equiv        6 of 6 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 98 s
   PASS  bench        15 of 15 items passed, 158 s
   PASS  placement    4 of 4 items passed, 158 s
   PASS  crossings    8 of 8 items passed, 162 s
   PASS  gatesim      22 of 22 items passed, 197 s
   PASS  grid         7 of 7 items passed, 205 s
   PASS  parasitics   3 of 3 items passed, 212 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  slack        42 of 42 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  corners      11 of 11 items passed, 221 s
   PASS  power        4 of 4 items passed, 225 s
   PASS  macros       7 of 7 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 587 s
   PASS  constrained  19 of 19 items passed, 587 s
   PASS  exceptions   3 of 3 items passed, 587 s
   PASS  sdc          21 of 21 items passed, 589 s
   FAIL  ir           0 of 2 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 1511 s
   FAIL  routing      5 of 7 items passed, 1756 s
   FAIL  drc          3 of 4 items passed, 1780 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        16 of 16 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL noyon_vsu (not signed off): 26 passed; failed: routing, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

Failing items, as the run printed them:

.. code-block:: text

   fail rules/Lef58EolKeepOut/M4: 4014 ... _00348_ and inst:u_lane6 at 152.226 223.056 um
   fail rules/Lef58EolKeepOut/M6: 576 ... _00212_ and inst:u_lane0 at 126.032 286.272 um
   fail rule/V4.S.1-2-3: 5 of 'Min. spacing between V4 : 33nm' at (152.20, 192.97) ...
   fail drop/VDD: 6.5631 % (at most 2), 45.9 mV at u_lane3 (64.56, 32.049)
   fail drop/VSS: 7.1771 % (at most 2), 50.2 mV at u_lane7 (213.702, 254.385)
   error run: runs/signoff.csv has no row for noyon_vsu: run once with --record, and commit it

The lane-pin obstruction markers of top_17 (243, lvs failing) are gone: lvs
passes. In their place the router's end-of-line keep-out rule fails where
top wires end at the pins of the abstract that now carries the lanes' edge
wiring.

The static drop was read from the check's own node voltages and currents
(``build/signoff/top_full/ir``). Each lane's 45.4 mW enters at one node on
each of its M6 supply stripes, at the lane's centre column: on lane 4, 9.8 mA
flows in the 0.4 um of M6 between the nearest M7 strap and that node on each
stripe, against under 1.4 mA in any other M6 segment. The worst nodes are the
eight lane terminals (30 to 46 mV). The spine's cells see at most 5.7 mV
(0.82 %) on VSS; on VDD, cells above 8 mV lie only in the south channel under
the centre columns of lanes 3 and 4, whose M7 straps carry that lumped
current. signoff/pending holds the item as a tool row.

3 Figures
=========

=============================== ============= =========================
Figure                          Value         Source
=============================== ============= =========================
setup slack, SS (level views)   +38.1 ps      this run
hold slack, FF (level views)    +6.3 ps       this run
flat setup, SS                  +42.0 ps      make top-flat
flat hold, FF                   +4.4 ps       make top-flat
ring hop hold, FF (flat)        +70.9 ps      make top-flat
static drop, own estimate       1.47 / 1.18 % make top-power
power (TT workload)             367.4 mW      this run
synthesized spine cells         7,119         this run
die area                        92,937 um2    this run
=============================== ============= =========================

4 Not checked
=============

The deck ran on 191 of the die's 952 windows, as the check chooses. Paths
and power inside the register-file macros rest on their typical-only view.
No own drop analysis spreads the lanes' current over their supply stripes.
