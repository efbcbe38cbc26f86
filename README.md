# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is ever expanded into rows. The block is one top level, `rlp_top`, with
four copies of one hardened partition, `rlp_slice`, and twelve SRAMs.

Release 1.1 adds two counters of the page-write port, PAGE_WORDS and
PAGE_STALLS, to the core registers, as a functional ECO on the routed top of
release 1.0: the slices are release 1.0's layouts byte for byte, and every
placed cell of release 1.0's top that the ECO did not remove keeps its place.
This is release 1.1 of the block: commit fa99f8d, released by run R49,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
with the specification's lock compared, which passed at both levels
(section Releases). Release 1.0 is commit 782ac56, released by run R47.

![rlp_top, routed](doc/images/rlp_top.png)

The picture is the routed top level of release 1.1 (`make pictures`, layout
of run R48, which R49 built again byte for byte): the lookup SRAMs and the register block in the west column, the
four partitions two by two around the central channel, and the page-write
port on the east edge.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its measured result and
the run behind it; runs are listed in `runs/README.rst`. Run R49 is the
release run of release 1.1 at commit fa99f8d. Its layouts are those of run
R48 byte for byte, the ECO's sign-off of the top with `--record`, which wrote
the top's rows of `runs/signoff.csv`, and its record check found every main
figure as R48 wrote it. The slice is release 1.0's layout, whose release run
is R47. Rows naming R47 give figures that the ECO leaves unchanged and that
R49's reports do not print again.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R49 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +51.9 ps | +41.3 ps | R49 |
| Hold, worst corner | slack >= 0 | +5.2 ps | +5.6 ps | R49 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R47 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +12.6 ps, hold +6.0 ps | R48, R49 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | -32.6 ps (SS) | R48, R49 |
| Port slack, flow against sign-off | the same reference register | inputs within 0.1 ps | inputs within 1.3 ps; outputs see below | R38 (earlier run) |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R47 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R47 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% (VSS), 0.24% (VDD) | 1.49% (VSS), 1.48% (VDD) at 50 um bumps | R49 |
| Power, workload at SS | estimate | 19.7 mW | 112.5 mW (slices included) | R49 |
| Die area | goal 14,800 and 94,400 um2 | 14,658 um2 | 93,432 um2 | R47 |
| Hold delay cells | -- | 107 | 579 | R49 |
| Router markers after routing | none | 0 | 0 | R47 |
| SLVT share | <= 28% | 1.3% | 3.6% | R47, R48 |
| Starting utilization | 54% | 54.00% | -- | R47 |
| Plain channel width | <= 12 um | -- | 11.93 um | R47 |
| Top outline | about 2:1 | -- | 440.3 x 212.2 um (2.07:1) | R47 |
| Scan chains | 8 per slice within 5%; 3 + 1 at the top | 8 chains, 0.09% apart | 3 clk_core (3.6% apart), 1 clk_reg | R49 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 2.11% mean, 8.57% worst | 0.78% mean, 8.25% worst (the flow's stages of release 1.0's top) | R49 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,544 fail | 0 of 13,984 fail | R47 |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.2% | R47 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 19 of 20 | R47 |
| Placed instances | about 108,000 planned | 22,149 | 23,787 own | R38, R49 |

The placed count of the whole block is 111,571 (four slices and the top's
own cells), against the 108,000 that the plan estimated; it was 138,419 before
the scan chains were stitched clock gate by clock gate (run R13) and 117,347
before the hold repair changes of runs R18 to R23. The trial synthesis set
WRITERS to 12, the count nearest the plan, and the specification's section 9
carries the corrected size. The SRAM timing and power views are abstract
models, so the power and IR figures are estimates.

## Releases

The repository's text is the release record: git tags do not travel with
the branch (`flow-1.0` was once missing from a later checkout and had to be
set again), so a release is named here and in `doc/flow_release.rst` by its
commit and the run that released it. Tags of the same names may be set as
well, but no document, script or check depends on one.

| Release | Commit | Release run | What it holds |
|---|---|---|---|
| v1.1 | fa99f8d | R49 | the block with the page-port counters, by functional ECO on release 1.0's top: both levels signed off, hand-off views, flow release collected with 0 files changed |
| v1.0 | 782ac56 | R47 | the block: both levels signed off, hand-off views, flow release collected with 0 files changed |
| flow-1.0 | ebbb344 | R35 | the technology set-up and its records, collected with 0 files changed |
| flow-1.1 | 06bcb94 | R42, R45 | the same, after the top's corner modes and the clock tree script's procedure for candidate clock nets |

Release 1.1 of the block is commit fa99f8d. Its release run R49, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with the
specification's lock compared and an empty build folder, passed at both levels under the release bars, with the lock and record
checks passing, in 77 minutes. Every own check and self-test passed, among
them the scan shift simulation, flat timing and the chain check on the
ECO top, the hand-off SDC timed both levels as the flow's constraints do at
every mode and corner, the regenerated records equal the committed ones
(the clone's work tree was clean after the run), and the flow release
counted 0 files changed. Its ECO layout equals that of R48 byte for byte,
and its base layouts equal release 1.0's. The excerpts of both reports are
`runs/excerpts/rlp_slice_R49.txt` and `runs/excerpts/rlp_top_R49.txt`, and
the ECO's frozen figures and the comparison with release 1.0 are in
`runs/eco.rst`.

Release 1.0 of the block is commit 782ac56. Its release run R47, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of it with the
specification's lock compared, passed at both levels under the release
bars, with every own check and self-test passing, the regenerated records
equal to the committed ones and a flow release of 0 changed files; the
excerpts of both reports are `runs/excerpts/rlp_slice_R47.txt` and
`runs/excerpts/rlp_top_R47.txt`. The earlier release runs of the same
layouts passed both levels: R34 (2773e7f), whose collected flow release
counted 2 files changed, the correlation and stage-margin records, whose run
names then held the build folder's path (removed from the technology set-up
in e0a72b3, layouts unchanged byte for byte); R35 (ebbb344); R39 (6e2ced1);
R42 (06bcb94, log lost with an earlier machine before its excerpts were
made); R43 (06bcb94, no lock beside the clone, so its lock check gave N/A);
and R45 (06bcb94).

## Release 1.1

Release 1.1 adds PAGE_WORDS (0x26) and PAGE_STALLS (0x27) to the core
registers (interface description, section 6.1; integration notes, section
10). The events are taken from flops that page_ready already drives, so
page_ready and page_valid carry the loads of release 1.0, and reach the
counters four clk_core edges after the port, with the counters' clear
delayed as much. The model and the testbench count both registers, and a
new testbench run covers bursts that end, stalls after transfers, page_ready
toggling every cycle, long stalls and CLEAR during traffic and stalls. The
findings ECO-01 to ECO-05 of the release's plan stand in the review table
with their tests.

The change is a functional ECO on release 1.0's routed top (`runs/eco.rst`).
The ECO stage copies the fan-in cones of the 78 new registers and of the
bridge's response register from the new RTL's netlist, removes the 390
cells left without a load, places the new cells with every start cell
locked, gives the new scan flops nine leaf clock buffers of their own and
splices them into the three clk_core chains, routes incrementally, repairs
every endpoint and fills. Run R48 (`make eco-rlp_top`, then the whole
sign-off command on the top with `--record`, in the working build at commit
fa2de45) passed every check of the top, among them the frozen check
against release 1.0's final DEF, which kept ports, pins, pin order,
outline, placement and clock tree with the ECO's cells, the new registers
and the removed cells excepted by name (1,202 cells added, 390 removed, none resized
or moved, 3,092 nets rerouted). The top's worst
setup path at SS is now a new read path of the core registers, at +41.3 ps
against release 1.0's +58.8 ps on page_ready, whose path keeps its slack.

## What is closed and what is open

Both levels pass the sign-off command in run R38, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 1fd7182, with the
specification's lock compared, in 47 minutes at 4 layout threads and 8
sign-off jobs. R38 rebuilt both levels from the RTL to GDS, ran the whole
sign-off command on rlp_slice and then on rlp_top, ran the project's own
checks and their bad-input self-tests, built the hand-off views and checked
their timing, and collected the flow release. It wrote the main figures to
`runs/signoff.csv`. Every one of the project's own checks passed, every
bad-input self-test failed as it must, and the hand-off SDC timed both levels
as the flow's constraints do at every mode and corner. Nothing stands in
`signoff/pending`. Short excerpts of the runs are in `runs/excerpts/`, for
R32, R34, R35, R38, R39, R45 and R47. The earlier release runs R34 and R35 (commits 2773e7f
and ebbb344) passed the release bars on the layouts of R32, whose slice R38
repeats byte for byte. The release runs after R38 passed on its layouts:
R39 at commit 6e2ced1 in 49 minutes, and R45 at commit 06bcb94, the
flow-1.1 release, in 121 minutes beside further DRC runs, both on a new machine
with an empty build folder, with every own check and self-test passing, the
regenerated records equal to the committed ones and a flow release of 0
changed files. Release 1.0's own release run, R47 at commit 782ac56,
passed in the same way, in 93 minutes (section Releases). Commit 25810d7 put the clock tree stage's three loops over
candidate clock nets into one procedure; the layouts stayed equal byte for
byte (run R41).

The RTL of release 1.0 was frozen at commit 709ffe6. Release 1.1 changes it
once, at commit aa108cc, for the page-port counters that the accelerator
needs to measure how far the NoC bridge holds the page-write port back, and
no other change rides with it. A later RTL change needs a reason from a
report, a review or a failing test.

The work after run R35 closed this point:

- Port references at the top: the top's repair sessions loaded SS and FF in
  one mode, and the constraints then took a port reference register other
  than each corner's own. On the layouts of R35 they read the page outputs
  5.2 ps below a session of SS alone, but the page inputs 0.8 ps above it.
  The top's sessions after the clock tree now give each corner a mode of its
  own (`corner_mode_levels` in `flow/backend.cfg`), and in R38 the repair
  sessions, the final report, a session of one corner and flat timing read
  every page port alike at SS and FF. The top also came out better: its
  worst page input path lost a hold delay cell, sign-off setup rose from
  +33.1 to +58.8 ps, hold delay cells fell from 586 to 528 and the
  correlation worst from 9.57% to 8.25% (`runs/port_reference.rst`,
  section 6). The slice keeps one mode, whose reading is within 0.9 ps of
  the one-corner figures and always below them.

The work after run R25 closed these points:

- RC correlation of the slice: its worst paths were input paths whose
  port-buffer nets ran along the die's bottom edge, in the 1.08 um strip
  between the die and the core, with no neighbours. From global routing on,
  each edge strip is closed to the layers that run along it, with gaps at the
  pins, and the slice meets the bound (8.57% worst against 29.05% in R25;
  `runs/slice_correlation.rst`).
- Slice-edge clocking: the top's tree had balanced each slice's clock pin by
  the insertion delay of its latest register, and in run R29 the slices' input
  edges were 41 to 45 ps apart, beyond the 40 ps of the specification's
  section 5.2. The clock tree stage now takes the slice pins off the net and
  connects each where its registers come midway between the top's registers
  at its two edges: -31.9 ps at the worst edge, and 586 hold delay cells at
  the top against 743 (`runs/slice_edges.rst`).

The work after run R15 closed these points:

- Port references: the flow read its constraints before the parasitics, so
  the constraints picked the port budgets' reference register on bare pins,
  and the slice's inputs read +40.8 ps in the flow against +33.6 ps in
  sign-off. Every session now reads the parasitics first, flat timing reads
  the top's hand-off SDC of its corner, and inputs agree within 1.6 ps among
  all timers (`runs/port_reference.rst`).
- Hold cells: 2,934 at the top and 911 in each slice became 503 and 112 in
  R25, 586 and 107 in R32. The estimates on global routes put the clock nets
  1.6 times slower than extraction, most at the merge buffers' gated
  branches, and a 6 ps margin there padded paths that met hold once routed.
  The estimates now take the extraction rules, and hold is repaired on global
  routes only where it fails and on extracted wires with a 6 ps margin at the
  ends that miss it (`runs/hold_cells.rst`).
- Supply grid: M8 and M9 straps of 2.0 um at a 7.2 um pitch, drawn to the
  LEF's wide-metal spacing, take the top's drop from 2.45% at 35 um bumps to
  1.49% (VSS), 1.48% (VDD) at 50 um, and the router ends at 0 markers at both
  levels (`runs/supply_grid.rst`, integration notes section 8).
- Arbiters: the specification's section 3.8 states how long a pending word
  or a non-empty ring can wait, the testbench checks it, and `make
  bench-selftest` shows the checks fail on three unfair turn-takings
  (`runs/arbiter_bound.rst`).
- Hand-off: self-contained SDC for each mode and corner, a netlist with the
  physical cells, and a check that the hand-off SDC times both levels as the
  flow's constraints do (`runs/handoff.rst`); the flow release is collected
  by `make flow-release` (`doc/flow_release.rst`).

These points are open:

- Output budgets read differently in the two timers (a tool difference):
  the sign-off command's timer takes an output's reference register on the
  data's own side of the clock, late for setup and early for hold, with no
  credit for the common tree, and the layout tool on the opposite side with
  credit. On the same layout and SPEF, sign-off reads every output budget of
  both levels 28 to 37 ps more generously (run R36; on the layouts of R38
  the top's page outputs read +76.7 ps in sign-off against +55.8 ps in every
  other session). The two also pick different registers among those within
  0.1 ps of the mean arrival. Inputs agree within 1.3 ps. The project's flat
  timing, in the layout tool, times the top's ports and the slices' edges
  with the cautious reading and stands in for sign-off's output figures; no
  pending row is written, since nothing fails either way
  (`runs/port_reference.rst`, section 5; integration notes, section 2).
- The correlation bound is met with little room: 8.57% at the slice and 8.25%
  at the top, both on short input paths, where the detailed router takes a
  long net to a higher layer than global routing had, or the routed repair
  adds a hold cell that global routing did not time.
- The slice-edge offset is not centred: -31.9 ps on the input edges and +4 to
  +8 ps on the output edges, since the clock tree stage's estimates put the
  top's long branches earlier than the final extraction does.
- The block has 111,571 placed instances against the planned 108,000, with
  WRITERS at its lowest accepted value of 12 (trial synthesis record).
- Mutant survivors that neither a port nor a stated bound can show remain
  (`runs/arbiter_bound.rst`, table 4): at the slice, the write arbiter's turn,
  whose bound the project's own testbench runs check inside the slice, the
  drain pick's reset, a packing slot that loads an unchanged value, and extra
  SRAM reads that no register takes; at the top, the write arbiter's turn of
  one slice, the bridge capture gate's test enable and the request
  synchronizer's reset. Both levels pass the mutant bars.
- DRC windows: the sign-off command's ASAP7 deck checks, in each run, 36
  windows of 10 um or a fifth of the die's windows, whichever is more
  (`signoff help decks`, section ASAP7): 36 of the slice's 153 windows and
  198 of the top's 990, as each run's report states. Its drc pass in the
  release run is the sign-off. A draw does not reach every window, and no
  own DRC stands beside the command's. Further seeds were run on the
  released layouts, all clean (run register, `runs/README.rst`): on the
  slice, whose layout has not changed since run R32, seeds 2 to 13 (run
  R33) beside the default draw of every sign-off run since R32; on the top,
  whose layout has not changed since run R38, seeds 2 and 3 (run R40) and
  seeds 4 and 5 (run R44) beside the default draw of every sign-off run
  since R38. The reports state how many windows a draw checks, not which,
  and the project keeps no count of the windows that the draws reached
  together. The windows that the draws cut out fell far more often where
  signal wires are dense; placed by a scratch script that is not committed,
  they left unreached the slice's two SRAM columns and its upper edge, and
  at the top most of the area over the slices, whose layouts the slice's
  own runs check, and over the lookup SRAMs.
- Power and IR figures rest on the SRAMs' abstract models and are estimates.
- Release 1.1's ECO leaves less setup room at the top: +41.3 ps in sign-off
  and +12.6 ps in the layout tool at SS, on a new read path from a page
  counter's carry flop to the bridge's response register, against the
  route stage's 5 ps margin (`runs/eco.rst`, section 4).
- The sign-off testbench cannot see at which clk_core edge a CLEAR takes
  effect, since it may not reach inside the design. It accepts the first
  edge within the access that explains both page counters, so a clear one
  edge early or late inside that access passes sign-off. Only the simulator
  runs (`make bench`), with a probe on the core side of the bridge, check
  the exact edge, and `make bench-selftest` shows that they fail on a clear
  one edge early.
- The ECO's router moved the wires of 718 nets whose pins did not change, 21
  of them clock nets. The frozen check keeps the clock tree's cells, places
  and sinks, not its wires, and the old core-register flops are clocked up
  to 10.4 ps later than in release 1.0 at SS, measured on the final
  databases in the layout tool; their hold margin rose (`runs/eco.rst`).
- Of the ECO stage's own guards, only the cone check was run on a bad input
  (`make eco-selftest`). Its checks that no start cell moved and that the
  traced chains are whole and balanced were not, and the frozen check and
  the scan shift simulation test the same properties on their own.


## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

`.ci/run` installs the apt packages it lacks and the test packages into a
virtual environment of its own, which sees the system's packages, so that it
also runs where the system Python is externally managed (PEP 668). From
clean clones of commit 782ac56 it passed in the machine's environment with
an empty HOME (17 min 47 s) and under `env -i` with an empty HOME, on the
system's Python 3.13 (17 min 28 s).

It runs the model's unit tests, the technology set-up check, the sign-off
command's lock, design, bench and mutant checks at both levels, the partition
through synthesis, floorplan, scan insertion and global placement with its
checks and an equivalence proof, and the early sign-off of both levels.

`make signoff` rebuilds every level from the RTL to GDS, the top from
release 1.0's RTL, takes the top through the ECO of release 1.1
(`runs/eco.rst`), runs the sign-off command on the partition and then on
the top, runs the project's own checks
and their bad-input self-tests, builds the hand-off views and checks their
timing, and collects the flow release. `SIGNOFF_FLAGS` goes to the sign-off
command: after a change that moves the main figures, `make signoff
SIGNOFF_FLAGS=--record` writes them to `runs/signoff.csv`, which is then
committed, and a later run fails its record check if they move by more than
2%; `--release` applies the release bars.

`make handoff` collects the hand-off views of both levels under
`build/handoff/`: GDS, DEF, LEF, Liberty at SS, TT and FF, the final netlist
and one with the physical cells for LVS, SPEF, the scan chains, and a
self-contained SDC for each mode and corner. `make handoff-timing` times both
final databases with the hand-off SDC and SPEF against the flow's own
constraints and fails beyond 1 ps. `make flow-release` collects the
technology set-up, its cell lists, RC tables, margin table and correlation
record with the tools' versions under `build/flow-release/`
(`doc/flow_release.rst`). `make bench` runs every testbench run in the
simulator, and `make bench-selftest` runs it on three unfair turn-takings
and two wrong page counters that it must fail.

The top's base netlist is synthesized from release 1.0's RTL, which the
synthesis rule takes from commit 782ac56 with `git archive`, so `make
signoff` needs a clone that holds that commit (`tools/README.rst`). `make
ci` does not.

The build folder `build/` may be a link to a larger disk. Every stage writes
a content stamp, so a stage is redone only when the content of its inputs
changes.

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/` names
and describes (`tools/README.rst`), with Verilator, OpenROAD and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; sizes in `rtl/rlp_pkg.sv` |
| `tb/`, `model/` | the self-checking testbench, SRAM models and the Python reference model |
| `doc/` | specification (`plan.rst`), interface description, review table, integration notes |
| `flow/` | technology set-up, constraints by mode, layout stages, layout checks |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `tests/` | the project's own checks and their test cases |
| `runs/` | the table of runs and a record of each run that decided something |
