.. ============================================================================
.. slice_first_pass.rst: first full pass of the partition
.. ============================================================================

=================================
First full pass of the partition
=================================

1 Runs
======

Run R2 is ``make gds-rlp_slice views-rlp_slice`` at commit a692c96 with
WRITERS = 12: clock tree, global and detailed routing, finishing, GDS and the
timing views of each corner. It took about 90 s after synthesis on four
threads. Run R4 is the whole sign-off run on R2's layout (``signoff run
signoff/rlp_slice.toml``, 26 minutes on six cores), with the testbench of
commit 89919d6, which landed while it ran.

2 Layout
========

The following table gives the layout's figures from the flow's final
report.

=========  ==============  ==============  =============
Corner     Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
=========  ==============  ==============  =============
SS         +37.4           0               +20.2
TT         +101.5          0               +10.4
FF         +132.6          0               +4.7
=========  ==============  ==============  =============

The partition has 27,679 standard cells (5,394 of them hold delay cells and
410 SLVT cells, 1.5%), 8,308 um2 of cell area and 59% utilization. The router
left no violation, and global routing no overflow. The clock tree reaches the
flops at 213 ps and the SRAM clock pins at 83 ps, by design: the SRAMs are
clocked early so that their 218 ps clock-to-output has room before the read
registers. The worst setup paths are the piece inputs into the FIFO entries,
which carry the specification's 70% outside budget:

.. code-block:: text

   Startpoint: piece_value[52] (input port clocked by clk_core)
   Endpoint: u_fifo.entry[7][52]$_DFFE_PP_
   ^ clk_core (in)                                       9.22
   ^ clkbuf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)          44.00

3 Sign-off
==========

R4 passed 27 checks and failed one, ``record``, because runs/signoff.csv
had no row for the level yet. These are its lines:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 210 s
   PASS  rtl          6 of 6 items passed, 346 s
   PASS  slack        36 of 36 items passed, 373 s
   PASS  crossings    2 of 2 items passed, 572 s
   PASS  gatesim      22 of 22 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 1264 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  mutants      2 of 2 items passed, 1391 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=19.878 period_ns=0.909 setup_slack_ns=0.039372 hold_slack_ns=0.004244
   SIGNOFF FAIL rlp_slice (not signed off): 27 passed; failed: record

The DRC deck ran on 36 of the die's 153 windows, as the command does for a
die of this size, and 30,579 markers in ten rules that stock blocks also
break were not judged. The power and IR figures rest on the SRAM's abstract
model and its stated 5 mW, so they are estimates. The fix that followed was
a second whole run with ``--record`` to write the level's row.
