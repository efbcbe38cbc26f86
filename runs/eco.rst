.. ============================================================================
.. eco.rst: release 1.1 by functional ECO on the routed top
.. ============================================================================

======================================
Release 1.1: page-port counters by ECO
======================================

1 Change
========

Release 1.1 adds PAGE_WORDS (0x26) and PAGE_STALLS (0x27) to the core
registers (interface description, section 6.1). The RTL change is commit
aa108cc. Its synthesis has 78 new registers: four event flops beside the
output FIFO, two stages of two flops that carry the events west, the
four-flop delay of the counters' clear, and the 66 flops of the two split
counters. The response register of the bridge (response_rdata, 32 flops) is
the one register of release 1.0 whose next state changes, because the read
multiplexer gains two addresses. No other register of release 1.0 reads a
new one, which the ECO's netlist step checks.

The slices are not touched. The top's base layout is rebuilt from release
1.0's RTL, and its netlist, stages and final database are byte for byte
those of release 1.0: in run R48 the top's netlist and final DEF and GDS,
and the slice's final DEF and GDS, had the checksums of release run R47's. The ECO stage (``make eco-rlp_top``, ``flow/eco.mk``) then takes
that final database to the top of release 1.1.

2 ECO stage
===========

The stage has four steps, each with its own database. Run R48 is the
working build at commit fa2de45 with 4 layout threads, the count that
``make signoff`` uses.

.. table:: Table 1. Steps of the ECO in run R48

   ===========  ==================================================  =======
   Step         Result                                              Time
   ===========  ==================================================  =======
   7_1_netlist  110 fan-in cones copied as 866 cells named eco_*,   2 s
                78 new scan flops under their synthesized names,
                32 D pins moved to the new cones, 390 cells left
                without a load removed
   7_2_place    New cells placed at the mean of their connections   27 s
                and legalized with every start cell locked, 9 leaf
                clock buffers, 78 flops spliced into the clk_core
                chains, repair of the new logic before routing
   7_3_route    Incremental global and detailed routing, repair of  130 s
                every endpoint on extracted wires: 177 hold cells
                and 58 other cells, 0 router violations
   7_final      Fillers back outside the new cells, 1,228 new       39 s
                fillers, no start cell moved, DEF, netlist, GDS,
                SPEF and the chain record traced from the database
   ===========  ==================================================  =======

The first routed trial missed setup by 346 ps before and 308 ps after the
routed repair. The copied cones come straight from synthesis, and the new
counters' 16-bit increments were chains of x1 gates that legalization had
spread by 6.8 um on average. The flow's repair after the clock tree
(repair_design and setup repair to the stage's margin, with the start cells
untouchable) was added to 7_2_place. The estimates then rose from -205 to
+54 ps, and the routed result to +12.6 ps in the layout tool.

Two other trials were taken back. Holding the clock nets that no new cell
joins untouchable while routing, and grouping the new flops by the input
net of the leaves rather than by the nearest leaf, each routed in 560 to
580 s instead of 130 s, needed 269 repair cells, and the repair's last
route left a wire loop that the final check stopped on. 7_3_route now runs
the router's finishing pass when the wiring check finds a fault.

3 Frozen check
==============

Sign-off compares the ECO's top with release 1.0's final DEF under
``[frozen]``, keeping ports, pins, pin order, outline, placement and clock
tree. ``make frozen-list`` writes the exceptions into
``signoff/rlp_top.frozen.toml`` from both DEF files: the pattern eco_* for
the ECO's own cells (cone copies, leaf buffers, repair cells and fillers),
the 78 new registers by name, and the 390 removed cells by name. The script
fails when an added cell is neither. The check passed in run R48 with the
following figures.

.. table:: Table 2. Frozen figures of run R48

   ==============  =======
   Figure          R48
   ==============  =======
   cells_added     1,202
   cells_removed   390
   cells_resized   0
   cells_moved     0
   nets_rerouted   3,092
   ==============  =======

4 Before and after
==================

The following table compares release 1.0 (run R47, sign-off of the
release) with release 1.1 (run R48). The page_ready and core-register rows
come from ``make eco-compare``, which times both final databases with their
SPEF in the layout tool at SS and FF. Sign-off's own figure for the page_ready
path is given where it is the level's worst path.

.. table:: Table 3. Release 1.0 against release 1.1

   ===========================================  =====================  ====================
   Figure                                       Release 1.0            Release 1.1
   ===========================================  =====================  ====================
   Sign-off setup, SS                           +58.8 ps (page_ready)  +41.3 ps (read path)
   Sign-off setup, FF                           +157.2 ps              +156.6 ps
   Sign-off hold, SS                            +24.9 ps               +24.7 ps
   Sign-off hold, FF                            +5.6 ps                +5.6 ps
   page_ready setup, SS and FF (layout tool)    +57.5, +156.5 ps       +58.6, +156.2 ps
   page_ready hold, SS and FF (layout tool)     +25.5, +14.2 ps        +28.2, +15.1 ps
   Hold of the 470 core-register flops of 1.0,  +30.6, +8.0 ps         +34.4, +10.7 ps
   SS and FF (layout tool), endpoints below 0   0 of 935               0 of 935
   Setup of the same flops, SS (layout tool)    +116.2 ps              +104.2 ps
   Flat timing, worst setup and hold            +47.7, +6.0 ps         +12.6, +6.0 ps
   Slice-edge clock offset, worst               -31.9 ps               -32.6 ps
   Static IR drop, VSS and VDD                  1.49%, 1.48%           1.49%, 1.48%
   Power, workload at SS                        112.3 mW               112.5 mW
   Synthesized cells (sign-off's synth_cells)   14,012                 14,462
   Placed standard cells of the top             22,974                 23,786
   Hold delay cells of the top                  528                    579
   Scan chains on clk_core                      2,075, 2,076, 2,076    2,151, 2,077, 2,077
   Scan chain on clk_reg                        117                    117
   ===========================================  =====================  ====================

The new worst setup path at SS runs from a new counter's carry flop through
the copied read multiplexer to the bridge's response register. The
page_ready path keeps its slack, and the page_ready and page_valid nets
carry the same loads as in release 1.0. The old core-register flops gained
hold margin: the new leaf buffers load the parent nets of their leaves, so
their clock arrives up to 10.4 ps later, and the routed repair treated
every endpoint. Chains 1 and 2 now invert their data, which the chain record
states.

5 Not checked, weak points
==========================

- Only the cone check of the netlist step was run on a bad input (``make
  eco-selftest``). The stage's other guards (start cells moved, chain
  tracing and balance) were not, and the frozen check and the scan shift
  simulation check the same properties independently.
- The router moved the wires of 718 nets whose pins did not change, 21 of
  them clock nets, trunk nets among them. The frozen check keeps the clock
  tree's cells, places and sinks, not its wires.
- Three of the nine new leaf buffers drive a single flop, as the rule of the
  nearest leaf gives.
- The sign-off testbench cannot see the CLEAR's edge, since it may not reach
  inside the design. It accepts the first edge within the access that
  explains both counters, and only the simulator runs with the probe check
  the exact edge.
