.. ===========================================================================
.. eco_01.rst : the release 1.2 change as an ECO on release 1.1's top
.. ===========================================================================

=========================================================
eco_01 : ERR_INFO as a functional ECO on the routed top
=========================================================

This record's layout is superseded by ``runs/eco_02.rst`` (release_04): the
release run of this draw (release_03) missed one slew limit and one lane
budget in the project's flat timing, whose causes and fixes are given
there. The patch, cone extraction, estimate and goals below still hold.

1 Change
========

Release 1.2 adds ``ERR_INFO`` at 0x18, raises ``ID`` to 0x5653_5502 and
opens word index 6 on the fabric side (Noyon-VSU specification, section 13).
The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``; ``make eco-src`` applies both to a copy of the frozen
sources in ``build/eco/src``. The frozen RTL, the testbench and the flow of
release 1.1 are unchanged, so ``make top-final`` still builds release 1.1's
top, which is the ECO's start.

The ECO stage (``make eco-layout``, ``flow/top/eco.tcl``) works on release
1.1's routed database ``top/7_route.odb`` with its SPEF:

#. The patched RTL is synthesized with the released script
   (``make eco-synth``), with the core clock set to 700 ps for the change's
   own logic.
#. ``scripts/eco_cones.py`` compares release 1.1's layout netlist
   (``top/6_final.v``) with the patched netlist sink by sink. Every register,
   clock-gate and lane input pin and every output port is compared over all
   input combinations where its two cones read at most 28 sources (6,011
   sinks), and under 49,152 random and biased values otherwise; the scan
   links, which only the layout has, are left out. It found 38 new registers
   (19 staging, 19 ``ERR_INFO`` fields) and 23 changed pins: 20 ``read_data``
   bits of the read multiplexer and the fabric's ``open_pending``,
   ``error_first`` and ``hresp_q``. Their cones in the patched netlist are
   carried, 436 gates, except where a net of the released layout carries the
   same function or its complement (273 nets, 39 of them through one new
   inverter). Each such reuse is proved, over all inputs where the two cones
   read at most 28 sources and by ABC's combinational equivalence check
   (``cec``) otherwise; 6 candidate matches failed the proof and were
   copied instead.
#. New cells take SLVT and are spread by the placer with every released
   cell locked, then legalized. Each new register joins the clock leaf and
   scan enable of a released register of its unit nearby, at most four on a
   leaf; the staging registers take the latest leaf within 40 um. The new
   registers go on the core chains, each on the shortest chain where it
   lengthens the chain least, never on the ``hclk`` chain (review finding
   E2).
#. Gates left without a load are removed, back through their cones.
#. Setup and hold are repaired on the new logic with released cells and
   untouched released nets held. Released gates and registers on the
   staging register's paths within 30 ps of failing take their SLVT twins,
   which have the same footprint, so nothing moves. Touched nets are routed
   incrementally, extracted, repaired once more where they miss, routed
   again, and fillers are placed.

The change's frozen table and goals are in ``signoff/noyon_vsu_eco.toml``.
The goals were committed (8d3a5a7) before the first layout run, from the
change's first synthesis: cells added at most 950, cells removed at most
150, cells moved 0 and nets rerouted at most 3,000. They were not widened
afterwards.

2 Capture path estimate
=======================

Before the goals were set, ``make eco-estimate`` timed release 1.1's routed
top at SS with its SPEF. The worst path into ``result_error``, which the
staging register shares up to the slot compare, had 87.6 ps of slack, with
its data at the error flop at 1,270.2 ps. The staging register adds the lane
choice behind the compare, estimated at three to four gate levels, so the
capture path was expected near zero slack, and that is what the layout runs
met.

3 Runs
======

Each row is one run of the ECO stage on the same start, at 7 or 8 threads,
read from its log (figures at SS unless marked).

============================= ============ ============ ========= ======== =========
Run                           Capture (ps) Hold FF (ps) Added     Removed  DRC left
============================= ============ ============ ========= ======== =========
First RTL, global-route       (stopped)    (stopped)    2,412 by  75       stopped
estimate on every net                                   repair
First RTL, released SPEF      -512.5       +6.0         1,246     75       9,868
Lane tree RTL, spread by the  -215 routed  (not kept)   about     75       (not kept)
placer, SLVT new gates                                  2,360
700 ps synthesis, released    -150.3       +6.0         974       75       0
SLVT swaps
Isolation of busy nets, late  -118.2       +6.0         1,108     75       0
leaf (A) / nearest (B)        / -189.6                  / 1,161
Released nets held (A / B)    -46.6        -34.4        678 / 576 75       0
                              / -117.8
Touched nets free, four       -4.5 / -18.8 +4.3 / +3.6  853 / 999 75       0
flops a leaf (A / B)
Final swap on routed wires    +21.5        +3.9         862       75       0
Reuse proved against the      +35.2        +3.6         843       84       0
released synthesized netlist
Reuse proved against the      +23.3        +3.3         805       84       0
layout netlist (this release)
============================= ============ ============ ========= ======== =========

The first runs showed three causes, each fixed in the next:

- A global-route estimate of every net read 573 released endpoints as
  failing, and the repair added 2,412 cells to them. Released nets now keep
  the released extraction, and only changed nets are estimated.
- The patched select, as first written and synthesized, was a priority
  chain of 11 to 12 levels behind the slot compare, and the copies of the
  compare loaded the released slot registers' outputs. The select became a
  tree of two-way choices with the reporting bank taken from early bits,
  synthesized for 700 ps, and released nets that the copies load three
  times or more now hang the copies behind one buffer.
- The hold repair added about 400 cells on released paths that met their
  4 ps margin narrowly under the estimates. Released cells and untouched
  released nets are now held during repair.

The sign-off found three faults in the later runs, each fixed in the next.
Seven reused nets had matched by random values only (rare decodes of
address fields), so the fabric decode and the staging register differed
from the RTL; reuse now needs a proof. New register names carried
unescaped brackets, which the sign-off read as bus bits. And the staging
register still differed in states that no test reaches, since a net of the
released synthesized netlist is not always the net of that name in the
layout, whose repairs restructured it; the layout's own netlist is now the
reference. The equivalence and RTL checks then passed on the last run
(``signoff run ... --only equiv,rtl,frozen,electrical,gatesim``, 6 of 6, 6
of 6, 6 of 6, 13 of 13 and 24 of 24 items).

4 Result
========

The figures of the release run are in the release 1.2 run record; this
section gives the development run that preceded it at the same thread count
(``make eco-final TOP_THREADS=8``).

.. code-block:: text

   eco_cones: 38 new registers, 23 changed sinks on 23 instances, 436 gates in the new cones, 273 nets taken from the released netlist (39 of them inverted, 6 matches refused), 87 gates of the released netlist dead
   eco: before, result error flop at ss 87.6 ps
   eco: 84 dead cells and 84 nets removed
   eco: chain lengths 60 59 59 59 59 59 59 59 59 59 60 59 59 59 59 60 59 59 59 59 59 59 59 59 59 59 59 59 59 59 59 59
   eco: routed, staging register at ss -187.2 ps, worst setup -187.2 ps, worst hold at ff 3.2 ps
   eco: rerouted, 34 released gates on the staging register's paths take SLVT, staging register at ss 23.3 ps
   eco: 805 cells added, 84 removed, 0 moved, 167 resized, 0 router violations, 0 wiring faults

The core chains hold 59 or 60 own flops each after the change (chains 0 to
31), and the ``hclk`` chain is unchanged. The capture path's slack went from
the estimate of section 2 to +23.3 ps in the stage's own extraction; the
sign-off's figures are in the release 1.2 run record.

5 Not done
==========

- The frozen table keeps ports, pins, pin order, outline and placement. It
  does not keep logic or the clock tree, since the change adds registers to
  released leaves; nor the base layers, since new cells need them.
- 167 released cells changed type (SLVT twins of the same footprint), which
  the figure ``cells_resized`` counts and no goal limits.
