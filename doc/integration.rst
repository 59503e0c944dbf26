.. ===========================================================================
.. integration.rst : port budgets, pin placement and hand-off views
.. ===========================================================================

===========================
Noyon-VSU integration notes
===========================

1 Design
========

Noyon-VSU is built in two levels. The lane ``vsu_lane``, 123.12 x 61.56 um,
is hardened once and placed eight times in the top ``noyon_vsu``,
278.262 x 333.99 um, around the spine (Noyon-VSU specification, section 8).
Lanes 0 to 3 form the left column from north to south and are placed R0.
Lanes 4 to 7 form the right column from south to north and are placed MY.
Each lane's west edge is its outer edge, which meets the die edge and the
lane's arithmetic partition, and its east edge is its inner edge, which faces
the spine.

Every lane port is registered inside the lane. Each port therefore has a
budget of its own, which the lane's constraints carry and which the top must
meet with its wires and edge buffers. The pin placement of each level is kept
in a pin table (``flow/lane/pins.csv`` and ``flow/top/pins.csv``), which the
floorplan scripts read. The tables of sections 3 to 5 are generated from the
pin tables and the final DEFs by ``scripts/pin_tables.py``, and ``make
handoff`` fails when they disagree.

2 Lane port budgets
===================

2.1 Clock references
--------------------

The core clock has a period of 937 ps and a setup uncertainty of 28 ps, so
909 ps remain from a launching register to a capturing one. Every external
delay of the lane counts from its reference register, the register nearest
the mean clock arrival at the lane's registers once the clock tree is built,
so the lane's own clock insertion is no part of any budget. The top counts
each lane pin from that lane's clock pin, which it delivers, and its own
ports from the mean arrival at the spine's registers. The skew and on-chip
variation of the top's tree between lane clock pins, and between them and
the spine's registers, therefore fall to the top's side of every budget
(Noyon-VSU specification, section 11).

A lane's side of a port is read at the clock pin arrival that its registers
see in the check: the early arrival where they capture for setup or launch
for hold, the late arrival where they launch for setup or capture for hold.
The lane's own constraints time exactly that side, since the lane alone sees
no other clock than its own pin.

2.2 Functional mode
-------------------

The lane's budgets in functional mode are listed below. A negative minimum
output delay is a guarantee: the lane's outputs hold that long past the
reference clock at its late arrival plus the hold uncertainty.

================ ============================ ===== ============= ============= ==========
Interface        Ports                        Dir   Outside, max  Outside, min  Inside
                                                    (ps)          (ps)          (ps)
================ ============================ ===== ============= ============= ==========
Ring             ``ring_in_*``                in    520           15            389
Ring             ``ring_out_*``               out   600           -20           309
Control          ``ctl_*``, ``lane_id``       in    600           0             309
Status           ``sts_*``                    out   600           -20           309
Scan             ``scan_in``                  in    600           -30           309
Scan             ``scan_out``                 out   650           0             259
Scan             ``scan_en``                  in    held at 0     held at 0     untimed
Operand          ``opnd_valid``,              out   600           0             309
                 ``opnd_data``
Operand          ``opnd_credit``              in    600           -30           309
Result           ``rslt_valid``,              in    600           -30           309
                 ``rslt_data``
Result           ``rslt_ready``               out   600           0             309
Clock and reset  ``clk``                      in    n/a           n/a           clock pin
Clock and reset  ``rst_n``                    in    600           0             309
================ ============================ ===== ============= ============= ==========

The setup budgets follow the logic on each side. A ring input passes the
landing merge and the ring bypass before its register, while a ring output
leaves its register through one buffer, so the ring's inputs keep 389 ps
inside and its outputs 309 ps. A ring hop from one lane's ring register to
the next lane's input logic then gets 520 + 600 - 909 = 211 ps of top-level
wire, skew and variation. The control, status and reset ports join a spine
register through a top-level wire with no logic and keep 600 ps outside. In
functional mode the scan outputs carry no data and the southern lanes'
chains cross the die to the top's scan ports, so they take 650 ps. The operand and result ports take the top's own port budget of
375 ps, which leaves the top 225 ps for its edge buffer, the wire from the
die edge and the variation of its tree between its registers and the lane's
clock pin.

The hold budgets follow what each driving side guarantees. A ring input is
driven by the previous lane's ring register, whose outputs hold 20 ps, so
the ring's inputs take a minimum delay of 15 ps. For a hop from lane A to
lane B this stands while

    I <= H + u + w + D - S

with the guarantee H = 20 ps, the hold uncertainty u = 8 ps, the least ring
wire delay w, the spread D between the reference register's late and early
arrival behind a lane's clock pin, and the largest difference S between a
receiving lane's late and its sender's early clock pin arrival, all at FF.
From release 3.1 flat timing checks the condition at SS and FF with the
clock reconvergence pessimism removed. The two lanes' clock pins are traced
up the top's tree to their common point, the last cell that both pass
through, and the early to late spread of the clock at that point is taken
off S, as the sign-off's timer takes it off real paths. Up to release 3.0 S
was taken whole. The figures of each release are listed in section 2.4. The control and reset
inputs are driven by spine registers, which state no minimum delay, so they
take none. The top counts its own ports from the spine's registers, which can
lead a lane's by the variation of its tree and, up to release 3.0, by up to
half the step of the buffers that set each lane's clock pin (section 4.3),
so the operand, result
and scan inputs, which come from the top's ports, may change 30 ps before the
lane's reference clock. The status outputs feed spine registers that the
tree can clock behind the lane's, so they hold 20 ps. Release 2.0 raised
both guarantees, the ring's from 15 and the status outputs' from 10 ps,
since the top's side missed them on the 2.0 builds (specification, section
11.3) and the lane's outputs held far longer.

The lane's constraints model the top's side of each port as listed below.
Cell and net delays carry an on-chip variation derate of 5% either way, and
the register file, which has a typical view only, 10%.

=========================================== =====================
Ports                                       Driver or load
=========================================== =====================
``clk``                                     ``BUFx4_ASAP7_75t_L``
every other input                           ``BUFx2_ASAP7_75t_L``
``ring_out_*``                              45.0 fF (4.0 fF up to
                                            release 2.1)
``sts_*``, ``scan_out``                     4.0 fF
``opnd_valid``, ``opnd_data``,              2.0 fF
``rslt_ready``
=========================================== =====================

The ring outputs' load is that of both modes. It lies above the 41 fF that
the first net of a ring hop carried on release 2.0's top with its coupling
capacitance doubled, so that the ring outputs are sized to keep the 320 ps
slew limit under coupling (Noyon-VSU specification, section 15.4).

2.3 Scan shift mode
-------------------

In shift mode ``clk`` has a period of 10,000 ps and ``scan_en`` is held at 1.
The top's ports take 2,500 ps outside, and the lane's shift paths cross it in
a few cells, so every lane port gets 6,000 ps outside. The minimum delays are
those of functional mode. The lane's shift budgets are listed below.

================ ============ ============= ============= ==========
Ports            Period (ps)  Outside, max  Outside, min  Inside
                              (ps)          (ps)          (ps)
================ ============ ============= ============= ==========
every input      10,000       6,000         as in func    3,972
every output     10,000       6,000         as in func    3,972
``scan_en``      10,000       held at 1     held at 1     untimed
================ ============ ============= ============= ==========

The top then has 3,500 ps between its own port and a lane pin and 2,028 ps
for a hop between lanes.

2.4 Hold figures
----------------

Flat timing checks the ring condition of section 2.2 at every hop (``make
top-flat``, ``flat_*_ring_hold.csv``). The table below gives the hop with the
least allowed minimum at FF for each release build. The 1.0 row was read
from the release_01 build by the same script, with that release's budgets.
The 1.2 and 2.1 rows are the changed tops', timed flat by the change's own
target at each release's commit, which later commits no longer hold.
Release 2.0 raised the guarantee H to 20 ps. Its candidate (release_05),
with H = 15 ps, allowed only 10.0 ps at hop 2. The 3.1 row is the release
run release_09 (commit ecc1938), with the common point's credit C taken off
S (section 2.2). Release_09's ring hold tables are byte-equal to those of
build b31 rebuilt at that commit. The 3.2 row is the release run release_11
(commit ed36d1c) and the 3.3 row the release run release_12 (commit
e0b2b41), with the same credit. Earlier rows take no credit.

======= ========== ==== ====== ====== ====== ====== ====== ============ ==========
Release Run        Hop  H (ps) D (ps) S (ps) C (ps) w (ps) Allowed (ps) Taken (ps)
======= ========== ==== ====== ====== ====== ====== ====== ============ ==========
1.0     release_01 2    0      18.9   27.6   0      3.7    3.0          0
1.1     release_02 2    15     19.5   27.7   0      2.9    17.7         15
1.2     release_04 2    15     19.5   27.8   0      3.0    17.7         15
2.0     release_06 7    20     17.5   25.0   0      2.3    22.8         15
2.1     release_07 7    20     17.5   25.0   0      2.3    22.8         15
3.1     release_09 2    20     17.9   25.5   21.6   3.0    45.1         15
3.2     release_11 0    20     18.0   24.6   20.9   3.1    45.3         15
3.3     release_12 0    20     17.9   26.1   21.5   3.0    44.4         15
======= ========== ==== ====== ====== ====== ====== ====== ============ ==========

In release_09 the least spare over the 15 ps minimum is 44.4 ps at SS, at
hop 0, whose two clock pins meet at the north pair cell of the lane tree,
and 30.1 ps at FF, at hop 2, whose pins meet at the south pair cell
(section 4.3). In release_11 it is 44.7 ps at SS and 30.3 ps at FF, both at
hop 0, and in release_12 43.7 ps at SS, at hop 2, and 29.4 ps at FF, at
hop 0.

3 Lane pin placement
====================

3.1 Interfaces
--------------

Signal pins are on the horizontal layers M4 and M6, at least one routing
track apart (0.048 um on M4, 0.064 um on M6). The east edge is split at its
middle, 30.78 um from the south corner. Ring, control and scan inputs and the
reset are placed above the split, ring, status and scan outputs below it, and
the clock in a 2 um window at the split. The operand and result pins start
0.5 um above the top of the macro row (36.68 um), so that their logic, which
follows them, crosses the lane above the macros and not over them on M6
alone.

The placement of each interface is given below. Offsets are measured from the
south end of the edge. The stretch is the part of the edge that the pin
placer is given, and the placed range is where it put the pins. A free order
leaves the order to the placer, which places for least wire length. Rows
that share an edge and a stretch are placed as one set, so their pins can
interleave.

.. BEGIN generated lane_pins (scripts/pin_tables.py, from flow/lane/pins.csv and the lane's final DEF)

=========== ========================================================================= ==== ==== ================ ================ ================ =============== =================================
Interface   Ports                                                                     Pins Edge Layers           Stretch (um)     Placed (um)      Pitch           Order
=========== ========================================================================= ==== ==== ================ ================ ================ =============== =================================
operand     ``opnd_*``                                                                146  west M4 (84), M6 (62) 37.180 to 61.560 37.200 to 59.148 1 track or more free
result      ``rslt_*``                                                                162  west M4 (94), M6 (68) 37.180 to 61.560 40.656 to 52.880 1 track or more free
ring input  ``ring_in_valid*`` ``ring_in_tag*`` ``ring_in_be*`` ``ring_in_data*``     312  east M4               30.780 to 61.560 33.564 to 48.492 0.048 um        valid tag be data, south to north
ring output ``ring_out_valid*`` ``ring_out_tag*`` ``ring_out_be*`` ``ring_out_data*`` 312  east M4               0.000 to 30.780  14.604 to 29.532 0.048 um        valid tag be data, north to south
control     ``ctl_*`` ``lane_id*``                                                    54   east M4 (27), M6 (27) 30.780 to 61.560 30.780 to 58.128 1 track or more free
reset       ``rst_n``                                                                 1    east M6               30.780 to 61.560 55.888 to 55.888 1 track or more free
scan input  ``scan_en`` ``scan_in*``                                                  5    east M4 (3), M6 (2)   30.780 to 61.560 41.680 to 60.828 1 track or more free
status      ``sts_*``                                                                 40   east M4 (27), M6 (13) 0.000 to 30.780  5.776 to 30.736  1 track or more free
scan output ``scan_out*``                                                             4    east M4 (2), M6 (2)   0.000 to 30.780  5.244 to 5.456   1 track or more free
clock       ``clk``                                                                   1    east M4               29.780 to 31.780 31.740 to 31.740 1 track or more free
=========== ========================================================================= ==== ==== ================ ================ ================ =============== =================================

.. END generated lane_pins

3.2 Ring bit order
------------------

The ring input and the ring output are each placed as one ordered group of
312 pins on consecutive M4 tracks, valid, tag, byte enables and data, with
the bits of each field in ascending order. The input group runs north from
just above the split, and the output group runs south from just below it.
Both groups start with their valid bits at the middle of the edge, so the
fields mirror about it. The first and last bit of each field are placed as
listed below.

.. BEGIN generated ring_order (scripts/pin_tables.py, from flow/lane/pins.csv and the lane's final DEF)

========= ==== ========= ================================== ===================================
Field     Bits Bit range Ring input, first to last bit (um) Ring output, first to last bit (um)
========= ==== ========= ================================== ===================================
``valid`` 2    0 to 1    33.564 to 33.612                   29.532 to 29.484
``tag``   22   0 to 21   33.660 to 34.668                   29.436 to 28.428
``be``    32   0 to 31   34.716 to 36.204                   28.380 to 26.892
``data``  256  0 to 255  36.252 to 48.492                   26.844 to 14.604
========= ==== ========= ================================== ===================================

.. END generated ring_order

A hop joins bit k of one lane's ring output to bit k of the next lane's ring
input. Within a column the wires of a hop nest around the middle of the
edges, and no two of them cross. At the two crossings of the spine (lane 3 to
lane 4 and lane 7 to lane 0) the two edges face each other with the fields in
opposite order, so the wires of those hops cross one another.

3.3 Supply pins
---------------

The lane's supply pins are its M6 straps, 0.288 um wide and 120.96 um long.
From release 3.0 there are eleven for each of ``VDD`` and ``VSS``, at a
pitch of 5.4 um. Up to release 2.1 there were six for each, at 10.8 um
(Noyon-VSU specification, section 10).

The top lands its own M7 straps on them from above, at 7.2 um per rail over
each lane. From release 3.0 a VDD and a VSS strap also straddle each lane's
centre column, 0.072 um apart with VDD on the west, and each landing holds
21 V6 cuts (6 up to release 2.1). The sign-off's drop check enters each
stripe's share of the lane's current at that column (specification, section
15.2).

4 Lanes in the top
==================

4.1 Placement and mirroring
---------------------------

The right column's lanes are mirrored about the vertical axis (MY). A mirror
keeps the height of every pin, so a lane's bit order along its inner edge is
the same in both columns. Only the side changes, and the inner edge faces east
in the left column and west in the right one. The ring runs south down the
left column, crosses the spine at its south end (lane 3 to lane 4), runs north
up the right column and crosses back at its north end (lane 7 to lane 0). In
the right column each hop leaves the lower half of one lane and enters the
upper half of the lane above, so it runs past its own lane's input half. The
lane instances are placed as listed below, in die coordinates.

.. BEGIN generated lane_instances (scripts/pin_tables.py, from the final DEFs)

=========== ====== =========== ================ ================= ================== ==================
Instance    Column Orientation Origin (um)      Inner edge x (um) Ring input y (um)  Ring output y (um)
=========== ====== =========== ================ ================= ================== ==================
``u_lane0`` left   R0          3.000, 225.792   126.120           259.356 to 274.284 240.396 to 255.324
``u_lane1`` left   R0          3.000, 162.240   126.120           195.804 to 210.732 176.844 to 191.772
``u_lane2`` left   R0          3.000, 66.624    126.120           100.188 to 115.116 81.228 to 96.156
``u_lane3`` left   R0          3.000, 3.072     126.120           36.636 to 51.564   17.676 to 32.604
``u_lane4`` right  MY          152.142, 3.072   152.142           36.636 to 51.564   17.676 to 32.604
``u_lane5`` right  MY          152.142, 66.624  152.142           100.188 to 115.116 81.228 to 96.156
``u_lane6`` right  MY          152.142, 162.240 152.142           195.804 to 210.732 176.844 to 191.772
``u_lane7`` right  MY          152.142, 225.792 152.142           259.356 to 274.284 240.396 to 255.324
=========== ====== =========== ================ ================= ================== ==================

.. END generated lane_instances

4.2 Ring hops
-------------

The pin-to-pin distance of each ring hop is given below, as the sum of the
distances in x and y from the ring output pin of a bit to the ring input pin
of the same bit in the next lane. It is the least length that a routed wire
can have. The top-level wire of every hop must fit the 211 ps of section 2.2.
The longest hops are those of the right column, which run against the pin
order, and the longest of all is the hop from lane 5 to lane 6 across the
monitor row.

.. BEGIN generated ring_hops (scripts/pin_tables.py, from the final DEFs)

====== ============= ============
Hop    Shortest (um) Longest (um)
====== ============= ============
0 to 1 29.7          59.5
1 to 2 61.7          91.6
2 to 3 29.7          59.5
3 to 4 30.1          60.0
4 to 5 67.6          97.4
5 to 6 99.6          129.5
6 to 7 67.6          97.4
7 to 0 30.1          60.0
====== ============= ============

.. END generated ring_hops

The table above is generated from release 3.3's final DEFs (run
release_12), and the hop table of that run, which measures between the pins'
stubs on the lane outlines, gives the same lengths. The top's pins that the
placer places moved with release 3.3's new run, and ``make handoff`` failed
on section 5's table until it was generated again. The tables of sections 3
to 5 had last been generated at commit f68d53d, and the lane's pins had
moved along their edges since then; ``make handoff``, which compares them,
failed on them until they were generated again from release_11's DEFs. The
lane's final DEF of releases 3.0 to 3.3 is one file, by its sums.

From release 3.1 every bit of the four hops longer than 60 um (1 to 2, 4 to
5, 5 to 6 and 6 to 7) is driven by repeater stations of
``BUFx12f_ASAP7_75t_L`` and no other cell. A pin station stands in the spine
column beside the sending lane's pin edge, 3 um in from the lane channel, in
the row of its pin and in bit order. A bit of hop 5 to 6 whose pins lie more
than 114 um apart takes a second station halfway along the hop. The
stations and their nets are fixed against the layout's repairs, so a pin
station is the whole load on a lane's ring output apart from the wire to it.
Up to release 3.0 the layout's repairs buffered the hops and split every
net longer than 60 um. The specification, section 16.2, gives the stations'
derivation and the built figures of each hop, and section 16.5 the hold
margin that a light station leaves at the lane's ring outputs.

4.3 Lane clock pins
-------------------

From release 3.1 the eight lane clock pins are fed by a matched tree of the
top's own from the trunk's tap (Noyon-VSU specification, section 16.1). One
pair cell on the spine's centre line feeds the two north rows and one the
two south rows, and one row cell on the centre line at each row's pin height
feeds the row's two lanes, so the branches of each level are equal in
length. The same cell serves every point of a level. After the top's tree
builder has balanced the spine's registers, the cell of each level is chosen
so that the lanes' mean late arrival at SS (the pins' mean late arrival plus
the lane's mean insertion, which the lane's abstract step writes beside its
SS view) lies nearest the mean late arrival at the spine's registers. The
choice is made again on the extracted wires after detailed routing, and
the two pair cells may then differ where that narrows the pins' spread. In
release_09 the pins lie within 0.6 ps of each other at SS late and 0.5 ps
at FF early, and the lanes' mean lies 0.4 ps ahead of the spine's at SS. In
release_11 (release 3.2) they lie within 1.0 and 0.7 ps, and the mean 0.7 ps
ahead. In release_12 (release 3.3) they lie within 2.0 ps at SS late and
3.2 ps at FF early, 0.2 ps over the specification's target, and the mean
0.3 ps ahead.

Up to release 3.0 the tree balanced the spine's registers against the
latest insertion that the lane's timing view gives, and each lane's clock
pin then took up to three buffers of its own (``BUFx2`` to ``BUFx8``),
chosen on that pin alone and again on the extracted wires. That left the
pins 16.8 ps apart at SS late in release_08, and the ring's hold guarantee
takes the spread between two neighbouring pins as skew.

5 Top pin placement
===================

5.1 North edge
--------------

Every top port apart from the lanes' operand and result ports is on the north
edge, on M5. The stretch from 3.000 to 275.262 um keeps them off the die's
corners, where they would read as pins of the side edges. The core clock is
fixed above the centre of the spine column, where the clock trunk starts.
The placer puts the other pins for least wire length, at its default spacing
of two M5 tracks (0.096 um). Their places follow the netlist, so they can move
with each synthesis of the top, and this table is then generated again. The
north-edge interfaces are placed as listed below, with offsets from the west
end of the edge.

.. BEGIN generated top_north (scripts/pin_tables.py, from flow/top/pins.csv and the top's final DEF)

====================== ==================================================== ==== ===== ====== ================== ================== ============== =====
Interface              Ports                                                Pins Edge  Layers Stretch (um)       Placed (um)        Pitch          Order
====================== ==================================================== ==== ===== ====== ================== ================== ============== =====
core clock             ``clk``                                              1    north M5     139.120 to 139.120 139.116 to 139.116 single pin     fixed
core reset             ``rst_n``                                            1    north M5     3.000 to 275.262   133.452 to 133.452 placer default free
fabric clock and reset ``hclk`` ``hresetn``                                 2    north M5     3.000 to 275.262   133.356 to 144.492 placer default free
micro-op issue         ``issue_*``                                          98   north M5     3.000 to 275.262   127.404 to 141.324 placer default free
credit return          ``credit_return*``                                   16   north M5     3.000 to 275.262   142.092 to 144.396 placer default free
AHB-Lite slave         ``ahb_*``                                            114  north M5     3.000 to 275.262   3.180 to 275.244   placer default free
scan                   ``scan_en`` ``scan_mode`` ``scan_in*`` ``scan_out*`` 68   north M5     3.000 to 275.262   3.084 to 153.708   placer default free
====================== ==================================================== ==== ===== ====== ================== ================== ============== =====

.. END generated top_north

Ports that have no load when the pins are placed go to the ends of the
stretch. These are the AHB-Lite inputs that the slave does not read
(``ahb_haddr[31:8]``, ``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock``) and ``scan_in[32]``, which the scan stage joins to its
chain only after the floorplan. ``scan_in[32]`` is therefore placed at the
west end of the edge, although its chain holds the register slave's
fabric-domain flops in the north band.

5.2 Die edges
-------------

Each lane's operand and result ports are on the die edge beside the lane's
outer edge. Every port is at the height of the lane pin that it joins and on
that pin's layer, so the wire between them crosses the 3 um edge channel
straight, with the port buffer in line. The stretch of each row is the lane's
own height on the die edge. The ports are placed as listed below.

.. BEGIN generated top_outer (scripts/pin_tables.py, from flow/top/pins.csv and the final DEFs)

============== ================ ==== ==== ================ ================== ================== =========== ============
Interface      Ports            Pins Edge Layers           Stretch (um)       Placed (um)        Pitch       Order
============== ================ ==== ==== ================ ================== ================== =========== ============
operand lane 0 ``lane0_opnd_*`` 146  west M4 (84), M6 (62) 225.792 to 287.352 262.992 to 284.940 as lane pin as lane pins
result lane 0  ``lane0_rslt_*`` 162  west M4 (94), M6 (68) 225.792 to 287.352 266.448 to 278.672 as lane pin as lane pins
operand lane 1 ``lane1_opnd_*`` 146  west M4 (84), M6 (62) 162.240 to 223.800 199.440 to 221.388 as lane pin as lane pins
result lane 1  ``lane1_rslt_*`` 162  west M4 (94), M6 (68) 162.240 to 223.800 202.896 to 215.120 as lane pin as lane pins
operand lane 2 ``lane2_opnd_*`` 146  west M4 (84), M6 (62) 66.624 to 128.184  103.824 to 125.772 as lane pin as lane pins
result lane 2  ``lane2_rslt_*`` 162  west M4 (94), M6 (68) 66.624 to 128.184  107.280 to 119.504 as lane pin as lane pins
operand lane 3 ``lane3_opnd_*`` 146  west M4 (84), M6 (62) 3.072 to 64.632    40.272 to 62.220   as lane pin as lane pins
result lane 3  ``lane3_rslt_*`` 162  west M4 (94), M6 (68) 3.072 to 64.632    43.728 to 55.952   as lane pin as lane pins
operand lane 4 ``lane4_opnd_*`` 146  east M4 (84), M6 (62) 3.072 to 64.632    40.272 to 62.220   as lane pin as lane pins
result lane 4  ``lane4_rslt_*`` 162  east M4 (94), M6 (68) 3.072 to 64.632    43.728 to 55.952   as lane pin as lane pins
operand lane 5 ``lane5_opnd_*`` 146  east M4 (84), M6 (62) 66.624 to 128.184  103.824 to 125.772 as lane pin as lane pins
result lane 5  ``lane5_rslt_*`` 162  east M4 (94), M6 (68) 66.624 to 128.184  107.280 to 119.504 as lane pin as lane pins
operand lane 6 ``lane6_opnd_*`` 146  east M4 (84), M6 (62) 162.240 to 223.800 199.440 to 221.388 as lane pin as lane pins
result lane 6  ``lane6_rslt_*`` 162  east M4 (94), M6 (68) 162.240 to 223.800 202.896 to 215.120 as lane pin as lane pins
operand lane 7 ``lane7_opnd_*`` 146  east M4 (84), M6 (62) 225.792 to 287.352 262.992 to 284.940 as lane pin as lane pins
result lane 7  ``lane7_rslt_*`` 162  east M4 (94), M6 (68) 225.792 to 287.352 266.448 to 278.672 as lane pin as lane pins
============== ================ ==== ==== ================ ================== ================== =========== ============

.. END generated top_outer

The top's supply pins are its M9 straps, 2.0 um wide at a pitch of 10.8 um
for each rail, fed from the micro-bumps above the block (Noyon-VSU
specification, section 10).

6 Hand-off views
================

``make handoff`` builds one folder for each level under
``build/handoff/``, from the files that the flow's own targets make. It fails
when any file is missing or empty, or when the tables of sections 3 to 5
disagree with the pin tables and the final DEFs. Each folder holds the files
below, a ``README.txt`` that lists every file with its origin, and
``SHA256SUMS``.

================== ========================================= ========================================
Content            ``vsu_lane/``                             ``noyon_vsu/``
================== ========================================= ========================================
GDS                ``vsu_lane.gds``                          ``noyon_vsu.gds``, with the lane's GDS
                                                             in its lane cell
LEF                ``vsu_lane.lef``                          ``noyon_vsu.lef``
Liberty            ``vsu_lane_{ss,tt,ff}.lib``               ``noyon_vsu_{ss,tt,ff}.lib``
Final netlist      ``vsu_lane.v``                            ``noyon_vsu.v``
SPEF               ``vsu_lane.spef``                         ``noyon_vsu.spef``
SDC                ``vsu_lane.{func,shift}.sdc``             ``noyon_vsu.{func,shift}.sdc``
Pin table          ``vsu_lane_pins.csv``                     ``noyon_vsu_pins.csv``
================== ========================================= ========================================

The Liberty corners are those of the kit's cell libraries, listed below.

====== ============ ================
Corner Voltage (V)  Temperature (C)
====== ============ ================
SS     0.63         100
TT     0.70         25
FF     0.77         0
====== ============ ================

The lane's LEF and timing views are the files that the top's synthesis,
layout stages and sign-off configuration read. The hand-off stops when any of
them is newer than the routed top, since the top was then built with an
earlier one. The top's LEF and timing views are written from the
routed top (target ``top-views``), one corner a session with the lane's view
of that corner, from the functional constraints without their driving cells,
as the lane's are. No sign-off run reads them. Section 10 compares their port
arcs with flat timing.

The top's functional constraints hold the exceptions listed below. A Liberty
view has no path exceptions, so each one comes through only as far as it
shapes the arcs at the ports, which was found by writing the SS view with and
without each group and comparing the files.

============================== ========================= ==================================
Exception                      Paths at the top's ports  In the timing views
============================== ========================= ==================================
``scan_en`` and ``scan_mode``  the two ports themselves  held: the two pins have no arcs,
held at 0                                                and every other arc is that of
                                                         functional mode
Bound of 937 ps without clock  from ``rst_n`` and        replaced: each of the two pins has
latency from ``rst_n`` and     ``hresetn``               recovery and removal arcs against
``hresetn``                                              ``clk`` or ``hclk``, read from its
                                                         synchronizer's checks
No hold from ``rst_n`` and     from ``rst_n`` and        replaced by the removal arcs, as
``hresetn``                    ``hresetn``               above
Bounds of 937 ps between       none                      not needed: the views are the
``clk`` and ``hclk``                                     same with and without them
No hold between ``clk`` and    none                      not needed, as above
``hclk``
============================== ========================= ==================================

No input is timed against one clock and captured by the other, and no output
is launched by the other clock, so the crossing exceptions lie wholly inside
the top. The two reset exceptions do not pass into the views. The bound
limits the reset nets from each port to its synchronizer to one core period
without clock latency, for the top's own sign-off. A view cannot hold a
bound that ignores the clock, and written as a setup arc it would promise
about the top's clock insertion more than the layout gives. Each reset input
therefore carries recovery and removal arcs against its own clock, on the
release of the reset, as listed below. The assertion is asynchronous and has
no arc.

The following table gives the reset arcs of the views and the checks that
they are read from.

=========== ======== ======================================= ===============================================
Input       Clock    Arcs                                    Checks
=========== ======== ======================================= ===============================================
``rst_n``   ``clk``  ``recovery_rising``, ``removal_rising`` both stages of ``u_core_reset.u_reset_sync``
``hresetn`` ``hclk`` ``recovery_rising``, ``removal_rising`` both stages of
                                                             ``u_csr_ahb.u_fabric.u_fabric_reset_sync``
=========== ======== ======================================= ===============================================

The arcs are read from the layout timer's recovery and removal checks at the
asynchronous reset pins of those flops, with both exceptions taken off, the
input launched at its clock's edge and no uncertainty, at every pair of
transitions that the view's tables index. ``rst_n`` also reaches the register
behind its synchronizer through the synchronizer's test-mode multiplexer.
The mapped cell keeps a redundant term on the reset input, so the timer
finds a path there. With ``scan_mode`` at 0 that register's data is the
synchronizer's second stage alone, so the path has no function in this mode
and the views leave it out. Any other endpoint of a reset input stops the
views.

Chip integration times both inputs against their clocks on these arcs, with
the launch at the clock's edge. A chip that releases a reset from a register
on the same clock thereby gets a known release edge. Where a reset is
released asynchronously, the arcs can be set false, and the synchronizer
then takes the release at one edge or the next. The top's bound must not be
applied to the view's reset pins in place of the arcs, because without clock
latency it is again looser than the design by about the insertion. Section
10 compares the arcs with flat timing, and that comparison fails when a reset
arc is more than 1.0 ps optimistic. The views are of functional mode alone.
Scan shift has no view, and its constraints are in ``noyon_vsu.shift.sdc``.

The kit has one set of extraction rules, which the flow uses at every corner.
Each level therefore has one SPEF, which serves the SS, TT and FF corners
alike, as it does in the flat timing of the top and its lanes. It is not
copied under three corner names, since three files would suggest three
extractions. The lane's SPEF is extracted from the lane's final DEF in the
same session as a netlist whose net names are those of the final netlist.

The register file macro has no drawn layout in the kit, so its cell in both
GDS files is empty. Its timing is a typical view under the constraints' 10%
derate, so every timing figure through it is an estimate.

7 Port budgets of the eight lane instances
==========================================

Flat timing times every lane copy with its own routed netlist and parasitics
inside the routed top, so each port's arrival and required time can be held
against the lane's budget at each instance. The tables below are generated
by ``scripts/budget_table.py`` from the flat timing of the release run
(``make top-flat``) and copied by ``make doc-tables``. Those included here
are release 3.3's (run release_12). A negative margin means that the named side uses
more than its share of the period, even where the path as a whole meets
timing.

.. include:: generated/budgets.rst
   :start-line: 1

Every path meets timing at both corners in both modes, and every budget
holds on both sides at every port of all eight instances, at SS and FF, in
functional and shift mode (release_02 for release 1.1's top, release_04 for
release 1.2's changed top, release_06 for release 2.0's top, release_07
for release 2.1's changed top, release_09 for release 3.1's top,
release_11 for release 3.2's top and release_12 for release 3.3's top). Release 3.0's flat timing (release_08)
missed the ring's hold guarantee at hop 3 by 0.2 ps. The lane's sides are read as the
lane's own timing reads them, from its reference register with the clock
path it shares with each port's register credited; the top's sides carry
the skew and variation of its tree (section 2.1). The ring's hold guarantee
of section 2.2 is checked at every hop in the same runs.

8 Lane timing views against the layout
======================================

The lane's timing views are compared with the flat timing of each instance,
arc by arc, at SS, TT and FF. The comparison below is generated by
``scripts/view_compare.py`` from the release run.

.. include:: generated/lane_views.rst
   :start-line: 1

9 Latency and throughput
========================

The testbench measures the first-element latency of a slide for every
distance h from 0 to 7 in both directions, and the stream time of one
register, against the specification's h + 10 edges and 8 or 4h edges. The
table is generated by ``scripts/latency_table.py`` from the release run's
``test=latency``.

.. include:: generated/latency_table.rst
   :start-line: 1

The sustained workload (``test=workload``) fills the 32 registers, issues
180 timed micro-ops, and then reads every register back. The timed micro-ops
take turns as one slide and two vector operations, and are listed below.
Amounts are in bytes, and k and j count the slides and the vector operations
from 0.

================ ================================================================
Micro-ops        Fields
================ ================================================================
60 slides        slide k moves ``vs1`` = k mod 8 into ``vd`` = 16 + k mod 8, up for
                 even k and down for odd k, by entry k mod 16 of the amounts 16,
                 128, 17, 112, 33, 96, 64, 80, 80, 64, 96, 48, 113, 32, 0, 17
120 vector ops   op j has ``rd1``, ``rd2`` and ``wr``, ``vl`` of 1024,
                 ``vs1`` = 8 + j mod 4, ``vs2`` = 12 + j mod 4 and
                 ``vd`` = 24 + j mod 8
================ ================================================================

The testbench offers a micro-op in every cycle and returns every result and
every operand credit at once. The count runs from the ``clk`` edge at which it
starts to issue the 180 micro-ops to the edge at which every one has been
accepted and every credit, operand word and result has settled. The 32 fills
before and the 32 read-backs after lie outside it. The 180 micro-ops take
3,021 cycles of ``clk``, which is 0.060 micro-ops a cycle and, for the slides
alone, 60 x 8,192 bits in 3,021 cycles, 163 bits a cycle or 174 Gbit/s at
1.067 GHz. At that activity a lane draws 45.3 mW and the whole block
367.0 mW at TT (sign-off power check of release_02). Of a lane's 45.3 mW,
39.6 mW are its four register files, each counted at its Liberty power at
the workload with the specification's 4 mW estimate added on top (9.9 mW
each), and 5.7 mW its logic. These figures, and the drop figures built on
them, are therefore pessimistic against the specification's 4 mW for each
macro (Noyon-VSU specification, section 10).

10 Top timing views against the layout
======================================

The top's timing views are compared with flat timing of the routed top and
its lanes, port by port, at SS, TT and FF. Each view is timed alone as a cell
under the top's functional constraints, as chip integration would time it.
The comparison below is generated by ``scripts/top_view_compare.py`` from
the flat timing of the release run and the views written from its routed top
(``make top-flat``), and copied by ``make doc-tables``.

.. include:: generated/top_views.rst
   :start-line: 1

Outside the resets the views agree with the layout to within 4.3 ps on
every arc of release 3.3's top (run release_12). The views carry recovery and
removal arcs against ``clk`` and ``hclk`` for the reset inputs, and the
comparison times the reset inputs in that frame, with the limit of section
6; they agree within 0.1 ps.

11 Release 2.1 at the ports and registers
=========================================

Release 2.1 is a change of the top on the metal and via layers alone
(Noyon-VSU specification, section 14.5). No port is added, removed or moved,
and the lane is not changed, so the pin placement of sections 3 to 5, the
lane's hand-off views and the handshakes and reset behaviour at the ports are
those of release 2.0. Release 2.1's changed top (run release_07) kept the
port margins of release 2.0 within 0.2 ps.

The registers that differ from release 2.0 are listed below.

================ ============================== ==============================
Register         Release 2.0                    Release 2.1
================ ============================== ==============================
``ID``           0x5653_5520 (revision 0x20)    0x5653_5521 (revision 0x21)
``UOP_COUNT``    wraps from 0xFFFF_FFFF to 0    stops at 0xFFFF_FFFF until a
                                                core reset
``CREDIT_COUNT`` wraps from 0xFFFF_FFFF to 0    stops at 0xFFFF_FFFF until a
                                                core reset
================ ============================== ==============================

Software that tells the two releases apart reads ``ID`` bits 7:0. Software
that takes the difference of two counter readings must treat a reading of
0xFFFF_FFFF as a stopped counter, because a difference across the stop no
longer counts the events between the readings. In release 2.0 such a
difference taken modulo 2^32 was exact across one wrap. Every other register
and every reset value is unchanged (Noyon-VSU interface, section 6).

12 Release 3.0 at the ports and registers
=========================================

Release 3.0 is a new base of both levels (Noyon-VSU specification, section
15). No signal port is added, removed or moved, and the signal pin placement
of sections 3 to 5, the port budgets of section 2 and the handshakes and
reset behaviour at the ports are those of release 2.0. The lane's supply
pins change (section 3.3), and so does the load that the lane's constraints
put on its ring outputs (section 2.2). The top's timing views give the reset
inputs recovery and removal arcs (section 6).

The registers that differ from release 2.1 and 2.0 are listed below.

================ ============================ ============================ ============================
Register         Release 2.0                  Release 2.1                  Release 3.0
================ ============================ ============================ ============================
``ID``           0x5653_5520 (revision 0x20)  0x5653_5521 (revision 0x21)  0x5653_5530 (revision 0x30)
``UOP_COUNT``    wraps from 0xFFFF_FFFF to 0  stops at 0xFFFF_FFFF until   as release 2.1
                                              a core reset
``CREDIT_COUNT`` wraps from 0xFFFF_FFFF to 0  stops at 0xFFFF_FFFF until   as release 2.1
                                              a core reset
================ ============================ ============================ ============================

The counters behave as in release 2.1 (section 11), and every other
register and every reset value is unchanged.

13 Releases 3.1 to 3.3 at the ports and registers
=================================================

Release 3.1 changes the top's layout alone (Noyon-VSU specification, section
16): the lane clock pins' matched tree of section 4.3 and the ring hops'
repeater stations of section 4.2. Its ports, registers and outcomes are
release 3.0's.

Release 3.2 changes the AHB slave's crossing of the core reset (Noyon-VSU
specification, sections 6.3 and 17). No port is added, removed or moved,
the lane and its views are release 3.0's, and ``ID`` still reads
0x5653_5530, so software cannot tell releases 3.0 to 3.2 apart by a
register. At the AHB-Lite port, the core reset's outcomes are given in the
interface, sections 4 and 5: an access whose OKAY has not begun at the third
``hclk`` edge after E3, or the fourth when a synchronizer resolves late, ends
with the two-cycle ERROR; accesses during the reset end with ERROR after one
wait state; and an address phase from the second ``hclk`` edge after the
release is served, as in release 3.1.

Release 3.3 changes the AHB slave's crossing of the fabric reset (Noyon-VSU
specification, sections 6.3 and 18). No port is added, removed or moved,
the lane and its views are release 3.0's, and ``ID`` still reads
0x5653_5530. At the AHB-Lite port, a write open at a fabric reset takes
effect exactly once if its request had opened and is dropped if it was
still waiting. The slave decides at the falling ``hclk`` edge before the
request's toggling edge, and a fall of ``hresetn`` before that edge drops
the write (interface, section 4). The wait states and the core reset's
outcomes are release 3.2's. The top's timing views are those of its new
layout, and the generated tables of sections 7 to 10, the top pin table of
section 5 and the 3.3 row of section 2.4 are release_12's.
