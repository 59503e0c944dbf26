.. ===========================================================================
.. spec.rst : Noyon-VSU specification
.. ===========================================================================

==========================
Noyon-VSU specification
==========================

1 Design
========

Noyon-VSU is the vector register file and slide ring of one vector core. It
holds 32 vector registers of 8,192 bits (1,024 bytes), serves operands to
eight arithmetic partitions, takes their results, and moves data between
lanes for slides. It is built in ASAP7 on one core clock ``clk`` of 1.067 GHz
(period 0.937 ns) and a 400 MHz AHB-Lite fabric clock ``hclk`` (2.5 ns) for
its control registers. The two clocks are asynchronous.

The design has two levels. The lane ``vsu_lane`` is hardened once and placed
eight times as ``u_lane0`` to ``u_lane7``. The top ``noyon_vsu`` holds the
spine logic, the eight lanes and the wiring between them. Lane numbers follow
the ring, so lane i always sends to lane (i + 1) mod 8.

The main parameters are listed below.

======================== ========== =============================================
Parameter                Value      Meaning
======================== ========== =============================================
``WCB_DEPTH``            12         write-combining buffer entries in each lane
``SLIDE_RESERVE``        4          WCB entries that one slide reserves per lane
``OPND_CREDITS``         4          operand credits of each lane after reset
``WRITER_SLOTS``         4          writing micro-ops open at once
``READER_SLOTS``         4          reading micro-ops open at once
``ISSUE_QUEUE``          4          micro-ops queued behind ``issue_ready``,
                                    besides the one that waits for dispatch
``LANE_SCAN_CHAINS``     4          scan chains of one lane
======================== ========== =============================================

2 Register layout
=================

Each register is cut into 64 chunks of 16 bytes. Byte i of a register lies in
chunk c = i div 16 at byte b = i mod 16. Chunk c sits in lane c mod 8, in row
c div 8 of that register, so a register takes 8 rows of 128 bits in every
lane.

Registers are banked by parity. Bank 0 holds the even registers and bank 1
the odd ones. Register v, row m, uses bank row (v div 2) x 8 + m of bank
(v mod 2). Each bank is two ``fakeregfile_128x64`` macros side by side (bytes
0 to 7 and 8 to 15 of the row) with a common address and a byte mask expanded
to a bit mask. Each macro has one read and one write port, so a lane can read
one row and write one row in each bank in every cycle. SRAM contents are not
reset.

3 Operation
===========

3.1 Micro-ops
-------------

The core's issue stage sends one 96-bit micro-op at a time on
``issue_valid``/``issue_ready``. Its fields are given below.

========= =========== =======================================================
Bits      Field       Meaning
========= =========== =======================================================
1:0       ``kind``    0 vector op, 1 slide up, 2 slide down, 3 illegal
2         ``rd1``     vector op: read ``vs1`` to the operand ports
3         ``rd2``     vector op: read ``vs2`` to the operand ports
4         ``wr``      vector op: results will be written into ``vd``
9:5       ``vd``      destination register
14:10     ``vs1``     first source register, and the source of a slide
19:15     ``vs2``     second source register
29:20     ``amount``  slide amount in bytes, 0 to 1023
40:30     ``vl``      vector op: bytes valid in each operand, 0 to 1024
47:41     ``tag``     micro-op tag, returned with its credits
95:48     reserved    must be zero
========= =========== =======================================================

Fields that a micro-op's kind and flags do not use are ignored. ``vl`` is
checked for every kind.

A micro-op is rejected when ``kind`` is 3, a reserved bit is set, ``vl`` is
over 1024, a vector op has none of ``rd1``, ``rd2`` and ``wr``, or a slide
has ``vs1`` equal to ``vd``. A rejected micro-op is consumed, does nothing,
returns no credit and sets its error bit in ``STATUS`` (section 7). Slides in
place are rejected because a long slide up would overwrite source rows before
they are read.

3.2 Vector ops
--------------

A vector op with ``rd1`` sends, from every lane, the 8 rows of ``vs1`` in
row order, and then with ``rd2`` the 8 rows of ``vs2``. Each operand word
holds 128 data bits and 16 byte-valid bits. Byte b of row m in lane L is
valid when 128 m + 16 L + b is less than ``vl``. Bytes that are not valid
carry the register's contents.

A vector op with neither ``rd1`` nor ``rd2`` sends instead one marker word
from every lane after it is dispatched, with data 0 and all byte-valid bits
0. Like an operand word, the marker follows the words of earlier vector ops
and waits for a free credit. Every vector op therefore shows its dispatch at
the operand ports.

A vector op with ``wr`` opens ``vd`` for results. The arithmetic partition of
each lane then returns one result word for each of the 8 rows of ``vd`` in
that lane, in any order. The result of row m may be sent to a lane only after
that lane has sent every operand word of row m of the op (of ``vs1`` and of
``vs2``), or its marker word, so a result never overtakes the op's own reads (``vd`` may equal ``vs1`` or
``vs2``). Each row of ``vd`` earns one chaining credit when all eight lanes
have written it.

3.3 Slides
----------

A slide of s bytes moves register ``vs1`` into ``vd``. A slide up sets byte
i of ``vd`` to byte i - s of ``vs1`` for i of s or more, and leaves bytes
below s unchanged. A slide down sets byte i of ``vd`` to byte i + s of
``vs1`` where i + s is below 1024, and to zero elsewhere.

The spine splits s into q = s div 16 chunks and a byte rotation r = s mod 16,
with d = q mod 8. Source chunk c gives part A and, when r is not 0, part B.

========= ===================== ===================== =====================
Slide     Part A goes to chunk  Part B goes to chunk  Lane distances A, B
========= ===================== ===================== =====================
up        c + q, bytes r..15    c + q + 1, bytes      d, (d + 1) mod 8
                                0..r-1
down      c - q, bytes 0..15-r  c - q - 1, bytes      (8 - d) mod 8,
                                16-r..15              (7 - d) mod 8
========= ===================== ===================== =====================

A part exists only when its destination chunk is from 0 to 63. The hop count
h of a slide is the larger distance of its existing parts, from 0 to 7. The
source lane rotates the row so that every byte already sits at its
destination byte position: by r bytes towards higher positions for a slide up
(word byte p holds source byte (p - r) mod 16) and by r bytes towards lower
positions for a slide down (word byte p holds source byte (p + r) mod 16).

Each lane reads, in increasing row order, only the rows of ``vs1`` that have a
part, starting with the row of its first such chunk. Its k-th row (k from 0)
is read in slide cycle T(k):

* T(k) = k when h is 2 or less,
* T(k) = (k div 2) x h + (k mod 2) when h is 3 or more.

Every lane uses the same schedule, with no term for the lane. A ring register
then holds at most two words in any cycle, so the ring needs no arbitration
and no back pressure. A part at distance 0 stays in its lane and goes straight
into the lane's own write-combining buffer (WCB). A word that has at least one
part at a nonzero distance is injected into the ring, travels one hop a cycle
and is ended at distance h. The lane at each part's distance takes that part
as the word passes.

Each lane has 8 destination rows in every slide, and each is handled exactly
once:

* A row with bytes from a source chunk is assembled in the WCB and written
  once, with its byte mask, as soon as all its expected bytes are in. For a
  slide down the bytes past the source's end are written as zero in the same
  write.
* A row of a slide down that gets no source byte is written with zeros.
* A row of a slide up that lies wholly below byte s is reported as written
  without a write, since it keeps its contents. The report takes the
  destination bank's write cycle like a zero row, so it never meets a result
  report on the bank's report channel.

Every slide therefore returns 8 chaining credits, like a vector op with
``wr``.

3.4 Hazards and dispatch
------------------------

Micro-ops are dispatched in order, one a cycle at most. The sequencer holds
the micro-op at the head of its queue until all of the following hold:

* No open writer has as destination a register that the micro-op reads
  (read after write).
* No open writer has the micro-op's destination (write after write).
* No open reader (a vector op with ``rd1`` or ``rd2``, or a slide) reads the
  micro-op's destination (write after read). A reader stays open until every
  lane has reported its reads done.
* A writer slot is free, if the micro-op writes.
* A reader slot is free, if the micro-op is a vector op. An op without reads
  takes one too, for its marker word.
* For a slide, the ring schedule has room (section 3.5) and every lane has
  ``SLIDE_RESERVE`` WCB entries free.

A writer stays open until all 8 credits of its destination have been sent.
Slide reads take the bank before operand reads, and operand reads can wait on
their credits for any time, so the write-after-read rule is what keeps a slide
from overwriting a register before an earlier vector op has read it.

3.5 Ring occupancy and WCB admission
------------------------------------

A word injected in slide cycle t sits in the ring registers of h lanes, in
cycles t to t + h - 1, and is taken at its far destination in cycle t + h.
The occupancy of every ring register in slide cycle t is therefore at most
the number of read cycles in (t - h, t], which is at most 2. The spine keeps
this occupancy, and the cycles in which the lanes read a row for a slide, for
the next 32 cycles. A slide starts only when its own occupancy added to the
booked one is 2 or less in every cycle, and none of its read cycles is booked
already, because each lane has one rotator and one source read a cycle for
slides.

A slide reserves ``SLIDE_RESERVE`` (4) entries in every lane. With this
schedule a slide holds at most 4 entries open in a lane (a slide up of 113
bytes reaches 4). A lane returns the reservation when the slide is complete in
that lane. With ``WCB_DEPTH`` of 12, three slides can hold WCB entries at
once. Each slide takes a group of 4 entries in every lane, and destination
row m uses entry m mod 4 of the group. The rows of one slide that are open at
the same time never share m mod 4 under this schedule, which was checked for
every amount in both directions and is also asserted in the lane.

3.6 Results and chaining credits
--------------------------------

A result word holds 128 data bits, 16 byte enables, the register, the row and
an 8-bit tag, whose bit 7 is 0 and whose bits 6:0 are the tag of the
micro-op that opened the register. Results are accepted whenever the lane's
skid buffer has room. The writer slot reserved at dispatch covers every
result row, so acceptance never depends on credit room.

A result transferred at edge R is written into its bank at edge R + 1, or as
many edges later as slide rows and unchanged-row reports take that bank. A
result for a register with no open vector-op writer, or with another tag, is
still written but is not counted, and sets ``RESULT_ERR``. In release 1.2
the first such result while ``ERR_INFO.VALID`` is 0 also loads ``ERR_INFO``
with its lane, register, row and tag (section 13). A second result for a row
that a lane has already written is written and not counted again.

A row is complete when all eight lanes have written it. Any number of rows
can complete in one cycle. Each complete row keeps a flag until it is sent,
and ``credit_return`` sends one flagged row a cycle. The order of credits of
rows that complete together is free.

3.7 Latency
-----------

Cycle 0 is the clock edge at which ``issue_valid`` and ``issue_ready`` are
both high. With no contention, a slide follows the budget below.

====== ============================================ ===============
Edge   Stage                                        Place
====== ============================================ ===============
0      micro-op captured                            north band
1      decode, hop decomposition, scoreboard        north band
2      dispatch register                            north band
3      fan-out register                             spine center
4      lane control register (slide cycle 0)        lane
5      source row read issued                       lane
6      read data registered                         lane
7      rotated word in the lane's ring register     lane
7 + h  part taken into the destination's landing    destination lane
       register
8 + h  part merged into the WCB                     destination lane
9 + h  row written into the destination bank        destination lane
====== ============================================ ===============

The first destination write is therefore at edge 9 + h at the latest,
against the required h + 10. It comes earlier when the lowest destination
chunk gets its only part from a nearer lane. The last destination write
follows the first within 8 edges for h of 2 or less and within 3h + 2 edges
for larger h, against the required 4h.

4 Interfaces
============

The top-level ports, the layouts of the operand, result and credit words,
the handshakes and the control and status registers are specified in the
Noyon-VSU interface, together with the outcome wherever requests meet on one
register, bank or address.

5 Partition interface
=====================

5.1 Lane ports
--------------

The lane's ports are listed below. The outer edge faces the arithmetic
partition and the inner edge the spine.

========================= ===== ======= ==================================================
Port                      Dir   Width   Meaning
========================= ===== ======= ==================================================
``clk``                   in    1       core clock
``rst_n``                 in    1       synchronous reset from the spine's reset pipeline
``lane_id``               in    3       lane number, tied at the top
``opnd_valid``            out   1       as ``laneN_opnd_valid``
``opnd_data``             out   144     as ``laneN_opnd_data``
``opnd_credit``           in    1       as ``laneN_opnd_credit``
``rslt_valid``            in    1       as ``laneN_rslt_valid``
``rslt_ready``            out   1       as ``laneN_rslt_ready``
``rslt_data``             in    160     as ``laneN_rslt_data``
``ring_in_valid``         in    2       slot valid
``ring_in_data``          in    256     slot i in bits 128 i + 127 .. 128 i
``ring_in_be``            in    32      slot i in bits 16 i + 15 .. 16 i
``ring_in_tag``           in    22      slot i in bits 11 i + 10 .. 11 i
``ring_out_valid``        out   2       as ``ring_in_valid``
``ring_out_data``         out   256
``ring_out_be``           out   32
``ring_out_tag``          out   22
``ctl_slide_valid``       in    1       a slide starts
``ctl_slide_down``        in    1       1 for a slide down
``ctl_slide_sid``         in    2       slide slot, 0 to 3
``ctl_slide_amount``      in    10      s
``ctl_slide_h``           in    3       hop count
``ctl_slide_vs``          in    5       source register
``ctl_slide_vd``          in    5       destination register
``ctl_read_valid``        in    1       a vector op's operand reads start
``ctl_read_rd1``          in    1       read ``vs1``
``ctl_read_rd2``          in    1       read ``vs2``
``ctl_read_vs1``          in    5
``ctl_read_vs2``          in    5
``ctl_read_vl``           in    11      bytes valid
``sts_wr_valid``          out   2       bank b reports a destination row (bit b)
``sts_wr_reg``            out   10      bank b in bits 5 b + 4 .. 5 b
``sts_wr_row``            out   6       bank b in bits 3 b + 2 .. 3 b
``sts_wr_tag``            out   16      bank b in bits 8 b + 7 .. 8 b; result tag, 0 for slides
``sts_wr_slide``          out   2       the report belongs to a slide
``sts_read_done``         out   1       the oldest vector op's operand reads are done
``sts_slide_done``        out   1       a slide is complete in this lane
``sts_slide_done_sid``    out   2       its slot
``scan_en``               in    1       scan shift enable
``scan_in``               in    4       chain inputs
``scan_out``              out   4       chain outputs
========================= ===== ======= ==================================================

All ``ctl_*`` inputs are captured in the lane control register. All ``sts_*``
and ``ring_out_*`` outputs come straight from registers. ``ring_in_*`` feeds
the pass multiplexer in front of the lane's ring register and, through an
enable only, the landing register in front of the WCB, so a hop is one cycle
and every ring input meets a register after a few gates.

5.2 Ring word
-------------

Each slot carries a word of 128 data bits, 16 byte enables and an 11-bit
tag. The byte enables mark the bytes of the word that have a destination on
the ring, and they stay unchanged from hop to hop. The tag is listed below.

====== ==================================
Bits   Field
====== ==================================
10     the receiving lane ends the word
9      the receiving lane takes part B
8      the receiving lane takes part A
7:6    slide slot ``sid``
5:3    source lane
2:0    source row
====== ==================================

The sending lane sets bits 10:8 for the lane that receives the word, from the
word's distance to that lane ((``lane_id`` + 1 - source lane) mod 8) and the
slide's part distances and h. The receiving lane passes a valid word whose
end bit is clear and lands the word when a take bit is set, without decoding
anything on its input. It masks the landed bytes with the part's byte range,
and drops a landed part that has no bytes (part B of the last source chunk).
The word keeps its slot index from hop to hop. A lane injects into a slot
that is free after passing, and a word is never injected into an occupied
slot or dropped before distance h.

5.3 Lane pipeline
-----------------

Slide cycle 0 is the edge at which ``ctl_slide_valid`` is captured. The lane
issues its k-th source read at edge T(k) + 1, registers the data at T(k) + 2,
and loads the rotated word into its ring register, and its own parts into its
landing register, at T(k) + 3. A part at distance d lands at T(k) + 3 + d.
Landed parts merge into the WCB at the next edge, and complete rows are
written at the edge after that, oldest slide first and then lowest row. Rows
without source bytes (zero rows and unchanged rows) are handled in increasing
row order from edge h + 4 in cycles in which the destination bank has no WCB
write.

``sts_wr_*`` reports each destination row of a slide, and each result write,
on the bank's report channel. The report register is loaded at the edge at
which the bank writes the row. A lane pulses
``sts_slide_done`` when its reads are done and all 8 destination rows of the
slide have been reported, and returns the slide's 4 WCB entries with it.

Operand reads are queued in the lane (up to ``READER_SLOTS``). Each read needs
the bank's read port, which a slide read takes first, and a free credit. A
read issued at edge e gives an operand word on ``opnd_data`` from edge e + 2.
``sts_read_done`` pulses one edge after the last read of a vector op was
issued. An op without reads needs a credit for its marker word, which leaves
the lane like an operand word, and pulses ``sts_read_done`` one edge after
the marker is issued.

6 Clocks, resets and modes
==========================

6.1 Core reset
--------------

``rst_n`` enters a reset synchronizer on ``clk``, asserted asynchronously and
released on the second clock edge. Its output passes three register stages:
one in the north band, one at the spine center and one inside each lane (the
spine keeps a matching third stage). All logic of the core domain uses the
output of the third stage, ``core_rst_n``, as a synchronous reset, so all
lanes and the spine enter and leave reset on the same edges.

Let E1 be the first ``clk`` edge after ``rst_n`` falls. ``core_rst_n`` falls
at E3, and the logic takes its reset values at E4. Each handshake output
(``issue_ready``, ``laneN_rslt_ready``, ``laneN_opnd_valid`` and the credit
valid bit) is gated by ``core_rst_n`` after its port register, so it is 0
from E3 on and no transfer is accepted or sent at E4 or later, until release.
``credit_return`` is all zero while gated. Let R2 be the second ``clk`` edge
after ``rst_n`` rises. ``core_rst_n`` rises at R2 + 3 = R5, and the first
transfer can be accepted at R6.

6.2 Fabric reset
----------------

``hresetn`` enters a reset synchronizer on ``hclk``, asserted asynchronously
and released on the second edge. While its output is low the AHB slave is
idle, with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A fabric reset alone
leaves the core domain running.

6.3 Register crossing
---------------------

Each AHB access to the control registers crosses into the core domain by a
request toggle and an acknowledge toggle, each through a two-flop
synchronizer. The fabric side loads the held address, write flag and write
data before it toggles the request and changes them only while no request is
open. The core side performs the access when its synchronized request differs
from its acknowledge, and then toggles the acknowledge. Read data is held in
the core domain until the fabric side sees the acknowledge.

* A core reset clears the acknowledge and the core side's synchronizer. On
  the fabric side ``core_rst_n`` enters a reset synchronizer on ``hclk``,
  which catches every fall and is used only as a reset. It clears the
  request register towards the core side at once, so that the core side's
  synchronizer sees the request at 0 from E3 on. The AHB slave reads the core
  reset only as a level whose edges are ``hclk`` edges. It is low while a
  two-flop synchronizer of ``core_rst_n`` shows the reset. A catch register,
  cleared by every fall of ``core_rst_n`` and set again at the first ``hclk``
  edge after the release, passes a second two-flop synchronizer, which also
  shows a reset shorter than an ``hclk`` period. The level is low while the
  second shows a reset too, apart from the one edge by which it shows a
  release after the first. When the level falls, the slave
  ends an open access with ERROR and clears its own copy of the request
  toggle, and it answers every access with ERROR until the level rises. Both
  toggle levels are then 0.
* A fabric reset alone clears neither toggle nor the held address and data.
  The request toggles at the ``hclk`` edge after the held bits load, and the
  slave decides at the falling edge between the two whether it toggles. A
  falling-edge register samples the fabric reset synchronizer's output there,
  and both request registers read the fabric reset only through it, so they
  toggle together or not at all. A fall of ``hresetn`` before that falling
  edge drops the write. This covers a fall just before the loading edge,
  which can corrupt the write data and is seen cleanly half a period later.
  A later fall finds the request opened, and the write takes effect exactly
  once. After the reset, the fabric side opens no request until its
  synchronized acknowledge equals its request, and a read's data is dropped.

Held address and data are never cleared, so a fabric reset can never change
them while the core side loads them.

The data phase registers and the read data register take the fabric reset
synchronizer's output as a synchronous reset. A fall of ``hresetn`` inside an
edge's capture window can leave them apart for that edge, and the
synchronizer's output then stays low at the next two edges, which clear them
all. Nothing that outlasts the reset is loaded from them in that one cycle.
The request registers see no toggle, since the falling-edge sample already
shows the reset, and the held bits load only while no request is open. The
reads are listed below. ``make top-reset-reads`` fails on any other register
that reads the fabric or the core reset as data.

====================================== ==============================================
Registers of ``u_csr_ahb.u_fabric``    Read of the fabric reset
====================================== ==============================================
``u_fabric_sample``                    falling-edge sample for the request toggle,
                                       read half a period later
``open_pending``, ``request_loaded``,  synchronous reset of the data phase, cleared
``request_waiting``, ``error_first``   again at the next edge
``hreadyout_q``, ``hresp_q``           synchronous reset of the response, which the
                                       bus in reset does not sample
``hrdata_q``                           synchronous reset of the read data, which can
                                       show a mix of old, new and 0 bits for one cycle
====================================== ==============================================

6.4 Modes
---------

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 100 MHz. Every flop is a scan flop
apart from the reset synchronizers and the AHB slave's request register
towards the core side and its core reset catch register, which use
``DFFASRHQNx1``, and the AHB slave's falling-edge sample of the fabric reset
(``DFFLQNx1``, section 6.3). From release 2.0 the spare flops (instance names
beginning ``spare_``, section 14) are scan flops outside the chains, and they,
the ``DFFASRHQNx1`` registers and the falling-edge sample are the only flops
outside the chains. ``scan_mode`` bypasses each reset synchronizer
with its raw reset. For the fabric reset the bypass is an ``AO22x1`` cell
behind the synchronizer, so that ``hresetn`` meets ``scan_mode`` at its
first gate and in functional mode reaches the synchronizer alone. Clock
gates are ICG cells whose test enable is
``scan_en``. Chains never mix clock domains and never end on a synchronizer's
first stage.

Each lane has 4 chains on its scan pins. The top has 33 chains: chain j (0 to
31) runs through a spine segment of core-domain flops and then chain j mod 4
of lane j div 4, and chain 32 holds the fabric-domain flops. The flops that
release 1.2 adds join the spine segments of chains 0 to 31 (section 13).

7 Control and status registers
==============================

The register map is given in the Noyon-VSU interface, section 6. The
registers live in the core domain and are reached through the crossing of
section 6.3. Release 1.2 adds ``ERR_INFO`` at offset 0x18, so the fabric side
accepts word indices 0 to 6 (0 to 5 in release 1.1), and raises ``ID`` from
0x5653_5501 to 0x5653_5502 (section 13). From release 2.0 ``ID`` holds the
design identifier and a revision, and reads 0x5653_5520 (section 14).
Release 2.1 raises the revision to 0x21, so ``ID`` reads 0x5653_5521, and
``UOP_COUNT`` and ``CREDIT_COUNT`` stop at 0xFFFF_FFFF instead of wrapping
(section 14.4). Release 3.0 keeps those counters, now built from the RTL,
and its revision is 0x30, so ``ID`` reads 0x5653_5530 (section 15.1).

8 Floorplan
===========

8.1 Lane
--------

The lane's outline follows from its synthesized cell area. At ``WCB_DEPTH``
of 12 synthesis gives 18,727 cells of 2,644 um2, and the four macros take
4 x 8.36 x 33.6 = 1,124 um2. At the specified 52% starting utilization the
core needs 7,246 um2. A die twice as wide as tall, with a core margin of
1.08 um, then has a height of 61.6 um, rounded to the nearest four rows of
0.27 um, so the lane is 123.12 x 61.56 um with a starting utilization of
52.4% (run ``lane_place_03``). Since the RTL freeze this outline is fixed in
the floorplan settings, and the floorplan only checks that the netlist fills
between 40% and 60% of the core, so a later synthesis cannot move the lane's
edges or its abstract.

The four macros stand in one row on the south edge, in the middle of the
lane, as two back-to-back pairs (one per bank) with their pin edges facing
out and a 12 um channel between the pairs, which a soft blockage keeps for
the macros' pin wiring. The operand and result logic is placed west of them
and the ring stop and WCB east of them. The arithmetic pins are on the west
edge. Ring, control, status, clock, reset and scan pins are on the east edge
on M4 and M6, ring inputs in the upper half and ring outputs in the lower
half, in mirrored bit order so that the wires of a hop between neighbouring
lanes do not cross.

8.2 Top
-------

The die is built around the lane columns. Its width is two lanes, a 22 um
spine column, two 2 um channels beside it and a 3 um channel on each die
edge for the port buffers, which gives 278.26 um. The height is 1.2 times
the width, 333.99 um. Both figures are fixed in the floorplan settings since
the RTL freeze, and the floorplan stops if the lanes and channels no longer
fit. Lanes 0 to 3 form the left column from north to south,
placed R0, and lanes 4 to 7 the right column from south to north, placed MY,
with 2 um between lanes. A 34 um monitor row lies between lanes 1 and 2 and
between lanes 6 and 5. The band above the lanes, 46.75 um tall, holds the
north-edge port registers, the sequencer, the credit tracking and the
register slave.

The keep-out of 40 x 30 um is centred in the left column's monitor row, at
(44.56, 130.12) to (84.56, 160.12) um, with a placement blockage and routing
blockages on M1 to M7. The north band, the spine column and the monitor row
beside the keep-out and in the right column are placement regions of the
spine, so the widest plain channel between partitions is 3 um (the die-edge
channels), against the limit of 12 um. Each lane's operand and result ports
sit on the die edge in line with the lane's own pins.

8.3 Sizes
---------

The estimates of the plan are compared with synthesis below.

============ ============ =============================== =======================
Level        Planned      Synthesized                     Placed (run)
============ ============ =============================== =======================
Lane         20,000       18,727                          21,204 (lane_place_03)
Spine        15,000       7,117                           14,735 with 2,555 port
                                                          buffers (top_place_08)
============ ============ =============================== =======================

The spine needs about half the planned cells, since its tables are small
(four writer slots of 64 flags, four reader slots, a booking table of 28
cycles). The planned size of the spine is corrected to 7,100 cells, and no
logic was added to reach the estimate.

8.4 Outlines at the lane's 52% utilization
-------------------------------------------

The outlines that the lane's 52% starting utilization gives, for the
die_area_um2 goal of each level:

============ ============== ============== ================ ===================
Level        Width (um)     Height (um)    Die area (um2)   Derivation
============ ============== ============== ================ ===================
Lane         123.12         61.56          7,579.3          section 8.1
Top          278.262        333.99         92,937           section 8.2
============ ============== ============== ================ ===================

The lane's outline is derived in section 8.1 from its synthesized cell area
and the four macros. The top's width is two lane widths (2 x 123.12 um), the
22 um spine column, two 2 um channels beside it and two 3 um edge channels,
rounded to the placement grid (278.262 um); its height is 1.2 times that
width (333.99 um). Both figures are the sign-off's die_area_um2 in runs
lane_09 and top_18.

8.5 RTL freeze
--------------

The RTL of releases 1.0 and 1.1 was frozen at commit a834f5b. Both levels
were taken from it to GDS and to a whole sign-off run (lane_09: SIGNOFF PASS;
top_18: open items in the pending list). Release 1.2 changed it only by
patches applied to a copy. For release 2.0 the RTL takes release 1.2's change
and the split ``ID`` of section 14, and it is frozen at commit 75d0b2d. From
that commit on, every RTL change cites the report, review finding or failing
test that needs it. Release 2.1 changed it only by patches applied to a copy
(section 14.5). Release 3.0 takes release 2.1's function into the RTL with
the revision at 0x30, and its RTL is frozen at commit 8b5c41c (section 15.1).

9 Clocks
========

``clk`` enters at the north edge above the spine column. A trunk of
``BUFx16f`` buffers runs down the spine column, and from the die centre a
balanced tree reaches the eight lane clock pins on the lanes' inner edges and
the spine's registers. The lanes are identical, so their internal insertion
is equal. The tree balances the spine's registers against the latest
insertion that the lane's timing view gives, and each lane's clock pin then
gets buffers of its own, chosen on that pin alone, until the mean arrival at
the lane's registers is nearest that at the spine's registers at SS, since
the port budgets of section 11 count from these means. The pins thereby also
arrive close together, which the ring's hold guarantee needs. The choice is
made again on the extracted wires after detailed routing. Clock wires are estimated and routed on M5 and
above. ``hclk`` drives only the register slave through a small local tree.

10 Power grid
=============

The lane's grid has M1 rails, M2 follow-pins, M5 straps at a pitch of
5.4 um and M6 straps of 0.288 um, with its supply pins on M6. From release
3.0 the M6 straps stand at 5.4 um too, eleven for each rail. Up to release
2.0, whose lane release 2.1 keeps, they stood at 10.8 um, six for each rail.
M5 straps at 1.35 um cross the macros, whose supply pins are M4 stripes.

The top's grid has M7 straps of 0.544 um, at 10.8 um over the spine's rows
and at 7.2 um over each lane, where they land on the lane's M6 pins. The
closer straps over the lanes serve the register files, which draw 39.6 of a
lane's 45.4 mW from the few M6 stripes above them. From release 3.0 a VDD
and a VSS strap also straddle each lane's centre column, 0.072 um apart with
VDD on the west, and every landing on a lane's M6 stripe holds 21 V6 cuts at
a pitch of 0.08 um, 3 x 7 on the 0.288 x 0.544 um landing. Up to release 2.1
a landing held 6 cuts at a pitch of 0.34 by 0.08 um. Section 15.2 gives the
reason for both changes.

M8 straps of 1.6 um at 5.4 um and M9 straps of 2.0 um at 10.8 um form the
mesh above. The mesh is fed from micro-bumps above the block with 16 um
pads, each rail's bumps 21.6 um apart in both directions and the VSS array
offset from the VDD array by half that pitch, and each pad feeds the M9
straps of its rail under it. M7 stops at the keep-out, and M8 and M9 cross
it. The static drop limit of 3% is shared as
1.0% inside the lane and 2.0% at the top, with 4 mW added for each SRAM
macro. The top's share is judged at the lanes' M6 pins and the whole at
every cell by the project's flat drop analysis of the assembled design.

Power and drop rest on an estimate of the register files, which have a
typical view only. Each register file is counted at its Liberty power at the
workload, about 5.9 mW, with the 4 mW of this section added on top, so
9.9 mW each and 39.6 mW of a lane's 45.3 mW in release 1.1 (45.46 mW in
1.0). The logic's own share of a lane is 5.7 mW (5.8 mW in 1.0). Since this section takes 4 mW for a whole macro,
the power and drop figures that include the register files are pessimistic
by about 5.9 mW a macro. SRAM timing is an estimate for the same reason.

11 Budgets
==========

11.1 Clock references
---------------------

Every lane port is registered inside the lane, so each path across a lane
edge has a launching register, a top-level part and a receiving register.
Each side counts from its own clock reference. The lane counts from the
register nearest the mean clock arrival at its registers (its reference
register), reached through its own clock pin. The top counts each lane pin
from that lane's clock pin, which it delivers, and its own ports from the mean
clock arrival at the spine's registers. The skew and on-chip variation of the
top's tree up to the lane clock pins therefore belong to the top's side.

In a setup check the launching register takes its late clock arrival and the
capturing register its early one. In a hold check it is the other way round.
A lane's side of a port is read with the clock pin arrival that its own
registers see in that check. A lane's own timing never sees the top's tree,
so this is the only split in which the lane's constraints can be closed by
the lane alone.

11.2 Setup
----------

Of the 0.937 ns period, the 28 ps setup uncertainty leaves 0.909 ns. A lane
input's maximum delay is the time that the outside takes after the
reference register's clock, and an output's maximum delay the time that the
outside needs before the next one. The lane's inside keeps the rest. The
budgets follow the logic on each side, as listed below.

=============== ============ ======= ======================================= ===============================
Ports           Outside, max Inside  Outside                                 Inside
                (ns)         (ns)
=============== ============ ======= ======================================= ===============================
``ring_in_*``   0.520        0.389   previous lane's ring register and wire  landing merge and ring bypass
``ring_out_*``  0.600        0.309   wire and next lane's input logic        ring register, output buffer
``ctl_*``,      0.600        0.309   spine's fan-out register and wire       control word fan-out
``rst_n``
``sts_*``       0.600        0.309   wire and spine's status logic           status registers
``scan_out``    0.650        0.259   wire across the die to the top's port   last flop of a chain
operand and     0.600        0.309   top's port budget, edge buffer, wire    operand and result registers
result ports
=============== ============ ======= ======================================= ===============================

A ring hop from one lane's ring register to the next lane's input logic gets
0.520 + 0.600 - 0.909 = 0.211 ns of top-level wire, clock skew and
variation. The operand and result ports take the top's own port budget of
0.375 ns, so the top's edge buffer, wire and clock variation between the
die edge and the lane pin get 0.600 - 0.375 = 0.225 ns.

11.3 Hold
---------

A lane input's minimum delay is the earliest change after the reference
register's clock that the lane must tolerate. A minimum above 0 stands only
where the driving side guarantees it, by a negative minimum output delay
that its own constraints hold. For a ring hop from lane A to lane B, with
A's outputs held H past A's reference clock at its late arrival plus the
hold uncertainty u, B may take a minimum input delay of

    I <= H + u + w + D - S

where w is the least delay of the top-level ring wire, D is the spread
between a lane's reference register's late and early arrival behind its
clock pin, and S is the largest difference between the late clock pin
arrival of a receiving lane and the early arrival of its sender, all at FF.
The ring takes I = 15 ps. Its outputs hold H = 20 ps from release 2.0 on
(15 ps before): flat timing of the 2.0 builds read S up to 28.6 ps at FF on
hop 2, where a 15 ps guarantee allowed 14.6 ps, while the lane's ring outputs
held 29.5 ps or more at FF, so the lane can give the larger guarantee
without a hold cell. With u = 8 ps, and D = 19.5 ps and S = 27.7 ps as flat
timing of release 1.1 at FF read them on its tightest hop, the condition
holds for any w above 0 ps; the least w of any hop is 2.1 ps. The
integration notes, section 2, give the figures of each release.

The other inputs are driven by the spine's registers or the die edge, which
state no minimum delay, so they take none. Where the top's registers are
clocked ahead of the lane's by the variation of the top's tree, the lane
takes the difference. The spine's registers can lead a lane's by the
variation of the top's tree and by up to half the step of the buffers that
set each lane's clock pin, so the operand, result and scan inputs, which come
from the top's ports, may change 30 ps before the lane's reference clock. The status outputs, which the spine's registers
capture behind the lane's clock, hold 20 ps past it (10 ps before release
2.0: flat timing of the 2.0 builds missed that budget on the spine's side by
up to 6.0 ps at SS, while the lane's status outputs held 33.7 ps or more at
FF).

11.4 Scan shift
---------------

The shift period is 10 ns. The top's ports take 2.5 ns outside, and the
lane's shift paths cross it in a few cells, so every lane port gets 6 ns
outside and keeps 3.97 ns inside. The top then has 3.5 ns from its port to
a lane pin and 2.03 ns for a hop between lanes. The minimum delays are those
of functional mode.

12 Protocol model results
=========================

The chaining-credit and WCB-credit protocol and the sequencer's scoreboard
were model-checked before their RTL was written, at two lanes, two registers
of two rows and a WCB of two entries (the protocol models' own document gives
their size, run time and what they leave out). Their findings set the rules
below.

=============================================== =============================================
Finding                                         Rule that follows
=============================================== =============================================
A credit FIFO that reserves room at dispatch    Rows keep complete flags, and result ready
and drops result ready when no unreserved room  depends only on the skid buffer (section
is left deadlocks once one writer has reserved  3.6). Covered by ``test=operands`` with more
all of it.                                      writers in flight than credit room.
A row that a slide up leaves unchanged,         The report takes the bank's write cycle like
reported without a bank cycle, collides with a  a zero row (section 3.3). The sequencer
result report on the bank's report channel.     model covers it; no directed bench case.
A vector op whose ``vd`` equals its ``vs1``     A result of row m follows that lane's
read a row after its own result had been        operand words of row m (section 3.2).
written.                                        Covered by ``test=hazard``.
Results of a write-only op could arrive before  Every vector op sends a marker word at
the op was dispatched.                          dispatch when it has no reads (section 3.2).
                                                Covered by ``test=credit_pair``.
=============================================== =============================================

The models also fixed these choices: the spine keeps its vector-op readers in
age order and ``sts_read_done`` closes a lane's oldest open one, and
``sts_slide_done`` is a lane's report that a slide's reads are done.

13 Release 1.2
==============

``RESULT_ERR`` reports that a result matched no open writer, but not which
lane took it or which register, row and tag it carried, so software cannot
find the arithmetic partition or the micro-op at fault. Release 1.2 adds the
read-only register ``ERR_INFO`` at offset 0x18 in the core domain, which
keeps the lane, register, row and tag of the first result that set
``RESULT_ERR`` since the last clear, and raises ``ID`` to 0x5653_5502. Its
fields and the edges at which it is loaded and cleared are given in the
Noyon-VSU interface, section 6.

The lane's report of a result is gone by the edge at which ``RESULT_ERR``
sets, so ``credit_track`` keeps a staging register beside ``result_error``.
It is loaded at every edge, as ``result_error`` is, with the lane, register,
row and tag of the lowest lane whose report matches no open vector-op writer,
and it is read only at the edge after a load that set ``result_error``.
``ERR_INFO`` is loaded from it at the edge at which the bit sets. The lowest
lane is chosen by a tree of two-way choices on the late match flags, with the
reporting bank of each lane taken from its valid and slide bits alone, which
is sound because a lane reports at most one result an edge. ``VALID`` is the
``RESULT_ERR`` flop itself, so the two can never differ. The fabric side of the register slave accepts word
index 6, which changes only its address decode.

The change is made as a functional ECO on the routed top database of release
1.1, and the lane is not changed, so the hardened lane and its abstract are
those of release 1.1. The RTL and flow scripts of release 1.1 stay as they
are, so that make still builds it. The RTL and testbench changes are patches
that make applies to a copy. The patched RTL is synthesized, the fan-in cones
of the changed and new registers in both clock domains are carried into the
database, and gates left without a load are removed. The new flops are
clocked from leaves of the existing clock tree, the new cells are placed
without moving any existing cell, and the touched nets are routed
incrementally, with setup and hold repaired on them. The ECO has a sign-off
configuration of its own, with the top's limits, release 1.1's routed top as
its frozen start and goals for the cells added, removed and moved and the
nets rerouted.

The change adds the staging register (19 flops) and the 19 field flops of
``ERR_INFO``. The new flops are spread over the spine
segments of chains 0 to 31, each to the shortest segment at the time, so that
those segments stay within 4 flops of each other. None of them joins chain
32, which holds only fabric-domain flops.

14 Releases 2.0 and 2.1
=======================

14.1 Revision
-------------

Release 2.0 is a new base of both levels, built from the RTL with release
1.2's change taken in. ``ID`` is split into the design identifier 0x56_53_55
in bits 31:8 and the revision in bits 7:0, which is 0x20, so ``ID`` reads
0x5653_5520. Each revision bit comes from a ``revision_cell`` in
``csr_core``, a wrapper around a ``TIEHIx1`` and a ``TIELOx1`` cell placed
side by side. The tie named by the bit's value drives the bit's net into the
read multiplexer, and the other tie drives a net of its own with no load.
Synthesis and layout keep both cells and both nets as they are, so that the
multiplexer keeps each bit as an input.

A metal change raises the revision by exchanging a bit's two nets at the
ties' output pins, so that every tie keeps a connected pin and no cell is
added or removed. The cells stand beside the read multiplexer with free
tracks on the low metal layers for that exchange.

Release 2.1 sets the revision to 0x21, so ``ID`` reads 0x5653_5521. Bit 0's
read gate is moved from the net of its revision cell's tie-low to the net of
its tie-high, which had no load. The tie-low then drives a net with no load,
as the tie-high did before, so both cells keep a connected pin. The other
seven bits are not touched.

14.2 Spare cells
----------------

Both levels carry spare cells among their logic, so that a later fix can be
made on the metal and via layers alone. A spare is named
``spare_<cluster>_<kind><index>``, and each cluster has a ``TIEHIx1`` and a
``TIELOx1`` of its own on the nets ``spare_<cluster>_high`` and
``spare_<cluster>_low``. Every spare gate has its inputs on these nets, its
output open and is dont_touch, so every tie keeps a load. A spare flop has its
data, scan data and scan enable inputs on the tie-low net, joins no scan chain
and is clocked from the clock tree like any register, so that a fix which uses
it loads no released leaf. The project's scan shift simulation and floorplan
check exempt the ``spare_`` prefix.

The mix of one cluster is listed below. Every cell is of the LVT flavor. The
kit has no multiplexer cell, so ``AO22x1`` stands in for one. The 4-input
gates are of the xp75 drive, since a metal-only fix cannot resize a spare and
each spare must keep the 320 ps slew limit at SS over 50 um of routed wire.

============== ============ ============= ============================
Cell           Lane cluster Spine cluster Use
============== ============ ============= ============================
``INVx2``      2            1             inversion
``BUFx2``      1            1             buffering, delay
``NAND2x1``    2            1             two-input logic
``NOR2x1``     2            1             two-input logic
``NAND4xp75``  2            3             wide detects
``NOR4xp75``   2            4             wide detects
``AOI22x1``    1            1             and-or logic
``OAI22x1``    1            1             or-and logic
``AO22x1``     1            1             two-way multiplexer
``XOR2x1``     1            1             compare, parity
``SDFHx1``     1            1             register
``TIEHIx1``    1            1             the cluster's high inputs
``TIELOx1``    1            1             the cluster's low inputs
Cells          18           18
============== ============ ============= ============================

The lane has 19 clusters (342 cells), so each of the eight instances carries
its own, and the spine has 11 clusters (198 cells). The spine's clusters are
richer in 4-input gates because the planned saturation of ``UOP_COUNT`` and
``CREDIT_COUNT`` needs an all-ones detect of 32 bits for each counter in the
north band.

The cluster sites are the centres of a register-weighted grid. The
standard-cell area is cut into 5 um bins, each bin is weighted by the
registers that global placement put in it, and the sites are the weighted
means of as many groups as there are clusters, so the clusters stand denser
where registers are dense. No site lies over a macro or hardened lane with
its halo, in a channel, under a blockage or in the keep-out. In the spine, 7
clusters cover the north band around ``csr_core``, ``uop_seq`` and
``credit_track``, whose registers weigh four times. The other 4 stand on an
even grid along the span of the registers in the spine column and the
middle of the monitor row, at the middle of its width, since the reach rule
below bounds the farthest register rather than the mean. The sides of the
monitor row hold no registers and get no cluster. The cells of a cluster stand in two
rows at their site.

The reach rule bounds the distance from every register to the nearest
cluster: 25 um in the lane and in the north band, which is the reach that a
metal fix may route, and 46.5 um in the rest of the spine, which is half a
lane pitch of the spine column (284.24 um / 8) plus half the column's width
(22 um / 2). The floorplan check holds the counts, the mix, the places and
the reach at both levels.

Spares are inserted after global placement and scan stitching, before
detailed placement and the clock tree. They are placed by detailed placement
and held FIRM from the clock tree on, since timing repair there places a
crowded area again and would otherwise move whole clusters. Every table
counts them apart from the function's cells.

14.3 Mapping trial
------------------

A change that uses the spares is first tried on the released layout by a
mapping trial: its new logic is mapped onto the spare mix alone and each gate
is bound to a free spare. A gate is measured from the nearest pin that stays
on each net it reads, the net's driver or one of its loads, since a metal
fix taps a net where its wire already runs, and to each load that it drives.
Every gate must lie within the 25 um reach, and at least half of each spare
type must stay free in the north band (release 2.0; the trial of release
2.0's candidate measured a read net from its driver alone).

The trial of release 2.1's change on release 2.0's routed top (run
release_06) maps the saturation of both counters onto 7 gates of three spare
types, listed below. The base netlist already holds the AND of a counter's
low bits as the incrementer's carry, so the all-ones detect reuses it and
needs no 4-input gate. The revision takes no gate.

================ =================================== ========== =========== =========
Counter          Logic                               ``NOR2x1`` ``NAND2x1`` ``INVx2``
================ =================================== ========== =========== =========
``CREDIT_COUNT`` detect of bits 30 and 31 with the   1          2           1
                 carry of bits 0 to 29, gating the
                 counter's step
``UOP_COUNT``    detect of bit 31 with the carry of  2          0           1
                 bits 0 to 30, gating the accepted
                 micro-op
================ =================================== ========== =========== =========

In that trial every gate lies within 10.7 um of its nets, against the 25 um
reach, the worst slew at SS with placement-estimated wires is 50.0 ps,
against 320 ps, and the north band keeps 4 of its 7 ``NOR2x1``, 5 of its 7
``NAND2x1`` and 5 of its 7 ``INVx2`` free. The trial neither routes nor times
the changed paths.

Routed and timed, that mapping missed setup at SS by 68.5 ps, because the
carry of bits 0 to 29 is the end of the incrementer's ripple and now gates
the step of all 32 bits. A reused carry therefore covers bits 0 to 21 at
most, and the detect reads the bits above it with gates of its own. Where a
mapping would leave fewer than half of a two-input type free in the north
band, the gate takes a four-input spare of the same function (``NOR4xp75``
for ``NOR2x1``, ``NAND4xp75`` for ``NAND2x1``) whose two other inputs stay
on the cluster's tie. Release 2.1's mapping under these rules is given in
section 14.5.

14.4 Release 2.1 function
-------------------------

Release 2.1 changes three registers of the top and nothing at the ports. The
lane is not changed, so the hardened lane, its abstract and its views are
those of release 2.0.

``UOP_COUNT`` and ``CREDIT_COUNT`` stop at 0xFFFF_FFFF instead of wrapping.
Each counter takes an all-ones detect of its 32 bits, and the detect gates
the counter's increment term, never its reset term. A counter at all ones
therefore keeps that value while micro-ops are accepted or credits are sent,
and a core reset still clears it. A fabric reset alone leaves both counters
as they are, as it leaves every register of the core domain. Below all ones
each counter steps by one as in release 2.0.

``ID`` reads 0x5653_5521 (section 14.1).

14.5 Release 2.1 implementation
-------------------------------

Release 2.1 is made on release 2.0's routed top with the metal and via
layers alone. Its RTL and testbench changes are patches on release 2.0's
that make applies to a copy, so that make still builds release 2.0 from its
frozen RTL. The change must start from a rebuild of release 2.0's top whose
products have the SHA-256 sums that release 2.0 recorded (run release_06).
The patches, the change's stage and its sign-off configuration stand at
release 2.1's commit 593fceb, from which release 2.1 is built. They are not
part of later commits, since release 3.0 holds the function in its RTL
(section 15.1).

The patch's new logic is mapped by synthesis with every cell outside the
spare mix set dont_use, so that each of its gates has a spare type. Each gate
is bound to the free spare of its own type nearest its cone, measured as in
section 14.3, and each spare is used once. The binding cuts the spare's
inputs from its cluster's tie nets and joins them, and its output, to the
gate's nets. The tie cells of every cluster must keep at least one load,
because the sign-off counts a cell that has no connected signal pin as
removed. No spare
flop is used.

Only the changed nets are routed: the output nets of the bound spares, the
base nets that a spare reads or whose loads it takes over, and bit 0's two
revision nets. They are routed in a scratch session from release 2.0's DEF
in which every other net is special wiring, and their wiring is spliced into
the patched DEF, because the router's incremental run moves neighbouring
nets and clock trunks. Each changed net keeps the part of its old wiring
that still joins its pins, and the wire to a pin that left it is cut back
to the nearest branch. New wiring may use metal M1 to M5 and vias V1 to V4
only, which the mapping's gates need, since each lies within 25 um of its
nets. V5 and every layer above it, up to the bump layer, stay as released,
so a read net that already runs on M6 keeps that wire.

Release 2.1's mapping on release 2.0's rebuilt top binds the 13 gates below.
Every gate lies within 7.5 um of the nets it reads and within 10.0 um of
its loads. The carry reused is that of bits 0 to 21 of ``CREDIT_COUNT`` and
of bits 0 to 20 of ``UOP_COUNT``. One ``NOR2x1`` of the mapping takes a
``NOR4xp75``. The north band keeps 4 of its 7 ``NOR2x1``, 6 of its 7
``NAND2x1``, 5 of its 7 ``INVx2``, 19 of its 21 ``NAND4xp75`` and 23 of its
28 ``NOR4xp75`` free.

============ ============= ========== =========== =========
``NOR4xp75`` ``NAND4xp75`` ``NOR2x1`` ``NAND2x1`` ``INVx2``
============ ============= ========== =========== =========
5            2             3          1           2
============ ============= ========== =========== =========

No cell is added, removed, resized or moved. Every instance keeps its master
and its place, fill included, and the ports, pins, pin order, outline, scan
chains and clock tree are those of release 2.0. Timing is repaired only with
spares and rerouting.

The change has a sign-off configuration of its own, which includes the top's
locked limits unchanged. Its frozen table starts from the rebuilt release 2.0
top and holds the items below, and its goals are set from the mapping before
the first run.

========================= ==================================================
Item                      Rule
========================= ==================================================
ports, pins, pin order    as release 2.0
outline                   as release 2.0
placement, base layers    every instance's master and place as release 2.0,
                          fill included
clock tree                its cells, places and sinks as release 2.0
layers V5 to Pad          wires, vias and fill as release 2.0
``cells_added``           0
``cells_removed``         0
``cells_resized``         0
``cells_moved``           0
``nets_rerouted``         at most the changed nets of the mapping
========================= ==================================================

14.6 Release 2.1 verification
-----------------------------

No simulation comes near 2^32 micro-ops, which take about 4.0 s of issue at
1.067 GHz, and the sign-off's testbench may not reach inside the design. The
saturation is therefore shown by a property proof on ``csr_core``. For both
counters it proves by induction that the next state is 0 under core reset,
that a counter at all ones stays there with its increment enabled, that below
all ones it steps by one, and that it holds without an increment. At release
2.1's commit the proof target passes only when the proof closes on the
patched ``csr_core`` and finds a counterexample on release 2.0's, whose
counters wrap from 0xFFFF_FFFF to 0. Section 15.5 gives the proof as it runs
from release 3.0 on. The sign-off's equivalence check of release 2.1 must
prove the final netlist equal to the patched RTL, which carries the proof to
the layout.

The testbench of release 2.1 checks ``ID`` 0x5653_5521 at the AHB-Lite port
after reset, after a write to ``ID`` and after a fabric reset (``test=ahb``
and ``test=reset_fabric``).

15 Release 3.0
==============

15.1 Function and revision
--------------------------

Release 3.0 is a new base of both levels. It takes release 2.1's function
into the RTL and changes the layout where release 2.1 left items open that
no metal change could mend (sections 15.2 and 15.3). Outlines, signal pins and their order, partition budgets, clocks,
modes, level and port names, spares and revision cells are those of release
2.0, and the limits do not change. The lane's supply pins change (section
15.2), and so does the load for which the lane's ring outputs are sized
(section 15.4).

``UOP_COUNT`` and ``CREDIT_COUNT`` stop at 0xFFFF_FFFF as in release 2.1
(section 14.4). The all-ones detect of each counter gates its increment term
only, so a core reset still clears a stopped counter. The function is now
written in the RTL and synthesized with the rest of the spine, not mapped
onto spares, so every spare of both levels is free. The revision is 0x30, so
``ID`` reads 0x5653_5530. The revision cells keep the form of section 14.1,
and bit 4 now reads the net of its tie-high. The RTL of release 3.0 is
frozen at commit 8b5c41c, which changes only ``csr_core``. Any later RTL
change needs a reason from a report, a review finding or a failing test.

Release 2.1's change flow (its patches applied to a copy, the change's stage
on release 2.0's top and its own sign-off configuration) is not part of
release 3.0, and release 2.1 is built from its commit 593fceb.

15.2 Supply grid
----------------

The sign-off's static drop check of the top loads each hardened lane with
its whole power, shares it equally among the lane's M6 supply stripes and
enters each stripe's share at one node on the lane's centre column (x
64.56 um in the R0 lanes and 213.702 um in the MY lanes), with the VDD and
VSS nodes at the same x. This is harsher than the lane's real current, which
the flat drop analysis puts on its cells and macros, but a grid that holds
it holds any spread of that current. On release 2.0's grid about 10.8 mA
enters each node. Run grid_01 split the drop of the worst node of each rail
by layer, from the check's own outputs in run release_07. The lane's M6
between the node and the nearest strap and the six V6 cuts of one landing
carry 75% of the drop on VDD and 81% on VSS, and the layers above M7 only
10% and 8%, so the top's grid alone cannot meet the top's 2.0%.

The lane's stripes and the top's M7 are therefore designed together (section
10). Stripes at the M5 pitch, eleven a rail, bring each node's current down
to about 5.9 mA. The centre pair of M7 straps puts a landing of each rail
0.308 um from its nodes, and a landing of 21 cuts has less than a third of
the six-cut landing's resistance. VDD takes the west side of the pair
because grid_01 found that order 0.2 to 0.6% better than the reverse. The
other M7 straps over the lanes stand at 7.2 um as in release 2.0, and the
strap-free strip along each lane's inner edge, which the ring hops use, is
at least as wide as in release 2.0. M7 still stops at the keep-out, the
spine's straps are unchanged, and no signal runs above M7.

The drop of each rail's worst node is listed below, as the check read it on
release 2.0's grid and as grid_01's per-node model estimates the two grids.

============================== ======= ======= ============
Grid                           VDD (%) VSS (%) Run
============================== ======= ======= ============
release 2.0, sign-off check    4.45    4.91    release_07
release 2.0, model             4.71    5.24    grid_01
release 3.0, model             0.95    1.05    grid_01
============================== ======= ======= ============

The model reads release 2.0's drops 1.06 to 1.07 times as high as the check
does, so it errs on the safe side, but it is no drop analysis. It counts twelve stripes a rail
(5.39 mA a node), where the lane holds eleven, so each node of the built
grid carries about 9% more current than the model assumed. The judged
figures of release 3.0's grid, from the sign-off's drop check and the flat
drop analysis of the rebuilt top, with the routing and DRC results of its
landings, are those of run grid_02: the check reads 0.951 % (VDD) and
1.062 % (VSS) on the candidate top and the same on the released top (run
release_08), whose flat drop reads 0.806 / 0.597 % at the lanes' pins and
1.180 / 1.171 % at every cell.

15.3 Hold repair and recovery
-----------------------------

Hold is repaired against the margins of release 2.0, 4 ps at FF in the
lane, with the lane outputs' guarantees of 20 ps (section 11.3). No margin
is lowered to save cells. In release 2.0 the lane's repair on extracted
wires after detailed routing also padded the end points that met the margin
narrowly. One end point 0.009 ps short set it off, and it added 459 cells
(run release_06). From release 3.0 that repair gives hold cells only to the
end points under the margin.

A scripted recovery on extracted wires then takes out the hold cells that
timing does not need, in rounds. Each round removes a set of cells, routes
the changed nets again, extracts again and times every end point behind the
removed cells and their drivers. The round is taken back when any of those
end points ends under the margin plus a guard of 2 ps (or under its own
slack before the round, where that was lower), when the lane's worst setup
or hold slack gets worse, or when a slew or load limit is broken.

With the margins unchanged, the release 3.0 candidate's lane held 1,126 hold
cells after routing with release 2.0's ring output load, and 1,067 once its
ring outputs were sized for 45 fF (section 15.4), against 1,624 in release
2.0 (run release_06). The released lane holds 1,067 (runs release_08 and
rerun_30), and the top 75 against 123.

15.4 Ring outputs
-----------------

From release 3.0 the ring coupling estimate judges slew under coupling at
every hop as well as timing. It reads every hop net's load at SS with its
coupling capacitance grounded and with it doubled, and holds the slew
against the 320 ps limit. On release 2.0's top, whose lanes' ring outputs
were sized for a load of 4 fF, 94 of the 2,496 connections on four hops
exceeded the limit with the coupling doubled, the worst at 456.1 ps at lane
6 (304.5 ps grounded). Spacing those four hops by the route stage's
non-default rule of double spacing was tried and left 450 ps.

The lane's constraints therefore load every ``ring_out_*`` port with 45 fF
in both modes, above the 41 fF that the first net of a hop carried on
release 2.0's top with its coupling doubled (27 fF grounded), so the ring
outputs' buffers are sized for it. No hop is spaced, and the route stage's
list of spaced hops is empty. The top's repairs also split every net longer
than 60 um, since hops of 130 to 176 um left whole read up to 408 ps at the
far lane. On the released top one connection of hop 5 to 6 still reads
321.7 ps with its coupling doubled, a listed miss (runs coupling_02 and
release_08).

15.5 Verification
-----------------

The saturation proof runs on ``csr_core`` of the RTL (``make
saturation-proof``, in CI). It proves the four properties of section 14.6
by induction and fails unless the induction closes. ``make
saturation-proof-mutants``, also in CI, applies each case in
``tb/proof/mutants`` to a copy of the RTL and fails unless the proof finds a
counterexample for every case. The cases are three counter mutants and
release 2.0's wrapping counters (``release_2_0_wrapping``). No simulation
comes near 2^32 events, so these cases are left to the proof. The
sign-off's equivalence check carries the proof to the final netlist.

The testbench's checks are those of release 2.1. Its reference package's
``ID_VALUE`` is 0x5653_5530, the package's only change. The top's design
file for the sign-off runs ``test=ahb`` with ``+err_info``, so that the
sign-off's bench reads ``ERR_INFO``, which release 2.0's run list had
dropped. The bench checks ``ID`` at the AHB-Lite port after reset, after a
write to ``ID`` and after a fabric reset (``test=ahb`` and
``test=reset_fabric``).

The mapping trial of section 14.3 shows that the spares of release 3.0's
routed top still serve a metal change. Its change is a sample written
against release 3.0's RTL, of release 2.1's size, and applied to a copy
(``trial/sample_change.patch``). In it ``SCRATCH`` ignores writes once it
holds all ones, and the revision becomes 0x31. The trial is a step of
``make signoff``, and on release 3.0's top it binds the 13 gates within
25 um, with slews of 320 ps at most and half of each spare type free in the
north band (run release_08).

16 Release 3.1
==============

Release 3.0 left two of the design's own checks open. Flat timing's ring
hold guarantee allowed 14.8 ps at hop 3 to 4 at SS against the ring inputs'
15 ps minimum, and the ring coupling estimate read 321.7 ps on hop 5 to 6
with the coupling doubled against the 320 ps limit (run release_08).
Release 3.1 closes both in the top's layout alone. The RTL (release 3.0's
freeze), the lane master and its products, the outlines, the pins and their
order, the partition budgets, the grid of section 15.2, the clocks, modes,
level and port names, spares and revision cells are those of release 3.0,
and the limits do not change. The lane's DEF, netlist, GDS, LEF and SS, TT
and FF views rebuilt at this release have release 3.0's sums (build x6 and
the release run release_09).

Flat timing's ring hold guarantee now removes the clock pessimism of the
two lane clock pins' common path (commit b6f0668). Each hop's two pins are
traced up the top's tree to the last cell that both pass through, and the
early to late spread of the clock at that point is taken off S in the
condition of section 11.3, as the sign-off's timer does on real paths.

The figures of this section come from the release run release_09, a clean
``make signoff`` of commit ecc1938, unless another run is named. Where
builds are compared, build b31 at commit ec1e3cf keeps its own figures.
Commit ecc1938 changes only the scan inputs' layout bound (section 16.4).
Release_09's flat timing, ring coupling estimate and hop table were first
read from build b31 rebuilt at commit ecc1938, whose top DEF (SHA-256
52cccf1b6ce7c2d7...), netlist and SPEF equal release_09's, and release_09's
own reports, written later, are byte-equal to that rebuild's.

16.1 Lane clock distribution
----------------------------

Up to release 3.0 each lane clock pin took buffers of its own, chosen on
that pin alone (section 9). Release_08's route stage left the eight pins
16.8 ps apart at SS late, so two ring neighbours differed by that much
before on-chip variation. From release 3.1 the pins are fed by a matched
tree from the trunk's tap, built by the top's CTS stage
(``flow/top/lane_tree.tcl``), and the per-pin buffers are gone.

The tree's points are found from the lanes' clock pins. Each row point lies
on the spine's centre line midway between the two pins of its row, each
pair point midway between two row points, and the tap midway between the
two pair points. The cells of the tree are listed below with their points
in die coordinates and the cells that the CTS and route stages chose. All
are ``_ASAP7_75t_L`` cells.

=================================== ===== ================= ======= ======= =========
Instance                            Level Point x, y (um)   CTS     Route   Feeds
=================================== ===== ================= ======= ======= =========
``clkbuf_lane_trim``                trim  tap row           BUFx4   BUFx4   root
``clkbuf_lane_root``                root  tap row, 146.172  BUFx16f BUFx24  pairs
``clkbuf_lane_north``               pair  139.131, 225.756  BUFx12f BUFx12f rows 0, 1
``clkbuf_lane_south``               pair  139.131, 66.588   BUFx12f BUFx16f rows 2, 3
``clkbuf_lane_u_lane0_u_lane7``     row   139.131, 257.532  BUFx12f BUFx12f lanes 0, 7
``clkbuf_lane_u_lane1_u_lane6``     row   139.131, 193.980  BUFx12f BUFx12f lanes 1, 6
``clkbuf_lane_u_lane2_u_lane5``     row   139.131, 98.364   BUFx12f BUFx12f lanes 2, 5
``clkbuf_lane_u_lane3_u_lane4``     row   139.131, 34.812   BUFx12f BUFx12f lanes 3, 4
=================================== ===== ================= ======= ======= =========

The branches of a level match by geometry. Each pair point lies 79.584 um
from the tap and 31.776 um from each of its row points, and each row point
13.011 um from each of its pins. The trim buffer and the root stand in the
tap's row beside the trunk's last cell. The trim buffer stays a ``BUFx4``
whatever the root becomes, so the load on the tap net stays as the tree
builder saw it. Every cell is centred on its point in the row that holds
it, fixed there (FIRM) and dont_touch. The tree's nets are clock nets with
the non-default rule ``lane_tree`` (double spacing, single width). The
trunk of five ``BUFx16f`` keeps each of its cells 5 um from the height of
any branch point, so ``clkbuf_trunk_3``, which fell about 1.4 um from row
1's point, stands 5 um below it.

The tree builder then builds the tree from the tap to the spine's flops and
clock gates with the lane tree fixed. After it, the lanes' mean is matched
to the spine's by choosing one cell for each level: the root from nine
buffers (``BUFx2`` to ``BUFx24``), both pair points from seven (``BUFx4`` to
``BUFx16f``) and the four row points from ``BUFx12f`` and ``BUFx16f``, which
keep the pins' slew near that of the lane's timing view (32.6 to 40.4 ps
over the combinations tried in release_09). A level's cell changes every
lane alike, so the match stands.
The measure is the lanes' mean late insertion at SS, the mean late arrival
at the eight pins plus the lane's own mean insertion of 212.9 ps, which the
lane's abstract step writes beside its SS view, against the mean late
arrival at the spine's flops. Of the 126 combinations the one nearest is
kept.

At the route stage the lane tree's nets are routed first, each bounded to
1.2 times its pins' span plus 5 um, so the signal nets route round the tree
and its crossings of the ring hops come before the hops' own. On the
extracted wires after detailed routing the choice of one cell a level is
made again, since routing had moved the lanes' mean to 4.4 ps behind the
spine's and spread the pins over 2.8 ps. A trim per branch follows. The
north and south pair cells may then differ, where that narrows the pins'
spread at SS late and FF early with the lanes' mean still within 2 ps of
the spine's. The changed nets are routed again.

The targets of the lane clock distribution are listed below with the
figures of release_09 on extracted wires after routing, and those of release
3.0 (run release_08) where they were read.

=============================== ============= ======================== ========================
Figure                          Target        Release 3.1, release_09  Release 3.0, release_08
=============================== ============= ======================== ========================
Pins' spread, SS late           3 ps or less  0.6 ps (305.5 to 306.1)  16.8 ps (263.3 to 280.1)
Pins' spread, FF early          3 ps or less  0.5 ps (167.7 to 168.2)  7.5 ps (146.7 to 154.2)
Lanes' mean less spine's, SS    within 2 ps   -0.4 ps (518.7, 519.1)   +5.6 ps (487.8, 482.2)
Control and status budgets      every one     every one holds          not read here
Ring hold spare, SS             2 ps or more  44.4 ps (hop 0 to 1)     -0.2 ps (hop 3 to 4)
Ring hold spare, FF             2 ps or more  30.1 ps (hop 2 to 3)     not read here
=============================== ============= ======================== ========================

The pins and the means are the route stage's readings. The budgets and the
ring hold guarantee are flat timing's, which passes at func SS, FF and TT
and shift SS and FF. Release 3.0's ring hold row was read without the
common path credit. Timed with the credit in run hC, release 3.0's top
keeps 26.7 ps at SS (hop 0 to 1) and 24.0 ps at FF (hop 3 to 4), and hop 3
to 4 allows 44.2 ps at SS. The credit thus gives most of the gain at hop 3
to 4, and the matched pins the rest. The status hold budgets, which an
offset between the means endangers first, keep 3.0 ps or more at FF in
release_09.

The common point of each hop follows from the tree. Hops 0 to 1 and 6 to 7
meet at the north pair cell, hops 2 to 3 and 4 to 5 at the south pair cell,
hops 3 to 4 and 7 to 0 at their row cell, and hops 1 to 2 and 5 to 6 divide
at the root. The on-chip variation left below the common point is therefore
largest on hops 1 to 2 and 5 to 6, 10.8 ps at SS and 7.5 ps at FF, against
5.5 to 5.6 ps and 3.8 ps on the pair hops and 1.6 to 1.7 ps on the row
hops. Flat timing's ring hold CSV gives every hop's terms.

Release_09's hop table reads the pins at their first clock cell inside the
lane, 309.2 to 309.8 ps at SS late. That reading includes the lane's wire
from its clock port, which the view's 212.9 ps counts too, and it puts the
lanes' mean 3.2 ps above the spine's. Flat timing reads the mean late
arrival at the lanes' registers as 529.0 ps against the spine's 519.1 ps,
9.9 ps later, so the lane's own insertion in flat timing lies about 10 ps
above the view's mean. The measure of this section follows the view and
does not see that difference, which is not explained here and is a listed
weakness. Every budget still holds in flat timing.

16.2 Ring repeater stations
---------------------------

Every bit of the four hops longer than 60 um pin to pin (1 to 2, 4 to 5, 5
to 6 and 6 to 7) carries repeater stations of ``BUFx12f_ASAP7_75t_L`` and
no other cell (``flow/top/stations.tcl``). The stations are inserted at
placement, after the spare cells. The placer's timing buffers and inverter
pairs on those bits are removed first (308 cells in release_09), and each bit
gets a pin station beside the sending lane's pin edge in the spine column.
The stations stand 3 um in from the inner side of the lane's 2 um channel
(``station_edge_gap``), in the row of the bit's pin, and the stations of one
row take sites from there inward in bit order, so the bits keep their order
along the edge and no two nets of a hop cross.

On hop 5 to 6 a bit whose pins lie more than 114 um apart gets a second
station halfway along the hop, in the same column and order, in the rows
of the output field moved up by half the hop's mean rise. The length is
chosen because every bit of hop 5 to 6 that carried a single repair buffer
in release 3.0 lay 113.7 um or less pin to pin. A bit with two stations
therefore had at least two repair cells in release 3.0, and no bit carries
more buffers than it did then. Release_09 holds 1,413 stations, 312 on each
of the four hops and 165 second stations on hop 5 to 6.

The stations are FIRM, and the stations and every net of their bits are
dont_touch, so the repairs' 60 um split and their timing and hold repairs
leave the hops as placed. Before commit ec1e3cf the net between a bit's two
stations was left out, and ten bits took a ``BUFx2`` there. The top's cell
area at the route stage rises from 1,721.7 um2 (release_08) to 2,041.4 um2
(release_09).

The station variants tried before the final placement are listed below,
each on a full build of the top. The slew is the ring coupling estimate's
worst connection with the coupling doubled.

================== ======================================= ========== ======== ===========================
Build              Stations                                Worst slew Over     Flat timing budgets
                                                           (ps)       320 ps
================== ======================================= ========== ======== ===========================
b31, first pass    ``BUFx6f``, one a bit                   384.5      19       ring hold at lane 4 (16.5),
                                                                               ``rst_n`` to lane 3
x1                 ``BUFx12f``, no gap, one a bit          394.0      12       3 misses at SS
x2                 ``BUFx12f``, 3 um gap, one a bit        354.7      1        every one holds
x3                 x2 with the second station and the      347.5      2        1 miss
                   placer's buffers removed
================== ======================================= ========== ======== ===========================

The rest of the gain came from the order of routing (section 16.3) and the
layout bounds (section 16.4).

The stations were derived before the build from run release_08's routed
top, as follows. A pin station within a few um of the sending lane's
``ring_out_*`` pin takes the place of the repair's first buffer. The
derivation gave hop 5 to 6 a second ``BUFx12f_ASAP7_75t_L`` on the 117 bits
where it lowers the bit's delay, 24 to 60% of the way along the route by
wire resistance (40% on the median bit). The build replaced that choice by
the pin-distance rule above, which gives 165 bits. The station nets are kept
out of the repair's 60 um split, and no bit carries more buffers than in
release 3.0. Each station drives its whole segment, whose slew with coupling
doubled must stay under 280 ps in layout timing to leave room under the
320 ps limit for the sign-off's own reading.

In run release_08 hop 1 to 2 spans 62.3 to 92.0 um pin to pin, hops 4 to 5
and 6 to 7 span 67.8 to 98.2 um and hop 5 to 6 spans 99.8 to 130.3 um. The
ten longest bits of each hop are routed 120 to 131 um, 132 to 155 um, 207 to
245 um and 142 to 154 um in that order. The repair gave each bit of hops 1 to
2, 4 to 5 and 6 to 7 one buffer, or two on 1, 9 and 48 bits. Each bit of hop
5 to 6 carries one to four cells (one on 128 bits, two on 128, three on 55
and four on one), most of them pairs of ``INVx1`` and ``INVx2``.

The stations were timed by the layout timer at SS with the 5% derate of the
constraints, on each bit's extracted wires from run release_08's ring
coupling estimate. The nets of a bit are joined where its repair cells
stood, every coupling capacitance is doubled to ground, and the far end
carries the receiving lane's ``ring_in_*`` pin (0.92 fF). Timed the same
way, release 3.0's own repair chains read from 4.9 ps more to 13.4 ps less
than the routed top on the same wires at SS, and within 2.5 ps of it at FF.
The difference lies in the first repair cell, whose input slew comes from
the lane driving the whole first net. A pin station sees the lane pin at
about 3 fF instead.

``BUFx12f_ASAP7_75t_L`` is the fastest of the four candidate cells
(``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``, all LVT) on every hop. On
the longest bit of hops 1 to 2, 4 to 5, 5 to 6 and 6 to 7 it takes 61.5,
82.3, 164.4 and 111.9 ps from pin to pin, 10 to 14 ps less than
``BUFx6f_ASAP7_75t_L``, the next best. Its own delay is 24 to 29 ps. The
larger ``BUFx16f`` and ``BUFx24`` are no faster, because the wire's
resistance dominates. A second station pays only on hop 5 to 6, where it
costs 29 to 43 ps and lowers the longest bit from 164.4 to 141.1 ps. On the
longest bits of hops 1 to 2 and 4 to 5 it would add 16.5 and 13.4 ps. On hop
6 to 7 it would save 3.3 ps on the longest bit, which carries one repair
buffer in release 3.0 and therefore keeps one station.

The top's share of each long hop at SS is summed below against the 0.211 ns
of section 11.2. It adds the slowest bit's stations and wire with coupling
doubled, the clock term and the 3 ps pin spread. The clock term is the
on-chip variation between the sending lane's late and the receiving lane's
early clock pin arrival beyond their common path, as run release_08's flat
timing reads it with 22.8 ps of common path pessimism on each of these hops.
The floor is release 3.0's least ring setup margin, 48.9 ps at lane 6
``ring_in_tag[21]`` in run release_08's flat timing, which lies on the
lane's side of that port.

====== ======== ============================== ======== ===== ====== ===== ====== =====
Hop    Stations Slowest bit, routed            Stations Clock Pin    Sum   Margin Over
       per bit                                 and wire (ps)  spread (ps)  (ps)   floor
                                               (ps)           (ps)                (ps)
====== ======== ============================== ======== ===== ====== ===== ====== =====
1 to 2 1        ``ring_out_be[0]``, 120 um     82.1     13.1  3.0    98.2  112.8  63.9
4 to 5 1        ``ring_out_data[238]``, 132 um 94.6     13.2  3.0    110.8 100.2  51.3
5 to 6 1 or 2   ``ring_out_data[249]``, 202 um 146.3    13.0  3.0    162.3 48.7   -0.2
6 to 7 1        ``ring_out_data[242]``, 154 um 111.9    13.2  3.0    128.1 82.9   34.0
====== ======== ============================== ======== ===== ====== ===== ====== =====

Hops 1 to 2, 4 to 5 and 6 to 7 keep 34.0 ps or more above the floor. Hop 5
to 6 ends 0.2 ps under it on release 3.0's routes. Its sum is set by the 76
bits routed over 176 um, up to 245 um against 125 um pin to pin. Among the
bits routed within 200 um the slowest reads 139.5 ps, which gives a sum of
155.5 ps and a margin of 55.5 ps, 6.6 ps over the floor. The derivation
therefore asked the track plan of section 16.3 to keep every route of hop 5
to 6 within 200 um. Release_09 does not, and hop 5 to 6 still keeps
64.8 ps, 15.9 ps over the floor.

With coupling doubled the derivation's slowest segment reads 175, 216 and
264 ps on hops 1 to 2, 4 to 5 and 6 to 7, and 248 ps on the bits of hop 5
to 6 that carry two or more repair cells in release 3.0. Five bits of hop 5
to 6 with one repair buffer in release 3.0 (``ring_out_data[19]``,
``[22]``, ``[61]``, ``[78]`` and ``[82]``, routed 142 to 167 um) read 282 to
297 ps with one station. A larger cell does not help (286 ps with
``BUFx24_ASAP7_75t_L``), and a second station would exceed their release
3.0 buffer count, so they keep one station.

The built long hops are listed below. Distances and routed wire are those
of release_09's hop table, the setup margin is the least of either side at
any ring input of the receiving lane in flat timing at SS, and the slew is
the ring coupling estimate's worst connection with the coupling doubled.

====== =============== ======== ============== ================================= ========================
Hop    Pin to pin (um) Stations Routed wire    Worst slew, coupling doubled (ps) Setup margin at SS (ps)
                       a bit    (um)
====== =============== ======== ============== ================================= ========================
1 to 2 61.7 to 91.6    1        72.6 to 150.8  210.8 (``ring_out_tag[11]``)      69.5 (``ring_in_tag[21]``)
4 to 5 67.6 to 97.4    1        80.8 to 141.7  181.5 (``ring_out_data[250]``)    80.3 (``ring_in_tag[10]``)
5 to 6 99.6 to 129.5   1 or 2   115.1 to 248.0 301.7 (``ring_out_data[84]``)     64.8 (``ring_in_tag[10]``)
6 to 7 67.6 to 97.4    1        78.4 to 194.9  232.3 (``ring_out_data[239]``)    82.8 (``ring_in_tag[10]``)
====== =============== ======== ============== ================================= ========================

Every margin lies on the lane's side of its port and keeps 15.9 ps or more
above the floor. Hop 5 to 6 misses the 280 ps slew target on two
connections, ``u_lane5/ring_out_data[84]`` at 301.7 ps and ``[47]`` at
288.1 ps. Each is a single-station bit whose pins lie under 114 um apart.
Both stay under the estimate's 320 ps limit, the worst by 18.3 ps, and the
estimate passes (release 3.0: 321.7 ps, a fail). The 280 ps target stays a
listed miss of this release. Every other hop keeps its worst connection at
232.3 ps or less.

The stations do not endanger hold. A station is faster than the repair's
``BUFx2``, ``INVx1`` and ``INVx2`` cells, so the least wire delay w of
section 11.3 falls on these hops from 30.4 to 44.0 ps to 20.1 to 30.4 ps at
FF, and from 56.5 to 78.1 ps to 30.4 to 42.1 ps at SS, by the derivation's
estimate. With release 3.0's other terms the ring hold guarantee then
allows 41.9 ps or more at FF and 53.9 ps or more at SS, against the ring
inputs' 15 ps minimum. In release_09, with the matched tree and the common
path credit, flat timing reads w as 19.7 to 30.5 ps at FF on these hops and
allows 58.3 to 68.9 ps at FF and 82.1 to 93.2 ps at SS.

16.3 Top routing
----------------

The top's global route of release_09 ends with 52 edges over capacity,
against 19 in release_08, and detailed routing ends with no violation. The
stations set the column and the bit order of each long hop beside its
sending lane (section 16.2), and the route stage routes the lane tree's nets
first (section 16.1). It assigns no tracks or sides to the hops beyond that.

Three track plans were tried, each as a choice of the nets that the router
takes first, as listed below. The last four builds carry the layout bounds
of section 16.4. Build x7 is commit ecc1938's change on build b31's
placement, and release_09 is the same commit built from a clean checkout.

================== ===================================== ========== ================ =========
Build              Routed first                          Worst slew Budgets missed   Global
                                                         (ps)                        route
                                                                                     edges
================== ===================================== ========== ================ =========
x3                 station nets of all four hops         313.1      2                78
x3                 hop 5 to 6 station nets and the tree  325.2      3                75
b31, earlier pass  station nets of all four hops         336.3      not read here    422
x4                 hop 5 to 6 station nets               310.3      0                149
x5                 the lane tree alone                   270.9      0                26
b31, commit        the lane tree alone                   310.5      0                41
ec1e3cf
x7                 the lane tree alone                   301.7      0                52
release_09,        the lane tree alone                   301.7      0                52
commit ecc1938
================== ===================================== ========== ================ =========

Routing station nets first raised the edges over capacity in every build,
so only the lane tree is routed first. Commit ec1e3cf then kept the net
between the two stations of a hop 5 to 6 bit dont_touch (section 16.2), and
build b31 read 15 edges more than build x5 and a worst slew 39.6 ps higher.
The scan inputs' lower bound of commit ecc1938 changed the repairs, and
build x7 and release_09 read 52 edges and a worst slew of 301.7 ps. Their
top DEFs are equal. The cause of the 52 edges is known no further. The
congestion report that release_09 leaves was rewritten by the route stage's
later incremental session, so it does not list the edges counted. No track
plan of the three reached zero edges, so the 52 edges stay listed with
release_09's figure. No target of the requirements is set on them.

16.4 Layout bounds on lane ports
--------------------------------

The lane's timing view asks less of some lane ports than their budgets of
section 11.2. ``rst_n`` needs 71 ps before the clock at SS in the view,
where its budget leaves the top 600 ps, and a status output that the view
gives late still owes the top its budget's hold. The layout's repairs time
the top against the view, so they let such paths run past the budget edges
that flat timing checks. In an early pass of build b31, ``rst_n`` to lane 3
missed its budget by 21.4 ps. Release 3.0 met it only because a global
sizing pass had upsized the reset chain. Builds x3 and x4 missed a status
hold budget by 0.5 to 3.0 ps and a scan output setup budget by 15.8 to
25.1 ps (lane 4 ``scan_out[3]``).

The CTS and route stages therefore bound these paths themselves, after
every read of the constraints (``time_lane_budgets`` in
``flow/top/settings.tcl``). The bounds are listed below. Each maximum is a
``set_max_delay -ignore_clock_latency`` and leaves 30 ps of the budget for
the skew of the spine's flops against their mean. The minimum of 10 ps on
the status outputs covers their -20 ps hold budget against the skew of the
capturing flops.

============== ========= ================= ========== ===========
Lane pins      Paths     Bound             Value (ps) Budget (ps)
============== ========= ================= ========== ===========
``rst_n``      into      ``set_max_delay`` 570        600
``ctl_*``      into      ``set_max_delay`` 570        600
``scan_in*``   into      ``set_max_delay`` 570        600
``sts_*``      out of    ``set_max_delay`` 570        600
``scan_out*``  out of    ``set_max_delay`` 620        650
``sts_*``      out of    ``set_min_delay`` 10         -20 (hold)
============== ========= ================= ========== ===========

The bounds are the layout's own. The sign-off's constraints hold none of
them, and flat timing checks the budgets themselves. With the bounds every
budget holds in flat timing of builds x4, x5, b31 (commit ec1e3cf) and x7
and of release_09.
In release_09 ``rst_n`` keeps 133.7 ps at SS (lane 3) and every scan
budget 30.2 ps or more (lane 4 ``scan_out[3]``, hold at FF). Up to commit
ec1e3cf the scan inputs' bound stood at 620 ps, 20 ps above their budget,
and commit ecc1938 set it 30 ps below like the others.

16.5 Lane ring output load
--------------------------

The lane's constraints load every ``ring_out_*`` port with 45 fF for both
the longest and the shortest paths (section 15.4). That is safe for setup
and slew, but not for hold. A pin station puts a light load on the lane's
output, so the output switches sooner than the lane's own timing assumed
when it closed the 20 ps hold guarantee of section 11.3 on it. The first
pass of build b31, with a ``BUFx6f`` pin station on every bit, showed this. The lane's
side of the ring output hold budget at FF kept 0.5, -0.3, 0.1 and 0.4 ps at
lanes 1, 4, 5 and 6, which drive stations, against 2.6 to 5.1 ps at the
lanes without, and lane 4 missed by 0.3 ps.

The 3 um gap of section 16.2 puts more wire on the first net. In release_09
the lane's side keeps 1.2 to 1.9 ps at the station lanes against 3.3 to
5.3 ps at the others. The built top thereby stays within the lane's
assumption, but narrowly and only through its own layout. This is a listed
weakness of the lane's constraints. A later lane release should set a
minimum load on the ring outputs, as small as any top may put there, and
close the hold guarantee against it.

17 Release 3.2
==============

Release 3.2 changes the AHB slave's crossing of the core reset (section
6.3) and nothing else of the function. Its RTL differs from release 3.1's
in ``rtl/spine/csr_fabric.sv`` alone, and the register map, the revision
(0x30) and ``ID`` stay as they are. The lane master and its products, the
outlines, pins, grid, budgets, clocks and modes are release 3.1's, and the
limits do not change.

The top is a new run of section 16's scripts from synthesis, with two mends.
The lane tree's cell choice skips a cell that would reach a fixed cell of
its row, since a ``BUFx24`` root had overlapped a station and stopped
legalization. The place stage places each revision tie pair again beside its
gate once the gates are held, since legalization and repair had moved one
gate 6.4 um from its pair, against the floorplan check's 5 um bound, which
keeps the metal change of section 14.1 short.

The top's crossing check lists the core reset's paths into the AHB slave one
by one: the reset synchronizer's two stages and the catch register as a
reset, the asynchronous clear of the request register towards the core side
as a path of its own, and the direct synchronizer's first stage as a
synchroniser. No register of the slave reads the core reset synchronizer or
the catch register except at a reset pin or a synchronizer's first stage,
which ``make top-reset-reads`` checks on the routed top.

In the release run release_11 the top keeps +54.6 ps of setup at SS and
+6.2 ps of hold at FF, flat timing holds every budget of section 16, and the
ring hold guarantee keeps at least 44.7 ps at SS and 30.3 ps at FF over the
lanes' 15 ps minimum. Hop 5 to 6's worst connection reads 319.1 ps with its
coupling doubled, 0.9 ps inside the estimate's limit, and four of its
connections miss the 280 ps target of section 16.2, against two in
release 3.1. The top's global route ends with 17 edges over capacity
(section 16.3: 52), and detailed routing ends with no violation. Sections
16.1 to 16.5 keep release_09's figures where no other run is named.

18 Release 3.3
==============

Release 3.3 changes the AHB slave's crossing of the fabric reset (sections
6.3 and 6.4) and nothing else of the function. Its RTL differs from release
3.2's in ``rtl/spine/csr_fabric.sv`` alone, and the register map, the
revision (0x30), ``ID`` and the wait states stay as they are. The lane master
and its products, the outlines, pins, grid, budgets, clocks and modes are
release 3.2's, and the limits do not change.

The top is a new run of section 16's scripts from synthesis. Outside the
north band the four spare clusters now stand on an even grid (section 14.2),
since the register-weighted means had left a register 51.4 um from a
cluster against the reach rule's 46.5 um. In release_12 the farthest
register lies 44.3 um from one.

In the release run release_12 the top keeps +77.2 ps of setup at SS and
+2.8 ps of hold at FF, flat timing holds every budget of section 16, and the
ring hold guarantee keeps at least 43.7 ps at SS and 29.4 ps at FF over the
lanes' 15 ps minimum. The lane clock pins lie within 2.0 ps at SS late and
3.2 ps at FF early, 0.2 ps over the target of section 16.1, with the lanes'
mean 0.3 ps before the spine's. Hop 5 to 6's worst connection reads 290.1
ps with its coupling doubled, and two of its connections miss the 280 ps
target of section 16.2. The top's global route ends with 56 edges over
capacity, and detailed routing ends with no violation.
