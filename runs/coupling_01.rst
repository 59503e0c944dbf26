.. ===========================================================================
.. coupling_01.rst : coupling estimate of the ring hops, release 1.1
.. ===========================================================================

==================================================
coupling_01 : coupling estimate of the ring hops
==================================================

1 Run
=====

``make top-ring-coupling-faults`` at four threads ran the estimate
(``scripts/ring_coupling.tcl``) on release 1.1's routed top and the lane's
timing views of release 1.1, and then its three fault cases. The estimate
took about 18 s and 1.4 GB, the whole target 36 s.

The routed top is extracted again with the platform's rules, keeping every
coupling of 0.01 fF or more as a coupling (721,254 in all). The rules hold one
model, so one extraction serves both corners. Each hop is traced from a
``ring_out`` pin of lane i to the ``ring_in`` pin of the same name on lane
(i + 1) mod 8, through any repair cell on the way: 2,496 connections on 3,079
nets. The hop nets are timed in four corners on the lane's views, with the
functional constraints and the tree built. SS and FF are timed with every
coupling grounded, as the route stage extracts them. SS is
timed again with the hop nets' coupling counted twice (neighbours switching
the other way), and FF with it left out (neighbours switching with the hop).
The factor is applied to the hop nets alone by reading their sections a
second time from a file of their own, so the clock tree and every other net
keep their grounded figure. The script checks in each scaled corner that the
timer's capacitance of every hop net differs from the grounded corner's by
exactly (factor - 1) times its coupling.

The delay change of a connection is the change of its data arrival at the
next lane's ``ring_in`` pin. A hop keeps its margin when its setup slack at
SS with factor 2 and its hold slack at FF with factor 0 are both 0 ps or
more. The 28 ps setup and 8 ps hold uncertainty and the 5% derate of the
constraints are already inside those slacks.

2 Result
========

Every hop keeps its margin, so no hop is spaced and the list of spaced ring
pins in the top's settings stays empty. The summary lines of the log are
shown below.

.. code-block:: text

   ring coupling: 2496 hop connections, 3079 nets
   ring coupling: u_lane5-u_lane6 312 nets, coupling up to 28.58 fF, setup change up to 173.4 ps,
                  setup at SS x2.0 54.4 ps (u_lane5/ring_out_tag[14]), hold at FF x0.0 64.0 ps (u_lane5/ring_out_be[5])
   ring coupling: 2496 nets, coupling 0.35 to 28.58 fF, setup change 1.2 to 173.4 ps, hold change -72.9 to -0.5 ps
   ring coupling: PASS, every hop keeps a slack of 0.0 ps or more at SS x2.0 and FF x0.0

The following table gives each hop's least slack with the coupling grounded
and with it scaled, and how many of its 312 connections pass a repair cell.

================= ========= ============ ============ ============ ============
Hop               Repaired  Setup SS x1  Setup SS x2  Hold FF x1   Hold FF x0
                            (ps)         (ps)         (ps)         (ps)
================= ========= ============ ============ ============ ============
u_lane0-u_lane1   0         318.6        277.9        67.4         49.3
u_lane1-u_lane2   2         267.0        189.3        86.5         63.9
u_lane2-u_lane3   0         327.4        289.8        61.5         45.6
u_lane3-u_lane4   0         374.1        356.4        52.4         47.8
u_lane4-u_lane5   22        301.0        249.2        79.9         56.2
u_lane5-u_lane6   285       161.0        54.4         102.1        64.0
u_lane6-u_lane7   39        303.2        251.1        65.7         41.8
u_lane7-u_lane0   0         377.7        359.3        52.6         47.0
================= ========= ============ ============ ============ ============

The hop from lane 5 to lane 6 runs north along the spine column, against the
pin order, and is the longest. It carries the most coupling (20.4 fF a
connection on average, against 4.3 to 14.0 fF on the others), and 285 of its
connections pass two INVx1 inverters that repair placed. Its worst
connection, ``u_lane5/ring_out_tag[14]`` through ``rebuffer1177`` and
``rebuffer1178``, has 15.5 of its 30.0 fF as coupling and loses 106.6 ps of
setup slack to factor 2. The path reports show where it goes.

.. code-block:: text

   ss:         15.8  244.4  120.7  834.0 ^ rebuffer1178/Y (INVx1_ASAP7_75t_R)
                     246.2   12.6  846.7 ^ u_lane6/ring_in_tag[14] (vsu_lane)
                                  161.0   slack (MET)
   ss_miller:  22.9  354.0  173.9  928.2 ^ rebuffer1178/Y (INVx1_ASAP7_75t_R)
                     356.6   18.0  946.2 ^ u_lane6/ring_in_tag[14] (vsu_lane)
                                   54.4   slack (MET)

The grounded figures agree with release 1.1's own extraction. The three nets
of that connection carry 14.12, 1.13 and 14.77 fF in the route stage's SPEF
and 30.02 fF in all here.

3 Faults
========

The fault target writes two faulty copies of the coupling SPEF with
``tests/cases/ring_coupling_faults.py`` and runs the estimate on each, and on
a SPEF that does not exist. Each run failed with its own message.

.. code-block:: text

   ring coupling: FAIL u_lane5-u_lane6 setup -809.6 ps at u_lane5/ring_out_tag[14] below the margin of 0.0 ps
   ring coupling: unparsed line 624847 of .../faults/unparsed.spef: 206 *3295:12 *3030:
   ring coupling: .../faults/missing.spef is missing

The first copy adds 100 fF of coupling to ``u_lane5/ring_out_tag[14]``'s
first net, and the second cuts one of that net's coupling lines short.

4 Not covered
=============

The estimate bounds each hop by its coupling alone. It has no timing
windows, so every neighbour is taken to switch against the hop, or with it,
in the same cycle, and it finds no noise glitch on a hop that holds its value.
Factor 2 and factor 0 are the usual bounds, not a worst case. The clock tree
and the spine's nets keep their coupling grounded. Only the top's wires are
extracted. The lanes' own wires are not in the top's database, so coupling
between a hop on M7 and the lane's wiring below it is missed, and so is
coupling on the lane's side of each pin, from the ring register to its pin
and from the pin to the next register. The hops are timed on the lane's
views, not flat. One extraction model serves SS and FF.

The slew at the lane 6 pin above reads 356.6 ps with factor 2, above the
specification's 320 ps limit (246.2 ps with the coupling grounded). The
estimate does not judge slew, and the slew of the other hop nets under
factor 2 was not read. On release 2.0 the repair of that hop is redone, and
the estimate is to be run again there (``make top-ring-coupling``).
