.. ============================================================================
.. handoff.rst: self-contained hand-off SDC and its timing check
.. ============================================================================

============================================
Hand-off views with self-contained SDC
============================================

1 Cause
=======

Until now ``make handoff`` copied the flow's own constraints into the hand-off
folders. Those files source the sign-off command's installed SDC procedures,
read the flow variables ``::clock_tree_built`` and ``::writing_views``, and
take each port budget's reference register from the clock arrivals of the
corners loaded in the session, so they cannot be read outside the flow, and
the register they pick depends on the session. The hand-off also lacked a
netlist with the physical cells for LVS at the chip, and the top's LEF and
timing views had no content stamps.

2 Fix
=====

Each level's constraints of each mode are now sourced on the final database
in a session of one corner, as sign-off reads them, and every SDC command is
written back with its numbers and reference pins resolved and its objects as
queries, with the comments of the source files in their sections. The
reference registers differ by corner on both levels (for rlp_top at SS, TT
and FF: ``u_merge_buffer0.g_entry[0].stored[196]``,
``u_merge_buffer0.g_entry[3].stored[37]`` and ``u_core_regs.counter_high[4][7]``
on clk_core), so the hand-off carries one SDC per mode and corner.

``make handoff-timing`` then times both final databases at every mode and
corner twice, with the flow's constraints and parasitics and with the hand-off
SDC and SPEF in a session without those procedures or any flow variable, and
fails where the worst setup or hold slack, or any endpoint's, moves by more
than 1 ps.

3 Runs
======

Run R17 is ``make handoff``, ``make handoff-timing``, ``make
handoff-timing-selftest`` and ``make flow-release`` at THREADS=4 with the
scripts of commit 0784b20, on the final databases in the build, which are the
layouts of run R16 (layout stamps 08ea15821b for rlp_slice and bace8fd76b for
rlp_top). No stage of either level was run again. The hand-off took under two
minutes, the timing check one minute (24 sessions of about 5 s) and its
self-test 7 s.

The following table gives the worst slack of each mode and corner with the
flow's constraints and with the hand-off SDC. Every endpoint's setup and hold
slack agreed to 0.0001 ps, on 19,573 endpoints of rlp_slice and 14,035 of
rlp_top.

.. table:: Table 1. Worst slack in ps, flow's constraints and hand-off SDC

   =========  ======  ======  =============  ===========  ====  ============  ==========  ====
   Level      Mode    Corner  Setup, flow    Setup, SDC   Diff  Hold, flow    Hold, SDC   Diff
   =========  ======  ======  =============  ===========  ====  ============  ==========  ====
   rlp_slice  func    SS      +32.9          +32.9        0.0   +27.9         +27.9       0.0
   rlp_slice  func    TT      +103.0         +103.0       0.0   +16.0         +16.0       0.0
   rlp_slice  func    FF      +138.9         +138.9       0.0   +7.9          +7.9        0.0
   rlp_slice  shift   SS      +2,760.2       +2,760.2     0.0   +27.9         +27.9       0.0
   rlp_slice  shift   TT      +2,830.3       +2,830.3     0.0   +16.0         +16.0       0.0
   rlp_slice  shift   FF      +2,866.2       +2,866.2     0.0   +7.9          +7.9        0.0
   rlp_top    func    SS      +35.7          +35.7        0.0   +6.5          +6.5        0.0
   rlp_top    func    TT      +112.0         +112.0       0.0   +3.7          +3.7        0.0
   rlp_top    func    FF      +152.3         +152.3       0.0   +2.0          +2.0        0.0
   rlp_top    shift   SS      +3,217.5       +3,217.5     0.0   +6.5          +6.5        0.0
   rlp_top    shift   TT      +3,293.9       +3,293.9     0.0   +3.7          +3.7        0.0
   rlp_top    shift   FF      +3,334.2       +3,334.2     0.0   +2.0          +2.0        0.0
   =========  ======  ======  =============  ===========  ====  ============  ==========  ====

The self-test gives the top's page-write outputs 640.85 ps outside the block
in place of 590.85 ps, in a copy of the functional SDC at SS, and the check
fails on it as it must::

    FAIL handoff timing rlp_top func/SS: worst setup +35.7 ps with the flow's
    constraints, -14.3 ps with the hand-off SDC; setup slack of 264 endpoints
    moved, by up to 50.0 ps at page_partition[5]
    handoff timing: the bad input fails as expected

The physical netlists hold every instance of the final databases with its
VDD and VSS pins: 225,639 instances in rlp_slice, of them 201,358 fillers and
1,359 taps, and 657,804 in rlp_top, of them 626,949 fillers and 5,099 taps.
Neither layout has
a decap cell. The flow release gave 31 files, and its generated set-up equals
the build's but for the path of rc.tcl. For the release note, the stage tables
that ``make stage-tables-rlp_slice`` and ``make stage-tables-rlp_top`` had left
in the build on the same layouts were read for the endpoints at SRAM pins: 528
of 19,544 in rlp_slice, lowest final slack +510.3 ps at SS, and 552 of 13,984
in rlp_top, lowest +223.1 ps.

4 Not checked
=============

The hand-off SDC was timed in the layout tool only, not by the sign-off
command. The layout tool's one-corner slack at the top's page-write outputs is
35.7 ps at SS against 69.4 ps in sign-off run R15, while the page_ready input
paths agree within 0.3 ps (56.2 against 56.5 ps), so the two timers read an
output delay with a reference pin differently. The reference registers were
chosen by the layout tool's variant of the sign-off command's procedures;
run R36 later compared it with the variant that sign-off runs, in their path
reports: both pick registers within 0.1 ps of the same mean arrival, though
not always the same register, and sign-off's timer takes an output's
reference on the data's own side of the clock, which reads the outputs 28 to
37 ps more generously (``runs/port_reference.rst``, section 5). LVS with the physical
netlists, and the Liberty views against the layouts, were not run.
