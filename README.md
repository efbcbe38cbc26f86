# Ampthill-RLP

Ampthill-RLP is the run-length and dictionary-aware partitioner of an
analytics accelerator, implemented on ASAP7 at 1.1 GHz. It takes the key
column and the payload column of a table as two AXI4-Stream run streams,
looks up each key code in a 1,024-word table, and writes every row's payload,
still as runs, into one of 48 partitions on one 256-bit page-write port. No
run is expanded into rows. The block is one top level, `rlp_top`, with four
copies of one hardened partition, `rlp_slice`, and twelve SRAMs. Release 1.2
added spare cells to both levels. Release 1.3 uses twelve of the top's spares
in a metal-only ECO that adds STATUS.ROW_ERROR and raises ID to 0x524C_5002:
only the top's masks V1, M2, V2, M3, V3 and M4 change, and the slice is
release 1.2's. Release 1.3 is the current release: commit 1d15f44, release run
R59.

<img src="doc/images/rlp_top.png" alt="rlp_top of release 1.3, routed" width="400">

The picture shows the routed top of release 1.3 (run R58, whose DEF and GDS
R59 rebuilt byte for byte), with the lookup SRAMs and register block in the west column, the four
partitions around the central channel and the page port on the east. It
differs from release 1.2's only in wiring on M2 to M4 beside the core
registers and the register block, which
[doc/images/rlp_top_eco_patch.png](doc/images/rlp_top_eco_patch.png) shows
with the used spares boxed.

## 1 Targets and results

The targets are the specification's, at SS, 0.63 V, 100 C with 5% OCV and hold
also at FF. The following table gives each target with its result and the run
from the Run register. The top's column is release 1.3's top, signed off in
the working build by run R58 (and its rows naming R55 are release 1.2's, which
the metal ECO leaves as they were). R55 is the sign-off of release 1.2's
layouts, which R56 and R59 rebuilt from clean checkouts. Rows naming earlier
runs give figures that no later run measured again and that neither respin nor
ECO changes.

| Target | Specification | rlp_slice | rlp_top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | R55, R58 |
| Core clock, setup at SS | 0.909 ns, slack >= 0 | +46.5 ps | +72.3 ps | R55, R58 |
| Hold, worst corner | slack >= 0 | +6.0 ps | +5.5 ps | R55, R58 |
| Register port, shift | 250 MHz, 100 MHz | met in shift | met in func and shift | R47 |
| Flat timing across the hierarchy | slack >= 0 at SS, TT, FF | -- | setup +46.3 ps, hold +5.3 ps | R58 |
| Slice-edge clock offset | within 40 ps at SS, TT, FF | -- | 19.2 ps (FF) | R58 |
| Port slack, flow against sign-off | the same reference register | inputs within 0.1 ps | inputs within 1.3 ps, outputs open (section 3) | R38 (earlier run) |
| Throughput | >= 0.99 pieces per cycle | -- | 0.9995 | bench workload, R47 |
| Key-run latency | <= 7 cycles | -- | 5 | bench latency, R47 |
| Static IR drop | 0.5% slice, 2.5% top | 0.25% (VSS), 0.24% (VDD) | 1.49% (VSS), 1.48% (VDD) at 50 um bumps | R55 |
| Power, workload at SS | estimate | 19.8 mW | 112.9 mW (slices included) | R55, R58 |
| Die area | goal 14,800 and 94,400 um2 | 14,658 um2 | 93,432 um2 | R47 |
| Hold delay cells, spares apart | -- | 430 | 277 | R55 |
| Router markers after routing | none | 0 | 0 | R55 |
| SLVT share | <= 28% | 0.3% | 2.8% | R55 |
| Starting utilization | 54% | 54.00% | -- | R47 |
| Plain channel width | <= 12 um | -- | 11.93 um | R47 |
| Top outline | about 2:1 | -- | 440.3 x 212.2 um (2.07:1) | R47 |
| Scan chains, spare flops included | 8 per slice within 5%; 3 + 1 at the top | 8 chains of 1,173 | 3 clk_core of 2,133, 1 clk_reg of 119 | R55 |
| RC correlation, 500 worst paths | mean <= 5%, worst <= 10% | 1.58% mean, 6.55% worst | 0.74% mean, 4.61% worst | R55, R58 |
| Stage margins | no endpoint meeting its margin fails | 0 of 19,590 fail | 0 of 14,236 fail | R55 |
| Coverage | 90% lines and branches | 100%, 100% | 99.7%, 99.2% | R55 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | 28 of 30, 19 of 20 | R55 |
| Placed instances | about 108,000 planned | 23,256, of them 690 spares | 24,685 own, of them 1,440 spares | R55 |
| Spare reach to a cluster | 25 um slice, 30 um top | 23.1 um | 27.3 um | R55 |
| Spare share of cell area | about 1 to 3% | 1.58% | 3.78% | R55 |
| Metal ECO: masks changed | V1 to M4 only, M1 unchanged | -- | V1, M2, V2, M3, V3, M4 | R58 |
| Metal ECO: cells added, removed, resized, moved | 0 | -- | 0, 0, 0, 0; 12 spares used, 26 nets | R58 |

## 2 Releases

The following table names each release by its commit and the run that
released it. Git tags do not travel with the branch, so no document, script
or check depends on a tag, although tags of the same names may be set.

| Release | Commit | Release run | What it holds |
|---|---|---|---|
| v1.3 | 1d15f44 | R59 | STATUS.ROW_ERROR and ID 0x524C_5002 by a metal-only ECO on release 1.2's spares: slice, base top and ECO level signed off under the release bars, masks V1 to M4 only; one own self-test case was stale (section 3) |
| v1.2 | 5004e2e | R56 | the block with spare cells in both levels, by a full-layer respin from release 1.1's RTL: both levels signed off, spare report, hand-off views, flow release collected with 0 files changed |
| v1.1 | fa99f8d | R49 | the block with the page-port counters, by functional ECO on release 1.0's top: both levels signed off, hand-off views, flow release collected with 0 files changed |
| v1.0 | 782ac56 | R47 | the block: both levels signed off, hand-off views, flow release collected with 0 files changed |
| flow-1.0 | ebbb344 | R35 | the technology set-up and its records, collected with 0 files changed |
| flow-1.1 | 06bcb94 | R42, R45 | the same, after the top's corner modes and the clock tree script's procedure for candidate clock nets |
| flow-1.2 | 5004e2e | R56 | the same, with the spare cell list and the records of release 1.2's layouts |
| flow-1.3 | 1d15f44 | R59 | the same, with the metal ECO among the flow's steps and the 1.3 top in the correlation record |

Every release run was `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of its commit with the specification's lock compared, and passed every
level under the release bars with equal records. Up to release 1.2 every own
check passed too. In R59 the spare report's self-test failed on one stale bad
input (section 3), while every other own check and self-test passed. Run
history, sections 5 and 6 tells the earlier release runs and their caveats.
Release 1.2 differs from release 1.1 in its spare cells (23 clusters in each
slice, 48 at the top, 4,200 cells in all), in a top laid out from the RTL
rather than by ECO, and in the slice's hold repair at global routing. The
function, register map, ports, pins, outlines and hand-off LEFs are those of
release 1.1 (Release 1.2: spare cells by a full respin, sections 3 and 4).
Release 1.3 keeps release 1.2's RTL, model, bench and flow scripts in the
tree, so that make still lays out release 1.2, and holds its change as
patches in eco/ that make applies to a copy, with its own sign-off
configuration, signoff/rlp_top_eco.toml (Release 1.3: metal-only ECO on
release 1.2's spares).

## 3 Open points

- Sign-off reads every output budget 28 to 37 ps more generously than the
  layout tool (run R36). Flat timing takes the cautious reading in its place
  (R17 to R38: one port reference for all timers, section 5).
- The block has 117,709 placed instances with its 4,200 spares (run R55)
  against the planned 108,000, with WRITERS at its lowest accepted value of
  12 (Run history, section 1).
- The spares take 3.78% of the top's standard-cell area, above the plan's
  estimate of 1 to 3%, and the slice's hold delay cells rose from 107 to 430
  with the hold margin at global routing (run R55).
- Release run R59 of release 1.3 failed one own self-test: the spare report's
  bad input of an undone pin move still named a pin that the patch's last
  revision no longer moves, so it passed. Commit 93e6d3e points it and the
  misnamed-row case at moved pins, and make spare-report-selftest then failed
  every bad input in the working build. No release run has been made of that
  commit.
- The metal ECO's read path of STATUS bit 2 lost 88 ps of its 237 ps of
  setup, and its derivation by hand was wrong twice before sign-off's
  equivalence check passed it (Release 1.3 run record, sections 2 and 4).
- Mutants that no port or stated bound can show survive at both levels, within
  the mutant bars (Run record: wait bounds of the staging turns, table 4).
- The sign-off deck checks a draw of DRC windows in each run, and no own DRC
  stands beside it. Extra seeds were clean on the slice (2 to 13, run R33) and
  on release 1.0's top (2 to 5, runs R40 and R44), and Run history, section 7
  gives the areas that the draws left unreached.
- Power and IR figures rest on the SRAMs' abstract models and are estimates.
- The sign-off testbench cannot see at which clk_core edge a CLEAR takes
  effect. Only the simulator runs of `make bench` check the exact edge.
- The counter wrap run of release 1.3, which reaches bits 16, 24 and 31,
  starts from a state set through the simulator and runs only on the ECO's
  copy, not in the sign-off bench.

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
| `make bench-selftest` | the testbench on three unfair turn-takings and three wrong page counters, which it must fail |
| `make spare-report` | the spare cells of both final layouts by type, their share, their reach and the rule of each kind, and the ECO's used spares against the patch, into `build/<level>/spare_report*.txt` |
| `make eco-rlp_top` | the release 1.3 metal ECO of the top, `build/rlp_top/7_metal.*` |
| `make bench-eco`, `make bench-eco-selftest` | the release 1.3 testbench on the patched copy, and its bad copies |
| `make mask-list` | the masks that differ between release 1.2's and 1.3's top GDS |
| `make pictures` | the layout pictures in `doc/images/` |

CI runs the test command on every landing through [`.ci/run`](.ci/run):

    make ci

It runs the model's unit tests, the technology set-up check, the sign-off
command's lock, design, bench, coverage and mutant checks at both levels and
its lock, design and bench checks of release 1.3's top on the patched copy, the
partition through synthesis, floorplan, scan insertion and global placement
with its checks and an equivalence proof, and the early sign-off of both
levels. `.ci/run` installs the apt packages it lacks, and the test packages
into a virtual environment of its own that sees the system's packages, so
that it also runs where the system Python is externally managed (PEP 668).
From a clean clone of commit 1d15f44 it passed in the machine's environment
with an empty HOME in 20 min, and from clean clones of commit 782ac56 also
under `env -i` with an empty HOME, on the system's Python 3.13 (17 min 28 s).

Each release is rebuilt from its own commit in a clean clone with `build/`
empty, release 1.0 from 782ac56 and release 1.1 from fa99f8d. Release 1.2's
layouts are also rebuilt by every later commit, as the base of release 1.3:

    git clone <repo> rlp-1.1 && cd rlp-1.1 && git checkout fa99f8d && make signoff

Release 1.1's top was made by a functional ECO on release 1.0's routed top
and is rebuilt from its own commit only. That build takes release 1.0's RTL
from commit 782ac56, which the clone must hold. From release 1.2 on, both
levels are laid out from the RTL through the whole flow again.

The build folder `build/` may be a link to a larger disk. A stage is redone
only when the content stamp of its inputs changes.
