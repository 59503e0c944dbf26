.. ===========================================================================
.. stations_01.rst : ring hop stations against release 3.0's repair buffers
.. ===========================================================================

=====================================================
stations_01 : ring hop stations on the four long hops
=====================================================

1 Run
=====

Release 3.1 places its own stations on every bit of hops 1 to 2, 4 to 5, 5
to 6 and 6 to 7 (``flow/top/stations.tcl``). At placement, after the spares,
the placer's timing buffers on those bits are removed (308 in release_09) and
one ``BUFx12f`` station a bit is placed 3 um inside the lane channel beside
the sending lane's pin edge, in the row of its pin and in bit order. Hop 5
to 6 bits whose pins lie more than 114 um apart get a second ``BUFx12f``
halfway, since every release 3.0 bit of that hop with a single buffer lay at
113.7 um or less. Release_09 holds 1,413 stations (312 on each hop and 165
second stations on hop 5 to 6). Stations and all their nets are
``dont_touch``, so the repairs' 60 um split leaves them alone.

This record sets the release run release_09 (commit ecc1938, build folder
``rel31``) against release 3.0 as run release_08 built it. Release_09's top
DEF has the SHA-256 sum 52cccf1b6ce7c2d7... of build b31 rebuilt at the
same commit, and its netlist and SPEF equal b31's too. Release_09's flat
timing, ring coupling estimate and hop table were first read from b31's
rebuild, and release_09's own outputs, written later, are byte-equal to
it. The per-hop figures come from
``scripts/hop_table.py``, which for release_09 is that rebuild's
``top/hop_table.rst``. For release_08 it was
run with output in a scratch folder on release_08's top DEF, netlist, lane
abstract and ring coupling CSV. It stops on release_08's flat timing folder,
whose ring hold CSVs predate the common-point columns:

.. code-block:: text

   hop_table: FAIL .../rel30/top/flat/flat_func_ss_ring_hold.csv has columns [...], expected [...]

so it read flat timing from folder hC, whose top netlist, DEF, SPEF and lane
SPEF have release_08's sums and whose ``flat_func_ss_budgets.csv`` equals
release_08's. The hold figures of release_08 below are release_08's own
CSVs.

2 Hops before and after
=======================

The figures of each long hop are given below. Buffers count the buffers and
inverters of a bit between the two lane pins, wire is a bit's routed length,
the slew is the worst connection at SS with the hop's coupling doubled, the
setup margin is the receiving lane's ring row in flat timing at SS, and the
hold is the ring hold guarantee's allowed minimum at FF.

====== ========== ======== =============== ============= ========= =========
Hop    Build      Buffers  Routed wire     Worst slew    Setup at  Hold at
                  a bit    (um)            (ps)          SS (ps)   FF (ps)
====== ========== ======== =============== ============= ========= =========
1 to 2 release_08 1 to 2   67.9 to 131.1   226.3         50.9      52.2
1 to 2 release_09 1        72.6 to 150.8   210.8         69.5      58.3
4 to 5 release_08 1 to 2   73.0 to 155.3   242.2         53.8      59.0
4 to 5 release_09 1        80.8 to 141.7   181.5         80.3      64.3
5 to 6 release_08 1 to 4   106.0 to 244.8  321.7         48.9      69.1
5 to 6 release_09 1 to 2   115.1 to 248.0  301.7         64.8      68.9
6 to 7 release_08 1 to 2   74.7 to 153.3   238.2         55.6      51.9
6 to 7 release_09 1        78.4 to 194.9   232.3         82.8      64.4
====== ========== ======== =============== ============= ========= =========

Every setup margin is a ``ring_in_tag`` bit on the lane's side of the port
(``[21]`` in release_08 but for hop 6 to 7, ``[10]`` in release_09 but for
hop 1 to 2). The least ring setup margin rises from 48.9 to 64.8 ps, both
on hop 5 to 6 at lane 6. The ring coupling estimate passes on release_09,
where release_08 failed:

.. code-block:: text

   ring coupling: worst slew of a connection at SS x2.0 31.3 to 301.7 ps (3909 loads read), least margin 18.3 ps to the 320.0 ps limit at u_lane6/ring_in_data[84] (u_lane5/ring_out_data[84])
   ring coupling: PASS, every hop keeps a slack of 0.0 ps or more at SS x2.0 and FF x0.0, and a slew of 320.0 ps or less at SS x2.0

Hop 5 to 6 is the only hop over the 280 ps target, on two bits with one
station each: ``ring_out_data[47]`` (288.1 ps) and ``[84]`` (301.7 ps).
The five bits that the specification expected over the target with one
station (``[19]``, ``[22]``, ``[61]``, ``[78]`` and ``[82]``) read 159.4 to
241.6 ps. Build b31 at commit ec1e3cf had three bits over the target
(``[33]``, ``[64]`` and ``[81]``, worst 310.5 ps), which read 183.2 to
234.0 ps in release_09.

3 Buffers a bit
===============

``scripts/hop_buffers.py`` traces every bit of all eight hops through two
top netlists and lists each bit that carries more buffers and inverters in
the candidate than in the reference. It fails on any such bit, on a missing
file and on an unparsed line. Run on release_09's netlist against
release_08's, it passes:

.. code-block:: text

   python3 scripts/hop_buffers.py --reference rel30/top/6_final.v --candidate rel31/top/6_final.v

   Hop       Bits   Reference   Candidate  More  Equal  Fewer  Cells
   1 to 2     312     1 to 2      1 to 1      0    311      1  312 station BUFx12f_ASAP7_75t_L
   4 to 5     312     1 to 2      1 to 1      0    303      9  312 station BUFx12f_ASAP7_75t_L
   5 to 6     312     1 to 4      1 to 2      0    239     73  477 station BUFx12f_ASAP7_75t_L
   6 to 7     312     1 to 2      1 to 1      0    264     48  312 station BUFx12f_ASAP7_75t_L
   hop_buffers: PASS no bit of 2496 carries more buffers or inverters than the reference

The short hops carry no cell in either build. No bit carries more cells than
in release 3.0, and 131 carry fewer. Hop 5 to 6 holds 147 bits with one
station and 165 with two. The counts equal those of build b31 at commit
ec1e3cf. With release_09's and release_08's netlists swapped the script
fails on those 131 bits. It was seen to fail on a missing netlist and on a
copy of b31's netlist at commit ec1e3cf with an ``assign`` statement put in
at line 41, and those two cases were not run again:

.. code-block:: text

   hop_buffers: hop 6 to 7 data[221]: 2 cells against 1 in the reference (max_length5945, max_length6670)
   hop_buffers: FAIL 131 of 2496 bits carry more buffers or inverters than the reference
   hop_buffers: FAIL /tmp/hop_buffers/none.v is missing
   hop_buffers: FAIL /tmp/hop_buffers/unparsed.v, line 41: unparsed text '= y;

4 Hold on the hops
==================

Every cell on a release_09 hop bit is a station: the script's cell column
lists 1,413 ``station_*`` cells and no other, so none of the top's 287 hold
cells (``hold*``, 182 ``BUFx2`` and 105 ``BUFx4``) sits on a hop bit, as the
stations' ``dont_touch`` nets require. The ring hold guarantee at FF allows
58.3 to 68.9 ps on the four hops against the 15 ps minimum (section 4 of run
lane_tree_01), and the coupling estimate's hold slack at FF with the
coupling quiet is 52.1, 58.0, 60.5 and 58.5 ps on hops 1 to 2, 4 to 5, 5 to
6 and 6 to 7. On the lanes' side the least ring hold budget margin at FF is
1.2 ps (lane 4 ``ring_out_data[201]``, the sending pin of hop 4 to 5), which
holds.

5 Builds tried
==============

The following builds led to release_09. The ring figure is the worst slew
with the coupling doubled, the budget misses are flat timing's, and GR is the count
of global route edges over capacity at the top. Build x1 and x2 ran at four
threads, the others at eight. A figure that the build's notes do not give
is marked n/r.

============================ ========================================= ======= ========= ====
Build                        Change                                    Ring    Budget    GR
                                                                       (ps)    misses
============================ ========================================= ======= ========= ====
b31, first pass              ``BUFx6f`` stations, one a bit, no bounds 384.5   2         n/r
x1                           ``BUFx12f`` stations at the lane edge     394.0   3         40
x2                           ``BUFx12f``, 3 um inside the channel      354.7   0         22
x3                           and a second station on hop 5 to 6, the   347.5   1         38
                             placer's buffers removed
x3                           and station nets of all four hops routed  313.1   2         78
                             first
x3                           only hop 5 to 6 stations and the tree     325.2   3         75
                             first, per-branch trim
b31                          layout budget bounds, all four hops first 336.3   n/r       422
x4                           bounds, hop 5 to 6 first                  310.3   0         149
x5                           bounds, the tree alone first              270.9   0         26
b31 (commit ec1e3cf)         x5 and the middle net ``dont_touch``      310.5   0         41
x7                           b31's placement, scan input bound 570 ps  301.7   0         52
release_09 (commit ecc1938)  x7's change from a clean checkout         301.7   0         52
============================ ========================================= ======= ========= ====

In the first pass the ring read 384.5 ps with 19 connections over 320 ps on
hop 5 to 6, lane 4 missed its FF ring hold budget by 0.3 ps, and ``rst_n``
to lane 3 missed by 21.4 ps. A station at the lane pin makes the lane's ring
outputs lighter than the 45 fF that the lane's constraints assume, and the
lanes with stations kept 0.5, -0.3, 0.1 and 0.4 ps on the lane's side
against 2.6 to 5.1 ps without. Build x5 was chosen. The fix in commit
ec1e3cf makes the net between a bit's two stations ``dont_touch`` too, since
the placement repair had put a ``BUFx2`` between them on ten bits. After it
the worst slew reads 310.5 ps against x5's 270.9 ps, and the cause of that
rise was not looked for. The layout budget bounds
(``time_lane_budgets``) bound the lanes' status and scan ports in the layout
stages only, not in the sign-off constraints. Commit ecc1938 lowered the
scan inputs' bound from 620 to 570 ps, 30 ps below their budget like the
other bounds. Build x7 ran that change from b31's placement, and release_09
built it from a clean checkout, with the same top DEF.

6 Not run or not checked
========================

- Nothing was built or timed for this record. The figures come from
  release_09's and release_08's reports, with release_08's flat setup and
  hop table columns read through folder hC as section 1 says. Only
  ``scripts/hop_buffers.py`` was run again, on release_09's netlist.
- Hop 5 to 6 routes up to 248.0 um in release_09, above the 200 um that
  section 16.2 of the specification asks the track plan to keep. Its setup
  margin is still 15.9 ps above release 3.0's floor.
- The specification gives 117 second stations on hop 5 to 6, chosen where
  they lower a bit's delay. Build b31 places 165, on every bit whose pins lie
  more than 114 um apart. The per-bit delay of that rule was not compared
  with the specification's choice.
- Two bits of hop 5 to 6 stay above the 280 ps target (section 2). A
  second station on them would exceed their release 3.0 count.
- The builds' figures of section 5 are those recorded for each build. Only
  the global route counts of x1 to x5 and b31 were read again from their
  route logs for this record, and x3's folder holds its last variant only.
  Build b31's folder now holds its rebuild at commit ecc1938, so its
  figures at ec1e3cf are those recorded then.
