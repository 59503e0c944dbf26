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
AHB-Lite ports to ``hclk`` (2.5 ns). Every output is driven by a register,
and each handshake output is also gated by the reset of the logic behind it.
The micro-op format and what each micro-op does are given in the Noyon-VSU
specification, section 3.

2 Ports
=======

The top-level ports are listed below.

======================== ===== ======== ====== ==================================
Port                     Dir   Width    Clock  Meaning
======================== ===== ======== ====== ==================================
``clk``                  in    1               core clock
``rst_n``                in    1               core reset, active low
``hclk``                 in    1               fabric clock
``hresetn``              in    1               fabric reset, active low
``issue_valid``          in    1        clk    micro-op valid
``issue_ready``          out   1        clk    micro-op accepted
``issue_uop``            in    96       clk    micro-op
``credit_return``        out   16       clk    chaining credit
``ahb_hsel``             in    1        hclk   slave selected
``ahb_haddr``            in    32       hclk   address; bits 7:0 decoded
``ahb_htrans``           in    2        hclk   transfer type
``ahb_hwrite``           in    1        hclk   write
``ahb_hsize``            in    3        hclk   transfer size
``ahb_hburst``           in    3        hclk   not used
``ahb_hprot``            in    4        hclk   not used
``ahb_hmastlock``        in    1        hclk   not used
``ahb_hwdata``           in    32       hclk   write data
``ahb_hready``           in    1        hclk   bus ready
``ahb_hreadyout``        out   1        hclk   slave ready
``ahb_hrdata``           out   32       hclk   read data
``ahb_hresp``            out   1        hclk   error response
``laneN_opnd_valid``     out   1        clk    operand word valid
``laneN_opnd_data``      out   144      clk    bits 127:0 data, 143:128 byte valid
``laneN_opnd_credit``    in    1        clk    one operand credit returned
``laneN_rslt_valid``     in    1        clk    result word valid
``laneN_rslt_ready``     out   1        clk    result word accepted
``laneN_rslt_data``      in    160      clk    result word
``scan_en``              in    1        both   scan shift enable
``scan_mode``            in    1        both   test mode
``scan_in``              in    33       both   chain inputs
``scan_out``             out   33       both   chain outputs
======================== ===== ======== ====== ==================================

The result word's fields are listed below.

========= ============================
Bits      Field
========= ============================
127:0     data
143:128   byte enables
148:144   register
151:149   row
159:152   tag (bit 7 is 0)
========= ============================

The credit word's fields are listed below.

========= ============================
Bits      Field
========= ============================
0         valid
5:1       register
8:6       row
15:9      micro-op tag
========= ============================

3 Handshakes
============

3.1 Micro-op issue
------------------

A micro-op is transferred at each ``clk`` edge at which ``issue_valid`` and
``issue_ready`` are both 1. ``issue_uop`` must be stable while
``issue_valid`` is 1 and ``issue_ready`` is 0, and ``issue_valid`` may not
fall before the transfer. ``issue_ready`` is 1 when the issue queue has room,
``CTRL.ISSUE_EN`` is 1 and the core domain is out of reset. It does not
depend on ``issue_valid`` in the same cycle, and it takes one cycle longer to
rise than the queue takes to empty a place.

3.2 Chaining credits
--------------------

``credit_return`` carries one credit in each cycle in which bit 0 is 1. Every
accepted micro-op that writes a register (a vector op with ``wr``, or a
slide) returns exactly 8 credits, one for each row of its destination. A row
is credited once all eight lanes have written it. Credits of one micro-op
come in any row order, and credits of different micro-ops may interleave. A
rejected micro-op returns none.

3.3 Operand output
------------------

Each lane sends an operand word in each cycle in which ``laneN_opnd_valid``
is 1. There is no ready. The lane holds 4 credits after reset, spends one per
word, and regains one in each cycle in which ``laneN_opnd_credit`` is 1. The
receiver must never hold more than 4 credits' worth of returns outstanding.
Words of one vector op come in order: the 8 rows of ``vs1``, then the 8 rows
of ``vs2``. A vector op without reads sends one marker word, with data 0 and
all byte-valid bits 0. Vector ops are served in the order of acceptance.

The receiver returns a credit when it has stored a word, not when it has used
it, so pairing ``vs1`` with ``vs2`` needs room for the 8 rows of ``vs1``. At
a core reset the receiver drops the credits that it owes. The lane holds 4
again from E4, and credits are returned from R6 on only for words sent after
the release.

3.4 Result input
----------------

A result word is transferred at each edge at which ``laneN_rslt_valid`` and
``laneN_rslt_ready`` are both 1. ``laneN_rslt_ready`` depends only on the
lane's two-entry skid buffer, never on credits. Each lane must return exactly
one result for each of the 8 rows of an open destination, with bit 7 of the
tag 0 and bits 6:0 equal to the tag of the vector op that opened it. The
result of row m may be sent to a lane only after that lane has sent every
operand word of row m of the op (of ``vs1`` and of ``vs2``), or its marker
word.

4 Outcomes where requests meet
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
Vector op whose ``vd`` equals ``vs1`` or ``vs2``       Each row is read before its result can arrive (section
                                                       3.4), so the op reads the old data.
Result for a register that a slide has open, or for    Written into the bank, not counted, ``RESULT_ERR`` set.
a register with no open writer, or with another tag    The register's contents are then undefined.
Two results for one row of one lane                    Both written in order of transfer; counted once.
Result and slide write to one bank in the same cycle   The slide writes first; the result waits in the skid
                                                       buffer, and ``laneN_rslt_ready`` may fall.
Two or three slides in flight                          Each completes as if alone. Their credits may
                                                       interleave.
Slide with ``vs1`` equal to ``vd``                     Rejected: ``OVERLAP`` set, no effect, no credit.
Micro-op with several faults                           Rejected once; ``ILLEGAL`` takes precedence over
                                                       ``OVERLAP``.
Error bit set at the access edge of a write of 1       The set wins and the bit stays set (section 6.1).
``RESULT_ERR`` set at the access edge of a write of 1  The bit stays set, and ``ERR_INFO`` is loaded from the
to it (release 1.2)                                    result that sets it, with ``VALID`` 1. The fields held
                                                       before the clear are lost (section 6.1).
Results that set ``RESULT_ERR`` on two lanes at one    While ``VALID`` is 0, ``ERR_INFO`` is loaded from the
edge (release 1.2)                                     lower lane's result. The other shows only in the bit.
Result that waits in the skid buffer before it sets    Ordered by the edge at which it sets the bit, R + 4 plus
``RESULT_ERR`` (release 1.2)                           the wait. With ``VALID`` 0, a higher lane's result
                                                       transferred at the same edge without a wait sets the
                                                       bit first and is the one loaded into ``ERR_INFO``.
Core reset with ``ERR_INFO`` loaded (release 1.2)      ``ERR_INFO`` and ``RESULT_ERR`` are 0 from edge E4
                                                       (specification, section 6.1) and read 0 after release.
                                                       Accesses during the reset end with ERROR.
Fabric reset alone with ``ERR_INFO`` loaded (release   ``ERR_INFO`` and ``RESULT_ERR`` keep their values, and
1.2)                                                   results go on setting and loading them as usual.
Micro-op accepted, or credit sent, while its counter   The counter stays at 0xFFFF_FFFF, and the micro-op or
reads 0xFFFF_FFFF (release 2.1 and 3.0)                credit is handled as usual. Release 2.0 wrapped to 0.
Core reset with a counter at 0xFFFF_FFFF (release      ``UOP_COUNT`` and ``CREDIT_COUNT`` are 0 from edge E4
2.1 and 3.0)                                           and count again from the release. A fabric reset alone
                                                       leaves them.
AHB access while the core domain is in reset           ERROR response after one wait state, for an address
                                                       phase from the second ``hclk`` edge after E3 up to the
                                                       edge after the release that section 5 gives.
AHB access open when the core reset asserts            An access whose OKAY has not begun (``ahb_hreadyout``
                                                       low) at the third ``hclk`` edge after ``core_rst_n``
                                                       falls (E3), or the fourth when a synchronizer resolves
                                                       late, ends with ERROR from that edge. One whose OKAY
                                                       began at an earlier edge completes, and a write that it
                                                       made is cleared at E4.
AHB write open when the fabric reset asserts           No response (the bus is in reset). A write whose
                                                       request had opened takes effect exactly once; one
                                                       still waiting to open is dropped. The slave loads
                                                       the write data at the end of the data phase's first
                                                       cycle (later only while a request opened before a
                                                       fabric reset is still open) and opens the request at
                                                       the next ``hclk`` edge, unless ``hresetn`` has fallen
                                                       before the falling edge between the two.
AHB read open when the fabric reset asserts            No response. The read has no side effect.
``CTRL.ISSUE_EN`` cleared while ``issue_valid`` is 1   Micro-ops accepted up to the ``clk`` edge after the
                                                       core loads ``CTRL`` are processed; ``issue_ready`` is 0
                                                       from that edge.
====================================================== ===========================================================

5 Reset at the ports
====================

The edges of each reset are defined in the specification, section 6. The
table below lists what each port shows while the core domain is in reset,
from edge E3 until the release edge R5.

========================= ===============================================
Port                      Value in core reset
========================= ===============================================
``issue_ready``           0
``credit_return``         all bits 0
``laneN_opnd_valid``      0
``laneN_rslt_ready``      0
``laneN_opnd_data``       undefined
``ahb_hreadyout``         as normal, and every access ends with ERROR
========================= ===============================================

The AHB slave sees the release later than the core domain. An address phase
at the second ``hclk`` edge after R5 or later is served, and one at an
earlier edge ends with ERROR. When a synchronizer resolves late, the first
address phase served is one or two edges later. After a core reset so short that no
``hclk`` edge samples it, the first address phase served is at the third
edge after R5.

In a fabric reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
``ahb_hrdata`` is 0 from the first ``hclk`` edge after ``hresetn`` falls, or
from the second when the fall meets that edge. Until then ``ahb_hrdata`` can
still show the last read data, and after a fall that meets the edge each of
its bits can show 0, the last read data or that of a read ending at the
edge. All core ports behave as normal. The first
access that counts after a fabric reset has its address phase in the cycle
after the second ``hclk`` edge following the rise of ``hresetn``. An address
phase before that gets OKAY with no wait state and is ignored.

6 Registers
===========

The registers sit in the core domain behind the AHB-Lite slave. Accesses
must be words (``ahb_hsize`` of 2) at word addresses. The slave decodes
``ahb_haddr[7:0]``, treats SEQ as NONSEQ and gives IDLE and BUSY transfers
OKAY with no wait state. An access to an unlisted address or of another size
ends with the two-cycle ERROR response with no wait state before it. An access
while the core domain is in reset ends with it after one wait state. Every
other access ends with OKAY after 5 or 6 ``hclk`` wait states (7 when a
synchronizer resolves late), since the request and the acknowledge each pass
a two-flop synchronizer. Writes to
read-only registers end with OKAY and change nothing, and unused bits read 0.
``ahb_hrdata`` keeps the last read data through writes and errors.
``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 whenever the slave has no data
phase of its own.

In release 1.2 the listed offsets run from 0x00 to 0x18 (word indices 0 to
6), so 0x1C to 0xFC end with ERROR. Release 1.1 listed 0x00 to 0x14 and
ended an access to 0x18 with ERROR as well.

The registers are listed below.

======= ================ ====== ============ ==============================================
Offset  Name             Access Reset        Meaning
======= ================ ====== ============ ==============================================
0x00    ``ID``           RO     0x5653_5530  bits 31:8 design identifier 0x56_53_55,
                                             bits 7:0 revision (releases 3.0 to 3.3: 0x30;
                                             0x5653_5521 in 2.1, 0x5653_5520 in 2.0,
                                             0x5653_5502 in 1.2, 0x5653_5501 in 1.1)
0x04    ``CTRL``         RW     0x0000_0001  bit 0 ``ISSUE_EN``: when 0, ``issue_ready`` is 0
0x08    ``STATUS``       RW1C   0x0000_0000  bit 0 ``ILLEGAL``, bit 1 ``OVERLAP``,
                                             bit 2 ``RESULT_ERR`` (write 1 to clear);
                                             bit 8 ``BUSY`` (read only)
0x0C    ``UOP_COUNT``    RO     0            micro-ops accepted, rejected ones included;
                                             stops at 0xFFFF_FFFF (release 2.1 and 3.0;
                                             wraps in 2.0 and earlier)
0x10    ``CREDIT_COUNT`` RO     0            credits sent; stops at 0xFFFF_FFFF (release
                                             2.1 and 3.0; wraps in 2.0 and earlier)
0x14    ``SCRATCH``      RW     0            no effect
0x18    ``ERR_INFO``     RO     0            first result that set ``RESULT_ERR`` since
                                             the last clear (release 1.2)
======= ================ ====== ============ ==============================================

``BUSY`` is 1 while any micro-op is queued or any reader or writer is open.

From release 2.1 a counter that reads 0xFFFF_FFFF has stopped there. An
accepted micro-op or a sent credit then leaves it at all ones, and only a
core reset clears it, so a reading of all ones means at least 2^32 - 1
events since the last core reset. Below all ones each counter steps by one,
as in release 2.0. Release 3.0 counts exactly as release 2.1 does.

From release 2.0 the revision in ``ID`` bits 7:0 is read from eight tie
pairs in the layout, one a bit, and is raised by a metal change that
exchanges a bit's two tie nets (Noyon-VSU specification, section 14).
Release 2.1 raises it from 0x20 to 0x21 by bit 0 alone. Release 3.0 is a new
base whose revision cells give 0x30 (specification, section 15.1), so
software tells the releases up to 3.0 apart by ``ID`` bits 7:0 alone.
Releases 3.1 to 3.3 leave the revision cells as they are and also read
0x30.

The fields of ``ERR_INFO`` (release 1.2) are listed below. The other bits
read 0, and the whole register reads 0 while ``VALID`` is 0. Section 6.1
gives the edges at which it is loaded and cleared.

====== ============== ==================================================
Bits   Field          Meaning
====== ============== ==================================================
31     ``VALID``      a result has set ``RESULT_ERR`` since ``ERR_INFO`` was
                      last cleared
23:16  ``TAG``        tag of the result word (bits 159:152), bit 7
                      included
14:12  ``ROW``        row of the result word (bits 151:149)
8:4    ``REGISTER``   register of the result word (bits 148:144)
2:0    ``LANE``       lane N whose ``laneN_rslt_data`` took the result
====== ============== ==================================================

6.1 Error bits
--------------

The core side performs each register access at one ``clk`` edge, its access
edge. A write takes effect at that edge, and a read returns the register as it
was just before it. The crossing treats reads and writes alike, so accesses
started at the same ``hclk`` phase against ``clk`` reach their access edges
equally late. After a write of 0 to ``ISSUE_EN``, ``issue_ready`` is 0 from
the edge that follows the access edge (section 4).

Each error bit is set, and each counter steps, a fixed number of edges after
the event at the ports that causes it, as listed below. The figures for error
bits hold when no earlier micro-op is queued or waiting for dispatch, and
when the result does not wait in the lane's skid buffer. Any such wait delays
the bit by as many edges.

========================= ============================================== ===========
Bit or counter            Event at the ports                             Set at edge
========================= ============================================== ===========
``ILLEGAL``, ``OVERLAP``  rejected micro-op accepted at edge A           A + 3
``RESULT_ERR``            result that sets it (section 4) transferred    R + 4
                          at edge R, on any lane
``ERR_INFO`` (release     first result that sets ``RESULT_ERR`` while    R + 4
1.2)                      ``VALID`` is 0, transferred at edge R
``UOP_COUNT``             micro-op accepted at edge A                    A + 1
``CREDIT_COUNT``          credit sent on ``credit_return`` at edge C     C
========================= ============================================== ===========

A bit set or a count stepped at edge E is returned by every read whose access
edge is E + 1 or later. A write of 1 clears it only if the write's access edge is later than
E. When the access edge is E itself, the set wins and the bit stays set, so
an error that meets its clear is never lost. Software can therefore read a
bit as 1 straight after clearing it, which reports an error that came at or
after the clear. Errors of one kind between two clears merge in one bit.

``ERR_INFO`` (release 1.2) is loaded at exactly the edge at which
``RESULT_ERR`` is set, so a result that waits in its lane's skid buffer loads
it as many edges later. It is loaded from the first result that sets the bit
while ``VALID`` is 0, and later results leave it unchanged until it is
cleared. Order is counted at the edge at which each result sets the bit, not
at its transfer. Of several results that set the bit at one edge, the one of
the lowest lane number is loaded. A lane reports at most one result an edge,
so no other tie can arise.

A write of 1 to ``RESULT_ERR`` clears ``ERR_INFO`` at the same access edge.
When a result sets the bit at that edge, the set wins as it does for the bit,
and ``ERR_INFO`` is loaded from that result instead. ``RESULT_ERR`` and
``VALID`` are therefore 1 at the same edges. Writes to ``ERR_INFO`` itself,
and writes to ``STATUS`` with bit 2 at 0, leave it unchanged. A core reset
clears it, and a fabric reset alone leaves it as it is.
