.. ============================================================================
.. arbiter_bound.rst: record of the staging turn bounds and their checks
.. ============================================================================

===============================================
Run record: wait bounds of the staging turns
===============================================

1 Cause
=======

Run R15 left mutants of the slice's staging turns alive. At rlp_slice these
were the write arbiter's round-robin pointer of macro 1 held still (mutant
102) or passing over only the writer granted last (mutant 6). At rlp_top they were the
same pointer of u_slice0's macro 0 (mutant 92) and the drain's turn between
the two macros with its next value inverted (mutant 102). The order of words
of different partitions is free at the port, and no document bounded how long
a word or a ring may wait, so a fixed-priority turn passed the testbench.

2 Bound
=======

The specification's section 3.8 derives the bounds from the round-robin turn.
A requester that stays asserted is passed at most once by each other
requester, and a macro serves at most N = WRITERS - WRITERS/2 = 6 writers.
A pending word with a free ring slot is therefore written within 6 cycles,
after at most 5 words of other writers. A non-empty ring is read after at
most 5 reads of other rings of its macro, and a macro that can read is taken
no later than the second read of its slice. At the port, the interface
description, section 4.4, now makes the turns of a settled slice exact. Its
words alternate between the two macros, and each partition gets exactly one
of any 12 words of its slice.

The write arbiter's turn cannot be seen at the ports, because it decides only
when a word enters its ring. Its bound is checked inside the slice.

3 Checks
========

The following table lists the new checks of the testbench.

.. table:: Table 1. Checks of the staging turns

   ===============================  ===================  =======================
   Check                            Run                  Seen by
   ===============================  ===================  =======================
   Settled turns, four slices       backpressure         sign-off bench and
   (a word credit every 4 cycles)                        project runs
   Settled turns, each slice alone  backpressure         sign-off bench and
   (a word credit every cycle)                           project runs
   Pending word passed twice, or    every run; batch     project runs only
   more than 5 times                ends that compete
                                    in batch_ends
   Non-empty ring passed twice, or  every run            project runs only
   more than 5 times
   Macro able to read passed twice  every run            project runs only
   ===============================  ===================  =======================

A settled backlog gives every partition 28 one-row pieces of distinct values
while page_ready is low, so that its ring and both packing buffers fill and
the streams stop. The port then opens at full rate, and words 7 to 95 of each
slice are checked. The inverted drain turn alternates correctly when reads
come an even number of cycles apart, as with four slices backlogged, so only
the slice alone shows it.

The wait checkers (``tb/rlp_wait_bounds.sv``) bind into ``rlp_write_arbiter``
and ``rlp_drain``. ``tests/run_bench.sh`` compiles them into every run, and
``BENCH_WAIT_CHECKS=0`` leaves them out. The sign-off command's bench must
stay at the ports and does not list them. The competing batch ends give every
writer of one macro a one-row piece, then four distinct rows to the macro's
lowest writer, in 32 rounds over the slices and both macros.

4 Runs
======

The following table names the runs of this record. None of them rebuilt a
layout.

.. table:: Table 2. Runs

   ============  =======  ======================================================
   Run           Commit   Command
   ============  =======  ======================================================
   R17a          c9ab080  ``signoff run signoff/LEVEL.toml --only
                          bench,coverage,mutants -j 4``, both levels, before
   R17b          4345d3f  the same, with the new checks
   R17c          47a1b30  ``make bench`` and ``make bench-selftest``, and the
                          11 runs in the simulator with the wait checkers
   R17d          47a1b30  ``signoff run signoff/LEVEL.toml --only
                          lock,design`` and ``--only gatesim -j 4``, both
                          levels, on the layouts of R13
   ============  =======  ======================================================

In R17c every run passes in Verilator (11.6 s in all) and in the
simulator. In R17d the design check passes at both levels, and the
gate-level runs pass, 22 of 22 at each level (278 s at rlp_top and 416 s at
rlp_slice). The bad inputs fail as the self-test requires:

::

   FAIL  test=backpressure,seed=3  ... settled turns, alone: the words of slice 0 do not alternate between its SRAM
   bench-selftest: drain_turn_inverted fails as expected
   FAIL  test=batch_ends,seed=2  ... u_slice0.g_sram[0].u_arbiter.u_write_wait ...
   bench-selftest: write_arbiter_fixed fails as expected
   bench-selftest: round_robin_stuck fails as expected

The round_robin_stuck case also fails the older check of the backpressure run
(a partition of slice 0 waited 64 words of its slice). Two more copies of the
RTL carried R15's slice mutant 6 in both write arbiters, and mutant 102 in
macro 1's write arbiter. Each failed only the pending word's bound, in
batch_ends, and R17b shows that the sign-off bench, at the ports, does
not catch them.

5 Mutants
=========

The following table gives the mutant check before and after. The RTL and the
draw are unchanged, and coverage stays at 100% of lines and branches at
rlp_slice and 99.7% and 99.2% at rlp_top.

.. table:: Table 3. Mutants caught

   =========  =======  ===========  ===========
   Level      Draw     R17a         R17b
   =========  =======  ===========  ===========
   rlp_slice  all      28 of 30     28 of 30
   rlp_slice  control  16 of 20     16 of 20
   rlp_top    all      28 of 30     28 of 30
   rlp_top    control  18 of 20     19 of 20
   =========  =======  ===========  ===========

rlp_top's mutant 102 is now caught by the backpressure run. The survivors and
the reason that no port or stated bound shows them are as follows.

.. table:: Table 4. Survivors after R17b

   =====  ======  ==========================================  ===================================================
   Level  Mutant  Change                                      Reason
   =====  ======  ==========================================  ===================================================
   slice  6, 102  Write arbiter of macro 1: pointer held, or  The turn decides only when a word enters its ring.
   top    92      passing over only the writer granted last   The bound of the specification's section 3.8 is
                  (slice); pointer of u_slice0's macro 0      checked inside the slice, in the project's runs.
                  held (top)
   slice  15,     Drain pick of macro 0 leaves reset with     Any start of the turn keeps every bound, and the
          107     its old pointer                             order of partitions is free.
   slice  96      Packing slot 0 of writer 3 loads the held   Its last load before the push takes the pushed run,
                  run in every cycle while its buffer is      and the slot is not read before the push.
                  empty
   slice  109     Macro 0's chip enable held high             Extra reads whose data no register takes.
   top    1       Test enable of the bridge capture gate      The captured request is held from the request until
                  inverted                                    the acknowledge falls, so every load takes the same
                                                              value.
   top    14      Request synchronizer of the bridge keeps    A reset pulse lasts at least four clk_reg cycles,
                  following the request during a reset        so the register side's request is low, and the
                                                              stages follow it, when the core side leaves reset.
   =====  ======  ==========================================  ===================================================

6 Not run
=========

Whole sign-off runs were not run, since the RTL and the layouts did not
change, and the bench, coverage, mutant, design and gate-level checks were
run on their own. ``make bench-selftest`` is not part of ``make ci`` or
``make signoff`` and takes about 6 minutes on 4 threads. The checked stretch
of a settled slice, words 7 to 95, follows from RING_SLOTS, MERGE_BUFFER and
WRITERS, which the bench takes from the package. It was run only with
WRITERS = 12.
