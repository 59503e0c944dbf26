.. ===========================================================================
.. budgets_01.rst : budgets that hold and hold-cell recovery, trials
.. ===========================================================================

=====================================================
budgets_01 : budgets that hold and hold-cell recovery
=====================================================

1 Run
=====

Starting from release 1.0 (commit 9695a87, run release_01, hold cells in
hold_cells_01), the lane and the top were rebuilt in scratch folders, one
idea at a time, and each idea was judged at the lane's clock tree stage or
at the end of routing and flat timing. The ideas that held were carried into
the flow; the build of the last trial is the design of release 1.1. All
trials ran at eight threads.

2 Causes
========

The 1.0 build put 2,843 hold cells in the lane and 998 at the top
(hold_cells_01). Four causes were found in the reports.

- The register files were clocked about 30 ps after the flops that write
  them (macro clock pins 155 to 160 ps late at FF against a mean of 144 ps),
  so each write input needed the macro's 55 ps hold on top of that. The
  write path's hold cells also sat on its setup path (an HB3 of 104 ps at SS
  on the worst write input), while the read path kept 478 ps of setup slack.
- Every lane input took a minimum delay of 0 at its reference register. The
  ring inputs are driven by the previous lane's ring register, whose real
  arrival was 66 to 112 ps of hold slack away at FF, yet 752 hold cells sat
  behind them.
- The route stage's hold repair on global routes inserted far more cells
  than the violations needed (550 for 28 end points in 1.0, 1,057 in a
  trial), and the top's 227 cells on the operand outputs kept 27.5 ps of hold
  slack at FF without them.
- Both levels read their constraints before any wire estimate, so the port
  budgets' reference register (the register nearest the mean clock arrival)
  was not the one that the sign-off picks after extraction, and repair aimed
  at another edge. In one trial the top's flat hold read -1.6 ps for that
  reason alone.

The flat budget table also charged the skew and on-chip variation of the
top's tree up to each lane's clock pin to the lane, which the lane's own
timing cannot see (about 24 ps at FF). The table now reads each side in its
own clock frame (Noyon-VSU integration notes, section 2.1).

3 Trials
========

The lane trials below were judged at the clock tree stage, on the lane's own
estimate. HB counts the kit's delay cells in the database.

=================================================== ========= ========== ========== ========= ========
Trial                                               HB cells  Cells      Area       Setup SS  Hold FF
                                                    after CTS after CTS  (um2)      (ps)      (ps)
=================================================== ========= ========== ========== ========= ========
1.0 (release_01)                                    2,275     25,140     4,518.6    +12.5     +6.8
A: budgets (ring +15 / -15, operand and result 600) 2,061     24,888     4,489.7    +15.6     +6.5
B: A, macro clock fed two tree levels up            1,736     24,415     4,461.4    +11.9     +7.1
C: B, tree skew target 15 ps instead of 25          1,717     24,624     4,476.3    +19.1     +6.4
D: B, macro clock fed three levels up               1,963     24,624     4,476.8    +20.4     +6.4
=================================================== ========= ========== ========== ========= ========

B was kept. C bought 19 delay cells with more clock buffers and area, and
in D the register files were clocked so early that the read side took cells.
In B the register-file class fell from 282 cells to 16 (worst hold path
class at FF, placement estimate).

The whole-flow trials below were judged at the end of routing and in flat
timing. Hold cells count the kit's delay cells in the lane and the repair's
buffers at the top.

======================================================= ======== ======== ======= ======= =========== ======= ======= =======
Trial                                                   Lane HB  Top hold Lane    Top GR  Flat setup  Flat    Budget  Top GR
                                                                 buffers  GR      setup   SS (ps)     hold FF misses  edges
                                                                          edges   SS (ps)             (ps)    SS/FF
======================================================= ======== ======== ======= ======= =========== ======= ======= =======
1.0 (release_01)                                        2,746    998      0       +39.1   +37.8       +4.1    19/26   16
L: B, hold-cell recovery after each hold repair         1,534    347      10      +92.8   +41.8       +3.3    7/8     6
M: L, port buffers kept out of hold repair,             1,411    477      6       +58.4   +53.8       -1.6    9/4     16
   operand and result inputs at -20 ps
N: M, constraints read after a wire estimate            1,386    528      7       +64.3   +64.3       +1.9    3/0     4
Q: N, ring inputs 520 ps, scan outputs 650 ps,          1,640    267      6       +130.7  +44.2       +3.1    16/17   2
   recovery one cell a path, lane clock by count
R: Q, inputs from the top's ports at -30 ps,            1,638    257      8       +65.5   +50.1       +1.4    0/0     2
   lane clock by the best buffer of a list, hold
   cells on port nets recoverable
======================================================= ======== ======== ======= ======= =========== ======= ======= =======

L showed that most of the route stage's hold cells were not needed: 813 of
the lane's and 1,072 of the top's were taken out with every corner still
above the repair margin. In M the first-stage recovery could take both cells
of a chain in one round; it then takes at most one cell on each worst path.
In Q and in two trials between Q and R, the top's balance of spine and lanes
moved with the lane's view: the tree balances the spine against the view's
latest insertion, which moved from 228 to 185 ps between two lane builds and
put the spine 56 ps earlier. The top now sets the lanes' clock pins so that
the lanes' mean register arrival is nearest the spine's (2.2 ps apart in R),
with the same buffer at every lane, since a per-lane choice left two lanes
24 ps ahead of their neighbours and broke the ring's hold guarantee on hop 0.

4 Result
========

R is the design of release 1.1 (commit 7aed4d9, built again from a clean
checkout in release_02 with the same figures). Its hold cells by class at
FF, by ``make hold-cells`` on the release build, are given below against
hold_cells_01.

================================ ============ ============ ============ ============
Class                            Lane 1.0     Lane 1.1     Top 1.0      Top 1.1
================================ ============ ============ ============ ============
Register-file or lane inputs     498          15           247          0
Behind input ports               997          693          70           92
Output ports                     0            142          227          0
Register to register             1,348        793          454          165
All                              2,843        1,643        998          257
Area (um2)                       195.4        112.9        80.2         20.7
================================ ============ ============ ============ ============

Without its 142 output-port cells the lane would keep 7.8 ps of hold slack
at FF on the placement estimate. The recovery prices a cell at its own
delay, which left them below the 4 ps margin and 2 ps guard, so they stay;
taking them out would need a recovery on the routed lane, which was not
tried. Likewise the top's 165 register-to-register cells would leave 4.9 ps
without them, under the margin and guard.

The lane's global route ends with 8 edges one or two tracks over the
adjusted capacity (1.0: none), in the gcell column beside the west register
file's pin edge and at the east edge's middle; detailed routing is clean.
They are listed, not fixed.
