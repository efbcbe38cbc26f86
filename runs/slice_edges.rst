.. ============================================================================
.. slice_edges.rst: record of runs R12, R29 and R31, the slice-edge clock offset
.. ============================================================================

===========================================
R12 to R31: clock offset at the slice edges
===========================================

Run R12 is ``make flat-timing flat-timing-selftest`` at commit e2a25fb, on
the routed layouts of run R6. It repeats the flat timing of run R10 with the
check's corrected measurement of the clock offset at the slice edges. Its
outcome removed the item ``slice_edge_clock_offset`` from ``signoff/pending``.

What was wrong
==============

Run R10 gave each slice's input flops as clocked 83 to 85 ps before the top's
aligner registers, and its output registers 70 to 73 ps after the top's merge
buffers. Both figures came from the check, not from the clock tree. For the
launching side of each path, the check read the arrival at the path's
startpoint, which the timer gives as the register's output pin, so the
launch figure held the register's clock-to-output delay as well. That delay
is 67 to 75 ps at SS, which is the whole of the two offsets. The check now
reads the arrival at the launching register's clock pin, and leaves out
paths that start at a port.

The specification's section 5.2 now states what 'clocked together' means:
for each slice and direction, the mean clock arrivals on the two sides
differ by at most 40 ps, the skew bound of the top's tree. The check fails
an edge beyond it; the bad input ``tests/cases/flat_timing_offset.sdc``,
which doubles the delay of u_slice0's own clock buffers, fails at 139.9 ps.

Result
======

The offset is the slice side's mean clock arrival less the top side's, in
ps; the paths are the worst setup path through each pin of the edge.

.. table:: Table 1. Slice-edge clock offset (R12)

   ========  =========  =====  ======  ======  ======
   Slice     Direction  Paths  SS      TT      FF
   ========  =========  =====  ======  ======  ======
   u_slice0  input      87     -10.7   -9.4    -8.8
   u_slice0  output     263    +2.7    +1.6    +1.1
   u_slice1  input      87     -10.5   -9.3    -8.9
   u_slice1  output     263    +3.3    -0.4    -2.0
   u_slice2  input      87     -9.6    -8.6    -8.2
   u_slice2  output     263    +0.7    +2.6    +3.6
   u_slice3  input      87     -9.4    -8.4    -8.0
   u_slice3  output     263    +0.8    +1.3    +1.6
   ========  =========  =====  ======  ======  ======

The rest of the flat timing is as in R10: setup +39.6 ps at SS, hold +1.9 ps
at FF, and the slice edges +136.7 ps setup at SS and +19.2 ps hold at FF.
The aligner registers sit about 10 ps after the slices' input flops, which
the piece paths can afford (+136.7 ps of setup at the worst edge).

R29 to R31: the slices' clock pins
===================================

The offset grew with the layouts: -10.7 ps at the worst edge in R12, -28.7 ps
in R14, -36.4 ps in R25, and -45.3 ps at SS in run R29, ``make signoff``
at commit 4cfc470, whose flat timing failed on it. Every edge was negative:

.. table:: Table 2. Slice-edge clock offset at SS (R29)

   ========  =========  =====  ======  ======  ======
   Slice     Direction  Paths  Top     Slice   Offset
   ========  =========  =====  ======  ======  ======
   u_slice0  input      87     348.6   307.7   -40.9
   u_slice0  output     263    326.9   315.3   -11.5
   u_slice1  input      87     348.6   308.1   -40.5
   u_slice1  output     263    327.6   315.7   -11.9
   u_slice2  input      87     348.7   303.4   -45.3
   u_slice2  output     263    324.4   311.0   -13.4
   u_slice3  input      87     348.6   303.6   -45.0
   u_slice3  output     263    325.9   311.2   -14.7
   ========  =========  =====  ======  ======  ======

The slices were early against both sides of their edges. The tree
synthesis balanced each slice's clock pin like a register, by the insertion
delay of the slice's timing view, which is the delay to the slice's latest
register (200 to 206 ps at SS) where the mean is 188 ps, and against its own
aim for the top's registers, not against the registers at the slice's
edges. Those stand on different branches: the aligner registers that feed
the slices at a mean late arrival of 347 ps, the merge buffers that the
slices feed at 326 to 329 ps.

Trials R31a to R31g ran on a copy of the flow from the databases of R29
(the slice unchanged):

.. table:: Table 3. Trials of the slices' clocking at the top, flow's final report and flat timing at SS

   =====  ==============================================  =========  ==========  ===========
   Trial  Change                                          Worst      Top setup   Top delay
                                                          offset     (ps)        cells
   =====  ==============================================  =========  ==========  ===========
   R29    none                                            -45.3      +41.8       743
   R31a   latency on the slice pins, built as skew        -34.3      +45.5       502
   R31b   no skew on purpose (-may_skew 0)                -45.3      +41.8       743
   R31c   no useful skew (-useful_skew 0)                 -45.3      +41.8       743
   R31d   tree built without the data paths               -25.7      +20.8       1,008
   R31e   slice pins off the net, through a buffer        +37.4      +53.3       443
   R31f   as R31e, the root net among those tried         -28.4      +32.2       462
   R31g   as R31e, straight on a tree net or buffered     -31.9      +31.8       586
   =====  ==============================================  =========  ==========  ===========

R31b and R31c left the tree as it was, so the lateness was not skew spent
on timing. R31a took any latency value on the macro pins to the same tree
(20 and 35 ps alike) and removed it; what changed was that, with latencies
on pins, the tree builder stopped timing the tree, a side effect, and it
was not taken. R31d met the bound and lost 21 ps of setup and doubled the
hold cells. R31e to R31g take the slice pins off clk_core before the tree is
built, as the SRAMs' pins, and connect each afterwards so that the slice's
mean register arrival, from its final report, lies midway between the
means of the top's registers at its two edges. With a buffer, no tree net
was early enough: R31e came 35 to 38 ps late on the output edges. R31f let
the buffers hang on the clock port's net, which slowed the whole tree by
about 65 ps against R31e. R31g tries each net straight, and through a buffer, and takes
the nearest; it became ``cts.tcl``'s partition section (commit d23f417).
The estimates at the clock tree stage put the top's edge registers 30 to
50 ps earlier than the flat timing of the final layout, and the slices'
registers, behind short branches, about 20 ps earlier, so the slices end
about 12 ps before the midpoint.

Result
------

Run R32, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit d23f417, built the top with it; the tree stage put all four slices
straight on ``clknet_0_clk_core``, the root buffer's net, 0.3 to 9.9 ps from
their targets by the estimates. Its flat timing:

.. table:: Table 4. Slice-edge clock offset (R32)

   ========  =========  =====  ======  ======  ======
   Slice     Direction  Paths  SS      TT      FF
   ========  =========  =====  ======  ======  ======
   u_slice0  input      87     -31.9   -31.0   -31.1
   u_slice0  output     263    +4.4    +5.0    +5.2
   u_slice1  input      87     -29.3   -28.4   -28.5
   u_slice1  output     263    +7.2    +8.3    +8.9
   u_slice2  input      87     -29.3   -28.5   -28.7
   u_slice2  output     263    +5.2    +5.1    +4.5
   u_slice3  input      87     -26.6   -26.0   -26.3
   u_slice3  output     263    +7.6    +7.8    +7.5
   ========  =========  =====  ======  ======  ======

The worst edge is 31.9 ps against 40 ps, at SS. The slice edges keep
+141.1 ps of setup at SS and +8.3 ps of hold at FF in the flat timing. The
top's sign-off setup slack fell from +57.3 ps (R29) to +33.1 ps, on a path
from ``page_ready`` into the output FIFO's read pointer, whose register the
new tree clocks about 45 ps before the port budget's reference register; the top
keeps 586 hold delay cells against 743 in R29.

Not done: the slices are not yet centred, since the tree stage's estimates
are early on the top's long branches (section above); placing the slices
again after global routing, on estimates nearer the final ones, would
centre them. The stage also aims with a different measure than the check:
it takes the mean, midway between early and late, of every top register
that meets the slice's pins, while the flat check takes the late arrival of
the registers on the worst path through each pin; the comment above the
stage's arrival procedure says the check takes the midway figure too, which
is not so.
