.. ===========================================================================
.. reset_x_01.rst : four-state reset of the top from an unknown start
.. ===========================================================================

=====================================================
reset_x_01 : control outputs after reset
=====================================================

1 Run
=====

The top's RTL runs in the four-state simulator from an all-unknown start,
with the project's SRAM and kit cell models and every data input idle. Both
resets fall 0.1 ns after the start, with ``clk`` at 0.937 ns and ``hclk`` at
2.5 ns running. Each reset is held for four edges of its own clock (E1 to E4,
the edge at which the logic takes its reset values) and rises at the next
falling edge. Every control output is read in the middle of each cycle of its
own clock, from E4 through the release (R5 for the core, R2 for the fabric)
and 800 ns of idle after both releases: ``issue_ready``, ``credit_return``,
every ``laneN_opnd_valid`` and ``laneN_rslt_ready`` and ``scan_out`` on
``clk``, ``ahb_hreadyout`` and ``ahb_hresp`` on ``hclk``. The RTL is that of
commit 014cbc5 (``make reset-x``).

2 Result
========

No control output is unknown at any read.

.. code-block:: text

   RESET_X core: E4 at 3.283 ns
   RESET_X core: released, R5 at 7.973 ns
   RESET_X fabric: E4 at 9.060 ns
   RESET_X fabric: released, R2 at 14.060 ns
   RESET_X all control outputs known from E4 through 800 ns of idle
   RESET_X PASS
   reset-x: PASS in 0.1 s

3 Failure on a bad input
========================

In a copy of the RTL the reset of the issue queue's ``count`` was removed in
``issue_port``. The count then stays unknown, and so do the ready flag built
from it and the operand reads behind the dispatch:

.. code-block:: text

   RESET_X issue_ready unknown 858 times, first at 9.380 ns (after release from R5) as x
   RESET_X lane0_opnd_valid unknown 851 times, first at 15.946 ns (after release from R5) as x
   ERROR: tb/reset_x/reset_x_tb.sv:225: RESET_X FAIL

4 Not checked
=============

Only the minimum reset of four edges of each clock, with both resets
together, was run. A reset of one domain alone, a reset in mid-traffic and
an access in the first cycle after release are left to the top-level
testbench. Data outputs (``credit_return`` aside) are not read, and the
netlists were not run.
