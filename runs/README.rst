.. ============================================================================
.. README.rst: table of runs
.. ============================================================================

============
Run register
============

Every run that decided something is listed in the following table, with the
commit its scripts and RTL came from. Slack figures are at SS with 5% derate
and 27 ps setup uncertainty unless the stage column says otherwise; hold is
the worst over the corners. A record of the run, where one exists, is named
in the last column.
The runs up to release 1.1 are told in order in the run history (``history.rst``).

.. csv-table:: Table 1. Runs
   :header: "Run", "Commit", "Level", "Stage reached", "WNS (ps)", "TNS", "Hold (ps)", "Overflow", "DRC", "Area (um2)", "Record"

   "R0", "11ea7b2", "rlp_slice", "synthesis", "+90", "0", "--", "--", "--", "6,873", "synthesis.rst"
   "R0", "11ea7b2", "rlp_top", "synthesis", "+85", "0", "--", "--", "--", "38,997", "synthesis.rst"
   "R1", "329c2fa", "rlp_slice", "placement", "+94.6", "0", "--", "0", "--", "7,817", "placement.rst"
   "R1", "329c2fa", "rlp_top", "placement", "+98.7", "0", "--", "0", "--", "68,058", "placement.rst"
   "R2", "a692c96", "rlp_slice", "GDS", "+37.4", "0", "+4.7", "0", "0", "8,308", "slice_first_pass.rst"
   "R3", "a692c96", "rlp_top", "GDS", "+29.8", "0", "+2.1", "0", "31", "68,793", "top_first_pass.rst"
   "R4", "a692c96", "rlp_slice", "sign-off", "+39.4", "0", "+4.2", "--", "0", "--", "slice_first_pass.rst"
   "R5", "f55f217", "both", "own checks on R2 and R3, flat", "+10.3", "0", "+2.1", "--", "--", "--", "rc_setup.rst"
   "R6", "5222470", "rlp_slice", "GDS", "+45.0", "0", "+3.5", "0", "0", "8,240", "rc_setup.rst"
   "R6", "5222470", "rlp_top", "GDS", "+40.0", "0", "+1.9", "0", "30", "68,694", "rc_setup.rst"
   "R7", "a692c96", "rlp_top", "sign-off on R3, stopped", "+24.9", "0", "+2.6", "--", "--", "--", "top_first_pass.rst"
   "R8", "5222470", "rlp_slice", "sign-off on R6: PASS", "+45.9", "0", "+3.2", "--", "0", "5,088", "excerpts/rlp_slice_R8.txt"
   "R9", "5222470", "rlp_top", "sign-off on R6, stopped after ir failed", "--", "--", "--", "--", "--", "--", "excerpts/rlp_top_R9.txt"
   "R10", "5222470", "both", "own checks on R6, flat", "+39.6", "0", "+1.9", "--", "--", "--", "correlation.rst, stage_margins.rst"
   "R11", "c517106", "rlp_top", "sign-off on R6: PASS", "+55.0", "0", "+2.7", "--", "0", "--", "excerpts/rlp_top_R11.txt"
   "R12", "e2a25fb", "both", "flat timing on R6, clock offset at the slice edges", "+39.6", "0", "+1.9", "--", "--", "--", "slice_edges.rst"
   "R13", "81c2ffd", "rlp_slice", "GDS, scan chains by clock gate", "+40.8", "0", "+5.5", "0", "0", "7,982", "scan_hold.rst"
   "R13", "81c2ffd", "rlp_top", "GDS, scan chains by clock gate", "+43.2", "0", "+2.0", "0", "30", "68,549", "scan_hold.rst"
   "R14", "8324c36", "both", "own checks on R13, flat", "+17.6", "0", "+2.0", "--", "--", "--", "scan_hold.rst, correlation.rst, stage_margins.rst"
   "R15", "6a0f735", "rlp_slice", "make signoff from a clean checkout: PASS", "+33.6", "0", "+7.3", "--", "0", "4,830", "excerpts/rlp_slice_R15.txt"
   "R15", "6a0f735", "rlp_top", "make signoff from a clean checkout: PASS", "+56.5", "0", "+3.1", "--", "0", "--", "excerpts/rlp_top_R15.txt"
   "R16", "c80e7fe", "both", "GDS and own checks after two refactors: same layouts as R13", "+17.6", "0", "+2.0", "0", "--", "--", "--"
   "R17", "c9ab080", "both", "probes of the port references on R13, hand-off SDC check, testbench runs R17a-R17d", "+32.8", "0", "+7.3", "--", "--", "--", "port_reference.rst, handoff.rst, arbiter_bound.rst"
   "R18", "fa2dbb1*", "both", "GDS, constraints read after the parasitics", "+34.9 / +41.4", "0", "+5.4 / +5.3", "0", "0 / 30", "--", "hold_cells.rst"
   "R19", "fa2dbb1*", "both", "GDS, estimates with the extraction rules", "+36.5 / +36.1", "0", "+7.8 / +4.5", "0", "0 / 30", "--", "hold_cells.rst"
   "R20", "--", "both", "hold-margin trials R20a-R20g on copies of the flow", "--", "--", "--", "0", "--", "--", "hold_cells.rst"
   "R21", "08895db", "both", "GDS, hold mended at failing ends; sign-off slack: slice hold -0.17 ps", "+52.2 / +52.7", "0", "-0.2 / +0.1", "0", "0 / 30", "--", "hold_cells.rst, slice_correlation.rst"
   "R22", "08895db", "both", "GDS, 3 ps routed hold margin; sign-off slack: top hold -0.39 ps", "+52.2 / +59.5", "0", "+2.0 / -0.4", "0", "0 / 30", "--", "hold_cells.rst"
   "R23", "6fed646", "both", "GDS, 6 ps routed hold margin; sign-off slack", "+52.2 / +57.4", "0", "+5.4 / +6.2", "0", "0 / 30", "--", "hold_cells.rst"
   "R24", "935fe91", "rlp_top", "supply grid trials R24a-R24i, ir, grid, routing and slack groups", "+36.5", "0", "+4.0", "0", "0", "--", "supply_grid.rst"
   "R25", "cf676c7", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+52.2", "0", "+5.4", "0", "0", "4,765", "excerpts/rlp_slice_R25.txt, slice_correlation.rst"
   "R25", "cf676c7", "rlp_top", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+55.3", "0", "+3.8", "0", "0", "4,005", "excerpts/rlp_top_R25.txt"
   "R26", "cf676c7", "rlp_top", "drc group with --seed 2 on the layout of R25: pass", "--", "--", "--", "--", "0", "--", "--"
   "R27", "7eb106e", "both", "GDS, hand-off SDC and its timing check, flat timing after a refactor: same layouts as R25", "+56.1", "0", "+5.8", "0", "0", "--", "--"
   "R28", "3fc5469", "both", "drc group with further seeds on the layout of R25: slice seeds 2 to 4 pass; top seeds 3 and 4 stopped", "--", "--", "--", "--", "0", "--", "--"
   "R29", "4cfc470", "both", "make signoff SIGNOFF_FLAGS=--record: both levels PASS, flat timing failed on the slice-edge clock offset", "+51.9 / +57.3", "0", "+5.2 / +5.3", "0", "0", "4,765 / 4,016", "slice_correlation.rst, slice_edges.rst"
   "R29a-d", "--", "both", "edge-strip trials on copies of the flow from the databases of R25", "--", "--", "--", "0", "--", "--", "slice_correlation.rst"
   "R30a-c", "--", "both", "trials of a mode for each corner on copies of the flow at 4cfc470", "--", "--", "--", "0", "0", "--", "port_reference.rst"
   "R31a-g", "--", "rlp_top", "trials of the slices' clocking on a copy of the flow from the databases of R29", "--", "--", "--", "0", "0", "--", "slice_edges.rst"
   "R32", "d23f417", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R32.txt"
   "R32", "d23f417", "rlp_top", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+33.1", "0", "+5.4", "0", "0", "4,010", "excerpts/rlp_top_R32.txt, slice_edges.rst"
   "R33", "d23f417", "both", "drc group with further seeds on the layouts of R32: slice seeds 2 to 13, top seeds 2 and 3, all pass", "--", "--", "--", "--", "0", "--", "README.md"
   "R34", "2773e7f", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R34.txt"
   "R34", "2773e7f", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS", "+33.1", "0", "+5.4", "0", "0", "4,010", "excerpts/rlp_top_R34.txt"
   "R35", "ebbb344", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, flow-1.0", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R35.txt"
   "R35", "ebbb344", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, flow-1.0", "+33.1", "0", "+5.4", "0", "0", "4,010", "excerpts/rlp_top_R35.txt"
   "R36", "ebbb344", "both", "probes of both timers' port slack on the layouts and SPEF of R35", "--", "--", "--", "--", "--", "--", "port_reference.rst"
   "R37", "--", "rlp_top", "trial of a mode for each corner at the top, from the databases of R35", "+55.8", "0", "+6.0", "0", "0", "--", "port_reference.rst"
   "R38", "1fd7182", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R38.txt"
   "R38", "1fd7182", "rlp_top", "make signoff SIGNOFF_FLAGS=--record from a clean checkout: PASS", "+58.8", "0", "+5.6", "0", "0", "4,009", "excerpts/rlp_top_R38.txt, port_reference.rst"
   "R39", "6e2ced1", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R39.txt"
   "R39", "6e2ced1", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS", "+58.8", "0", "+5.6", "0", "0", "4,009", "excerpts/rlp_top_R39.txt"
   "R40", "6e2ced1", "rlp_top", "drc group with --seed 2 and 3 on the layout of R39: pass", "--", "--", "--", "--", "0", "--", "--"
   "R41", "25810d7", "both", "layouts and records in the working build: DEF, GDS and netlists equal R39's", "--", "--", "--", "--", "--", "--", "correlation.rst, stage_margins.rst"
   "R42", "06bcb94", "both", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS; log lost with the machine", "+51.9, +58.8", "0", "+5.2, +5.6", "0", "0", "--", "--"
   "R43", "06bcb94", "both", "make signoff SIGNOFF_FLAGS=--release from a clean checkout, no lock beside it: PASS", "+51.9, +58.8", "0", "+5.2, +5.6", "0", "0", "4,765, 4,009", "--"
   "R44", "06bcb94", "rlp_top", "drc group with --seed 4 and 5 on the layout of R43: pass", "--", "--", "--", "--", "0", "--", "--"
   "R45", "06bcb94", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, flow-1.1", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R45.txt"
   "R45", "06bcb94", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, flow-1.1", "+58.8", "0", "+5.6", "0", "0", "4,009", "excerpts/rlp_top_R45.txt"
   "R46", "6c9ab81", "both", "layouts and records in the working build: DEF and GDS equal R45's", "--", "--", "--", "--", "--", "--", "correlation.rst, stage_margins.rst"
   "R47", "782ac56", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.0", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R47.txt"
   "R47", "782ac56", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.0", "+58.8", "0", "+5.6", "0", "0", "4,009", "excerpts/rlp_top_R47.txt"
   "R48", "fa2de45", "rlp_top", "ECO of release 1.1, then sign-off with --record in the working build: PASS", "+41.3", "0", "+5.6", "0", "0", "4,103", "eco.rst, excerpts/rlp_top_R48.txt"
   "R49", "fa99f8d", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.1", "+51.9", "0", "+5.2", "0", "0", "4,765", "excerpts/rlp_slice_R49.txt"
   "R49", "fa99f8d", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.1", "+41.3", "0", "+5.6", "0", "0", "4,103", "eco.rst, excerpts/rlp_top_R49.txt"
   "R50", "uncommitted", "both", "GDS with spare clusters over the placed cells: top reach 94.0 um", "+40.7", "0", "+6.1", "0", "0", "--", "spares.rst"
   "R51", "uncommitted", "both", "GDS with clusters beside pins and fixed sites: top reach 63.5 um", "+32.5", "0", "+6.1", "0", "0", "--", "spares.rst"
   "R52", "db34301", "both", "GDS with clusters over every row point: spare report passes", "+28.9", "0", "+6.1", "0", "0", "--", "spares.rst"
   "R53", "db34301", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record in the working build: PASS, slice correlation failed", "+29.2", "0", "+5.0", "0", "0", "4,849", "spares.rst"
   "R53", "db34301", "rlp_top", "make signoff SIGNOFF_FLAGS=--record in the working build: PASS", "+71.4", "0", "+4.0", "0", "0", "4,250", "spares.rst, excerpts/rlp_top_R53.txt"
   "R55", "a2d7cee", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record in the working build: PASS, every own check", "+46.5", "0", "+6.0", "0", "0", "4,868", "spares.rst, excerpts/rlp_slice_R55.txt"
   "R55", "a2d7cee", "rlp_top", "make signoff SIGNOFF_FLAGS=--record in the working build: PASS, every own check", "+72.3", "0", "+5.8", "0", "0", "4,238", "spares.rst, excerpts/rlp_top_R55.txt"
   "R56", "5004e2e", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.2", "+46.5", "0", "+6.0", "0", "0", "4,868", "spares.rst, excerpts/rlp_slice_R56.txt"
   "R56", "5004e2e", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.2", "+72.3", "0", "+5.8", "0", "0", "4,238", "spares.rst, excerpts/rlp_top_R56.txt"
   "R57", "b4c017d", "both", "layouts and records in the working build after dead lines left the spare stage: DEF, GDS, netlists and SPEF equal R56's", "--", "--", "--", "--", "--", "--", "correlation.rst, stage_margins.rst"
   "R58", "b199e67", "rlp_top_eco", "metal ECO, then signoff --record on the ECO level and its own checks in the working build: PASS", "+72.3", "0", "+5.5", "--", "0", "4,238", "metal_eco.rst, excerpts/rlp_top_eco_R58.txt"
   "R59", "1d15f44", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.3", "+46.5", "0", "+6.0", "0", "0", "4,868", "excerpts/rlp_slice_R59.txt"
   "R59", "1d15f44", "rlp_top", "the same: PASS, release 1.2's top rebuilt as the ECO's base", "+72.3", "0", "+5.8", "0", "0", "4,238", "excerpts/rlp_top_R59.txt"
   "R59", "1d15f44", "rlp_top_eco", "the same: PASS under the release bars; the spare report's self-test failed on a stale case", "+72.3", "0", "+5.5", "--", "0", "4,238", "metal_eco.rst, excerpts/rlp_top_eco_R59.txt"
   "R60", "e2a8b06", "both", "GDS of release 1.4's RTL with release 1.3's settings", "+39.6 / +33.7", "0", "+6.9 / +6.0", "0", "0 / 0", "--", "respin.rst"
   "R61", "e2a8b06", "both", "own checks on R60: RC correlation missed at both levels; slice sign-off without function checks: 21 passed", "+40.4 / --", "0", "+6.0 / --", "--", "0", "4,883", "respin.rst"
   "R62a-c", "--", "both", "trials of the slice's hold margin, the top's channel and track reserve on copies of the flow", "--", "--", "--", "0", "0", "--", "respin.rst"
   "R63", "cec607e", "both", "GDS and own checks: the top's RC correlation missed (12.54%)", "+54.2 / +22.9", "0", "+6.8 / +6.1", "0", "0 / 0", "--", "respin.rst"
   "R64a-e", "--", "rlp_top", "trials of the top's design margin and channel on copies of the flow", "--", "--", "--", "0", "0", "--", "respin.rst"
   "R65", "6bf67ec", "both", "GDS and every own check: pass; top sign-off without function checks failed sdc on a port name pattern", "+54.2 / +35.3", "0", "+6.8 / +6.1", "0", "0 / 0", "--", "respin.rst"
   "R66", "e99e8ae", "rlp_slice", "make signoff SIGNOFF_FLAGS=--record in the working build on R65's layouts: PASS, every own check", "+56.0", "0", "+6.2", "0", "0", "4,890", "respin.rst, excerpts/rlp_slice_R66.txt"
   "R66", "e99e8ae", "rlp_top", "make signoff SIGNOFF_FLAGS=--record in the working build on R65's layouts: PASS, every own check", "+35.5", "0", "+5.4", "0", "0", "6,320", "respin.rst, excerpts/rlp_top_R66.txt"
   "R67", "c7bb263", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.4", "+56.0", "0", "+6.2", "0", "0", "4,890", "respin.rst, excerpts/rlp_slice_R67.txt"
   "R67", "c7bb263", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.4", "+35.5", "0", "+5.4", "0", "0", "6,320", "respin.rst, excerpts/rlp_top_R67.txt"
   "R68", "edbf452", "rlp_slice", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.4", "+56.0", "0", "+6.2", "0", "0", "4,890", "respin.rst, excerpts/rlp_slice_R68.txt"
   "R68", "edbf452", "rlp_top", "make signoff SIGNOFF_FLAGS=--release from a clean checkout: PASS, release 1.4", "+35.5", "0", "+5.4", "0", "0", "6,320", "respin.rst, excerpts/rlp_top_R68.txt"

The DRC column counts the router's checker at the end of routing, and the
deck's markers for sign-off runs; R3's 31 and R6's 30 are spacing markers
between supply wires on M8 and M9, which the router leaves to the sign-off
DRC deck. Sign-off slack is the command's own, on extracted parasitics; the
slack of R7 is from a partial run of the same layout.
R10 and R14 are ``make -k reset-x scan-shift-rlp_slice scan-shift-rlp_top
routed-checks`` on R6 and R13, and their slack is the flat timing's. R15 is
``make signoff SIGNOFF_RECORD=--record`` in a fresh clone with an empty build
folder: it rebuilt both levels (the same layouts as R13), ran the whole
sign-off command on each level and then the project's checks and their
self-tests, all passing, and wrote runs/signoff.csv; runs/correlation.rst and
runs/stage_margins.rst are its regenerated records. R16 is ``make
gds-rlp_top`` and the project's checks with their self-tests at commit
c80e7fe, after the setup-after-hold repair moved into one procedure and the
two timing checks came to use one procedure for the clock pin: both levels' final DEF and netlist
are the same as R13's byte for byte, and every check gives R14's figures.
Only the run names in the generated records, which hash the layout stamps,
would change, so those records stay as R15 wrote them. From R18 on, a
pair of figures gives rlp_slice and then rlp_top; the slack of R21 to R23 is
sign-off's slack group on the layout in the build, and the DRC column the
router's count at the slice and at the top. R17 numbers the probes and checks
that ran on the layouts of R16, R20 and R24 the trials on copies of the flow,
each with its letter in its record. R18 and R19 ran on the working copy
that commit fa2dbb1 then took in, marked with an asterisk. R25 is ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder, which
now also builds the hand-off views, checks their timing, runs the testbench's
self-test and collects the flow release; all of it passed but the slice's
correlation record (``runs/slice_correlation.rst``), so the target ended in
an error, and it took 102 minutes. R26 is ``signoff run signoff/rlp_top.toml
--only drc --seed 2``, on the build whose DEF, GDS and netlists equal R25's
byte for byte; the deck ran on another draw of 198 of the die's 990 windows.
R27 is ``make gds-rlp_top handoff handoff-timing flat-timing`` after the
constraint reader and the SDC resolver came to use one query guard: both levels' DEF, GDS and netlists
and every hand-off SDC equal R25's, and the checks give R25's figures, its
slack being the flat timing's. R28 is ``signoff run signoff/LEVEL.toml
--only drc --seed N`` on the same layouts: each slice draw checks 36 of the
die's 153 windows, and seeds 2 to 4 passed; the top's seeds 3 and 4 had
checked 39 of their 198 windows each after 46 minutes beside the other runs
and were stopped, with no verdict. R29 is ``make signoff SIGNOFF_FLAGS=--record`` in the working build at
commit 4cfc470, started on a new machine with an empty build folder: both
levels passed the sign-off command and every own check passed but the flat
timing at SS, whose slice-edge clock offset was -45.3 ps against 40 ps. R29a
to R29d, R30a to R30c and R31a to R31g are trials on copies of the flow,
each in the record named in the last column; R30's and R31's were not
signed off. R32 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
of commit d23f417 with an empty build folder: it rebuilt both levels, its
slice equal to R29's byte for byte, signed off both (its clone had no
locked limits beside it, so its lock check gave N/A), and every own check
and self-test passed, in 40 minutes at 4 layout threads and 8 sign-off
jobs, on a faster machine than R25's. R33 is
``signoff run signoff/LEVEL.toml --only drc --seed N`` on layouts equal to
R32's byte for byte (the slice's from the working build of R29), slice
seeds 2 to 13 and top seeds 2 and 3, each clean. R34 is ``make signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 2773e7f, the release candidate, beside the
specification's lock: both levels passed with the release bars, the lock
and the record check (every figure as R32 wrote it), every own check and
self-test passed, in 46 minutes, and its DEF, GDS and netlists equal R32's
byte for byte. Its correlation and stage-margin records, committed, differ
from R32's only in the run names, which hash the layout stamps, and these
held the build folder's path through the technology set-up's RC file; its
collected flow release therefore counted 2 files changed against the
commit. Commit e0a72b3 removed that path; rebuilt in the working build, the
layouts stayed equal byte for byte, and the records it committed carry run
names that no longer depend on the build folder. R35 is the same command
in a fresh clone of commit ebbb344: both levels passed with the release
bars, the lock and the record check, every own check and self-test passed,
in 47 minutes, its DEF, GDS and netlists equal R32's byte for byte, its
regenerated records equal the committed ones, and its flow release counted 0
files changed; ebbb344 is tagged ``flow-1.0``. R36 is a set of probes on the
layouts of R35: the sign-off command's timer and the layout tool, each in a
session of SS alone on sign-off's own SPEF, report the worst port paths of
both levels. R37 is a trial on a copy of the flow at commit b007c8c with a
mode for each corner at the top, from the databases of R35; its figures are
the flow's final report at SS and its own checks', and it was not signed
off. R38 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 1fd7182, which made that change, beside the specification's lock: both
levels passed with the lock compared, every own check and self-test passed,
in 47 minutes, its slice equal to R32's and its top equal to R37's byte for
byte. R39 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 6e2ced1 beside the specification's lock, on a new machine with an
empty build folder: both levels passed with the release bars, the lock and
the record check, every own check and self-test passed, its regenerated
records equalled the committed ones and its flow release counted 0 files
changed, in 49 minutes. The build of R38 was lost with the earlier machine,
so its bytes could not be compared, but ``make pictures`` on the layouts of
R39 gave the committed pictures of R38 byte for byte. R40 is ``signoff run
signoff/rlp_top.toml --only drc --seed N`` on the layout of R39, seeds 2
and 3. R41 is the working build of commit 25810d7, which put the clock tree
stage's three loops over candidate clock nets into one procedure: both
levels' DEF, GDS and netlists equal R39's byte for byte, and the
correlation and stage-margin records it wrote differ only in their run
names, which hash the layout stamps. R42 is the release command in a fresh
clone of commit 06bcb94 beside the lock: both levels passed, every own check
and self-test passed, its DEF, GDS and netlists equalled R39's byte for
byte, its records equalled the committed ones and its flow release counted
0 files changed, in 42 minutes; the machine was then replaced, and its build
and log were lost before its excerpts were made. R43 repeats R42 on the new
machine in a clone without the lock beside it, so its lock check gave N/A;
everything else passed, with R39's figures, in 90 minutes beside the drc
runs of R44. R44 is ``signoff run signoff/rlp_top.toml --only drc --seed N``
on the layout of R43, seeds 4 and 5. R45 is R42 once more, beside the lock:
both levels passed with the release bars, the lock and the record check,
every own check and self-test passed, its regenerated records equalled the
committed ones, its flow release counted 0 files changed, and its DEF and
GDS equal R43's byte for byte; it took 121 minutes, beside R44's drc runs.
Commit 06bcb94 is the flow release ``flow-1.1``. R46 is the working build of commit
6c9ab81, which changed a comment in the layout scripts: both levels' DEF
and GDS equal R45's byte for byte, and the correlation and stage-margin
records it wrote differ only in their run names, which hash the stage
stamps. R47 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 782ac56, release 1.0, with an empty build folder and the
specification's lock beside it, on a new machine: both levels passed with
the release bars, the lock and the record check, with every figure of R45's
excerpts; every own check and self-test passed, the hand-off SDC timed both
levels as the flow's constraints do at every mode and corner, the
regenerated records equalled the committed ones (the clone's work tree was
clean after the run), and the flow release counted 0 files changed. It took
93 minutes, the first 18 of them beside two CI runs. R48 is ``make
eco-rlp_top`` in the working build of commit fa2de45, with every ECO stage
run again at 4 layout threads, followed by ``signoff run
signoff/rlp_top.toml --record``: the top of release 1.1 passed every check,
the frozen check against release 1.0's top among them (``eco.rst``). Its
first scan shift simulation of the ECO top failed for want of models of the
resized clock gates, which commit 424e2e0 added; the simulation then passed.
R49 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
fa99f8d, release 1.1, with an empty build folder and the specification's
lock beside it: both levels passed with the release bars, the lock and the
record check, every own check and self-test passed, the regenerated records
equalled the committed ones, the flow release counted 0 files changed, and
its ECO layout equals R48's byte for byte. It took 77 minutes, the first 19
of them beside a CI run, with 12 sign-off jobs. The area is the cell area that sign-off
reports (the top's standard cells alone from R25 on, its four slice macros
included before).

R50 to R55 are release 1.2 (``spares.rst``). R50 to R52 are layouts of both
levels in the working build, whose WNS and hold columns give the slice's
final report. R50 and R51 ran on trial versions of the spare stage that
were not committed. R53 signed off both levels, but the slice's RC correlation
missed its bounds on the input paths into the FIFO entries, which the
routed hold repair had changed. Commit a2d7cee repairs the slice's hold at
global routing instead, and R55 then passed both levels with every own check
and self-test, and wrote the records of release 1.2. The number R54 was not
used. R56 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 5004e2e, release 1.2, with an empty build folder and the
specification's lock beside it: both levels passed with the release bars,
the lock and the record check, every own check and self-test passed, the
regenerated records equalled the committed ones, the flow release counted
0 files changed, and both final layouts equal R55's byte for byte (DEF and
GDS). It took 89 minutes with 12 sign-off jobs, and a CI run of the same
commit passed beside it in 874 s.

R57 is the working build of the commit that took the backend settings and
the constraints, which it did not use, out of the spare stage, so that the
stage no longer reruns from placement when a backend setting changes. Both levels were laid out again and their final DEF, GDS, netlists
and SPEF equal R56's byte for byte. The correlation and stage-margin records
were written again from it, and differ from release 1.2's only in their run
names.

R58 is the working build of release 1.3's metal ECO (commit b199e67 and the
records and documents that followed it). The ECO stage, the sign-off of the
ECO level with --record, the mask list, the spare report, flat timing, scan
shift, the hand-off views with their timing check and the correlation record
of the 1.3 top ran there, with the first two versions of the patch, which
equiv refused, run on trial sign-offs before it (Release 1.3 run record,
section 2).

R59 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
1d15f44, release 1.3, with an empty build folder and the specification's lock
beside it. The slice, release 1.2's top and the ECO level each gave SIGNOFF
PASS under the release bars with the lock and record checks, and the base
top's final DEF matched R56's digest, so the ECO stage ran. Every own check
passed, and every self-test but one: the spare report's bad input of an undone
pin move still named _18776_, which the patch's last revision no longer moves,
and the report passed it. Commit 93e6d3e mends that case and the misnamed-row
case, after which make spare-report-selftest failed every bad input in the
working build.

R60 to R66 are release 1.4 (``respin.rst``), the layouts of RTL with the
bridge's response kept through a register reset, eight word credits for each
slice and ROW_ERROR. R60 used release 1.3's flow settings, and its own checks
in R61 found the RC correlation missed at both levels. R62a to R62c and R64a
to R64e were layouts of one level on copies of the flow with one setting
changed, and R63 the working build with the first two fixes, in which the
top still missed. R65 is the working build of commit 6bf67ec, whose layouts
passed every own check. Its sign-off of the top without the function checks
failed on a port name pattern of the new shift-mode entry, which commit
9bb6cab writes out. R66 is ``make signoff SIGNOFF_FLAGS=--record`` in the
working build of commit e99e8ae on the layouts of R65, with ``make bench``
beside it: both levels passed, every own check and self-test passed, and the
records were written.

R67 is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of commit
c7bb263, release 1.4, with an empty build folder and the specification's
lock beside it: both levels passed with the release bars, the lock and the
record check, every own check and self-test passed, the regenerated records
equalled the committed ones, the flow release counted 0 files changed, and
both final layouts equal R66's byte for byte (DEF and GDS). It took 67
minutes with 12 sign-off jobs, and a CI run of the same commit passed beside
it in 1,213 s.

R68 is the same release run on commit edbf452, which takes out of the
stage-margin record a sentence that still named release 1.2's layouts and
release 1.3's ECO, and out of the stage timing script the ECO's final-stage
override. Both levels passed with the release bars, every own check and
self-test passed, the records equalled the committed ones, the flow release
counted 0 files changed, and both final layouts equal R67's byte for byte. It
took 56 minutes.
