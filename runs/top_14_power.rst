.. ===========================================================================
.. top_14_power.rst : bump sources and the top's static drop
.. ===========================================================================

=====================================================
top_14_power : bump sources and static drop
=====================================================

1 Run
=====

The power stage finds the M9 straps of each rail in the routed top, puts
bumps of 16 um pads on them (each rail's bumps 43.2 um apart each way, the
VSS array shifted by half a pitch from the VDD array), writes the source
points for sign-off's ``[power]`` table (``build/top/power_sources.toml``)
and runs the static drop at TT with the same points. Each lane draws
45.4 mW, its own sign-off run's figure with 4 mW for each register file;
the spine's cells draw 8.2 mW at the default activity. The flow's drop
analysis needs the extraction rules' resistance on M8 and M9, which the
platform leaves at 0.

2 Result
========

The drop is over the top's share of 2.0% on both rails with the grid of the
specification (M8 and M9 straps of 1.6 um at 21.6 um).

.. code-block:: text

   power: VDD has 56 bumps, 168 source points on M9
   power: VSS has 49 bumps, 147 source points on M9
   power: VDD_drop_mv 21.59, VDD_drop_pct 3.08, VSS_drop_mv 31.04, VSS_drop_pct 4.43 (limit 2.0 %)

3 Cause and fix
===============

The worst drops lie at the south lanes (``u_lane3``, ``u_lane4``), whose
current enters the grid at one node of each lane in this analysis, and the
first VSS bump row stands 43 um above the south edge. With the lanes at
30 mW, the first estimate, the same grid read 2.04% and 2.93%. A scratch
grid with M8 and M9 straps of 2.0 um (the layers' widest) at 10.8 um read
1.80% and 2.49%. Neither meets the share on VSS, and the grid is the
specification's, so no change was kept. The choices are a denser bump
array over the south lanes, a denser upper mesh, or a new split of the 3%
between the levels; they are left to the specification's owner.

The following table gives the runs.

======================= ============ ============ ============
Figure                  30 mW lanes  45.4 mW      45.4 mW,
                        spec grid    spec grid    2.0 um at 10.8
======================= ============ ============ ============
VDD drop (mV)           14.28        21.59        12.57
VDD drop (%)            2.04         3.08         1.80
VSS drop (mV)           20.52        31.04        17.44
VSS drop (%)            2.93         4.43         2.49
======================= ============ ============ ============

4 Not checked
=============

The current density is not checked. Sign-off's own ir check feeds the grid
over all M9 pins until its ``[power]`` table names the bump points, which
would read far less drop than this estimate.
