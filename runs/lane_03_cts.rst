.. ===========================================================================
.. lane_03_cts.rst : lane clock tree, register file clocks and hold
.. ===========================================================================

=====================================================
lane_03_cts : register file clocks and hold repair
=====================================================

1 Run
=====

The clock tree was built on the placed lane with clock wires estimated on M5,
a skew bound of 25 ps and a sink slew aim of 45 ps. The register file clock
pins (``rclk`` and ``wclk`` of each macro, 25 fF each) were taken off the
clock net before the tree and joined to the register tree after it. Port
budgets were then read again against the tree, and setup and hold were
repaired with SS and FF loaded together.

2 Cause
=======

In the first try each macro's two clock pins were hung on the nearest leaf
net of the register tree. That leaf was 20 to 23 um away and drove 50 fF more
than its flops, so the macros were clocked about 80 ps after the flops at SS.
Every macro input then carried a late capture clock on top of the macro's
55 ps hold requirement:

.. code-block:: text

   u_bank1.u_sram_hi.u_macro/wclk   297.9 ps at SS, registers 200.7 to 213.0 ps
   hold, FF: u_wcb.group_vd_high[2] -> u_bank1.u_sram_hi.u_macro/waddr_in[5]
             library hold time 55.0, slack -37.1 (VIOLATED)

Before repair, 319 macro input pins and about 800 flops behind input ports
missed hold at FF. The input ports have a minimum delay of 0 at the mean
clock arrival, so their hold is mended inside the lane by design. Hold repair
with a margin of 6 ps and only the plain buffers inserted 3,545 buffers
(+6.8% of area), and took SS setup from +35 to +1.5 ps.

3 Fix
=====

Each macro now has its own BUFx8 beside its clock pins, fed from the net
above the nearest leaf of the ungated register tree, so it is clocked with
the flops around it. The hold repair may use the HB delay cells, which the
other repairs still leave alone.

The results below are from the estimate after detailed placement, on the
netlist of the time (first two rows: 3,833 flops; last row: the netlist with
the ring landing register, 3,897 flops).

================================== ============ ============ ============
Tree and hold repair               SS WNS (ps)  FF hold (ps) Hold buffers
================================== ============ ============ ============
macros on leaves, margin 15        not saved    10.2         4,443
macros on leaves, margin 6         +1.5         +7.0         3,665
own macro buffers, HB cells        +14.7        +6.9         1,731
================================== ============ ============ ============

4 Not checked
=============

Hold here is on estimated wires. The routed figures and sign-off's are in
lane_04_route and lane_06_signoff.
