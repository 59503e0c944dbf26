.. ===========================================================================
.. eco_03.rst : release 2.1 on release 2.0's spares, metal only
.. ===========================================================================

===========================================================
eco_03 : saturating counters and revision 0x21 on spares
===========================================================

1 Change
========

Release 2.1 makes ``UOP_COUNT`` and ``CREDIT_COUNT`` stop at 0xFFFF_FFFF and
raises ``ID`` to 0x5653_5521 (Noyon-VSU specification, sections 14.4 and
14.5). ``eco/rtl.patch`` and ``eco/tb.patch`` hold the change, and make
applies them to a copy in ``build/eco/src``. Release 2.0's RTL, testbench
and layout scripts are unchanged, so make still rebuilds release 2.0, which
is the change's start.

The stage (``tools/eco.mk``, ``flow/top/eco.tcl``, ``scripts/eco_wires.py``)
runs in these steps:

#. ``make eco-base`` compares the rebuilt release 2.0 products (the top's
   DEF, netlist, SPEF and database, and the lane's DEF, netlist, GDS, LEF
   and views) with the SHA-256 sums of run release_06 in
   ``eco/base.sha256``, and stops the change on any difference.
   ``make eco-base-fault`` changes one byte of a copy of the netlist, which
   must fail.
#. The mapping (``make eco-map``) runs the mapping trial's steps on the
   rebuilt ``top/7_route.odb``. The patched RTL is synthesized with the
   released script. Its next states are compared with the base netlist's,
   and the changed registers' cones give the new logic as a module. That
   module is mapped with every cell outside the spare mix barred (review
   finding S7). Each gate is bound to the nearest free spare of its type,
   and the base with the bound gates is compared with the patched synthesis
   at all 7,043 sinks over 49,152 values.
#. The connection step cuts the bound spares' inputs from their cluster's
   tie nets, joins them and their outputs to the gates' nets, moves the
   loads of the replaced nets, and moves bit 0's revision read gate
   (``_10681_/B1``) from its cell's tie-low net to its tie-high net (S3).
#. Each changed net keeps its old wires where they still join its pins. A
   wire on a pin that left the net is removed, and so is every wire that no
   longer lies between two of the net's pins.
#. The changed nets alone are routed, in a session from that DEF in which
   every other net is turned into special wiring of the same shapes, with
   new wires held to M2 to M5 (M1 inside pins). Their routes are spliced
   into the patched DEF. The splice checks that every other net's entry and
   every changed net's wires on V5 and above equal the base's (S4).
#. The final step writes the database, netlist and SPEF of the changed top
   and times the changed paths on extracted wires, before and after.

2 Timing of the first mapping
=============================

The first mapping, with the trial's rule of the longest carry, bound 7
gates as the trial of release_06 had. Routed and extracted, the counters
missed setup at SS by 68.5 ps (``CREDIT_COUNT``) and 66.5 ps
(``UOP_COUNT``). The carry of bits 0 to 29 is the end of the incrementer's
ripple of ``OR2`` gates, at 1,151.7 ps against a capture at 1,376.4 ps, and
the change makes it gate the step of all 32 bits through ``_10976_``,
whose fan-out tree then ends 69 ps late:

.. code-block:: text

     20.9 1151.7 ^ _11100_/Y (INVx1_ASAP7_75t_SL)
     19.6 1171.3 v spare_5_nand2_0/Y (NAND2x1_ASAP7_75t_L)
     22.8 1194.1 ^ spare_0_nand2_0/Y (NAND2x1_ASAP7_75t_L)
     15.8 1209.9 v spare_0_inv_0/Y (INVx2_ASAP7_75t_L)
     63.2 1273.0 v _10976_/Y (OR2x6_ASAP7_75t_R)
   ...
          1444.9   data arrival time
          -68.5   slack (VIOLATED)

A detect with no carry at all needs 26 gates, 16 of them ``NOR4xp75``, and
leaves the ``UOP_COUNT`` gates up to 78.9 um from their nets. A shorter
carry was taken instead, and the bits above it read by gates of their own:

========================== ================ ============== =====
Carry reused, at most      ``CREDIT_COUNT`` ``UOP_COUNT``  Gates
                           setup at SS      setup at SS
========================== ================ ============== =====
bit 29 (first mapping)     -68.5 ps         -66.5 ps       7
bit 25                     +0.2 ps          -44.5 ps       14
bit 21                     +103.4 ps        +58.2 ps       13
========================== ================ ============== =====

These figures are the stage's own timing on its extraction, from bindings
tried at uncommitted versions of the stage, before the sign-off
configuration was committed. The limit of bit 21 (``SPARE_CARRY_LIMIT``)
went into the mapping. Its first binding used 4 of the north band's 7
``NOR2x1`` and left 3 free, under half, so the mapping now gives a two-input
gate beyond that share a four-input spare of the same function with two
inputs on the cluster's tie (specification, section 14.3). Timing is
repaired only by the choice of spares and their routes: no cell is sized,
added or moved.

3 Binding
=========

The 13 gates are bound as listed below. Distances are Manhattan, from the
spare's centre to the nearest pin that stays on each net it reads (the
farthest of those) and to the farthest load it drives.

============== ============= =================== ========= ==========
Gate           Cell          Spare               Read (um) Loads (um)
============== ============= =================== ========= ==========
spare_trial_12 ``NOR4xp75``  ``spare_6_nor4_0``  3.8       0.9
spare_trial_13 ``NOR4xp75``  ``spare_6_nor4_1``  5.9       1.7
spare_trial_14 ``NOR2x1``    ``spare_1_nor2_0``  2.2       2.2
spare_trial_15 ``NAND4xp75`` ``spare_6_nand4_2`` 5.2       2.0
spare_trial_16 ``NAND2x1``   ``spare_6_nand2_0`` 6.0       4.6
spare_trial_17 ``INVx2``     ``spare_1_inv_0``   4.6       5.0
spare_trial_18 ``NOR4xp75``  ``spare_0_nor4_1``  2.1       0.6
spare_trial_19 ``NOR4xp75``  ``spare_0_nor4_0``  4.1       0.9
spare_trial_20 ``NOR2x1``    ``spare_4_nor2_0``  2.4       5.8
spare_trial_21 ``NAND4xp75`` ``spare_0_nand4_2`` 5.8       2.9
spare_trial_22 ``NOR2x1``    ``spare_0_nor2_0``  6.3       7.5
spare_trial_23 ``NOR4xp75``  ``spare_4_nor4_2``  7.5       1.1
spare_trial_24 ``INVx2``     ``spare_4_inv_0``   1.1       10.0
============== ============= =================== ========= ==========

``spare_trial_23`` is a ``NOR2x1`` of the mapping on a ``NOR4xp75`` with
inputs C and D on ``spare_4_low``. The reused carries are ``_05711_`` (bits
0 to 21 of ``CREDIT_COUNT``) and ``_05587_`` (bits 0 to 20 of
``UOP_COUNT``).

The spares left free are listed below, in the north band and in all.

============= ========== ========== ========== ==========
Cell          North band North free All        All free
============= ========== ========== ========== ==========
``INVx2``     7          5          11         9
``NAND2x1``   7          6          11         10
``NOR2x1``    7          4          11         8
``NAND4xp75`` 21         19         33         31
``NOR4xp75``  28         23         44         39
other gates   42         42         66         66
``SDFHx1``    7          7          11         11
============= ========== ========== ========== ==========

The other gates are ``BUFx2``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` and
``XOR2x1``, 7 of each in the north band and 11 of each in all, none used.
No spare flop is used.

4 Changed nets
==============

The mapping changes 46 nets: 13 driven by the bound spares, 25 read nets
that gain a spare input or lose loads to one, 6 cluster tie nets that lose
spare inputs, and bit 0's two revision nets. Every tie keeps a net with at
least one other load, and the revision cell's tie-low keeps its own net
with no load. The table below gives, for each kind, the layers of the
routed nets and their wire lengths.

====================== ==== ====================== ======================
Kind                   Nets Layers                 Wire (um)
====================== ==== ====================== ======================
spare outputs          13   M1 to M4, V1 to V3     0.35 to 18.89
read nets              25   M1 to M5, V1 to V4;    3.78 to 13.72; 65.88
                            ``net4797`` keeps its  (``net4797``)
                            M6 jog and V5 vias
cluster tie nets       6    M1 to M4, V1 to V3     2.31 to 10.17
revision nets          2    M1, M2, V1             0 (tie-low), 0.54
====================== ==== ====================== ======================

Every changed net is listed below, as the splice step reports it
(``build/eco/work/routes.tsv``, run release_07). Wire counts the routed
segments' lengths, without vias and patches.

============================================== ============ ==== ================== =========
Net                                            Kind         Pins Layers             Wire (um)
============================================== ============ ==== ================== =========
``eco_01``                                     spare output 2    M1 to M2, V1       1.35
``eco_02``                                     spare output 2    M1 to M3, V1 to V2 2.36
``eco_03``                                     spare output 2    M1 to M2, V1       1.94
``eco_04``                                     spare output 2    M1 to M3, V1 to V2 2.59
``eco_05``                                     spare output 2    M1 to M3, V1 to V2 4.63
``eco_out_0``                                  spare output 2    M1 to M4, V1 to V3 4.95
``eco_06``                                     spare output 2    M1 to M3, V1 to V2 0.77
``eco_07``                                     spare output 2    M1 to M3, V1 to V2 0.35
``eco_08``                                     spare output 2    M1 to M4, V1 to V3 5.99
``eco_09``                                     spare output 2    M1 to M4, V1 to V3 3.37
``eco_10``                                     spare output 2    M1 to M4, V1 to V3 7.65
``eco_11``                                     spare output 2    M1 to M4, V1 to V3 1.48
``eco_out_1``                                  spare output 6    M1 to M4, V1 to V3 18.89
``spare_6_low``                                tie          30   M1 to M3, V1 to V2 6.26
``_00127_``                                    read         6    M1 to M3, V1 to V2 8.28
``_00126_``                                    read         6    M1 to M4, V1 to V3 9.10
``_00125_``                                    read         5    M1 to M4, V1 to V3 6.79
``_00124_``                                    read         5    M1 to M4, V1 to V3 4.48
``_00131_``                                    read         7    M1 to M4, V1 to V3 8.77
``_00130_``                                    read         4    M1 to M3, V1 to V2 10.36
``_00129_``                                    read         4    M1 to M4, V1 to V3 11.27
``_00128_``                                    read         4    M1 to M3, V1 to V2 6.32
``spare_1_low``                                tie          35   M1 to M3, V1 to V2 8.15
``_00122_``                                    read         6    M1 to M3, V1 to V2 6.70
``_00123_``                                    read         7    M1 to M5, V1 to V4 13.72
``spare_6_high``                               tie          9    M1 to M4, V1 to V3 2.31
``_05711_``                                    read         3    M1 to M5, V1 to V4 5.26
``net4797``                                    read         3    M1 to M6, V1 to V5 65.88
``spare_0_low``                                tie          28   M1 to M3, V1 to V2 7.04
``_00095_``                                    read         6    M1 to M4, V1 to V3 6.10
``_00094_``                                    read         7    M1 to M5, V1 to V4 8.35
``_00093_``                                    read         7    M1 to M3, V1 to V2 3.78
``_00092_``                                    read         5    M1 to M4, V1 to V3 9.51
``_00099_``                                    read         6    M1 to M4, V1 to V3 8.09
``_00098_``                                    read         4    M1 to M3, V1 to V2 6.75
``_00097_``                                    read         6    M1 to M4, V1 to V3 7.30
``_00096_``                                    read         5    M1 to M3, V1 to V2 6.14
``spare_4_low``                                tie          33   M1 to M3, V1 to V2 10.17
``_00089_``                                    read         7    M1 to M4, V1 to V3 8.22
``_00090_``                                    read         5    M1 to M4, V1 to V3 6.81
``spare_0_high``                               tie          11   M1 to M3, V1 to V2 3.26
``_05587_``                                    read         3    M1 to M4, V1 to V3 4.84
``_00091_``                                    read         8    M1 to M4, V1 to V3 11.33
``_01822_``                                    read         3    M1 to M5, V1 to V4 13.19
``u_csr_ahb.u_core.g_revision[0].u_cell.low``  revision     1    none               0.00
``u_csr_ahb.u_core.g_revision[0].u_cell.high`` revision     2    M1 to M2, V1       0.54
============================================== ============ ==== ================== =========

``net4797`` (the credit enable to ``_10976_`` and the ``credit_sent``
port buffer) runs 60 um up the spine column on M5 with a jog on M6. It
lost its branch to ``_10976_/B``, 7 shapes from M1 to V4, and gained a
spare input joined to its remaining tree, so its M6 and V5 shapes stay as
released. The routing session ended with no violation of the router's
rules. It reported the 4 markers among cells that the router does not
count, which release 2.0's route stage reports too.

5 Timing of the changed paths
=============================

The table below compares worst setup slack at SS and hold slack at FF
before and after the change, at the registers whose next state it alters
and through the read nets, on the stage's own extraction of each
database. The ``read_data`` registers take ``ID``.

============================== ============ ============ =========== ===========
End points                     Setup before Setup after  Hold before Hold after
============================== ============ ============ =========== ===========
``uop_count[*]/D``             +208.2 ps    +58.2 ps     +50.2 ps    +50.2 ps
``credit_count[*]/D``          +172.8 ps    +103.4 ps    +40.0 ps    +40.0 ps
``read_data[*]/D``             +291.3 ps    +290.3 ps    +28.3 ps    +28.3 ps
read nets, least               +203.0 ps    +58.2 ps     +18.9 ps    +27.2 ps
============================== ============ ============ =========== ===========

The bound spares' output nets read 18.5 to 60.1 ps of slew at SS on
extracted wires, against the 320 ps limit (S2). The whole changed top read
+58.2 ps of setup at SS and +4.5 ps of hold at FF in this step, against
+86.9 and +4.5 ps for release 2.0's route stage.

6 Result
========

The first sign-off run of the change, at commit 98eb580 in the build folder
of this record, passed every group but two: ``levels``, since the lane's
own sign-off had not run in that folder, and ``record``, since
``runs/signoff.csv`` held no row of the change yet. Its setup slack at SS
was +69.6 ps (``uop_count[1]`` to ``uop_count[30]``) and its hold slack at
FF +3.5 ps. The frozen items passed with 0 changes each, and the goals read
0 cells added, removed, resized and moved and 46 nets rerouted, against at
most 46. Without the lane's run its ``ir`` check counted no lane power
(4.46 mW in all) and passed, so that figure is not the change's. The
release run of the change is ``runs/release_07.rst``.

.. image:: eco_03_north_band.png
   :width: 600

The picture shows the north band of the changed top with the bound spares,
the free spares and the changed nets, ``net4797`` leaving southward.
