.. ===========================================================================
.. top_fix_01.rst : revision gates held, lane clock pins balanced
.. ===========================================================================

=====================================================================
top_fix_01 : revision gates and lane clock pins of the 2.0 candidate
=====================================================================

1 Run
=====

The lane products and the top's placed stage (``5_place.odb``) of release
2.0's candidate (run release_05) were copied into a build folder of their
own. The top's clock tree and route stages were run there with
the place-and-route tool on ``flow/top/cts.tcl`` and ``flow/top/route.tcl``, 6 threads,
then ``make top-check-final`` and ``make top-flat`` with the copied stages
held old (``make -o``), so that nothing was rebuilt from synthesis. The
flat runs reuse the candidate's lane netlist and extracted lane parasitics,
and the top's timing views were written again from the new route. Every
figure below comes from these runs, or from release_05 where it says so.

2 Revision gate moved after placement
=====================================

The tie pairs of the revision bits are FIRM from the spare stage on, but
the gates that read them were not. Repair behind the clock tree placed the
north band again and moved bit 5's inverter ``_10694_`` 6.8 um from its
pair. The spare stage and ``protect_spares`` now set every load of a bit net
FIRM as well, so the gate stays where the pair was placed beside it.

.. code-block:: text

   release_05: FAIL top_revision_cells: 8 revision bits, revision 0x20, 1 faults {bit 5 ties 0.0 um apart, 6.8 um from their gate}
   top_fix_01: PASS top_revision_cells: 8 revision bits, revision 0x20, 0 faults
   top_fix_01: 20 passed, 0 failed

The placement stage was not run again, so the change in the spare stage
itself was not exercised. The gates were held from the clock tree stage on,
where ``protect_spares`` runs first.

3 Lane clock pins
=================

3.1 Cause
---------

All eight lanes took the same number of buffers at their clock pins
(``BUFx6f`` each on the candidate), chosen on the lanes' mean, so the
spread that the tree leaves between the pins reached the ring and the port
budgets unchanged (280.9 to 308.6 ps at SS late, 153.6 to 171.0 ps at FF
early). Each lane's pin now gets buffers of its own (``flow/top/lane_clock.tcl``),
chosen on that pin alone against the target that the previous step used for
the mean, the spine's mean late arrival at SS less the lane's mean
insertion. The FF early arrival enters the choice, scaled to SS.

3.2 Result at the clock tree stage
----------------------------------

The lines below are from the clock tree stage on placement estimates.

.. code-block:: text

   cts: lane clock u_lane0 pin behind no buffer, 290.4 ps at SS late, 164.0 ps at FF early
   cts: lane clock u_lane1 pin behind BUFx8_ASAP7_75t_L, 291.8 ps at SS late, 161.3 ps at FF early
   cts: lane clock u_lane2 pin behind BUFx4_ASAP7_75t_L, 294.5 ps at SS late, 160.3 ps at FF early
   cts: lane clock u_lane3 pin behind no buffer, 282.6 ps at SS late, 158.0 ps at FF early
   cts: lane clock u_lane4 pin behind BUFx6f_ASAP7_75t_L, 296.1 ps at SS late, 162.2 ps at FF early
   cts: lane clock u_lane5 pin behind BUFx6f_ASAP7_75t_L, 290.4 ps at SS late, 157.8 ps at FF early
   cts: lane clock u_lane6 pin behind BUFx8_ASAP7_75t_L, 290.7 ps at SS late, 160.3 ps at FF early
   cts: lane clock u_lane7 pin behind BUFx6f_ASAP7_75t_L, 294.0 ps at SS late, 163.4 ps at FF early
   cts: lane clock pins 282.6 to 296.1 ps at SS late (target 288.7), 157.8 to 164.0 ps at FF early (target 160.4)
   cts: lane clock lanes' mean 491.9 ps against the spine's 489.3 ps at SS

The spread at SS fell from 27.7 to 13.5 ps, which is release 1.2's 13.9 ps,
and at FF from 17.4 to 6.2 ps. The means stay 2.6 ps apart (4.1 ps on the
candidate). The cell steps are coarse, so lane 3 stays 6 ps early and lane 4
7 ps late, where one buffer more or a cell size less would land farther off.

3.3 Routing moves the pins
--------------------------

On the extracted top the pins moved again by up to 7 ps, lane 3 the most,
whose pin hangs on one of the tree's own nets. With the choice of section 3.2
alone (first run of this record) the routed pins and the flat timing were:

============  ==================  ==================
Lane          SS late, cts (ps)   SS late, routed (ps)
============  ==================  ==================
u_lane0       290.4               291.8
u_lane1       291.8               296.7
u_lane2       294.5               293.0
u_lane3       282.6               275.4
u_lane4       296.1               292.5
u_lane5       290.4               287.2
u_lane6       290.7               295.7
u_lane7       294.0               298.8
============  ==================  ==================

.. code-block:: text

   flat func ff: hop 3: ring minimum input delay 15 ps above the 13.5 ps guaranteed
   flat func ss: hop 3: ring minimum input delay 15 ps above the 6.3 ps guaranteed
   flat func tt: hop 3: ring minimum input delay 15 ps above the 9.6 ps guaranteed

Two trials chose the buffers once more in the route stage before detailed
routing. On the global routes, after their repair, the estimate lay 15 ps
apart from the extracted arrivals and the pins ended at 289.2 to 313.9 ps
at SS. On placement estimates after that repair, lane 3 still routed 5 ps
early, hop 3 missed (7.0 ps at SS, 14.0 ps at FF), and lanes 1 and 6 lost
their status hold budgets by 6.4 and 5.4 ps at SS. Neither was kept.

3.4 Choice on extracted wires
-----------------------------

The route stage now extracts the detailed routes, chooses each lane's last
buffer again, adds or removes one where that brings the pin nearer, and
updates the touched routes incrementally before the repair on extracted
wires. Lane 3 took a ``BUFx6f``, lane 4 a ``BUFx8`` and lane 5 a ``BUFx4``:

.. code-block:: text

   route: lane clock pins 291.8 to 301.6 ps at SS late (target 295.1), 158.5 to 167.1 ps at FF early (target 162.7)
   route: lane clock lanes' mean 496.9 ps against the spine's 495.7 ps at SS
   route: 0 router violations, 0 wiring faults, 0 supply pins without a net
   route: ss_wns_ps 63.7, ss_hold_ps 23.7, ff_wns_ps 256.7, ff_hold_ps 4.7, tns_ps 0.0, cell_area_um2 1646.9, overflow 35, drc 0

Read from the final SPEF, the pins lie at 291.8 to 301.6 ps at SS late, and
the floorplan check passes again on this route (20 passed, 0 failed). The
flat timing gives the figures below, against release_05's.

==================================  ====================  ===================
Figure                              release_05            top_fix_01
==================================  ====================  ===================
Lane pins, SS late (ps)             280.9 to 308.6 (cts)  291.8 to 301.6
Ring hold guarantee, misses         hops 2, 7             none
Least ring allowance, FF (ps)       10.0 (hop 2)          17.6 (hop 2)
Least ring allowance, SS (ps)       5.4 (hop 7)           18.4 (hop 0)
Least ring allowance, TT (ps)       6.8 (hops 2, 7)       16.7 (hop 3)
Lane budgets missed, SS / TT        4 / 3                 2 / 0
Worst budget at SS (ps)             -6.0 (u_lane0)        -1.8 (u_lane1)
Flat setup SS / hold FF (ps)        +75.1 / +4.1          +68.4 / +1.8
Route setup SS / hold FF (ps)       +80.1 / +4.2          +63.7 / +4.7
Global route edges over capacity    20                    35
==================================  ====================  ===================

Every flat run (func and shift at SS and FF, func at TT) has no slew or
load over its limit, and in this run ``make top-flat`` printed no error,
because the flat script then counted a missed budget without failing on
it. Since this record the script fails on a missed budget, and it fails
func SS of this build on the two status output hold budgets that still
miss at SS, in both modes:

.. code-block:: text

   func,ss,u_lane1,status,hold,sts_wr_reg[0],output,-10,486.8,563.4,488.6,80.0,-1.8,no
   func,ss,u_lane6,status,hold,sts_wr_tag[5],output,-10,486.1,565.0,487.7,82.4,-1.6,no

They miss on the spine's side, by the same figures with and without the
choice on extracted wires, whose buffers at lanes 1 and 6 stayed as they
were. The pins of lanes 1 and 6 lie 1.6 and 0.6 ps behind their target, so
these two are no longer a matter of the lane pins' spread. The hold repair of the top times
the real paths and meets them (+4.7 ps at FF), but does not know the
budget's edge.

4 Open
======

* The status output hold budgets of lanes 1 and 6 miss at SS by 1.8 and
  1.6 ps (``sts_wr_reg[0]``, ``sts_wr_tag[5]``), on the spine's side. The
  flat hold margin at FF fell from 4.1 to 1.8 ps and is still met.
* Global route overflow rose from 20 to 35 edges. Detailed routing ended
  with no violation.
* The buffers chosen on extracted wires are judged with the wires of the
  detailed route before their own routes were updated. The pins were read
  again from the final SPEF (section 3.4) and agreed within 1 ps.

5 Not run
=========

The placement stage and the floorplan check after it were not run, and the
lane was not rebuilt. The sign-off command was not run at either level.
The GDS, the power stage, the static drop, the ring coupling estimate, the
scan and reset simulations, the latency table and the spare mapping trial
were not run on this top.
