.. ============================================================================
.. placement.rst: first placement of both levels
.. ============================================================================

============================
First placement, both levels
============================

1 Runs
======

Both levels were taken through floorplan, grid, scan swap, first global
placement, chain stitching and placement at the real clock of 909 ps, with
ideal clocks, 5% derate and 27 ps setup uncertainty at SS. Run place-16 was
made on the layout scripts before they were committed, with WRITERS = 16.
Run place-12 is ``make place-rlp_slice place-rlp_top`` at commit 329c2fa,
after WRITERS was set to 12 (trial synthesis record).

2 Results
=========

The following table gives the figures of both runs.

=========  =========  ==========  =============  ==========  =======  =====
Run        Level      Std cells   Die (um)       WNS (ps)    TNS      SLVT
=========  =========  ==========  =============  ==========  =======  =====
place-16   rlp_slice  27,013      174.9 x 96.4   +93.5       0        2.1%
place-16   rlp_top    18,479      463.9 x 225.2  +108.7      0        4.3%
place-12   rlp_slice  21,476      163.2 x 89.9   +94.6       0        1.8%
place-12   rlp_top    18,411      440.6 x 212.2  +98.7       0        3.6%
=========  =========  ==========  =============  ==========  =======  =====

3 Paths
=======

The slice's worst path is the writer's merge loop, from the dispatch
register's length through the 16-bit add and the push decision to the
packing buffer's state. It is about 14 gates of cell delay with little wire,
so the RTL sets it and not the floorplan:

.. code-block:: text

   Startpoint: u_fifo.dispatch_length[16]$_DFF_P_
   Endpoint: g_stage[1].g_ring[5].g_writer.u_writer.assemble$_DFFE_PP_
   ^ u_fifo.dispatch_length[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   67.65
   ^ _26020_/CON (FAx1_ASAP7_75t_R)                             190.06
   v _26045_/CON (FAx1_ASAP7_75t_R)                             467.01

The top's worst path is the output FIFO's read pointer to a page_data pin,
which has only 35% of the period inside the block. The FIFO already sits at
the east pins, and one read-pointer copy drives each group of eight bits:

.. code-block:: text

   Startpoint: u_output_fifo.read_pointer[20]$_DFF_P_
   Endpoint: page_data[164] (output port clocked by clk_core)
   ^ u_output_fifo.read_pointer[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  62.16
   ^ rebuffer3633/Y (BUFx2_ASAP7_75t_L)                            191.26
                                                    data arrival   192.50

A global-route trial of place-16 outside the flow showed no overflow on
either level. Both levels met the target of the trial netlist (placed WNS no
worse than -45 ps) with margin, so detailed routing was started.
