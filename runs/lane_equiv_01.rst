.. ===========================================================================
.. lane_equiv_01.rst : lane netlists against the lane RTL
.. ===========================================================================

=====================================================
lane_equiv_01 : lane netlists against the lane RTL
=====================================================

1 Run
=====

The equivalence check proves two lane netlists against the lane RTL with the
SRAM macros compared at their pins: the synthesized netlist ``1_synth.v`` and
the netlist after placement ``5_place.v``, which holds the scan flops and the
stitched chains. The placed netlist is compared in functional mode, with
``scan_en`` held at 0 and ``scan_out`` taken off both designs. The inner
stages of a repeated synthesis guide both proofs. The RTL is that of commit
014cbc5, with the landing register on the ring input. The netlists come from
a clean flow run on that RTL in a build folder of its own (``make
BUILD=DIR lane-place lane-equiv``).

2 Result
========

Both netlists are equivalent to the RTL. Each proof ends with a certificate
that the checker accepted.

============== ========== ==== ======== ========= ======= ==========
Netlist        Verdict    Exit Wall (s) Registers Outputs Macro pins
============== ========== ==== ======== ========= ======= ==========
``1_synth.v``  EQUIVALENT 0    3.5      3,912     502     584
``5_place.v``  EQUIVALENT 0    4.9      3,912     498     584
============== ========== ==== ======== ========= ======= ==========

The register count includes the 15 clock gates. The placed netlist has 1,280
tap cells, which carry no logic and are dropped. The whole target, with the
repeated synthesis and both references, takes about 16 s on 4 threads.

3 Failures on bad inputs
========================

The first attempt paired a netlist with RTL that had changed after it was
synthesized. The check ended undecided, with no relation found between the
registers, and the target failed.

Two netlists were then made wrong on purpose by turning the first AND2 cell
into an OR2 cell, once in ``1_synth.v`` and once in ``5_place.v``. Both
checks ended not equivalent (exit 1), with the first macro write enable
``u_bank0.u_sram_lo.u_macro.wen_in`` among the differing points, and the
target reported a failure for each.

4 Not checked
=============

Scan shift is left to the scan shift simulation. The proof lets registers be
merged or renamed (mode ``replace``), since register names do not pair one to
one between the RTL and the netlists. Glitches and clock-domain crossings are
not judged, and the lane has one clock. The netlists after clock tree
synthesis and routing were not compared in this run.
