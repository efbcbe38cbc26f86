.. ============================================================================
.. port_reference.rst: record of runs R17, R25, R29 and R30, the ports' reference register
.. ============================================================================

=============================================
R17 to R30: one port reference for all timers
=============================================

Every port budget counts from the register nearest the mean clock arrival,
which the constraints pick when they are read. The flow, the flat timing and
sign-off each read the constraints in their own sessions, and until these changes
they picked different registers. Run R17 is a set of probes on the layouts of
run R13 (scripts of commit c9ab080); run R25 is the final layout, signed off
from a clean checkout.

1 Cause
=======

The slice's input paths read +40.8 ps at SS in the flow's final report, +26.9
ps in a session of SS alone and +33.6 ps in sign-off (R15). The number of
corners was not the cause. With the parasitics read before the constraints,
the session of SS alone and the session of SS and FF picked the same register
(0.01 ps from the mean at both corners) and gave the same +32.9 ps. Read
before any parasitics, as every stage after the tree did, the constraints
measured the clock arrivals on bare pins, and the register they picked was
7 to 8 ps off the mean once the wires were in. Sign-off extracts first and
reads the constraints afterwards.

Flat timing had a second cause. Read on the whole hierarchy, the top's
constraints took the mean over the slices' registers too, which lie about
30 ps from the top's own, and so timed the page outputs at +17.6 ps (R14)
against more than 35 ps on the top alone.

2 Fix
=====

Every session after the tree now takes its parasitics (the estimates, the
extraction or the SPEF), then the constraints, then the parasitics again for
the port loads that the constraints set (commit fa2dbb1). The stage tables of
the correlation and stage-margin checks read them the same way. Flat timing
reads the top's hand-off SDC of its corner (``runs/handoff.rst``), whose
references were picked on the top alone in a session of that corner, as in
sign-off (commit 1289fad).

3 Results
=========

The following table gives the worst setup slack at SS of the paths from the
slice's inputs and of the top's page ports, in ps, as each timer reads them.
The flow's figure is that of its final report (SS, TT and FF loaded), the flat
one that of ``make flat-timing``. Before is the layout of run R13 with the
scripts as they were (flow and flat of R14, sign-off of R15), after is the
layout of run R25 with its own flow report, flat timing and sign-off.

.. table:: Table 1. Port slack by timer, setup at SS

   ====================  ==========  ======  ======  ========  =====  ======  ========
   Ports                 Direction   Flow    Flat    Sign-off  Flow   Flat    Sign-off
                                     before  before  before    after  after   after
   ====================  ==========  ======  ======  ========  =====  ======  ========
   rlp_slice piece_*     input       +40.8   --      +33.6     +53.3  --      +52.2
   rlp_top page_*        input       +43.2   --      +56.5     +55.7  +56.1   +55.3
   rlp_top page_*        output      +43.4   +17.6   +69.4     +51.2  +65.6   +86.6
   ====================  ==========  ======  ======  ========  =====  ======  ========

Read with the parasitics first, the layout of R13 gives +32.8 ps at the
slice's inputs and +56.4 ps at the top's page inputs in the flow, within
1 ps of sign-off. The page outputs then read +35.4 ps in the flow against
+69.4 ps in sign-off. The two timers pick the same register there but
differ in the clock arrival they take at it for an output's capture edge:
the layout tool's figure is 30 to 34 ps lower at SS on the outputs of both
levels (a tenth of the register's 300 ps latency), and 16 to 28 ps lower
for hold, while inputs agree within 1 ps. The flow is therefore the more
cautious on outputs and never passes an output path that sign-off fails.
This is recorded, not changed.

On the top of R25 the number of corners in the session does matter. A
session of SS alone picks ``u_merge_buffer3.g_entry[1].stored[60]`` and a
session of SS and FF, as the flow's repairs and reports load, picks
``u_merge_buffer0.g_entry[0].stored[94]``, the register nearest the mean at
both corners at once. The inputs read +56.1 and +55.7 ps, but the page
outputs +65.6 and +51.2 ps, since the layout tool credits clock
reconvergence between the launching register and the reference, and the
two references share different lengths of tree with the output FIFO. Flat
timing and the hand-off SDC take the one-corner registers, as sign-off does.
The flow's repairs still take the register of both corners; they read the
page outputs 14 ps and the inputs 0.3 ps below the one-corner figure, so
they never work against a figure better than sign-off's. Taking each
corner's own register in one session needs a mode for each corner, which
was not done.

The flat check does not time the slice's ports as ports, since their paths
run on to the top's registers; the slice edges are in ``runs/slice_edges.rst``
and in the flat report.

4 A mode for each corner (R30)
==============================

Trials R30a to R30c ran on copies of the flow at commit 4cfc470, from
synthesis, beside the record run R29 of that commit. In R30a every session
after the clock tree gives each corner a mode of its own with the same
constraints, and reads the constraints mode by mode while the modes read
before hold their clocks ideal, so that the installed procedure that picks the
reference register sees one corner's arrivals at a time. The references it picked on
the final databases were those of one-corner sessions at SS and at FF, and
the port slack of the two-mode session equalled the one-corner figures at
both levels. On the top of R29, built with one mode, the page outputs read
+41.9 ps in the flow's session against +56.3 ps with SS alone, and the page
inputs +58.1 against +59.4 ps.

.. table:: Table 2. Trials of a mode for each corner, flow's final report at SS

   =====  =====================================  =========  ==========  =============  ===========  =============
   Trial  Change                                 Level      Setup (ps)  Page outputs   Delay cells  Correlation
                                                                        flow / SS                   mean / worst
   =====  =====================================  =========  ==========  =============  ===========  =============
   R29    none (one mode)                        rlp_slice  +47.7       --             107          2.11 / 8.57%
   R29    none (one mode)                        rlp_top    +41.8       +41.9 / +56.3  743          0.96 / 8.01%
   R30a   a mode for each corner                 rlp_slice  +52.1       --             131          1.92 / 10.11%
   R30a   a mode for each corner                 rlp_top    +50.4       +55.4 / +55.4  793          0.95 / 7.14%
   R30b   R30a, long input port nets on M5-M6    rlp_slice  +27.3       --             --           2.08 / 41.14%
   R30c   R30a, detailed routing without timing  rlp_slice  +21.1       --             --           1.70 / 6.53%
   =====  =====================================  =========  ==========  =============  ===========  =============

R30a did what was asked of it, but its slice missed the correlation bound at
worst. Its worst paths run from ``piece_valid`` to the FIFO's occupancy
registers (10.1%): the input's port buffer drives 17 loads over 42 um,
which global routing had put on M2 to M4 and the detailed router, which
routes by slack, took to M6, with less resistance. Keeping the 66 input
port nets longer than 20 um on M5 and M6 from global routing on (R30b)
brought those paths to 6.8%, but made the input nets faster, so that
``rst_core_n`` failed hold after routing and took a hold cell that global
routing had not timed (41%), and setup fell to +27.3 ps on an internal path.
Routing without timing (R30c) met the bound and lost 31 ps of setup. None
of the three was taken: the flow's repair sessions keep one mode for all
corners, whose page-output figure is 14 ps below the one-corner figure and
so the more cautious, and item 1 of the port references stays open.

On the final layouts of run R32 (commit d23f417, the top clocked anew,
``runs/slice_edges.rst``), the figures of each timer are those of Table 3.
The repair sessions load SS and FF, the final report SS, TT and FF, and each
picks its own reference register; SS alone is the figure of flat timing's
and the hand-off SDC's session, and the sign-off figure is the command's
own. The inputs agree within 1.6 ps among all timers. On the page outputs
the repair sessions read 5.2 ps below the one-corner figure (14.4 ps in
R29), and sign-off 32 ps above it.

.. table:: Table 3. Port slack on the final layouts of R32, setup at SS (ps)

   =================  =========  ========  ======  =====  =====  ========
   Ports              Direction  Repair    Final   SS     Flat   Sign-off
                                 sessions  report  alone
   =================  =========  ========  ======  =====  =====  ========
   rlp_slice piece_*  input      +52.0     +52.0   +52.8  --     +51.9
   rlp_top page_*     input      +32.3     +31.8   +31.5  +31.6  +33.1
   rlp_top page_*     output     +56.8     +62.0   +62.0  +62.0  +94.2
   =================  =========  ========  ======  =====  =====  ========

5 Not run
=========

The flat timing of the R13 layout was not repeated with the fix. The
difference between the two timers on output references was measured, but
its mechanism inside the sign-off timer was not looked into. The trials of
section 4 were not signed off; their figures are the flow's and the
project's correlation check's.
