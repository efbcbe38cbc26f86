.. ============================================================================
.. plan.rst: specification of the Ampthill-RLP partitioner
.. ============================================================================

==========================
Ampthill-RLP specification
==========================

1 Design
========

Ampthill-RLP is the run-length and dictionary-aware partitioner of the
analytics accelerator, which carries eight of them, one behind each
column-scan engine. It receives the key column and the payload column of a
table as two run-length streams and writes the payload of each row, still as
runs, into one of up to 64 partitions chosen by a dictionary lookup on the
row's key code. Each partition receives exactly its rows, in input order, and
no run is ever expanded into rows.

The block is one top level, rlp_top, holding four copies of one hardened
partition, rlp_slice (u_slice0 to u_slice3). The top aligns the two streams
into pieces, looks up each key code and sends each piece to the slice that owns
its partition. Each slice merges, packs and stages the runs of its partitions,
one for each run writer. The top's page merger drains the four slices onto one
256-bit page-write port. A register port on its own clock loads the lookup
table and reports errors.

The process is ASAP7. All targets are met at SS, 0.63 V, 100 C with 5% OCV, and
hold is also met at FF. The block is planned at about 24,000 placed instances
per slice and 12,000 at the top, 108,000 in all, with twelve SRAMs.

The ports, formats and registers, and the behaviour seen at the ports, are
given in the Ampthill-RLP interface description, which binds the RTL and the
testbench. This specification gives the architecture, the physical plan and the
budgets. Figures measured on the design are kept with the runs (runs/) and are
not quoted here.

2 Names and formats
===================

The names in Table 1 are common to the RTL, the constraints, the sign-off
limits and the documents, and do not change.

.. table:: Table 1. Fixed names

   ==================  ==========================================================
   Item                Name
   ==================  ==========================================================
   Levels              rlp_top, and rlp_slice (instances u_slice0 to u_slice3)
   Functional clocks   clk_core at 0.909 ns (1.1 GHz), clk_reg at 4.0 ns
                       (250 MHz), asynchronous to each other
   Shift clocks        clk_core and clk_reg, both at 10 ns (100 MHz)
   Modes               func, shift
   Resets              rst_core_n, rst_reg_n, active low
   Sizing parameter    WRITERS, writers per slice, 12 to 16, set to 12
   Package             rlp_pkg
   SRAMs               fakeram_256x128 (four in the top), fakeram7_64x256 (two in
                       each slice), twelve in all
   Wrappers            rlp_sram_256x128, rlp_sram_64x256, rlp_clock_gate, rlp_sync
   ==================  ==========================================================

The top-level ports are listed in the interface description, sections 3, 4.1,
5.1 and 9, and the slice ports in its section 8. The register port carries
reg_error beside reg_rdata (Ampthill-RLP design review, DR-16). WRITERS is set
only in rlp_pkg and is never overridden on rlp_slice.

A key run carries a 16-bit code and a 16-bit length, and a payload run a 64-bit
value and a 16-bit length, in the bit positions of the interface description,
section 3. Batch boundaries and the pairing of rows are given in its sections
3.1 and 3.2. A page word holds up to three 80-bit runs of one partition and a
16-bit header, as given in its section 4.2.

3 Units and pipeline
====================

3.1 Top units
-------------

The top contains these units, in data-flow order:

- Stream inputs. Each stream enters a skid register pair at the west pins, so
  key_tready and pay_tready are driven from flops.
- Code lookup. The word index q = code / 21 and the entry r = code mod 21 are
  computed by a constant multiplication (section 3.6) and registered. Bank
  q[9:8] of the four fakeram_256x128 banks is read at address q[7:0] on the
  next edge, and entry r is taken from word bits 6r+5 to 6r. The entry is the
  partition p, whose slice is p[5:4] and whose writer is p[3:0]. Each read is
  captured into the post-lookup queue on the next edge, and a key run is
  admitted to the lookup only against a free queue entry. The lookup therefore
  never stalls after a read, and a waiting key run never depends on an SRAM
  output being held. A table access from the register port takes one cycle in
  which no key run is admitted.
- Run aligner. Each cycle it sends one piece with the shorter of the remaining
  lengths of the current key run and payload run, the key run's partition and
  the payload run's value. An exhausted run is replaced in the same cycle, so
  a key run and a payload run can both be consumed in one cycle. Zero-length
  runs are dropped without a piece. Batches are kept apart as the interface
  description, section 3.2, gives, and each batch is closed by a flush marker
  to all four slices.
- Distribution spine. The aligner's piece register drives a broadcast bus of
  piece fields, with one valid per slice, straight to the slices' piece pins,
  which are at most about 180 um away. A piece is sent only against a credit
  of its slice. The flush marker waits for a credit from all four slices and
  takes one from each.
- Page merger. Each slice has an eight-word input buffer in the top, filled
  against word credits. The west merge, beside the west slices' word pins,
  takes u_slice0 and u_slice1 in turn onto one 256-bit trunk. The east merge,
  at the east edge, serves the trunk twice for each east slice once. Each
  slice then gets a quarter of the port when all are backlogged. The east
  merge feeds a two-entry output FIFO whose flops drive the page-write pins.
  page_ready drives only the FIFO's valid flops and replicated copies of its
  read pointer, one copy for about 16 data bits.
- Register block and bridge. The register block runs on clk_reg and holds ID,
  SCRATCH and the register side of the bridge. Accesses to core-domain
  registers cross a four-phase level handshake with two-flop synchronizers in
  each direction. The reset rules of the bridge are given in section 5.3.

3.2 Slice units
---------------

Each slice contains these units:

- Input FIFO. Eight entries beside the piece pins, with the credit flop beside
  the pins. It pops at most one entry a cycle, and only when the entry's writer
  shows a registered ready. A flush marker goes to all writers at once and pops
  only when all of them can take it. Each pop, flush markers included, returns
  one credit.
- Run writers. WRITERS writers, one per partition. A writer holds one run. A
  piece of equal value whose summed length is at most 65,535 is added to it.
  Otherwise the held run is pushed into the writer's packing buffer and the
  piece becomes the held run. The compare, add and select close in one cycle,
  because the next piece for the same writer can arrive on the next cycle.
  Three runs, or a flush, close a page word, which stays pending in the buffer
  until it is written. The buffer has spare run slots that fill while a word is
  pending (section 3.4).
- Staging. Two fakeram7_64x256 macros. Writers 0 to WRITERS/2 - 1 use macro 0,
  and the rest use macro 1. Each writer owns a ring of eight word slots. Each
  macro has a write arbiter that takes one pending word a cycle, in turn, into
  its write-word register beside the macro pins. A pending word is written only
  when its ring has a free slot. After a flush the arbiters clear all pending
  words in at most WRITERS/2 cycles, while the writers keep taking pieces.
  The bounds of these turns are derived in section 3.8.
- Drain. In each cycle in which a macro has no write, it reads the oldest word
  of one non-empty ring, taking the rings in turn. The two macros take turns
  when both can read. Each word goes to the output register beside the word
  pins, tagged with its writer and word_last, and is sent to the merger
  against a word credit.

3.3 Latency
-----------

Table 2 gives the uncontended latency of a key run. Edge 0 is the clock edge
at which the key run is accepted at the input.

.. table:: Table 2. Uncontended latency of a key run

   ====  ==============================================================
   Edge  Register reached
   ====  ==============================================================
   1     Word index and entry, after the constant division
   2     Lookup address, captured by the SRAM
   3     Partition, after the bank and entry selects, in the post-lookup
         queue
   4     Piece, in the aligner's piece register
   5     Slice input FIFO, beside the slice's piece pins
   ====  ==============================================================

Five of the specification's seven cycles are used. The other two are held in
reserve and are spent only on evidence from placed timing. The division has a
stage of its own, because in one cycle with the SRAM address setup it was
estimated to miss by about 55 ps at SS (DR-09). The testbench's latency run
must report at most seven cycles.

3.4 Throughput
--------------

The block sends one piece per clk_core cycle while page_ready is high and both
streams have runs. Each piece needs at most one key run and one payload run,
each key run reads one bank once, and the lookup queue and the credit loops are
deep enough for the rate (section 3.5). A writer stalls only while its pending
word waits for a ring slot or for a write cycle. The workload run of the
testbench must measure at least 0.99 pieces per cycle, and so must the
one-partition run over its stretch of pieces.

A long sequence of pieces of different values to one partition is the hard
case (DR-14). Each piece then pushes a run, and a word closes with each third
piece. The pending word is taken by the write arbiter a cycle or more after it
closes, and the writer's ready is registered. With only the three slots of a
word, ready would fall for a cycle after each word, and the partition would
get 0.75 pieces per cycle. The packing buffer therefore holds spare run slots,
and ready is computed from the free slots less the pieces in flight to the
writer.

The spare slots must cover all pushes that can happen before a released word
shows in the registered ready. Counted from the state that ready is computed
from, these are the piece already popped, the piece popped on the edge that
updates ready, and the piece that the new ready allows. With the pending word's
three slots, the buffer holds six runs. A longer wait for the arbiter, as after
a flush, lowers ready and holds the input FIFO, which is correct.

3.5 Queue and buffer depths
---------------------------

Each credit or admission loop is counted from the edge that spends an entry to
the first edge that can spend the freed entry again. A loop of n cycles needs
n entries to sustain one transfer a cycle. Table 3 lists the loops, their
lengths at full rate and the entries built.

.. table:: Table 3. Credit loops and buffer depths

   ======================  ================================================  ======  =======
   Buffer                  Loop, edge by edge                                Cycles  Entries
   ======================  ================================================  ======  =======
   Post-lookup queue       admission (0), SRAM read (1), queue write (2),         4        4
                           pop by the aligner (3), free count seen by the
                           next admission (4)
   Slice input FIFO        piece register (0), FIFO write (1), pop and            4        8
                           credit flop (2), top credit counter (3), next
                           piece (4)
   Merger input buffer     staging read into the SRAM port register (0),          7        8
                           SRAM access (1), held-data register (2), slice
                           output register (3), buffer write (4), pop and
                           credit flop (5), drain's credit flop (6), next
                           read (7)
   Output FIFO             write (0), pop at the pins (1), next write             2        2
                           against the full flag (2)
   ======================  ================================================  ======  =======

The post-lookup queue is the head register and three waiting entries. The
slice input FIFO has twice the entries that its loop needs. The four more
entries keep the rate if placed timing adds registers to the piece or credit
paths across the spine, and they let a slice keep taking pieces while a writer
holds the head entry for a few cycles. The top starts with eight piece credits
for each slice, and each slice with eight word credits. A word credit is taken
when the staging read is issued, and the eight credits cover the seven-cycle
loop, so one slice can use the whole port while the others are idle.

3.6 Lookup arithmetic
---------------------

The table holds 1,024 words of 128 bits in four banks of 256 words. Each word
holds 21 entries of 6 bits, which use bits 125 to 0 and leave bits 127 and 126
unused. The table therefore covers 1,024 x 21 = 21,504 codes. Codes of 21,504
and above, and entries with p[3:0] >= WRITERS, are errors whose rows are counted
and discarded. Such a code is detected by a comparison on the code and reads no
word.

The division splits a valid code, which has 15 bits, into chunks c2, c1 and
c0 of bits 14 to 12, 11 to 6 and 5 to 0. Because 4,096 and 64 are both 1
modulo 21, the code equals 21 x (195 x c2 + 3 x c1) + (c2 + c1 + c0). The
chunk sum s is at most 7 + 63 + 63 = 133, and six comparisons give its
quotient by 21 (0 to 6) and its remainder. Then q = 195 x c2 + 3 x c1 +
s / 21 and r = s mod 21, so q is 10 bits for a valid code and r is 5 bits,
and the stage holds no wide product.

The SRAM read stage fits as follows. The abstract model of fakeram_256x128
gives 218 ps from clock to output, so 909 - 27 - 218 = 664 ps remain for the
4-way bank select, the 21-way entry select and the setup of the partition
register. This figure rests on the abstract SRAM model and is an estimate.

3.7 Table updates during traffic
--------------------------------

A table write takes one cycle in which no key run is admitted. A key run
admitted before the write reads the old word, and one admitted after it reads
the new word. A key run that has been accepted at key_tready but not yet
admitted, for example while page_ready holds the block, can be looked up before
or after the write (DR-15). STATUS.LOOKUP_IDLE is 1 while no accepted key run
waits for its table read, that is while the stream input and the stages before
the SRAM read are empty. Software that rewrites entries still in use must stop
the key stream, wait until LOOKUP_IDLE reads 1 and only then write the table
(interface description, sections 6.2 and 6.4).

3.8 Staging turns
-----------------

The write arbiter of each staging macro and the drain's pick among that
macro's rings use the same round-robin turn. It grants the lowest requester
above the one granted last, or the lowest requester when none is above, and
its pointer moves only when the grant is used. Once another requester has
been granted ahead of a waiting one, its next grant would need the search to
pass the waiting requester, which is granted instead. A requester that stays
asserted is therefore passed at most once by each other requester. A macro
serves at most N = WRITERS - WRITERS/2 writers, six with WRITERS = 12, so the
requester is served after at most N - 1 grants to others.

Both kinds of request stay asserted until they are served. A pending word
leaves its packing buffer only by its own grant, and its ring fills only by
its own writes, so a pending word with a free slot keeps its request. A ring
loses words only by its own reads, so a non-empty ring keeps its request.
Every cycle in which a macro has a write request writes one word, because
writes take the macro before reads. The N - 1 writes that may go first
therefore take consecutive cycles, and the pending word is written in the
Nth cycle at the latest. A read also needs a word credit and a cycle without
a write, so the drain's bounds are counted in reads and not in cycles.

The drain also takes turns between the two macros of a slice. A macro can
read in a cycle when one of its rings holds a word and the macro does not
write. When both macros can read, the drain takes the one that it did not
read last, so a macro that stays able to read is passed at most once by the
other. Table 4 gives the resulting bounds.

.. table:: Table 4. Wait bounds at the staging macros

   ============================  ===============================================
   Requester                     Bound
   ============================  ===============================================
   Pending word, free ring slot  Written within N cycles, after at most N - 1
                                 words of other writers of its macro, none of
                                 them passing it twice
   Pending word, full ring       Waits for a read of its ring, then as above
   Non-empty ring                Read after at most N - 1 reads of other rings
                                 of its macro, none of them passing it twice
   Macro able to read            Read no later than the second read of its
                                 slice
   ============================  ===============================================

The merger keeps the words of each slice in the order in which the drain read
them, so the drain's turns can be seen at the page-write port. When the input
has stopped and every piece sent to a slice has reached its writer, no further
word closes in the slice. Within N cycles the slice has written every pending
word of a ring with a free slot, and it then writes only pending words of full
rings, each in the cycle after a read of its ring, when the other macro has
the turn anyway. While every ring of the slice holds words, its words
therefore alternate between the two macros, and the rings of each macro
follow one cyclic order. Each partition then gets exactly one of any WRITERS
consecutive words of its slice. The interface description, section 4.4, gives
this as a guarantee at the port. While words still close, a write can take a
macro's read cycle and let the other macro read twice, so the turns are exact
only once the slice has settled.

The write arbiter's turn is seen only inside the slice. It decides when a
word enters its ring, but not the order in which the rings are read, and a
word written late keeps its place among the words of its partition. The
testbench therefore checks each bound of Table 4 inside the slice, with
checkers bound to the write arbiters and the drain, in the project's own
testbench runs. The sign-off command's bench must stay at the ports and runs
without them. The testbench's batch_ends run makes every writer of one macro
close a word at a batch end while the macro's lowest writer closes two more
during the writes that follow. A fixed-priority arbiter would then let that
writer pass another pending word twice.

4 Floorplan
===========

4.1 Top outline
---------------

The top outline is planned at about 416 um wide and 202 um high, about twice as
wide as high. The four slices stand two by two, with the north row in R0 and
the south row in MX. The pin edge of each slice then faces the central channel.
The top routes to M7, and M8 and M9 carry power. Table 5 lists the regions from
west to east.

.. table:: Table 5. Regions of the top, west to east

   ==============  =======  ====================================================
   Region          Width    Contents
   ==============  =======  ====================================================
   West column     80 um    Stream inputs at the west pins, two back-to-back
                            pairs of lookup SRAMs stacked north and south, the
                            aligner at the central channel's west end, and the
                            register block in the north-west corner
   West slices     152 um   u_slice0 (north), u_slice1 (south)
   Plain channel   12 um    Wires only, under a placement blockage between the
                            facing slice edges
   East slices     152 um   u_slice2 (north), u_slice3 (south)
   East column     20 um    East merge and output FIFO beside the east pins
   ==============  =======  ====================================================

The central channel is 30 um high and runs from the west column to the east
column between the slice rows. It holds the merger's input buffers, the west
merge beside the west slices' word pins, and the trunk. The placement blockage
covers only the plain channel between the facing slice edges, and the central
channel can hold cells where it crosses the plain channel (DR-13). The root of
the clk_core tree is placed at that crossing.

4.2 Slice floorplan
-------------------

Each slice is planned at 150 by 82 um of core, from 54% starting utilization.
Utilization counts the synthesized standard cells after scan replacement plus
the macros, over the core area. The slice routes to M6. In R0 its pin edge is
the south edge.

The two staging SRAMs sit in the slice's two outer corners, flush with the core
edges, with their pins facing the slice's centre. The fakeram7_64x256 has all
its pins on its west edge, so the east macro is placed in R0 and the west macro
in MY. The writers of each SRAM lie between it and the middle of the slice. The
pin edge carries the piece inputs near its west end, the word outputs near its
east end and the clock pin in its middle.

4.3 Pins
--------

Table 6 gives the pins of each edge.

.. table:: Table 6. Pins by edge

   ==================  =====================================================  =====
   Edge                Ports                                                  Pins
   ==================  =====================================================  =====
   Top, west           key_*, pay_*                                             134
   Top, east           page_*, grouped within about 60 um of the central        265
                       channel
   Top, north          reg_*, scan_*, clk_core, clk_reg, rst_core_n,            154
                       rst_reg_n
   Slice, pin edge     piece_* near the west end, word_* near the east end,     370
                       clk_core in the middle, rst_core_n and scan ports
   ==================  =====================================================  =====

clk_core enters at the north edge above the plain channel and runs down the
plain channel to the root.

4.4 Derivation of the outline
-----------------------------

The sizes above are planned from estimates, and they are re-derived from the
first synthesis of the slice (section 9). The arithmetic is as follows.

- Width. 80 + 152 + 12 + 152 + 20 = 416 um. Each slice region is its 150 um core
  with 1 um on each side.
- Height. Two slice rows of 82 um of core and the 30 um channel take
  2 x 82 + 30 = 194 um. The other 8 um of the 202 um are the slices' core
  margins and the top's edge margins. Two lookup SRAMs of 84 um, stacked, take
  168 um of the west column.
- Aspect. 416 / 202 = 2.06, which is about twice as wide as high.
- Slice core. 150 x 82 = 12,300 um2. The two fakeram7_64x256 take
  2 x 33.25 x 46.8 = 3,112 um2. At 54%, 0.54 x 12,300 - 3,112 = 3,530 um2
  remain for standard cells, an average of 0.147 um2 for each of 24,000
  instances.
- Pin fit. At two tracks of M4 or M5 for each pin (0.096 um), the slice's 370
  pins take 36 um of its 150 um pin edge, and the 265 page-write pins take
  25 um of the 120 um window on the east edge.

The flops check the slice core. Each writer holds one run and six run slots of
80 bits (560 flops), the input FIFO holds 8 x 85 = 680, the two write-word
registers 2 x 262 = 524 and the output register 262. With 16 writers that is
about 10,400 flops before control. At 0.3645 um2 for an SDFHx1 flop, they alone
take about 3,800 um2, more than the 3,530 um2 that the planned core allows. The
slice core is therefore expected to grow when it is re-derived, and the top's
width with it.

5 Clocks, resets and test
=========================

5.1 Clocks
----------

clk_core clocks everything but the register block. clk_reg clocks only the
register block and the register side of the bridge. The two clocks are
asynchronous. Each crossing goes through the bridge's synchronizers, or is held
data qualified by them. In the constraints each crossing is bounded by a maximum
delay and exempt from hold checks. No crossing is cut entirely by a false path
or a clock group. In shift mode both clocks run at 10 ns.

Clock gates, SRAMs and synchronizers are instantiated only through the wrappers
rlp_clock_gate, rlp_sram_256x128, rlp_sram_64x256 and rlp_sync.

5.2 Top clock tree
------------------

Each slice is hardened with a clock tree inside, and its flops are clocked later
than its clock pin by the slice's insertion delay. That delay is measured on the
routed slice and carried in its timing view. The top's tree must reach each
slice's clock pin earlier than the top's boundary registers by that slice's
insertion delay. The registers on both sides of each slice edge are then
clocked together, and the shares of section 7.2 hold in both directions.

Note the sign of this offset. Clocking the top's boundary registers early by the
slice's insertion delay, as first planned, loses that delay on all word_*
paths and adds it to the hold requirement of the piece_* paths (DR-19). Flat
timing across the hierarchy, with the routed netlists and extracted parasitics
of both levels, checks each slice edge at all corners. Both sides count as
clocked together when, for each slice and each direction, the mean clock
arrival at the clock pins of the registers on the slice's side differs from
that on the top's side by at most 40 ps, the skew bound of the top's tree.

The clock pins of every SRAM, the lookup SRAMs of the top and the staging
SRAMs of each slice, are taken off clk_core before tree synthesis. Left on the
net, they would be put on a macro branch of their own, clocked well ahead of
the registers around them. After tree synthesis each SRAM is driven by a
BUFx8_ASAP7_75t_L of its own from the net of the ungated tree that brings its
clock pin nearest to 60 ps ahead of the mean clock arrival, at SS, of the
registers that drive its inputs. The advance covers the SRAM's 50 ps hold time
on every input, which would otherwise take several hold delay cells a pin,
while the write paths have setup to spare. Gated nets are never used, because
the SRAM must see every edge.

The slices' clock pins are taken off clk_core before tree synthesis too. Each
is connected afterwards, straight or through a buffer of its own, to the net of
the ungated tree that puts the mean clock arrival of the slice's registers
nearest to midway between the means of the top's registers at its input and
its output edges. Left on the net, a slice pin was balanced by the insertion
delay of the slice's latest register, not by its mean, and the slices' input
edges came out 41 to 45 ps apart (run R29).

5.3 Resets
----------

Every flop has a synchronous reset or none, because ASAP7's scan flops have no
asynchronous reset. Each reset port is sampled by a two-flop synchronizer
(rlp_sync) in its own domain and distributed through registers of equal depth
to all flops of the domain. The whole domain then enters and leaves reset on
one edge (DR-06). In the core domain the flops of the top see the synchronizer
and two distribution stages. Each slice sees the synchronizer, one top stage to
its rst_core_n pin and one stage inside the slice. Distribution flops may be
replicated by region, at the same depth. The register reset is also
synchronized into clk_core, where it resets the core side of the bridge.

A reset pulse must last at least four cycles of the clock of its own domain,
and that clock must run during the pulse. clk_core must also run during a
register reset, because the core side of the bridge is reset on it. No port
accepts a transfer while the logic behind it is in reset.

Table 7 gives what a reset of each domain alone does. The outcome at the ports
is specified in the interface description, sections 2.1, 2.2 and 6.5.

.. table:: Table 7. Reset of one domain alone

   ==========  ============================================  ========================================
   Reset       Returned to reset                             Kept
   ==========  ============================================  ========================================
   rst_core_n  Stream inputs, lookup pipeline and queue,     Lookup table contents, register domain,
               aligner, spine credits, writers, staging      core side of the bridge
               rings, drain, merger, core-domain registers
   rst_reg_n   ID, SCRATCH, handshake flops of both sides    Streams, page-write port, lookup table,
               of the bridge                                 core-domain registers, the bridge's
                                                             launched request flops and response
                                                             flops
   ==========  ============================================  ========================================

A core reset abandons the current batch on both streams. The first run
accepted on each stream after the reset begins a new batch, so the stream
sources must restart at a batch boundary together with the block (DR-18).

The bridge is built so that each register access ends with a known outcome,
within the clock ratio that the interface description, sections 2.2 and 6.5,
sets for accesses right after a reset. While the core is in reset, its side of
the bridge answers each request at once with reg_error, and the access has no
effect (DR-07, DR-16). The register side always waits for the acknowledge to
fall before the next request. The launched request flops (address, write enable
and write data) have no reset and stay unchanged through a register reset. A
write that the core side completes after a register reset therefore uses the
original request and cannot corrupt another table word (DR-17). The core side's
response flops (read data and error) have no reset either and load only outside
its reset. The register side enters reset up to five clk_reg edges after
rst_reg_n falls, later than the core side, and an acknowledge that it has
synchronized by then still copies the response of the access as it was carried
out.

5.4 Scan
--------

Full scan uses SDFH flops, which have only an inverted output, and the chains
therefore invert. Flops are replaced by scan flops after the floorplan, and the
chains are stitched by placement. Table 8 gives the chains.

.. table:: Table 8. Scan chains

   ======================  ======  =========  ===================================
   Level                   Chains  Clock      Ports
   ======================  ======  =========  ===================================
   rlp_slice, each copy    8       clk_core   scan_in[7:0], scan_out[7:0], on the
                                              top's scan_sN_in and scan_sN_out
   rlp_top                 3       clk_core   three bits of scan_top_in and
                                              scan_top_out
   rlp_top                 1       clk_reg    the remaining bit
   ======================  ======  =========  ===================================

The eight chains of a slice are balanced within 5%, which means that the longest
and the shortest chain differ by at most 5% of the shortest. The four slices
shift concurrently on separate top-level ports. No chain crosses a clock
domain, and no chain ends on a synchronizer's first stage. The chain order and
the inversion of each chain are recorded by the layout flow for the scan shift
simulation and for chip integration.

scan_en enables all clock gates during shift through the test enable of
rlp_clock_gate, and it is distributed by a buffer tree. scan_mode holds the
chip enable of each SRAM low through its wrapper, and shift cannot write an
SRAM. Shift mode times both clocks at 10 ns with scan_en and scan_mode at 1 by
case analysis, and functional mode holds both at 0.

6 Power
=======

The slice grid uses M1 rails, M5 straps that cross the staging SRAMs' M4 supply
pins, and M6 straps that are the slice's supply pins. The top has separate M1
rails and M5 and M6 straps in the west column, the central channel and the east
column, with M5 straps crossing each lookup SRAM. M7 straps run over the whole
die, with M8 and M9 above them. M8 and M9 carry the grid alone, so their
straps are 2.0 um wide, the widest the rules allow, 1.0 um apart as the LEF
asks of wide metal, one pair every 7.2 um, and a pad of either supply always
lies over a strap of its own. The grid is fed from a bump array, and for
analysis each pad is given as source points on the straps under it. Each
supply has its own grid of 16 um pads at a 50 um pitch, with the VSS grid
offset by half a pitch. With 1.6 um straps at a 21.6 um pitch the top needed
35 um bumps to stay under its 2.5% share; with the present straps it reads
1.5% at 50 um (supply grid record).

The static IR limit of 3% per rail is split between the levels, because a
slice's drop adds to the top's. Table 9 gives the split at 0.63 V.

.. table:: Table 9. Static IR drop budget per rail

   ============  =====  ========
   Level         Share  Drop
   ============  =====  ========
   rlp_slice     0.5%   3.15 mV
   rlp_top       2.5%   15.75 mV
   Total         3.0%   18.9 mV
   ============  =====  ========

The top takes the larger share because it carries the current of the whole die
from the bumps down to the slices' M6 pins, while a slice's grid carries only
the slice's current from its M6 straps down to its rails.

Table 10 gives the SRAM power used in the analysis at SS. Both figures come from
abstract models, and all power and IR figures that depend on them are
estimates.

.. table:: Table 10. SRAM power

   ===============  =====  =========  =====
   Macro            Count  Each       Total
   ===============  =====  =========  =====
   fakeram7_64x256  8      5 mW       40 mW
   fakeram_256x128  4      4 mW       16 mW
   All SRAMs        12                56 mW
   ===============  =====  =========  =====

The power of the standard cells is taken from the activity of the testbench's
workload run, and its figure is kept with the runs.

7 Timing budgets
================

7.1 Ports
---------

All timing uses 27 ps of setup uncertainty and 8 ps of hold uncertainty, with
5% derates on cells and nets, early and late. Minimum input and output delays
are zero. Port budgets count from the mean clock arrival at the block's
registers. Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF.
Table 11 gives the budgets at the pins of rlp_top. The clk_core period is
909 ps, and the clk_reg period is 4,000 ps.

.. table:: Table 11. Port budgets of rlp_top in func mode

   ================  ===========================  ==================  =========
   Port group        Input delay                  Output delay        Inside
   ================  ===========================  ==================  =========
   key_*, pay_*      40% of clk_core, 364 ps      40%, 364 ps         545 ps
   page_*            65% of clk_core on           65% on all          318 ps
                     page_ready, 591 ps           outputs, 591 ps
   reg_*             50% of clk_reg, 2,000 ps     50%, 2,000 ps       2,000 ps
   ================  ===========================  ==================  =========

The scan chain ports are timed only in shift mode, with 50% of the 10 ns shift
period outside the block on each side.

7.2 Slice edges
---------------

Every signal that crosses a slice edge, apart from clock and scan, is launched
or captured by a flop beside its pin inside the slice. rst_core_n is captured
by the distribution stage inside the slice. The slice is budgeted 30% of the
period from a pin to its first flop and from its last flop to a pin, and the
top takes the other 70%. Table 12 gives the shares.

.. table:: Table 12. Shares at a slice edge

   ======================  =====  ======  ======================================
   Side                    Share  Budget  Paths
   ======================  =====  ======  ======================================
   Inside the slice        30%    273 ps  pin to the flop beside it, and back
   In the top              70%    636 ps  aligner piece register to the piece
                                          pins, word pins to the merger's
                                          buffers, credits both ways
   ======================  =====  ======  ======================================

The slice's constraints therefore set input and output delays of 70% of
clk_core on its piece_*, word_* and rst_core_n ports.

7.3 Derivation of the budgets
-----------------------------

The period is 1 / 1.1 GHz = 909 ps, and the 27 ps setup uncertainty is 3.0% of
it. The arithmetic behind the tight paths is as follows.

- Page-write port. 35% of the period is left inside the block, 0.35 x 909 =
  318 ps, and 291 ps after uncertainty. The outputs come straight from the
  output FIFO's flops, and that time covers one clock-to-output and the wire to
  the pins. page_ready drives only the FIFO's valid flops and the read pointer
  copies, 263 / 16 rounded up to 17 of them for the 256 data bits and 7 tag
  bits, so its fanout tree has few levels.
- Stream ports. 60% of the period, 545 ps, is left inside, and 518 ps after
  uncertainty, from the pins to the skid registers and from the ready flops to
  the pins.
- Slice edges. The slice has 273 ps, 246 ps after uncertainty, for a pin and
  one flop beside it. The top has 636 ps, 609 ps after uncertainty, for up to
  about 180 um of spine from the aligner's piece register to the far slice's
  piece pins.
- Merge loop. A writer's 64-bit equality, 16-bit add with its overflow test and
  hold-or-push select close in 909 - 27 = 882 ps less the flop overhead.
- Lookup read. 664 ps remain after the SRAM's clock-to-output (section 3.6).

8 Technology set-up and correlation
===================================

A set-up script reads the installed ASAP7 kit at build time and writes the cell
lists, the per-layer RC for the placement and clock-tree estimates, and a setup
margin for each stage. It may leave cells out but never adds any. All later
blocks on the chip inherit this set-up. Table 13 lists the cell lists.

.. table:: Table 13. Cell lists

   ===========  ================================================================
   List         Contents
   ===========  ================================================================
   Don't-use    Cells the platform leaves out, flops without a scan twin, scan
                flops and clock gates (these enter only by scan replacement and
                through rlp_clock_gate), and SLVT cells outside timing repair
   Tie          The kit's tie-high and tie-low cells
   Clock        LVT buffers and inverters
   Hold-fix     Buffers and delay cells allowed for hold repair
   Filler       Filler, decap and tap cells
   ===========  ================================================================

Flops and clock buffers are LVT, and logic is LVT and RVT. SLVT is allowed only
through timing repair, and on at most 28% of the instances of each level. The
per-layer RC is derived from the kit's extraction rules, so that the estimates
before routing describe the same wires that extraction later measures.

Two records check the set-up on the routed slice and on the routed top.

- Correlation record. The 500 worst setup endpoints of the extracted timing are
  taken, and for each the data path delay estimated from global routing is
  compared with the delay from OpenRCX parasitics. The error of a path is the
  absolute difference over the extracted delay. The mean error must be at most
  5%, and the worst at most 10%.
- Stage-margin record. Every endpoint that meets its post-CTS target with the
  post-CTS stage margin added must also meet setup at sign-off.

The margin values stand in the set-up's margin table, and their confirmation is
taken from these two records in runs/.

9 Sizing
========

WRITERS sets most of a slice's area, because each writer holds its run and its
packing buffer in flops. The first synthesis counts the cells of one slice with
WRITERS = 16. WRITERS is then set, within 12 to 16, to come nearest 24,000
placed instances per slice and 108,000 in all. The block then has 4 x WRITERS
partitions, 48 to 64, and the throughput is unchanged. If 16 still falls short,
the planned size is corrected in the documents, and the design is neither
padded nor cut. The counts and the choice are taken from the synthesis record
in runs/.

The first synthesis gave the opposite case. A writer costs about 1,280 cells,
and the slice came to 25,383 synthesized cells at WRITERS = 16 and 20,249 at
WRITERS = 12, which is estimated at about 26,300 placed instances per slice and
129,000 in all (trial synthesis record, section 3). WRITERS is therefore set to
12, the count nearest the plan, and the block has 48 partitions. The planned
size is corrected to about 26,000 placed instances per slice and 24,000 at the
top, where the plan's 12,000 left out the taps of the narrow west and east
columns. The design is not cut further to reach the plan's figure. Once the
scan chains were stitched clock gate by clock gate, most hold delay cells on
scan inputs fell away, and the routed layouts came to 22,900 placed instances
per slice and 25,747 at the top, 117,347 in all (run R13). Hold repaired only
where it fails once the global routes stand brought them to 22,134 per slice
and 22,925 at the top, 111,461 in all (run R25), the layouts of run R32 had
22,149 per slice and 23,094 at the top, 111,690 in all, and those of run R38
had 22,149 per slice and 22,975 at the top, 111,571 in all. The layouts of
release 1.4, with spare cells and the merger's eight-word buffers, have
23,607 standard cells per slice and 33,881 at the top, 128,309 in all (run
R65).

10 Known risks
==============

- Page-write port. Only 318 ps are left inside at the pins, while the data comes
  from slices up to the die's width away. Both directions fit because the output
  FIFO's flops sit beside the east pins, and page_ready reaches only the valid
  flops and the replicated read pointers.
- Writer convergence. Up to sixteen writers converge on two SRAM write ports with six
  routing layers. Only half the writers feed each SRAM's write register, and
  they are placed around that SRAM's pin edge.
- Merge loop. It is a 64-bit equality, a 16-bit add and a select in one cycle.
  It is the first unit written and timed.
- Latency. Table 2 keeps two cycles in reserve, and the lookup and the spine
  cannot be pipelined deeper than that.
- Slice area. The flops of the slice need more than the planned core allows
  (section 4.4). The outline follows the first synthesis.
- SRAM models. The SRAM timing and power views are abstract models with one set
  of figures. Timing, power and IR figures that depend on them are estimates.

11 Spare cells
==============

Both levels carry spare cells from release 1.2 on, so that a later fix can be
made in the metal layers alone, after the base layers are frozen. A spare
serves no function until such a fix connects it. Every spare is named
spare_<cluster>_<cell>_<n> (for example spare_g03_NAND2x1_0).

The spares stand in clusters, each of one fixed mix of 30 cells taken from the
kit in the flavours that the flow already uses. The mix is the spare cell list
of the technology set-up (role spare of cells.csv, written to spare_cells.txt
by the set-up script), beside the don't-use, tie, clock, hold and filler lists,
so that a later block inherits it. The following table gives the mix of one
cluster.

.. table:: Table 14. Mix of one spare cluster

   ====================  =====  ==================================
   Cell                  Count  Use
   ====================  =====  ==================================
   INVx1, RVT            4      inverter
   INVx4, LVT            1      inverter of high drive
   BUFx2, LVT            2      buffer
   BUFx4, RVT            1      buffer of high drive
   NAND2x1, RVT          4      gate
   NOR2x1, RVT           3      gate
   AND2x2, RVT           2      gate
   OR2x2, RVT            2      gate
   AOI22x1, RVT          2      complex gate
   OAI22x1, RVT          2      complex gate
   XOR2x2, RVT           1      gate
   XNOR2x2, RVT          1      gate
   MAJx2, RVT            1      majority for carries
   HB1xp67, RVT          1      hold delay cell
   SDFHx1, LVT           2      scan flop
   TIELOx1, RVT          1      tie-low of the cluster
   ====================  =====  ==================================

Every standard cell of a slice lies within 25 um (Manhattan distance, centre to
the centre of the cluster's spares) of a cluster, and every standard cell of
the top within 30 um. The clusters are placed after global placement. At the
top, clusters stand first beside the register block, the core registers and
bridge, the aligner, both pairs of merge buffers and the output FIFO. Further
clusters are then placed greedily until every point of the rows lies within
23 um of a cluster in a slice and 28 um at the top, so that the cells that the
clock tree and the repairs add later, in rows that placement left empty, are
covered too. The rest of each bound is for legalization.

Every input of a spare gate is tied low by its cluster's TIELOx1, on a net
named spare_<cluster>_tie, and its output is left open. Spare gates, tie cells
and tie nets are dont_touch, so that no repair resizes, moves or removes them.

The two spare flops of a cluster have D tied low, SE on scan_en, and their
clock pin on the ungated root net of their domain from the moment they are
created: clk_core, or clk_reg for the top's cluster beside the register block.
The chain stitch then finds them on a chained clock, and the tree builder
balances them as ungated sinks. They are stitched into the level's chains like
any other flop and count in the chains' balance, so that a fix that uses one
rewires only its D and QN and leaves its chain whole. Spare flops are not
dont_touch until the clock tree is built, because the tree builder refuses
such a sink, and placement's repair may size them up meanwhile. They are
dont_touch from then on. With D tied they add shift paths only.

Starting utilization keeps its definition, the synthesized standard cells with
their scan flops and the macros over the core area, so the slice stays at
54.00% and neither outline moves. The spares' share of each level's standard
cell area is reported beside it by the spare report (make spare-report), which
also checks each kind by its own rule. The share is 1.57% in a slice and 2.32%
at the top (run R65). Hold delay cells are counted without the spare HB1xp67
cells.

12 Metal-only ECO (release 1.3)
===============================

Release 1.3 added STATUS.ROW_ERROR and raised the layout revision in ID to
0x02 (interface description, section 6.2) with release 1.2's spare cells and
new wiring alone. Only the top's masks V1, M2, V2, M3, V3 and M4 changed, and
the slice stayed release 1.2's. Release 1.4 carries both changes in its RTL,
from which both levels are laid out again, and ID reads 0x524C_5003. None of
its spares is used.

The ECO's patches (eco/), its patch table (eco/metal_patch.txt), its scripts
and its sign-off configuration (signoff/rlp_top_eco.toml) stay in the tree as
the reference for a later metal-only fix. make does not run them, and they
run at commit 1d15f44. The figures of this section belong to release 1.3.

12.1 Logic
----------

ROW_ERROR was held by a spare SDFHx1 of the cluster beside the core registers.
The flop stayed in its scan chain on clk_core's root, so the chain record, the
chain lengths and the clock tree did not change. No tool computes a functional
patch, so the patch was derived by hand from the patched RTL and from nets of
the base netlist. Its rows are of three kinds: a new net, a spare's pin onto a
net, and a pin of an existing cell moved from its old net to a new one. The
following table gives the spares that it used, all from the two clusters
beside the core registers and the register block, against each cluster's mix.

.. table:: Table 15. Spares used by release 1.3

   ==========  ===============================================  ========================
   Cluster     Used                                             Left of the mix
   ==========  ===============================================  ========================
   coreregs    AND2x2 x2, AOI22x1, NAND2x1, NOR2x1, SDFHx1      24 of 30 (no AND2x2)
   regblock    AND2x2, INVx1, NAND2x1 x2, NOR2x1, OR2x2         24 of 30
   ==========  ===============================================  ========================

12.2 Layout
-----------

The stage started from release 1.2's top, matched by the digest of its final
DEF (run R56), and refused a spare of another master than its row names, a
spare pin patched twice, a pin move on a clock, scan enable, scan input or
synchronizer pin, and a net that is neither in the base nor declared. Every
existing net kept its old wires, and a pin that left a net lost only the cut
of its via. The new branches were routed on M2 to M4 in a scratch layout that
held every old wire as special wiring, and then spliced into the patched DEF.
No repair command ran, since each adds or resizes cells. Setup at SS and hold
at FF on the patch's endpoints were estimated before any branch was routed,
and none missed.

The list of changed masks came from a comparison of the merged shapes of
release 1.2's and release 1.3's GDS files, layer by layer. The sign-off's
frozen check kept the layers V4 to M9 and not M1, because a via onto a cell
pin draws an M1 pad that it counts as a change, although the pad lies within
the pin's own M1 shape.
