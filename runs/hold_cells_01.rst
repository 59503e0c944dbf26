.. ===========================================================================
.. hold_cells_01.rst : hold cells of release 1.0 by protected end point
.. ===========================================================================

=====================================================
hold_cells_01 : hold cells of release 1.0
=====================================================

1 Run
=====

The release 1.0 build of run release_01 (commit 9695a87) was read without
change. Its routed databases, the top's SPEF, the lane's hand-off SPEF and
the lane's timing views were copied into a folder of their own, with equal
checksums. ``make hold-cells BUILD=DIR`` then ran in an export of commit
9695a87 to which the new target and ``scripts/hold_cells.tcl`` and
``scripts/hold_cells.py`` were added, so that the constraints and settings
are the release's own. Each level was read in one session at FF with 4
threads, under its functional constraints with propagated clocks, and took
about 2 s.

The lane has no SPEF of its own in the build. It was read with its hand-off
SPEF, which the top's flat timing extracts from the lane's final DEF. The
top was read with its ``6_final.spef`` and the lane's FF view.

2 Method
========

A hold cell is any cell with a delay cell master of the level's settings
(HB1xp67 to HB4xp67) or with the hold repair's instance name (``hold*``).
Neither alone finds every cell. At the lane, 97 cells named ``hold*`` are
plain buffers, and 57 delay cells carry other repair names (55 ``input*``
and 2 ``rebuffer*``). The top's hold repair used plain RVT buffers only.
The counts of both ways are given below.

=========== ========= ======= ===== ===== ======================
Level       By master By name Both  Union Inserted by hold
                                          repair (stage logs)
=========== ========= ======= ===== ===== ======================
vsu_lane    2,746     2,786   2,689 2,843 2,786
noyon_vsu   0         998     0     998   998
=========== ========= ======= ===== ===== ======================

Each cell is classed by the worst FF hold path through its output pin. A
path that ends on a block's pin (a register file at the lane, a lane at the
top) is in the first class. Otherwise a path that starts at an input port is
behind the input ports, a path that ends at an output port is in the output
class, and the rest run from register to register. Paths at the top that
start at a lane's output count as register to register.

Then the cells of one class were removed (``remove_buffers`` with the
class's instance names, never an empty list), the parasitics of all nets
were estimated from placement, and the hold slack of that class's end
points was read. The count removed was checked against the list. The
removal was then undone, and the level's estimated slack had to return to
its value before the next class. The baseline is given on the same
estimate, beside the extracted figure.

3 Lane
======

The lane's classes at FF are given below, with area from the LEF sizes.

==================== ===== ======== ========== ===== ===== ===== ===== ===== ===== =====
Class                Cells Area um2 End points HB1   HB2   HB3   HB4   BUFx2 BUFx3 BUFx4
==================== ===== ======== ========== ===== ===== ===== ===== ===== ===== =====
Register file inputs 498   35.28    293        199   159   65    6     42    2     25
Behind input ports   997   80.11    825        134   437   207   195   1     0     23
Output ports         0     0.00     0          0     0     0     0     0     0     0
Register to register 1,348 79.96    1,266      1,268 70    6     0     0     0     4
All                  2,843 195.36   2,384      1,601 666   278   201   43    2     52
==================== ===== ======== ========== ===== ===== ===== ===== ===== ===== =====

The worst FF hold slack of each class's end points is given below in ps,
with the cells and without them, and the count of end points that fail
without them.

==================== ========= ========= ======= ========== ==============
Class                With      With      Without Failing    Worst of level
                     extracted estimated         end points without
==================== ========= ========= ======= ========== ==============
Register file inputs 27.74     29.41     -19.65  123        -19.65
Behind input ports   5.98      6.63      -24.08  756        -24.08
Register to register 11.36     10.97     -15.57  72         -15.57
Level                5.98      6.63
==================== ========= ========= ======= ========== ==============

Every class that holds cells is needed at the lane. The cells behind the
input ports sit mostly behind the ring inputs, whose minimum input delay is
0 at the mean clock arrival. They are split by port group below.

================== ===== ======== ==========
Port group         Cells Area um2 End points
================== ===== ======== ==========
``ring_in_*``      763   60.83    605
``rslt_data``      173   13.27    160
``ctl_*``          52    5.16     51
Other              9     0.85     9
================== ===== ======== ==========

Of the register file's 498 cells, 446 protect the ``wdata_in`` pins. Of the
register-to-register cells, 1,106 start in ``u_wcb``.

4 Top
=====

The top's classes at FF are given below. The lane inputs and the output
ports are the 474 cells in the edge channels, which lane_10 counted.

==================== ===== ======== ========== ======= =======
Class                Cells Area um2 End points BUFx2_R BUFx4_R
==================== ===== ======== ========== ======= =======
Lane inputs          247   18.21    247        240     7
Behind input ports   70    5.72     45         49      21
Output ports         227   18.48    90         161     66
Register to register 454   37.77    184        294     160
All                  998   80.17    566        744     254
==================== ===== ======== ========== ======= =======

The worst FF hold slack of each class's end points is given below in ps.

==================== ========= ========= ======= ========== ==============
Class                With      With      Without Failing    Worst of level
                     extracted estimated         end points without
==================== ========= ========= ======= ========== ==============
Lane inputs          11.78     11.82     0.64    0          0.64
Behind input ports   6.24      15.47     -40.31  5          -40.31
Output ports         42.19     41.92     27.51   0          7.60
Register to register 15.32     17.74     6.50    0          6.50
Level                4.65      7.60
==================== ========= ========= ======= ========== ==============

Every lane-input cell sits on a path from a ``laneN_rslt_*`` port to the
lane's result inputs, and every output-port cell on a path from a lane's
operand outputs to ``laneN_opnd_*``. Without the output-port cells those
ports keep 27.51 ps, and the lane inputs keep 0.64 ps without theirs. Of
the register-to-register cells, 419 start at the lanes' ``sts_*`` outputs.
No hold cell lies on a ring hop between lanes. Behind the input ports, 48
cells follow ``issue_uop`` and 20 follow ``scan_in``.

The estimate is 9.2 ps more optimistic than extraction at the top's input
ports (15.47 against 6.24 ps), so their figure without the cells is likely
optimistic by about as much. At the other classes the two agree within 3 ps.

5 Side run at SS
================

The same target ran once at SS (``HOLD_CELLS_CORNER=ss``) on the same
copies. Without their cells, the top's output ports keep 69.54 ps and its
lane inputs 31.94 ps, and the lane's register file inputs keep 13.02 ps. So
in functional mode and on estimated wires, the top's 227 output-port cells
(18.48 um2) are needed at neither corner.

6 Checks on bad inputs
======================

The target was seen to fail twice. With a master list and a name pattern
that match nothing, and on the release's placed lane (``5_place.odb``, no
hold repair yet) with the settings' own list, the lane's session stopped
before any table was written.

.. code-block:: text

   hold-cells: lane at ff
   Error: hold_cells.tcl, 109 hold_cells: no hold cell in /var/cache/noyon-vsu/holdcells/faults/build/lane/7_route.odb
     (masters 'HB9xp67_ASAP7_75t_L', names 'nohold*')
   make: *** [Makefile:90: hold-cells-lane] Error 1

The summary script also failed on a copy of the top's cell list with one
line removed (``hold_cells: FAIL 998 cells counted, 997 listed``). The
class lookup and the removal count checks were not seen to fail, since no
input made them fail.

7 Not checked
=============

Only the functional mode was read. A hold cell may also serve a shift-mode
path, which sign-off checks and this run did not. Each cell is classed by
its worst path alone, so a cell may also serve end points of other classes.
The figures without cells rest on placement estimates, with no new routing
or extraction, and SS was read only in the side run. The top was timed on
the lane's FF view, not flat. The register file's timing is a typical view
under the constraints' derate, so every figure through it is an estimate.
No design change was made, and the sign-off command did not run.
