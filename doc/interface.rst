.. ===========================================================================
.. interface.rst : ports, registers and outcomes seen at them
.. ===========================================================================

=========================
Noyon-VSU interface
=========================

1 Overview
==========

Noyon-VSU connects to the core's issue stage on the north edge, to eight
arithmetic partitions on the west and east edges, and to the fabric by a
32-bit AHB-Lite slave. All core ports are timed to ``clk`` (0.937 ns) and the
AHB-Lite ports to ``hclk`` (2.5 ns). Each output is driven by a register,
and each handshake output is also gated by the reset of the logic behind it.
Field layouts of the micro-op, the operand and result words and the credit
word are given in the Noyon-VSU specification, sections 3.1 and 4. This
document states what is seen at the ports and what follows when requests meet
on one register, bank or address.

2 Handshakes
============

2.1 Micro-op issue
------------------

A micro-op is transferred at each ``clk`` edge at which ``issue_valid`` and
``issue_ready`` are both 1. ``issue_uop`` must be stable while
``issue_valid`` is 1 and ``issue_ready`` is 0, and ``issue_valid`` may not
fall before the transfer. ``issue_ready`` is 1 when the issue queue has room,
``CTRL.ISSUE_EN`` is 1 and the core domain is out of reset. It does not
depend on ``issue_valid`` in the same cycle.

2.2 Chaining credits
--------------------

``credit_return`` carries one credit in each cycle in which bit 0 is 1. Every
accepted micro-op that writes a register (a vector op with ``wr``, or a
slide) returns exactly 8 credits, one for each row of its destination. A row
is credited once all eight lanes have written it. Credits of one micro-op
come in any row order, and credits of different micro-ops may interleave. A
rejected micro-op returns none.

2.3 Operand output
------------------

Each lane sends an operand word in each cycle in which ``laneN_opnd_valid``
is 1; there is no ready. The lane holds 4 credits after reset, spends one per
word, and regains one in each cycle in which ``laneN_opnd_credit`` is 1. The
receiver must never return more credits than it was sent words, plus 4. Words
of one vector op come in order: the 8 rows of ``vs1``, then the 8 rows of
``vs2``. Vector ops are served in the order of acceptance.

2.4 Result input
----------------

A result word is transferred at each edge at which ``laneN_rslt_valid`` and
``laneN_rslt_ready`` are both 1. ``laneN_rslt_ready`` depends only on the
lane's two-entry skid buffer, never on credits. Each lane must return exactly
one result for each of the 8 rows of an open destination, with bit 7 of the
tag 0 and bits 6:0 equal to the tag of the vector op that opened it.

3 Outcomes where requests meet
==============================

The outcomes below hold at the ports. Cases that the sequencer keeps apart
never meet in a bank.

====================================================== ===========================================================
Case                                                   Outcome
====================================================== ===========================================================
Operand read of a register that an earlier micro-op    The read waits until that writer has returned all 8
writes                                                 credits. It reads the new data.
Micro-op writing a register that an earlier vector op  The writer waits until every lane has read its operands,
or slide still reads                                   however long the operand credits are withheld.
Two micro-ops writing one register                     The second waits until the first has returned all 8
                                                       credits.
Result for a register that a slide has open, or for    Written into the bank, not counted, ``RESULT_ERR`` set.
a register with no open writer, or with another tag    The register's contents are then undefined.
Two results for one row of one lane                    Both written in order of transfer; counted once.
Result and slide write to one bank in the same cycle   The slide writes first; the result waits in the skid
                                                       buffer, and ``laneN_rslt_ready`` may fall.
Two slides in flight                                   Each completes as if alone. Their credits may
                                                       interleave.
Slide with ``vs1`` equal to ``vd``                     Rejected: ``OVERLAP`` set, no effect, no credit.
Error bit set in the cycle of a write of 1 to it       It stays set.
AHB access while the core domain is in reset           ERROR response.
AHB write open when the core reset asserts             ERROR response. The write may or may not have taken
                                                       effect.
AHB write open when the fabric reset asserts           No response (the bus is in reset). The write takes
                                                       effect exactly once.
AHB read open when the fabric reset asserts            No response. The read has no side effect.
``CTRL.ISSUE_EN`` cleared while ``issue_valid`` is 1   Micro-ops accepted before the write completes are
                                                       processed; ``issue_ready`` is 0 from the second
                                                       ``clk`` edge after the write takes effect.
====================================================== ===========================================================

4 Reset at the ports
====================

The edges of the core reset are defined in the specification, section 6.1.
The table below lists what each port shows from the edge at which the core
domain enters reset until the first edge after release at which a transfer
can occur.

========================= ===============================================
Port                      Value in reset
========================= ===============================================
``issue_ready``           0
``credit_return``         all bits 0
``laneN_opnd_valid``      0
``laneN_rslt_ready``      0
``laneN_opnd_data``       undefined
``ahb_hreadyout``         as normal; every access ends with ERROR
========================= ===============================================

In a fabric reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
``ahb_hrdata`` is undefined, and all core ports behave as normal.

5 Registers
===========

The register map and its reset values are in the specification, section 7.
An access takes about three ``hclk`` cycles plus two ``clk`` cycles of wait
states, since the request and the acknowledge each pass a two-flop
synchronizer.
