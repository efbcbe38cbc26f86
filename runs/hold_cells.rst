.. ============================================================================
.. hold_cells.rst: record of runs R18 to R23, hold delay cells
.. ============================================================================

===============================
R18 to R23: hold delay cells
===============================

After run R13 the top kept 2,934 hold delay cells and the slice 911. A count
on the layout of run R18 (R13's scripts with the constraints read after the
parasitics) found 1,519 of the top's 2,970 cells straight behind the slices'
``word_data`` pins, and most of the rest on their rebuffered branches into
the merge buffers. Runs R18, R19 and R21 to R23 are layouts of both levels
at THREADS=4; R20 are trials of the top and the slice on copies of the flow.

1 Cause
=======

The paths pass hold with room once routed. At FF on the final layout of R18,
``u_slice0/word_data[167]`` into ``u_merge_buffer0.g_entry[2].stored[167]``
has +33.6 ps with one delay cell of 21.9 ps, and at SS +75.7 ps. The cells
were put in at global routing, where the same paths failed:

::

    u_slice1/word_data[132] -> u_merge_buffer1.g_entry[1].stored[132], FF, global routes
      u_slice1/clk_core                 78.6   (routed: 63.9)
      stored[132]/CLK                  227.3   (routed: 191.6, late edge)
      slack                             -9.4

On global routes the estimates put every clock net 1.6 times slower than
extraction (1,431 ps of wire delay over the top's 226 clock nets against
896 ps). A leaf net of 40 merge-buffer flops had 25.6 ps of Elmore delay on
the global routes and 7.7 ps routed, with the same resistance and
capacitance in total. The merge buffers hang deep behind their clock gates,
and the slices' clock pins near the root, so the error moved the capture
edge 17 ps later than the launch. With the 6 ps hold margin of global
routing, 592 endpoints failed and took 2,803 cells.

The other suspects were measured too. The merge buffers are not clocked late:
their mean arrival at FF is 179.9 ps against 182.0 ps for all the top's
registers (R20d). The branches of a slice edge part at the root buffer, so
clock reconvergence takes back only 4.4 ps of the derates; with the 8 ps
uncertainty and 5 to 7 ps of hold time the capture needs about 29 ps past
the mean, against 20 to 25 ps of clock-to-output in the slice. That leaves a
few ps per path to pad on routed wires, not the 40 to 60 ps that was put in.
The uncertainty is the specification's least, and the minimum budgets are
not part of these paths, which run between two placed views.

2 Fix
=====

The sessions after the tree now read the extraction rules, with which the
estimates take them into account (run R19). The slices' clock pins then read
118.9 ps on global routes against 119.1 ps routed at SS, and the merge
buffers 317 ps against 309 ps. The top's cells fell to 1,855, 1,619 of them
from global routing, where the merge-buffer inputs still failed by up to
15 ps.

Trials of the hold margins followed (R20a to R20g on copies of the flow,
R21 to R23 in the build; the top's trials on the slice views of the time):

.. table:: Table 1. Hold margin trials

   =====  =====  ==========  ===============  =========  ===========  ========  ==========
   Run    Tree   Global      Routed           Top cells  Slice cells  Top hold  Slice hold
   =====  =====  ==========  ===============  =========  ===========  ========  ==========
   R19    mend   +6          mend             1,855      604          +4.5      +7.8
   R20a   mend   mend        mend             412        --           +1.6      --
   R20b   none   mend        mend             370        63           +1.3      +0.4
   R20c   none   +4          mend             2,413      570          +4.6      +7.1
   R20d   none   mend        +3               339        303          +3.7      +7.9
   R20e   none   mend, +3    +1, +3           494        409          +4.0      +7.7
   R20f   none   mend, +3    +2, +1           --         500          --        +9.0
   R20g   none   mend, +3    +2, +1, missed   --         69           --        +2.4
   R21    none   mend, +3    mend, +3         546        66           +2.8      +0.7
   R22    none   mend, +3    +3, +1, missed   550        75           +3.1      +3.1
   R23    none   mend, +3    +6, +1, missed   485        112          +6.4      +6.2
   =====  =====  ==========  ===============  =========  ===========  ========  ==========

The margin columns give the hold repair at the tree, on global routes and on
extracted wires: a margin in ps, "mend" for ends that fail only, or none;
a second figure aims each end that misses the margin so many ps past it, and
"missed" pads only those ends. Hold is in ps at FF in the flow's final
report.

In R20b only 6 of the top's endpoints and 9 of the slice's were under 3 ps
once routed, yet a 3 ps margin on extracted wires (R20d) padded 240 of the
slice's ends, among them 34 of its 500 worst setup paths, from
``rst_core_n`` and ``piece_*``, which then ran 25 to 34% slower than the
global routes had them and failed the correlation check. Aiming the ends
that fail on global routes 3 ps past zero pads those input paths before
routing (R21), but the slice then read -0.17 ps of hold at FF in sign-off
against +0.7 ps in the flow, on a scan hop into
``g_stage[0].g_ring[2].g_writer.u_writer.g_buffer[1].g_slot[0].run[66]``.
The routed repair needs a margin, and by default pads every end under its
aim, not only those that miss the margin: 434 cells for 3 ends in R20f.
Padded at the ends that miss 3 ps only, the routed repair put in 9 cells at
the slice and 21 at the top (run R22, on the working copy), but sign-off then read the top's
hold at FF as -0.39 ps, on ``u_slice2/word_data[174]`` into
``u_merge_buffer2.g_entry[2].stored[174]``, where the flow had +3.1 ps: its
own extraction of the slice-edge nets differs by that much from the
flow's. The routed repair now keeps 6 ps (run R23, commit 6fed646).

3 Results
=========

The following table gives the layouts before and after, with the sign-off
command's setup and hold slack in ps (R15 on the layout of R13, R25 on the
final layout, which includes the new supply grid of ``runs/supply_grid.rst``).

.. table:: Table 2. Hold cells before and after

   =========  ======  ======  ===========  ==========  ==========  ===============
   Level      Layout  Signed  Delay cells  Setup (SS)  Hold (FF)   Standard cells
   =========  ======  ======  ===========  ==========  ==========  ===============
   rlp_slice  R13     R15     911          +33.6       +7.3        22,900
   rlp_slice  R25     R25     112          +52.2       +5.4        22,134
   rlp_top    R13     R15     2,934        +56.5       +3.1        25,747
   rlp_top    R25     R25     503          +55.3       +3.8        22,925
   =========  ======  ======  ===========  ==========  ==========  ===============

The slice's worst setup path in R25 runs from ``piece_valid`` into the
FIFO's write slot and the top's from ``page_ready`` into the output FIFO's
read pointer; the flow reads both within 1.1 ps of sign-off. Sign-off still
reads the top's slice-edge hold 2.3 ps below the flow (+3.8 against +6.1 ps
at FF), inside the routed margin. The slice-edge clock offset stays within
the specification's 40 ps: -36.4 ps at the worst edge at SS in the flat
timing of R25.

4 Not run
=========

The merge buffers' branching point in the top's tree was not changed; with
the cells down to what the routed paths need, it would win a few ps of
clock reconvergence at most.
