.. ============================================================================
.. synthesis.rst: trial synthesis and the choice of WRITERS
.. ============================================================================

=====================================
Trial synthesis and the writer count
=====================================

1 Runs
======

The writer count is set from the first synthesis, within 12 to 16, to come
nearest 24,000 placed instances per partition and 108,000 in all
(Ampthill-RLP specification, section 9). Both levels were synthesized from
the RTL at WRITERS = 16 with ``make synth``, and the partition was then
synthesized again at each accepted writer count.

Every run used the functional constraints, the slow-corner LVT and RVT
Liberty with LVT flops and four threads. All but syn-16a aimed at 90 ps (the
synthesis stage's margin) beyond the 27 ps of sign-off uncertainty. The
runs named in this record are listed in the following table.

=========  ============================================================  ===========
Run        What                                                          WRITERS
=========  ============================================================  ===========
syn-16a    both levels, with the sign-off setup target alone             16
syn-16     both levels with the script and settings of ``make synth``,   16
           the top with rlp_slice as a black box
syn-15     as syn-16, from a copy of the RTL whose rlp_pkg sets          15
           WRITERS = 15
syn-14     as syn-15                                                     14
syn-13     as syn-15                                                     13
syn-12     as syn-15                                                     12
=========  ============================================================  ===========

The copies change only WRITERS in the package, and no RTL file of the
project was edited for them. syn-16 gives the same partition netlist as
``make synth-rlp_slice``.

2 Cell counts
=============

A writer costs about 1,280 cells, of which 594 are flops. The following table
gives the partition's synthesized cells, flops and area for each run. The
cells include the two staging SRAMs and the clock gates.

=======  ===========  =======  ===========  =================
Run      Cells        Flops    Area (um2)   Core at 54% (um2)
=======  ===========  =======  ===========  =================
syn-16   25,383       11,714   7,856        16,130
syn-15   24,200       11,120   7,623        15,620
syn-14   22,800       10,526   7,369        15,070
syn-13   21,501        9,932   7,119        14,530
syn-12   20,249        9,338   6,873        13,990
=======  ===========  =======  ===========  =================

The core column adds the scan flops' extra area (0.073 um2 a flop for
SDFHx1 over DFFHQNx1) to the standard cells, adds the two SRAMs (3,112 um2)
and divides by the starting utilization. The planned slice core of
150 x 82 um is 12,300 um2, so even syn-12 needs a core of about
150 x 93 um, and syn-16 one of 150 x 108 um.

The top has 14,037 cells of its own in syn-16, with 6,344 flops and
8,200 um2 including its four lookup SRAMs, and this changes by less than 3%
with WRITERS. The plan's estimate was 12,000 instances.

3 Placed instances
==================

A placed count is estimated from each synthesized netlist by adding what the
layout inserts. Each term is given with its basis in the following table.

=============  =================================================================
Term           Estimate
=============  =================================================================
Scan           none, since the swap to SDFH replaces each flop in place
Taps           two end caps and one tap per 25 um in each 0.27 um row of the
               core at 54%, 150 um wide, with shorter rows beside the SRAMs
Clock tree     one buffer per 25 sinks (flops, clock gates and SRAM clocks)
Repair         5% of the combinational cells
Hold           0.2 buffers per flop for the shift paths of the chains, and two
               per SRAM input pin (the fakeram views ask about 50 ps of hold)
=============  =================================================================

The hold term follows figures recorded for other ASAP7 layouts with the same
tools, where 2,900 scan flops took 800 hold buffers. It is the least certain
term. The following table applies the estimate to each run.

=======  ===========  =====  =====  ======  =====  ==========  ===========
Run      Synthesized  Taps   Clock  Repair  Hold   Per slice   Whole block
=======  ===========  =====  =====  ======  =====  ==========  ===========
syn-16   25,383       2,641  474    678     3,399  32,575      154,100
syn-15   24,200       2,537  450    649     3,280  31,116      148,400
syn-14   22,800       2,433  426    609     3,162  29,430      141,200
syn-13   21,501       2,321  402    574     3,043  27,841      135,300
syn-12   20,249       2,217  378    541     2,924  26,309      129,100
=======  ===========  =====  =====  ======  =====  ==========  ===========

The first placement of syn-16 by the layout stages (``make place-rlp_slice``)
had 28,606 instances before the clock tree, against 28,702 estimated for the
synthesized cells, taps and repair. Its 1,571 taps were fewer than estimated
and its 1,650 or so repair and placement buffers more, so the two terms are
kept as they are.

The whole block adds four partitions and the top. The top is estimated the
same way at about 23,900 placed instances, of which about 6,800 are taps and
end caps, because the narrow west and east columns of the planned outline
hold 748 short rows each.

4 Timing at synthesis
=====================

The first run, syn-16a, used the sign-off constraints alone. Synthesis spends
all spare time on area, so both levels came out with about 0 ps of slack by
the layout estimate, which would leave nothing for placement, the clock tree
and routing. The script now adds the synthesis stage's margin from the
technology set-up (90 ps) to the setup target, and syn-16 is the result. The
following table compares the partition before and after.

=======  ==========  ===========  =========================
Run      Cells       Area (um2)   Slack by layout estimate
=======  ==========  ===========  =========================
syn-16a  25,127      7,836        0 ps
syn-16   25,383      7,856        +90 ps
=======  ==========  ===========  =========================

The margin cost 1% of cells and 0.3% of area. The following table gives
the worst setup slack of syn-16 against the sign-off constraints, from the
layout estimate and from the synthesis timer with ideal clocks and wires by
fan-out.

=========  ================  =================
Level      Layout estimate   Ideal-clock timer
=========  ================  =================
rlp_slice  +90 ps            +103 ps
rlp_top    +85 ps            +77 ps
=========  ================  =================

The log lines behind these figures are kept with the synthesis script. The
latest paths are these:

- rlp_slice, by the estimate. piece_valid into the input FIFO's write slot,
  in the 30% of the period that the partition keeps at its pins.
- rlp_slice, by the timer. The drain's choice of the next non-empty ring
  (ring word count, round robin and read slot, 17 gates), then the writers'
  merge and assembly into the write-word registers.
- rlp_top, by the estimate. The output FIFO's read pointer copies through the
  read multiplexer to page_data, in the 35% that the page-write port keeps.
- rlp_top, by the timer. The lookup's constant division into
  ``divide_index``, which starts at the key skid register's read pointer,
  and the west merge's ``trunk_writer``.

5 Choice of WRITERS
===================

WRITERS = 12 comes nearest the 24,000 placed instances per partition,
at an estimated 26,300, and nearest the planned 108,000 in all, at about
129,100. WRITERS = 13 would give 27,800 and 135,300. The choice holds with
the hold term halved or left out: syn-12 then gives about 24,800 or 23,400
per partition, and syn-13 about 26,300 or 24,800.

Even at 12 writers the block exceeds its planned size, by about 20% in all,
and the top alone is about twice its planned 12,000. The planned size must
therefore be corrected in the documents, together with the slice core of
about 14,000 um2 and the top outline that follows from it. Setting
WRITERS = 12 also changes the block to 48 partitions, so the limit on
p[3:0] in the interface description and the testbench's partition errors
follow it.

6 Not checked
=============

- No layout has gone past placement yet. The clock tree and hold buffers
  are estimates, and the hold term may be off by a factor of two either way.
- The SRAMs are timed by their typical-only abstract views, so the timing at
  their pins is an estimate.
- The top read rlp_slice as a black box without a timing view in the sweep,
  so paths into and out of the partitions were timed by default guesses.
- The top's RTL was not yet committed when the sweep ran, so its figures may
  move with its last changes. The partition's RTL was the committed one.
