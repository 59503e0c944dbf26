.. ===========================================================================
.. repeat_01.rst : product sums of release 3.0 against other builds
.. ===========================================================================

=====================================================
repeat_01 : release 3.0 products against other builds
=====================================================

1 Run
=====

Run release_08 found the top's merged GDS of release 3.0 (folder
``rel30``) different from that of folder ``g5``, although the top's DEF,
netlist and SPEF of the two are byte-equal and both merged the same lane
GDS. This run finds the cause, runs the top's GDS step again on release
3.0's inputs and compares every product of both levels by SHA-256.

The lane and top folders of ``rel30`` were copied into a build folder of
this run's own, and ``make -n top-gds`` then listed nothing. The GDS was
removed and ``make top-gds`` ran twice at commit 649fd54, each time in
58 s on one thread. The step also ran once on ``g5``'s own top DEF, lane
GDS and lane LEF, writing into this run's folder.

2 Cause
=======

The GDS in ``g5`` is not a product of ``g5``'s DEF. It is byte-equal to the
GDS of folder ``g4`` (245097172d74d012), from which ``g5`` was copied, and
its log names ``g4``'s files:

.. code-block:: text

   gds: vsu_lane takes the layout of /var/cache/noyon-vsu/g4/lane/6_final.gds
   gds: /var/cache/noyon-vsu/g4/top/6_final.gds, top cell noyon_vsu, 261 cells

``g5``'s top build ran from the floorplan to the routed picture and not to
the GDS, so the copied file stayed. Its time stamp is older than ``g5``'s
DEF, and ``make top-gds`` there would have rebuilt it. The lane GDS is not
the cause, since ``rel30``, ``g5``, ``g4`` and ``b30`` hold the same one.

The two files were compared with KLayout's Python module. The following
table gives what was compared.

=========================== ===================== =====================
Item                        rel30                 g5
=========================== ===================== =====================
Header dates, library name  all zero, LIB         all zero, LIB
Database unit               0.00025 um            0.00025 um
Cells                       252                   261
Kit cells of one file only  6                     15
Placed instances, top cell  911,839               912,869
Components in the DEF read  911,839 (rel30)       912,869 (g4)
Cells below the top         equal                 equal
=========================== ===================== =====================

Every cell that both files hold, the lane's own tree included, has the same
shapes on every layer, the same instances and the same box. Only the top
cell differs, and its instances and properties match the DEF of ``g4``.
The cells' order differs only because the two files hold different kit
cells. Neither file has time stamps.

3 Result
========

Both runs of the top's GDS step, and the run on ``g5``'s inputs, wrote
c3d900a944dd1af1, which is release 3.0's sum. The step therefore repeats
on the same inputs, also with its files under another path, and neither
``flow/top/gds.py`` nor its make lines were changed.

========================================== ==================
GDS                                        SHA-256 (first 16)
========================================== ==================
rel30, release_08                          c3d900a944dd1af1
g5, as found (g4's file)                   245097172d74d012
This run, first make top-gds               c3d900a944dd1af1
This run, second make top-gds              c3d900a944dd1af1
This run, from g5's DEF and lane GDS       c3d900a944dd1af1
========================================== ==================

The following table gives the sums of every product of both levels (first
16 hex digits). ``g5``'s lane folder is a copy of ``b30``'s, with every
file's size and time stamp equal, so the lane has two builds here,
``rel30`` and ``b30``. Folder ``b30`` holds an earlier top built from
other files, whose sums are not compared, and no lane SPEF.

============================= ================ ================ ================
Product                       rel30            g5               b30
============================= ================ ================ ================
lane/6_final.def              24c05c6286dbd394 24c05c6286dbd394 24c05c6286dbd394
lane/6_final.v                cfa82dbf05cd81d6 cfa82dbf05cd81d6 cfa82dbf05cd81d6
lane/6_final.gds              5f8bdc1174931610 5f8bdc1174931610 5f8bdc1174931610
lane/abstract/vsu_lane.lef    0f1a703b6d5b3c1a 0f1a703b6d5b3c1a 0f1a703b6d5b3c1a
lane/abstract/vsu_lane_ss.lib 79e486791d0dbdc4 79e486791d0dbdc4 79e486791d0dbdc4
lane/abstract/vsu_lane_tt.lib 88433fed6e982fb5 88433fed6e982fb5 88433fed6e982fb5
lane/abstract/vsu_lane_ff.lib e4563d25e2e419ec e4563d25e2e419ec e4563d25e2e419ec
top/flat/vsu_lane.spef        ccdd8d97a04da0fe ccdd8d97a04da0fe n/a
top/6_final.def               d8bcd514641c8d74 d8bcd514641c8d74 not compared
top/6_final.v                 aa808ce2d7cbe390 aa808ce2d7cbe390 not compared
top/6_final.spef              e3975a3798d62c45 e3975a3798d62c45 not compared
top/6_final.gds               c3d900a944dd1af1 245097172d74d012 not compared
top/abstract/noyon_vsu.lef    94eb959aa591d91c 94eb959aa591d91c n/a
top/abstract/noyon_vsu_ss.lib 76a6244b3d3db232 76a6244b3d3db232 n/a
top/abstract/noyon_vsu_tt.lib eedb4cbb9efedddb eedb4cbb9efedddb n/a
top/abstract/noyon_vsu_ff.lib 94e462dfd519e348 94e462dfd519e348 n/a
============================= ================ ================ ================

Every product repeats but ``g5``'s top GDS, whose cause is section 2. The
lane's abstract SDC files, raw LEF and insertion tables are equal too.

4 Not checked
=============

No top was rebuilt from the floorplan here, so the top's DEF, netlist, SPEF
and views repeat between two builds only (``rel30`` and ``g5``). The lane
repeats between ``rel30`` and ``b30``. The GDS files were not compared by
an XOR of their shapes, since the sums of this run's rebuilds equal
release 3.0's.
