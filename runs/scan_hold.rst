.. ============================================================================
.. scan_hold.rst: record of runs R13 and R14, scan chains by clock gate
.. ============================================================================

===============================================
R13 and R14: scan chains stitched by clock gate
===============================================

Run R13 is ``make gds-rlp_top`` at commit 81c2ffd, which lays out both
levels from the RTL to GDS; run R14 is ``make -k reset-x
scan-shift-rlp_slice scan-shift-rlp_top routed-checks`` on those layouts at
commit 8324c36, whose correlation counts each launching register's
clock-to-output delay into the path delay.
R13 replaced the layouts of run R6, in which about a fifth of each level's
cells were hold delay cells.

Why the scan inputs needed delay cells
======================================

A probe on the slice's placed database of R6 (commit c99cf95) built the
clock tree as the flow does and timed hold at every scan input before any
repair. Hops between flops of one clock gate almost always met hold with the
6 ps margin of global routing; hops between flops of two gates did not.

.. table:: Table 1. Hold at the slice's scan inputs before repair (R6 placement)

   ======================  =====  ============  ==================  =====
   Hop                     Hops   Missed hold   Within 6 ps margin  Met
   ======================  =====  ============  ==================  =====
   within one clock gate   2,333  1             20                  2,312
   between clock gates     6,997  1,391         2,395               3,211
   ======================  =====  ============  ==================  =====

A hop between two gates' flops runs between branches of the tree that part
near the root. Their early and late derates (5% each way) then count against
the check over most of the tree's 200 ps, where a hop inside one gate shares
its branch down to the gate. The stitching of R6 took the flops of a strip
in order of place alone, so most hops crossed gates.

The changes
===========

- flow/scripts/scan_stitch.tcl (commit 930a03e) keeps each chain's strip and
  U-shaped path, and then takes the flops of one clock gate in a row, in
  their order along the path, the gates in the order of their flops' mean
  place on it. Chain lengths and ends are as before (8 chains of 1,167 or
  1,168 flops in the slice, 2,075 to 2,076 and 117 at the top).
- With that change alone, the slice's hold repair after the tree fell from
  1,433 endpoints and 3,806 delay cells to 54 and 132, but the delay cells it
  put on the slice's input paths took setup at SS from +57.5 to +5.6 ps, and
  the layout ended at +8.2 ps. Hold repair guards setup only down to zero.
  flow/scripts/cts.tcl and flow/scripts/global_route.tcl (commit 81c2ffd)
  now repair setup once more after each hold repair.

Results
=======

Figures are the flow's final reports (SS setup, FF hold) unless named
otherwise.

.. table:: Table 2. Layouts of R6 and R13

   =========  ===========  ===========  ===========  ===========  ==========  ==========
   Level      Setup R6     Setup R13    Hold R6      Hold R13     Cells R6    Cells R13
   =========  ===========  ===========  ===========  ===========  ==========  ==========
   rlp_slice  +45.0        +40.8        +3.5         +5.5         27,578      22,900
   rlp_top    +40.0        +43.2        +1.9         +2.0         28,107      25,747
   =========  ===========  ===========  ===========  ===========  ==========  ==========

The slice keeps 911 delay cells (5,245 in R6) and the top 2,934 (6,114 in the
first pass, run R3). Nearly all of the top's lie on the paths from the slices'
word outputs into its merge buffers, where the launching and capturing
registers are clocked within about 10 ps of each other and the data path is
a register's output and a wire. The block's placed instances fall from
138,419 to 117,347 (four slices and the top's own cells).

The sign-off command's slack check alone (``signoff run
signoff/rlp_slice.toml --only slack``) gave the slice +33.6 ps of setup and
+7.3 ps of hold on R13; the flow's report gives +40.8 ps because its sessions
load SS and FF together, and the port budgets' reference register, which the
constraints take at the mean clock arrival, is then another register, 14 ps
earlier, than in a session of one corner. The stage-margin record, which
times each stage with one corner, finds the same +26.8 ps at the same input
path as a one-corner session of the final database.

R14, the project's checks on R13, all passed: four-state reset check, scan
shift through all 36 chains, flat timing at SS, TT and FF (setup +17.6 ps at
SS, hold +2.0 ps at FF, slice edges +121.4 ps setup and +15.5 ps hold, edge
clock offset at most 28.7 ps against 40 ps), RC correlation (slice 1.29%
mean and 5.74% worst, top 0.85% and 4.25%) and stage margins (no endpoint
failing). The flat setup figure is at the top's page_data outputs, whose
budget flat timing measures from the mean arrival of all registers, the
slices' included; the top's own report gives those paths at least +43.2 ps.
