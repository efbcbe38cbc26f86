# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is ever expanded into rows. The block is one top level, `rlp_top`, with
four copies of one hardened partition, `rlp_slice`, and twelve SRAMs.

![rlp_top, routed](doc/images/rlp_top.png)

The picture is the routed top level (`make pictures`, layout of run R6): the
lookup SRAMs and the register block in the west column, the four partitions
two by two around the central channel, and the page-write port on the east
edge.

## Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its measured result and
the run behind it; runs are listed in `runs/README.rst`.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R8, R11 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +45.9 ps | +55.0 ps | R8, R11 |
| Hold, worst corner | slack >= 0 | +3.2 ps | +2.7 ps | R8, R11 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R8, R11 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +39.6 ps, hold +1.9 ps | R10 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | -10.7 ps worst (SS) | R12 |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R8 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R8 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% | 2.42% (VSS), 1.97% (VDD) | R8, R11 |
| SLVT share | <= 28% | 0.3% | 0.3% | R6 |
| Starting utilization | 54% | 54.00% | -- | R6 |
| Plain channel width | <= 12 um | -- | 11.92 um | R10 |
| Top outline | about 2:1 | -- | 440.6 x 212.2 um (2.08:1) | R10 |
| Scan chains | 8 per slice within 5%; 3 + 1 at the top | 8 chains, 0.09% apart | 3 clk_core, 1 clk_reg | R10 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 1.18% mean, 5.34% worst | 1.13% mean, 7.49% worst | R10 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,544 fail | 0 of 13,984 fail | R10 |
| Coverage | 90% lines and branches | 100%, 100% | passed | R8, R11 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | passed | R8, R11 |
| Placed instances | about 108,000 planned | 27,578 | 28,107 own | R6 |

The placed count of the whole block is 138,419 (four slices and the top's
own cells), against the 108,000 that the plan estimated. The trial synthesis
set WRITERS to 12, the count nearest the plan, and the specification's
section 9 carries the corrected size. The SRAM timing and power views are
abstract models, so the power and IR figures are estimates.


## What is closed and what is open

Both levels are signed off. The partition, rlp_slice: the whole sign-off run R8 on the
layout of run R6 (commit 5222470) gave SIGNOFF PASS. The top, rlp_top, is signed off too: its whole sign-off run R11 on the same
layout, with the 35 um bump grid (commit c517106), gave SIGNOFF PASS with the
partition's passing run beside it. The previous run R9 had failed only on the
static drop (3.6% with a 50 um bump grid). `make signoff` as one target from a
clean checkout has not been run end to end; its steps were run one by one.

The RTL is frozen at commit 709ffe6, the last change to rtl/. A later RTL
change needs a reason from a report, a review or a failing test.

No item is open in `signoff/pending`. The one that stood there, the
clocking rule at the slice edges (design review DR-19), was a fault of the
project's flat-timing check: it read the launching register's clock arrival
at the register's output pin, which adds the clock-to-output delay (67 to
75 ps at SS). Read at the clock pins (run R12, same layouts), the registers on
the two sides of every slice edge are clocked within 10.7 ps of each other at
SS, TT and FF, against the specification's 40 ps, and the check now fails an
edge whose offset is larger.

These points are known and left as they are:

- The block has 138,419 placed instances against the planned 108,000, with
  WRITERS at its lowest accepted value of 12 (trial synthesis record).
- About a fifth of each level's cells are hold delay cells, most of them on
  scan inputs, because the chains are stitched by location across clock-gate
  domains. Stitching by gate domain first is the known remedy.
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
command on the partition and then on the top, and runs the project's own
checks. After a change that moves the main figures, `make signoff
SIGNOFF_RECORD=--record` writes them to `runs/signoff.csv`, which is then
committed; a later run fails its record check if they move by more than 2%. `make handoff` collects the hand-off views (GDS, DEF, LEF, Liberty per
corner, netlist, SPEF, SDC by mode, scan chains) under `build/handoff/`.
`make bench` runs every testbench run in the simulator.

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
