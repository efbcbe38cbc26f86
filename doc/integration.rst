.. ============================================================================
.. integration.rst: what chip integration needs from rlp_top
.. ============================================================================

==============================
Ampthill-RLP integration notes
==============================

1 Block
=======

rlp_top is the run-length and dictionary-aware partitioner of the analytics
accelerator, placed eight times on the chip, once behind each column-scan
engine. Its behaviour at the ports is given in the Ampthill-RLP interface
description and its design in the Ampthill-RLP specification. It is a hardened
block on ASAP7 with four copies of the hardened partition rlp_slice inside, and
it is signed off at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF.

The outline is 440.5 by 212.2 um in release 1.4 (run R65), derived from the
slice's synthesis, which sets the slice at 163.1 by 89.9 um. It was 440.3 by
212.2 um in releases 1.0 to 1.3, against the plan's 416 by 202 um. The LEF
delivered at hand-off gives the final outline and pins. The block routes signals on M1 to M7, and M8 and M9 carry
only its power grid.

Neither level runs a signal wire along its die's edge in the 1.08 um strip
between the edge and the core: from global routing on, the strips are closed
to the layers that run along each edge (M2, M4 and M6 at the bottom and top
edges, M3, M5 and at the top M7 at the left and right), with a gap of 0.1 um
around each pin for its access. A parent's wire that passes just outside a
block's edge therefore finds no block wire beside it that the block's own
extraction saw without neighbours. The strips on the layers that cross the
edge, the pin layers among them, stay open to the pins' wires.

Measured figures name their run, which runs/ lists. Section 9 gives the status
of each item that was open when these notes were first written.

2 Hand-off views
================

The hand-off views are built by make from a clean checkout. ``make handoff``
writes them to build/handoff/rlp_top/ for the block and to
build/handoff/rlp_slice/ for the partition. The block's GDS holds the slices,
so the partition's views are needed only for LVS and flat timing. The
following table lists the views of rlp_top. The partition's folder holds the
same views of rlp_slice, and each folder lists the checksums of its views in
SHA256SUMS.

.. table:: Table 1. Hand-off views

   ================  ====================  =================  ==================================
   View              File                  Corner and mode    Use
   ================  ====================  =================  ==================================
   GDS               rlp_top.gds           --                 Full layout with the slices and
                                                              SRAMs merged, for the chip's GDS,
                                                              DRC and LVS
   DEF               rlp_top.def           --                 Placed and routed layout, for
                                                              extraction and checks at the chip
   LEF               rlp_top.lef           --                 Abstract with pins, supply pins and
                                                              routing blockages on M1 to M7, for
                                                              the chip's floorplan and routing
   Liberty           rlp_top_SS.lib        SS, 0.63 V, 100 C  Timing model of the block, for the
                     rlp_top_TT.lib        TT, 0.70 V, 25 C   chip's timing at each corner
                     rlp_top_FF.lib        FF, 0.77 V, 0 C
   Netlist           rlp_top.v             --                 Routed netlist with scan and with
                                                              rlp_slice as a module, without
                                                              fillers and taps, for flat timing
                                                              and equivalence
   Physical netlist  rlp_top.physical.v    --                 The routed netlist with every filler
                                                              and tap and the supply pins of
                                                              every instance, for LVS at the chip
   SPEF              rlp_top.spef          All corners        Extracted parasitics of the top
                                                              level, for timing with the netlist
   SDC               rlp_top.func.SS.sdc   Functional, SS     Constraints of the block, for timing
                     rlp_top.func.TT.sdc   Functional, TT     it alone or flat in the chip
                     rlp_top.func.FF.sdc   Functional, FF
                     rlp_top.shift.SS.sdc  Shift, SS
                     rlp_top.shift.TT.sdc  Shift, TT
                     rlp_top.shift.FF.sdc  Shift, FF
   Scan              rlp_top.scan.json     Shift              Clock, length, inversion and flop
                                                              order of every chain, for the
                                                              chip's test patterns
   ================  ====================  =================  ==================================

For flat timing the slice's SPEF is read once for each of u_slice0 to u_slice3.
ASAP7 has one set of extraction rules, so each level has one SPEF, which serves
all corners.

The routed netlist leaves out the fillers and taps. The physical netlist keeps
them, each with its VDD and VSS pins: 626,949 fillers and 5,099 taps in
rlp_top in release 1.0, and 201,358 fillers and 1,359 taps in rlp_slice.
Release 1.1's ECO took out 4,392 of the top's fillers and added 1,228 of its
own, named eco_fill_*. The layouts hold no
decap cells, because the finishing stage fills the rows with FILLER cells
only. rlp_slice is a module in both netlists of rlp_top, so LVS of the block's
GDS also needs the partition's physical netlist.

Each Liberty view is written in a session with only its own corner loaded, and
carries the delays of that corner only. The views are written from the
functional constraints without the driving cell that those give every input,
so they carry no driver: the chip's own cells drive the block's pins, and a
driver in the view would be counted into every arc. The scan arcs stay in the
views, and the chip's case analysis on scan_en and scan_mode turns them off in
functional mode. The SRAM views of the kit are abstract models with one set of
figures for all corners, and timing figures through an SRAM are therefore
estimates.

The SDC views are generated from the flow's constraints by ``make handoff`` and
need no other file. Each holds what the constraints of one mode resolve to
when they are read as sign-off reads them, in a timing session of one corner on
the final layout with the clock tree built. The period shares are numbers, and
the registers whose clock arrival the port budgets count from, at present the
one nearest the mean arrival of each clock's registers, are named as reference
pins. The reference registers differ from corner to corner on both levels, so
each mode has one file for each corner, and a chip timing session takes the
file of its own corner. The comments of the source files, with the written reason of every
case analysis and exception, are carried over in their sections, and the
header of each file names the files it was generated from. The driving cell
and load of section 5 are set in every SDC view. The following table gives the
mean clock arrival at each level's registers, the clock's insertion delay, on
release 1.4's layouts (run R66).

.. table:: Table 2. Mean register arrival of the clocks

   =========  ========  ========  ========  ========
   Level      Clock     SS (ps)   TT (ps)   FF (ps)
   =========  ========  ========  ========  ========
   rlp_top    clk_core  309.8     234.8     193.7
   rlp_top    clk_reg   105.8     76.2      60.0
   rlp_slice  clk_core  190.5     141.3     114.6
   =========  ========  ========  ========  ========

Timers differ in how they read an output delay with a reference pin. The
layout tool, in which the block was closed and whose flat timing of the
whole block the project checks, takes the reference register's clock path on
the side opposite to the data, early for setup and late for hold, with credit
for the part of the tree that it shares with the launching register. The
sign-off command's timer takes it on the data's own side with no credit, and
reads the block's outputs 28 to 37 ps more generously at SS (run R36; the
record of port references, section 5). A chip timing session that reads them
the second way should keep that difference in hand. Inputs read alike in both.

Timed in the layout tool on the final databases, the SDC and SPEF views of each
mode and corner give every endpoint's setup and hold slack within 1 ps of the
flow's own constraints on both levels, with no difference in the worst slack
at 0.1 ps (``make handoff-timing``, run R17).

The partition was signed off with the budgets at its pins that the following
table gives, against a BUFx4_ASAP7_75t_R driver on every input and a load of
4 fF on every output. Minimum delays are zero. Its Liberty views carry no
driver, as the block's do.

.. table:: Table 3. Port budgets of rlp_slice outside its pins

   ==============================  ========  ==================  ==================
   Ports                           Clock     Functional, 909 ps  Shift, 10 ns
   ==============================  ========  ==================  ==================
   piece_valid, piece_flush,       clk_core  70%, 636.3 ps       70%, 7,000 ps
   piece_writer, piece_length,
   piece_value, word_credit,
   rst_core_n (inputs)
   piece_credit, word_valid,       clk_core  70%, 636.3 ps       70%, 7,000 ps
   word_last, word_writer,
   word_data (outputs)
   scan_in[7:0], scan_out[7:0]     clk_core  10%, 90.9 ps        50%, 5,000 ps
   scan_en, scan_mode              clk_core  0 ps, held at 0     0 ps, held at 1
   ==============================  ========  ==================  ==================

The tagged flow release goes with the views. It holds the technology set-up
scripts, the cell lists, the per-layer RC tables, the stage margin table and the
correlation record, and the Ampthill-RLP flow release note describes it.

3 Clocks
========

The block has two clocks, listed in the following table.

.. table:: Table 4. Clocks

   ========  ========================  ==========  ===============================
   Clock     Functional                Shift       Pin
   ========  ========================  ==========  ===============================
   clk_core  0.909 ns (1.1 GHz)        10 ns       North edge, above the plain
                                                   channel between the slices
   clk_reg   4.0 ns (250 MHz)          10 ns       North edge
   ========  ========================  ==========  ===============================

clk_core and clk_reg are asynchronous to each other, and the block synchronizes
all crossings itself. Inside the block, the top's tree clocks each slice so
that the slice's registers lie midway between the top's registers at its two
edges (specification section 5.2). Each clock must run during a reset of its own domain, and
clk_core must also run during a register reset.

The port budgets count from the mean clock arrival at the block's registers,
not from the clock pin. The chip's tree must therefore reach the clk_core pin
earlier than the chip's own registers at the block's ports by the block's
insertion delay, and the same holds for clk_reg. Table 2 gives the insertion
delays of the routed block at each corner.

4 Resets
========

rst_core_n and rst_reg_n are active low and may be asserted and released
without regard to the clocks, because each is synchronized inside the block. A
pulse must last at least four cycles of the clock of its own domain. A reset of
one domain alone is allowed. Its outcome at the ports is given in the interface
description, sections 2.1, 2.2 and 6.5.

Two rules bind the chip. A core reset abandons the current batch on both
streams, so the column decoder must restart both streams at a batch boundary
together with the block. The sources must offer no run while rst_core_n is
low. A run accepted before the core enters reset belongs to the abandoned
batch. key_tready, pay_tready and page_valid stay low during a core reset and
until four to five clk_core edges after rst_core_n is released.

A clock-ratio rule binds the register host after a register reset when
clk_core runs slow against clk_reg, though not at the functional or the shift
clocks: the interface description, section 2.2, gives the bound and the wait,
without which a core-domain access can be left without reg_ack.

5 Port budgets
==============

Each port of the block is timed against a BUFx4_ASAP7_75t_R driver and a load
of 4 fF. Minimum delays are zero on all ports. An input therefore must not
change before the mean clock arrival at the block's registers, and the block
repairs its own hold from there. The following table gives the share of the
period that the chip may use outside the block.

.. table:: Table 5. Port budgets outside the block

   =====================  ==========  ==========================  =====================
   Port group             Clock       Input delay, at most        Output delay, at most
   =====================  ==========  ==========================  =====================
   key_*, pay_*           clk_core    40%, 364 ps                 40%, 364 ps
   page_*                 clk_core    65%, 591 ps (page_ready)    65%, 591 ps
   reg_*                  clk_reg     50%, 2,000 ps               50%, 2,000 ps
   scan chain ports       both        50% of 10 ns (shift only)   50% of 10 ns (shift
                                                                  only)
   =====================  ==========  ==========================  =====================

The page-write port has the largest share outside because the NoC bridge sits
across the die. Its data and page_valid come straight from flops beside the
east pins, and page_ready reaches only a few flops inside. The stream and
page-write ports are AXI4-Stream and valid/ready ports as the interface
description, sections 3 and 4, gives.

6 Register port
===============

The register port is a four-phase request and acknowledge port on clk_reg. The
host raises reg_req with reg_we, reg_addr and reg_wdata and holds them until
reg_ack rises. It then lowers reg_req, and raises it again only after reg_ack
has fallen. reg_rdata and reg_error are valid while reg_ack is high. An access
acknowledged with reg_error had no effect and must be repeated. The handshake,
its timing and the register map are given in the interface description,
sections 5 and 6.

reg_error was added to the register port after the first port list
(Ampthill-RLP design review, DR-16), and the chip's register bus must connect
it.

7 Scan
======

Full scan is inserted in both levels. The following table lists the scan ports
and modes.

.. table:: Table 6. Scan ports

   ==================  ==========================================================
   Port                Use
   ==================  ==========================================================
   scan_en             Shift enable, 1 in shift mode, enables every clock gate
   scan_mode           Test mode, 1 in shift mode, holds every SRAM disabled
   scan_top_in[3:0]    Top-level chains, three on clk_core and one on clk_reg
   scan_top_out[3:0]   Outputs of the top-level chains
   scan_s0_in[7:0]     Eight chains of u_slice0, and so on to scan_s3_in[7:0]
   scan_s0_out[7:0]    Outputs of the chains of u_slice0, and so on
   ==================  ==========================================================

In functional mode scan_en and scan_mode must be held at 0. In shift mode both
are held at 1 and both clocks run at 10 ns. The 36 chains shift concurrently.
The chains are built from scan flops with only an inverted output, and a chain
inverts its data an odd or even number of times. The scan view gives the order,
length and inversion of each chain and which top chain is on clk_reg. Only the
functional and shift modes are timed. Capture cycles in test mode are not timed
as a mode of their own. Each slice has seven chains of 1,173 flops and one of
1,174, and the top has clk_core chains of 3,527, 3,527 and 3,526 flops and a
clk_reg chain of 119, the spare flops included (release 1.4, run R65).

8 Power
=======

The block has one supply, VDD, and one ground, VSS, with its supply pins on the
M9 straps of its grid. The static IR limit is 3% per rail of 0.63 V, 18.9 mV,
measured from the source points of the block's grid. It is split into 0.5%
(3.15 mV) inside each slice and 2.5% (15.75 mV) at the top. Drop in the
package, the bumps and the chip's grid above the block is not part of this
limit, and the chip must budget it on its own.

The analysis assumes a bump array over the block, with each pad given as
source points on the M9 stripe under the pad (flow/scripts/bumps.py). Each
supply has its own grid of 16 um pads at a 50 um pitch, starting 15 um from
the die's lower-left corner, with the VSS grid offset by half a pitch. The
chip's bump plan must give at least this density over the block. The M9
straps of each supply are 2.0 um wide at a 7.2 um pitch, so a pad of either
supply always lies over one of its own straps.

The following table gives the top's static drop at the required pitch and at
a denser one (run R24f). At 50 um the top leaves 39% of its share free.
The worst places are the slices, whose current the analysis draws at the
middle of their M6 supply pins. The sign-off of release 1.4's layout (run
R66) gives 1.48% on VDD and 1.50% on VSS at 50 um.

.. table:: Table 7. Static drop of the top by bump pitch

   ==========  ===============  ===============
   Bump pitch  VDD              VSS
   ==========  ===============  ===============
   50 um       1.51%, 9.51 mV   1.52%, 9.57 mV
   35 um       1.12%, 7.03 mV   1.17%, 7.37 mV
   ==========  ===============  ===============

The SRAM power in the analysis is 5 mW for each of the eight fakeram7_64x256
and 4 mW for each of the four fakeram_256x128, 56 mW in all. Both figures are
estimates from abstract models, and the block's power and IR figures are
estimates with them. The power of the standard cells is taken from the
testbench's workload run.

9 Open items
============

The following table gives the status of the items that were open when these
notes were first written.

.. table:: Table 8. Open items

   ====================================  ==========================================
   Item                                  Status
   ====================================  ==========================================
   Outline, pins and supply pins         Final in the delivered LEF (run R65),
                                         M9 supply straps of run R24f
   WRITERS and instance counts           WRITERS is 12; 128,309 placed standard
                                         cells with 4,080 spares (run R65)
   Timing at SS and FF, both modes       Signed off, both levels in run R66
   Flat timing across the hierarchy      Met at SS, TT and FF (run R65)
   Total power and static IR drop        Estimates; slice 19.8 mW and 0.25%,
                                         top 113.4 mW and 1.50% (run R66)
   Bump pitch and pad size               50 um per supply, 16 um pads (section 8)
   Scan chain lengths                    Section 7
   Correlation and stage-margin records  Met on both levels (run R66)
   Slice-edge clocking                   Met: the registers on the two sides of
                                         each slice edge are clocked within
                                         25.2 ps of each other at SS, TT and FF,
                                         against 40 ps (run R65)
   ====================================  ==========================================

10 Changes in release 1.1
=========================

Release 1.1 adds two read-only counters of the page-write port to the core
registers, PAGE_WORDS (0x26) and PAGE_STALLS (0x27), and a write of CLEAR now
clears them with 0x20 to 0x25 (interface description, section 6.1). The
counters see a port event four clk_core edges after the port, and take the
clear four edges late as well. The ports, the pins, the outline and the LEF
are those of release 1.0, and the slices are the same layouts byte for byte.
The top's layout is release 1.0's routed layout with a functional ECO, so
every other placed cell of release 1.0 keeps its place. The following table
lists what changed for integration.

.. table:: Table 9. Changes of the hand-off views in release 1.1

   ===================  ========================================================
   View                 Change
   ===================  ========================================================
   Register map         0x26 PAGE_WORDS and 0x27 PAGE_STALLS added, CLEAR
                        clears 0x20 to 0x27
   GDS, DEF, netlists   New top layout by ECO: 1,202 cells added, 390 removed,
                        none moved (run R48)
   SPEF, Liberty, SDC   Written again from the ECO's layout. The block's worst
                        internal setup path is now a new read path of the core
                        registers, and the port budgets are unchanged
   Scan view            The 78 new flops are scan flops on the clk_core chains,
                        which now hold 2,151, 2,077 and 2,077 flops, and the
                        inversion of the second and third chain changed. The
                        clk_reg chain is unchanged at 117
   ===================  ========================================================

Chip test patterns and the chain description must be taken from the release
1.1 scan view, since patterns made for release 1.0 shift into the wrong flops
after the first ECO flop of each chain.

11 Changes in release 1.2
=========================

Release 1.2 carries spare cells in both levels (specification, section 11), so
that a later fix can be made in the metal layers alone. Both levels were laid
out again from release 1.1's RTL, and the top is built from the RTL through
the whole flow with no ECO stage. The function, the register map, the ports,
the pins and both outlines are those of release 1.1, and both hand-off LEFs
equal release 1.1's byte for byte (release 1.2 run record, section 3). The
following table lists what changed for integration.

.. table:: Table 10. Changes of the hand-off views in release 1.2

   ===================  ========================================================
   View                 Change
   ===================  ========================================================
   GDS, DEF, netlists   New layouts of both levels with 23 spare clusters in
                        each slice and 48 at the top, of 30 cells each with
                        the tie cell, named spare_<cluster>_<cell>_<n>
   SPEF, Liberty, SDC   Written again from the new layouts. The register map
                        and the port budgets are those of release 1.1
   Scan view            Every slice chain holds 1,173 flops and inverts, where
                        release 1.1 had six of 1,167 that invert and two of
                        1,168 that do not. The top's clk_core chains hold 2,133
                        flops each and the clk_reg chain 119, and all four
                        invert. The spare flops are in these counts
   ===================  ========================================================

The spare list is the set of instances named spare_* in the final netlists.
Each cluster holds the mix of the specification's table 14, and the spare
report (build/<level>/spare_report.txt, written by make spare-report) lists
the clusters with their counts. The spare flops shift with their chains, so
chip test patterns and the chain description must be taken from the release
1.2 scan view.


12 Changes in releases 1.3 and 1.4
==================================

Release 1.3 added STATUS.ROW_ERROR and raised ID to 0x524C_5002 by a
metal-only ECO on release 1.2's spares in the top (specification, section
12). Twelve spares were connected and three pins of existing cells moved,
only the top's masks V1 to M4 changed, and the LEF, the scan view and the
slice stayed those of release 1.2.

Release 1.4 lays out both levels again from RTL that holds ROW_ERROR, and ID
reads 0x524C_5003 (interface description, section 6.2). The merger holds
eight words for each slice against eight word credits, and the core side of
the register bridge keeps its response through a register reset (interface
description, sections 2.2 and 8). The ports, the registers and the port
budgets are those of release 1.3, apart from the value of ID, and the
outlines follow the slice's synthesized area (section 1). The following
table lists what changed for integration.

.. table:: Table 11. Changes of the hand-off views in release 1.4

   ===================  ========================================================
   View                 Change
   ===================  ========================================================
   GDS, DEF, netlists   New layouts of both levels, with spare clusters as the
                        specification, section 11, gives, and none of the
                        spares used
   LEF                  Written again from the new layouts. The slice is
                        0.1 um and the top 0.2 um wider, and the pins keep
                        their edges, layers and order
   SPEF, Liberty, SDC   Written again from the new layouts
   Scan view            Written again from the new layouts, whose chains are
                        stitched anew in both levels
   Register map         ID 0x524C_5003
   ===================  ========================================================

Chip test patterns and the chain description must be taken from the release
1.4 scan view. The ECO's patch table and scripts stay in the tree for
reference and run at commit 1d15f44.
