# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is ever expanded into rows. The block is one top level, `rlp_top`, with
four copies of one hardened partition, `rlp_slice`, and twelve SRAMs.

![rlp_top, routed](doc/images/rlp_top.png)

The picture is the routed top level (`make pictures`, layout of run R13): the
lookup SRAMs and the register block in the west column, the four partitions
two by two around the central channel, and the page-write port on the east
edge.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its measured result and
the run behind it; runs are listed in `runs/README.rst`.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R15 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +33.6 ps | +56.5 ps | R15 |
| Hold, worst corner | slack >= 0 | +7.3 ps | +3.1 ps | R15 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R15 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +17.6 ps, hold +2.0 ps | R14 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | -28.7 ps worst (SS) | R14 |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R15 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R15 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% (VSS), 0.24% (VDD) | 2.45% (VSS), 2.00% (VDD) | R15 |
| Power, workload at SS | estimate | 20.2 mW | 113.7 mW (slices included) | R15 |
| SLVT share | <= 28% | 0.7% | 2.0% | R14 |
| Starting utilization | 54% | 54.00% | -- | R14 |
| Plain channel width | <= 12 um | -- | 11.93 um | R14 |
| Top outline | about 2:1 | -- | 440.3 x 212.2 um (2.07:1) | R14 |
| Scan chains | 8 per slice within 5%; 3 + 1 at the top | 8 chains, 0.09% apart | 3 clk_core (0.05% apart), 1 clk_reg | R14 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 1.29% mean, 5.74% worst | 0.85% mean, 4.25% worst | R14 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,544 fail | 0 of 13,984 fail | R14 |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.2% | R15 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 18 of 20 | R15 |
| Placed instances | about 108,000 planned | 22,900 | 25,747 own | R13 |

The placed count of the whole block is 117,347 (four slices and the top's
own cells), against the 108,000 that the plan estimated. The trial synthesis
set WRITERS to 12, the count nearest the plan, and the specification's
section 9 carries the corrected size. The count was 138,419 until run R13,
which stitched the scan chains clock gate by clock gate and so removed most
of the hold delay cells on scan inputs (`runs/scan_hold.rst`). The SRAM timing and power views are
abstract models, so the power and IR figures are estimates.


## What is closed and what is open

Both levels are signed off. Run R15 is `make signoff SIGNOFF_RECORD=--record`
from a clean checkout of commit 6a0f735: it rebuilt both levels from the RTL to
GDS (layouts equal to those of run R13), ran the whole sign-off command on
rlp_slice and then on rlp_top, each ending in SIGNOFF PASS, and ran the
project's own checks and their bad-input self-tests, all passing, in 85
minutes at 4 layout threads and 8 sign-off jobs. It wrote the main figures to
`runs/signoff.csv` (committed), so a later `make signoff` checks them. Short
excerpts of both runs are in `runs/excerpts/`. The earlier layouts of run R6
were signed off too (R8 and R11) and are replaced. Two later refactors of the
layout and check scripts (run R16, commit c80e7fe) left both levels' DEF and
netlist the same byte for byte and every own check at the same figures.

The RTL is frozen at commit 709ffe6, the last change to rtl/. A later RTL
change needs a reason from a report, a review or a failing test.

No item is open in `signoff/pending`, and the file is gone. The one that
stood there, the clocking rule at the slice edges (design review DR-19), was a
fault of the project's flat-timing check: it read the launching register's
clock arrival at the register's output pin, which adds the clock-to-output
delay (67 to 75 ps at SS). Read at the clock pins (run R12 on the R6 layouts),
the registers on the two sides of every slice edge were clocked within
10.7 ps of each other; on the R13 layouts they are within 28.7 ps (R14, R15),
against the specification's 40 ps, and the check now fails an edge whose
offset is larger.

These points are known and left as they are:

- The block has 117,347 placed instances against the planned 108,000, with
  WRITERS at its lowest accepted value of 12 (trial synthesis record).
- The top's static drop on VSS is 2.45% against its 2.5% share (R15), with a
  35 um bump grid for each supply; the chip's bump plan must give that
  density (integration notes, section 8).
- The top keeps 2,934 hold delay cells, nearly all on the paths from the
  slices' word outputs into its merge buffers, where both registers are
  clocked together and the data path is short. Clocking the merge buffers
  earlier would save most of them at the cost of setup on those paths and of
  the slice-edge rule; it was not done.
- The flow's repair sessions load SS and FF together, and the port budgets'
  reference register, which the constraints take at the mean clock arrival,
  is then another one than in a session of one corner: the slice's input
  paths read +40.8 ps there and +26.8 ps with one corner (run R13). Sign-off,
  one corner at a time, judges them.
- The top leaves 30 spacing markers between its VDD and VSS straps on M8 and
  M9 for the DRC deck to judge (the router does not).
- Mutant survivors that no port can show remain: at the slice, the write
  arbiter's and the drain's turn order (the order of words of different
  partitions is free), the drain's output register reset (the merger is in
  reset on the same edge), a packing slot that loads an unchanged value, and
  extra SRAM reads that no output uses; at the top, the bridge capture gate's
  test enable and the request synchronizer's reset. Both levels pass the
  mutant bars.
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
