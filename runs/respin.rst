.. ============================================================================
.. respin.rst: release 1.4, RTL fixes by a full-layer respin
.. ============================================================================

=============================================
Release 1.4: RTL fixes by a full-layer respin
=============================================

1 Change
========

Release 1.4 lays out both levels again from RTL that carries three changes.

* STATUS.ROW_ERROR and the new ID, which release 1.3 had added by a
  metal-only ECO, are in the RTL itself. ID reads 0x524C_5003.
* The core side of the register bridge no longer clears its response data
  and error in its reset (commit 687530c). The register side takes its own
  reset four to five clk_reg edges after rst_reg_n falls, some 12 ns after
  the core side, and until then an acknowledge already in its synchronizer
  copied the cleared response. A core-domain read cut by a register reset
  could so be acknowledged with reg_error low and reg_rdata 0.
* Each slice has eight word credits and the merger eight entries for each
  slice (MERGE_BUFFER 8, commit e2a8b06). The word-credit loop runs from
  the drain's staging read through the SRAM port register, the SRAM access,
  the held-data register and the slice's output register to the merger's
  buffer, its pop and credit flop and the drain's credit flop, seven cycles
  in all. With four credits a slice alone moved 4 words in 7 cycles. The
  other loops of the specification's table 3 were counted the same way and
  are covered by their entries.

The metal ECO of release 1.3 (eco/, flow/eco.mk, the metal stage scripts,
the mask list and signoff/rlp_top_eco.toml) stays in the tree and runs at
commit 1d15f44. No make target of release 1.4 runs it.

2 Testbench
===========

Two runs were added to the simulator runs of make bench, both at the ports
only, and a bad copy of the RTL with each defect restored is a case of make
bench-selftest. The sign-off bench holds twelve runs at most and has no room
for them, so make ci runs make bench as well.

* reg_reset_sweep moves the fall of rst_reg_n from -20 to +40 ns against the
  rise of reg_req in 0.25 ns steps, 241 trials each for held reads and for
  writes that the host drops at the reset. Every read acknowledged with
  reg_error low must carry the value just written, every write must be done
  exactly or not at all, and the host's repeat must succeed.
* one_slice drains a backlog of 84 words of one slice with the others empty,
  and runs 150 short batches of twelve one-row pieces to one slice and then
  spread over four. It fails below 0.97 words per cycle for the backlog and
  below 0.75 pieces per cycle for the batches.

The following table gives the figures of the two runs on the RTL and on the
two bad copies (make bench-selftest, cases response_cleared_by_reset and
four_word_credits).

.. table:: Table 1. The two defects before and after

   ========================================  ===============  ===============
   Figure                                    Release 1.4 RTL  Defect restored
   ========================================  ===============  ===============
   Held reads acknowledged with wrong data   0 of 241         31 of 241
   Backlog of one slice, words per cycle     1.0000           0.5746
   Short batches to one slice, pieces per    0.9226           0.5954 to
   cycle                                                      0.5966
   Short batches over four slices            0.9226           0.9226
   ========================================  ===============  ===============

The write half of the sweep cannot show the first defect, since a write's
response data is zero and its cleared error flag still reads as done. The
simulator's synchronizers always resolve in two stages, so the five-edge
entry and exit of a reset is allowed by the checks but never exercised. The
rate bound of one_slice would pass seven credits, which cover the loop
exactly, and fails six.

3 Layout
========

The slice changes only in its credit counter, which gains a bit. The top
gains 4,176 flops in the merger's buffers, all in the central channel
between the slices. Run R60 laid out both levels with release 1.3's flow
settings and met timing at both (slice +39.6 ps, top +33.7 ps setup at SS),
but the RC correlation missed at both in run R61.

* Slice, 25.9% worst. The input paths into the FIFO entries (piece_value
  bits 47 and 48) ended 5.4 ps above hold once routed, under the routed
  margin of 6 ps, and the routed repair put a delay cell on each, which the
  global-route estimate never saw. The global-route hold margin of 4 ps,
  set for the same cause in release 1.2, no longer covered them.
* Top, 11.3% worst. Global routing led the piece buses to the east slices
  round 46 gcell edges of the crowded channel that were over their reserve,
  so the estimate of the path from the aligner to u_slice3's piece_value
  read 64 ps slower than the routed wires.

The slice now repairs hold to 7 ps at global routing, one more than the
routed margin, and the top reserves fewer tracks for detailed routing (0.15
on M2 and M3, 0.10 on M4 to M7, against the slice's 0.30 and 0.20). With
both (run R63) the top's routed repair still buffered 16 nets in the channel
and into the slices, and the paths through two of them read 12.5% off. The
top's design repair at global routing therefore keeps 20% of each slew and
capacitance limit in hand. The following table gives the trials, each a
layout of the changed level from the tree of its commit with one setting
changed in a copy.

.. table:: Table 2. Layout trials of the respin

   ======  ===========================================  =========  ==============  ==========================
   Run     Setting                                      Level      Setup SS (ps)   Correlation, mean / worst
   ======  ===========================================  =========  ==============  ==========================
   R60     release 1.3's settings                       slice      +39.6           2.73% / 25.87%
   R60     release 1.3's settings                       top        +33.7           1.71% / 11.26%
   R62a    slice hold margin 7 ps at global routing     slice      +54.2           2.15% / 7.41%
   R62b    top central channel 32 um                    top        +31.0           1.94% / 25.46%
   R62c    top track reserve 0.15 and 0.10              top        +41.1           2.01% / 9.32%
   R63     R62a and R62c together                       top        +22.9           1.61% / 12.54%
   R64a    R63 and 20% design margin at the top         top        +35.3           1.56% / 8.78%
   R64b    20% design margin, reserve 0.30 and 0.20     top        +33.7           1.66% / 28.98%
   R64c    R63 and 10% design margin                    top        +30.9           1.50% / 9.98%
   R64d    R63 and central channel 32 um                top        +28.6           1.50% / 27.82%
   R64e    R64a and central channel 32 um               top        +35.2           1.88% / 9.48%
   ======  ===========================================  =========  ==============  ==========================

R62b, R62c and R64a to R64e ran on copies of the flow. R62b and R62c used
the slice of R60, and R64a to R64e the slice of R63. Run R65 is the layout
of both levels at commit 6bf67ec in the working build, whose top equals
R64a. The wider channel did not help, and would have taken the die to
94,360 um2 against the goal of 94,400. Where a trial missed, the worst
paths ran through buffers that the routed repair had added (R62b, R64b,
R64d), as in R63.

The margin does not stop the routed repair, which still buffered 37 nets in
R64a, but global routing's own repair left 2,100 fewer cells than in R63 and
the paths through the routed buffers stayed within the bound. This is the
weakest point of the top's closure: which paths the routed repair touches is
not foreseen by the global-route estimate, and the worst path is within 1.3
points of the bound.

4 Results
=========

Run R66, ``make signoff SIGNOFF_FLAGS=--record`` in the working build of
commit e99e8ae on the layouts of R65, gave SIGNOFF PASS at both levels (slice
28 checks passed, top 29), and every own check and self-test passed. These
lines are from its reports.

.. code-block:: text

   SIGNOFF PASS rlp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rlp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok   correlation/rlp_slice: 500 paths, mean error 2.15% (limit 5%), worst 7.41% (limit 10%)
   ok   correlation/rlp_top: 500 paths, mean error 1.56% (limit 5%), worst 8.78% (limit 10%)
   ok   flat timing FF: setup WNS 134.3 ps TNS 0.0 ps, hold WNS 6.1 ps TNS 0.0 ps, slice edges
        setup 485.1 ps hold 11.1 ps, edge clock offset 25.2 ps (bound 40.0)

The following table compares release 1.3 (runs R55 and R58) with release
1.4 (runs R65 and R66). Slack is sign-off's in the functional mode, and
cells are the flow's final counts of standard cells.

.. table:: Table 3. Release 1.3 against release 1.4

   ========================================  ======================  ======================
   Figure                                    Release 1.3             Release 1.4
   ========================================  ======================  ======================
   Slice setup at SS, hold worst             +46.5, +6.0 ps          +56.0, +6.2 ps
   Top setup at SS, hold worst               +72.3, +5.5 ps          +35.5, +5.4 ps
   Flat timing, worst setup and hold         +46.3, +5.3 ps          +35.3, +6.1 ps
   Slice-edge clock offset, worst            19.2 ps                 25.2 ps
   RC correlation, slice, mean and worst     1.58%, 6.55%            2.15%, 7.41%
   RC correlation, top, mean and worst       0.74%, 4.61%            1.56%, 8.78%
   Power, slice and top                      19.8, 112.9 mW          19.8, 113.4 mW
   Static IR drop, slice and top             0.25%, 1.49%            0.25%, 1.50%
   Synthesized cells, slice and top          20,310, 14,500          20,376, 21,015
   Standard cells, slice and top             23,256, 24,685          23,607, 33,881
   Hold delay cells, slice and top           430, 277                514, 512
   Spare clusters and share, top             48, 3.78%               44, 2.32%
   Top scan chains, clk_core                 3 of 2,133              3 of 3,526 to 3,527
   Mutants caught, top                       28 of 30, 19 of 20      28 of 30, 19 of 20
   ========================================  ======================  ======================

Release runs R67 and R68, ``make signoff SIGNOFF_FLAGS=--release`` from
clean checkouts of commits c7bb263 and edbf452, rebuilt both layouts byte for
byte equal to R66's and passed both levels under the release bars (slice 29
checks, top 30), with every own check and self-test, equal records and the
flow release at 0 files changed. Commit edbf452 only takes a stale sentence
on release 1.2's layouts out of the stage-margin record, which R67 had
collected into the flow release.

Not run on release 1.4: extra DRC seeds beyond each sign-off run's draw, and
a comparison of the hand-off LEFs with release 1.3's, whose outlines differ
by the slice's 0.1 um.
