.. ===========================================================================
.. spare_trial_01.rst : release 2.1 change mapped onto release 2.0's spares
.. ===========================================================================

=====================================================================
spare_trial_01 : release 2.1's saturation mapped onto the spare cells
=====================================================================

1 Change and method
===================

Release 2.1 stops ``UOP_COUNT`` and ``CREDIT_COUNT`` at 0xFFFF_FFFF and
raises the revision to 0x21 (Noyon-VSU specification, section 14.4). The
RTL change is ``eco/rtl.patch``. The trial is ``make spare-trial
SPARE_TRIAL_DB=DATABASE`` (``scripts/spare_trial.py``,
``scripts/spare_trial.tcl``). It reads the base database, never writes it,
and takes these steps:

#. The base netlist is written from the database, and the patched top is
   synthesized with the released settings.
#. The revision is the exchange of the nets of bit 0's two tie cells. With
   that exchange made in the base netlist, the next states that still differ
   from the patched synthesis under 49,152 random and biased values are the
   64 ``D`` pins of the two counters.
#. For each counter the script finds the source which, gated by the
   counter's all-ones detect, gives the patched next state, and the base
   nets through which that source enters logic that serves the counter
   alone. The detect reuses the incrementer's carry where a base net holds
   the AND of the low bits, proved by ABC's equivalence check.
#. That new logic is written as one module and mapped by synthesis with
   every gate outside the spare mix barred. The base netlist
   with the mapped gates is then compared with the patched synthesis at all
   7,043 sinks over 49,152 values, and must be equal.
#. Each gate is bound to the free spare of its own type whose farthest
   input driver or load is nearest, each spare once. In a scratch session
   the spares are connected in memory, the wires are estimated from
   placement, and the slews at SS are read.

The trial fails on a missing input, an unbound gate, a gate beyond the
reach (25 um), a slew over 320 ps, or fewer than half of any spare type
left free in the north band (above the lane columns, y > 287.352 um).

2 Mapping
=========

The change takes 7 gates, 4 for ``CREDIT_COUNT`` and 3 for ``UOP_COUNT``,
of three spare types. The table lists them.

================ ====================================== ===========================================
Counter          Gated net (loads moved)                New gates
================ ====================================== ===========================================
``CREDIT_COUNT`` ``net3324`` (2), the counter's step    NOR2 (bits 30, 31 complements), NAND2 with
                                                        the carry of bits 0 to 29, NAND2 with the
                                                        step, INV
``UOP_COUNT``    ``uop_accepted`` flop's ``QN`` (6)     NOR2 (bit 31 complement, complemented carry
                                                        of bits 0 to 30), NOR2 with ``QN``, INV
================ ====================================== ===========================================

3 Results
=========

The figures below come from the placed release 2.0 top with spares after
its clock tree stage (``top/6_cts.odb``). Distances are Manhattan from the
spare's centre. The input wire is the estimated wire that the spare adds
to the base net it reads, and the output wire is the new net's estimated
length.

=============== ======= =============== ====== ======= ====== ======= ===== =========
Gate            Cell    Spare           Driver Input   Load   Output  Loads Slew (ps)
                                        (um)   wire    (um)   wire
                                               (um)           (um)
=============== ======= =============== ====== ======= ====== ======= ===== =========
spare_trial_06  NOR2x1  spare_0_nor2_0  1.1    0.5     0.6    0.6     1     28.6
spare_trial_07  NAND2x1 spare_0_nand2_0 1.9    1.5     9.2    9.2     1     39.7
spare_trial_08  NAND2x1 spare_4_nand2_0 14.5   0.0     0.8    0.8     1     44.3
spare_trial_09  INVx2   spare_4_inv_0   0.8    0.0     2.8    3.5     2     17.8
spare_trial_10  NOR2x1  spare_6_nor2_0  6.4    6.2     12.8   12.9    1     52.3
spare_trial_11  NOR2x1  spare_4_nor2_0  12.8   0.0     8.6    8.7     1     44.7
spare_trial_12  INVx2   spare_0_inv_0   8.6    0.0     12.4   18.9    6     53.8
=============== ======= =============== ====== ======= ====== ======= ===== =========

Every gate binds within 14.5 um of its drivers and loads, against a reach
of 25 um, and the worst slew is 53.8 ps against 320 ps. The same trial on
the placed top before its clock tree (``top/5_place.odb``) takes the same
spares, with distances within 0.5 um and slews within 4 ps of these (worst
56.3 ps). On the routed top of the same build (``top/7_route.odb``) it
takes the same spares at the same distances, with a worst slew of 53.8 ps,
still from wires estimated by placement. The north band
holds 7 clusters. The table gives the free spares there before and after
the binding.

========== ========== =========== ==========
Cell       North band Free before Free after
========== ========== =========== ==========
INVx2      7          7           5
NAND2x1    7          7           5
NOR2x1     7          7           4
NAND4xp75  21         21          21
NOR4xp75   28         28          28
others     7 each     7 each      7 each
========== ========== =========== ==========

NOR2x1 keeps 4 of 7, the least margin over half. A second change of the
same kind would leave 1 of 7.

4 Checks of the checks
======================

``make spare-trial-faults`` runs the same trial with a reach of 5 um, which
must fail on the gates beyond it. On the same database it failed on 5 of
the 7 gates (9.2 to 14.5 um). A run without ``SPARE_TRIAL_DB``, and one
naming a database that does not exist, stop with ``spare-trial: FAIL``
before any step. ``make saturation-proof`` proves the saturation on the
patched ``csr_core`` by induction (reset clears, all ones holds under a
step, below all ones the counter steps by one) and must find a
counterexample on the frozen ``csr_core``, which it does in the base case:
both counters at 0xFFFF_FFFF with a step wrap to 0.

5 Not done
==========

The figures come from a build of release 2.0 with spares that is not the
final release 2.0 top, which did not exist yet. All wires are estimated
from placement, on the routed database too, and none is extracted. The lane timing view
used by the slew session came from release 1.2's lane; the spare nets
touch no lane pin. The binding is greedy with local improvement, not an
optimal assignment. The tie exchange of bit 0 is carried as a netlist
change in the comparison, not connected in the scratch session. Setup and
hold of the changed paths were not timed.
