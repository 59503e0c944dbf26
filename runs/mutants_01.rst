.. ===========================================================================
.. mutants_01.rst : tests for the mutants that survived release 1.1
.. ===========================================================================

=========================================================
mutants_01 : tests for the mutants that survived 1.1
=========================================================

1 Run
=====

Release 1.1's sign-off left four mutants alive, three in the lane's draw and
one in the top's. The testbench's ``test=back_to_back`` run was extended with
three groups of slides that reach them, and the fourth was shown to change
nothing at the ports or banks. The RTL is unchanged. The mutant draws were
repeated with the changed testbench on a working tree at commit 487976c,
whose RTL and other testbench files are those of the release:

.. code-block:: text

   signoff run signoff/vsu_lane.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/noyon-vsu/h1_lane
   signoff run signoff/noyon_vsu.toml --only design,bench,coverage,mutants -j 4 --out /var/cache/noyon-vsu/h1_top

The number of runs stays at twelve. ``make sim`` and ``make sim-four-state``
pass every run, ``test=back_to_back`` in 0.77 s and 0.76 s, and ``make
sim-race-fault`` still fails as it must. The comments above the new checks
were reworded after the two sign-off runs, with no change to the code.

2 Mutants and tests
===================

Each mutant, what it changes at the banks and the test that now fails on it
are listed below. All three lane mutants sit in the ``vsu_lane`` module, so
every lane carries them.

====== ================================== ===================================== ===============================
Mutant Change                             Seen at the banks                     Test in ``test=back_to_back``
====== ================================== ===================================== ===============================
91     ``wcb.sv:219``, the hit of the     A row of the third slide in flight    ``check_three_waiting``
       lane's own part on WCB entry 9     that waits for the bank takes the
       inverted where the entry's row     row number of the lane's last own
       half is loaded                     source read, and row 5 is written
                                          into row 1
94     ``lane_ctrl.sv:352``, ``slot_h >   A slide with h of 3 or more in the    ``check_fourth_slide``
       2`` stuck at 0 for slide slot 3    fourth slide slot reads a row every
                                          cycle, so the ring drops words and
                                          the slide never completes
109    ``wcb.sv:312``, the row order      Rows 0 and 2 (also 0 and 6, or 4      ``check_waiting_rows``
       between entries 4 and 6 stuck at   and 6) of the second slide in
       1 on bank 1                        flight that wait together block
                                          each other, so the bank writes
                                          nothing, row 0 is reported and the
                                          slide hangs
====== ================================== ===================================== ===============================

The three groups run on both banks:

* ``check_waiting_rows``: a slide with h of 2 (up 32, up 17, down 96, down
  100), then a slide of 0 bytes (up or down) on the same bank. The younger
  slide starts after the older one's eight read cycles, so its first rows
  complete while the older rows are still written. Its rows with source
  bytes must be written in row order, after the older slide's last such
  write in each lane, and in at least one lane its first row must come later
  than the 8 + 9 edges after the older slide's acceptance that it would take
  without the wait.
* ``check_three_waiting``: a slide with h of 5 or more (up 112, down 17, up
  80), a slide up of 0 bytes and a slide with one part a row (up 16, up 272,
  down 128), on one bank. The third slide takes the third WCB group, and its
  late rows wait behind the second slide after its lanes have read their last
  source row. Both younger slides must write their rows with source bytes in
  row order.
* ``check_fourth_slide``: three slides of one source row (down 896, up 896,
  down 896) hold all 12 WCB entries, and a fourth with h from 3 to 7 (up 48,
  64, 80, 96, 112, down 80, 32, 17) starts only once one of them is complete
  in every lane, in the edge before that slide's slot closes. It therefore
  takes slot 3. Its first write must follow the first completion, and its
  stream must stay within 3h + 2 edges.

Contents, byte masks and the once-only write of every row are checked at the
banks by the testbench's existing write trace. The slot is not visible at the
ports. A copy of the testbench that read ``ctl_slide_sid`` of lane 0 showed
that all 16 fourth slides took slot 3, and that with the release 1.1
testbench slot 3 had carried one slide in all runs, with h of 1.

The mutant runs fail as follows (``h1_lane/mutants/runs/``):

.. code-block:: text

   91:  op 435 slide   up 16 v20<-v5 tag 51 (h 1): lane 7 row 1 byte 0 written dd, expected 66
   94:  BENCH FAIL back_to_back: traffic did not drain within 8000 cycles
        op 463 slide   up 48 v22<-v7 tag 79 (h 3): credits 4 closed 0
   109: op 493 slide   up 0 v19<-v3 tag 109 (h 0): row 0 credited before lane 2 wrote it

The new checks were seen to fail on bad inputs in copies of the testbench.
With the order check applied the wrong way round (the older slide's rows
after the younger one's) it gave 32 errors. With an older slide of h 0
(down 0) added to the first group, where no row waits, the wait check gave
4, once for each younger slide:

.. code-block:: text

   op 417 slide   up 32 v16<-v1 tag 33 (h 2): lane 0 row 1 written at edge 7049, not after edge 7063
   op 434 slide   up 0 v18<-v3 tag 50 (h 0): no row waited behind op 433 slide down 0 v16<-v1 tag 49 (h 0)

3 Mutant 26 of the top
======================

Mutant 26 changes only the tag that lane 1 reports for bank 0
(``status_wr_tag[0]``) when the bank takes a row without source bytes: the
result head's tag takes the place of 0. ``status_wr_slide[0]`` stays 1 in that
cycle, since only the tag's multiplexer sees the stuck condition (line
67359 of ``h1_top/mutants/mutated.v``). ``lane_status`` and ``lane_fanout``
register the tag and the slide bit together at every edge, and only
``credit_track`` reads them,
where a slide report is matched by register and slide bit alone and the
unmatched-result flag is qualified by the slide bit. No port or bank sees the
tag of a slide report, so no test can kill the mutant. The sign-off's own
proof of it on the whole top left empty logs and no verdict, in both runs.

``tb/proof/slide_tag.ys`` proves the point for ``credit_track`` with Yosys's
equivalence passes (``yosys -s tb/proof/slide_tag.ys``): the module with every
slide report's tag forced to 0 is equivalent to the module as it stands, at
every output and register, with the registers paired by name. The proof
passes, 1,163 of 1,163 equivalence points, in 6 s. With the tag masked on
result reports instead it fails with 80 unproven points, among them
``result_unmatched`` and the slot match flags:

.. code-block:: text

   sed 's/--top slide_tag_masked/& -G MASK_WHEN=0/' tb/proof/slide_tag.ys > /tmp/slide_tag_fault.ys
   yosys -s /tmp/slide_tag_fault.ys
   ERROR: Found 80 unproven $equiv cells in 'equiv_status -assert'.

The lane and spine stages between the mutation and ``credit_track`` were
read, not proved.

In release 1.2's patched ``credit_track`` the proof above fails on the
staging register's 8 tag bits, since the staging register takes the tag of
each lane's result bank: bank 0 where bank 0 reports a result, and bank 1
otherwise, whatever bank 1 reports. Mutant 26 changes only bank 0's tag,
and only of a slide report, which that choice never takes.
``tb/proof/slide_tag_eco.ys`` proves this on the patched RTL that ``make
eco-src`` writes: with bank 0's slide report tags forced to 0
(``MASK_BANKS`` of ``2'b01``), the patched tracker equals the unmasked one
at every output, the staging register ``result_info`` among them, and at
every register, paired by name: 1,486 of 1,486 equivalence points. With
bank 1's slide tags masked instead (``2'b10``) it fails with 64 unproven
points, the tag bits of the eight lanes' choice ``lane_info``. ``make
slide-tag-proofs`` runs both proofs and both failing variants (the last
in CI):

.. code-block:: text

   slide-tag-proofs: PASS tb/proof/slide_tag.ys, 1163 are proven
   slide-tag-proofs: PASS tb/proof/slide_tag_eco.ys, 1486 are proven
   slide-tag-proofs: PASS slide_tag_fault.ys fails as it must, Found 80 unproven
   slide-tag-proofs: PASS slide_tag_eco_fault.ys fails as it must, Found 64 unproven

``ERR_INFO`` is the only reader of ``result_info``, so the mutant reaches
no port of release 1.2 either; the stages between the mutation and the
tracker were read, not proved, as for release 1.1.

4 Before and after
==================

The mutant figures of both runs are listed below. The draws are unchanged,
number for number.

========== ========================= ============== ================== ==================
Level      Run                       All            Control            Survivors
========== ========================= ============== ================== ==================
lane       release 1.1               30 of 30       17 of 20           91, 94, 109
lane       ``h1_lane``               30 of 30       20 of 20           none
top        release 1.1               29 of 30       20 of 20           26
top        ``h1_top``                29 of 30       20 of 20           26
========== ========================= ============== ================== ==================

Bench, coverage and design pass in both runs. Coverage is unchanged, with
100% of lines and 99.4% of branches in the lane and 99.9% and 99.3% in the
top. The twelve runs
take 5.8 s (lane) and 5.6 s (top) of simulator time together, against 5.9 s
for the lane in release 1.1, and ``test=back_to_back`` grows from 0.85 s to
1.13 s in the lane's run.

5 Not checked
=============

Mutant 26 stays a survivor of both top draws (release 1.1 and the changed
top of release 1.2), within its bar of 26 of 30, each time with a proof that
it reaches no output of the credit tracker. The tag that a lane reports for a
slide is specified as 0, but no testbench reads the lane's status ports, so
that rule is unchecked. Neither proof takes in the register block: for
release 1.2 the step from ``result_info`` to the ports rests on
``ERR_INFO`` being its only reader, which was read in the patched RTL. The wait check of the first group rests on the
younger slide starting in the first cycle after the older one's reads, and
shows that a wait occurs, not how long it lasts. The second group has no
such check: its waits were seen only in the write edges of a scratch run and
through mutant 91. That the fourth slide takes slot 3 was seen only with a
probe into the lane, since the slot shows at no port.
