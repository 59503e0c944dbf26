.. ===========================================================================
.. top_19_route.rst : end-of-line markers at the lanes' pins, cause and fix
.. ===========================================================================

=====================================================
top_19 : end-of-line markers at the lanes' pins
=====================================================

1 Run
=====

top_18 failed the sign-off's routing check with 4,590 end-of-line keep-out
markers (M4 4,014, M6 576) and its drc check with 5 V4 spacing markers, all
at the lanes' pin edges. The markers were placed against the lane abstract,
and the fix was routed as a trial top (``build/try``: the lane of top_18,
the new abstract, the top flow of that commit) and judged by
``signoff run --only routing,drc,lvs`` on a copy of the configuration that
names the trial's files.

2 Cause
=======

Each marker is a point at the inner end of a lane pin, for example
(152.226, 216.240) on M4 at ``u_lane6``, 0.084 um inside the lane edge at
152.142. The abstract lists every wire within 2 um of the lane's edge as an
obstruction, the pin's own wire included, and for most pins that wire is the
pin shape itself or a stub that starts up to 0.035 um beyond it.

.. code-block:: text

   PIN ctl_read_vs1[0]   LAYER M4 ; RECT 123.036 54.0 123.12 54.024 ;
   OBS                   LAYER M4 ; RECT 123.036 54.0 123.12 54.024 ;
   PIN ring_in_data[1]   LAYER M4 ; RECT 123.036 35.472 123.12 35.496 ;
   OBS                   LAYER M4 ; RECT 123.001 35.472 123.12 35.496 ;

An obstruction has no net, so its corners count against the end of the
pin, and every top wire that ends on the pin leaves a line end with an
obstruction corner inside its keep-out (``EOLKEEPOUT 0.025 EXTENSION 0.048
0.02425 0.048 CORNERONLY`` on M4). An own-wire that runs on to the closed
inside puts its corners 0.084 um behind the pin's end, outside the keep-out,
which is why some pins had no marker. The abstract also carried no via cuts,
so a top via dropped onto a pin could stand 33 nm or less from a lane via
beside it (the V4 markers at x 152.20).

The scratch routes top_12_scratch and top_13_scratch that reached zero
markers used an abstract written by a different method, whose files were
not kept; the cause above was found from the markers and the current
abstract, not from those runs.

3 Fix
=====

``flow/lane/abstract_pins.py`` post-processes the abstract. Wires that
overlap or touch a signal pin on its layer are the pin's net, so they move
from the obstructions into the pin, unless they reach the closed inside. The
cuts of the lane's vias within the 2 um band, read from the lane's routed
DEF and the technology LEF's via definitions, are added as obstructions on
V1 to V5. The lane's layout and GDS are unchanged.

.. code-block:: text

   abstract_pins: 811 pin shapes take 811 wires of their own, 226 reach the
   closed inside and keep theirs as obstructions; 44534 via cuts near the edges

4 Result
========

The following table compares the sign-off's layout checks on top_18 and on
the trial top.

========================== ============== ==============
Check                      top_18         trial top
========================== ============== ==============
routing                    FAIL, 4,590    PASS, 6 of 6
                           markers
drc                        FAIL, 5 V4     PASS, 3 of 3
lvs                        PASS           PASS
Global route overflow      6 edges        5 edges
========================== ============== ==============

5 Not checked
=============

The trial ran routing, drc and lvs only. The top's global route still ends
with 5 edges one track over the adjusted capacity (die edges at y 108 um and
the spine column beside lane 6); they are taken up in the final run's
record. The abstract's pins now include wires up to 2 um deep, so a top
router may reach a pin anywhere on them; the lane's own checks are
unaffected, since the lane's layout did not change.
