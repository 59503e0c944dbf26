.. ===========================================================================
.. lane_tree_01.rst : lane clock tree against release 3.0's lane clock step
.. ===========================================================================

=====================================================
lane_tree_01 : lane clock tree, release 3.0 and 3.1
=====================================================

1 Run
=====

Release 3.1 feeds the eight lane clock pins from the trunk's tap through a
matched tree (``flow/top/lane_tree.tcl``) in place of release 3.0's lane
clock step, which chose buffers for each pin alone. This record sets the
release run release_09 (commit ecc1938, build folder ``rel31``) against
release 3.0 as run release_08 built it. Pin arrivals and both means come
from the route stage's log (``logs/7_route.log``, lines ``lane clock`` and
``lane tree``) on extracted wires after routing. The ring hold guarantee comes from flat timing's ring
hold CSVs (``flat/flat_func_{ss,ff}_ring_hold.csv``). Nothing was rebuilt
or timed again for this record.

Release_09's top DEF has the SHA-256 sum 52cccf1b6ce7c2d7... of build b31
rebuilt at the same commit with the same thread counts, and its netlist and
SPEF equal b31's too. The route stage's figures below were read from
release_09's own folder. The ring hold and flat figures were first read from
b31's rebuild, and release_09's own flat timing outputs and hop table,
written later, are byte-equal to it.

The lanes' mean is the mean late arrival at the eight lane clock pins plus
the lane's own mean late insertion at SS, 212.9 ps
(``vsu_lane_insertion_ss.txt``, the mean late arrival at the lane's flops
behind its clock port). The spine's mean is the mean late arrival at the
spine's own registers. Both are read at SS late.

2 Pins and means
================

The route stage gives the following pin arrivals and means.

=================================== ================ =====================
Figure                              release_08       release_09
=================================== ================ =====================
Pins at SS late (ps)                263.3 to 280.1   305.5 to 306.1
Spread at SS late (ps)              16.8             0.6
Pins at FF early (ps)               146.7 to 154.2   167.7 to 168.2
Spread at FF early (ps)             7.5              0.5
Lanes' mean at SS (ps)              487.8            518.7
Spine's mean at SS (ps)             482.2            519.1
Lanes' mean less the spine's (ps)   +5.6             -0.4
=================================== ================ =====================

Both targets of the tree are met on extracted wires: the pins lie within
3 ps of each other at both corners, and the lanes' mean lies within 2 ps of
the spine's. Release_08's own lines show the cause of its spread, with lanes
0 and 3 behind no buffer and the other six behind a ``BUFx6f``:

.. code-block:: text

   route: lane clock u_lane3 pin behind no buffer, 263.3 ps at SS late, 146.7 ps at FF early
   route: lane clock u_lane4 pin behind BUFx6f_ASAP7_75t_L, 280.1 ps at SS late, 154.1 ps at FF early
   route: lane clock pins 263.3 to 280.1 ps at SS late (target 269.3), 146.7 to 154.2 ps at FF early (target 147.7)

Release_09's route stage ends with these lines:

.. code-block:: text

   route: lane tree pins 305.5 to 306.1 ps at SS late (spread 0.6), 167.7 to 168.2 ps at FF early (spread 0.5)
   route: lane tree lanes' mean 518.7 ps against the spine's 519.1 ps at SS (-0.4)

Build b31 at commit ec1e3cf, the candidate before the scan inputs' bound was
corrected, read 304.2 to 305.0 ps (0.8) and 167.0 to 167.5 ps (0.5), with
the lanes' mean 0.8 ps before the spine's (517.5 against 518.3 ps). Build
x7, commit ecc1938's change on b31's placement, gave release_09's figures.

3 Cells of the tree
===================

The clock tree stage chooses one cell a level for the lanes' mean on
placement estimates, the tree builder then balances the spine with the tree
fixed, and the route stage chooses again on the extracted wires, followed by
the per-branch trim of the two pair points. The cells at each step are given
below. The trim cell ``clkbuf_lane_trim`` is a ``BUFx4`` throughout.

======================== ============ ============ ============ ==========
Step                     Root         Pair points  Row points   Mean less
                                                                spine (ps)
======================== ============ ============ ============ ==========
Clock tree stage         BUFx16f      BUFx12f      BUFx12f      +0.9
Route, before the choice BUFx16f      BUFx12f      BUFx12f      -4.4
Route, choice            BUFx24       BUFx16f      BUFx12f      +0.2
Route, per-branch trim   BUFx24       BUFx12f N,   BUFx12f      -0.4
                                      BUFx16f S
======================== ============ ============ ============ ==========

At the clock tree stage the pins spread 0.3 ps at SS late and 0.2 ps at FF
early. Routing moved them to 300.5 to 303.3 ps (spread 2.8) and 163.5 to
165.5 ps (2.1), with the north half's pins about 2.5 ps later than the
south half's. The choice on extracted wires lists every root, pair and row
combination with its mean offset and pin slew, and the combination nearest
the spine's mean reads +0.2 ps. The trim then puts the north pair back on a
``BUFx12f``, which narrows the spread to 0.6 ps and leaves the lanes' mean
0.4 ps earlier than the spine's. The figure in the choice's list and the
final figure are both on the route stage's extraction:

.. code-block:: text

   lane tree: BUFx24_ASAP7_75t_L, BUFx16f_ASAP7_75t_L, BUFx12f_ASAP7_75t_L: lanes' mean +0.2 ps from the spine's, pin slew 37.4 ps
   route: lane tree pair points take BUFx12f_ASAP7_75t_L north and BUFx16f_ASAP7_75t_L south

4 Ring hold guarantee
=====================

Each hop's two lane clock pins are traced up the top's tree to their common
point, and that point's early to late spread (the credit) is taken off the
clock term. The OCV term is what remains below the common point. Skew is the
receiving pin's mean arrival less the sending pin's. The allowed minimum
must reach the lane's 15 ps ring input minimum. Release_09's CSVs give the
following at SS.

====== ================================= ====== ====== ====== ======= =====
Hop    Common point                      Credit Skew   OCV    Allowed Spare
                                         (ps)   (ps)   (ps)   (ps)    (ps)
====== ================================= ====== ====== ====== ======= =====
0 to 1 ``clkbuf_lane_north/Y``           34.8   0.2    5.6    59.4    44.4
1 to 2 ``clkbuf_lane_root/Y``            29.5   -0.3   10.8   82.1    67.1
2 to 3 ``clkbuf_lane_south/Y``           34.8   0.0    5.5    59.6    44.6
3 to 4 ``clkbuf_lane_u_lane3_u_lane4/Y`` 38.6   0.0    1.7    62.9    47.9
4 to 5 ``clkbuf_lane_south/Y``           34.8   -0.1   5.5    89.6    74.6
5 to 6 ``clkbuf_lane_root/Y``            29.5   0.5    10.8   93.2    78.2
6 to 7 ``clkbuf_lane_north/Y``           34.8   -0.6   5.6    89.9    74.9
7 to 0 ``clkbuf_lane_u_lane0_u_lane7/Y`` 38.7   0.3    1.6    62.9    47.9
====== ================================= ====== ====== ====== ======= =====

The same hops at FF, with the same common points, are given below.

====== ====== ====== ====== ======= =====
Hop    Credit Skew   OCV    Allowed Spare
       (ps)   (ps)   (ps)   (ps)    (ps)
====== ====== ====== ====== ======= =====
0 to 1 21.4   0.1    3.8    45.2    30.2
1 to 2 17.9   0.0    7.5    58.3    43.3
2 to 3 21.6   0.1    3.8    45.1    30.1
3 to 4 23.8   0.0    1.7    46.8    31.8
4 to 5 21.6   -0.1   3.8    64.3    49.3
5 to 6 17.9   0.2    7.5    68.9    53.9
6 to 7 21.4   -0.5   3.8    64.4    49.4
7 to 0 23.6   0.3    1.6    46.8    31.8
====== ====== ====== ====== ======= =====

Every hop holds at both corners, the least spare being 44.4 ps at SS
(hop 0 to 1) and 30.1 ps at FF (hop 2 to 3), far above the 2 ps spare that
the specification asks. Hops 1 to 2 and 5 to 6 divide at the root and carry
the largest OCV term (10.8 ps at SS), as expected, and are still among the
best held because their wire is the longest. Build b31 at commit ec1e3cf
kept 44.6 ps at SS and 30.1 ps at FF, both at hop 2 to 3.

Release_08's ring hold CSVs were written before the guarantee removed clock
pessimism, so they have no common point, credit, skew, OCV or spare columns.
Their allowed minimum is given below against release_09's.

====== =============== =============== =============== ===============
Hop    release_08 SS   release_09 SS   release_08 FF   release_09 FF
       (ps)            (ps)            (ps)            (ps)
====== =============== =============== =============== ===============
0 to 1 18.9            59.4            25.4            45.2
1 to 2 80.0            82.1            52.2            58.3
2 to 3 43.3            59.6            30.6            45.1
3 to 4 14.8 (miss)     62.9            20.6            46.8
4 to 5 83.9            89.6            59.0            64.3
5 to 6 105.9           93.2            69.1            68.9
6 to 7 81.7            89.9            51.9            64.4
7 to 0 42.8            62.9            31.5            46.8
====== =============== =============== =============== ===============

Under the old definition release_08 misses at hop 3 to 4 at SS, 14.8 ps
against 15 ps. The guarantee with pessimism removal was also run on
release_08's top in build folder hC, whose top netlist, SPEF and lane SPEF
have release_08's sums. There hop 3 to 4 allows 44.2 ps at SS, and the least
spare is 26.7 ps at SS (hop 0 to 1) and 24.0 ps at FF (hop 3 to 4). Those
figures are that folder's flat timing, not release_08's.

5 Flat reading of the means
===========================

Flat timing reads each lane's pin at its first clock cell and writes the
mean late arrival at each part's registers (``flat/flat_func_ss_clocks.csv``),
which ``make hop-table`` tabulates (``top/hop_table.rst``). Release_09
gives the following.

================================================= ===============
Figure (release_09, flat timing at SS)            Value (ps)
================================================= ===============
Pins at their first clock cells, late             309.2 to 309.8
Lanes' mean, these pins plus 212.9                522.3
Lanes' registers' mean late arrival, timed flat   529.0
Spine's registers' mean late arrival, timed flat  519.1
================================================= ===============

The spine reads 519.1 ps both flat and at the route stage. The lanes read
higher flat for two reasons. First, the pins are read at the first clock
cell behind each lane's clock port, which already carries the lane's wire
from that port, and the view's 212.9 ps counts the same wire again. The
flat pins lie 3.6 ps above the route stage's on average (3.7 ps in folder
hC on release_08's top), so the hop table's +3.2 ps for the lanes' mean
less the spine's stands 3.6 ps above the route stage's -0.4 ps. Second, the
lanes' registers timed flat read 10.3 ps above the route stage's lanes'
mean (529.0 against 518.7 ps), and in folder hC on release_08's top 8.6 ps
above (496.4 against 487.8 ps). That part lies in the lane's own tree as
flat timing sees it against the lane view's mean insertion, and its cause
was not separated here. The clock slew at the lane pins and the lane's
parasitics extracted at the top against the lane's own extraction differ
between the two readings. The specification's target is set on the route
stage's measure, which release_09 meets, and flat timing holds every
control and status budget at all eight lanes, the least being 3.0 ps at FF
(lane 0 ``sts_wr_tag[14]``, hold).

6 Not run or not checked
========================

- Nothing was built or timed for this record. Every figure is read from the
  logs and CSVs of release_09 or release_08, or of folder hC or build b31
  where named.
- Release_08 has no flat clocks CSV and no ring hold columns for the common
  point, so its flat pin reading and per-hop credit come from folder hC only.
- The 10.3 ps between the lanes' registers timed flat and the route stage's
  lanes' mean was not split into its causes.
- Build b31 at commit ec1e3cf is kept as the candidate that came before
  commit ecc1938. Its route stage and flat figures are those recorded for
  it, and its folder now holds the rebuild at ecc1938.
