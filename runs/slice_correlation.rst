.. ============================================================================
.. slice_correlation.rst: record of the slice's correlation miss, runs R21 to R25
.. ============================================================================

==============================================
R21 to R25: correlation of the slice's inputs
==============================================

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

2 Open
======

The miss stands in ``signoff/pending`` as ``rc_correlation_rlp_slice`` with
its figure. The estimate has no per-net context, so a fix belongs in the
set-up's RC (a value for wires without neighbours, or the edge rows) or in
the slice's floorplan (the piece inputs nearer the FIFO). Neither was tried
in this work, and the hold cells were not put back to hide it.
