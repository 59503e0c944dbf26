.. ===========================================================================
.. core_reset_01.rst : core reset read as data by the AHB slave
.. ===========================================================================

============================================================
core_reset_01 : the core reset's crossing into the AHB slave
============================================================

1 Fault
=======

Release 3.1's AHB slave (``csr_fabric``) took ``core_rst_n`` through a reset
synchronizer on ``hclk`` whose output ``core_running`` fell at any moment
against ``hclk``. The data-phase registers (``hreadyout_q``, ``hresp_q``,
``error_first``, ``open_pending``, ``request_loaded``, ``request_waiting``),
the request toggle and ``hrdata_q`` read that output as data. When
``core_rst_n`` fell inside the setup window of the edge at which a read's
acknowledge was seen, some registers took the abort branch and others the
done branch. ``ahb_hreadyout`` could then stay low until a fabric reset, or an
ERROR could begin with ``ahb_hreadyout`` already high.

2 Repair
========

The slave now reads the core reset only as ``core_running``, whose inputs
are synchronizer outputs and registers on ``hclk``. The repair took four
commits. Each was run against the locked testbench (``make sim``) and the
split test below.

========= ================================================ ==========================================
Commit    Structure                                        Outcome
========= ================================================ ==========================================
af513c7   reset synchronizer, then a two-flop synchronizer The release was seen at the fourth ``hclk``
                                                           edge after R5. The locked bench's first
                                                           access after a core reset
                                                           (``test=reset_core``) and first read after
                                                           power-up (``test=ahb``) ended with ERROR.
92b0bb5   direct two-flop synchronizer of ``core_rst_n``,  All 12 bench runs pass. A probe of the
          plus one of the reset synchronizer's output for  split bench found a second reset of two
          resets too short for the first, bridged until    ``clk`` cycles, falling 5 to 625 ps after
          that one shows the release                       the second edge of a release, hidden: a
                                                           write ended OKAY and took effect after it
                                                           (198 of 1,500 probe trials).
8371917   the second synchronizer reads a catch register   The double reset trials found the same
          set at the first ``hclk`` edge after the release hole one edge earlier (63 of 870 trials
                                                           at seed 1): the bridge still covered the
                                                           whole of the caught path's low time.
54cc34f   only the one edge between the two releases is    All 12 bench runs and every split trial
          bridged                                          pass at seeds 1, 2 and 3.
========= ================================================ ==========================================

The request towards the core side is ``u_request``, cleared asynchronously by
the reset synchronizer's output, so that the core side sees it at 0 from E3.
The slave compares the acknowledge with its own copy, ``request_state``,
which ``core_running`` clears.

3 Tests that fail before the repair
===================================

``make core-reset-split`` synthesizes ``csr_ahb`` alone and simulates it with
flop models that resolve at random when D changed within 60 ps of the clock
edge. It sweeps the fall of ``core_rst_n`` across every data-phase edge of a
SCRATCH read, with resets of 2 and 3 ``clk`` cycles as well, and a second
reset of 2 cycles around a write of SCRATCH just after a first reset. It
checks the AHB-Lite response rules and the outcomes of the interface
document at the ports. ``make core-reset-split-faults`` runs it on release
3.1's file (``tests/cases/core_reset_read_as_data.patch``), on the direct
synchronizer alone (``core_reset_level_only.patch``) and on commit 92b0bb5's
caught path (``core_reset_caught_late.patch``), and passes only when each
fails on protocol misses. Seed 1, at commit 54cc34f:

.. code-block:: text

   repair       SPLIT figure: 522 trials, 522 with the fall inside an aperture, 2980 random resolutions, 0 misses
   repair       SPLIT short figure: 2088 trials, 2 or 3 clk cycles low, ..., 0 misses
   repair       SPLIT double figure: 870 trials, ..., 0 misses (0 with the second fall after the address edge)
   release 3.1  265 missed trials and 1279 missed short trials
   level only   0 missed trials and 250 missed short trials
   92b0bb5      216 missed double reset trials, 76 with the second fall after the address edge

On release 3.1 the long trials' misses were 173 ERRORs whose first cycle
repeated, 127 data phases open for 40 cycles and 52 reads that ended OKAY
with stale data. Seeds 2 and 3 also give 0 misses on the repair.

``scripts/reset_reads.py`` follows the outputs of the reset synchronizer's
last stage and of the catch register through logic to the registers they
reach, and fails on any pin other than an asynchronous reset and a
synchronizer's first stage. On release 3.1's routed top (build b32, commit
f155b44) it fails on 39 register pins. On the repaired top it reaches
``u_request/RESETN`` and ``u_core_caught_sync.stage1/D`` only.

4 Crossing check
================

The core reset's waiver had no ``to`` and covered every ``hclk`` path from
``u_core_reset.spine_rst_n``. It now names the reset synchronizer's stages
and the catch register. The direct synchronizer has a synchroniser entry,
and the asynchronous clear of ``u_request`` an entry of its own.

The narrowed waiver was run on release 3.1's top (build b32, ``--only
crossings``). It passes there as well, 8 of 8 items, because the check lists
only the reset synchronizer's two registers as the core reset's endpoints and
does not follow their reset arcs. The sign-off's help lists reset-domain
crossings as not judged. The data-phase reads are therefore found by
``make top-reset-reads`` and ``make reset-reads-faults``, not by the sign-off's
crossing check.

On the repaired top (build fix, RTL of 8371917, whose crossing registers
are those of 54cc34f, with the configuration of f44034f) the check passes 10
of 10 items. The release run repeats it on 54cc34f.
Before the entry for ``u_request`` it failed on one unlisted crossing
(``spine_rst_n`` to ``u_request``). As a ``reset`` entry it failed, since
``u_request`` is no synchronizer stage. It is listed as ``other``, which the
check takes on its reason.

5 Layout
========

The repaired top is a new run of the top from synthesis. The lane is
unchanged. In the first run the route stage's choice of ``BUFx24`` for the
lane tree's root overlapped a hop 5 to 6 halfway station that placement had
put in the root's row (DPL-0033). The tree's cell choice now skips a cell
that would reach a fixed cell of its row (commit 0ee6057).

6 Not covered
=============

- The split test runs at zero delay on ``csr_ahb`` alone, not on the top's
  layout netlist, with no hold window and no metastability lasting past one
  edge.
- Only reads are open at a single core reset, and only writes of SCRATCH at
  the second or third edge after a first release in the double reset trials.
  The second reset there is always 2 cycles long.
- A fabric reset during a core reset, and ``scan_mode`` at 1, are not run.
- The fabric reset's own synchronizer output is still read by the
  data-phase registers as their synchronous reset and by the request
  toggle's enable. A split at the first edge after ``hresetn`` falls lasts
  one edge, since the reset holds for at least two. This was left as it is.
