# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is ever expanded into rows. The block is one top level, `rlp_top`, with
four copies of one hardened partition, `rlp_slice`, and twelve SRAMs.

![rlp_top, routed](doc/images/rlp_top.png)

The picture is the routed top level (`make pictures`, layout of runs R32,
R34 and R35, equal byte for byte): the
lookup SRAMs and the register block in the west column, the four partitions
two by two around the central channel, and the page-write port on the east
edge.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its measured result and
the run behind it; runs are listed in `runs/README.rst`. Run R35 is `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit ebbb344, the
release commit of the flow, with the specification's lock compared and the
figures held to `runs/signoff.csv`. It gave the same layouts, byte for byte,
and the same figures as run R32, `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit d23f417, which wrote that file, and as the release
run R34 of commit 2773e7f.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R35 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +51.9 ps | +33.1 ps | R35 |
| Hold, worst corner | slack >= 0 | +5.2 ps | +5.4 ps | R35 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R35 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +31.6 ps, hold +5.9 ps | R35 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | -31.9 ps (SS) | R35 |
| Port slack, flow against sign-off | the same reference register | inputs within 0.1 ps | inputs within 1.3 ps | R35 |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R35 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R35 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% (VSS), 0.24% (VDD) | 1.49% (VSS), 1.48% (VDD) at 50 um bumps | R35 |
| Power, workload at SS | estimate | 19.7 mW | 112.3 mW (slices included) | R35 |
| Die area | goal 14,800 and 94,400 um2 | 14,658 um2 | 93,432 um2 | R35 |
| Hold delay cells | -- | 107 | 586 | R35 |
| Router markers after routing | none | 0 | 0 | R35 |
| SLVT share | <= 28% | 1.3% | 3.1% | R35 |
| Starting utilization | 54% | 54.00% | -- | R35 |
| Plain channel width | <= 12 um | -- | 11.93 um | R35 |
| Top outline | about 2:1 | -- | 440.3 x 212.2 um (2.07:1) | R35 |
| Scan chains | 8 per slice within 5%; 3 + 1 at the top | 8 chains, 0.09% apart | 3 clk_core (0.05% apart), 1 clk_reg | R35 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 2.11% mean, 8.57% worst | 0.88% mean, 9.57% worst | R35 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,544 fail | 0 of 13,984 fail | R35 |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.2% | R35 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 19 of 20 | R35 |
| Placed instances | about 108,000 planned | 22,149 | 23,094 own | R35 |

The placed count of the whole block is 111,690 (four slices and the top's
own cells), against the 108,000 that the plan estimated; it was 138,419 before
the scan chains were stitched clock gate by clock gate (run R13) and 117,347
before the hold repair changes of runs R18 to R23. The trial synthesis set
WRITERS to 12, the count nearest the plan, and the specification's section 9
carries the corrected size. The SRAM timing and power views are abstract
models, so the power and IR figures are estimates.

## What is closed and what is open

Both levels pass the sign-off command with the release bars in run R35,
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
ebbb344, in 47 minutes, as they did in run R34 of commit 2773e7f; both
repeated run R32, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout
of commit d23f417. R32 rebuilt
both levels from the RTL to GDS, ran the whole sign-off command on rlp_slice
and then on rlp_top, ran the project's own checks and their bad-input
self-tests, built the hand-off views and checked their timing, and collected
the flow release, in 40 minutes at 4 layout threads and 8 sign-off jobs. It
wrote the main figures to `runs/signoff.csv`. Short excerpts of both runs are
in `runs/excerpts/`, for R32, R34 and R35. In each, every one of the project's own checks passed, every
bad-input self-test failed as it must, and the hand-off SDC timed both levels
as the flow's constraints do at every mode and corner. Nothing stands in
`signoff/pending`. The builds of R32, R34 and R35 equal the layouts in the
working build byte for byte (DEF, GDS and netlists). CI (`.ci/run`) passed on
commit ebbb344 from a clean clone with an empty HOME in 10 minutes.

The RTL is frozen at commit 709ffe6, the last change to rtl/. A later RTL
change needs a reason from a report, a review or a failing test.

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

- The flow's repair sessions load SS and FF together, and the constraints then
  take another port reference register than a session of one corner: on the
  final layouts the top's page outputs read +56.8 ps there, +62.0 ps with SS
  alone (flow report, flat timing and hand-off SDC) and +94.2 ps in sign-off,
  whose timer also reads an output's reference more generously than the layout
  tool. The flow is the most cautious of the three and never works against a
  better figure than sign-off's. A mode for each corner in the repair sessions
  gave each corner its own reference (trial R30a), but its slice then missed
  the correlation bound (10.11%), and it was not taken
  (`runs/port_reference.rst`).
- The correlation bound is met with little room: 8.57% at the slice and 9.57%
  at the top, both on short input paths, where the detailed router takes a
  long net to a higher layer than global routing had, or the routed repair
  adds a hold cell that global routing did not time.
- The slice-edge offset is not centred: -31.9 ps on the input edges and +4 to
  +8 ps on the output edges, since the clock tree stage's estimates put the
  top's long branches earlier than the final extraction does. The top's
  sign-off setup slack fell from +57.3 ps (R29) to +33.1 ps with the new tree,
  on an input path from `page_ready`.
- The block has 111,690 placed instances against the planned 108,000, with
  WRITERS at its lowest accepted value of 12 (trial synthesis record).
- Mutant survivors that neither a port nor a stated bound can show remain
  (`runs/arbiter_bound.rst`, table 4): at the slice, the write arbiter's turn,
  whose bound the project's own testbench runs check inside the slice, the
  drain pick's reset, a packing slot that loads an unchanged value, and extra
  SRAM reads that no register takes; at the top, the write arbiter's turn of
  one slice, the bridge capture gate's test enable and the request
  synchronizer's reset. Both levels pass the mutant bars.
- DRC windows: the deck checks 36 of the slice's 153 windows of 10 um and 198
  of the top's 990 in a run, drawn by seed and far more often where signal
  wires are dense. The draws of run R32 and the further seeds of run R33
  (slice seeds 2 to 13, top seeds 2 and 3), all clean, reached 105 of the
  slice's windows and 367 of the top's. Not reached: at the slice the windows over
  the two SRAM columns and along the upper edge, at the top most windows
  over the slices, whose layouts the slice's own runs check, and over the
  lookup SRAMs. The slice's last six draws added 6 windows between them,
  and a slice run takes about 7 minutes and a top run 45 here, so checking
  every window once by further seeds was not done.
- Release 1.0 is not made, and its tag `v1.0` is not set: the release runs
  R34 and R35 passed at both levels, but the release also asks that the DRC deck
  has checked every window of both dies once, which the draws above do not
  reach. In R34 the collected flow release counted 2 files changed against
  the commit, the correlation and stage-margin records that the run had
  regenerated with run names that held the build folder's path; the next
  commit (e0a72b3) removed the path from the technology set-up, with the
  layouts unchanged byte for byte. The flow release, which has no DRC bar,
  is tagged `flow-1.0` on commit ebbb344, whose release run R35 collected it
  with 0 files changed (`doc/flow_release.rst`).
- Power and IR figures rest on the SRAMs' abstract models and are estimates.


## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is

    make ci

It runs the model's unit tests, the technology set-up check, the sign-off
command's lock, design, bench and mutant checks at both levels, the partition
through synthesis, floorplan, scan insertion and global placement with its
checks and an equivalence proof, and the early sign-off of both levels.

`make signoff` rebuilds every level from the RTL to GDS, runs the sign-off
command on the partition and then on the top, runs the project's own checks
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
that it must fail.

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
