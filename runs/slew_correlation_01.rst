.. ===========================================================================
.. slew_correlation_01.rst : layout timer's slew against the sign-off's
.. ===========================================================================

======================================================================
slew_correlation_01 : layout timer's slew against the sign-off's at SS
======================================================================

The change's record (``runs/eco_02.rst``, section 1) found one scan enable
net at 322.4 ps in the sign-off's timing where the layout's own timer read
225 ps. This run compares both timers on release 1.2's routed databases
(release_04 build: the lane's ``7_route.odb`` and the changed top's
``7_route.odb``) against the sign-off's own layout and SPEF of the same run.
The figures come from ``make slew-correlation`` (``scripts/slew_correlation.tcl``
and ``scripts/slew_correlation.py``), pointed at that build by its ``SLEW_*``
variables, at four threads.

1 Method
========

Each table holds every signal pin's worst slew at SS, rise or fall, and a
net's figure is that of its slowest pin, which is the far load on every net
listed here. The layout timer reads the routed database with the flow's
parasitics of each stage: the placement estimate of the place and clock tree
stages, the global-route estimate of the route stage (rules file set, routes
made afresh) and the route stage's extraction. The sign-off's figures are its
own SPEF and layout, read by the sign-off's timer with the same Liberty and
the functional constraints. They give back the sign-off's reported worst
pins exactly (lane ``u_ring.ring_out_data[15]$_DFF_P_/SE`` 240.80 ps, top
``u_credit_track.slot_register[17]$_DFFE_PP_/SI`` 308.38 ps). The nets
compared are the 50 worst by the sign-off and every net of fanout 32 or
more: 355 nets in the lane and 95 in the top.

2 Cause
=======

The scan enable (both levels) and scan mode (top) ports are held by case
analysis in both modes. The layout timer gives a net behind such a port no
slew of its own driver: the placement estimate reads 0 ps, the other
parasitics only the wire's own ramp. The sign-off's timer computes slews
on those nets regardless of the constant. The layout's repair therefore
never saw the scan enable trees. Read with the sign-off's own SPEF, the
layout timer still read these nets at 0.03 to 0.36 of the sign-off (lane)
and 0.17 to 0.45 (top), while every other net read within 1% of it, so
parasitics and Liberty are not the cause on these nets. The two tools' Liberty
files, thresholds and the 320 ps limit are the same; the sign-off's copies
of the sequential libraries differ only in clock gate ``when`` clauses.

Two smaller gaps remain on nets that are not constant (section 4).

3 Fix
=====

Both ``settings.tcl`` files gain ``repair_electrical``, which frees the held
ports (``case_held_ports``) with ``unset_case_analysis``, runs
``repair_design`` and sets them back to the functional constraints' 0. Every
stage's ``repair_design`` at both levels (place, clock tree, route) now calls
it. Timing repair still runs with the ports held.

The following table lists the layout timer's reading before the change (ports held) and after it
(ports free), for the route stage's global-route estimate and extraction,
against the sign-off, in ps. The first rows are the worst nets by the
sign-off, the rest the scan enable nets.

======================= ====== ========= ========= ========= ========= ========
Net                     Fanout GR before GR after  Ext.      Ext.      Sign-off
                                                   before    after
======================= ====== ========= ========= ========= ========= ========
lane ``net3248``        64     40.0      257.3     18.5      245.4     240.8
lane ``_06354_``        2      236.8     236.8     238.9     238.9     240.6
lane ``_06355_``        2      238.6     238.6     243.2     243.2     239.9
lane ``net3216``        64     19.4      242.7     18.2      243.2     239.1
lane ``net3179``        32     23.2      248.5     11.1      238.6     233.3
lane ``net3150``        32     21.9      240.6     6.0       235.4     231.1
top ``eco_net_00182``   3      314.5     314.5     309.2     309.2     308.4
top ``net7372``         1      279.5     279.5     289.3     289.3     294.3
top ``net772``          1      285.6     285.6     295.2     295.2     285.7
top ``net18``           21     42.8      241.4     62.4      250.7     249.6
top ``net23``           22     48.3      229.8     38.6      246.2     249.5
top ``net43``           45     127.3     211.5     79.2      179.9     175.2
top ``net68``           42     90.1      177.4     55.5      160.7     160.1
top ``net38``           42     72.3      156.5     33.1      138.2     136.1
======================= ====== ========= ========= ========= ========= ========

The following table gives the ratio of the layout timer to the sign-off over all listed nets
(minimum, median, maximum).

============== ========================= =========================
Parasitics     Lane, before / after      Top, before / after
============== ========================= =========================
Placement      0.000 0.799 1.660 /       0.000 0.547 1.095 /
               0.579 0.895 1.660         0.453 0.605 1.095
Global route   0.033 0.914 1.247 /       0.172 0.963 1.205 /
               0.817 0.995 1.287         0.779 0.966 1.207
Extraction     0.026 0.992 1.056 /       0.155 1.025 1.071 /
               0.936 1.003 1.056         0.965 1.025 1.071
============== ========================= =========================

With the ports free, the extracted reading, which the route stage's last
repair uses, is within -6.4% and +7.1% of the sign-off on every listed net
at both levels. The script judges that column at 8% and passes at both
levels. Judged on the extracted column with the ports held, it fails (10 of
the top's 95 nets, the worst ``net5`` at 0.178), and it stops on a missing
database (``make slew-correlation-lane SLEW_LANE_DB=/nonexistent/7_route.odb``).

4 Not closed and not checked
============================

- The placement estimate reads long top nets far low: the fanout-1 nets
  from the spine's buffers to lane pins and scan inputs read 0.45 to 0.6 of
  the sign-off (``net772`` 138 ps against 286). Setting the extraction rules
  before the estimate, as the route stage does, raised the median of the
  top's worst 50 from 0.605 to 0.753 only and was not taken. The place and
  clock tree stages' slew repair is therefore still optimistic on those
  nets, and the route stage's repairs on global routes and on extraction
  catch them.
- The global-route estimate stays within -22% and +29% of the sign-off net
  by net (median 0.97 to 1.03). Nothing was changed there.
- The flow was not run again with the change, so no new layout, sign-off or
  repair count exists yet. On release 1.2's databases no scan enable net
  is over its limit when read with the ports free (lane worst 245.4 ps, top
  250.7 ps, both in extraction), so the change would have added no buffer
  there. A trial of ``repair_electrical`` on the lane's clock tree database
  ran and changed nothing for that reason.
- The change's ECO stage (``flow/top/eco.tcl``) belongs to release 1.2 and
  keeps its own ``repair_design`` guard with held ports. The 225 ps of its
  trial was read in a build that no longer exists and was not reproduced.
- The FF and TT corners and the shift mode were not compared.
