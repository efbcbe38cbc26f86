.. ============================================================================
.. top_first_pass.rst: first full pass and sign-off of the top level
.. ============================================================================

================================
First full pass of the top level
================================

1 Runs
======

Run R3 is ``make gds-rlp_top`` at commit a692c96, on the partition's final
views of run R2. The clock tree, routing and finishing took under two
minutes on four threads. Run R7 is the first whole sign-off run of the top on
R3, with the partition's passing run beside it. It was stopped during DRC,
once the checks below had failed, so that the fixes could go into the next
layout.

2 Layout
========

R3 met setup at every corner (+29.8 ps at SS) and hold (+2.1 ps at FF) with
no signal violation from the router. It left 31 spacing markers between the
VDD and VSS straps on M8 and M9, which the router leaves to the DRC deck; the
deck passed them on an earlier top run. The top has 28,036 standard cells of
its own, 6,114 of them hold delay cells. Most hold cells of both levels sit on
scan inputs, because the chains are stitched by location across clock-gate
domains, and the functional hold repair also pads the shift paths.

3 Sign-off findings
===================

R7 passed lock, design, bench, size, equiv, rtl, grid, electrical, placement,
slack, macros, clocks, routing, lvs, gatesim, power and mutants. Three checks
failed, with these lines:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 77 s
           fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input":
           pay_tdata[80], pay_tdata[81], pay_tdata[82], pay_tdata[83], pay_tdata[84] and 11 more
   FAIL  crossings    1 of 2 items passed, 827 s
           fail unlisted/func: 79 crossings with no [[crossing]] entry: rst_core_n (asynchronous)
           to u_core_reset.u_sync.stage1 (clk_core), ...
   FAIL  ir           0 of 2 items passed, 1536 s
           fail drop/VDD: 5.181 % (at most 2.5), 32.6 mV at u_slice1 (162.714, 46.986)
           fail drop/VSS: 5.029 % (at most 2.5), 31.7 mV at u_slice1 (162.714, 47.37)

The unread inputs are the payload stream's reserved bits, which the
interface description says are ignored; they are now allowed, with that
reason. The crossings are the register bridge's request and acknowledge
synchronizers, its held request and response fields, and the two reset pins;
each is now listed with its scheme and reason, and a crossings run of the
rebuilt top passed all seven items.

The drop came from the bump plan. R7 fed each supply at 16 bumps of a
checkerboard with 100 um between bumps of one supply along a row, and three
points on the stripe under each pad. Each supply now has its own 50 um grid,
VSS offset by half a pitch, starting 15 um from the die edge, with points
every 2 um along the stripe under each pad. A power and drop run of the
rebuilt top without the partition's power (its run was being renewed) read
2.12%, with the worst drop at the die edges, which the edge start then
covered.

4 Before and after
==================

The following table compares the top before and after the fixes and the
per-layer RC change of run R6.

=======================  ============  ============
Figure                   R3 and R7     R6 and R9
=======================  ============  ============
Setup WNS at SS (flow)   +29.8 ps      +40.0 ps
Hold WNS at FF (flow)    +2.1 ps       +1.9 ps
SLVT cells               315           77
Structure                fail          see R9
Crossings                fail          see R9
Static drop              5.2%          see R9
=======================  ============  ============
