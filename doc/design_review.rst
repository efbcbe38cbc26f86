.. ============================================================================
.. design_review.rst: faults found in the plan and their fixes
.. ============================================================================

============================
Ampthill-RLP design review
============================

1 Scope
=======

The plan of Ampthill-RLP was read for faults before any design work, with
only the requirements and the plan at hand. Concrete cases were worked
through it step by step and its budgets recomputed, and only the faults that
a failing case could show were kept. DR-01 to DR-13 came from that reading. DR-14 to
DR-19 came from a later reading of the corrected plan. DR-20 came from the
mutants that survived the sign-off command's mutant check in run R15. Every
fix stands in the Ampthill-RLP specification and, where it is seen at the
ports, in the Ampthill-RLP interface description.

A fault is serious when it loses or corrupts data, or misses a target of the
specification, and minor when it costs margin, fairness or area but no data.
Test names such as batch_ends are runs of the top-level testbench.

2 Findings
==========

The following table lists every finding, its fix and the test or run that
covers it.

.. table:: Table 1. Review findings

   =====  =====================================  ========  ==========================================  ======================
   ID     Failing case                           Severity  Fix                                         Test or run
   =====  =====================================  ========  ==========================================  ======================
   DR-01  At a batch end all 16 writers of a     serious   A closed word stays pending in its          batch_ends, workload
          slice close a word in the same cycle,            writer's packing buffer until its SRAM's
          against one write per SRAM a cycle.              write arbiter takes it, one word a cycle.
          The next batch's pieces overwrite                The writer's registered ready holds the
          words not yet written.                           input FIFO, and credits hold the aligner.
   DR-02  Rings drain only by whole pages, one   serious   Rings drain by word. Each SRAM reads the    backpressure
          page at a time per slice. With two               oldest word of one non-empty ring, in
          alternating partitions, or page_ready            turn, in every cycle without a write. A
          held low, a writer closes a ninth                pending word waits for a free ring slot,
          word with no slot and the word is                and ready holds the FIFO. page_last marks
          lost.                                            a page's eighth word and a batch's last.
   DR-03  The east merge takes the trunk and     minor     The east merge serves the trunk twice for   backpressure, share of
          the two east slices in turn. With all            each east slice once.                       each slice
          four slices backlogged, a west slice
          gets one word in six and an east
          slice one in three.
   DR-04  The flush marker either takes no       minor     The marker waits for a credit from every    batch_ends, more than
          credit and overflows a full slice                slice and takes one from each. Each slice   eight batches in a row
          FIFO, or takes one that never comes              returns a credit when it pops the marker.
          back, and the spine stops after
          eight batches.
   DR-05  A batch that ends in a zero-length     serious   Zero-length runs are dropped without a      errors
          key run consumes the payload's tlast             piece. Once one stream's tlast run is
          a cycle early and misplaces the                  exhausted, that stream waits for the
          flush. One extra payload row shifts              other's. Leftover rows are counted and
          every later row's partition until                discarded with an error flag, and the
          reset.                                           flush follows.
   DR-06  A reset asserted asynchronously        serious   Each reset is sampled by a two-flop         core_reset, reg_reset,
          reaches synchronously reset flops on             synchronizer and distributed through        four-state simulation
          different edges. The output FIFO's               registers of equal depth to every flop,     after reset
          pointer can reset while page_valid               slices included. A pulse lasts at least
          does not, and a word is sent twice.              four cycles of its clock.
   DR-07  A core reset just after the bridge's   serious   The bridge's core side is reset by the      bridge_reset
          core side raises its acknowledge lets            register reset, synchronized into
          the register side report a good read             clk_core. During a core reset it answers
          of cleared data. A core reset shorter            every request at once with an error. The
          than a clk_reg period is missed, and             register side waits for the acknowledge
          the request is replayed without                  to fall before the next request.
          error.
   DR-08  A table read while the aligner is      serious   The lookup never stalls after a read.       table_stall
          stalled replaces an SRAM output that             Each read is captured into the
          a waiting key run still needs, and               post-lookup queue on the next edge, and
          its rows go to a wrong partition                 key runs are admitted only against free
          with no error counted.                           queue entries.
   DR-09  With a flop on both sides of every     serious   The division has its own stage. The         latency, sign-off
          slice edge, the latency table is one             mid-channel spine register is removed,      timing at SS on the
          register short. The one-cycle                    and the aligner's piece register drives     division, entry select
          division into the SRAM address was               the slices' piece pins directly. Five       and spine paths
          estimated to miss by about 55 ps at              cycles are used and two are held in
          SS, so the count would reach 8                   reserve.
          against the limit of 7.
   DR-10  The top's tree allows nothing for a    minor     The top's tree accounts for each slice's    flat timing across the
          slice's insertion delay (estimated               insertion delay, with the sign of DR-19.    hierarchy at every
          at 200 to 300 ps), and the stock tree            The lookup SRAMs' clock pins join the       corner, hold-buffer
          clocks SRAMs early. The top's                    clk_core tree after tree synthesis. The     count in the run
          boundary registers need heavy hold               root sits where the plain channel           record
          repair and lose setup.                           crosses the central channel.
   DR-11  The top's grid is only M7 to M9, so    minor     The top has M1 rails and M5 and M6 straps   sign-off grid, macro
          the lookup SRAMs' M4 supply pins and             outside the slices, with M5 crossing each   and IR checks at both
          the top's own cells are unconnected.             lookup SRAM. The IR limit is split 0.5%     levels
          Bumps fed as points over the lookup              in a slice and 2.5% at the top, and each
          SRAMs (about 2.8 W/mm2, estimated)               pad is fed as points on the straps under
          exceed a 2.0% top share.                         it.
   DR-12  A two-entry output FIFO needs a        minor     The read pointer is replicated, about one   sign-off port budgets
          263-bit read mux whose select comes              copy for 16 bits, and the page-write pins   of the page-write port
          from one pointer flop, and it misses             are grouped within about 60 um of the       in func mode
          the 35% output budget once the pins              central channel.
          spread along the east edge.
   DR-13  The middle of the central channel      minor     The blockage covers only the plain          floorplan check script
          lies inside the plain channel, which             channel between the facing slice edges,     (keep-outs)
          is wholly under a placement blockage,            and the west merge sits beside the west
          so the mid-channel logic cannot be               slices' word pins.
          placed.
   DR-14  A run of different values to one       serious   The packing buffer has spare run slots      one_partition,
          partition gets only 0.75 pieces per              that fill while a word is pending, and      workload
          cycle, because ready is registered               ready is computed from free slots less
          and a pending word is granted a cycle            pieces in flight, so one piece per cycle
          or more after it is closed.                      holds.
   DR-15  A table rewrite can overtake key       serious   STATUS.LOOKUP_IDLE shows that no accepted   table_stall
          runs that were accepted at                       key run awaits its table read. Software
          key_tready but not yet looked up, so             stops the key stream and waits for it
          their rows can go to partitions of               before rewriting entries in use.
          either table.
   DR-16  Table writes during a core reset are   serious   The register port gains reg_error, valid    bridge_reset
          acknowledged but lost, and the host              with reg_ack. An access acknowledged with
          cannot know.                                     reg_error had no effect and must be
                                                           repeated.
   DR-17  A register reset during a table        serious   The bridge's launched request flops         reg_reset
          write clears the request while the               (address, write enable, data) have no
          core side is still completing it, so             reset and stay unchanged through a
          another table word can be                        register reset, so a write still
          overwritten.                                     completed in the core uses the original
                                                           request.
   DR-18  After a core reset in mid-batch the    serious   A core reset abandons the current batch     core_reset
          two streams can resume out of step,              on both streams, and the stream sources
          and rows of different batches are                must restart at a batch boundary
          paired.                                          together with the block.
   DR-19  The top's boundary registers are       serious   The top's tree reaches each slice's clock   flat timing across the
          clocked early by the slice's                     pin earlier than the top's boundary         hierarchy at every
          insertion delay, which loses that                registers by that slice's insertion         corner (a script that
          delay on every word_* path.                      delay, so the registers on both sides of    comes with the clock
                                                           a slice edge are clocked together.          trees)
   DR-20  The plan bounds no wait at the         minor     The specification derives the wait bounds   backpressure (settled
          staging turns, and the order of                  of the write arbiters and the drain, and    turns), batch_ends
          words of different partitions is                 the interface description makes the turns   with the wait checkers
          free. A fixed-priority write                     of a settled slice exact at the port. The   inside the slice
          arbiter, or a drain that keeps the               testbench checks the settled turns at the
          macro it read last, passes the                   port and every bound inside the slice.
          testbench, and a partition can wait
          behind the others.
   =====  =====================================  ========  ==========================================  ======================

Sign-off checks named above are those of the sign-off command at each level.
The four-state simulation after reset, the floorplan check script and flat
timing across the hierarchy are scripts of the project.

3 Release 1.1
=============

Release 1.1 adds the page-port counters PAGE_WORDS and PAGE_STALLS as a
functional ECO on the routed top of release 1.0. The plan's section on that
release was read for failures across the ECO before work began. The
findings are numbered ECO-01 to ECO-05, apart from the DR numbers above.

.. table:: Table 2. Findings of the release 1.1 plan

   ======  =====================================  ========  ==========================================  ======================
   ID      Failing case                           Severity  Fix                                         Test or run
   ======  =====================================  ========  ==========================================  ======================
   ECO-01  About 66 new flops hung on the         serious   The new flops get leaf clock buffers of     ECO sign-off at SS
           existing clk_core leaves at the core             their own. After routing, every endpoint    and FF, hold of the
           registers make those leaves later. A             that misses setup or its hold margin is     old core-register
           scan hop into an old counter flop                repaired, touched by the ECO or not, and    flops before and after
           then misses hold on a net that the               the repair cells, fillers and leaf          (ECO run record)
           ECO never touched, and the router                buffers are excepted by name pattern in
           moves neighbouring wires as well.                the frozen check.
   ECO-02  page_ready has no input flop. A new    serious   The events come from flops that             page_counters,
           flop on it lags page_valid by one                page_ready already drives: the first read
           edge, missing a burst's last word                pointer copy against a registered copy of   page_ready slack
           and counting a false one after a                 it, and the FIFO's entry-valid flops.       before and after
           stall, and a new gate loads the net              page_ready and page_valid get no new
           of the top's worst setup path.                   load.
   ECO-03  The clear and read address decodes     serious   The new cones are connected first, and      equiv and structure in
           are shared with unchanged registers.             only the cells then left without a load     the ECO's sign-off
           Deleting the old cones after copying             are removed.
           the new ones leaves those registers
           undriven.
   ECO-04  Sign-off compares with scan off and    serious   The ECO stage writes the chain record       scan shift simulation
           traces no chain. New scan flops                  again from its own database, and the scan   and chain check of the
           change a chain's length and                      shift simulation, the chain check and       ECO top
           inversion while the chain record                 flat timing run on the ECO's top.
           still gives the old ones.
   ECO-05  With register stages between the       minor     The clear of 0x26 and 0x27 is delayed by    page_counters with the
           port and the counters, events at and             the events' depth of four edges, which      CLEAR probe (make
           just before a CLEAR's edge are                   the interface description states, and the   bench)
           counted after the clear, and the                 testbench finds the CLEAR's edge with a
           register port cannot show which                  probe on the core side of the bridge.
           clk_core edge a CLEAR takes.
   ======  =====================================  ========  ==========================================  ======================


4 Release 1.2
=============

Release 1.2 lays out both levels again from release 1.1's RTL with spare cells
designed in (specification, section 11). The findings on the plan of that
release are numbered SP-01 to SP-03, each with the test or run that shows
its fix.

.. table:: Table 3. Findings of the release 1.2 plan

   =====  =====================================  ========  ==========================================  ======================
   ID     Failing case                           Severity  Fix                                         Test or run
   =====  =====================================  ========  ==========================================  ======================
   SP-01  Spare flops are stitched into the      serious   One rule for each kind. A spare gate keeps  The spare report on
          chains, so their SI, QN, clock and               every input on its cluster's tie net, its   both final DEFs (make
          SE pins are connected, yet a report              output open and its master unchanged. A     spare-report), and its
          that asked every spare input to be               spare flop has D tied, its clock pin on     self-test on three
          tied and every output open would                 its domain's tree, SE on scan_en, and SI    bad inputs (make
          fail on every correct layout, and                and QN as the chain record gives them.      spare-report-selftest)
          repair on a long scan hop can resize             Spare flops become dont_touch once the
          a spare flop that is not dont_touch.             clock tree is built, and a flop sized up
                                                           before that keeps its function.
   SP-02  Spares are created after global        moderate  Each spare flop's clock pin is connected    Chain check and scan
          placement, before the stitch and                 at creation to its domain's ungated root    shift simulation at
          before any clock leaf exists. An                 net (clk_core, or clk_reg beside the        both levels, and
          open clock pin stops the stitch,                 register block), and the tree builder       shift-mode hold at
          which chains only flops on a chained             balances it as an ungated sink.             sign-off
          clock, and hanging the flops on
          leaves after the tree is built
          repeats ECO-01.
   SP-03  Each cluster's hold delay cell would   minor     Hold cells are counted without the spares,  Run record of release
          be counted as a hold repair cell,                the share is reported beside the starting   1.2, table of release
          the top's reach of 30 um over strips             utilization, and the specification states   1.1 against release
          20 to 24 um wide may need more than              why the spares are there.                   1.2
          2% of its cell area, and the rule
          that every cell serves the function
          can be read against unconnected
          cells.
   =====  =====================================  ========  ==========================================  ======================

5 Release 1.3
=============

Release 1.3 adds STATUS.ROW_ERROR and the new ID by a metal-only ECO on
release 1.2's spares (specification, section 12). Its plan was read by two
readings that hunted failures across the ECO. The findings are numbered ME-01
to ME-08, each with the test or run that shows its fix. The ECO's stage,
checks and make targets named below run at commit 1d15f44.

.. table:: Table 4. Findings of the release 1.3 plan

   =====  =====================================  ========  ==========================================  ======================
   ID     Failing case                           Severity  Fix                                         Test or run
   =====  =====================================  ========  ==========================================  ======================
   ME-01  The frozen check counts a via's        serious   [frozen] keeps V4 to M9 and not M1. The     Frozen check of the
          shapes on every layer it joins, and              hand-off's mask list compares the merged    ECO level with and
          ASAP7's VIA12 draws an M1 pad, so                shapes of the two GDS files and shows M1    without M1 (run
          every new via to a pin reports a                 unchanged.                                  R58); make mask-list
          change on M1. An exception by net                                                            and its self-test
          name would hide the same nets'
          changes on V4 to M9.
   ME-02  Patch nets routed whole on M2 to M4    serious   Every existing net keeps its wires. Only    Frozen layers V4 to
          lose their upper wires, and held                 the new branches are routed, from each new  M9 and LVS at
          wires on a pin that leaves a net                 pin to the nearest M2 to M4 segment of its  sign-off; slack of
          short it in LVS.                                 net in the base DEF. A pin that leaves a    the changed paths
                                                           net loses the cut of its via only.          before and after
                                                                                                       (run record)
   ME-03  The 0x10 decode may be folded into     serious   The patch uses nets of the base netlist,    Table 15 of the
          BATCH_ERROR's term, so the logic                 and its gates were counted against the      specification; equiv
          may exceed the nearby cluster's                  mix of the two clusters beside the core     and rtl at sign-off;
          mix.                                             registers and the register block.           bench reads of STATUS
                                                                                                       and ID
   ME-04  Both changes alter the next state of   moderate  The patch has rows for a spare's pin, a     The release patch
          existing registers, so an existing               moved pin of an existing cell and a new     passes the stage;
          cell's pin must move, and nets                   net. The stage refuses a spare of another   make
          between spares do not exist in the               master or used twice, a move on a clock,    metal-eco-selftest
          base.                                            scan or synchronizer pin and an             refuses seven bad
                                                           undeclared net.                             inputs
   ME-05  Changing rtl/ and rebuilding the base  moderate  In release 1.3 rtl/, the model, the bench   make signoff from a
          from an older commit leaves make                 and the flow scripts stayed at release      clean checkout, with
          unable to build release 1.2 and ties             1.2. eco/ held the patches, applied to a    the base's digest
          the build to git history.                        copy, and the base was matched to run R56   checked by the stage
                                                           by digest.
   ME-06  No repair may run, each cluster has    moderate  Setup at SS and hold at FF were estimated   make metal-estimate;
          one hold delay cell, and new short               on the patched netlist before routing.      sign-off setup and
          paths appear.                                    None missed, so no delay cell was used.     hold in both modes
   ME-07  The 1.3 top has no global route, so    moderate  The estimates come from a global route of   Correlation record of
          its paths through the new gates                  a copy of the 1.3 database with the flow's  the 1.3 top, 500 of
          would have no estimate.                          settings.                                   500 paths matched
   ME-08  A bound that counts only nets with     minor     The bound is the number of nets that the    The nets_rerouted goal
          new pins fails a correct ECO.                    patch names, those that lose a pin          of the ECO level (26)
                                                           included.
   =====  =====================================  ========  ==========================================  ======================
