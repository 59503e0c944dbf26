.. ===========================================================================
.. eco_02.rst : the release 1.2 change, second draw: flat timing mended
.. ===========================================================================

=============================================================
eco_02 : ERR_INFO on the routed top, with the flat timing met
=============================================================

This record supersedes ``runs/eco_01.rst`` for the change's layout. The
patch, the cone extraction, the capture path estimate and the goals are
those of eco_01 (sections 1 and 2 there) and did not change; the goals
(cells added at most 950, removed at most 150, moved 0, nets rerouted at
most 3,000) were not widened. What changed is how the stage clocks and
enables the new registers, where it chains them, which nets a repair round
on routed wires tears up, and a guard on the released nets that the router
reroutes. The stage is ``flow/top/eco.tcl`` at commit 78f1091.

1 The two flat timing misses of eco_01
======================================

The release run of eco_01 (release_03) left two misses in the project's
flat timing, both new with the change. Both were read from the routed
databases of the development runs and from the flat timing's paths.

- **Lane 0's ``sts_wr_reg[6]`` hold budget (-8.3 ps).** The change hung its
  new registers, up to four each, directly on released clock leaves. The
  leaf ``clknet_leaf_75`` (a BUFx4) went from 12 to 15 sinks and its
  released registers, among them the spine's captures of lane 0's status
  outputs, arrived 11 ps later; over all leaves the change loaded, 510
  released registers moved by more than 2 ps, the largest by 15.8 ps. The
  top's timing, with the lanes as blocks, does not see a lane's port
  budget, so the stage did not either.
- **Lane 6's ``ring_in_tag[4]`` slew (323.6 ps against 320).** The router
  rerouted the released net from lane 5's ``ring_out_tag[4]`` buffer to lane
  6's input buffer with an extra jog. The stage's own electrical report
  already read 321.6 ps against the lane view's 319.8 there, but nothing
  acted on it.

Three further effects were found on the way:

- The router rerouted the clock trunk ``clknet_trunk_3`` with tapered M7
  segments at default spacing, 2.2 fF more, which moved the whole tree,
  lanes included, by 2 to 4 ps together. A common shift of that size passes
  every budget; it was left as it is.
- A new register right behind a scan input (``result_info[10]`` after
  ``scan_in[18]``) counts for the sign-off's clock check as a register at a
  port, whose clock arrival is held within 46.9 ps of the mean of such
  registers; one buffer behind its leaf it read 57.4 ps off.
- Nine new registers on one released scan enable net took its slew at them
  to 322.4 ps in the sign-off's timing, against 320, while the layout's own
  timer read 225 ps there. The sign-off's extraction reads much higher
  slew than the layout's timer on heavily loaded nets.

2 What the stage does now
=========================

- Each group of up to eight new registers of a unit hangs on a new
  ``BUFx4_ASAP7_75t_L`` leaf buffer (``eco_clkbuf_N``), fed by a released
  leaf of a nearby released register of the same unit and placed at the
  leaf's sink nearest the group; a released leaf feeds at most two such
  buffers and so gains at most two pins. Leaves whose registers launch to
  or capture from a lane pin take no new buffer (11 leaves were passed
  over). The staging registers still take the latest leaf of their unit
  within 40 um.
- Each group of up to eight new registers on a released scan enable net
  hangs on a new ``BUFx4_ASAP7_75t_R`` (``eco_sebuf_N``) on that net.
- New registers go on the shortest core chain where they lengthen it least,
  but only between two released registers, never next to a scan port or a
  lane's scan input.
- A repair round on routed wires tears up only the nets of cells that the
  round added, resized or moved; the earlier rounds tore up every net the
  change had touched, and their neighbours were rerouted again (3,105
  nets rerouted against the goal of 3,000 in one trial run).
- Repair rounds on routed wires repeat, up to three, while a setup or hold
  miss is left.
- After the last route, released nets that the router rerouted are freed
  for ``repair_design`` with a 3% slew and capacitance margin, up to two
  passes.

3 Runs
======

Each row is one run of the ECO stage on release 1.1's routed top at eight
threads, read from its log and, where it went that far, from the flat
timing and the sign-off's frozen and goals items. The trials between eco_01
and the last row ran in a build folder that the machine no longer holds;
their figures are those written down at the time, and what was not
written down is marked.

=============================== ========= ========= ===== ======== =========== ===================
Run                             Capture   Hold FF   Added Rerouted Flat misses Outcome
                                SS (ps)   (ps)                     (slew/bud.)
=============================== ========= ========= ===== ======== =========== ===================
eco_01 (release_03)             +23.3     +3.3      805   2,732    1 / 1       flat timing fails
New leaf buffers and guard      (not      (not      836   (not     0 / 0       flat timing passes
(commit 2cf9733)                written)  written)        read)
Lane-facing leaves skipped,     +48.8     (not      881   3,105    0 / 0       goal on rerouted
enable buffers, chain interior            written)                             nets fails
Repair rounds tear up their     +44.3     +5.0      881   2,901    0 / 0       sign-off OPEN on
own nets (this record,                                                         the ir tool row
release_04)                                                                    alone
=============================== ========= ========= ===== ======== =========== ===================

4 Result
========

The release run (release_04, ``runs/release_04.rst``) built this stage from
an empty build folder; its log reads:

.. code-block:: text

   eco: before, result error flop at ss 87.6 ps
   eco: patch of 38 registers, 436 gates, 23 changed pins
   eco: 367 new gates take SLVT
   eco: 84 dead cells and 84 nets removed
   eco: 614 new cells joined the spine's region
   eco: 7 new leaf buffers on 5 released leaves, 11 leaves passed over as they meet lane pins
   eco: 6 new scan enable buffers on 4 released enable nets
   eco: chain lengths 59 59 59 59 59 59 59 59 59 59 59 60 59 59 59 59 60 59 59 59 59 59 59 60 59 59 59 59 59 59 59 59
   eco: placed, staging register at ss -88.2 ps, worst setup -88.2 ps, worst hold at ff -24.9 ps
   eco: 68 released cells on the staging register's failing paths take SLVT, staging register at ss -36.3 ps
   eco: placed, 75 cells added by the repair, 202 nets to route again
   eco: repaired, staging register at ss 5.2 ps
   eco: routed, staging register at ss -178.0 ps, worst setup -178.0 ps, worst hold at ff 5.0 ps
   eco: 78 released cells on the staging register's failing paths take SLVT, staging register at ss -130.8 ps
   eco: routed round 1, 176 cells added by the repair, 560 nets to route again
   eco: rerouted 1, 0 released gates on the staging register's paths take SLVT, staging register at ss 44.2 ps, worst hold at ff 5.0 ps
   eco: electrical guard 1, 3 cells added on 1056 rerouted released nets
   eco: electrical guard 2, 0 cells added on 1088 rerouted released nets
   eco: 881 cells added, 84 removed, 0 moved, 146 resized, 0 router violations, 0 wiring faults

The capture path (the eight lanes' reports through the slot compare and the
lane choice into the staging register) went from the estimate of eco_01,
section 2 (the shared path into ``result_error`` at +87.6 ps, the staging
register expected near zero) to +44.3 ps at SS in the stage's own
extraction and +59.0 ps in the sign-off's timing at SS
(``u_credit_track.result_info[6]``, the worst setup end point of the changed
top), and +44.3 ps in the project's flat timing with the lanes' own
netlists, where it is again the worst path.

The sign-off's frozen table and the change's goals read (release_04):

.. code-block:: text

   frozen ports pass 0 changes
   frozen pins pass 0 changes
   frozen pin_order pass 0 changes
   frozen outline pass 0 changes
   frozen placement pass 0 changes
   frozen listed pass 0 frozen.except names that match no change
   note: placement: frozen.except allows 84 changes
   cells_added 881 (at most 950), cells_removed 84 (at most 150),
   cells_moved 0 (at most 0), nets_rerouted 2901 (at most 3000), cells_resized 146

The two misses of eco_01 are gone in the project's flat timing of the same
run: no pin over its slew limit and no lane budget missed at any of the eight
instances, in both modes at SS and FF and in functional mode at TT. The
closest budget is the hold of lane 7's ``opnd_credit`` input, 9.3 ps at SS and 8.6 ps at FF (the status
output ``sts_wr_reg[6]`` of lane 0, which eco_01 missed by 8.3 ps, holds).
The sign-off's electrical check reads the worst slew at SS at the scan
input of the released register ``u_credit_track.slot_register[17]``,
308.4 ps against 320, and its clock check finds none of the 260 ``clk`` port
registers more than 3.8 ps from their mean (bound 46.9 ps).

The figures for the change (release_04 against release_03, both from
release 1.1's start):

============================== ============ ============
Figure                         eco_01       eco_02
============================== ============ ============
Cells added / removed / moved  805 / 84 / 0 881 / 84 / 0
Cells resized (SLVT twins)     167          146
Nets rerouted                  2,732        2,901
New leaf / enable buffers      none         7 / 6
Capture path, stage (ps)       +23.3        +44.3
Setup SS / hold FF, sign-off   +41.6 / +3.1 +59.0 / +2.7
Flat slew pins over / budgets  1 / 1        0 / 0
missed
============================== ============ ============

5 Not done
==========

- The frozen table keeps ports, pins, pin order, outline and placement. It
  does not keep logic or the clock tree, since the change adds registers
  and buffers to released leaves; nor the base layers, since new cells need
  them.
- 146 released cells changed type (SLVT twins of the same footprint), which
  the figure ``cells_resized`` counts and no goal limits.
- The clock trunk's reroute with tapered segments (section 1) was not
  prevented; it shifts the whole tree by 2 to 4 ps together.
- The gap between the layout timer's slew and the sign-off's on heavily
  loaded nets was not closed in the flow; the stage's guard works with a 3%
  margin on the layout timer's figures, and the sign-off's electrical check
  and the flat timing judge the result.
