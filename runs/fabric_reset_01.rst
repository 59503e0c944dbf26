.. ===========================================================================
.. fabric_reset_01.rst : fabric reset read as data by the request registers
.. ===========================================================================

====================================================================
fabric_reset_01 : the fabric reset at the AHB slave's request toggle
====================================================================

1 Fault
=======

Release 3.2's AHB slave (``csr_fabric``, design commit ed36d1c) decided the
request toggle as ``request_loaded & fabric_reset_n``, where
``fabric_reset_n`` is the fabric reset synchronizer's output and falls at
once with ``hresetn``. Two registers load the next request state at the same
edge: ``request_state``, the slave's own copy, and ``u_request``, the request
towards the core side. When ``hresetn`` fell inside the capture window of the
toggling edge, ``u_request`` could take the toggle and ``request_state`` not.
At the next edge ``u_request`` loaded the state computed from
``request_state`` and toggled back. The core side saw two request changes one
``hclk`` period apart and performed the held write twice. With a write of 1
to ``STATUS`` and an ``ILLEGAL`` event between the two performances, the
second cleared the bit, so ``STATUS.ILLEGAL`` read 0 after the reset
(interface, section 4: a write that had opened takes effect exactly once;
section 6.1: an error that meets its clear is kept).

2 Repair
========

========= ================================================ ==========================================
Commit    Change                                           Outcome
========= ================================================ ==========================================
32bbd7c   ``u_fabric_sample``, a ``DFFLQNx1``, samples     ``make sim`` passes. The split test's
          ``fabric_reset_n`` at each falling ``hclk`` edge fabric group passes (below). The top's
          and the toggle reads only its output, which has  sign-off crossing check failed
          settled half a period before the toggling edge   ``reset/hresetn`` on 41 register pins
                                                           (build b40, see section 4).
(none)    the data phase registers reset from the falling- ``make sim`` failed ``test=reset_fabric``
          edge sample as well                              on 2 errors (slave not idle in fabric
                                                           reset): the locked bench drops ``hresetn``
                                                           after a falling edge and wants the slave
                                                           idle from the second rising edge. Not
                                                           committed.
f2742c5   the fabric reset's scan bypass is an             ``make sim`` passes. The top's crossing
          instantiated ``AO22x1`` behind the               check passes 10 of 10 items (build b40,
          synchronizer, which is built without bypass      before release_12).
========= ================================================ ==========================================

A fall of ``hresetn`` just before the loading edge, which can corrupt the
write data, is seen cleanly by the falling-edge sample half a period later,
so that write is still dropped. A fall after that falling edge finds the
request opened at the next rising edge, and the write takes effect once. The
data phase registers and the read data register keep the fabric reset
synchronizer's output as their synchronous reset; specification section 6.3
names these reads and why they do no harm.

3 Test that fails before the repair
===================================

``make core-reset-split`` gained the group ``fabric``. ``hresetn`` falls 2 to
58 ps (step 2) before each of the rising edges 1 to 8 and each of the falling
edges 1 to 8 of a write's data phase, with the core domain running, and is
released 4 cycles later. Each fall is run with a write of ``SCRATCH`` and with
a write of 1 to ``STATUS`` after ``ILLEGAL`` was set, with an ``ILLEGAL``
event at the ``clk`` edge after the write's first performance (928 trials).
The group counts performances at the core side's acknowledge register and
misses on more than one, on ``SCRATCH`` holding neither its old nor the
written value, on ``ILLEGAL`` reading 0 afterwards, and on any later access
that does not end OKAY with the right data. The flop models now resolve a
change of D inside the 60 ps window to the value held at the window's start
or to the new D, each flop by itself. The old model chose between the flop's
state and the new D, and could not capture the value held before a late
change back to the flop's state.

``make core-reset-split-faults`` runs the group on release 3.2's file
(``tests/cases/fabric_reset_toggle_split.patch``) and passes only when it
misses. At commit 593025c, one seed after the other, 4 threads, build b40:

====================================== =============== =============== ===============
Run                                    Seed 1          Seed 2          Seed 3
====================================== =============== =============== ===============
Repair: fabric trials, misses          928, 0          928, 0          928, 0
Repair: writes once / dropped          791 / 137       781 / 147       779 / 149
Release 3.2: double performances       12              10              21
Release 3.2: lost ``ILLEGAL`` events   8               4               12
Release 3.1: missed trials, short      245, 1,271      227, 1,260      235, 1,266
====================================== =============== =============== ===============

Every miss on release 3.2 has the fall just before rising edge 2 of the data
phase, the toggling edge. The other groups (long, short and double core
reset trials) pass at all three seeds with the new flop model, and the
earlier fault cases still fail as they must.

4 Checks of the resets
======================

``scripts/reset_reads.py`` now follows the fabric reset synchronizer's output
as well as the core reset's, and passes registers named by ``--named``. A
named pattern that matches nothing fails the check.

.. code-block:: text

   HEAD's top (6_final.v)   PASS, 41 register pins reached from 3 sources, ... or one of 39 named reads
   release 3.1's slave      FAIL, 39 register pins read an asynchronously asserted reset as data
   release 3.2's slave      FAIL, 2 register pins read an asynchronously asserted reset as data
                            (request_state and u_request, with the same named list)

On 32bbd7c's top the sign-off crossing check failed:

.. code-block:: text

   fail reset/hresetn: hresetn to u_csr_ahb.u_fabric.error_first: stage 1 of 2 (u_csr_ahb.u_fabric.error_first)
   must feed one flip-flop of its own clock and nothing else, ...

Synthesis had built the synchronizer's bypass multiplexer as
``OA222(~scan_mode | ~hresetn, scan_mode | qn, ~hresetn | qn)``. With
``scan_mode`` at 0 the output no longer depends on ``hresetn``, but the third,
redundant term still passes it, and the check propagates constants gate by
gate. Release 3.2's synthesis had built the same multiplexer as an ``AO32``
that ``scan_mode`` closes. The instantiated ``AO22x1`` of f2742c5 takes
``hresetn`` beside ``scan_mode`` at its first gate whatever synthesis does
with the rest.

5 Layout
========

The top is a new run of the layout scripts from synthesis. The lane is
unchanged. The first placement of 32bbd7c left a register 51.4 um from the
nearest spare cluster (floorplan check ``top_spare_reach``, limit 46.5 um),
where release 3.2's final top had left 42.1 um: the clusters outside the north
band stood where the register mean put them, 87 um apart at the column's
foot. They now stand on an even grid along the bins' span (91fa1a4, e0b2b41).
The first form of that change moved them towards their farthest bins and
settled at 58.5 um on f2742c5's top. With the grid the routed top of build b40
reads 44.3 um.

6 Not covered
=============

- The split test runs at zero delay on ``csr_ahb`` alone, with no hold
  window and no metastability lasting past the window.
- A fall after the falling edge that precedes the toggling edge opens the
  write. The falling-edge sample leaves half a period, not a whole one, for a
  metastable state to settle.
- The bench finds the acknowledge register by its synthesized name. A double
  write of ``SCRATCH`` looks like a single one at the ports, so only that
  count shows it.
- The master drops its write data to 0 at the fall, the reset always lasts 4
  cycles, the release is never raced, and the phase between ``hclk`` and
  ``clk`` drifts from trial to trial without being swept.
- ``u_fabric_sample`` is outside the scan chains, as the synchronizer
  registers are.
