.. ===========================================================================
.. route_hold_01.rst : global route overflow and surplus hold cells
.. ===========================================================================

=====================================================
route_hold_01 : global route overflow and hold cells
=====================================================

1 Run
=====

Release 1.2's build was the start: its lane is the released lane, and its
top is release 1.1's top, both built from the flow scripts of this commit's
parent. Its stages up to scan insertion were copied and the later stages
were run again, one idea at a time, at four threads. The lane was judged at
global routing (about 70 s from placement), the top from placement or from
its clock tree stage. The kept changes were then run through detailed
routing and extraction. Timing figures are the flow's own, at the route
stage's extraction. Hold cells are counted in the routed database by delay
cell master or by the repair's name (``hold*``), as ``make hold-cells``
counts them.

The top ran on release 1.1's top netlist, not on release 2.0's netlist with
the revision cells, and on the new lane's abstract unless a row says
otherwise. Both baselines were first rebuilt unchanged and gave release
1.1's figures exactly (lane 8 edges, top 2 edges).

2 Lane
======

2.1 Edges over capacity
-----------------------

All eight edges lay at x = 38.76 to 40.47 um, at the west edge of
``u_bank0.u_sram_hi`` (its pin edge) and the west end of the read stage's
band above the macro row. Five were horizontal edges of the gcell column at
x = 38.76 to 39.33 um, y = 35.9 to 43.9 um, at the band's west end, and
three were M6 edges over the macro's pin edge at y = 25.1 um.

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 congestion:1
   bbox = (38.7600, 38.1900) - (39.3300, 38.7600) on Layer -

The band is a group region that holds the ``u_read.*`` registers and keeps
all other cells out. The gates that feed those registers alone (the
AO32 read multiplexers) and the inverters on their outputs were therefore
placed just outside it, at x = 35 to 39 um, and packed to 90 to 130 % of the
area in 1.5 um bins, while the band itself stood at 16 to 64 %. Their wires
into the band, and the write data from the west logic to all four banks,
crossed there.

The following table gives each trial and its result. A trial marked (GR)
was judged at global routing only.

=================================================== ===== ========= ======== ========
Trial                                               Edges Hold      Setup SS Hold FF
                                                          cells     (ps)     (ps)
=================================================== ===== ========= ======== ========
Release 1.1 (flow unchanged)                        8     1,643     +21.5    +4.2
A: M6 kept back 0 over the macros (global route)    174   (GR)      (GR)     (GR)
B: band's west end 6 um at 50 % in placement        4     (GR)      (GR)     (GR)
C: read stage's private gates and inverters in the  1     (GR)      (GR)     (GR)
   band's group
D: recovery after the port buffers are freed        5     1,501     +13.1    +4.3
E: B, C and D                                       0     1,319     +40.4    +4.1
F: E, recovery on global-route estimates            1     1,365     +38.5    +4.5
=================================================== ===== ========= ======== ========

A was dropped at once. C alone left one M6 edge over ``u_bank1.u_sram_lo``'s
pin edge (x = 83.8 um), where read address and long east-west nets cross the
macro. E was kept. C groups 418 gates with the 273 registers. E routes with
no router marker, and ``make lane-check-floorplan`` passes on its placement
(13 of 13 items).

2.2 Hold cells
--------------

Every round of the route stage's recovery chose 142 cells that it could not
take out (release 1.1: round 4 removed 0 of 142 chosen cells, at the clock
tree stage 126). Each is a delay cell that drives an output port buffer.
remove_buffers refused them while the port buffers were dont_touch for hold
repair, and took every one of them out once the port buffers were freed. These are the 142 output-port cells of
budgets_01, which keep 7.8 ps without them. The recovery now runs after the
port buffers are freed, with the port nets still held, and no cell driving a
port buffer is left (D and E). Trial F, which also prices the lane's
recovery on global routes, added 46 cells and one edge, and was not kept;
at the lane no cell came back after detailed routing, so the placement
estimate is kept there.

3 Top
=====

3.1 Hold cells
--------------

On the new lane the route stage's repair inserted 377 cells on global
routes, the recovery took out 383 on placement estimates, and the repair
after detailed routing inserted 170 again. Release 1.1 did the same (903 in,
896 out, global-route hold at FF then -9.8 ps, 169 back in), and its
recovery also stopped at its eighth round while still taking one cell a
round. The
recovery now prices wires on global routes, as the repair before it does,
and runs up to 30 rounds. Since both now read the same wires, the route
stage's recovery guard is 0.5 ps instead of 2 ps (the clock tree stage keeps
2 ps). No cell is inserted after detailed routing.

The following table gives the trials, all on the new lane but the first
row, and all from the same clock tree database but the first two rows.

=================================================== ===== ===== ======== ========
Trial                                               Edges Hold  Setup SS Hold FF
                                                          cells (ps)     (ps)
=================================================== ===== ===== ======== ========
Release 1.1 (old lane, flow unchanged)              2     257   +65.5    +4.5
New lane, flow unchanged                            3     283   +64.4    +4.1
Recovery up to 30 rounds                            2     273   +64.6    +4.2
30 rounds, guard 0.5 ps instead of 2                1     263   +66.0    +4.1
30 rounds, recovery on global-route estimates       8     181   +66.0    +5.5
Same, route stage guard 0.5 ps                      2     155   +64.9    +5.3
=================================================== ===== ===== ======== ========

The last row was kept. Its setup at SS is 0.6 ps below release 1.1's, and
0.5 ps above the new lane's with the flow unchanged. ``make hold-cells-top`` on it and on release 1.1
gives the classes below (FF, extracted).

==================== ======== ======== =================
Class                1.1      Now      Now, slack
                                       without (ps)
==================== ======== ======== =================
Behind input ports   92       97       -36.37
Register to register 165      58       +0.89
All                  257      155
Area (um2)           20.69    13.14
Worst hold (ps)      +3.99    +5.30
==================== ======== ======== =================

The 58 register-to-register cells that stay would leave 0.89 ps without
them, under the 4 ps hold margin of the route stage, so they are needed.
The cells behind the input ports are needed too (-36.37 ps without them).

3.2 Edges over capacity
-----------------------

Release 1.1's edges, and all 8 of the 181-cell trial, are vertical and
lie in gcells under the M7 straps of the spine column (x = 126.5, 137.4 and
148.2 um, y = 175 to 193 um, beside lane row 2). Each strap meets every rail through a via stack from M2, so M3 and
M5 keep 3 or 4 tracks there, and the ring hops between lanes 6 and 7 and
the spine's collection logic run through. Release 1.1's report was
rewritten by the repair after detailed routing, whose incremental route
ended with 30 edges over capacity; the flow's figure of 2 was taken before
that repair. The kept build ends with 2 edges, one under the strap at
x = 126.5 um (capacity 4, usage 5) and one in the east edge channel at
y = 45.0 um (capacity 20, usage 21). No top change removed the strap edges.

=================================================== ===== ======================
Trial (old lane)                                    Edges Remark
=================================================== ===== ======================
Release 1.1                                         2     rebuilt, same edges
Routability-driven global placement                 16    dropped
150 congestion rounds                               2     same edges
M2 and M3 keep back 0.15 instead of 0.20            1     recovery moved 281
                                                          fewer cells
Cells thinned to 30 % under the column's M7 straps  3     setup at the clock
(new lane, kept recovery)                                 tree stage +19.9 ps
=================================================== ===== ======================

4 Not checked
=============

The top's global route still ends with 2 edges over capacity, both with
free tracks, and is open. The sign-off command, flat timing, the lane
budgets and the drop were not run on any of these builds; every figure is
the flow's own extraction. The lane's hold class table needs the flat
SPEF and was not made; its cells were counted in the database. The
top was built on release 1.1's top netlist. Trial C's single edge shows
that the lane's result rests on a narrow margin, and the spare cells that
release 2.0 inserts after global placement were not in these runs. SS hold
at the lane fell from +10.4 to +7.0 ps, which no target reads.
