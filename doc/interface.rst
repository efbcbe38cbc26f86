.. ============================================================================
.. interface.rst: ports, formats and registers of rlp_top
.. ============================================================================

==================================
Ampthill-RLP interface description
==================================

1 Overview
==========

rlp_top receives the key column and the payload column of a table as two
AXI4-Stream run streams and writes each row's payload, still as runs, into
one of 4 x WRITERS partitions (48 in this release) chosen by a table lookup
on the row's key code. The result leaves as 256-bit page words on one
valid/ready port. A register port on its own clock loads and reads the lookup
table and reports errors.

Every row of a batch reaches exactly one partition, or is counted as an
error. Within one partition, rows keep their input order. No run is expanded
into rows.

2 Clocks and resets
===================

The block has two clocks and two resets, listed in the following table.

=============  =========  ===========================================================
Port           Direction  Description
=============  =========  ===========================================================
clk_core       input      Core clock, 1.1 GHz (0.909 ns); 10 ns in shift mode
clk_reg        input      Register port clock, 250 MHz (4.0 ns), asynchronous to
                          clk_core; 10 ns in shift mode
rst_core_n     input      Core reset, active low
rst_reg_n      input      Register reset, active low
=============  =========  ===========================================================

Apart from the resets, clk_reg may stop while no register access is in
progress, and clk_core while no core-domain access is in progress.

Each reset is sampled by a two-flop synchronizer in its own domain and is
distributed through registers of equal depth, so that a whole domain enters
and leaves reset on one clock edge. A reset pulse must last at least four
cycles of the clock of its own domain, and that clock must run during the
pulse. clk_core must also run during a register reset.

2.1 Core reset alone
--------------------

A core reset empties the stream inputs, the lookup pipeline, the aligner, the
distribution spine, every run writer, the staging rings, the drain and the
page merger. Every partial page word and every word not yet sent is lost.
The core-domain registers of section 6 (LUT_INDEX, LUT_WDATA, LUT_RDATA, the
error counters and STATUS) return to their reset values. The contents of the
lookup table are kept.

The core domain enters and leaves reset four to five clk_core edges after
rst_core_n falls or rises, while each edge of the reset travels through the
synchronizer and the distribution registers. key_tready, pay_tready and
page_valid fall at the next edge, and stay low until four to five clk_core
edges after rst_core_n is released.

A core reset abandons the current batch on both streams. The first run
accepted on each stream after the reset begins a new batch. The stream
sources must therefore be restarted at a batch boundary together with the
block. The sources must offer no run while rst_core_n is low. A run accepted
before the core enters reset belongs to the abandoned batch. Rows of a batch
that was cut by the reset and that are sent again after it are taken as a new
batch.

Register accesses that reach the core side while the core is in reset are
refused, as section 5.3 describes. The register domain keeps running.

2.2 Register reset alone
------------------------

A register reset returns the register-domain registers (ID and SCRATCH) to
their reset values and abandons a register access in progress. The register
domain enters and leaves reset four to five clk_reg edges after rst_reg_n
falls or rises. reg_ack falls at the next clk_reg edge, so it can stay high
for up to five clk_reg edges after rst_reg_n falls, and it stays low until
the domain has left reset.

An access whose reg_ack was seen high has the outcome that its reg_error and
reg_rdata report, also when rst_reg_n had already fallen. An abandoned
access to a core-domain register that was not acknowledged is either
completed exactly as requested or not performed at all. The host cannot tell
which, so it must repeat the access.

The host may keep reg_req high through the reset or lower it. A request that
is high when the reset ends is carried out as a new access. An access raised
before the register domain has left reset is answered after that. For a
core-domain access, both hold only while the clk_core period is at most seven
sixths of the clk_reg period (4.67 ns with clk_reg at 4.0 ns), as at the
functional and the shift clocks. With a slower clk_core, the host must not
raise a core-domain access, nor keep one high through the reset, until six
clk_core cycles after rst_reg_n rises. An earlier one can be left without
reg_ack until the next register reset. Accesses to ID and SCRATCH are not
bound by this rule. Section 6.5 derives the bound.

The streams and the page-write port keep running, and the lookup table,
LUT_INDEX, LUT_WDATA, LUT_RDATA, STATUS and the error counters keep their
values. The first access after the reset ends is carried out normally, within
the rule above.

3 Stream inputs
===============

The two input streams are AXI4-Stream without TKEEP, TSTRB, TID or TDEST.
A transfer takes place on a rising edge of clk_core at which TVALID and TREADY
are both high. TREADY is driven from a flop. The source must hold TVALID and
the data stable until the transfer completes.

===============  =========  ======  ============================================
Port             Direction  Width   Description
===============  =========  ======  ============================================
key_tvalid       input      1       Key run valid
key_tready       output     1       Key run accepted
key_tdata        input      32      Key run: code [15:0], length [31:16]
key_tlast        input      1       Last key run of a batch
pay_tvalid       input      1       Payload run valid
pay_tready       output     1       Payload run accepted
pay_tdata        input      96      Payload run: value [63:0], length [79:64],
                                    reserved [95:80] (ignored)
pay_tlast        input      1       Last payload run of a batch
===============  =========  ======  ============================================

3.1 Batches
-----------

A batch is the sequence of runs up to and including the run with TLAST set,
on each stream. Both streams of a batch must carry the same number of rows.
A run of length 0 is allowed, carries no row and is counted in ZERO_RUNS. A
zero-length run with TLAST set ends its stream's batch.

3.2 Alignment
-------------

The block pairs the rows of the two streams in order. Each cycle it takes the
current key run and the current payload run and issues one piece whose length
is the shorter of their remaining lengths, with the key run's partition and the
payload run's value. A run that is exhausted is replaced by the next run of its
stream. A payload run that crosses k key runs becomes k pieces.

Once one stream's TLAST run is exhausted, the block takes no further run from
that stream until the other stream's TLAST run is exhausted too. Rows left over
on the other stream, up to and including its TLAST run, are discarded and
counted in ROWS_LEFTOVER_KEY or ROWS_LEFTOVER_PAYLOAD, and STATUS.BATCH_ERROR
is set. The batch is then closed by a flush of every partition (section 4.3),
and the next run on each stream begins the next batch.

3.3 Code lookup
---------------

The code of a key run selects a 6-bit entry of the lookup table, which holds
1,024 words of 128 bits (four banks of 256 words). Code c is found in word
q = c / 21 (integer division) at entry r = c mod 21, which occupies word bits
6r+5 to 6r. Word bits 127 and 126 are unused. The entry is the partition p.
Partition p belongs to slice p[5:4] and to run writer p[3:0] of that slice.

The rows of a key run are discarded, counted and issue no piece in two cases,
listed in the following table. The rows still consume payload rows.

=========================  ====================  ==============================
Case                       Counter               Note
=========================  ====================  ==============================
Code of 21,504 or more     ROWS_CODE_ERROR       No table word is read
p[3:0] >= WRITERS          ROWS_PARTITION_ERROR  WRITERS is 12 in this release
=========================  ====================  ==============================

A key run is looked up after it is accepted. It uses the table contents in
force when its table read takes place, which can be some cycles after its
acceptance while the block is stalled (section 6.4).

4 Page-write port
=================

4.1 Signals
-----------

The page-write port is a valid/ready port on clk_core. A word is transferred
on a rising edge at which page_valid and page_ready are both high. While
page_valid is high and page_ready low, the word and its tags stay unchanged.
page_valid and all data outputs are driven from flops.

===================  =========  ======  =========================================
Port                 Direction  Width   Description
===================  =========  ======  =========================================
page_valid           output     1       Word valid
page_ready           input      1       Word accepted by the bridge
page_data            output     256     Page word (section 4.2)
page_partition       output     6       Partition of the word
page_last            output     1       Last word of a page or of a batch
===================  =========  ======  =========================================

4.2 Page word
-------------

A page word carries up to three runs of one partition and a 16-bit header, as
in the following table. Unused run fields and reserved bits are zero.

===========  =======  ===========================================================
Bits         Field    Description
===========  =======  ===========================================================
[63:0]       value0   Value of run 0
[79:64]      length0  Length of run 0, 1 to 65,535
[143:80]     value1   Value of run 1
[159:144]    length1  Length of run 1, or 0 when absent
[223:160]    value2   Value of run 2
[239:224]    length2  Length of run 2, or 0 when absent
[241:240]    runs     Number of runs, 1 to 3
[242]        flush    Word was closed by the end of a batch
[245:243]    index    Position of the word within its page, 0 to 7
[255:246]    --       Reserved, zero
===========  =======  ===========================================================

Runs fill a word in order, run 0 first. A word is closed when it holds three
runs, or at the end of a batch with the runs it holds. A page is eight
consecutive words of one partition. The index counts the words of a page from
0, and the word after a flush word, or the first word of a partition after a
core reset, starts a new page at index 0. page_last is high exactly when
index is 7 or flush is 1.

4.3 Run writing
---------------

Each partition has one run writer, which holds one run. A piece arriving at a
writer is added to the held run when the values are equal and the sum of the
lengths is at most 65,535. Otherwise the held run is closed into the current
page word and the piece becomes the held run. So adjacent pieces of equal value
merge, and a merged run never exceeds 65,535 rows. Closing a run because its
length would overflow is normal operation and is not counted as an error.

At the end of a batch every writer that holds a run closes it, and the word
that this run completes is closed with flush set, whether it holds one, two or
three runs. A writer that received no piece in the batch
writes no word. The output sequence of words of each partition is therefore a
function of the input alone.

4.4 Order at the port
---------------------

Within one partition, words leave in the order in which they were closed.
Words of different partitions interleave at the port in an order that is free.
While all four slices have words waiting, each slice gets one quarter of the
port's transfers, measured over any 64 consecutive transfers to within one.
The count starts once the words that were already past the merger when the
backlog formed (at most eight) have left.

Within one slice, the partitions that have words waiting take turns. While
all of a slice's partitions have words waiting, each of them gets at least one
of any 2 x WRITERS consecutive words of that slice, counted from the same
point as the slices' shares.

The turns are exact once a slice has settled, that is once no further piece
is sent to it and at least WRITERS cycles have passed since the last piece
reached its run writer. While each partition of a settled slice still has
words waiting, the slice's words alternate between the partitions of writers
0 to WRITERS/2 - 1 and those of the other writers, and the partitions of each
of these two groups come in one fixed cyclic order. Each partition then gets
exactly one of any WRITERS consecutive words of its slice. The count starts
with the first word that was still in the slice's staging when it settled,
and at most eleven words of the slice, which had already left its staging,
come before that word. How long a closed word can wait inside its slice for
its staging write is bounded in the Ampthill-RLP specification, section 3.8.
The ports do not show that wait, and the testbench checks it inside the slice.

page_ready may stay low for any length of time. The block then holds its words
and stops taking runs once its buffers are full. No word is lost or repeated.

5 Register port
===============

5.1 Signals
-----------

The register port is a four-phase request and acknowledge port on clk_reg.

===========  =========  ======  ============================================
Port         Direction  Width   Description
===========  =========  ======  ============================================
reg_req      input      1       Request
reg_we       input      1       Write when high, read when low
reg_addr     input      8       Register address (one address per 32-bit
                                register)
reg_wdata    input      32      Write data
reg_ack      output     1       Acknowledge
reg_rdata    output     32      Read data, valid while reg_ack is high
reg_error    output     1       Access refused, valid while reg_ack is high
===========  =========  ======  ============================================

5.2 Handshake
-------------

The host raises reg_req with reg_we, reg_addr and reg_wdata, and holds them
stable until reg_ack is high. The block performs the access and raises
reg_ack, with reg_rdata and reg_error stable while reg_ack is high. The host
then lowers reg_req, and the block lowers reg_ack. The host raises reg_req
again only after it has seen reg_ack low. reg_rdata is zero after a write.

reg_ack and reg_rdata are driven from flops in the clk_reg domain.
Accesses to addresses 0x00 to 0x0F are answered in the register domain within
two clk_reg cycles. Accesses to 0x10 and above cross to the core domain and
back through two-flop synchronizers in each direction, and take about four
clk_reg cycles from an idle port. An access that follows a core-domain access
at once waits about two cycles more, for the previous acknowledge to fall.

5.3 Refused accesses
--------------------

An access to a core-domain register that reaches the core side while the core
is in reset is answered at once with reg_error high, reg_rdata zero, and no
effect. An access acknowledged with reg_error low was carried out. Register
domain accesses never set reg_error.

6 Registers
===========

6.1 Register map
----------------

The following table lists every register. Addresses 0x00 to 0x0F belong to
the register domain and 0x10 to 0xFF to the core domain. Addresses not listed
read as zero. Writes to them and to read-only registers are ignored. They are
acknowledged without error, except that an unlisted core-domain address is
refused like any other while the core is in reset.

=======  =====================  ======  ======  ===============  =============================
Address  Name                   Domain  Access  Reset            Description
=======  =====================  ======  ======  ===============  =============================
0x00     ID                     reg     RO      0x524C_5003      Section 6.2
0x01     SCRATCH                reg     RW      0x0000_0000      Free for software
0x10     STATUS                 core    RO      0x0000_0001      Section 6.2
0x11     CLEAR                  core    WO      --               Any write clears 0x20 to 0x27,
                                                                 BATCH_ERROR and ROW_ERROR
0x12     LUT_INDEX              core    RW      0x0000_0000      Table word index [9:0]
0x13     LUT_CMD                core    WO      --               Bit 0 writes, bit 1 reads
                                                                 the word at LUT_INDEX
0x14     LUT_WDATA0             core    RW      0x0000_0000      Write data, word bits [31:0]
0x15     LUT_WDATA1             core    RW      0x0000_0000      Word bits [63:32]
0x16     LUT_WDATA2             core    RW      0x0000_0000      Word bits [95:64]
0x17     LUT_WDATA3             core    RW      0x0000_0000      Word bits [127:96]
0x18     LUT_RDATA0             core    RO      0x0000_0000      Read data, word bits [31:0]
0x19     LUT_RDATA1             core    RO      0x0000_0000      Word bits [63:32]
0x1A     LUT_RDATA2             core    RO      0x0000_0000      Word bits [95:64]
0x1B     LUT_RDATA3             core    RO      0x0000_0000      Word bits [127:96]
0x20     ROWS_CODE_ERROR        core    RO      0x0000_0000      Rows with a code of 21,504 or more
0x21     ROWS_PARTITION_ERROR   core    RO      0x0000_0000      Rows with p[3:0] >= WRITERS
0x22     ROWS_LEFTOVER_KEY      core    RO      0x0000_0000      Key rows left over at a batch end
0x23     ROWS_LEFTOVER_PAYLOAD  core    RO      0x0000_0000      Payload rows left over at a batch end
0x24     ZERO_RUNS              core    RO      0x0000_0000      Zero-length runs on either stream
0x25     BATCHES                core    RO      0x0000_0000      Batches closed by a flush
0x26     PAGE_WORDS             core    RO      0x0000_0000      Page words accepted
0x27     PAGE_STALLS            core    RO      0x0000_0000      Cycles with page_valid high and
                                                                 page_ready low
=======  =====================  ======  ======  ===============  =============================

Only the low 10 bits of LUT_INDEX are stored; the others read as zero. The
counters are 32 bits wide and wrap. Reads of write-only registers return zero.
A write of CLEAR in the same cycle as a counted event clears the counter, and
that event is not counted.

PAGE_WORDS and PAGE_STALLS describe the page-write port. PAGE_WORDS counts
one for every clk_core edge at which page_valid and page_ready are both high,
and PAGE_STALLS one for every clk_core edge at which page_valid is high and
page_ready is low. The events are registered beside the port and carried to
the core registers through register stages, so an event at clk_core edge k
is added to its counter at edge k + 4. A write of CLEAR clears 0x20 to 0x25
at the edge c at which it takes effect, and clears PAGE_WORDS and PAGE_STALLS
at edge c + 4. The two counters therefore hold exactly the events at edges
after c, as if they had been cleared at the port.

Each row is counted once. The rows of a key run with a code or partition error
that are paired with payload rows count in ROWS_CODE_ERROR or
ROWS_PARTITION_ERROR, and its rows left over at a batch end count in
ROWS_LEFTOVER_KEY. BATCH_ERROR is set only when a batch end leaves at least one
row over. Zero-length runs left over set no error flag and are counted in
ZERO_RUNS like any other zero-length run.

6.2 ID and STATUS
-----------------

ID reads 0x524C_5003 from release 1.4. Its upper 24 bits name the block, and
its low byte is the layout revision, which was 0x01 in releases 1.0 to 1.2 and
0x02 in release 1.3, and is raised by each change of the masks.

STATUS holds three bits, listed in the following table. The other bits read as
zero.

====  ===========  ========================================================
Bit   Name         Description
====  ===========  ========================================================
0     LOOKUP_IDLE  No accepted key run is waiting for its table read
1     BATCH_ERROR  Rows were left over at a batch end; cleared by CLEAR
2     ROW_ERROR    Rows were counted in ROWS_CODE_ERROR or
                   ROWS_PARTITION_ERROR; cleared by CLEAR
====  ===========  ========================================================

BATCH_ERROR is set at the clk_core edge at which ROWS_LEFTOVER_KEY or
ROWS_LEFTOVER_PAYLOAD counts rows. ROW_ERROR is set at the clk_core edge at
which ROWS_CODE_ERROR or ROWS_PARTITION_ERROR counts rows, so that software
can poll one register for both row errors, and leftover rows do not set it.
Both bits are cleared by a write of CLEAR and by the core reset, and a CLEAR
at the edge of an event that sets a bit clears that bit while the event does
not set it.

6.3 Lookup table access
-----------------------

A write of LUT_CMD with bit 0 set writes LUT_WDATA3 to LUT_WDATA0 into table
word LUT_INDEX. A write with bit 1 set (and bit 0 clear) reads table word
LUT_INDEX into LUT_RDATA3 to LUT_RDATA0. A write with neither bit set has no
effect. Word bits 127 and 126 are stored and read back like the others, and
the lookup ignores them. The access is complete when reg_ack rises, so the next access sees its
result.

A core reset clears LUT_INDEX and LUT_WDATA. Software that cannot rule out a
core reset between loading them and writing LUT_CMD must read the word back
after the write.

Each table access takes one clk_core cycle in which no key run enters the
lookup. Table accesses and key lookups never lose or corrupt one another.

6.4 Table accesses against key lookups
--------------------------------------

A key run admitted to the lookup before a table write uses the old word, and
one admitted after it uses the new word. A key run that has been accepted at
key_tready but is still waiting for its table read (for example while
page_ready holds the block) can be looked up before or after a table write
that arrives meanwhile; that order is free. Software that rewrites entries
still in use must therefore stop the key stream, wait until STATUS.LOOKUP_IDLE
reads 1, and only then write the table.

6.5 Resets against register accesses
------------------------------------

The following table gives the outcome where a reset meets a register access.

==================================================  =====================================================
Case                                                Outcome
==================================================  =====================================================
Core in reset when a core-domain access arrives     Acknowledged at once with reg_error, no effect
Core reset begins after the access was carried out  Acknowledged normally with the access's result
Register reset during an access                     reg_ack low until the reset ends; a core-domain write
                                                    is completed as requested or not at all
Access in the first cycle after either reset ends   After rst_core_n rises: carried out normally with a
                                                    clk_core period of at most half the clk_reg period.
                                                    With a slower clk_core, a core-domain access raised
                                                    in the first clk_reg cycle can be refused with
                                                    reg_error. After rst_reg_n rises: carried out
                                                    normally if the host keeps to the rule of section
                                                    2.2; a core-domain access raised earlier can be left
                                                    without reg_ack until the next register reset
==================================================  =====================================================

The bound for the core reset follows from the stages on the two paths to the
core side of the bridge. rst_core_n passes two synchronizer and two
distribution stages on clk_core, and a request passes the register side's
request flop and two synchronizer stages on clk_core. A request therefore
finds the core out of reset when the clk_reg edge that samples reg_req comes
at least two clk_core periods after rst_core_n rises. An access raised in the
first clk_reg cycle after rst_core_n rises is sampled one clk_reg period after
it at the earliest, which is two clk_core periods when the clk_core period is
at most half the clk_reg period (2.0 ns with clk_reg at 4.0 ns).

The bound for the register reset follows from the stages on the two sides of
the bridge, both of which rst_reg_n resets. On clk_core, rst_reg_n passes two
synchronizer and two distribution stages, so the core side leaves reset at
most five clk_core edges after rst_reg_n rises. Its request synchronizer
resets to 1, and the core side takes no request until that synchronizer has
sampled the request low once more. Its first sample comes at the sixth
clk_core edge at the latest. On clk_reg, the register side leaves reset four
clk_reg edges after rst_reg_n rises at the earliest. Its acknowledge
synchronizer also resets to 1 and shows the low acknowledge two edges later,
the register side takes one more edge to note it, and it raises the request at
the eighth clk_reg edge at the earliest. The sixth clk_core edge comes at most
six clk_core periods after rst_reg_n rises, and the eighth clk_reg edge more
than seven clk_reg periods after it, so the core side's first sample finds the
request low whenever six clk_core periods are at most seven clk_reg periods.
With a slower clk_core, a request raised at the eighth clk_reg edge can
already be high at the core side's first sample and stays high at every later
one, since it falls only after an acknowledge; the core side then never takes
it, and the register side waits for an acknowledge until the next register
reset. A host that raises reg_req six clk_core cycles after rst_reg_n rises or
later is always answered: the register side raises the request at a later
clk_reg edge, after the core side's sixth edge has sampled it low.

7 Throughput and latency
========================

The block issues one piece per clk_core cycle while page_ready is high and both
streams have runs ready. This holds for pieces spread over many partitions and
for a long sequence of pieces of different values to one partition, once a
batch's first piece has issued; the lookup of a batch's first key run delays
its first pieces by about two cycles. A key run whose rows are discarded as
errors takes the same aligner cycles as the pieces it would have made, without
issuing them. Each zero-length run takes one aligner cycle without a piece,
and a zero-length key run and payload run at the heads of both streams take
one together.

A key run accepted at clock edge 0, with the block otherwise empty, enters the
input FIFO of its slice at edge 5. The requirement allows at most 7.

The slice input is not visible at the ports, so the latency is measured on a
one-row batch, whose flush marker follows the piece by one cycle. With
page_ready high and the block otherwise empty, page_valid rises with the
batch's word at edge 15 for a partition of u_slice2 or u_slice3, and at edge 16
for u_slice0 or u_slice1, whose words pass the trunk register. The stages after
the slice input therefore take 10 and 11 cycles.

8 Partition ports
=================

rlp_slice is the hardened partition, with four copies in rlp_top (u_slice0 to
u_slice3). Slice u_sliceN holds partitions 16N to 16N+WRITERS-1. Its ports are listed
in the following table. Every signal crossing the slice edge, except clock
and scan, is launched or captured by a flop beside its pin inside the slice.
The reset is captured by the slice's own distribution stage.

================  =========  ======  ================================================
Port              Direction  Width   Description
================  =========  ======  ================================================
clk_core          input      1       Core clock
rst_core_n        input      1       Synchronous core reset, active low, already
                                     synchronized and distributed by the top
piece_valid       input      1       Piece or flush marker for this slice
piece_flush       input      1       Flush marker (end of batch) when high
piece_writer      input      4       Run writer, p[3:0]
piece_value       input      64      Value
piece_length      input      16      Length, 1 to 65,535
piece_credit      output     1       One pulse per input FIFO entry popped
word_valid        output     1       Page word for the merger
word_writer       output     4       Run writer of the word
word_data         output     256     Page word (section 4.2)
word_last         output     1       index is 7 or flush is 1
word_credit       input      1       One pulse per word the merger's buffer frees
scan_en           input      1       Scan shift enable
scan_mode         input      1       Test mode: every SRAM disabled
scan_in           input      8       Scan chain inputs
scan_out          output     8       Scan chain outputs
================  =========  ======  ================================================

A piece and a word are each transferred on every edge at which their valid
is high; there is no ready. The value, length and writer fields are ignored on
a flush marker. The slice registers rst_core_n once more before use, so the top
gives its own flops one distribution stage more than it gives the slice pin.

The input FIFO holds 8 entries, and the top starts with 8 piece credits for
each slice. The merger's input buffer holds 8 words for each slice, and each
slice starts with 8 word credits. Both counts are restored by a core reset.

9 Scan
======

The following table lists the scan ports of rlp_top. In functional mode
scan_en and scan_mode are low.

================  =========  ======  ==========================================
Port              Direction  Width   Description
================  =========  ======  ==========================================
scan_en           input      1       Shift enable; enables every clock gate
scan_mode         input      1       Test mode; holds every SRAM disabled
scan_top_in       input      4       Top chains: three on clk_core, one on clk_reg
scan_top_out      output     4       Top chain outputs
scan_s0_in        input      8       u_slice0 chains, and so on to scan_s3_in
scan_s0_out       output     8       u_slice0 chain outputs, and so on
================  =========  ======  ==========================================

While scan_mode is high, every SRAM ignores its accesses. A table write
through LUT_CMD then leaves the table unchanged, and each page word closed in
that time still leaves on the page-write port with its own partition, but its
page_data does not carry the runs written into it. Functional operation needs
scan_mode low, and a core reset after scan_mode falls.

The chains use scan flops with an inverting output, so each chain inverts the
data an odd or even number of times, as the scan description of the layout
gives.
