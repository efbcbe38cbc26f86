.. ============================================================================
.. rc_setup.rst: per-layer RC from the measured wire context
.. ============================================================================

=====================================
Per-layer RC from the wire context
=====================================

1 Cause
=======

The first correlation record, on runs R2 and R3, met the mean but missed the
worst-path limit on both levels: 4.64% and 14.98% on the partition, 2.23% and
11.77% on the top, with the estimate above the extraction on 499 of the 500
slice paths. The technology set-up took each layer's capacitance from the
extraction rules with a neighbour at minimum spacing and metal above and
below. On the routed partition the estimate's wire capacitance came to
48,260 fF against 40,906 fF extracted. Routed wires mostly have their nearest
neighbour a track or more away (on M4 only 30% of wire edges have one at
minimum spacing) and little metal above and below, so the table was 8% to
42% high by layer (M3 +34%, M4 +29%, M5 +31%, M6 +19%, M7 +42%).

2 Fix
=====

The set-up now weights the extraction rules' values by the wire context
measured on the routed levels: the share of routed length with metal on each
layer below and above, and the distance from each wire edge to its nearest
neighbour (flow/setup/wire_context.csv, written by flow/setup/wire_context.py
from runs R2 and R3). Resistance is unchanged, because signal wires have
minimum width. Re-measured on the rebuilt layouts the values moved by 2% or
less (M7 by 4.9%). This was the first of the three attempts that the
requirements allow, and it met both limits.

3 Before and after
==================

The following table gives the figures before (R2, R3) and after (R6, R10).

===========================  =============  =============  ============  ============
Figure                       Slice before   Slice after    Top before    Top after
===========================  =============  =============  ============  ============
Correlation, mean            4.64%          1.18%          2.23%         1.13%
Correlation, worst           14.98%         5.34%          11.77%        7.49%
Setup WNS at SS (flow)       +37.4 ps       +45.0 ps       +29.8 ps      +40.0 ps
Hold WNS at FF (flow)        +4.7 ps        +3.5 ps        +2.1 ps       +1.9 ps
SLVT cells                   410            85             315           77
===========================  =============  =============  ============  ============

The old worst path was partly an edge effect: a port net ran 42 um on M4
along the slice's bottom edge with almost no neighbours, which no per-layer
value captures. If a later layout again runs port nets along an edge, the
worst-path error can return, and the fix would then be in placement.
