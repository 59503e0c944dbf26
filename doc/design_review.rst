.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=====================
Design review record
=====================

1 Scope
=======

The plan was reviewed against the requirements before design work by
reviewers who had no part in it. Each finding below comes with a failing case
that was worked by hand. A second review of the plan added the cases D1 to D6.
The fixes are part of the specification (Noyon-VSU specification), and each
row names the test or run that covers it. The bench runs are named by their
plusargs (``test=latency`` and so on).

2 Findings
==========

The findings of the first review are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
R1   serious  A lane term in the injection rule put three      Every lane reads in slide cycles whose index     Assertion in ``ring_stop`` (inject only into a
              words into lane 1's two-slot ring register in    mod h is 0 or 1, with no lane term (spec 3.3).   free slot, no word dropped); ``test=latency``
              a slide up of 33 bytes (h = 3).                                                                   with slide up 33 and slides down 1 and 17.
R2   serious  The first element of slides down came too late   Same schedule, and each lane starts with the     ``test=latency``: slides down of 17, 32 and
              (slide down 17, h = 7, at edge 18 against 17).   row of its first contributing chunk.             896 bytes, FIGURE slide_first_hN against
                                                                                                                h + 10.
R3   serious  The WCB held a one-part row until the slide      The WCB writes a row as soon as its expected     ``test=latency`` (slides up 1, 17, 31, 113)
              ended (slide up 1 byte at edge 15 against 11).   bytes are in; expected masks per row.            and the occupancy assertion in ``wcb``.
R4   serious  A slide overwrote a register that an earlier     Readers stay open until every lane reports its   ``test=hazard``; sequencer model.
              vector op had not yet read.                      reads done; writers wait for them (spec 3.4).
R5   serious  Two rows a cycle can complete, while             Per-row complete flags with one credit sent a    ``test=credit_pair``; credit model.
              ``credit_return`` carries one.                   cycle (spec 3.6).
R6   serious  The AHB toggles repeated or dropped an access    A core reset clears both toggles; a fabric       ``test=reset_core``, ``test=reset_fabric``.
              around a reset of one domain.                    reset alone clears neither (spec 6.3).
R7   serious  The spine column and monitor row were plain      Both are spine placement regions; broadcast is   Floorplan check in CI; global-route congestion
              channels wider than 12 um.                       one bus per column.                              map of the top.
R8   moderate Ports still handshook for a cycle after their    Handshake outputs gated by the local reset       ``test=reset_core``.
              logic entered reset.                             register (spec 6.1).
R9   moderate A WCB depth chosen for size must still admit a   Admission counts entries, 4 per slide; every     ``test=back_to_back`` and the ``wcb``
              slide.                                           depth from 4 to 12 admits one.                   assertion.
R10  minor    The second distance of a slide up could be 8.    Distance (d + 1) mod 8.                          ``test=latency`` with slide up 113.
R11  minor    Synchronizers with asynchronous reset cannot be  ``sync_2ff`` uses unreset flops; only reset      Scan shift simulation through every chain.
              scan flops in ASAP7.                             synchronizers stay out of the chains.
R12  minor    The kit's model of the SRAM does not match the   Own two-port masked model with the LEF's pins;   Bench on RTL and netlists; sign-off's macro
              macro.                                           SRAM figures marked as estimates.                check.
==== ======== ================================================ ================================================ ==============================================

The cases of the second review are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
D1   serious  Four writers each reserving 8 rows of a credit   Result acceptance depends only on the skid       ``test=operands`` (more than four writers in
              FIFO of 32 dropped ``laneN_rslt_ready`` for      buffer; the writer slot reserved at dispatch     flight); credit model.
              good, and the block hung.                        covers every result row (spec 3.6).
D2   serious  Two slides admitted one cycle apart both needed  The spine books the lanes' slide read cycles     ``test=back_to_back``.
              one bank read port and rotator.                  as well as ring occupancy (spec 3.5).
D3   serious  Three rows completed in one cycle when lanes     Per-row complete flags, any number set in one    ``test=credit_pair``; credit model.
              finished at different times.                     cycle (spec 3.6).
D4   serious  A slide up of 368 bytes from v2 into v2 read     Slides with equal source and destination are     ``test=ahb`` (``OVERLAP``).
              rows after they had been overwritten.            rejected (spec 3.1).
D5   serious  A fabric reset cleared held data while the core  Held address and data are never reset; a fabric  ``test=reset_fabric``.
              loaded it, so a register took a mixed value.     reset alone leaves the crossing as it is.
D6   serious  Rows with no source word were neither zeroed     Each lane handles all 8 destination rows:        ``test=latency`` (slide down 512, slide up 16)
              nor credited.                                    zero rows, unchanged rows reported (spec 3.3).   and its credit checks.
==== ======== ================================================ ================================================ ==============================================

2.1 Results
-----------

Every bench run named in the two tables passed in the recorded whole
sign-off runs lane_11 (lane: bench 15 of 15 items) and top_20 (top: bench 16
of 16 items, with gatesim 24 of 24 on the synthesized and final netlists),
on the RTL of commit a834f5b, and again in the release run release_01. The
protocol models pass ``make model``. The scan shift simulation (R11) runs
through every chain of both levels on the final netlists in ``make
signoff``, and passed there in release_01, which replaces scan_shift_01 on
the placed netlists of commit 014cbc5. The sign-off's macro check (R12)
passed in both levels' runs.

The order of an error bit being set and cleared by a write-one-to-clear in
the same cycle is now specified (the set wins, Noyon-VSU interface, section
6.1) and covered by ``test=status_race``, which was seen to fail with the
opposite expectation (``make sim-race-fault``).

3 Review of release 1.0
=======================

Release 1.0 was reviewed as built. Its findings and what answers each are
listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Finding                                          Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
V1   moderate The lane's port budgets did not hold at every    Budgets derived from both sides of each port,    ``make top-flat``: generated budget table
              instance (19 to 46 misses a flat run), and 11%   each side read in its own clock frame; hold      (integration notes, section 7); ring hold
              of the lane's cells were hold cells.             cells recovered after each repair; register      guarantee at every hop; ``make hold-cells``;
                                                               files clocked ahead of their write flops         runs budgets_01 and release_02.
                                                               (spec 11, integration notes 2).
V2   minor    Power and drop count each register file at its   Stated with the logic's share apart (spec 10,    README, release_02.
              Liberty power plus the 4 mW estimate.            README).
V3   moderate The top's timing views left out the end-point    The views' exceptions are listed, and their      ``make top-flat``: ``top_views.rst``
              exceptions and were not compared with flat       port arcs compared with flat timing              (integration notes, sections 6 and 10).
              timing.                                          (integration notes, section 10).
V4   minor    16 global route edges over capacity at the top.  Looked at again once the edge channels lost      release_02 (2 edges, listed).
                                                               their hold buffers.
V5   minor    The README called release_01 one run from an     The README says what the record says.            README.
              empty build folder; it had two starts.
==== ======== ================================================ ================================================ ==============================================

4 Review of release 1.2
=======================

The release 1.2 change (Noyon-VSU specification, section 13) was reviewed by
one reviewer against the interface, the spine's RTL and the sign-off's rules
for an ECO. The fixes are part of the specification and the interface, and
the bench runs named below are those of the ECO's patched testbench. The
findings are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
E1   serious  A stray result transferred at edge R set         ``ERR_INFO`` is loaded at exactly the edge at    ``test=err_info``: a clear whose access edge
              ``RESULT_ERR`` at R + 4, when its lane's report  which the bit sets, from a staging register of   is the edge at which a stray result sets the
              was gone. Loaded at R + 3 instead, ``ERR_INFO``  lane, register, row and tag kept beside          bit, with ``VALID`` 1 before it. A check after
              was cleared by a write with access edge R + 4    ``result_error`` (interface 6.1, spec 13).       every register access in every test that
              while the bit stayed set, so ``RESULT_ERR``                                                       ``RESULT_ERR`` equals ``VALID``.
              read 1 and ``VALID`` 0 until the next error.
E2   serious  The 20 to 39 new flops on one core chain broke   The new flops are spread over the spine          Floorplan check (chain balance) and the scan
              the top's chain balance (at most 4 flops         segments of the core chains, shortest first,     shift simulation on the ECO's layout, run
              between core chains). The only chain outside     and never join the ``hclk`` chain (spec 6.4,     eco_02
              the balance is the ``hclk`` chain, which must    13).                                             (release_04).
              not take core flops.
E3   moderate The fabric side accepted word indices 0 to 5,    The last index is raised to 6, and the ECO       ``test=err_info``: reads of ``ERR_INFO`` after
              so a read of 0x18 ended with ERROR and never     carries the ``hclk`` cones that this changes and reset and after an error.
              reached the core.                                counts them in its goals (interface 6).
E4   moderate "First" and "at one edge" were counted at the    Order counts at the edge at which each result    ``test=err_info``: stray results on two lanes
              ports. Lanes 2 and 5 take stray results at edge  sets ``RESULT_ERR``, and of several at one edge  at one edge, with and without a skid-buffer
              R and lane 2's waits one edge in its skid        the lowest lane wins. No rule for banks          wait on the lower lane.
              buffer behind a slide write, so lane 5 sets      (interface 4, 6.1).
              the bit first, against a rule that named lane
              2. A tie between banks cannot occur, since a
              lane reports at most one result an edge.
==== ======== ================================================ ================================================ ==============================================

Two items were not shown either way by the review and were left to the
change's first timing estimate: setup at SS of the capture path from the
eight lanes' reports through the slot compare and the lane select into the
staging register, and hold after the incremental routing. Both are covered
by runs eco_01 and eco_02. In release_04 (the change of eco_02) the capture
path had +44.3 ps of slack at SS in the stage's own extraction and +59.0 ps
in the sign-off's timing, the worst setup path of the changed top, and hold
held with +2.7 ps at FF in the sign-off and +1.4 ps in the flat timing with
the lanes' own netlists. The ECO's patched testbench, ``test=err_info``
among its runs, passed in the sign-off's bench group of the same run (16 of
16 items).

5 Review of release 2.0 and the release 2.1 change
==================================================

Release 2.0 and the release 2.1 change (Noyon-VSU specification, section
14) were reviewed against the interface, the spine's RTL, the kit's cells and
the sign-off's rules for a metal-only change. The fixes are part of the
specification and of the flow. Each row names the check or run of release
2.1 that covers it: the landing checks in CI, the ECO run eco_03 and the
release's whole sign-off run release_07. Their outcomes belong to those
runs' records. The findings are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
S1   serious  A bench that deposits 0xFFFF_FFFD into           The saturation of release 2.1 is shown by a      The saturation proof in CI at release 2.1's
              ``uop_count`` reaches inside the design, and no  property proof on ``csr_core``: all ones holds   commit: the proof on the patched ``csr_core``,
              run without it comes near 2^32 micro-ops.        with the increment enabled, below it the         and its run on release 2.0's, which must fail.
                                                               counter steps by one, and core reset gives 0.    The patched testbench's check of ``ID``
                                                               The bench checks ``ID`` at the ports.            0x5653_5521 at the AHB-Lite port
                                                                                                                (``test=ahb``, ``test=reset_fabric``) and the
                                                                                                                sign-off's equivalence, in release_07.
S2   moderate A NOR4xp25 spare driving 50 um of wire rises in  Spare gates of a drive that holds 320 ps over    The slew of every bound spare in eco_03, and
              about 560 ps at SS, and a metal fix cannot       50 um of routed wire (NOR4xp75, NAND4xp75),      the sign-off's electrical check in
              resize it.                                       and the reach counted to the loads.              release_07.
S3   moderate Moving a revision bit from its tie-low to its    Each revision cell's idle tie drives a net of    The frozen figures of release_07:
              tie-high leaves a tie without a net, which the   its own, and a fix exchanges the two nets.       ``cells_removed`` and ``cells_added``
              frozen check counts as a removed cell.           Spare inputs share their cluster's ties.         against goals of 0.
S4   moderate An incremental route leaves the named layers     The changed nets alone are routed in a scratch   The frozen layer items (V5 to Pad) and the
              and reroutes other nets.                         session from the DEF with every other net        ``nets_rerouted`` goal (the mapping's changed
                                                               special, and their wiring is spliced in.         nets) in release_07.
S5   minor    Spare flops have the chained flops' master and   Spare flops carry the ``spare_`` prefix, which   The scan shift simulation and the floorplan
              fail the scan checks that exempt by master.      both checks and the scan section exempt.         check of release_07.
S6   minor    The kit has no multiplexer cell.                 ``AO22x1`` in the mix.                           Spare mix table (specification, 14.2).
S7   minor    Synthesis maps the all-ones detect to cells      The change's new logic is mapped with every      The patch netlist of eco_03, which may hold
              that the mix lacks (AND4, NAND3, AOI21).         cell outside the mix barred.                     cells of the mix only.
S8   minor    The router has no shielding.                     A ring hop that loses its margin to coupling is  Ring coupling estimate of the changed top in
                                                               spaced by a non-default rule.                    release_07.
==== ======== ================================================ ================================================ ==============================================

Release 2.0 covered the same findings as far as a base without the change
allows. The spare drive check (``make spare-slew``, in CI) holds every spare
type within 320 ps over 50 um of wire and two loads at SS, worst NOR4xp75 at
253.9 ps (spares_01), and fails as it must with NAND4xp25 and NOR4xp25
added. The floorplan check's revision and spare items, the scan shift
simulation, the ring coupling estimate and the mapping trial, which bound
the change's 7 gates to spares of the mix alone, passed in release_06.

6 Review of the release 3.0 base
================================

The release 3.0 base (Noyon-VSU specification, section 15) was reviewed
against the requirements, the built design, the kit's resistances and the
sign-off's rules, with a small model of one lane M6 stripe that matched the
drop check's own landing current (7.07 against 7.087 mA). The fixes are
part of the specification and of the flow. Each row names the check or run
of release 3.0 that covers it: grid_01 (the grid estimate), grid_02 (the
judged grid), release_08 (the mapping trial) and the release's whole
sign-off run release_08. Their outcomes belong to those runs' records, and
this table claims none of them. The findings are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
T1   serious  The drop check puts the VDD and the VSS node of  A VDD and a VSS M7 strap straddle each lane's    grid_01 (estimate of both rails, both orders
              every lane stripe at the same x (64.56 um,       centre column, 0.072 um apart with VDD on the    of the pair); grid_02 and release_08: the
              213.702 um). One strap there serves one rail,    west, and both rails were estimated before the   sign-off's ir group on release 3.0's top.
              and with the other straps on the 7.2 um pitch    grid was chosen (spec 10, 15.2).
              the other rail's nodes lie 3.6 um from a
              landing, 32.2 mV (4.6%) in M6 and V6 alone.
T2   serious  Of 31.1 mV on VDD about 15.5 mV falls in the     The lane's M6 stripes stand at 5.4 um, eleven a  grid_01 (drop by layer and estimate); grid_02
              lane's 0.288 um M6 between node and strap and    rail, and each landing holds 21 V6 cuts at       and release_08: the sign-off's ir, routing and
              about 9.7 mV in the six V6 cuts of one landing.  0.08 um, designed with the top's M7 (spec 10,    drc groups over the whole die, the top's global
              With a strap on the node the six-cut landing     15.2).                                           route and the lane's global route at the
              still leaves about 2.5%, and M7 is already at                                                     register files' pin edges.
              its widest (0.544 um).
T3   serious  Straps every 3.6 um from a 123.12 um lane's      Only the centre pair is added. The other M7      grid_01 (estimate with release 2.0's pattern
              centre sit 0.36 um from each edge, where         straps over the lanes stand at 7.2 um, and the   elsewhere); grid_02 and release_08: the top's
              release 2.0's grid leaves 1.5 to 2.25 um of M7   inner-edge strip is at least as wide as in       global route and the ring coupling estimate.
              free for the ring hops and where the top's last  release 2.0. No hop is spaced (spec 15.4).
              overflow lies.
T4   serious  ``make saturation-proof`` applied release 2.1's  The proof runs on ``rtl/``. Release 2.0's        ``make saturation-proof`` and ``make
              patch to a copy of ``rtl/``, which no longer     wrapping counters are a named counterexample     saturation-proof-mutants`` in CI; the mapping
              applies once ``rtl/`` holds it, and its failing  case beside the three counter mutants. The       trial on release 3.0's routed top
              side read ``rtl/``, which no longer wraps. The   mapping trial maps a sample change written       (release_08).  
              mapping trial of release 2.1's gates finds them  against release 3.0's RTL, of release 2.1's
              already built.                                   size (spec 15.5).
T5   serious  The top's design file runs ``test=ahb`` without  The reference ``ID`` is 0x5653_5530 in the       The sign-off's bench group of release 3.0's
              ``+err_info``, as release 2.0's did, while       reference package, its only change in the        top in release_08.
              release 2.1's ran both. The reference ``ID``     bench, and the design file's ``ahb`` run takes
              lives in the bench's reference package, which    ``+err_info`` (spec 15.5).
              the RTL patch does not touch.
==== ======== ================================================ ================================================ ==============================================

The review also checked the following and found them sound: the keep-out
(the left centre line crosses it, lane straps end at the lane outline and
M7 stops at the keep-out), no signal above M7, the 4 ps hold margin and the
lane outputs' 20 ps guarantees under the recovery, a 1 um halo at the
register files' pin edges within the lane's outline, revision 0x30 on the
same cells, scan chains unchanged (33 and 4), port budgets unchanged with
the least ring allowance of 20.1 ps, the locked limits, and the reset arcs
of the top's timing views against the integration notes, section 6. It
found that the specification's section 10 gave the lane's M6 pitch as
5.4 um where the lane's settings used 10.8 um. Section 10 now gives both
releases' pitches.

7 Review of release 3.1
=======================

Release 3.1, the flat closure of the top (Noyon-VSU specification, section
16), was reviewed against the requirements, the built release 3.0, its run
records, the top's clock scripts and constraints, and the kit's SS and FF
buffer tables. A second reading of the same change found U1, U2 and U4 again
and added U5 and U6. The fixes are part of the specification and of the
top's layout scripts. Each row names the check or run of release 3.1 that
covers it: the lane clock record lane_tree_01 and the release's clean
``make signoff`` run release_09. Their outcomes belong to those runs'
records, and this table claims none of them. The findings are listed below.

==== ======== ================================================ ================================================ ==============================================
Id   Severity Failing case                                     Fix                                              Covered by
==== ======== ================================================ ================================================ ==============================================
U1   serious  Stations at a fixed step make the long hops      Stations derived from delay. One pin station in  The hop table's setup column and flat timing's
              slower. The top's share of a hop is about 211 ps place of the placer's buffers, a second on hop 5 ring budgets in release_09.
              at SS, a 176 um bit of hop 5 to 6 carried two    to 6 only where the pins lie over 114 um apart,
              repair buffers in release 3.0, and a pin station so no bit has more buffers than in release 3.0.
              plus the 60 um split gives three, as in the      Stations and their nets are dont_touch, out of
              build that missed a ring budget at lane 6 by     the repair's split. Each long hop's sum at SS
              15.6 ps. A station costs 25 to 90 ps and saves   was written against the allowance before the
              about 14 ps of wire per 60 um.                   build (spec 16.2).
U2   serious  Once the lane clock step goes, nothing aligns    One cell a level of the lane tree is chosen for  The lane clock record lane_tree_01 (both
              the lanes' mean clock arrival with the spine's.  the lanes' mean within 2 ps of the spine's at    means) and flat timing's control and status
              The tree builder balances the spine against the  SS, after the tree builder and again on the      budgets in release_09.
              lane view's latest insertion, not its mean       extracted wires (spec 16.1).
              (200.6 ps at SS). With the means 1.2 ps apart
              the status hold budgets of lanes 1 and 6 had
              missed by 1.8 and 1.6 ps, so an offset of about
              6 ps fails them. The lane view cannot carry the
              mean, since its sums must equal release 3.0's.
U3   serious  Nothing holds the 3 ps pin spread after routing. The matched tree is placed before the tree       The pins' arrivals on sign-off parasitics: the
              Routing moved the pins by -7.2 to +5.0 ps in     builder, fixed, on double spacing and routed     route stage's extracted wires and flat timing
              release 2.0's candidate. In rows 1 and 2 the     first. Trunk cells keep 5 um off its branch      in release_09.
              right-hand branch crosses 624 hop wires and the  points. The pair cells are trimmed per branch on
              left-hand one none, lane 6's pin lies in the     the extracted wires only (spec 16.1).
              recorded overflow window, and the trunk's third
              buffer sits about 1 um from row 1's branch
              point.
U4   minor    Hop lengths were misquoted and hop 1 to 2 was    Hop 1 to 2 gets stations under the same rule,    The ring coupling estimate and the top's
              left out. The integration notes gave hop 1 to 2  and the hop lengths are quoted from the hop      global route in release_09.
              as 63.0 to 92.9 um pin to pin and the right      table (spec 16.2, integration notes 4.2).
              column's hops as 66.3 to 128.2 um. Hop 1 to 2
              also divides at the tap, and its stations share
              row 1's output field with hop 6 to 7's while hop
              5 to 6 passes.
U5   minor    The plan's budget section still gave the ring    The 211 ps is the allowance of the per-hop sums  Spec 11.2, which states the 211 ps already.
              wire 0.29 ns. With the ring inputs' 520 ps       (spec 16.2).                                     The per-hop sums of spec 16.2 and flat
              maximum input delay against the 600 ps output                                                     timing's ring budgets in release_09.
              delay the top's share of a hop is 520 + 600 -
              909 = 211 ps at SS, and a derivation from
              0.29 ns overstates it by 79 ps.
U6   minor    Read field by field, the track rule makes the    The stations fix each hop's column and bit order The top's global route in release_09, listed
              right column's hops swap sides in 2.7 um. At     along the whole column, and the lane tree is     open (52 edges in release_09, spec 16.3).
              lane 6 hop 6 to 7 leaves the output field on the routed first. No track plan of three reached
              lane side and would move to the centre side at   zero edges, so the edges stay listed (spec
              the input field while hop 5 to 6 moves the other 16.3).
              way, about 312 jogs against 57 M4 and 42 M6
              tracks, through which lane 6's clock branch
              runs. The same gap lies at lanes 4, 5 and 7.
==== ======== ================================================ ================================================ ==============================================

The review also checked the following and found them sound: the tree's
symmetry (rows 47.808 and 111.360 um either side of the tap, each row's pins
13.011 um either side of the centre line), the ring hold guarantee at every
hop with a matched tree (about 52 ps allowed at SS and 38 ps at FF on the
hops that divide at the tap, against 17 ps needed), 280 ps against the
320 ps limit with the layout timer's slew ratio of at most 1.09, the
stations' area (about 410 um2 against about 6,250 um2 of spine column), and
scan shift and the fabric clock, which the change does not touch.
