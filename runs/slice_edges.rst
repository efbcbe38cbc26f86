.. ============================================================================
.. slice_edges.rst: record of run R12, the slice-edge clock offset
.. ============================================================================

=====================================
R12: clock offset at the slice edges
=====================================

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
