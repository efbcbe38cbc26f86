.. ============================================================================
.. metal_eco.rst: release 1.3, metal-only ECO on the spares
.. ============================================================================

===================================================
Release 1.3: metal-only ECO on release 1.2's spares
===================================================

1 Change
========

Release 1.3 adds STATUS.ROW_ERROR and raises ID to 0x524C_5002 with twelve of
the top's spares and new wiring on M2 to M4 (specification, section 12). The
patch is eco/metal_patch.txt. Stage 7_1_patch applies it to release 1.2's
routed top and routes its branches, and stage 7_metal checks the spliced
layout and writes its GDS, netlist and parasitics. The slice and the base top
are release 1.2's layouts, rebuilt from the tree. Run R58 is the working
build of commit 1d15f44 and its predecessors, R59 the release run.

2 Deriving the patch
====================

The patch was written from the base netlist and proved by sign-off's equiv and
rtl checks on the ECO level. Two first versions failed there, each because a
net that looked private to one bit was shared.

* ID bit 1 first moved the decode pin of _18789_ from address 1 to address 0
  or 1. That AND3 (_10783_) is the SCRATCH read enable of every bit, so 30 of
  the 32 reg_rdata flops read SCRATCH at address 0 (equiv: "30 of 6451
  registers' next states differ"). Bit 1 now gains its own address-0 term
  at the flop's input gate (_18791_).
* ID bit 0 then moved _18776_'s decode input from address 0 or 1 to address
  1. That gate drives _10770_, the local-read term of every bit that is 1 in
  ID, so eight bits read 0 at address 0 ("8 of 6451 registers ... differ").
  Bit 0's own gate (_18777_) now takes _10770_ gated by ~(local read of
  address 0), and _10770_ stays as it was.

The third version passed equiv and rtl (6 of 6 items each). It uses, against
the mix of the two clusters: coreregs AND2x2 x2, AOI22x1, NAND2x1, NOR2x1 and
SDFHx1; regblock AND2x2, INVx1, NAND2x1 x2, NOR2x1 and OR2x2. It names 26 nets,
11 of them new, and moves three pins of existing cells.

3 Routing the branches
======================

The first splice cut each leaving pin's wire back to its net's nearest
junction. The new line ends then broke end-of-line spacing to neighbours that
the router could not move (_10782_ beside net678), and a cut that stopped at a
via to M5 left a landing below the M4 minimum area on _11016_. The stage now
removes only the cut of the via onto a leaving pin and keeps its upper pad as
a patch, so every old wire keeps its shape. A pin whose old net reached it by
an M2 wire on its own M2 shape (the spare flop's D on the tie net) loses that
wire instead. The first flop chosen (spare_coreregs_SDFHx1_0) was such a case
and left a via pad below the M2 minimum area, so the patch uses
spare_coreregs_SDFHx1_1, whose D is reached by a via.

The scratch layout holds 25,276 nets as special wiring and routes only the
patch's 24 nets with new pins, in under half a minute. The spliced layout has no router
marker. Its 27 wire ends without a pin all lie on nets that lost a pin, and
the stage accepts such ends on those nets only.

.. code-block:: text

   router markers       0
   kept wire ends       27
   wiring faults        27 (the kept ends among them)

make metal-eco-selftest refuses each bad patch once: a wrong master
("spare_coreregs_AND2x2_0 is a AND2x2_ASAP7_75t_R, not a NAND2x1"), a spare
pin patched twice, a move on CLK, a move on SE, a move on the acknowledge
synchronizer's second stage, an undeclared net and a base of another digest.

4 Timing
========

Before routing, setup at SS and hold at FF of the patch's endpoints were
estimated on wires from placement (make metal-estimate). Nothing missed, so no
buffer or hold delay cell joined the patch. The following table gives the
estimates and, beside them, the same endpoints and the worst paths through the
driver of each tapped net on the routed layouts with their own extraction
(make metal-timing, run R58). Slacks are in ps.

.. table:: Table 1. Slack of the changed paths

   ==========================================  ================  ================  ================
   Endpoint or net driver                      1.2 routed        1.3 estimated     1.3 routed
                                               setup / hold      setup / hold      setup / hold
   ==========================================  ================  ================  ================
   spare_coreregs_SDFHx1_1/D (ROW_ERROR)       tied              463.6 / 32.4      464.2 / 33.5
   u_bridge_core.response_rdata[2] D           237.0 / 29.5      116.7 / 30.9      149.1 / 29.7
   u_reg_block.reg_rdata[0] D                  622.9 / 48.4      613.3 / 49.7      622.3 / 48.5
   u_reg_block.reg_rdata[1] D                  651.1 / 49.1      583.2 / 49.9      591.2 / 49.2
   through count_code_error                    504.8 / 15.2      --                474.4 / 24.1
   through count_partition_error               503.4 / 14.7      --                476.1 / 22.4
   through the reset or CLEAR (net4545)        245.5 / 65.9      --                233.8 / 68.2
   through the 0x10 decode (_10964_)           449.3 / 96.5      --                375.1 / 110.3
   through the read enable (_10978_)           154.1 / 72.9      --                130.4 / 78.3
   through the bit 2 product (_11016_)         237.0 / 79.4      --                149.1 / 108.1
   through ROW_ERROR's QN (net6601)            794.2 / 14.5      --                540.1 / 21.7
   ==========================================  ================  ================  ================

The new read path of STATUS bit 2 costs 88 ps of its 237 ps, and the row
events gain 30 ps of setup load and 9 ps of hold. The estimate's whole-top
figures are not used: the top read from a DEF picks other port reference
registers than the flow's database, and its whole-top setup moved by 40 ps
between two reads of the same layout.

5 Sign-off
==========

R58 signed off the ECO level on the working build (``signoff run
signoff/rlp_top_eco.toml --record``): SIGNOFF PASS, 30 passed, with frozen 16
of 16 items (base layers, ports, pins, pin order, outline, clock tree and the
layers V4 to M9), equiv and rtl 6 of 6, LVS 7 of 7 and DRC. Its figures are in
runs/signoff.csv under rlp_top_eco.

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 294 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS rlp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check gives cells_added, cells_removed, cells_resized and
cells_moved 0 and nets_rerouted 26, the patch's count. A second frozen run
with M1 added to its layers failed as the review expected ("layer/M1: 26
changes: _06345_ (VIA12 new at 31.725 118.341) ..."), while the mask list
below shows M1 unchanged.

The following table compares releases 1.2 and 1.3 at the top. Release 1.2's
figures are from its release run R56, release 1.3's from R58.

.. table:: Table 2. Release 1.2 against release 1.3

   ====================================  =========================  =========================
   Figure                                Release 1.2                Release 1.3
   ====================================  =========================  =========================
   Masks changed                         --                         V1, M2, V2, M3, V3, M4
   Spares used                           0 of 1,440                 12 (coreregs 6, regblock 6)
   Cells added, removed, resized, moved  --                         0, 0, 0, 0
   Nets rerouted                         --                         26 (11 new)
   Sign-off setup at SS                  +72.3 ps                   +72.3 ps
   Sign-off hold at FF                   +5.8 ps                    +5.5 ps
   Flat timing setup / hold              +46.3 / +6.3 ps            +46.3 / +5.3 ps
   Slice-edge clock offset at SS         18.0 ps                    17.3 ps
   Power at SS                           112.9 mW                   112.9 mW
   Synthesized cells                     14,372                     14,500
   Correlation mean / worst              0.86% / 5.07%              0.74% / 4.61%
   ====================================  =========================  =========================

The slice is release 1.2's, and its figures stay those of run R56.

6 Masks, views and draws
========================

make mask-list compared the merged shapes of release 1.2's and release 1.3's
top GDS, layer by layer, in 255 s.

.. code-block:: text

   Changed masks: M2 V1 V2 M3 V3 M4
   ok   mask list: every change is on an allowed mask

M1 holds 22 more shapes in the ECO's file, the new vias' pads, but their XOR
area is 0, since each lies within its pin. The hand-off LEF of the 1.3 top
holds the same lines as release 1.2's; only the supply pins' sections come
first, since the layout was read from a DEF. The scan shift simulation of the
top's final netlist shifted all 36 chains (44,054 flops) without a mismatch,
and the spare report of the ECO found the twelve used spares wired as the
patch says and every other spare on its rule.

The sign-off deck checked a draw of 198 of the top's 990 windows in R58. A
scratch script, not committed, took each window's extent from its V1 and V2
shapes and found every routed branch within or across at least one window, so
no further seed was run.

Release run R59, from a clean checkout of commit 1d15f44, gave SIGNOFF PASS
under the release bars for the slice, release 1.2's top and the ECO level
(31 passed, frozen and record included), with the same figures as R58.

7 What failed or went unchecked
===============================

* In R59 the spare report's self-test passed one bad input, an undone pin
  move that still named _18776_, which the patch's last revision no longer
  moves. Commit 93e6d3e mends it and the misnamed-row case; the self-test then
  failed every bad input in the working build, but no release run has been
  made of that commit.

* The two first versions of the patch were wrong and were found only by
  sign-off's equiv check, not by the bench, which had not yet been run on
  them.
* The stage's refusals are seen on bad patches of the release patch only.
  Its splice and its kept-ends rule are checked by the router's check on the
  final layout and by sign-off, not by a self-test of their own.
* The stage-margin record holds release 1.2's layouts only, since the ECO has
  no earlier stage of its own.
* The window extents behind section 6 are approximate, and the script that
  measured them is not committed.
