.. ===========================================================================
.. scan_shift_01.rst : scan shift through every chain, lane and top
.. ===========================================================================

=====================================================
scan_shift_01 : scan shift through every chain
=====================================================

1 Run
=====

Each chain is first traced in the placed netlist, from its ``scan_in`` bit
through the scan inputs and QN outputs of the scan flops, and through any
buffers and inverters, to the ``scan_out`` bit it reaches. The trace gives the
chain length and its inversions, one for each scan flop (SDFH has only QN)
and one for each inverter, and lists every flop outside the chains. The
simulator then shifts a pseudo-random pattern into every chain with
``scan_en`` at 1 (and ``scan_mode`` at 1 at the top), both clocks at 100 MHz,
from an all-unknown start. A chain passes when its output stays unknown for
exactly its length in shifts and then follows the pattern, with the
polarity that the trace gives, for the rest of the run (64 more shifts).

The netlists come from a clean flow run of commit 014cbc5 in a build folder
of its own (``make BUILD=DIR lane-place lane-scan-sim lane-abstract top-place
top-scan-sim``). The lane is simulated from ``5_place.v``. The top is
simulated from a netlist written from its placed DEF, with the lane's
``5_place.v`` in all eight lanes.

2 Result
========

Every chain passes at both levels. The chains are summarized below.

======= ======= ============================== ========= ======= =======
Level   Chains  Length (flops)                 In chains Outside Run (s)
======= ======= ============================== ========= ======= =======
lane    4       974, 974, 974, 975             3,897     0       0.4
top     33      1,030 to 1,033 (0 to 31), 81   33,110    6       2.0
======= ======= ============================== ========= ======= =======

The six flops outside the top's chains are the reset synchronizers, the only
ones allowed there:

.. code-block:: text

   u_core_reset.u_reset_sync.u_stage1 (DFFASRHQNx1_ASAP7_75t_R)
   u_core_reset.u_reset_sync.u_stage2 (DFFASRHQNx1_ASAP7_75t_R)
   u_csr_ahb.u_fabric.u_core_reset_sync.u_stage1 (DFFASRHQNx1_ASAP7_75t_R)
   u_csr_ahb.u_fabric.u_core_reset_sync.u_stage2 (DFFASRHQNx1_ASAP7_75t_R)
   u_csr_ahb.u_fabric.u_fabric_reset_sync.u_stage1 (DFFASRHQNx1_ASAP7_75t_R)
   u_csr_ahb.u_fabric.u_fabric_reset_sync.u_stage2 (DFFASRHQNx1_ASAP7_75t_R)

A chain of odd length arrives inverted, as its count of QN stages is odd.

3 Failures on bad inputs
========================

Two copies of the lane's ``5_place.v`` were made wrong on purpose. In the
first, the scan input of ``lane_rst_n`` was moved to the net of its
predecessor's scan input, so that chain 3 forks there. The trace stopped
before simulation:

.. code-block:: text

   scan: chain  3  scan_in[3]     None           length   800  ...
   scan: flops outside the chains 175

In the second, the scan enable of ``u_wcb.gen_entry[10].data_q[61]`` was tied
to 0. The trace still passes, since it follows scan inputs only, but the flop
loads its unknown functional input and chain 0 never delivers the pattern:

.. code-block:: text

   SCAN chain 0 shift 974: x, expected 1
   SCAN chain 0 length 974 true arrived after -1 shifts, 0 known early, 66 wrong after: FAIL
   lane_scan: FAIL in 0.5 s (exit 1, log build/netsim/lane_scan/sim.log)

4 Not checked
=============

Both clocks run from one shift clock, so the run does not show that a chain
keeps to one clock domain. Capture cycles, shift timing and the netlists after
clock tree synthesis and routing were not simulated. The cell models are the
kit's regular-threshold models, renamed for the other thresholds.
