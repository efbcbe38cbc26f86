.. ============================================================================
.. supply_grid.rst: record of runs R17-grid, the top's M8 and M9 straps
.. ============================================================================

==============================================
R17-grid, the top's M8 and M9 straps and bumps
==============================================

The top passed sign-off in run R15 with a static drop of 2.45% on VSS and
2.00% on VDD against its 2.5% share, and only with a 35 um bump grid for each
supply. Its router checker also left 30 spacing markers between the VDD and
VSS straps on M8 and M9. The runs below found the cause in the M8 straps,
redrew M8 and M9 to the LEF's rules, and brought the drop to 1.52% at a
50 um bump grid.

1 Runs
======

The following table lists the runs. The IR runs are ``signoff run ... --only
ir -j 4``, each with its own output folder. The layouts are ``make
gds-rlp_top THREADS=4``, which redoes the top from the floorplan on.

.. table:: Table 1. Runs

   ===========  ========  ============================================================
   Run          Commit    What was run
   ===========  ========  ============================================================
   R24a         c9ab080   IR of the R13 layout with the committed configuration
   R24b         c9ab080   Power of rlp_slice alone (``--only power``), 20.153 mW
   R24c         c9ab080   IR of the R13 layout at 35 and 50 um bumps, slices at 20.153 mW
   R24d         --        Layout and IR with M8 and M9 2.0 um wide at a 10.8 um pitch
   R24e         --        As R24d with the M7 straps moved, three layouts
   R24f         26ee1f0   Layout and IR with M8 and M9 2.0 um wide at a 7.2 um pitch
   R24g         61383b9   ir, grid, routing and slack on R24f with the new bumps
   R24h         935fe91   Both levels rebuilt from the clock tree on, the same DEFs
   R24i         935fe91   ``make flat-timing`` on the layouts of R24h
   ===========  ========  ============================================================

R24a gave 1.08% and 1.11%, because the build held no passing whole run
of rlp_slice, and the sign-off command then counts each slice at 0 mW. Every
later IR run uses a scratch copy of the top's configuration with
``power.macro_mw.rlp_slice = 20.153``, the slice's own power from R24b
(20.15 mW in R15), and a bumps file from ``flow/scripts/bumps.py --pitch``.
R24c repeats R15's figures exactly, so these copies measure what the
whole run measures. R24d and R24e were made from uncommitted
settings, which Table 5 gives. R24h rebuilt both levels after the
comment of the marker count in the stage scripts changed, and gave the
slice's DEF of R13 and the top's of R24f byte for byte.

2 Where the drop arose
======================

R24c reported the worst places at the slices:

.. code-block:: text

   ir   drop/VDD   1.9973 % (at most 2.5), 12.6 mV at u_slice2 (337.593, 165.234)
   ir   drop/VSS   2.4495 % (at most 2.5), 15.4 mV at u_slice0 (162.633, 164.85)
   ir   drop/VDD   3.4606 % (at most 2.5), 21.8 mV at u_slice2 (337.593, 165.234)   (50 um)
   ir   drop/VSS   3.6581 % (at most 2.5), 23 mV at u_slice1 (162.633, 47.37)       (50 um)

All four slices came first on both rails (VSS at 35 um 15.4, 15.1, 14.5 and
14.2 mV), ahead of the lookup SRAMs at 7.0 mV and the worst standard cell at
5.8 mV. The analysis draws each slice's current at the middle of every one of
its M6 supply pins, and that current reaches the pins from the bumps through
M9, M8 and M7. The analysis gives voltages only at instance pins, and its
segment file gives currents without resistances, so no drop per layer is
available. The largest current in one segment of each layer is in the
following table (VSS at 35 um bumps).

.. table:: Table 2. Largest segment current by layer, VSS, 35 um bumps

   ======  ===========  ===========
   Layer   R24c         R24f
   ======  ===========  ===========
   M6      1.55 mA      1.36 mA
   M7      1.65 mA      0.90 mA
   M8      5.05 mA      2.40 mA
   M9      2.61 mA      1.81 mA
   ======  ===========  ===========

Every pad feeds one M9 stripe, and with one stripe of each supply every
21.6 um only 12 of the 20 VDD stripes and 12 of the 21 VSS stripes had a
pad. M8, one 1.6 um strap of each supply every 21.6 um, then spread the
current sideways to the M7 straps and to the M9 stripes without pads. Its
segments carried the largest currents, twice those of M9 and three times
those of M7. Both layers have the sheet resistance of M7 in the analysis
(0.401 ohm per square), and at 1.6 um every 21.6 um they held barely more
metal per supply than M7 (7.4% of the area against 6.3%).

The 30 markers had a simpler cause. The straps were 0.8 um apart, and the LEF
asks 1.0 um beside metal 1.0 um wide or wider over a parallel run of 1.8 um.

3 Fix
=====

M8 and M9 carry only the grid, so their straps were made as wide as the
rules allow and spaced as the wide-metal rule asks. The LEF limits M8 to
2.0 um, and the platform's layout rules deck limits M9 to the same width. The
deck also asks 1.0 um between M8 or M9 edges of 1 um or longer. The new straps
are 2.0 um wide and 1.0 um apart, one of each supply every 7.2 um, three times
the old density (flow/rlp_top.cfg, commit 26ee1f0). M7 and everything below
are unchanged, and signal routing still ends at M7. The via arrays between
M7, M8 and M9 follow from the straps and keep their cut pitch.

With each pad now over a strap of its own supply, the top meets its share at
a 50 um bump grid with 39% of it free. The bump requirement of the
integration notes (section 8) therefore returns to 50 um, the committed
bumps file is written at that pitch (commit 61383b9), and bumps.py takes the
pitch as an option for other plans. R24g reported:

.. code-block:: text

   ir   drop/VDD   1.5092 % (at most 2.5), 9.51 mV at u_slice2 (337.593, 165.234)
   ir   drop/VSS   1.5187 % (at most 2.5), 9.57 mV at u_slice1 (162.633, 47.37)

4 Before and after
==================

The following table gives the drop of each rail before (R24c, the R13
layout) and after (R24f, and R24g for 50 um). The worst place is
a slice in every case.

.. table:: Table 3. Static drop of the top

   ==========  =====  ================  ================
   Bump pitch  Rail   Before            After
   ==========  =====  ================  ================
   35 um       VDD    2.00%, 12.6 mV    1.12%, 7.03 mV
   35 um       VSS    2.45%, 15.4 mV    1.17%, 7.37 mV
   50 um       VDD    3.46%, 21.8 mV    1.51%, 9.51 mV
   50 um       VSS    3.66%, 23.0 mV    1.52%, 9.57 mV
   ==========  =====  ================  ================

The following table gives the other figures of the two layouts. Flow figures
are from the top's final report (setup at SS, hold at FF), sign-off slack
from R15 before and R24g after.

.. table:: Table 4. Layouts before and after

   ===================================  ==============  ==============
   Figure                               Before (R13)    After
   ===================================  ==============  ==============
   Router markers, top (route, final)   30, 30          0, 0
   Markers between supplies alone       30              0
   Router markers, rlp_slice            0               0
   Setup, flow                          +43.2 ps        +27.7 ps
   Hold, flow                           +2.0 ps         +3.1 ps
   Setup, sign-off                      +56.5 ps        +36.5 ps
   Hold, sign-off                       +3.1 ps         +4.0 ps
   Standard cells, delay cells          25,747, 2,934   25,767, 2,920
   Design area (flow)                   68,549 um2      68,549 um2
   Die area                             93,432 um2      93,432 um2
   Signal wire length (sign-off)        303,733 um      303,577 um
   Power, workload at SS                113.7 mW        113.7 mW
   ===================================  ==============  ==============

The reports of placement and the clock tree are the same as before. Global
routing differs slightly, and the repairs that follow it end 15 ps lower in
setup at SS. Global routing has no edge over its adjusted capacity (one
before) and no overflow. R24g passed grid (7 of 7), routing (6 of 6, no
rule violation, no signal net above M7 and no supply above M9) and slack
(36 of 36).

5 Attempts that were not kept
=============================

The following table gives the layouts tried on the way. Each has M8 and M9
2.0 um wide and 1.0 um apart, and 0 router markers.

.. table:: Table 5. Layouts tried

   ===========  ============  =============  =========  ========  ===========  ============  ============
   Run          M8, M9 pitch  M7 pitch,      Setup SS   Hold FF   Delay cells  Drop at 35    Drop at 50
                              offset                                           VDD, VSS      VDD, VSS
   ===========  ============  =============  =========  ========  ===========  ============  ============
   R24d         10.8 um       8.64, 2.0      +47.9 ps   +2.9 ps   2,952        1.12, 1.58%   1.98, 1.95%
   R24e         10.8 um       8.748, 3.689   +46.6 ps   +3.7 ps   3,617        0.77, 1.17%   1.57, 1.52%
   R24e         10.8 um       8.748, 3.753   +28.7 ps   +4.4 ps   3,656        not run       not run
   R24e         10.8 um       8.64, 6.713    +37.2 ps   +1.9 ps   3,198        not run       not run
   R24f         7.2 um        8.64, 2.0      +27.7 ps   +3.1 ps   2,920        1.12, 1.17%   1.51, 1.52%
   ===========  ============  =============  =========  ========  ===========  ============  ============

R24d met the goal at 35 um but left little room at 50 um. The M7
layouts of R24e tried the other part of the path. The nearest M7 straps
lay 3 to 6 um from the middle of the slices' pins, where the analysis draws
their current. An M7 pitch of 8.748 um, a twentieth of the distance between
the two slice columns, puts a VSS and a VDD strap 0.4 um either side of every
slice's centre line, and gave about the same worst drop as R24f. Every
M7 change moved global routing enough that its hold repair ended with 260 to
720 more delay cells than R13's 2,934, and it tied the grid to the slices'
places, so the denser M8 and M9 alone were kept.

6 Not run or not checked
========================

- The drc and lvs groups were not run. The new straps follow the LEF, and the
  width and spacing rules of M8 and M9 in the platform's deck, but the deck's
  via rules on V7 and V8 were not looked at beyond the router's checker.
- A ``--only ir`` run of the committed configuration counts the slices at
  0 mW unless a passing whole run of rlp_slice lies under build/signoff. The
  figures here rest on the scratch copies of section 1, and a whole run of
  both levels is still needed to confirm them.
- Of the project's own checks on the routed levels only flat timing was
  rerun (R24i). It passed at SS, TT and FF with setup +17.6 ps at SS
  and hold +3.1 ps at FF, as in R14, and an edge clock offset of at most
  31.1 ps against 40 ps (28.7 ps in R14). The correlation and stage-margin
  records were not regenerated.
- runs/signoff.csv holds R15's slack, and the new layout's setup slack
  differs from it by more than 2%, so the record check of the next whole run
  needs the figures written again.
- The analysis feeds each pad on the one M9 stripe nearest its centre, though
  a 16 um pad now lies over two or three stripes of its supply, so the
  figures are on the safe side there.
