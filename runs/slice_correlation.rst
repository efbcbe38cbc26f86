.. ============================================================================
.. slice_correlation.rst: record of the slice's correlation miss and its fix, runs R21 to R29
.. ============================================================================

=================================================
R21 to R29: correlation of the slice's inputs
=================================================

With the hold cells gone from its input paths (``runs/hold_cells.rst``), the
slice misses the specification's correlation bound at worst. In run R25 its
500 worst setup paths have a mean error of 2.42%, within the 5%, and a worst
error of 29.05% against 10%; runs R21 and R22 gave 2.36% and 12.35%. The top
stays within both (0.71% and 4.05% in R25).

1 Cause
=======

In R25 the worst path, from ``word_credit`` into ``u_drain.credit_return``
(105.2 ps extracted against 74.6 ps on global routes), took a hold cell in
the routed repair, after global routing had timed it. The next 16, of 12.1
to 12.35%, and all the others over 5%, start at the slice's
``piece_value``, ``piece_writer`` and ``piece_length`` inputs. The worst of
these:

::

    piece_value[12] -> u_fifo.entry[6][12]/D, SS
                         global routes    extracted
      port_buffer2351/Y       57.3           52.2 ps   net 11.8 / 7.6 fF
      _28758_/Y (AO32x1)      54.0           46.9 ps   input slew 46.8 / 35.8 ps
      path                   111.3           99.1 ps   error 12.3%

The port buffer stands by its pin at x = 25 um, and its net runs 32 um along
the first M4 track of the die's bottom edge (y = 0.59 um) to the FIFO's
gates at x = 61 um. The extraction finds no neighbours on that track and
gives 0.10 fF/um; the estimates take the set-up's per-layer value of
0.163 fF/um, measured at the spacing and layer context of routed wires
inside the die, and the global route puts 22 um of the run on M2, with 1.6
times the resistance of M4. The estimate is pessimistic, so no setup
figure is optimistic, but the paths are short (99 ps from the port), and
12 ps is 12%.

Until run R20 these paths carried one or two hold delay cells from the
6 ps hold margin of global routing, which made them longer and the same
error smaller; the R13 layout met the bound with 5.74%.

2 Wires along the die's edge
============================

A count of the routed wires of R25 that run along an edge inside the strip
between the die's edge and the core (1.08 um wide, no cells) gave 434 um in
the slice, on 277 nets, and 5,854 um at the top. In the slice most of it is
the piece bus's port-buffer nets and the scan outputs: ``port_buffer1988``
(the net of ``piece_value[12]``) 31.9 um on M4 at y = 0.59 um,
``port_buffer2018`` 35.5 um on M6, ``scan_out[1]`` 44.1 um on M6 and M4
0.08 to 0.16 um from the edge. Such a wire has no neighbour inside the
block, so the block's extraction reads it low, but at the top the top's
channel wires can pass just outside the slice's edge, and the chip's just
outside the top's, which neither level's extraction sees. The estimates are
closer to that case than the extraction is; the fault is the wire's place.

3 Fix
=====

From global routing on, each level closes its edge strips to the signal
layers that run along the edge (M2, M4, M6 along the bottom and top edges,
M3, M5 and at the top M7 along the left and right), and keeps them open on
the layers that cross the edge, the pin layers among them; around each pin
the closed layers leave a gap of 0.1 um for its access via, and where pins
stand closer than that the gaps join (``block_edge_strips`` in
``flow/scripts/backend.tcl``, commit 4cfc470). The trials ran on copies of
the flow from the databases of R25:

.. table:: Table 1. Trials of the closed edge strips

   =====  =========  ==========================================  ==========  ========  ===============  ==============
   Trial  Level      Change                                      Router      Setup SS  Wire along edge  Worst / mean
                                                                 markers     (ps)      (um)             error
   =====  =========  ==========================================  ==========  ========  ===============  ==============
   R25    rlp_slice  none                                        0           +53.3     434              29.05 / 2.42%
   R29a   rlp_slice  strips closed at the grid stage, no gaps    50 shorts   --        --               --
   R29b   rlp_slice  strips at the grid stage, pin gaps          0           +25.8     --               4.97 / 1.70%
   R29c   rlp_slice  strips from global routing, pin gaps        0           +47.7     92               8.57 / 2.11%
   R29d   rlp_top    as R29c, on the clock tree of R25           0           +47.9     365              5.04 / 0.75%
   =====  =========  ==========================================  ==========  ========  ===============  ==============

Setup is the flow's final report at SS. In R29a the router reached 50 of the
bottom pins by a via down to M4 inside the closed strip and left a short
with the blockage at each. R29b passed, but the blockages changed the clock
tree's top buffers, and the repairs after it took other cells on a path from
``u_fifo.dispatch_length`` to the writers' counters, which lost 26 ps of
setup; the strips were therefore moved to the global-route stage, where the
tree stands, and R29c kept setup within 6 ps of R25. The correlation of R29c
and R29d was measured in the check's way (the global-route database against
the final one) and also with global routes drawn again on the final
database, so that both sides have the same netlist; both gave the same
figures. In R29c no path of the 500 took a hold cell after global routing.
The remaining worst paths are still piece-bus inputs, ``piece_value[25]``
at 8.6%: its port-buffer net now runs 38 um on M6 inside the core, where
global routing had put it on lower layers with more capacitance (12.9 fF
estimated against 9.7 fF extracted).

4 Result
========

Run R29, ``make signoff SIGNOFF_FLAGS=--record`` at commit 4cfc470, built
both levels with the closed strips from synthesis. Its slice is the layout
that the later commits keep (run R32, from a clean checkout of commit
d23f417, gave the same DEF, GDS and netlist byte for byte), and its top
was clocked anew in R32 (``runs/slice_edges.rst``). In R32 the slice's
routed wires along its edges come to 92 um on 276 nets, short runs at the
pins, against 434 um in R25, and the top's to 445 um on 354 nets against
5,854 um. The correlation record of R32 (``runs/correlation.rst``):

.. table:: Table 2. Correlation before and after

   =========  ======  ==========  ===========  ======================
   Level      Run     Mean error  Worst error  Worst path
   =========  ======  ==========  ===========  ======================
   rlp_slice  R25     2.42%       29.05%       word_credit (hold cell)
   rlp_slice  R32     2.11%       8.57%        piece_value[25]
   rlp_top    R25     0.71%       4.05%        merge buffer to trunk
   rlp_top    R32     0.88%       9.57%        pay_tvalid
   =========  ======  ==========  ===========  ======================

Both levels meet the bound, and the row ``rc_correlation_rlp_slice`` is
taken out of ``signoff/pending``, which is then empty and removed. The
margins are small: the slice's worst path is the piece-bus input of
section 3, and the top's runs from ``pay_tvalid``, whose path took two hold
cells in the routed repair after global routing had timed it (four of the
top's 500 paths match by their ends only). Trials R30a and R30b
(``runs/port_reference.rst``) moved the slice's worst to 10.11% and 41.14%
with other changes, so the bound is met, not with room.
