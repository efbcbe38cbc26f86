.. ============================================================================
.. flow_release.rst: the technology set-up that later blocks inherit
.. ============================================================================

==========================
Ampthill-RLP flow release
==========================

1 Release
=========

The flow release is the technology set-up of Ampthill-RLP on the ASAP7
platform of OpenROAD-flow-scripts, taken as it stands after both levels were
signed off. It holds the set-up script, the cell lists by role, the per-layer
RC that placement, clock tree synthesis and global routing use for their
estimates, and the stage margin table, together with the records that
measured them on the routed levels. Every later block on the chip takes its
technology set-up from the release and not from this repository's working
tree.

``make flow-release`` collects the release into build/flow-release/ from a
checkout. Its VERSIONS file gives the commit, the count of released files
changed since that commit (0 for a release), the platform folder and the
version line of each tool, and SHA256SUMS gives the checksum of every file.
The repository's text is the release record, since git tags do not travel
with the branch: ``flow-1.0`` is commit ebbb344, whose release run R35
collected it with 0 files changed, and ``flow-1.1`` is commit 06bcb94, whose
release runs R42 and R45 collected it with 0 files changed. The block's
release 1.0 is named by its commit and release run in the repository
README, section Releases. Tags of these names may be set as well, but no document, script or
check depends on one.

Flow release 1.1 differs from flow release 1.0 in the top's corner modes after the clock tree
and in the clock tree script's procedure for candidate clock nets, and in
the records and figures of section 5 that these layouts gave.

Flow release 1.2 adds the spare cell list to the cell roles (section 4), which
every later block inherits with the set-up, and its records are those of
release 1.2's layouts, which carry spare cells. ``flow-1.2`` is commit
5004e2e, whose release run R56 collected it with 0 files changed.

Flow release 1.3 keeps the set-up of flow release 1.2 and adds the metal-only
ECO to the flow's steps (tools description, section 2): the patch table, the
stage that applies it on the routed top and routes its branches on M2 to M4
only, and the mask list of the GDS files. Its correlation record adds the
release 1.3 top, and its stage-margin record states the databases that it
compares. ``flow-1.3`` is commit 1d15f44, whose release run R59 collected it
with 0 files changed.

Flow release 1.4 keeps the set-up of flow release 1.3, with one reason of the
cell list corrected, and leaves the metal-only ECO out of the flow's steps,
since release 1.4 lays out both levels from the RTL (the ECO runs at commit
1d15f44). Its records are those of release 1.4's layouts. ``flow-1.4`` is
commit edbf452, whose release run R68 collected it with 0 files changed.

2 Contents
==========

The following table lists the folders of the release.

.. table:: Table 1. Contents of the release

   ==================  =========================================================
   Folder or file      Contents
   ==================  =========================================================
   setup/              The set-up script and its inputs: tech_setup.py,
                       cells.csv (cell roles with their reasons), margins.csv
                       (stage margins), wire_context.csv (measured wire
                       context), setup.mk (make rules and content stamps), and
                       check_tech_setup.py and wire_context.py, which setup.mk
                       calls
   generated/          What the released script writes on this platform:
                       tech.tcl, rc.tcl (per-layer RC), the cell lists
                       (dont_use, dont_use_synth, tie, clock, hold, filler,
                       tap, spare and SLVT cells), margins.txt, and the library and
                       LEF lists of each corner
   records/            The stage-margin record, the RC correlation record and
                       the record of the per-layer RC set-up
   flow_release.rst    This note
   tools.rst           The tools description with the versions that made the
                       figures of section 5
   VERSIONS            Commit, platform and tool version lines of the release
   SHA256SUMS          Checksum of every file
   ==================  =========================================================

The generated files name the platform's libraries and LEFs by their paths
under $FLOW_HOME, and tech.tcl carries the checksum of the platform files it
was written from.

3 Taking up the release
=======================

A new block copies setup/ into its own flow/setup/ unchanged and includes
setup.mk from its Makefile. ``make tech`` then writes the block's
build/tech/, which must equal generated/ file for file on the same platform,
but for the line of tech.tcl that gives the path of the block's own rc.tcl.
``make tech-check`` must pass: it shows that the set-up refuses a cell or
pattern that the platform lacks, a clock cell in RVT, a spare cell without a
count or listed twice, and a wire context with
a pattern that the extraction rules lack or with spacing shares that do not
add up to one.

The block's layout scripts read tech.tcl for the libraries of each corner, the
cell roles and the stage margins, and rc.tcl for the wire estimates. The
synthesis target carries the synthesis margin of the following table on top
of the sign-off uncertainty, and placement, the clock tree and both routing
stages repair setup to their own margins.

.. table:: Table 2. Stage margins

   ==========  ===========  ===================================================
   Stage       Margin (ps)  What the stage's timing still lacks
   ==========  ===========  ===================================================
   synth       90           Wires, clock skew and scan multiplexers
   floorplan   70           Legal placement and clock skew
   place       50           Clock skew and repair buffering
   cts         30           Detours and the error of the wire estimate
   grt         15           Extraction in place of global-route estimates
   route       5            Several corners at once, and fill
   ==========  ===========  ===================================================

The following table gives the per-layer RC of the signal and clock layers
that rc.tcl sets. The capacitance is weighted by the wire context measured on
the routed levels of Ampthill-RLP, and resistance is that of minimum width.

.. table:: Table 3. Per-layer RC for the estimates

   ===================  ===================  ==================
   Layer                Resistance (ohm/um)  Capacitance (fF/um)
   ===================  ===================  ==================
   M2                   29.7                 0.169
   M3                   31.3                 0.141
   M4                   18.0                 0.163
   M5                   19.0                 0.159
   M6                   11.9                 0.167
   M7                   12.5                 0.147
   Signal, M2 to M5     24.5                 0.158
   Clock, M4 and M5     18.5                 0.161
   ===================  ===================  ==================

The wire context, and with it the capacitance, was measured on these two
levels. A block whose wiring differs (other layers, another density) measures
its own routed levels with ``make wire-context`` and compares the result with
wire_context.csv before it relies on the estimates. Every block repeats the
correlation and stage-margin records on its own first routed layout, against
the specification's limits of 5% on the mean and 10% at worst, and no
endpoint that meets a stage's margin may fail at sign-off.

The filler role lists decap cells as well as FILLER cells. The finishing
stage of Ampthill-RLP places the FILLER cells only, so its layouts hold no
decap cells, and a block that wants decap must place it itself.

4 Cell roles
============

The following table gives the roles of cells.csv and what the set-up made of
them on this platform.

.. table:: Table 4. Cell roles

   ==============  =====  ======================================================
   Role            Cells  Rule
   ==============  =====  ======================================================
   dont_use        201    Fractional and sub-unit drive strengths, and flops
                          without a scan twin, in every threshold voltage
   dont_use_synth  255    The same, with the scan flops and clock gates that
                          only the layout and the clock-gate wrapper place
   tie             2      TIEHIx1 and TIELOx1, RVT
   clock           10     LVT buffers from BUFx4 to BUFx24 and inverters
                          from INVx4 to CKINVDCx20
   hold            5      HB1xp67 to HB4xp67 and BUFx2, RVT, freed from the
                          don't-use list for hold repair only
   filler          7      DECAPx1 to DECAPx10, FILLER and FILLERxp5, RVT
   tap             1      TAPCELL, RVT
   spare           15     The mix of one spare cluster, each cell with its
                          count (specification, table 14)
   SLVT            169    Freed for setup repair only
   ==============  =====  ======================================================

5 Measured figures
==================

The set-up was measured on both signed-off levels. The records were written
by run R38, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 1fd7182, whose top gives each corner a mode of its own after the
clock tree; the slice is the layout of runs R32 to R35, whose figures were
the same. Commit 25810d7 changed the clock tree script without changing
either layout (run R41, in the working build), which changed the records'
run names only; they were committed again from that build, and the release
runs R42 and R45 of commit 06bcb94 wrote them again unchanged. Commit 6c9ab81
changed a comment in the layout scripts; its working build (run R46) gave
the same layouts byte for byte and the same figures, and the records were
committed again with the run names of that build. Flow release 1.2's
records were written by run R55, ``make signoff SIGNOFF_FLAGS=--record`` in
the working build of commit a2d7cee, on release 1.2's layouts with spare
cells. Flow release 1.4's records were written by run R66, the same in the
working build of commit e99e8ae, on release 1.4's layouts. The following table gives the correlation of path delays between the
global-route estimate and extraction, over the 500 worst setup paths of each
level at SS.

.. table:: Table 5. RC correlation

   =========  ==========  ===========  ===================  ======
   Level      Mean error  Worst error  Limits               Run
   =========  ==========  ===========  ===================  ======
   rlp_slice  2.15%       7.41%        5% mean, 10% worst   R66
   rlp_top    1.56%       8.78%        5% mean, 10% worst   R66
   =========  ==========  ===========  ===================  ======

Both levels meet the limits. Release 1.0 and 1.1 met them with 8.57% and
8.25% at worst (run R38). In release 1.2 the slice missed them once (7.10%
and 39.64%, run R53), when the routed repair put hold cells on its input
paths into the FIFO entries, and in release 1.4 both levels missed them
again (25.87% and 11.26%, run R61). The slice now repairs hold to 7 ps at
global routing, and the top keeps its own track reserve and a 20% design
margin at global routing (release 1.4 run record, section 3). Until run R25 the
slice missed the worst-path limit (29.05%): its short input paths had nets
running along the die's bottom edge, in the strip between the die and the
core, without neighbours, where the set-up's per-layer capacitance, measured
among wires inside the die, read them 60% above extraction. From global
routing on, the layout scripts now close each edge strip to the layers that
run along it (``block_edge_strips`` in the layout scripts, run record "R21 to
R29: correlation of the slice's inputs"). A block that takes the set-up up
should take that step too. The worst paths left on both levels are short
input paths, whose error is largest where the detailed router takes a long
net to a higher layer than global routing had, or where the routed repair
adds a hold cell that global routing did not time. The layouts of run R13,
whose input paths still carried hold cells, met the limit with 5.74% and
4.25%.

The following table gives the stage margins. An endpoint meets its target at a
stage when its setup slack there is at least the stage's margin, and every
such endpoint must also meet setup in the final database at SS.

.. table:: Table 6. Stage margins against the final database

   =========  =====  ======  ==============  =======  ===========================
   Level      Stage  Margin  Meeting         Failing  Lowest final slack (ps)
   =========  =====  ======  ==============  =======  ===========================
   rlp_slice  cts    30      19,592 of       0        54.7
                             19,592
   rlp_slice  grt    15      19,592 of       0        54.7
                             19,592
   rlp_slice  route  5       19,592 of       0        54.7
                             19,592
   rlp_top    cts    30      22,620 of       0        35.3
                             22,622
   rlp_top    grt    15      22,622 of       0        35.3
                             22,622
   rlp_top    route  5       22,622 of       0        35.3
                             22,622
   =========  =====  ======  ==============  =======  ===========================

The estimates after the clock tree now take the extraction rules as well as
the per-layer RC; without them, the clock nets on global routes read 1.6
times slower than extracted (run record "R18 to R23: hold delay cells").

The first per-layer RC, taken at minimum spacing with metal above and below,
missed the worst-path limit on both levels (14.98% and 11.77%, runs R2 and
R3). The record of the per-layer RC set-up in records/ gives the cause and the
fix.

6 SRAM models
=============

The ASAP7 SRAM views are abstract models with one set of typical figures for
all corners, which the constraints derate by 10% each way. These figures rest
on them:

- The stage-margin verdicts at the SRAMs' pins, 528 of the 19,544 endpoints of
  rlp_slice and 552 of the 13,984 of rlp_top, and at the registers that the
  SRAMs' read data reaches. The lowest final slack at an SRAM pin is
  +510.3 ps in rlp_slice and +223.1 ps in rlp_top at SS, far above the
  stages' margins (stage tables of the layouts of run R16, read in run
  R17).
- Any timing through an SRAM in the views and sign-off of the levels, and the
  power and IR figures of both levels, which are not part of the release.

The correlation figures and the per-layer RC rest on no SRAM model: none of
the 500 paths of either level starts or ends at an SRAM.

7 Tool versions
===============

The versions that made the figures of section 5 are those of the tools
description (Tools, section 1), which the release carries as tools.rst. The
VERSIONS file gives the version lines of the tools installed when the release
was collected. Where they differ from that table, the records of section 5
must be repeated before a block relies on them.
