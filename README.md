# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is expanded into rows. The block is one top level, `rlp_top`, with four
copies of one hardened partition, `rlp_slice`, and twelve SRAMs. Release 1.4
is the current release: commit edbf452, release run R68. It lays out
both levels again from RTL that carries STATUS.ROW_ERROR and ID 0x524C_5003,
keeps the register bridge's response through a register reset, and gives each
slice eight word credits, so that one slice alone can use the whole page port.

<img src="doc/images/rlp_top.png" alt="rlp_top of release 1.4, routed" width="400">

The picture shows the routed top of release 1.4 (run R65), with the lookup
SRAMs and register block in the west column, the four partitions around the
central channel, which holds the merger's buffers, and the page port on the
east.

## 1 Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its result and the run
from the Run register. R65 is the layout of release 1.4 and its own checks in
the working build, and R66 the sign-off of those layouts with `--record`.
Release run R68 repeated both from a clean checkout of commit edbf452 with
the same layouts, byte for byte, and the same figures. Rows naming earlier
runs give figures that no later run measured again and that the respin does
not change.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R66 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +56.0 ps | +35.5 ps | R66 |
| Hold, worst corner | slack >= 0 | +6.2 ps | +5.4 ps | R66 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R66 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +35.3 ps, hold +6.1 ps | R65 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | 25.2 ps (FF) | R65 |
| Port slack, flow against sign-off | the same reference register | inputs within 0.1 ps | inputs within 1.3 ps, outputs open (section 3) | R38 (earlier run) |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R66 |
| One slice alone, backlog | about one word per cycle | -- | 1.0000 words per cycle | make bench, R66 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R66 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% (VSS), 0.24% (VDD) | 1.50% (VSS), 1.48% (VDD) at 50 um bumps | R66 |
| Power, workload at SS | estimate | 19.8 mW | 113.4 mW (slices included) | R66 |
| Die area | goal 14,800 and 94,400 um2 | 14,667 um2 | 93,478 um2 | R66 |
| Hold delay cells, spares apart | -- | 514 | 512 | R65 |
| Router markers after routing | none | 0 | 0 | R65 |
| SLVT share | <= 28% | 0.0% | 2.6% | R65 |
| Starting utilization | 54% | 54.00% | -- | R47 |
| Plain channel width | <= 12 um | -- | 11.93 um | R47 |
| Top outline | about 2:1 | -- | 440.5 x 212.2 um (2.08:1) | R65 |
| Scan chains, spare flops included | 8 per slice within 5%; 3 + 1 at the top | 7 of 1,173, 1 of 1,174 | 3 clk_core of 3,526 to 3,527, 1 clk_reg of 119 | R65 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 2.15% mean, 7.41% worst | 1.56% mean, 8.78% worst | R65 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,592 fail | 0 of 22,622 fail | R65 |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.2% | R66 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 19 of 20 | R66 |
| Placed standard cells | about 108,000 instances planned | 23,607, of them 690 spares | 33,881 own, of them 1,320 spares | R65 |
| Spare reach to a cluster | 25 um slice, 30 um top | 23.3 um | 27.4 um | R65 |
| Spare share of cell area | about 1 to 3% | 1.57% | 2.32% | R65 |

## 2 Releases

The following table names each release by its commit and the run that
released it. Git tags do not travel with the branch, so no document, script
or check depends on a tag, although tags of the same names may be set.

| Release | Commit | Release run | What it holds |
|---|---|---|---|
| v1.4 | edbf452 | R68 | both levels laid out again from RTL with ROW_ERROR and ID 0x524C_5003, the bridge's response kept through a register reset and eight word credits for each slice: both levels signed off under the release bars, every own check and self-test passed, flow release collected with 0 files changed; the same layouts passed as c7bb263 in R67, whose stage-margin record still named release 1.2's layouts |
| v1.3 | 1d15f44 | R59 | STATUS.ROW_ERROR and ID 0x524C_5002 by a metal-only ECO on release 1.2's spares: slice, base top and ECO level signed off under the release bars, masks V1 to M4 only; one own self-test case was stale, and was mended in 93e6d3e |
| v1.2 | 5004e2e | R56 | the block with spare cells in both levels, by a full-layer respin from release 1.1's RTL: both levels signed off, spare report, hand-off views, flow release collected with 0 files changed |
| v1.1 | fa99f8d | R49 | the block with the page-port counters, by functional ECO on release 1.0's top: both levels signed off, hand-off views, flow release collected with 0 files changed |
| v1.0 | 782ac56 | R47 | the block: both levels signed off, hand-off views, flow release collected with 0 files changed |
| flow-1.0 | ebbb344 | R35 | the technology set-up and its records, collected with 0 files changed |
| flow-1.1 | 06bcb94 | R42, R45 | the same, after the top's corner modes and the clock tree script's procedure for candidate clock nets |
| flow-1.2 | 5004e2e | R56 | the same, with the spare cell list and the records of release 1.2's layouts |
| flow-1.3 | 1d15f44 | R59 | the same, with the metal ECO among the flow's steps and the 1.3 top in the correlation record |
| flow-1.4 | edbf452 | R68 | the same, with the records of release 1.4's layouts and without the metal ECO's steps |

Every release run was `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of its commit with the specification's lock compared, and passed every
level under the release bars with equal records. Run history, sections 5 and
6, tells the earlier release runs and their caveats.

Release 1.4 fixes two defects of the RTL, each with a testbench run that
fails on the RTL before the fix (Release 1.4 run record, section 2). A
core-domain read cut by a register reset could be acknowledged with
reg_error low and reg_rdata 0, because the core side of the bridge cleared
its response before the register side had taken its own reset. One slice
alone moved 4 words in 7 cycles on the page port, because its word-credit
loop is seven cycles long and it had four credits. It also folds release
1.3's ROW_ERROR into the RTL. The ports, pins, register map apart from ID,
and port budgets are release 1.3's. The slice's outline follows its
synthesized area and grew by 0.1 um in width, and the top's by 0.2 um, to
440.5 by 212.2 um. Release 1.3's metal-only ECO
(eco/, flow/eco.mk, the metal stage scripts, the mask list and
signoff/rlp_top_eco.toml) stays in the tree, and no make target of release
1.4 runs it. It runs at commit 1d15f44. Release 1.1's ECO runs at fa99f8d.

After release 1.4 only documents and the testbench changed. The interface
description (sections 2.2 and 6.5) states the clock-ratio rule for a
core-domain access right after a register reset, which release 1.4's
documents lacked, and the specification and integration notes refer to it.
The testbench's credit_reset run takes core resets while word credits are on
their way back to the slices, and then fills every slice's merger buffer
with the port held. The RTL, the sign-off bench's runs, the layouts and
every figure above are release 1.4's.

## 3 Open points

- The top's RC correlation rests on a design margin at global routing. The
  routed repair still buffers 37 nets in the crowded central channel and into
  the slices, which the global-route estimate does not foresee, and the worst
  path reads 8.78% against the bound of 10% (Release 1.4 run record, section
  3).
- The block has 128,309 placed standard cells with 4,080 spares against the
  planned 108,000 instances (run R65): the merger's buffers doubled for the
  word credits, and the top's repair at global routing buffers the nets into
  and over the slices.
- The register reset sweep and the one-slice drain, which fail on release
  1.4's two defects, the long page counter run, the counter wrap run and the
  core reset run across the word credits (credit_reset) are simulator runs
  of `make bench`, which `make ci` runs. The sign-off bench holds twelve
  runs at most and has no room for them (the counter wrap run also sets
  counter state through the simulator), so the sign-off command's bench,
  coverage, mutant and gate checks do not run them.
- Right after a reset, a core-domain access depends on the clock ratio: with
  a slow clk_core, one raised right after a core reset can be refused with
  reg_error, and one raised (or kept high) right after a register reset can
  be left without reg_ack until the next register reset. The interface
  description, sections 2.2 and 6.5, gives both bounds and the host's rule;
  the functional clocks meet both, and the shift clocks only the register
  reset's. The bridge is not changed.
- Sign-off reads every output budget 28 to 37 ps more generously than the
  layout tool (run R36). Flat timing takes the cautious reading in its place
  (R17 to R38: one port reference for all timers, section 5).
- The slice's hold delay cells rose to 514 with the hold margin of 7 ps at
  global routing, which keeps the routed repair off the FIFO input paths.
- Mutants that no port or stated bound can show survive at both levels, within
  the mutant bars (Run record: wait bounds of the staging turns, table 4).
- The sign-off deck checks a draw of DRC windows in each run, and no own DRC
  stands beside it. Earlier extra seeds were clean on the slice (2 to 13, run
  R33) and on release 1.0's top (2 to 5, runs R40 and R44). No extra seed was
  run on release 1.4's layouts.
- Power and IR figures rest on the SRAMs' abstract models and are estimates.
- The sign-off testbench cannot see at which clk_core edge a CLEAR takes
  effect. Only the simulator runs of `make bench` check the exact edge.

## 4 Using the repository

The project needs the installed `signoff` command, which is its sign-off,
and synthesis, the router, the simulator and the equivalence checker, with
Verilator, OpenROAD and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. Tools ([tools/README.rst](tools/README.rst)) gives their
versions in section 1 and the tool and make target of each step in section 2.
[`tools/require.sh`](tools/require.sh) fails when any of them is missing.
The main make targets are listed in the following table.

| Target | Action |
|---|---|
| `make ci` | the test command of CI |
| `make signoff` | every level from the RTL to GDS, the sign-off command on the partition and then on the top, the own checks and their bad-input self-tests, the hand-off views with their timing check, and the flow release |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the main figures to `runs/signoff.csv`, to be committed after a change that moves them, since a later run fails its record check beyond 2% |
| `make signoff SIGNOFF_FLAGS=--release` | the same under the release bars |
| `make handoff` | hand-off views of both levels under `build/handoff/` (Ampthill-RLP integration notes, section 2) |
| `make handoff-timing` | both final databases timed with the hand-off SDC and SPEF against the flow's constraints, failing beyond 1 ps |
| `make flow-release` | the technology set-up, its records and the tools' versions under `build/flow-release/` (Ampthill-RLP flow release, section 2) |
| `make bench` | every testbench run in the simulator |
| `make bench-selftest` | the testbench on fourteen bad copies of the RTL (unfair turn-takings, wrong page counters, ROW_ERROR and ID faults, a stuck counter bit, the response cleared by a register reset, four word credits, a returned word credit kept through a core reset), each of which it must fail |
| `make spare-report` | the spare cells of both final layouts by type, their share, their reach and the rule of each kind, into `build/<level>/spare_report.txt` |
| `make pictures` | the layout pictures in `doc/images/` |

CI runs the test command on every landing through [`.ci/run`](.ci/run):

    make ci

It runs the model's unit tests, the technology set-up check, the sign-off
command's lock, design, bench, coverage and mutant checks at both levels, the
simulator runs of `make bench`, the partition through synthesis, floorplan,
scan insertion and global placement with its checks and an equivalence proof,
and the early sign-off of both levels. `.ci/run` installs the apt packages it
lacks, and the test packages into a virtual environment of its own that sees
the system's packages, so that it also runs where the system Python is
externally managed (PEP 668). From a clean clone of commit 2dfcb0f it passed in
the machine's environment with an empty HOME in 14 min 55 s, and from
clean clones of commit 782ac56 also under `env -i` with an empty HOME, on the
system's Python 3.13 (17 min 28 s).

Each release is rebuilt from its own commit in a clean clone with `build/`
empty: release 1.0 from 782ac56, release 1.1 from fa99f8d, release 1.2 from
5004e2e and release 1.3, with its metal ECO, from 1d15f44.

    git clone <repo> rlp-1.3 && cd rlp-1.3 && git checkout 1d15f44 && make signoff

Release 1.1's top was made by a functional ECO on release 1.0's routed top,
and its build takes release 1.0's RTL from commit 782ac56, which the clone
must hold. Release 1.3's ECO level is made from release 1.2's top, which
that commit lays out from the tree. Releases 1.2 and 1.4 lay out both levels
from the RTL through the whole flow.

The build folder `build/` may be a link to a larger disk. A stage is redone
only when the content stamp of its inputs changes.
