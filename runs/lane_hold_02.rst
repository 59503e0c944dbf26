.. ===========================================================================
.. lane_hold_02.rst : lane hold at the route stage against the sign-off
.. ===========================================================================

=============================================================
lane_hold_02 : lane hold at the route stage and at sign-off
=============================================================

1 Run
=====

Release 3.0's lane (run release_08, commit 804e1dd) reads +4.3 ps of hold in
the route stage's report (``7_route.metrics``, at FF) and +2.5 ps at its
sign-off (``hold_slack_ns=0.002483``, at SS). The two figures belong to
different corners and different end points, so their gap of 1.8 ps is not a
difference that any one end point shows. This run finds the sign-off's worst
end point, times it again with the layout timer, and splits the gap on that
end point into its terms. Nothing in the lane's flow, settings or products
was changed.

The lane's stage products and the sign-off's layout and parasitics of
release_08 were copied into a build folder of their own. Every timing session
ran in the place-and-route tool at four threads, on the routed database with
the lane's Liberty and functional constraints and the clock propagated. The
sessions differ in one choice each:

- the corners loaded (SS alone, or SS and FF as the route stage loads them),
- when the constraints are read (on placement estimates of the wires, as the
  route stage reads them, or after the parasitics),
- the parasitics (the route stage's extraction, ``extract_parasitics
  -for_timing`` with the platform's rules, or the sign-off's ``SS.spef``),
- the Liberty (the flow's, or the sign-off's copies of the sequential
  libraries),
- the input delays' reference register (chosen by the constraints' own
  ``at_mean_arrival``, or set to a named register in a copy of the
  constraints).

The sessions were scratch scripts outside the project. The inputs are listed
below (SHA-256, first 16 hex digits).

.. code-block:: text

   9770f8e8427eda1d lane/7_route.odb
   24c05c6286dbd394 lane/6_final.def
   30b5adfdd710fe7c sign-off vsu_lane layout/final.def
   0635f1a062cc539f sign-off vsu_lane parasitics/SS.spef (FF.spef is the same file)
   ccdd8d97a04da0fe top/flat/vsu_lane.spef

2 Worst end point
=================

The sign-off's worst hold in the lane is at SS, on the ring input
``ring_in_data[67]`` into ``u_wcb.gen_land[0].data_q[67]$_DFF_P_/D``. The
route stage's SS report holds the same path in second place at +6.1 ps. Its
worst FF path is another one, ``rslt_data[133]`` into
``u_rslt.buffer_data[133]$_DFFE_PP_/D`` at +4.3 ps, which the sign-off reads
at +6.2 ps at FF. On the sign-off's worst end point the route stage is 3.6 ps
above the sign-off.

.. code-block:: text

   7_route_hold_ss.rpt (route stage, ps)
    205.8 ^ u_wcb.gen_entry[7].data_q[71]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    220.8 v input external delay
    259.1 v u_wcb.gen_land[0].data_q[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    240.7 ^ u_wcb.gen_land[0].data_q[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      6.1   slack (MET)

   timing/func/SS/hold.rpt (sign-off, ns)
   0.2037 ^ u_wcb.gen_entry[9].data_q[76]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.2187 v input external delay
   0.2560 v u_wcb.gen_land[0].data_q[67]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   0.2412 ^ u_wcb.gen_land[0].data_q[67]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.0025   slack (MET)

The two reports count the input's 15 ps minimum delay from the clock pins of
different registers. That register is the port budgets' reference, which the
constraints take from the clock arrivals at the moment they are read.

3 Terms of the difference
=========================

The following table steps from the route stage's session to the sign-off's,
one choice at a time, on this end point at SS. The first row's session gives
the route stage's figures exactly (worst +6.05 ps at SS and +4.26 ps at FF).

=============================== =========================== =========== ====== ======
Session                         Reference register          Parasitics  Slack  Term
                                                                        (ps)   (ps)
=============================== =========================== =========== ====== ======
Route stage, SS and FF          ``gen_entry[7].data_q[71]`` route stage +6.10
SS alone                        ``gen_entry[7].data_q[71]`` route stage +6.10  0.00
Sign-off's parasitics           ``gen_entry[7].data_q[71]`` sign-off    +4.74  -1.36
Sign-off's reference register   ``gen_entry[9].data_q[76]`` sign-off    +2.41  -2.32
Sign-off's timer (release_08)   ``gen_entry[9].data_q[76]`` sign-off    +2.48  +0.07
=============================== =========================== =========== ====== ======

The terms add up. Taken in the other order, the reference register costs
2.32 ps on the route stage's parasitics (+6.10 to +3.78 ps) and the
parasitics then 1.36 ps (+3.78 to +2.41 ps). The corners loaded change no
delay. The sign-off's copies of the sequential libraries, its via resistances
set before the route stage's extraction, and its own layout read from its DEF
each changed the slack by less than 0.01 ps. The last row's 0.07 ps is the
difference between the two timers on identical inputs.

The parasitics term falls on the path as the next table shows, with the
route stage's reference register.

=================================== =========== =========== =======
Part                                Route stage Sign-off    Term
                                    (ps)        (ps)        (ps)
=================================== =========== =========== =======
Reference clock pin, early arrival  205.80      205.97      +0.17
Port and port buffer to D           38.30       37.25       -1.05
Capture clock pin, early arrival    240.74      241.14      -0.40
Library hold time                   4.26        4.34        -0.08
Slack                               +6.10       +4.74       -1.36
=================================== =========== =========== =======

Most of it is the port buffer ``input2289`` (BUFx2), whose delay falls from
32.86 to 31.78 ps. The route stage's extraction gives its net
``net2289`` 6.78 fF of wire, all to ground, where the sign-off's SPEF gives
6.29 fF, of which 4.36 fF is coupling.

4 Reference register
====================

``at_mean_arrival`` takes the register whose clock arrival, midway between
early and late, lies nearest the mean at every corner loaded. The route stage
reads the constraints after ``estimate_parasitics -placement``, in a session
with both repair corners, and so takes ``gen_entry[7].data_q[71]``. On the
sign-off's parasitics that register's midway arrival at SS is 224.11 ps
against 222.25 ps, the mean of the 3,917 register clock pins in the
sign-off's ``sta.tsv``, so it is 1.86 ps late. A hold
check on an input counts from the register's early arrival, and between
registers near the mean the early arrival varies more than the midway one.
The following table gives the register that each session chose, its arrivals
on the sign-off's parasitics, and the end point's slack on the route stage's
parasitics with that register.

===================================== ============================ ======== ======== ======
Constraints read                      Register chosen              Midway   Early    Slack
                                                                   (ps)     (ps)     (ps)
===================================== ============================ ======== ======== ======
Placement estimate, SS and FF (route) ``gen_entry[7].data_q[71]``  224.11   205.97   +6.10
Placement estimate, SS                ``gen_entry[4].data_q[18]``  222.70   205.29   +5.58
Extraction, SS                        ``gen_entry[0].data_q[126]`` 222.19   204.54   +4.47
Extraction, SS and FF                 ``gen_entry[2].data_q[90]``  221.86   203.12   +3.37
Sign-off's choice                     ``gen_entry[9].data_q[76]``  222.25   203.65   +3.78
===================================== ============================ ======== ======== ======

Reading the constraints after extraction does not remove the term. The four
registers nearest the mean lie within 0.84 ps of each other midway and
2.17 ps apart early, so the end point's slack follows the pick. On the
sign-off's own parasitics the place-and-route tool's version of ``at_mean_arrival`` takes
``gen_entry[10].data_q[96]`` (222.25 ps midway, 204.03 ps early), where the
sign-off's timer takes ``gen_entry[9].data_q[76]``, which gives +2.80 against
+2.41 ps on identical inputs.

5 Fast corner
=============

The sign-off's worst FF hold is +2.72 ps, on the scan input of
``u_wcb.gen_entry[10].data_q[24]$_DFFE_PP_`` from
``u_wcb.gen_entry[9].data_q[30]$_DFFE_PP_``. The route stage's session reads
+5.88 ps there, and the layout timer on the sign-off's parasitics +2.71 ps.
The path is register to register, so the 3.2 ps are parasitics alone. The
capture clock pin arrives 3.84 ps later on the sign-off's parasitics (137.64
against 141.48 ps) and the launch clock pin 0.80 ps later.

At the sign-off, 10 end points at SS (all ring inputs) and 8 at FF (scan
inputs of the write-combining buffer's entries) lie under the route stage's
4 ps margin, all above the sign-off's limit of 0.

6 Margin for a later release
============================

The route stage repairs hold to a 4 ps margin at SS and FF, judged by the
layout timer. On the lane's worst end points that timer reads 3.6 ps (SS,
ring inputs) and 3.2 ps (FF, scan inputs) above the sign-off. The reference
register term follows a pick among registers equally near the mean, which
the route stage cannot foresee, and the parasitics term differs from net to
net, so the layout timer's figure cannot be trusted to within these amounts.
The margin is therefore set from the sign-off's figure. A later release sets
the route stage's hold margin to the hold wanted at sign-off plus the largest
gap between the two timers on the same end points in the previous release's
sign-off, here 4 + 3.6 = 7.6 ps. Whether it held is judged by that release's
sign-off figure at each corner, and the route stage's own worst slack is
never used to lower it. The lane's flow and settings stay as release 3.0 has
them, so its products equal release_08's.

7 Not run or not checked
========================

- No build with a larger margin was made, so its hold cells, area and setup
  are not known.
- Only the SS end point above and the FF scan input were split into terms.
  The shift mode (same hold figures as the functional mode at the sign-off)
  and TT were not timed again.
- The parasitics term was not traced into the two extractions beyond the
  nets of these paths. The project's flat lane SPEF (``top/flat/vsu_lane.spef``,
  from the same tool's extraction without ``-for_timing``) gives yet other
  figures on the SS end point, +6.54 ps with the route stage's register and
  +4.31 ps with the sign-off's.
- The register file's timing is a typical view under the constraints'
  derate, so hold figures through it are estimates. Neither path here
  touches it.
