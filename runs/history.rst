.. ============================================================================
.. history.rst: the runs up to release 1.1, in order
.. ============================================================================

===========
Run history
===========

Both levels of Ampthill-RLP first passed the sign-off command in run R15.
Release 1.0 was released by run R47 and release 1.1 by run R49. The runs that
led there are told here in order, each with the record that holds its reports.
Every run is listed in the run register.

1 Size of the block
===================

The trial synthesis set WRITERS to 12, the count nearest the plan, and the
specification's section 9 carries the corrected size. The block, counted as
four slices and the top's own cells, had 138,419 placed instances in run R6
and 117,347 in run R13, once the scan chains were stitched clock gate by clock
gate (R13 and R14: scan chains stitched by clock gate). After the hold repair
changes of runs R18 to R23 it had 111,571 in run R38, against the 108,000 that
the plan estimated.

2 First sign-off, runs R15 to R25
=================================

Run R15, ``make signoff`` from a clean checkout of commit 6a0f735, passed the
sign-off command at both levels. The work after it closed five points, which
the following paragraphs give.

The flow read its constraints before the parasitics, so the constraints picked
the port budgets' reference register on bare pins. On the layout of run R13
the slice's inputs read +40.8 ps in the flow against +33.6 ps in sign-off (run
R15). Every session now reads the parasitics first, and flat timing reads the
top's hand-off SDC of its corner. On the layouts of run R32 the inputs agree
within 1.6 ps among all timers (R17 to R38: one port reference for all timers,
section 4).

Run R13 left 2,934 hold delay cells at the top and 911 in each slice. On the
layout of run R18 the estimates on global routes put the clock nets 1.6 times
slower than extraction, most at the merge buffers' gated branches, and a 6 ps
margin there padded paths that met hold once routed. The estimates now take
the extraction rules. Hold is repaired on global routes only where it fails,
and on extracted wires with a 6 ps margin at the ends that miss it. The counts
fell to 503 at the top and 112 in the slice in run R25, and were 586 and 107
in run R32 (R18 to R23: hold delay cells, section 3).

The top passed run R15 with a static drop of 2.45% at 35 um bumps. Straps of
2.0 um at a 7.2 um pitch on M8 and M9, drawn to the LEF's wide-metal spacing,
brought it to 1.49% (VSS) and 1.48% (VDD) at 50 um bumps in run R38, and the
router ended at 0 markers at both levels (R17-grid, the top's M8 and M9 straps
and bumps, section 4, and integration notes, section 8).

The specification's section 3.8 now states how long a pending word or a
non-empty ring can wait. The testbench checks it, and ``make bench-selftest``
shows that the checks fail on three unfair turn-takings (Run record: wait
bounds of the staging turns).

The hand-off gained a self-contained SDC for each mode and corner, a netlist
with the physical cells, and a check that the hand-off SDC times both levels
as the flow's constraints do (Hand-off views with self-contained SDC). The
flow release is collected by ``make flow-release`` (Ampthill-RLP flow release,
section 1).

3 Correlation and slice edges, runs R25 to R32
==============================================

In run R25 most of the slice's worst correlation paths were input paths whose
port-buffer nets ran along the die's bottom edge, in the 1.08 um strip between
the die and the core, with no neighbours. From global routing on, each edge
strip is closed to the layers that run along it, with gaps at the pins. The
slice's worst error fell from 29.05% in run R25 to 8.57% in run R32 (R21 to
R29: correlation of the slice's inputs, section 4).

The top's clock tree had balanced each slice's clock pin by the insertion
delay of its latest register, and in run R29 the slices' input edges were 41
to 45 ps apart, beyond the 40 ps of the specification's section 5.2. The clock
tree stage now connects each slice pin where its registers come midway between
the top's registers at its two edges. In run R32 the worst input edge read
-31.9 ps and the output edges +4 to +8 ps, and the top kept 586 hold delay
cells against 743 in run R29 (R12 to R31: clock offset at the slice edges).
The offset is not centred, since the clock tree stage's estimates put the
top's long branches earlier than the final extraction does.

4 Port references at the top, runs R35 to R38
=============================================

The top's repair sessions loaded SS and FF in one mode, and the constraints
then took a port reference register other than each corner's own. On the
layouts of run R35 they read the page outputs 5.2 ps below a session of SS
alone, but the page inputs 0.8 ps above it. From commit 1fd7182 the top's
sessions after the clock tree give each corner a mode of its own
(``corner_mode_levels`` in ``flow/backend.cfg``). The slice keeps one mode,
whose reading is within 0.9 ps of the one-corner figures and always below
them.

In run R38 the repair sessions, the final report, a session of one corner and
flat timing read every page port alike at SS and FF. The top's worst page
input path lost a hold delay cell. Against run R32, sign-off setup rose from
+33.1 to +58.8 ps, hold delay cells fell from 586 to 528 and the correlation
worst from 9.57% to 8.25%. Sign-off still read the page outputs at +76.7 ps
against +55.8 ps in every other session, a tool difference that stays open
(R17 to R38: one port reference for all timers, sections 5 and 6).

5 Release runs of release 1.0 and the flow releases
===================================================

Run R38, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 1fd7182 with the specification's lock compared, passed both levels in
47 minutes at 4 layout threads and 8 sign-off jobs. It rebuilt both levels
from the RTL to GDS, ran the whole sign-off command on rlp_slice and then on
rlp_top, ran the project's own checks and their bad-input self-tests, built
the hand-off views and checked their timing, and collected the flow release.
It wrote the main figures to ``runs/signoff.csv``. Every own check passed,
every bad-input self-test failed as it must, the hand-off SDC timed both
levels as the flow's constraints do at every mode and corner, and nothing
stood in ``signoff/pending``.

The following table lists the release runs of release 1.0's layouts. Each is
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of its commit,
and each passed both levels under the release bars. R34 and R35 ran on the
layouts of run R32, whose slice R38 repeats byte for byte, and the later runs
on those of R38.

.. table:: Table 1. Release runs up to release 1.0

   =====  =======  =======  ==================================================
   Run    Commit   Minutes  Notes
   =====  =======  =======  ==================================================
   R34    2773e7f  46       Flow release counted 2 files changed
   R35    ebbb344  47       Flow release ``flow-1.0``, 0 files changed
   R39    6e2ced1  49       New machine, empty build folder
   R42    06bcb94  42       Build and log lost with the machine, no excerpts
   R43    06bcb94  90       No lock beside the clone, lock check N/A
   R45    06bcb94  121      ``flow-1.1``, new machine, empty build, beside R44
   R47    782ac56  93       Release 1.0, new machine, empty build folder
   =====  =======  =======  ==================================================

In R35, R39, R42, R45 and R47 every own check and self-test passed, the
regenerated records equalled the committed ones and the flow release counted 0
changed files. R43 passed with R39's figures as well, but its lock check gave
N/A. The two files that R34 counted were the correlation and stage-margin
records, whose run names then held the build folder's path. Commit e0a72b3
removed that path from the technology set-up, and the layouts stayed unchanged
byte for byte. The build of R38 was lost with the earlier machine, so its
bytes could not be compared with R39's, but ``make pictures`` on the layouts
of R39 gave the committed pictures of R38 byte for byte. Commit 25810d7 put
the clock tree stage's three loops over candidate clock nets into one
procedure, and the layouts stayed equal byte for byte (run R41).

Short excerpts of the reports are kept in ``runs/excerpts/``, among them those
of R32, R38 and the release runs R34, R35, R39, R45, R47 and R49. Git tags do
not travel with the branch, and ``flow-1.0`` was once missing from a later
checkout and had to be set again. A release is therefore named by its commit
and release run in the text.

6 Release 1.1 by functional ECO, runs R48 and R49
=================================================

The RTL of release 1.0 was frozen at commit 709ffe6. Release 1.1 changes it
once, at commit aa108cc, for the page-port counters that the accelerator needs
to measure how far the NoC bridge holds the page-write port back, and no other
change rides with it. A later RTL change needs a reason from a report, a
review or a failing test.

PAGE_WORDS (0x26) and PAGE_STALLS (0x27) are added to the core registers
(interface description, section 6.1, and integration notes, section 10). The
events are taken from flops that page_ready already drives, so page_ready and
page_valid carry the loads of release 1.0. They reach the counters four
clk_core edges after the port, and the counters' clear is delayed as much. The
model and the testbench count both registers, and a new testbench run covers
bursts that end, stalls after transfers, page_ready toggling every cycle, long
stalls and CLEAR during traffic and stalls. The findings ECO-01 to ECO-05 of
the release's plan stand in the design review with their tests (Ampthill-RLP
design review, section 3).

The change is a functional ECO on release 1.0's routed top. The ECO stage
copies the fan-in cones of the 78 new registers and of the bridge's response
register from the new RTL's netlist, and removes the 390 cells left without a
load. It places the new cells with every start cell locked, gives the new scan
flops nine leaf clock buffers of their own and splices them into the three
clk_core chains. It then routes incrementally, repairs every endpoint and
fills (Release 1.1: page-port counters by ECO, section 2).

Run R48 was ``make eco-rlp_top``, then the whole sign-off command on the top
with ``--record``, in the working build at commit fa2de45. It passed every
check of the top, among them the frozen check against release 1.0's final DEF.
That check kept ports, pins, pin order, outline, placement and clock tree,
with the ECO's cells, the new registers and the removed cells excepted by
name. The ECO added 1,202 cells, removed 390, resized or moved none and
rerouted 3,092 nets. The top's worst setup path at SS became a new read path
of the core registers, at +41.3 ps against release 1.0's +58.8 ps on
page_ready, whose path keeps its slack (same record, section 4).

Run R49 released release 1.1 at commit fa99f8d. It was ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout with the specification's lock
compared and an empty build folder, and passed at both levels under the
release bars in 77 minutes, with 12 sign-off jobs. Every own check and
self-test passed, among them the scan shift simulation, flat timing and the
chain check on the ECO top. The hand-off SDC timed both levels as the flow's
constraints do at every mode and corner, the regenerated records equalled the
committed ones, with the clone's work tree clean after the run, and the flow
release counted 0 files changed. Its ECO layout equals that of R48 byte for
byte, and its base layouts equal release 1.0's. R48 wrote the top's rows of
``runs/signoff.csv``, and the record check of R49 found every main figure as
R48 wrote it.

The sign-off testbench cannot see at which clk_core edge a CLEAR takes effect,
since it may not reach inside the design. It accepts the first edge within the
access that explains both page counters, so a clear one edge early or late
inside that access passes sign-off. The simulator runs of ``make bench`` check
the exact edge with a probe on the core side of the bridge, and ``make
bench-selftest`` shows that they fail on a clear one edge early.

7 DRC draws on the released layouts
===================================

The sign-off command's ASAP7 deck checks, in each run, 36 windows of 10 um or
a fifth of the die's windows, whichever is more (``signoff help decks``,
section ASAP7). That is 36 of the slice's 153 windows and 198 of the top's 990
(runs R26 and R28). The drc pass of the release run is the sign-off, and no
own DRC stands beside it.

Further seeds were run on the released layouts, all clean. The slice, whose
layout has not changed since run R32, took seeds 2 to 13 (run R33) beside the
default draw of every sign-off run since R32. Release 1.0's top, whose layout
did not change from run R38 to run R47, took seeds 2 and 3 (run R40) and seeds
4 and 5 (run R44) beside the default draw of every sign-off run from R38 to
R47. Release 1.1's top has had the default draws of runs R48 and R49.

The reports state how many windows a draw checks, not which, and the project
keeps no count of the windows that the draws reached together. The windows
that the draws cut out fell far more often where signal wires are dense.
Placed by a scratch script that is not committed, they left unreached the
slice's two SRAM columns and its upper edge. At the top they left unreached
most of the area over the slices, whose layouts the slice's own runs check,
and over the lookup SRAMs.
