.. ============================================================================
.. spares.rst: release 1.2, spare cells by a full-layer respin
.. ============================================================================

=========================================
Release 1.2: spare cells by a full respin
=========================================

1 Change
========

Release 1.2 lays out both levels again from release 1.1's RTL with spare
cells designed in (specification, section 11). No RTL, constraint or target
changed. The top is synthesized from the RTL and laid out through the whole
flow, with no ECO stage. The spare stage (``flow/scripts/spares.tcl``, stage
3_1_spares) runs after global placement and before the chains are stitched.

2 Placing the clusters
======================

Three ways of placing the clusters were laid out before the last one was
kept. The following table gives what each gave.

.. table:: Table 1. Cluster placement trials

   ====  ============================================  ========  =============  ===============================
   Run   Sites                                         Clusters  Top share      Final reach at the top
   ====  ============================================  ========  =============  ===============================
   --    Diamond grid of 22 um over the core, snapped  67        6.1%           not laid out
         to placed cells (trial on the stage alone)
   R50   Greedy over the cells placed at global        31        2.5%           94.0 um, 166 cells beyond 30 um
         placement, aim 27 um
   R51   The same, with the cells beside the signal    34        2.8%           63.5 um, 209 cells beyond 27 um
         pins and two fixed sites in the east column
   R52   Greedy over every point of the rows, aim      45        3.6%           28.5 um
         28 um
   R55   The same, on the slice of run R55             48        3.8%           27.3 um
   ====  ============================================  ========  =============  ===============================

The grid wasted clusters in the top's narrow strips. The greedy placements
over the placed cells left out the cells that later stages add where
placement had left the rows empty: in run R50 the repair buffers of the
scan outputs of slices 2 and 3, which climb the east column to their pins
over slice 2 (``rebuffer6174`` at 94 um from a cluster), and in run R51 the
buffers of a long net at the south end of the west column
(``sram_clock7446`` and load_slew buffers at 63 um). Covering every point of
the rows covers any cell that a later stage may add, at the cost of a
larger share at the top. The slice needs the same 23 clusters either way.

The top's share, 3.78% of its standard-cell area in run R55, is above the plan's
estimate of about 1 to 3%, because the top's 30 um reach must cover rows in
strips that hold few cells, such as the east column and the channels
between the lookup SRAMs. The slice's share is 1.58%.

Before the tree made them dont_touch, placement's repair sized some spare
flops up on scan hops between clusters: 19 of 62 at the top in run R50, 24
of 90 in run R52, and 1 of 46 in the slice of run R55, where the top kept
all 96 at SDFHx1. The spare report takes any size of SDFH for a spare flop,
since the size keeps its function and pins (SP-01).

3 Sign-off runs
===============

Run R53 was ``make signoff SIGNOFF_FLAGS=--record`` in the working build of
the layouts of run R52 (commit db34301). Both levels gave SIGNOFF PASS, and
every own check passed but one: the slice's RC correlation missed both
bounds, at 7.10% on the mean and 39.64% at worst. The 106 paths beyond 10%
all ran from the slice's inputs into the FIFO entries beside the input pins,
and the worst was the level's worst setup path:

::

   FAIL correlation/rlp_slice: 500 paths, mean error 7.10% (limit 5%), worst 39.64% (limit 10%)
   1,piece_value[17],u_fifo.entry[7][17]$_DFFE_PP_/D,28.857,166.298,100.382,39.637,ends

Those endpoints had come within the routed hold margin of 6 ps once routed
(the least hold before the routed repair was +1.4 ps), and the routed repair
put 43 delay cells on them, two of them on the worst path. The global-route
database, on which the estimate is timed, has none of them, so the paths
matched by their ends only, and setup at SS fell from 45.6 to 28.9 ps in the
same repair. The spare flops add ungated sinks all over the slice, and the
FIFO entries, on the ungated part of the tree, were clocked a few ps later
against the port registers' reference than in release 1.1.

The slice now repairs hold to 4 ps at global routing (commit a2d7cee,
backend.cfg). In the layout of run R55 the global-route repair placed 433
delay cells for 72 endpoints, the routed wires then kept every endpoint above
the routed margin (least hold +6.4 ps), and the routed repair added none.
The correlation came to 1.58% and 6.55%, and sign-off setup at SS to
+46.5 ps. The top keeps its margin of -0.01 ps.

Run R55 was ``make signoff SIGNOFF_FLAGS=--record`` in the working build of
commit a2d7cee. Both levels gave SIGNOFF PASS, and every own check and
self-test passed: scan shift and chain check of both levels, flat timing at
SS, TT and FF, the correlation and stage-margin records, the final targets,
the spare report of both levels and its self-test, hand-off timing within
1 ps at every mode and corner, and the flow release.

The hand-off LEFs of run R55 were compared with those of a build of release
1.1 (commit fa99f8d, ``make handoff``) by ``diff``. Both are equal to
release 1.1's byte for byte, pins, outline and obstructions included.

4 Release 1.1 against release 1.2
=================================

The following table compares release 1.1 (release run R49, with the top's
ECO of run R48) with release 1.2 (run R55). Slack is sign-off's, in the
functional mode, and flat timing is the worst over SS, TT and FF. Hold
delay cells are counted without the spares, from the flow's final reports.

.. table:: Table 2. Release 1.1 against release 1.2

   ===========================================  =========================  =========================
   Figure                                       Release 1.1                Release 1.2
   ===========================================  =========================  =========================
   Slice setup, SS and FF                       +51.9, +134.4 ps           +46.5, +134.5 ps
   Slice hold, SS and FF                        +21.9, +5.2 ps             +24.2, +6.0 ps
   Top setup, SS and FF                         +41.3, +156.6 ps           +72.3, +162.4 ps
   Top hold, SS and FF                          +24.7, +5.6 ps             +16.9, +5.8 ps
   Flat timing, worst setup and hold            +12.6, +6.0 ps             +46.3, +6.3 ps
   Slice-edge clock offset, worst               32.6 ps                    18.0 ps
   Static IR drop, slice and top                0.25%, 1.49%               0.25%, 1.49%
   Power, workload at SS, slice and top         19.7, 112.5 mW             19.8, 112.9 mW
   Synthesized cells, slice and top             20,310, 14,462             20,310, 14,372
   Placed cells, slice and top                  22,149, 23,787             23,256, 24,685
   Placed cells without spares                  22,149, 23,787             22,566, 23,245
   Spare clusters and cells, slice              --                         23, 690
   Spare clusters and cells, top                --                         48, 1,440
   Spare share of standard-cell area            --                         1.58%, 3.78%
   Reach to the nearest cluster                 --                         23.1 um, 27.3 um
   Hold delay cells, slice and top              107, 579                   430, 277
   Slice chains                                 6 x 1,167 and 2 x 1,168    8 x 1,173
   Top chains, clk_core and clk_reg             2,151, 2,077, 2,077; 117   3 x 2,133; 119
   RC correlation, slice, mean and worst        2.11%, 8.57%               1.58%, 6.55%
   RC correlation, top, mean and worst          0.78%, 8.25%               0.86%, 5.07%
   Stage margins, endpoints failing             0 of 19,544; 0 of 13,984   0 of 19,590; 0 of 14,236
   ===========================================  =========================  =========================

The slice gave up 5.4 ps of setup at SS on its input paths into the FIFO
(piece_value into the entries, where release 1.1's worst path was
piece_valid into the write slots). The
top gained 31 ps, since it is laid out from the RTL again rather than by
ECO, and its worst path is again page_ready into the output FIFO's read
pointers. The slice has four times the hold delay cells of release 1.1
(section 3), while the top has half as many. The synthesized top differs by
90 cells from the ECO's netlist of release 1.1, because the top is
synthesized against the slice's new timing view. Release 1.1's
correlation figures for the top were those of release 1.0's flow stages.

5 Not checked, weak points
==========================

- The spare report checks connections and reach, but a DEF carries no
  dont_touch, so it cannot show that a spare lost it. The spare flops' and
  tie nets' dont_touch rests on the stage scripts alone.
- No metal-only change was made with the spares, so their use in one is
  not shown.
- The slice's hold delay cells rose from 107 to 430 with the global-route
  margin, against 114 with the routed repair of run R53.
- The top's share of 3.78% is above the plan's estimate of 1 to 3%.
