.. ============================================================================
.. port_reference.rst: record of runs R17, R25, R29, R30 and R36 to R38, the ports' reference register
.. ============================================================================

=============================================
R17 to R38: one port reference for all timers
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

5 The two timers on output budgets (R36)
========================================

Run R36 is a set of probes on the final layouts of run R35 (commit ebbb344,
equal to R32's byte for byte). The sign-off command's timer and the layout
tool each read the final database, sign-off's own SPEF of SS and the
functional constraints, in a session of SS alone, and reported the worst
port paths in full. Both take the port references with the procedures that
the sign-off command installs, of which the layout tool runs a variant
built on public commands.

Both variants measure the same mean arrival (281.39 and 281.45 ps at the
top, 186.75 and 186.73 ps at the slice), and the registers that they pick
lie within 0.1 ps of it. They are not the same registers: at the top the
layout tool takes ``u_merge_buffer0.g_entry[1].stored[91]`` and sign-off
``u_merge_buffer3.g_entry[2].stored[17]``, whose midway arrivals differ by
0.06 ps, and the two timers' delays differ by more than that. The reference
register is therefore the same in time but not in name.

The output figures differ for another reason. For an output's capture edge
the layout tool takes the reference register's clock path on the side
opposite to the data, early for setup and late for hold, and credits the
part of the tree that it shares with the launching register (9.5 ps at the
top). Sign-off's timer takes it on the data's own side, late for setup and
early for hold, with no credit, so the 5% derates of the reference's clock
path count in the port's favour in both checks. On inputs both take the
reference on the data's side for the launch, the cautious reading, and agree.

.. table:: Table 4. Port slack of both timers on the same layout and SPEF, R36, SS (ps)

   =========  ==========  =====  ============  ========  =========
   Level      Ports       Check  Layout tool   Sign-off  Difference
   =========  ==========  =====  ============  ========  =========
   rlp_top    page_*      setup  +58.6         +94.2     +35.6
   rlp_top    page_*      hold   +54.4         +91.0     +36.6
   rlp_top    page_ready  setup  +33.1         +33.1     +0.1
   rlp_top    page_ready  hold   +38.9         +45.5     +6.6
   rlp_slice  outputs     setup  +76.8         +104.5    +27.7
   rlp_slice  outputs     hold   +43.7         +71.4     +27.7
   rlp_slice  inputs      setup  +52.2         +51.9     -0.3
   rlp_slice  inputs      hold   +22.7         +21.9     -0.8
   =========  ==========  =====  ============  ========  =========

At the top's page_ready input the hold figures differ in one cell's delay
(AO33x2 on the path: 28.3 ps in the layout tool, 35.6 ps in sign-off), not in
the reference. The sign-off command thus reads every output budget of both
levels 28 to 37 ps more generously than the layout tool, and its output
slack overstates the margin left to the chip by that much. The
project's own checks time the ports in the layout tool: flat timing times
the top's ports with its hand-off SDC, and the slice's edges as the real
paths to and from the top's registers, with no reference. These stand in
for the output figures of sign-off. No pending row is needed, since nothing
fails either way.

6 A mode for each corner at the top (R37, R38)
==============================================

On the layouts of R35, the top's repair sessions (SS and FF in one mode)
read the page outputs 5.2 ps below a session of one corner at SS and 7.0 ps
below it for hold at FF, but the page inputs 0.8 ps above it at SS and the
page outputs 9.7 ps above it at FF, so that the repairs worked against a
figure better than the one-corner one at some ports. At the slice the
repair sessions read every port group within 0.9 ps of the one-corner
figures at both corners, and always below them.

The top therefore gets the modes of R30a, one for each corner, read one at a
time, in every session after the clock tree (commit 1fd7182, switch
``corner_mode_levels`` in ``flow/backend.cfg``); the slice keeps one mode,
whose layout with modes missed the correlation bound in R30a. Trial R37 ran
the flow with that change from the databases of R35 in a copy of the build:
the slice came out equal byte for byte, and the top's flow report at SS
equalled a session of SS alone at every port group. R38 is ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of 1fd7182.

Table 5 gives the port slack of each timer on the final layouts of R38, as
Table 3 does for R32. The slice's layout equals R32's byte for byte, and its
figures are Table 3's. At the top the repair sessions, the final report, a
session of SS alone and flat timing now read every page port alike, at SS
and at FF (hold of the page outputs at FF +31.5 ps in all of them). Sign-off
reads the page inputs 1.3 ps above them, and the page outputs 20.9 ps above
them for the reason of section 5; its reference register at SS is now
``u_west_merge.trunk_data[46]``.

.. table:: Table 5. Port slack on the final layouts of R38, setup at SS (ps)

   =================  =========  ========  ======  =====  =====  ========
   Ports              Direction  Repair    Final   SS     Flat   Sign-off
                                 sessions  report  alone
   =================  =========  ========  ======  =====  =====  ========
   rlp_slice piece_*  input      +52.0     +52.0   +52.8  --     +51.9
   rlp_top page_*     input      +57.5     +57.5   +57.5  +57.5  +58.8
   rlp_top page_*     output     +55.8     +55.8   +55.8  +55.8  +76.7
   =================  =========  ========  ======  =====  =====  ========

The top kept 528 hold delay cells (586 in R32), and its worst page input
path no longer passes one (in R32 it passed ``hold12441``, 34.8 ps), which is
most of the 26 ps that those inputs gained. Sign-off setup at the top rose
from +33.1 to +58.8 ps and flat timing from +31.6 to +47.7 ps at SS, now at a
path inside a slice; the correlation worst fell from 9.57% to 8.25%, and the
slice-edge offset stayed at -31.9 ps. The repair sessions' reading of each
corner was not compared stage by stage with the single-mode flow's, so what
made the repairs leave that hold cell out was not traced.

7 Not run
=========

The flat timing of the R13 layout was not repeated with the fix. The two
timers' readings of output references were compared in their path reports
(section 5), not in their code. The trials of section 4 and trial R37 were
not signed off; their figures are the flow's and the project's own checks'.
