// ============================================================================
// rlp_tb.sv: self-checking testbench of rlp_top
// ============================================================================

`timescale 1ns/1ps

module rlp_tb;

  import rlp_pkg::*;
  import rlp_tb_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam real    REG_PERIOD_NS     = 4.0;
  localparam real    REG_PHASE_NS      = 1.337;
  localparam real    DEFAULT_PERIOD_NS = 0.909;

  // Edges from a reset pin falling to the ports being held low. The
  // register domain enters reset four to five clk_reg edges after rst_reg_n
  // falls and lowers reg_ack at the next edge, so reg_ack is judged low
  // from the sixth edge. It leaves reset four to five edges after the rise,
  // so reg_ack stays low through the fourth.
  localparam int     CORE_RESET_ACT    = 5;
  localparam int     REG_RESET_ACT     = 6;
  localparam int     REG_RESET_EXIT    = 4;

  // Cycles from a one-row batch's piece entering its slice input FIFO to
  // page_valid rising with the batch's word, with page_ready high and the
  // block otherwise empty. Words of u_slice0 and u_slice1 also pass the
  // trunk register.
  localparam int     WEST_PAGE_CYCLES  = 11;
  localparam int     EAST_PAGE_CYCLES  = 10;

  localparam int     KEY_LATENCY_LIMIT = 7;
  localparam real    THROUGHPUT_LIMIT  = 0.99;
  localparam int     REG_TIMEOUT       = 200;
  localparam int     MAX_REPORTED      = 20;
  localparam int     CASE_LINES        = 4096;
  localparam int     SHARE_SKIP        = 8;
  localparam int     FULL_RATE_ROWS    = 100;
  localparam int     RATE_SKIP         = 10;
  localparam int     SQUEEZE_BATCHES   = 24;
  localparam int     COMPETE_ROUNDS    = 32;
  localparam int     TURN_WINDOW       = 2 * WRITERS;

  // PAGE_WORDS and PAGE_STALLS are read once the port has been quiet for
  // PAGE_SETTLE edges, well past the PAGE_COUNT_DELAY edges of the count.
  localparam int     PAGE_SETTLE       = 5 * PAGE_COUNT_DELAY;
  localparam int     LONG_STALL        = 3000;
  localparam int     CLEAR_TRIALS      = 12;

  // The long page counter run reads both counters at 0xFFFF, their low
  // halves full, and again once they have carried into bit 16. The stream
  // is topped up whenever fewer than STREAM_QUEUE key runs wait.
  localparam longint LOW_HALF_FULL     = 65535;
  localparam int     STREAM_QUEUE      = 256;

  // A settled backlog gives each partition RING_SLOTS + 2 words, its ring
  // and both packing buffers full. When the port opens, at most
  // MERGE_BUFFER words of a slice are past its drain, and three more in the
  // trunk register and the output FIFO. The checked stretch ends before the
  // first ring can run empty.
  localparam int     SETTLED_PIECES    = 3 * (RING_SLOTS + 1) + 1;
  localparam int     SETTLED_SKIP      = MERGE_BUFFER + 3;
  localparam int     SETTLED_END       = RING_SLOTS * WRITERS;

  // Each partition of a slice gets ALONE_PIECES one-row pieces of distinct
  // values, which close seven words. The drain's word-credit loop (drain
  // read to the next read on the returned credit) is seven cycles long, so
  // a slice alone drains min(1, MERGE_BUFFER / 7) words per cycle: 1 with
  // eight credits, 4/7 = 0.571 with four. ALONE_WORD_RATE lies between and
  // allows two idle edges in the 73 words measured.
  localparam int     ALONE_PIECES      = 21;
  localparam real    ALONE_WORD_RATE   = 0.97;

  // A short batch of one one-row piece for each of WRITERS partitions takes
  // WRITERS + 1 aligner cycles with its flush marker, so 12/13 = 0.923
  // pieces per cycle at best. Its twelve words close together. A slice with
  // four word credits needs 21 cycles for them, which holds batches to one
  // slice near 12/21 = 0.571. SHORT_BATCH_RATE lies between.
  localparam int     SHORT_BATCHES     = 150;
  localparam real    SHORT_BATCH_RATE  = 0.75;

  localparam string  CASE_FILE         = "tests/cases/model_case.hex";
  // STATUS.ROW_ERROR against a CLEAR: the payload row of a one-row batch
  // follows a falling clk_reg edge, one clk_reg cycle before the CLEAR's
  // request, by RACE_FIRST to RACE_FIRST + RACE_OFFSETS - 1 clk_core edges,
  // for a code error and for a partition error, with up to RACE_EXTRA more
  // trials where the probes show an order missing.
  localparam int     RACE_FIRST        = 3;
  localparam int     RACE_OFFSETS      = 8;
  localparam int     RACE_EXTRA        = 6;

  // The counter wrap run reads a counter at most WRAP_READS times for an
  // event of it at the edge before the read.
  localparam int     WRAP_READS        = 100;
  localparam int     ALL_COUNTERS      = 8;

  // The register reset sweep moves the fall of rst_reg_n from SWEEP_FIRST_NS
  // to SWEEP_LAST_NS against the rise of reg_req, in steps finer than either
  // clock. The odd start keeps the fall off the clock edges. The request
  // rises SWEEP_LEAD clk_reg cycles into each trial. Half the reads keep
  // reg_req high SWEEP_LINGER cycles after reg_ack, so that later falls find
  // reg_ack high. Table word SWEEP_SPARE takes the table writes.
  localparam real    SWEEP_FIRST_NS    = -20.013;
  localparam real    SWEEP_LAST_NS     = 40.0;
  localparam real    SWEEP_STEP_NS     = 0.25;
  localparam int     SWEEP_LEAD        = 6;
  localparam int     SWEEP_LINGER      = 4;
  localparam int     SWEEP_SPARE       = 611;


  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;

  logic         key_tvalid;
  logic         key_tready;
  logic [31:0]  key_tdata;
  logic         key_tlast;
  logic         pay_tvalid;
  logic         pay_tready;
  logic [95:0]  pay_tdata;
  logic         pay_tlast;

  logic         page_valid;
  logic         page_ready;
  logic [255:0] page_data;
  logic [5:0]   page_partition;
  logic         page_last;

  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_top_in;
  logic [3:0]   scan_top_out;
  logic [7:0]   scan_s0_in;
  logic [7:0]   scan_s1_in;
  logic [7:0]   scan_s2_in;
  logic [7:0]   scan_s3_in;
  logic [7:0]   scan_s0_out;
  logic [7:0]   scan_s1_out;
  logic [7:0]   scan_s2_out;
  logic [7:0]   scan_s3_out;

  rlp_top dut (
    .clk_core       (clk_core),
    .clk_reg        (clk_reg),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .key_tvalid     (key_tvalid),
    .key_tready     (key_tready),
    .key_tdata      (key_tdata),
    .key_tlast      (key_tlast),
    .pay_tvalid     (pay_tvalid),
    .pay_tready     (pay_tready),
    .pay_tdata      (pay_tdata),
    .pay_tlast      (pay_tlast),
    .page_valid     (page_valid),
    .page_ready     (page_ready),
    .page_data      (page_data),
    .page_partition (page_partition),
    .page_last      (page_last),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_top_in    (scan_top_in),
    .scan_top_out   (scan_top_out),
    .scan_s0_in     (scan_s0_in),
    .scan_s1_in     (scan_s1_in),
    .scan_s2_in     (scan_s2_in),
    .scan_s3_in     (scan_s3_in),
    .scan_s0_out    (scan_s0_out),
    .scan_s1_out    (scan_s1_out),
    .scan_s2_out    (scan_s2_out),
    .scan_s3_out    (scan_s3_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name = "";
  longint       seed = 1;
  real          core_period_ns = DEFAULT_PERIOD_NS;
  rlp_random    rng_test;
  rlp_random    rng_key;
  rlp_random    rng_payload;
  rlp_random    rng_ready;
  rlp_reference reference;
  rlp_stimulus  stimulus;

  int           error_count = 0;
  longint       core_cycle = 0;
  longint       reg_cycle = 0;

  // stream drivers
  int                key_gap_percent = 0;
  int                payload_gap_percent = 0;
  bit                key_abort = 1'b0;
  bit                payload_abort = 1'b0;
  longint            key_accepts = 0;
  longint            payload_accepts = 0;
  longint            first_accept_cycle = -1;
  longint            last_accept_cycle = -1;
  longint            last_key_accept_cycle = -1;
  longint            rate_mark = -1;
  longint            rate_mark_cycle = -1;

  // page port
  int                ready_percent = 100;
  bit                ready_hold_low = 1'b0;
  bit                monitor_on = 1'b0;
  bit                stability_on = 1'b1;
  bit                previous_stalled = 1'b0;
  logic [255:0]      previous_data = '0;
  logic [5:0]        previous_partition = '0;
  logic              previous_last = 1'b0;
  longint            transfers = 0;
  longint            slice_transfers [4] = '{0, 0, 0, 0};
  bit                share_record = 1'b0;
  int                share_sequence [$];
  bit                turns_record = 1'b0;
  int                slice_sequence [4][$];
  bit                alone_record = 1'b0;
  longint            alone_cycles [$];
  bit                words_corrupt = 1'b0;
  int                words_intact = 0;
  bit                latency_armed = 1'b0;
  longint            latency_seen_cycle = -1;

  // periodic page_ready, off while ready_high_cycles is 0
  int                ready_high_cycles = 0;
  int                ready_low_cycles = 0;
  int                ready_phase = 0;

  // Port events for PAGE_WORDS and PAGE_STALLS. The totals run from time
  // zero, and entry k of each history holds the total through edge k. The
  // counters hold the events at edges after page_count_base.
  longint            port_words = 0;
  longint            port_stalls = 0;
  longint            port_words_through [$];
  longint            port_stalls_through [$];
  longint            last_port_event = -1;
  longint            page_count_base = -1;

  // edges of the last CLEAR access, searched at the next check when no
  // probe gives the edge
  bit                clear_window_open = 1'b0;
  longint            clear_window_first = 0;
  longint            clear_window_last = 0;

  // written by the CLEAR probe, in the builds that carry it
  bit                clear_probe_present = 1'b0;
  longint            clear_probe_first = -1;
  longint            clear_probe_last = -1;
  int                clear_probe_edges = 0;

  // written by the row probe, in the builds that carry it: the edges at
  // which the core registers take rows of a code or partition error, and
  // batch ends, while row_probe_on is set
  bit                row_probe_present = 1'b0;
  bit                row_probe_on = 1'b0;
  longint            row_probe_error_edges [$];
  longint            row_probe_batch_edges [$];

  // armed by the counter wrap run and written by the counter access, in the
  // builds that carry it
  bit                counter_access_present = 1'b0;
  int                wrap_counter = -1;
  logic [15:0]       wrap_high = '0;
  bit                wrap_set = 1'b0;
  bit                wrap_done = 1'b0;
  bit                wrap_carry_met = 1'b0;
  logic [31:0]       wrap_value = '0;
  logic [31:0]       wrap_before = '0;
  longint            wrap_edge = -1;

  // STATUS error bits that a check has read set since the last CLEAR or
  // core reset
  bit                seen_batch_error = 1'b0;
  bit                seen_row_error = 1'b0;

  // what state set through the simulator added to each counter, in
  // register order from 0x20; zero outside the counter wrap run
  logic [31:0]       counter_offset [ALL_COUNTERS] = '{default: '0};

  // reset windows in which the ports must be quiet
  longint            core_quiet_from = 0;
  longint            core_quiet_until = -1;
  longint            reg_quiet_from = 0;
  longint            reg_quiet_until = -1;
  bit                reg_monitor_on = 1'b0;

  // register accesses, for the bridge run and the CLEAR checks
  real               access_request_time = 0.0;
  real               access_ack_time = 0.0;
  longint            access_request_cycle = 0;
  longint            access_ack_cycle = 0;

  // table contents loaded by the bench
  int                table_offset = 0;

  string             counter_names [COUNTERS] = '{
    "ROWS_CODE_ERROR", "ROWS_PARTITION_ERROR", "ROWS_LEFTOVER_KEY",
    "ROWS_LEFTOVER_PAYLOAD", "ZERO_RUNS", "BATCHES"
  };

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_REPORTED) begin
      $display("ERROR: %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    end
  endfunction

  task automatic end_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;

    // The simulator may finish the time step, so the caller goes no further.
    wait (1'b0);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real high_ns;
    real low_ns;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = DEFAULT_PERIOD_NS;
    end
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The register clock starts at an odd phase so that its edges walk across
  // the core clock's.
  initial begin
    clk_reg = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_reg) begin
    reg_cycle <= reg_cycle + 1;
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  function automatic void note_accept();
    if (first_accept_cycle < 0) begin
      first_accept_cycle = core_cycle;
    end
    last_accept_cycle = core_cycle;
  endfunction

  always @(posedge clk_core) begin
    if (key_tvalid === 1'b1 && key_tready === 1'b1) begin
      key_accepts++;
      last_key_accept_cycle = core_cycle;
      note_accept();
      void'(stimulus.key_queue.pop_front());
    end
    if (key_abort) begin
      stimulus.key_queue.delete();
      key_abort = 1'b0;
      key_tvalid <= 1'b0;
      key_tlast <= 1'b0;
      key_tdata <= '0;
    end else if (!(key_tvalid === 1'b1 && key_tready !== 1'b1)) begin
      if (stimulus.key_queue.size() > 0 && !rng_key.chance(key_gap_percent)) begin
        key_tvalid <= 1'b1;
        key_tlast <= stimulus.key_queue[0][32];
        key_tdata <= stimulus.key_queue[0][31:0];
      end else begin
        key_tvalid <= 1'b0;
        key_tlast <= 1'b0;
        key_tdata <= '0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (pay_tvalid === 1'b1 && pay_tready === 1'b1) begin
      payload_accepts++;
      if (payload_accepts == rate_mark) begin
        rate_mark_cycle = core_cycle;
      end
      note_accept();
      void'(stimulus.payload_queue.pop_front());
    end
    if (payload_abort) begin
      stimulus.payload_queue.delete();
      payload_abort = 1'b0;
      pay_tvalid <= 1'b0;
      pay_tlast <= 1'b0;
      pay_tdata <= '0;
    end else if (!(pay_tvalid === 1'b1 && pay_tready !== 1'b1)) begin
      if (stimulus.payload_queue.size() > 0 && !rng_payload.chance(payload_gap_percent)) begin
        pay_tvalid <= 1'b1;
        pay_tlast <= stimulus.payload_queue[0][96];
        pay_tdata <= stimulus.payload_queue[0][95:0];
      end else begin
        pay_tvalid <= 1'b0;
        pay_tlast <= 1'b0;
        pay_tdata <= '0;
      end
    end
  end

  // ==========================================================================
  // Page port
  // ==========================================================================

  always @(posedge clk_core) begin
    if (ready_high_cycles > 0) begin
      page_ready <= !ready_hold_low && ready_phase < ready_high_cycles;
      ready_phase = (ready_phase + 1) % (ready_high_cycles + ready_low_cycles);
    end else begin
      page_ready <= !ready_hold_low && (ready_percent >= 100 || rng_ready.chance(ready_percent));
    end
  end

  // port events
  always @(posedge clk_core) begin
    if (page_valid === 1'b1 && page_ready === 1'b1) begin
      port_words++;
      last_port_event = core_cycle;
    end else if (page_valid === 1'b1 && page_ready === 1'b0) begin
      port_stalls++;
      last_port_event = core_cycle;
    end
    port_words_through.push_back(port_words);
    port_stalls_through.push_back(port_stalls);

    // The core reset clears both counters and the events on their way, and
    // the port stays quiet until the reset has ended inside the block.
    if (rst_core_n !== 1'b1) begin
      page_count_base = core_cycle;
      clear_window_open = 1'b0;
    end
  end

  function automatic void check_word();
    int partition;
    page_word_t expected_word;
    partition = int'(page_partition);
    transfers++;
    slice_transfers[partition / 16]++;
    if (share_record) begin
      share_sequence.push_back(partition);
    end
    if (turns_record) begin
      slice_sequence[partition / 16].push_back(partition % 16);
    end
    if (alone_record) begin
      alone_cycles.push_back(core_cycle);
    end
    if ($isunknown(page_partition) || $isunknown(page_data) || $isunknown(page_last)) begin
      fail("page word, partition or page_last is unknown");
      return;
    end
    if (page_last !== expected_last(page_data) && !words_corrupt) begin
      fail($sformatf("page_last %0d for partition %0d, word %s", page_last, partition, rlp_words::describe(page_data)));
    end
    if (reference.expected[partition].size() == 0) begin
      fail($sformatf("word for partition %0d not expected: %s", partition, rlp_words::describe(page_data)));
      return;
    end
    expected_word = reference.expected[partition].pop_front();
    if (words_corrupt) begin
      if (page_data === expected_word) begin
        words_intact++;
        fail($sformatf("partition %0d word left intact with scan_mode high: %s", partition,
                       rlp_words::describe(page_data)));
      end
      return;
    end
    if (page_data !== expected_word) begin
      fail($sformatf("partition %0d word %h, expected %h (got %s; expected %s)", partition, page_data,
                     expected_word, rlp_words::describe(page_data), rlp_words::describe(expected_word)));
    end
  endfunction

  always @(posedge clk_core) begin
    if (monitor_on) begin
      if (core_cycle >= core_quiet_from && core_cycle <= core_quiet_until) begin
        if (key_tready !== 1'b0 || pay_tready !== 1'b0) begin
          fail("key_tready or pay_tready not low while the core is in reset");
        end
        if (page_valid !== 1'b0) begin
          fail("page_valid not low while the core is in reset");
        end
      end else if ($isunknown(key_tready) || $isunknown(pay_tready) || $isunknown(page_valid)) begin
        fail("key_tready, pay_tready or page_valid unknown after reset");
      end
      if (stability_on && previous_stalled) begin
        if (page_valid !== 1'b1) begin
          fail("page_valid fell while page_ready was low");
        end else if (page_data !== previous_data || page_partition !== previous_partition
                     || page_last !== previous_last) begin
          fail("page word or tags changed while page_ready was low");
        end
      end
      if (page_valid === 1'b1 && latency_armed) begin
        latency_seen_cycle = core_cycle;
        latency_armed = 1'b0;
      end
      if (page_valid === 1'b1 && page_ready === 1'b1) begin
        check_word();
      end
      previous_stalled = (page_valid === 1'b1) && (page_ready !== 1'b1);
    end else begin
      previous_stalled = 1'b0;
    end
    previous_data = page_data;
    previous_partition = page_partition;
    previous_last = page_last;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  always @(posedge clk_reg) begin
    if (reg_monitor_on) begin
      if (reg_cycle >= reg_quiet_from && reg_cycle <= reg_quiet_until) begin
        if (reg_ack !== 1'b0) begin
          fail("reg_ack not low during a register reset");
        end
      end else if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown after reset");
      end
    end
  end

  // One four-phase access at a time, made by the host process below. The
  // host drops an access when it sees the register reset. With now set, the
  // caller is at a falling edge of clk_reg and the request rises at once.
  bit          host_write = 1'b0;
  logic [7:0]  host_address = '0;
  logic [31:0] host_data = '0;
  bit          host_now = 1'b0;
  logic [31:0] host_rdata = '0;
  bit          host_error = 1'b0;
  bit          host_abandoned = 1'b0;
  int          host_issued = 0;
  int          host_done = 0;
  event        host_start;
  longint      reg_reset_release_cycle = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit abandoned,
                            input bit now = 1'b0);
    int ticket;
    if (host_done != host_issued) begin
      fail("bench: two register accesses at once");
    end
    host_write = write;
    host_address = address;
    host_data = data;
    host_now = now;
    host_issued++;
    ticket = host_issued;
    -> host_start;
    wait (host_done == ticket);
    rdata = host_rdata;
    error = host_error;
    abandoned = host_abandoned;
  endtask

  task automatic host_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] rdata, output bit error, output bit abandoned,
                             input bit now);
    int waited;
    longint started;
    rdata = '0;
    error = 1'b0;
    abandoned = 1'b0;
    if (!now) begin
      @(negedge clk_reg);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    access_request_time = $realtime;
    access_request_cycle = core_cycle;
    started = reg_cycle;

    // request
    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %h", address));
        abandoned = 1'b1;
        break;
      end
    end
    if (abandoned) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
      return;
    end
    access_ack_time = $realtime;
    access_ack_cycle = core_cycle;
    rdata = reg_rdata;
    error = reg_error;
    if ($isunknown(reg_rdata) || $isunknown(reg_error)) begin
      fail($sformatf("reg_rdata or reg_error unknown for address %h", address));
    end
    if (address < 8'h10 && waited > 3 && started > reg_reset_release_cycle + REG_RESET_ACT) begin
      fail($sformatf("register-domain access to %h took %0d clk_reg cycles", address, waited));
    end
    if (address < 8'h10 && error) begin
      fail($sformatf("register-domain access to %h reported reg_error", address));
    end
    if ((write || error) && rdata !== 32'h0) begin
      fail($sformatf("reg_rdata %h not zero after a write or a refused access to %h", rdata, address));
    end

    // release
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (rst_reg_n !== 1'b1) begin
        break;
      end
      if (reg_ack !== 1'b1) begin
        break;
      end
      if (reg_rdata !== rdata || reg_error !== error) begin
        fail($sformatf("reg_rdata or reg_error changed while reg_ack was high, address %h", address));
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %h", address));
        break;
      end
    end
  endtask

  initial begin
    forever begin
      if (host_done == host_issued) begin
        @(host_start);
      end
      host_access(host_write, host_address, host_data, host_rdata, host_error, host_abandoned, host_now);
      host_done++;
    end
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    reg_access(1'b1, address, data, rdata, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("write of %h to %h refused", data, address));
    end
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    reg_access(1'b0, address, 32'h0, data, error, abandoned);
    if (error || abandoned) begin
      fail($sformatf("read of %h refused", address));
    end
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
    end
  endtask

  // ==========================================================================
  // Lookup table
  // ==========================================================================

  task automatic write_table_registers(int index, logic [127:0] word);
    reg_write(ADDR_LUT_INDEX, 32'(index));
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(ADDR_LUT_WDATA0 + 8'(slot), word[32 * slot +: 32]);
    end
    reg_write(ADDR_LUT_CMD, 32'h1);
  endtask

  task automatic write_table_word(int index, logic [127:0] word);
    write_table_registers(index, word);
    reference.write_table(index, word);
  endtask

  task automatic read_table_word(int index, output logic [127:0] word);
    logic [31:0] data;
    reg_write(ADDR_LUT_INDEX, 32'(index));
    reg_write(ADDR_LUT_CMD, 32'h2);
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(ADDR_LUT_RDATA0 + 8'(slot), data);
      word[32 * slot +: 32] = data;
    end
  endtask

  task automatic check_table_word(int index);
    logic [127:0] word;
    read_table_word(index, word);
    if (word !== reference.table_words[index]) begin
      fail($sformatf("table word %0d reads %h, expected %h", index, word, reference.table_words[index]));
    end
  endtask

  // Words in all four banks, with every partition reached from the first
  // four words and twice or more from all eight.
  task automatic load_table(int words);
    int indices [8] = '{3, 259, 530, 801, 170, 400, 700, 1023};
    stimulus.loaded_indices.delete();
    for (int slot = 0; slot < words; slot++) begin
      write_table_word(indices[slot], rlp_stimulus::table_word_for(slot, table_offset));
      stimulus.loaded_indices.push_back(indices[slot]);
    end
    stimulus.note_codes();
  endtask

  // ==========================================================================
  // Waiting and checking
  // ==========================================================================

  function automatic bit streams_idle();
    return stimulus.key_queue.size() == 0 && stimulus.payload_queue.size() == 0
           && key_tvalid !== 1'b1 && pay_tvalid !== 1'b1;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!(streams_idle() && reference.outstanding() == 0)) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d words and %0d+%0d runs still waiting after %0d cycles", what,
                       reference.outstanding(), stimulus.key_queue.size(), stimulus.payload_queue.size(), limit));
        reference.report_missing();
        end_run();
      end
    end
  endtask

  // Any read of STATUS. An error bit may be set only where the reference
  // sets it for the runs queued so far, and must stay set once a check has
  // read it set, until a CLEAR or a core reset.
  function automatic void check_status_bits(logic [31:0] status, string where);
    if ($isunknown(status) || status[31:3] !== '0) begin
      fail($sformatf("%s: STATUS reads %h, bits 31 to 3 not zero", where, status));
      return;
    end
    if (status[STATUS_ROW_ERROR] && !reference.row_error) begin
      fail($sformatf("%s: STATUS reads %h: ROW_ERROR set with no code or partition error rows since the last CLEAR",
                     where, status));
    end
    if (!status[STATUS_ROW_ERROR] && seen_row_error) begin
      fail($sformatf("%s: STATUS reads %h: ROW_ERROR fell with no CLEAR or core reset", where, status));
    end
    if (status[STATUS_BATCH_ERROR] && !reference.batch_error) begin
      fail($sformatf("%s: STATUS reads %h: BATCH_ERROR set with no rows left over since the last CLEAR", where,
                     status));
    end
    if (!status[STATUS_BATCH_ERROR] && seen_batch_error) begin
      fail($sformatf("%s: STATUS reads %h: BATCH_ERROR fell with no CLEAR or core reset", where, status));
    end
  endfunction

  function automatic string status_difference(logic [31:0] status, logic [31:0] expected);
    if (status[STATUS_ROW_ERROR] !== expected[STATUS_ROW_ERROR]) begin
      return $sformatf(" (ROW_ERROR reads %b, expected %b)", status[STATUS_ROW_ERROR], expected[STATUS_ROW_ERROR]);
    end
    return "";
  endfunction

  // after a CLEAR or a core reset
  function automatic void forget_counts();
    seen_batch_error = 1'b0;
    seen_row_error = 1'b0;
    counter_offset = '{default: '0};
  endfunction

  task automatic check_counters(string where);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected;
    int waited;
    waited = 0;
    repeat (20) @(negedge clk_core);
    reg_read(ADDR_STATUS, status);
    while (status[0] !== 1'b1 && waited < 20) begin
      check_status_bits(status, where);
      reg_read(ADDR_STATUS, status);
      waited++;
    end
    expected = reference.status();
    if (status !== expected) begin
      fail($sformatf("%s: STATUS reads %h, expected %h%s", where, status, expected, status_difference(status, expected)));
    end else begin
      seen_batch_error = status[STATUS_BATCH_ERROR];
      seen_row_error = status[STATUS_ROW_ERROR];
    end
    for (int slot = 0; slot < COUNTERS; slot++) begin
      reg_read(ADDR_ROWS_CODE_ERROR + 8'(slot), data);
      expected = reference.counters[slot] + counter_offset[slot];
      if (data !== expected) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_names[slot], data, expected));
      end
    end
    check_page_counters(where);
  endtask

  // ==========================================================================
  // Page counters
  // ==========================================================================

  function automatic longint port_events_after(bit stalls, longint cycle);
    longint total;
    total = stalls ? port_stalls : port_words;
    if (cycle < 0) begin
      return total;
    end
    return total - (stalls ? port_stalls_through[cycle] : port_words_through[cycle]);
  endfunction

  // Any write of CLEAR. Where the build carries the probe, the CLEAR takes
  // effect at the last edge of its command at the core side. Otherwise the
  // next check finds the edge of the access that explains both counts.
  task automatic write_clear(logic [31:0] data);
    clear_probe_first = -1;
    clear_probe_last = -1;
    clear_probe_edges = 0;
    reg_write(ADDR_CLEAR, data);
    reference.clear_counters();
    forget_counts();
    clear_window_open = 1'b1;
    clear_window_first = access_request_cycle;
    clear_window_last = access_ack_cycle;
    if (!clear_probe_present) begin
      return;
    end
    if (clear_probe_edges == 0) begin
      fail($sformatf("the probe saw no CLEAR command between edges %0d and %0d", access_request_cycle,
                     access_ack_cycle));
    end else if (clear_probe_first < access_request_cycle || clear_probe_last > access_ack_cycle) begin
      fail($sformatf("CLEAR command at edges %0d to %0d, outside its access from edge %0d to %0d",
                     clear_probe_first, clear_probe_last, access_request_cycle, access_ack_cycle));
    end else begin
      clear_window_open = 1'b0;
      page_count_base = clear_probe_last;
    end
  endtask

  task automatic check_page_counters(string where);
    logic [31:0] words;
    logic [31:0] stalls;
    longint words_before;
    longint stalls_before;
    longint found;
    int waited;

    // settle
    waited = 0;
    while (core_cycle - last_port_event < PAGE_SETTLE) begin
      @(negedge clk_core);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("%s: the page port never went quiet", where));
        return;
      end
    end
    words_before = port_words;
    stalls_before = port_stalls;
    reg_read(ADDR_PAGE_WORDS, words);
    reg_read(ADDR_PAGE_STALLS, stalls);
    if (port_words != words_before || port_stalls != stalls_before) begin
      fail($sformatf("%s: bench: the page port moved while its counters were read", where));
    end

    // the edge of a CLEAR that no probe saw
    if (clear_window_open) begin
      found = -1;
      for (longint cycle = clear_window_first; cycle <= clear_window_last && found < 0; cycle++) begin
        if (words === 32'(port_events_after(1'b0, cycle)) && stalls === 32'(port_events_after(1'b1, cycle))) begin
          found = cycle;
        end
      end
      clear_window_open = 1'b0;
      if (found < 0) begin
        page_count_base = clear_window_last;
        fail($sformatf("%s: PAGE_WORDS %0d and PAGE_STALLS %0d match no edge of the CLEAR, %0d to %0d", where,
                       words, stalls, clear_window_first, clear_window_last));
        $display("  events after the first edge %0d/%0d, after the last %0d/%0d",
                 port_events_after(1'b0, clear_window_first), port_events_after(1'b1, clear_window_first),
                 port_events_after(1'b0, clear_window_last), port_events_after(1'b1, clear_window_last));
        return;
      end
      page_count_base = found;
    end

    if (words !== 32'(port_events_after(1'b0, page_count_base)) + counter_offset[6]
        || stalls !== 32'(port_events_after(1'b1, page_count_base)) + counter_offset[7]) begin
      fail($sformatf("%s: PAGE_WORDS and PAGE_STALLS read %0d and %0d, expected %0d and %0d", where, words, stalls,
                     32'(port_events_after(1'b0, page_count_base)) + counter_offset[6],
                     32'(port_events_after(1'b1, page_count_base)) + counter_offset[7]));
    end
  endtask

  task automatic wait_batches_counted(string where);
    logic [31:0] data;
    int polls;
    polls = 0;
    reg_read(ADDR_BATCHES, data);
    while (data !== reference.counters[BATCHES]) begin
      polls++;
      if (polls > 50) begin
        fail($sformatf("%s: BATCHES stays at %0d, expected %0d", where, data, reference.counters[BATCHES]));
        return;
      end
      reg_read(ADDR_BATCHES, data);
    end
  endtask

  task automatic finish_test();
    wait_drained(200000, "end of test");
    repeat (64) @(negedge clk_core);
    if (reference.unknown_codes != 0) begin
      fail("bench: a key run used a table word that the bench never wrote");
    end
    foreach (stimulus.problems[position]) begin
      fail(stimulus.problems[position]);
    end
    check_page_counters("end of test");
    $display("INFO test %s: %0d words and %0d stalls at the page port", test_name, port_words, port_stalls);
    $display("INFO test %s: %0d page words checked, %0d key runs and %0d payload runs accepted",
             test_name, transfers, key_accepts, payload_accepts);
    end_run();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic initial_reset();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    core_quiet_from = CORE_RESET_ACT;
    core_quiet_until = 64'h7FFF_FFFF_FFFF;
    reg_quiet_from = REG_RESET_ACT;
    reg_quiet_until = 64'h7FFF_FFFF_FFFF;
    fork
      begin
        wait (core_cycle >= CORE_RESET_ACT);
        monitor_on = 1'b1;
      end
      begin
        wait (reg_cycle >= REG_RESET_ACT);
        reg_monitor_on = 1'b1;
      end
    join
    @(negedge clk_reg);
    reg_quiet_until = reg_cycle + REG_RESET_EXIT;
    reg_reset_release_cycle = reg_cycle;
    rst_reg_n = 1'b1;
    repeat (24) @(negedge clk_core);
    core_quiet_until = core_cycle + 3;
    rst_core_n = 1'b1;
    repeat (12) @(negedge clk_core);
  endtask

  // Pulses rst_core_n. With restart_model set, both streams are dropped at
  // once and the model starts afresh once the reset holds the block, so the
  // caller can queue the next batch from then on, even during the reset.
  longint core_reset_release_cycle = 0;
  real    core_reset_assert_time = 0.0;
  real    core_reset_release_time = 0.0;

  task automatic core_reset_pulse(int cycles, bit restart_model);
    longint asserted;
    @(negedge clk_core);
    asserted = core_cycle;
    core_reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    stability_on = 1'b0;
    forget_counts();
    if (restart_model) begin
      key_abort = 1'b1;
      payload_abort = 1'b1;
    end
    core_quiet_from = asserted + CORE_RESET_ACT;
    core_quiet_until = 64'h7FFF_FFFF_FFFF;
    while (core_cycle < asserted + cycles || core_cycle < asserted + CORE_RESET_ACT + 6) begin
      @(negedge clk_core);
      if (restart_model && core_cycle == asserted + CORE_RESET_ACT) begin
        reference.core_reset();
      end
      if (core_cycle == asserted + cycles) begin
        core_quiet_until = core_cycle + 3;
        core_reset_release_cycle = core_cycle;
        core_reset_release_time = $realtime;
        rst_core_n = 1'b1;
      end
    end
    stability_on = 1'b1;
  endtask

  // ==========================================================================
  // Register map at reset
  // ==========================================================================

  task automatic check_reset_values();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SCRATCH, 32'h0, "SCRATCH");
    reg_expect(ADDR_STATUS, STATUS_RESET, "STATUS");
    reg_expect(ADDR_CLEAR, 32'h0, "CLEAR");
    reg_expect(ADDR_LUT_INDEX, 32'h0, "LUT_INDEX");
    reg_expect(ADDR_LUT_CMD, 32'h0, "LUT_CMD");
    for (int slot = 0; slot < 4; slot++) begin
      reg_expect(ADDR_LUT_WDATA0 + 8'(slot), 32'h0, "LUT_WDATA");
      reg_expect(ADDR_LUT_RDATA0 + 8'(slot), 32'h0, "LUT_RDATA");
    end
    for (int slot = 0; slot < COUNTERS; slot++) begin
      reg_expect(ADDR_ROWS_CODE_ERROR + 8'(slot), 32'h0, counter_names[slot]);
    end
    reg_expect(ADDR_PAGE_WORDS, 32'h0, "PAGE_WORDS");
    reg_expect(ADDR_PAGE_STALLS, 32'h0, "PAGE_STALLS");
  endtask

  task automatic check_core_registers_cleared();
    reg_expect(ADDR_LUT_INDEX, 32'h0, "LUT_INDEX after core reset");
    for (int slot = 0; slot < 4; slot++) begin
      reg_expect(ADDR_LUT_WDATA0 + 8'(slot), 32'h0, "LUT_WDATA after core reset");
      reg_expect(ADDR_LUT_RDATA0 + 8'(slot), 32'h0, "LUT_RDATA after core reset");
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint pieces_before;
    longint pieces;
    longint cycles;
    real ratio;
    load_table(8);
    ready_percent = 100;
    key_gap_percent = 0;
    payload_gap_percent = 0;

    pieces_before = reference.pieces;
    first_accept_cycle = -1;
    for (int batch = 0; batch < 12; batch++) begin
      stimulus.random_batch(rng_test.range(1000, 1200), 12, 12, 6, stimulus.valid_codes);
    end
    pieces = reference.pieces - pieces_before;
    wait_drained(80000, "workload");

    cycles = last_accept_cycle - first_accept_cycle + 1;
    ratio = real'(pieces) / real'(cycles);
    $display("INFO workload: %0d pieces over %0d cycles of input", pieces, cycles);
    $display("FIGURE pieces_per_cycle %0.4f", ratio);
    if (ratio < THROUGHPUT_LIMIT) begin
      fail($sformatf("workload throughput %0.4f pieces per cycle is below %0.2f", ratio, THROUGHPUT_LIMIT));
    end
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic test_latency();
    int highest;
    int total;
    int latency;
    int code;
    int partition;
    load_table(4);
    ready_percent = 100;
    highest = 0;
    for (int trial = 0; trial < 8; trial++) begin
      // every bank and every slice, in two orders
      for (int attempt = 0; attempt < 200; attempt++) begin
        code = stimulus.loaded_indices[trial % 4] * ENTRIES + rng_test.range(0, ENTRIES - 1);
        partition = reference.entry_of(code);
        if (reference.target_of(code) >= 0 && (attempt >= 100 || partition / 16 == (trial + trial / 4) % 4)) begin
          break;
        end
      end
      repeat (40) @(negedge clk_core);
      latency_armed = 1'b1;
      latency_seen_cycle = -1;
      last_key_accept_cycle = -1;
      stimulus.send_batch('{key_run(code, 1, 1'b1)}, '{payload_run(64'(trial + 1), 1, 1'b1)});
      wait_drained(2000, "latency");
      if (latency_seen_cycle < 0 || last_key_accept_cycle < 0) begin
        fail("latency: no word seen");
        continue;
      end
      total = int'(latency_seen_cycle - 1 - last_key_accept_cycle);
      latency = total - ((partition / 32 == 0) ? WEST_PAGE_CYCLES : EAST_PAGE_CYCLES);
      $display("INFO latency: code %0d, partition %0d, page_valid at edge %0d, slice input at edge %0d",
               code, partition, total, latency);
      if (latency > highest) begin
        highest = latency;
      end
    end
    $display("FIGURE key_latency_cycles %0d", highest);
    if (highest > KEY_LATENCY_LIMIT) begin
      fail($sformatf("key latency %0d cycles is above %0d", highest, KEY_LATENCY_LIMIT));
    end
    check_counters("latency");
  endtask

  // ==========================================================================
  // Test: batch ends
  // ==========================================================================

  task automatic test_batch_ends();
    int few_codes [$];
    load_table(8);

    // every writer holds a run at each batch end, back to back
    ready_percent = 100;
    for (int batch = 0; batch < 12; batch++) begin
      stimulus.every_writer_batch(3);
    end
    wait_drained(20000, "batch ends, every writer");

    // short batches with slices kept full by a slow page port
    few_codes = '{stimulus.code_for(3), stimulus.code_for(7), stimulus.code_for(21),
                  stimulus.code_for(stimulus.top_writer(2, 0))};
    ready_percent = 15;
    for (int batch = 0; batch < 40; batch++) begin
      stimulus.random_batch(rng_test.range(1, 4), 3, 3, 4, few_codes);
    end
    repeat (3000) @(negedge clk_core);
    ready_percent = 100;
    wait_drained(20000, "batch ends, short batches");

    // every writer again, against a slow port
    ready_percent = 30;
    for (int batch = 0; batch < 10; batch++) begin
      stimulus.every_writer_batch(2);
    end
    wait_drained(40000, "batch ends, slow port");
    ready_percent = 100;

    // A few distinct pieces go to one writer in each batch while the port
    // holds its words, so that some batch ends find that writer with both
    // buffers closed. Each batch opens and closes on another slice and
    // writer number, so its end never follows a piece of the writer at once.
    for (int writer = 0; writer < WRITERS; writer++) begin
      for (int batch = 0; batch < SQUEEZE_BATCHES; batch++) begin
        int slice;
        slice = batch % 4;
        stimulus.squeeze_batch(16 * slice + writer, 16 * ((slice + 1) % 4) + (writer + 1) % WRITERS,
                               rng_test.range(1, 6));
      end
    end
    drain_in_bursts(300, 30, "batch ends, full writers");

    // Every writer of one staging SRAM closes a word at a batch end, and the
    // SRAM's lowest writer closes two more during the writes that follow. A
    // fixed-priority write arbiter would then let that writer pass another
    // pending word twice.
    ready_percent = 100;
    for (int round = 0; round < COMPETE_ROUNDS; round++) begin
      int writers [$];
      int slice;
      int base;
      int count;
      slice = round % 4;
      base = ((round / 4) % 2 == 0) ? 0 : WRITERS / 2;
      count = ((round / 4) % 2 == 0) ? WRITERS / 2 : WRITERS - WRITERS / 2;
      writers.delete();
      for (int writer = base; writer < base + count; writer++) begin
        writers.push_back(16 * slice + writer);
      end
      stimulus.distinct_rows_batch(writers, 1, writers.size());
      stimulus.distinct_rows_batch('{writers[0]}, 4, 1);
    end
    wait_drained(20000, "batch ends, competing writers");
    check_counters("batch ends");
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================

  // page_ready low for long stretches until every word has left.
  task automatic drain_in_bursts(int low_cycles, int high_cycles, string what);
    int rounds;
    rounds = 0;
    while (!(streams_idle() && reference.outstanding() == 0)) begin
      ready_hold_low = 1'b1;
      repeat (low_cycles) @(negedge clk_core);
      ready_hold_low = 1'b0;
      repeat (high_cycles) @(negedge clk_core);
      rounds++;
      if (rounds > 400) begin
        fail($sformatf("%s: words still waiting after %0d rounds", what, rounds));
        end_run();
      end
    end
  endtask

  task automatic wait_stalled(int quiet_cycles, int limit);
    longint accepts;
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    accepts = key_accepts + payload_accepts;
    while (quiet < quiet_cycles) begin
      @(negedge clk_core);
      waited++;
      if (key_accepts + payload_accepts != accepts) begin
        accepts = key_accepts + payload_accepts;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (waited > limit) begin
        fail("backpressure: the block kept taking runs with page_ready low");
        return;
      end
    end
  endtask

  // Within each slice, the backlogged partitions take turns at the port, and
  // each appears in every TURN_WINDOW consecutive words of its slice.
  task automatic check_turns();
    int worst [4];
    for (int slice = 0; slice < 4; slice++) begin
      int writers [$];
      int last;
      writers.delete();
      for (int position = SHARE_SKIP; position < SHARE_SKIP + 256; position++) begin
        if (share_sequence[position] / 16 == slice) begin
          writers.push_back(share_sequence[position] % 16);
        end
      end
      worst[slice] = 0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        last = -1;
        foreach (writers[position]) begin
          if (writers[position] == writer) begin
            if (position - last - 1 > worst[slice]) worst[slice] = position - last - 1;
            last = position;
          end
        end
        if (writers.size() - last - 1 > worst[slice]) worst[slice] = writers.size() - last - 1;
      end
      if (worst[slice] >= TURN_WINDOW) begin
        string order;
        order = "";
        foreach (writers[position]) begin
          order = {order, $sformatf(" %0d", writers[position])};
        end
        fail($sformatf("backpressure: a partition of slice %0d waited %0d words of its slice, at most %0d allowed",
                       slice, worst[slice], TURN_WINDOW - 1));
        $display("  writers of the slice's words:%s", order);
      end
    end
    $display("INFO backpressure: longest wait of a partition for its turn, by slice, %0d %0d %0d %0d words",
             worst[0], worst[1], worst[2], worst[3]);
  endtask

  // Once a slice holds its whole input and every ring has words, its words
  // alternate between the two staging SRAMs, and each partition leaves once
  // in every WRITERS consecutive words of the slice.
  task automatic check_settled_turns(int slice, string what);
    int writers [$];
    int seen [16];
    bit alternate;
    bit each_once;
    writers = slice_sequence[slice];
    if (writers.size() < SETTLED_END) begin
      fail($sformatf("settled turns, %s: slice %0d sent only %0d words", what, slice, writers.size()));
      return;
    end
    alternate = 1'b1;
    for (int position = SETTLED_SKIP + 1; position < SETTLED_END; position++) begin
      if ((writers[position] < WRITERS / 2) == (writers[position - 1] < WRITERS / 2)) begin
        alternate = 1'b0;
      end
    end
    each_once = 1'b1;
    for (int start = SETTLED_SKIP; start + WRITERS <= SETTLED_END; start++) begin
      seen = '{default: 0};
      for (int position = start; position < start + WRITERS; position++) begin
        seen[writers[position]]++;
      end
      for (int writer = 0; writer < WRITERS; writer++) begin
        if (seen[writer] != 1) begin
          each_once = 1'b0;
        end
      end
    end
    if (!alternate || !each_once) begin
      string order;
      order = "";
      for (int position = 0; position < SETTLED_END; position++) begin
        order = {order, $sformatf(" %0d", writers[position])};
      end
      if (!alternate) begin
        fail($sformatf("settled turns, %s: the words of slice %0d do not alternate between its SRAMs", what, slice));
      end
      if (!each_once) begin
        fail($sformatf("settled turns, %s: a partition of slice %0d is not once in every %0d words", what, slice,
                       WRITERS));
      end
      $display("  writers of the slice's words:%s", order);
    end
  endtask

  // A batch that fits in the slices, held until the block has taken it all.
  // The port then opens at full rate.
  task automatic settled_backlog(int partitions [$], string what);
    ready_hold_low = 1'b1;
    stimulus.distinct_rows_batch(partitions, 1, SETTLED_PIECES * partitions.size());
    wait_stalled(100, 8000);
    if (!streams_idle()) begin
      fail($sformatf("settled turns, %s: the batch does not fit in the slices", what));
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_sequence[slice].delete();
    end
    turns_record = 1'b1;
    ready_hold_low = 1'b0;
    wait_drained(8000, {"backpressure, settled ", what});
    turns_record = 1'b0;
  endtask

  task automatic test_backpressure();
    int counts [4];
    int worst_low;
    int worst_high;
    bit fair;
    load_table(8);
    ready_percent = 100;

    // one partition
    ready_hold_low = 1'b1;
    stimulus.distinct_rows_batch('{37}, 3, 500);
    wait_stalled(100, 4000);
    drain_in_bursts(500, 40, "backpressure, one partition");

    // two partitions in different slices, then two sharing one macro
    stimulus.distinct_rows_batch('{2, 50}, 2, 700);
    drain_in_bursts(400, 60, "backpressure, two slices");
    stimulus.distinct_rows_batch('{19, 21}, 1, 1200);
    drain_in_bursts(300, 30, "backpressure, one macro");

    // every slice backlogged, then the port's share of each
    ready_hold_low = 1'b1;
    stimulus.distinct_rows_batch(stimulus.valid_partitions, 1, 64 * stimulus.valid_partitions.size());
    wait_stalled(100, 8000);
    share_sequence.delete();
    share_record = 1'b1;
    ready_hold_low = 1'b0;
    while (share_sequence.size() < SHARE_SKIP + 256) begin
      @(negedge clk_core);
    end
    share_record = 1'b0;

    // The first words at the port passed the merge before every slice had a
    // backlog, so the windows start after them.
    fair = 1'b1;
    worst_low = 64;
    worst_high = 0;
    for (int start = SHARE_SKIP; start + 64 <= SHARE_SKIP + 256; start++) begin
      counts = '{0, 0, 0, 0};
      for (int position = start; position < start + 64; position++) begin
        counts[share_sequence[position] / 16]++;
      end
      for (int slice = 0; slice < 4; slice++) begin
        if (counts[slice] < worst_low) worst_low = counts[slice];
        if (counts[slice] > worst_high) worst_high = counts[slice];
        if (counts[slice] < 15 || counts[slice] > 17) begin
          fair = 1'b0;
        end
      end
    end
    counts = '{0, 0, 0, 0};
    for (int position = SHARE_SKIP; position < SHARE_SKIP + 256; position++) begin
      counts[share_sequence[position] / 16]++;
    end
    $display("INFO backpressure: 256 transfers by slice %0d %0d %0d %0d, 64-transfer windows %0d to %0d",
             counts[0], counts[1], counts[2], counts[3], worst_low, worst_high);
    if (!fair) begin
      string order;
      order = "";
      foreach (share_sequence[position]) begin
        order = {order, $sformatf("%0d", share_sequence[position] / 16)};
      end
      fail($sformatf("backpressure: a slice's share of 64 transfers ranged %0d to %0d, outside 15 to 17",
                     worst_low, worst_high));
      $display("  slices of the transfers: %s", order);
    end
    check_turns();
    wait_drained(40000, "backpressure, four slices");

    // Settled backlogs, first in every slice and then in each slice alone.
    // A slice alone gets a word credit back in every cycle, and with four
    // slices in every fourth, so the drain's turns meet both spacings.
    settled_backlog(stimulus.valid_partitions, "four slices");
    for (int slice = 0; slice < 4; slice++) begin
      check_settled_turns(slice, "four slices");
    end
    for (int slice = 0; slice < 4; slice++) begin
      int partitions [$];
      partitions.delete();
      foreach (stimulus.valid_partitions[slot]) begin
        if (stimulus.valid_partitions[slot] / 16 == slice) begin
          partitions.push_back(stimulus.valid_partitions[slot]);
        end
      end
      settled_backlog(partitions, $sformatf("slice %0d alone", slice));
      check_settled_turns(slice, "alone");
    end
    $display("INFO backpressure: settled turns checked over words %0d to %0d of each slice, together and alone",
             SETTLED_SKIP, SETTLED_END - 1);
    check_counters("backpressure");
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic correct_batch_after(string what);
    stimulus.random_batch(rng_test.range(8, 20), 6, 6, 4, stimulus.active_codes);
    wait_drained(20000, what);
    check_counters(what);
  endtask

  task automatic test_errors();
    int code_a;
    int code_b;
    int code_c;
    int partition;
    logic [63:0] value;
    load_table(8);
    key_gap_percent = 30;
    payload_gap_percent = 30;
    ready_percent = 70;

    // two codes of one partition, and a code of another
    partition = 0;
    while (stimulus.codes_of_partition[partition].size() < 2 || partition % 16 >= WRITERS) begin
      partition++;
    end
    code_a = stimulus.codes_of_partition[partition][0];
    code_b = stimulus.codes_of_partition[partition][1];
    code_c = stimulus.code_for(stimulus.top_writer((partition / 16 + 1) % 4, 0));
    value = 64'hFEED_0000_0000_0001;

    // zero-length key run as TLAST, no rows over
    stimulus.send_batch('{key_run(code_a, 5), key_run(code_c, 3), key_run(code_b, 0, 1'b1)},
                        '{payload_run(value, 8, 1'b1)});
    correct_batch_after("zero-length key TLAST");

    // zero-length payload run as TLAST
    stimulus.send_batch('{key_run(code_c, 6, 1'b1)},
                        '{payload_run(value, 2), payload_run(value + 1, 4), payload_run(value, 0, 1'b1)});
    correct_batch_after("zero-length payload TLAST");

    // zero-length runs inside a batch, without TLAST
    stimulus.send_batch('{key_run(code_a, 4), key_run(code_b, 0), key_run(code_c, 2, 1'b1)},
                        '{payload_run(value, 0), payload_run(value, 3), payload_run(value, 0),
                          payload_run(value + 2, 3, 1'b1)});
    correct_batch_after("zero-length runs inside");

    // a batch of nothing
    stimulus.send_batch('{key_run(code_a, 0, 1'b1)}, '{payload_run(value, 0, 1'b1)});
    correct_batch_after("empty batch");

    // key ends on a zero-length TLAST run with payload rows left over
    stimulus.send_batch('{key_run(code_a, 4), key_run(code_a, 0, 1'b1)},
                        '{payload_run(value, 6, 1'b1)});
    correct_batch_after("payload rows after a zero-length key TLAST");

    // more key rows than payload rows
    stimulus.send_batch('{key_run(code_a, 3), key_run(code_c, 3), key_run(code_b, 5, 1'b1)},
                        '{payload_run(value, 4, 1'b1)});
    correct_batch_after("key rows left over");

    // more payload rows than key rows
    stimulus.send_batch('{key_run(code_c, 5, 1'b1)},
                        '{payload_run(value, 2), payload_run(value + 3, 9), payload_run(value + 4, 4, 1'b1)});
    correct_batch_after("payload rows left over");

    // a code past the table with rows over: paired rows are code errors,
    // the rest left over, each row counted once
    stimulus.send_batch('{key_run(code_a, 2), key_run(CODE_LIMIT + 7, 10, 1'b1)},
                        '{payload_run(value, 5), payload_run(value + 6, 3, 1'b1)});
    correct_batch_after("code error with rows over");
    stimulus.send_batch('{key_run(code_a, 4), key_run(CODE_LIMIT + 8, 6), key_run(code_b, 0, 1'b1)},
                        '{payload_run(value, 4, 1'b1)});
    correct_batch_after("code error left over whole");

    // codes at and past the end of the table
    stimulus.send_batch('{key_run(code_a, 2), key_run(CODE_LIMIT, 3), key_run(16'hFFFF, 2), key_run(code_b, 2),
                          key_run(CODE_LIMIT + 21 * 3, 1, 1'b1)},
                        '{payload_run(value, 6), payload_run(value + 5, 4, 1'b1)});
    correct_batch_after("codes past the table");

    // entries past the writer count
    test_partition_errors();

    // counts into the counters' upper bits
    begin
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      for (int run = 0; run < 40; run++) begin
        keys.push_back(key_run(CODE_LIMIT + run, MAX_LENGTH));
        payloads.push_back(payload_run(value + 64'(run), MAX_LENGTH));
      end
      keys.push_back(key_run(code_a, 1, 1'b1));
      payloads.push_back(payload_run(value, 1, 1'b1));
      stimulus.send_batch(keys, payloads);
      keys.delete();
      payloads.delete();
      keys.push_back(key_run(code_a, 1));
      for (int run = 0; run < 40; run++) begin
        keys.push_back(key_run(code_c, MAX_LENGTH, run == 39));
      end
      payloads.push_back(payload_run(value, 1, 1'b1));
      stimulus.send_batch(keys, payloads);
      keys.delete();
      payloads.delete();
      keys.push_back(key_run(code_c, 1, 1'b1));
      payloads.push_back(payload_run(value, 1));
      for (int run = 0; run < 40; run++) begin
        payloads.push_back(payload_run(value, MAX_LENGTH, run == 39));
      end
      stimulus.send_batch(keys, payloads);
      keys.delete();
      payloads.delete();
      for (int run = 0; run < 300; run++) begin
        keys.push_back(key_run(code_b, run % 2));
        payloads.push_back(payload_run(value, 0));
      end
      keys.push_back(key_run(code_b, 1, 1'b1));
      payloads.push_back(payload_run(value, 151, 1'b1));
      stimulus.send_batch(keys, payloads);
    end
    correct_batch_after("large counts");

    // merged length at and past 65,535
    stimulus.send_batch('{key_run(code_a, 40000), key_run(code_b, 25535), key_run(code_a, 1, 1'b1)},
                        '{payload_run(value, 65535), payload_run(value, 1, 1'b1)});
    stimulus.send_batch('{key_run(code_a, 40000), key_run(code_b, 30000, 1'b1)},
                        '{payload_run(value, 40000), payload_run(value, 30000, 1'b1)});
    stimulus.send_batch('{key_run(code_a, 65535), key_run(code_b, 2, 1'b1)},
                        '{payload_run(value, 30000), payload_run(value, 35535), payload_run(value, 1),
                          payload_run(value, 1, 1'b1)});
    correct_batch_after("merged lengths");

    // clear, then count again from zero
    write_clear(32'h0000_0001);
    check_counters("after CLEAR");
    stimulus.send_batch('{key_run(code_a, 2), key_run(CODE_LIMIT + 1, 1), key_run(code_b, 0), key_run(code_c, 7, 1'b1)},
                        '{payload_run(value, 3), payload_run(value, 4, 1'b1)});
    correct_batch_after("errors after CLEAR");

    // STATUS.ROW_ERROR, alone and against a CLEAR
    row_error_cases(code_a, code_c, value);
    row_error_clear_race(value);
  endtask

  // ==========================================================================
  // Test: errors, STATUS.ROW_ERROR
  // ==========================================================================

  // a loaded code whose table entry is a partition past the writer count
  function automatic int partition_error_code();
    foreach (stimulus.active_codes[slot]) begin
      if (reference.target_of(stimulus.active_codes[slot]) == TARGET_PARTITION_ERROR) begin
        return stimulus.active_codes[slot];
      end
    end
    return -1;
  endfunction

  task automatic row_error_batch(key_transfer_t keys [$], payload_transfer_t payloads [$], string what);
    stimulus.send_batch(keys, payloads);
    wait_drained(20000, what);
    check_counters(what);
  endtask

  // Rows counted as code or partition errors set ROW_ERROR. Leftover rows
  // do not, even those of a key run with a code or partition error, and
  // neither does a zero-length key run with one. A CLEAR clears it.
  task automatic row_error_cases(int code, int other, logic [63:0] value);
    int wrong;
    wrong = partition_error_code();
    if (wrong < 0) begin
      fail("row error: bench: no loaded code gives a partition error");
      return;
    end
    write_clear(32'h0);
    check_counters("row error, CLEAR");

    // leftover rows alone
    row_error_batch('{key_run(code, 3), key_run(other, 4, 1'b1)}, '{payload_run(value, 2, 1'b1)},
                    "row error, key rows left over");
    row_error_batch('{key_run(other, 2, 1'b1)}, '{payload_run(value, 2), payload_run(value + 1, 6, 1'b1)},
                    "row error, payload rows left over");
    row_error_batch('{key_run(code, 2), key_run(CODE_LIMIT + 5, 4), key_run(wrong, 3, 1'b1)},
                    '{payload_run(value, 2, 1'b1)}, "row error, key runs with errors left over whole");
    row_error_batch('{key_run(CODE_LIMIT + 9, 0), key_run(wrong, 0), key_run(code, 2, 1'b1)},
                    '{payload_run(value, 2, 1'b1)}, "row error, zero-length key runs with errors");
    write_clear(32'h0);
    check_counters("row error, after a CLEAR of leftover rows");

    // code error rows, then partition error rows
    row_error_batch('{key_run(code, 2), key_run(CODE_LIMIT + 3, 1), key_run(other, 1, 1'b1)},
                    '{payload_run(value, 4, 1'b1)}, "row error, code error rows");
    write_clear(32'h0);
    check_counters("row error, after a CLEAR of code errors");
    row_error_batch('{key_run(code, 1), key_run(wrong, 2), key_run(other, 1, 1'b1)},
                    '{payload_run(value, 4, 1'b1)}, "row error, partition error rows");
    write_clear(32'h0);
    check_counters("row error, after a CLEAR of partition errors");

    // both error bits, cleared together
    row_error_batch('{key_run(CODE_LIMIT + 4, 2), key_run(code, 5, 1'b1)}, '{payload_run(value, 3, 1'b1)},
                    "row error, code error rows with key rows left over");
    write_clear(32'h0);
    check_counters("row error, after a CLEAR of both");
  endtask

  // One row of a code or partition error against a CLEAR. The row's key run
  // waits at the aligner, and its payload row follows a falling clk_reg
  // edge, one clk_reg cycle before the CLEAR's request, by delay clk_core
  // edges, so that the core registers take the row before, at or after the
  // CLEAR's edge. A CLEAR wins at its own edge: the row then counts nowhere
  // and leaves ROW_ERROR clear. At the ports alone, an outcome passes when
  // one of the orders explains it. With the probes, the bench expects the
  // exact outcome, and order gives the row's edge less the CLEAR's.
  task automatic row_error_race_trial(int kind, int code, int delay, logic [63:0] value, output bit known,
                                      output longint order);
    string kinds [2] = '{"code error", "partition error"};
    logic [31:0] status;
    logic [31:0] rows;
    logic [31:0] other_rows;
    logic [31:0] batches;
    int slot;
    int other;
    bit counted;
    string what;
    slot = (kind == 0) ? CODE_ERRORS : PARTITION_ERRORS;
    other = (kind == 0) ? PARTITION_ERRORS : CODE_ERRORS;
    what = $sformatf("row error race, %s, payload row %0d edges after the clk_reg edge", kinds[kind], delay);
    known = 1'b0;
    order = 0;

    // the key run waits at the aligner for its payload row
    stimulus.key_queue.push_back(key_run(code, 1, 1'b1));
    repeat (30) @(negedge clk_core);
    row_probe_error_edges.delete();
    row_probe_batch_edges.delete();
    row_probe_on = 1'b1;
    @(negedge clk_reg);
    fork
      write_clear(32'(delay));
      begin
        repeat (delay) @(negedge clk_core);
        stimulus.payload_queue.push_back(payload_run(value + 64'(delay), 1, 1'b1));
      end
    join
    wait_drained(2000, what);
    repeat (20) @(negedge clk_core);
    row_probe_on = 1'b0;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ROWS_CODE_ERROR + 8'(slot), rows);
    reg_read(ADDR_ROWS_CODE_ERROR + 8'(other), other_rows);
    reg_read(ADDR_BATCHES, batches);

    // outcomes that some order explains: the batch end follows the row
    counted = rows === 32'd1;
    if (!(rows === 32'd0 || counted) || other_rows !== 32'd0 || !(batches === 32'd0 || batches === 32'd1)
        || (counted && batches !== 32'd1)) begin
      fail($sformatf("%s: %s reads %0d, %s %0d and BATCHES %0d, which no order of the row, its batch end and the CLEAR explains",
                     what, counter_names[slot], rows, counter_names[other], other_rows, batches));
    end
    if (status !== {29'h0, counted, 1'b0, 1'b1}) begin
      fail($sformatf("%s: STATUS reads %h with %s at %0d, expected %h: ROW_ERROR is set exactly when the row counts",
                     what, status, counter_names[slot], rows, {29'h0, counted, 1'b0, 1'b1}));
    end

    // the exact edges
    if (row_probe_present && clear_probe_present) begin
      if (row_probe_error_edges.size() != 1 || row_probe_batch_edges.size() != 1) begin
        fail($sformatf("%s: bench: the probe saw %0d rows and %0d batch ends, expected one of each", what,
                       row_probe_error_edges.size(), row_probe_batch_edges.size()));
      end else begin
        bit row_after;
        bit batch_after;
        known = 1'b1;
        order = row_probe_error_edges[0] - clear_probe_last;
        row_after = order > 0;
        batch_after = row_probe_batch_edges[0] > clear_probe_last;
        if (rows !== 32'(row_after) || batches !== 32'(batch_after) || status[STATUS_ROW_ERROR] !== row_after) begin
          fail($sformatf("%s: row at edge %0d, batch end at edge %0d, CLEAR at edge %0d: %s reads %0d, BATCHES %0d and STATUS %h, expected %0d, %0d and %h",
                         what, row_probe_error_edges[0], row_probe_batch_edges[0], clear_probe_last, counter_names[slot],
                         rows, batches, status, row_after, batch_after, {29'h0, row_after, 1'b0, 1'b1}));
        end
        $display("INFO %s: row at edge %0d, CLEAR at edge %0d, row %0d edges after the CLEAR, counted %0d", what,
                 row_probe_error_edges[0], clear_probe_last, order, rows);
      end
    end else begin
      $display("INFO %s: counted %0d, STATUS %h", what, rows, status);
    end

    // The reference takes the outcome, and the next trial's CLEAR clears it.
    reference.counters[slot] = rows;
    reference.counters[BATCHES] = batches;
    reference.row_error = counted;
  endtask

  // Rows of each kind against a CLEAR at a range of delays. With the probes,
  // further trials aim at any of the three orders (the row one edge before,
  // at, and one edge after the CLEAR's edge) that the range missed, and the
  // run fails if one is still missing.
  task automatic row_error_clear_race(logic [63:0] value);
    string orders [3] = '{"one edge before", "at", "one edge after"};
    string kinds [2] = '{"code error", "partition error"};
    int wrong;
    wrong = partition_error_code();
    if (wrong < 0) begin
      fail("row error race: bench: no loaded code gives a partition error");
      return;
    end
    key_gap_percent = 0;
    payload_gap_percent = 0;
    ready_percent = 100;
    for (int kind = 0; kind < 2; kind++) begin
      int delays [$];
      longint found [$];
      int seen [3];
      bit known;
      longint order;
      seen = '{0, 0, 0};
      for (int step = 0; step < RACE_OFFSETS + RACE_EXTRA; step++) begin
        int delay;
        int target;
        int nearest;
        if (step < RACE_OFFSETS) begin
          delay = RACE_FIRST + step;
        end else begin
          // aim at the first order missing, from the trial nearest to it
          target = (seen[0] == 0) ? -1 : (seen[1] == 0) ? 0 : (seen[2] == 0) ? 1 : 2;
          if (target == 2 || found.size() == 0) break;
          nearest = 0;
          foreach (found[position]) begin
            if ((found[position] - target) ** 2 < (found[nearest] - target) ** 2) nearest = position;
          end
          delay = delays[nearest] + int'(target - found[nearest]);
          if (delay < 0) delay = 0;
        end
        row_error_race_trial(kind, (kind == 0) ? CODE_LIMIT + 11 * step : wrong, delay, value, known, order);
        if (known) begin
          delays.push_back(delay);
          found.push_back(order);
          if (order >= -1 && order <= 1) seen[order + 1]++;
        end
      end
      if (row_probe_present && clear_probe_present) begin
        foreach (seen[position]) begin
          if (seen[position] == 0) begin
            fail($sformatf("row error race: no trial took a %s row %s the CLEAR's edge", kinds[kind], orders[position]));
          end
        end
        $display("INFO row error race: %s rows one edge before, at and one edge after the CLEAR's edge in %0d, %0d and %0d trials",
                 kinds[kind], seen[0], seen[1], seen[2]);
      end
    end
    if (!(row_probe_present && clear_probe_present)) begin
      $display("INFO row error race: this build has no probes, so each outcome was checked only against the orders that could explain it");
    end
    check_counters("row error race");
  endtask

  // Entries for writers 15 down to 10 of every slice. Those at WRITERS and
  // above are partition errors, and the others work normally.
  task automatic test_partition_errors();
    logic [127:0] word;
    int index;
    index = 912;
    word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      word[6 * entry +: 6] = 6'(((entry % 4) * 16) + 15 - (entry / 4));
    end
    write_table_word(index, word);
    stimulus.loaded_indices.push_back(index);
    stimulus.note_codes();
    if (WRITERS >= 16) begin
      $display("INFO errors: with WRITERS = %0d no table entry can count as a partition error", WRITERS);
    end else begin
      $display("INFO errors: with WRITERS = %0d, entries for writers %0d to 15 are partition errors", WRITERS, WRITERS);
    end
    begin
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      int rows;
      rows = 0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        keys.push_back(key_run(index * ENTRIES + entry, entry + 1));
        rows += entry + 1;
      end
      keys[keys.size() - 1][32] = 1'b1;
      stimulus.fill_payload(rows, 5, 3, payloads);
      stimulus.send_batch(keys, payloads);
    end
    correct_batch_after("entries at the top writers");

    if (WRITERS < 16) begin
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      for (int run = 0; run < 20; run++) begin
        keys.push_back(key_run(index * ENTRIES, MAX_LENGTH, run == 19));
        payloads.push_back(payload_run(64'(run), MAX_LENGTH, run == 19));
      end
      stimulus.send_batch(keys, payloads);
      correct_batch_after("many rows past the writer count");
    end
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic first_access_after_core_reset(output logic [31:0] data, output bit error);
    bit abandoned;
    @(posedge rst_core_n);
    @(negedge clk_reg);
    reg_access(1'b0, ADDR_LUT_INDEX, 32'h0, data, error, abandoned, 1'b1);
  endtask

  // scan_mode holds every SRAM disabled, so a table write then leaves the
  // table unchanged, and each word staged then leaves with its partition
  // but without its runs.
  task automatic scan_mode_check();
    int spare [4] = '{100, 356, 612, 868};
    key_transfer_t keys [$];
    payload_transfer_t payloads [$];
    payload_transfer_t held_back;
    logic [31:0] status;
    int polls;

    // a table word in each bank, and a write of each with scan_mode high
    foreach (spare[slot]) begin
      write_table_word(spare[slot], stimulus.random_table_word());
    end
    @(negedge clk_core);
    scan_mode = 1'b1;
    foreach (spare[slot]) begin
      write_table_registers(spare[slot], stimulus.random_table_word());
    end
    @(negedge clk_core);
    scan_mode = 1'b0;
    foreach (spare[slot]) begin
      check_table_word(spare[slot]);
    end

    // every writer's last read word is an older one
    stimulus.distinct_rows_batch(stimulus.valid_partitions, 1, stimulus.valid_partitions.size());
    wait_drained(20000, "scan mode, before");

    // One run for every writer, all looked up before scan_mode rises. The
    // last payload run, and with it the batch end, follows in scan mode.
    foreach (stimulus.valid_partitions[slot]) begin
      keys.push_back(key_run(stimulus.code_for(stimulus.valid_partitions[slot]), 1));
      stimulus.distinct_value++;
      payloads.push_back(payload_run(stimulus.distinct_value, 1));
    end
    keys[keys.size() - 1][32] = 1'b1;
    payloads[payloads.size() - 1][96] = 1'b1;
    reference.run_batch(keys, payloads);
    held_back = payloads.pop_back();
    foreach (keys[slot]) stimulus.key_queue.push_back(keys[slot]);
    foreach (payloads[slot]) stimulus.payload_queue.push_back(payloads[slot]);
    polls = 0;
    while (!streams_idle()) begin
      @(negedge clk_core);
      polls++;
      if (polls > 2000) begin
        fail("scan mode: the runs before the last were not taken");
        end_run();
      end
    end
    polls = 0;
    reg_read(ADDR_STATUS, status);
    check_status_bits(status, "scan mode");
    while (status[0] !== 1'b1) begin
      reg_read(ADDR_STATUS, status);
      check_status_bits(status, "scan mode");
      polls++;
      if (polls > 50) begin
        fail("scan mode: STATUS.LOOKUP_IDLE never rose");
        end_run();
      end
    end
    repeat (20) @(negedge clk_core);
    scan_mode = 1'b1;
    words_corrupt = 1'b1;
    stimulus.payload_queue.push_back(held_back);
    wait_drained(2000, "scan mode");
    repeat (20) @(negedge clk_core);
    scan_mode = 1'b0;
    words_corrupt = 1'b0;
    $display("INFO scan mode: %0d words staged with scan_mode high, %0d intact", keys.size(), words_intact);

    // a core reset, then normal work on the table that was kept
    core_reset_pulse(8, 1'b1);
    repeat (10) @(negedge clk_core);
    for (int batch = 0; batch < 4; batch++) begin
      stimulus.random_batch(rng_test.range(40, 80), 6, 6, 4, stimulus.active_codes);
    end
    wait_drained(20000, "scan mode, after");
    foreach (spare[slot]) begin
      check_table_word(spare[slot]);
    end
    check_counters("scan mode");
  endtask

  task automatic test_core_reset();
    int pulses [3] = '{4, 12, 30};
    logic [31:0] data;
    bit error;
    load_table(8);
    key_gap_percent = 20;
    payload_gap_percent = 20;
    ready_percent = 80;
    scan_mode_check();

    // counters, STATUS and the table registers away from their reset values
    stimulus.send_batch('{key_run(stimulus.code_for(1), 2), key_run(CODE_LIMIT, 3), key_run(stimulus.code_for(2), 0),
                          key_run(stimulus.code_for(9), 4, 1'b1)},
                        '{payload_run(64'h11, 5), payload_run(64'h12, 5, 1'b1)});
    stimulus.random_batch(20, 6, 6, 4, stimulus.active_codes);
    wait_drained(20000, "core reset, set-up");
    check_counters("core reset, before");

    // A core reset alone clears both error bits of STATUS with the counters.
    if (!reference.row_error || !reference.batch_error) begin
      fail("core reset: bench: the set-up left ROW_ERROR or BATCH_ERROR clear");
    end
    core_reset_pulse(8, 1'b1);
    repeat (10) @(negedge clk_core);
    check_counters("core reset, with ROW_ERROR and BATCH_ERROR set before it");
    stimulus.send_batch('{key_run(stimulus.code_for(1), 2), key_run(CODE_LIMIT, 3), key_run(stimulus.code_for(9), 4, 1'b1)},
                        '{payload_run(64'h13, 9, 1'b1)});
    wait_drained(20000, "core reset, errors again");
    check_counters("core reset, code error rows after it");

    for (int pulse = 0; pulse < 3; pulse++) begin
      // mid-traffic, and at the last with words held by the port
      for (int batch = 0; batch < 30; batch++) begin
        stimulus.random_batch(rng_test.range(20, 60), 8, 8, 4, stimulus.active_codes);
      end
      reg_write(ADDR_LUT_INDEX, 32'(stimulus.loaded_indices[pulse]));
      reg_write(ADDR_LUT_CMD, 32'h2);
      for (int slot = 0; slot < 4; slot++) begin
        reg_write(ADDR_LUT_WDATA0 + 8'(slot), 32'hA5A5_0000 + 32'(16 * pulse + slot));
      end
      reg_write(ADDR_LUT_INDEX, 32'h155 + 32'(pulse));
      repeat (rng_test.range(100, 800)) @(negedge clk_core);
      if (pulse == 2) begin
        ready_hold_low = 1'b1;
        repeat (200) @(negedge clk_core);
      end
      fork
        core_reset_pulse(pulses[pulse], 1'b1);
        begin
          // the next batch waits at the inputs while the ports are held
          wait (rst_core_n === 1'b0);
          repeat (CORE_RESET_ACT + 1) @(negedge clk_core);
          stimulus.random_batch(rng_test.range(10, 30), 6, 6, 4, stimulus.active_codes);
        end
        first_access_after_core_reset(data, error);
      join
      ready_hold_low = 1'b0;
      if (error || data !== 32'h0) begin
        fail($sformatf("core reset: first access after it gave %h, reg_error %0d", data, error));
      end
      $display("INFO core reset %0d released at cycle %0d", pulse, core_reset_release_cycle);
      for (int batch = 0; batch < 5; batch++) begin
        stimulus.random_batch(rng_test.range(10, 30), 6, 6, 4, stimulus.active_codes);
      end
      check_core_registers_cleared();
    end

    wait_drained(60000, "core reset");
    for (int slot = 0; slot < stimulus.loaded_indices.size(); slot += 3) begin
      check_table_word(stimulus.loaded_indices[slot]);
    end
    check_counters("core reset, after");
  endtask

  // ==========================================================================
  // Test: core reset across the word credits
  // ==========================================================================

  // A core reset must give every slice its MERGE_BUFFER word credits back,
  // whatever credit was on its way from the merger when the reset came. A
  // credit kept through the reset lets a slice send one word more than its
  // merger buffer holds once the port is held, and that word overwrites the
  // oldest one waiting, which the scoreboard sees when the port opens.
  //
  // Each pulse falls while every slice has a settled backlog and the port
  // takes a word in every cycle. The merger then pops one word a cycle, so
  // a credit is on its way back to some slice at every edge, and the pulses
  // fall CREDIT_STREAM to CREDIT_STREAM + CREDIT_PULSES - 1 cycles after the
  // port opens, at successive phases of the merger's turns. After each reset
  // the next settled backlog fills every slice's merger buffer with the port
  // held, and its first words at the port are checked before the next pulse.
  localparam int CREDIT_PULSES = 6;
  localparam int CREDIT_STREAM = 64;
  localparam int CREDIT_WINDOW = 32;

  task automatic credit_backlog(string what);
    ready_hold_low = 1'b1;
    stimulus.distinct_rows_batch(stimulus.valid_partitions, 1, SETTLED_PIECES * stimulus.valid_partitions.size());
    wait_stalled(100, 8000);
    if (!streams_idle()) begin
      fail($sformatf("credit reset, %s: bench: the batch does not fit in the slices", what));
    end
    ready_hold_low = 1'b0;
  endtask

  task automatic test_credit_reset();
    longint words;
    int errors;
    load_table(8);
    ready_percent = 100;
    credit_backlog("before the first pulse");
    for (int pulse = 0; pulse < CREDIT_PULSES; pulse++) begin
      errors = error_count;
      repeat (CREDIT_STREAM - CREDIT_WINDOW + pulse) @(negedge clk_core);
      words = port_words;
      repeat (CREDIT_WINDOW) @(negedge clk_core);
      if (port_words - words != CREDIT_WINDOW) begin
        fail($sformatf("credit reset: bench: %0d words in the %0d cycles before pulse %0d, not one a cycle",
                       port_words - words, CREDIT_WINDOW, pulse));
      end
      if (pulse > 0 && error_count != errors) begin
        fail($sformatf("credit reset: words after core reset %0d do not match the reference", pulse - 1));
      end
      core_reset_pulse(8, 1'b1);
      repeat (10) @(negedge clk_core);
      credit_backlog($sformatf("after pulse %0d", pulse));
    end
    errors = error_count;
    wait_drained(8000, "credit reset, after the last pulse");
    if (error_count != errors) begin
      fail($sformatf("credit reset: words after core reset %0d do not match the reference", CREDIT_PULSES - 1));
    end
    $display("INFO credit reset: %0d core resets with the port at one word a cycle, each followed by a held backlog",
             CREDIT_PULSES);
    check_counters("credit reset");
  endtask

  // ==========================================================================
  // Test: register reset
  // ==========================================================================

  task automatic check_register_map();
    logic [31:0] data;
    logic [7:0]  unlisted [7] = '{8'h02, 8'h0F, 8'h1C, 8'h1F, 8'h28, 8'h80, 8'hFF};
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h5555_AAAA, 32'hAAAA_5555, 32'h0000_0000};
    check_reset_values();

    // read-only and unlisted registers
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS, STATUS_RESET, "STATUS after a write");
    reg_write(ADDR_BATCHES, 32'h1234);
    reg_expect(ADDR_BATCHES, 32'h0, "BATCHES after a write");
    reg_write(ADDR_PAGE_WORDS, 32'hFFFF_FFFF);
    reg_expect(ADDR_PAGE_WORDS, 32'h0, "PAGE_WORDS after a write");
    reg_write(ADDR_PAGE_STALLS, 32'hFFFF_FFFF);
    reg_expect(ADDR_PAGE_STALLS, 32'h0, "PAGE_STALLS after a write");
    reg_write(ADDR_LUT_RDATA0, 32'h1234);
    reg_expect(ADDR_LUT_RDATA0, 32'h0, "LUT_RDATA0 after a write");
    foreach (unlisted[position]) begin
      reg_write(unlisted[position], 32'hFFFF_FFFF);
      reg_expect(unlisted[position], 32'h0, "unlisted address");
    end

    // read-write registers, every bit both ways
    foreach (patterns[position]) begin
      reg_write(ADDR_SCRATCH, patterns[position]);
      reg_expect(ADDR_SCRATCH, patterns[position], "SCRATCH");
      reg_write(ADDR_LUT_INDEX, patterns[position]);
      reg_expect(ADDR_LUT_INDEX, patterns[position] & 32'h3FF, "LUT_INDEX");
      for (int slot = 0; slot < 4; slot++) begin
        logic [31:0] pattern;
        pattern = patterns[position] ^ (32'h0101_0101 << slot);
        if (slot == 3) begin
          pattern[31:30] = 2'b00;
        end
        reg_write(ADDR_LUT_WDATA0 + 8'(slot), pattern);
        reg_expect(ADDR_LUT_WDATA0 + 8'(slot), pattern, "LUT_WDATA");
      end
    end

    // a table word through both commands, every bit both ways, and a
    // command with both bits set
    write_table_word(600, {2'b00, ~126'h2AAA_5555_0F0F_F0F0_3333_CCCC_0123_4567});
    check_table_word(600);
    write_table_word(600, {2'b00, 126'h2AAA_5555_0F0F_F0F0_3333_CCCC_0123_4567});
    check_table_word(600);
    reg_write(ADDR_LUT_WDATA0, 32'h0BAD_CAFE);
    reg_write(ADDR_LUT_CMD, 32'h3);
    reference.table_words[600][31:0] = 32'h0BAD_CAFE;
    reg_read(ADDR_LUT_RDATA0, data);
    if (data !== 32'h0123_4567) begin
      fail($sformatf("LUT_CMD with both bits set changed LUT_RDATA0 to %h", data));
    end
    reg_write(ADDR_LUT_CMD, 32'h0);
    reg_write(ADDR_LUT_CMD, 32'hFFFF_FFFC);
    check_table_word(600);
    reg_expect(ADDR_LUT_CMD, 32'h0, "LUT_CMD");
    reg_expect(ADDR_CLEAR, 32'h0, "CLEAR");
  endtask

  task automatic core_state_expect(logic [31:0] index, logic [31:0] wdata [4], logic [31:0] rdata [4], string where);
    reg_expect(ADDR_LUT_INDEX, index, {where, ": LUT_INDEX"});
    for (int slot = 0; slot < 4; slot++) begin
      reg_expect(ADDR_LUT_WDATA0 + 8'(slot), wdata[slot], {where, ": LUT_WDATA"});
      reg_expect(ADDR_LUT_RDATA0 + 8'(slot), rdata[slot], {where, ": LUT_RDATA"});
    end
  endtask

  task automatic reg_reset_pulse(int cycles, output longint released);
    longint asserted;
    asserted = reg_cycle;
    rst_reg_n = 1'b0;
    reg_quiet_from = asserted + REG_RESET_ACT;
    reg_quiet_until = 64'h7FFF_FFFF_FFFF;
    repeat (cycles) @(negedge clk_reg);
    reg_quiet_until = reg_cycle + REG_RESET_EXIT;
    released = reg_cycle;
    reg_reset_release_cycle = reg_cycle;
  endtask

  task automatic test_reg_reset();
    logic [31:0] wdata [4];
    logic [31:0] rdata [4];
    logic [31:0] data;
    logic [31:0] index;
    logic [127:0] word;
    longint released;
    bit error;
    bit abandoned;
    check_register_map();
    load_table(8);
    key_gap_percent = 10;
    payload_gap_percent = 10;
    ready_percent = 85;

    // traffic runs through every reset of this test
    for (int batch = 0; batch < 60; batch++) begin
      stimulus.random_batch(rng_test.range(30, 80), 8, 8, 4, stimulus.active_codes);
    end

    // core registers away from their reset values
    index = 32'(stimulus.loaded_indices[5]);
    reg_write(ADDR_LUT_INDEX, index);
    reg_write(ADDR_LUT_CMD, 32'h2);
    word = reference.table_words[stimulus.loaded_indices[5]];
    for (int slot = 0; slot < 4; slot++) begin
      wdata[slot] = 32'hC0DE_0000 | 32'(slot * 17);
      rdata[slot] = word[32 * slot +: 32];
      reg_write(ADDR_LUT_WDATA0 + 8'(slot), wdata[slot]);
    end
    reg_write(ADDR_SCRATCH, 32'h600D_F00D);

    // reset with no access in progress
    @(negedge clk_reg);
    reg_reset_pulse(6, released);
    rst_reg_n = 1'b1;
    reg_access(1'b0, ADDR_SCRATCH, 32'h0, data, error, abandoned, 1'b1);
    if (data !== 32'h0 || error || abandoned) begin
      fail($sformatf("register reset: first access read SCRATCH %h, reg_error %0d", data, error));
    end
    reg_expect(ADDR_ID, ID_VALUE, "ID after a register reset");
    core_state_expect(index, wdata, rdata, "register reset");

    // reset in mid-access, at every phase of the handshake
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] new_index;
      logic [7:0] address;
      bit write;
      bit first_abandoned;
      new_index = 32'(stimulus.loaded_indices[offset % 8]);
      case (offset % 4)
        0: begin write = 1'b1; address = ADDR_LUT_INDEX; end
        1: begin write = 1'b0; address = ADDR_LUT_RDATA0 + 8'(offset % 4); end
        2: begin write = 1'b1; address = ADDR_SCRATCH; end
        default: begin write = 1'b0; address = ADDR_ID; end
      endcase
      fork
        reg_access(write, address, new_index, data, error, first_abandoned);
        begin
          @(negedge clk_reg);
          repeat (offset) @(negedge clk_reg);
          reg_reset_pulse(4 + offset % 3, released);
        end
      join
      // the first access starts with the release
      rst_reg_n = 1'b1;
      if (offset % 2 == 0) begin
        reg_access(1'b0, ADDR_LUT_INDEX, 32'h0, data, error, abandoned, 1'b1);
        if (write && address == ADDR_LUT_INDEX && !first_abandoned) begin
          if (data !== new_index) begin
            fail($sformatf("register reset: LUT_INDEX %h after a completed write of %h", data, new_index));
          end
          index = data;
        end else if (write && address == ADDR_LUT_INDEX) begin
          if (data !== index && data !== new_index) begin
            fail($sformatf("register reset: LUT_INDEX %h after an abandoned write of %h over %h", data, new_index,
                           index));
          end
          index = data;
        end else if (data !== index) begin
          fail($sformatf("register reset: LUT_INDEX %h, expected %h", data, index));
        end
      end else begin
        reg_access(1'b0, ADDR_SCRATCH, 32'h0, data, error, abandoned, 1'b1);
        if (data !== 32'h0) begin
          fail($sformatf("register reset: SCRATCH %h after the reset", data));
        end
      end
      if (error || abandoned) begin
        fail("register reset: the first access after the reset failed");
      end
      reg_write(ADDR_SCRATCH, 32'h1234_0000 + 32'(offset));
      reg_expect(ADDR_SCRATCH, 32'h1234_0000 + 32'(offset), "SCRATCH after a register reset");
      core_state_expect(index, wdata, rdata, "register reset in an access");
    end

    wait_drained(100000, "register reset");
    for (int slot = 0; slot < stimulus.loaded_indices.size(); slot += 2) begin
      check_table_word(stimulus.loaded_indices[slot]);
    end
    check_counters("register reset");
  endtask

  // ==========================================================================
  // Test: register reset swept across core-domain accesses
  // ==========================================================================

  typedef struct {
    bit          acknowledged;
    logic [31:0] rdata;
    bit          error;
    real         request_time;
    real         ack_time;
  } sweep_access_t;

  // the last reset, and the port as the edge before saw it
  real          sweep_fall_time = 0.0;
  real          sweep_release_time = 0.0;
  longint       sweep_fall_cycle = -1;
  bit           sweep_watch = 1'b0;
  logic         sweep_previous_ack = 1'b0;
  logic         sweep_previous_req = 1'b0;

  // LUT_INDEX and LUT_WDATA0 to LUT_WDATA3, and table word SWEEP_SPARE
  logic [31:0]  sweep_values [5];
  logic [127:0] sweep_word = '0;

  // outcomes, indexed as sweep_phase gives, then writes not acknowledged
  // and found done or not done
  int           sweep_reads [3] = '{0, 0, 0};
  int           sweep_writes [5] = '{0, 0, 0, 0, 0};
  int           sweep_wrong = 0;
  int           sweep_ack_at_fall = 0;

  // from the fall of the sweep's last reset until reg_ack must be low
  function automatic bit in_sweep_reset(longint cycle);
    return cycle >= sweep_fall_cycle && cycle <= sweep_fall_cycle + REG_RESET_ACT;
  endfunction

  // Each edge sees the reg_ack of the edge before, which the block set from
  // the reg_req sampled then. An access that the host dropped at a reset may
  // still be acknowledged until the register domain enters reset, so only a
  // rise outside that stretch needs a request.
  always @(posedge clk_reg) begin
    if (sweep_watch) begin
      if (reg_ack === 1'b1 && sweep_previous_ack !== 1'b1 && sweep_previous_req !== 1'b1
          && !(reg_cycle >= sweep_fall_cycle && reg_cycle < sweep_fall_cycle + REG_RESET_ACT)) begin
        fail("register reset sweep: reg_ack rose with reg_req low");
      end
      if (reg_ack !== 1'b1 && sweep_previous_ack === 1'b1 && sweep_previous_req === 1'b1
          && !in_sweep_reset(reg_cycle)) begin
        fail("register reset sweep: reg_ack fell while reg_req was high, outside a register reset");
      end
    end
    sweep_previous_ack = reg_ack;
    sweep_previous_req = reg_req;
  end

  // The pin falls delay_ns after the call, off the clock edges, and rises
  // cycles clk_reg periods later.
  task automatic sweep_reset(real delay_ns, int cycles);
    #(delay_ns);
    sweep_fall_time = $realtime;
    sweep_fall_cycle = reg_cycle;
    if (reg_ack === 1'b1) begin
      sweep_ack_at_fall++;
    end
    reg_quiet_from = reg_cycle + REG_RESET_ACT;
    reg_quiet_until = 64'h7FFF_FFFF_FFFF;
    rst_reg_n = 1'b0;
    #(real'(cycles) * REG_PERIOD_NS);
    reg_quiet_until = reg_cycle + REG_RESET_EXIT;
    reg_reset_release_cycle = reg_cycle;
    sweep_release_time = $realtime;
    rst_reg_n = 1'b1;
  endtask

  // One access driven here rather than by the host process, so that a reset
  // can meet it anywhere. A held access keeps reg_req high until reg_ack, as
  // the handshake asks, and so spans the reset. Otherwise the host drops the
  // request at the first edge that shows the reset without reg_ack. A slow
  // host keeps reg_req high for linger more cycles after reg_ack.
  task automatic sweep_access(bit write, logic [7:0] address, logic [31:0] data, bit hold, int linger,
                              output sweep_access_t access);
    int waited;
    access.acknowledged = 1'b0;
    access.rdata = '0;
    access.error = 1'b0;
    access.request_time = $realtime;
    access.ack_time = 0.0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;

    // request
    waited = 0;
    forever begin
      @(posedge clk_reg);
      waited++;
      if (reg_ack === 1'b1) begin
        access.acknowledged = 1'b1;
        access.rdata = reg_rdata;
        access.error = reg_error;
        access.ack_time = $realtime;
        break;
      end
      if (!hold && rst_reg_n !== 1'b1) begin
        break;
      end
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register reset sweep: no reg_ack for address %h", address));
        break;
      end
    end
    if (!access.acknowledged) begin
      @(negedge clk_reg);
      reg_req = 1'b0;
      return;
    end

    // release
    fork
      begin
        repeat (linger + 1) @(negedge clk_reg);
        reg_req = 1'b0;
      end
      begin
        waited = 0;
        forever begin
          @(posedge clk_reg);
          waited++;
          if (reg_ack !== 1'b1) begin
            break;
          end
          if (reg_rdata !== access.rdata || reg_error !== access.error) begin
            fail($sformatf("register reset sweep: reg_rdata or reg_error changed while reg_ack was high, address %h",
                           address));
            break;
          end
          if (waited > REG_TIMEOUT) begin
            fail($sformatf("register reset sweep: reg_ack stuck high for address %h", address));
            break;
          end
        end
      end
    join
  endtask

  // where the host saw reg_ack against the reset: 0 before the fall, 1 with
  // the pin low, 2 after the release
  function automatic int sweep_phase(sweep_access_t access);
    if (access.ack_time < sweep_fall_time) return 0;
    if (access.ack_time <= sweep_release_time) return 1;
    return 2;
  endfunction

  function automatic string sweep_name(logic [7:0] address);
    if (address == ADDR_LUT_INDEX) return "LUT_INDEX";
    if (address == ADDR_LUT_CMD) return "LUT_CMD";
    return $sformatf("LUT_WDATA%0d", address - ADDR_LUT_WDATA0);
  endfunction

  // A read of LUT_INDEX or LUT_WDATA, held across the reset, after a write
  // of a fresh value. Every acknowledge with reg_error low must carry that
  // value, and so must the host's repeat of the read.
  task automatic sweep_read(int trial, real offset_ns, int pulse, int linger);
    sweep_access_t access;
    logic [7:0] address;
    logic [31:0] expected;
    logic [31:0] data;
    int slot;
    string what;
    string pin;
    slot = trial % 5;
    address = (slot == 0) ? ADDR_LUT_INDEX : ADDR_LUT_WDATA0 + 8'(slot - 1);
    if (slot == 0) begin
      expected = 32'(rng_test.range(1, 1023));
    end else begin
      expected = 32'(rng_test.next()) | 32'h0000_0100;
    end
    reg_write(address, expected);
    sweep_values[slot] = expected;
    what = $sformatf("register reset sweep, read %0d of %s (%h), reset fall %0.3f ns after the request", trial,
                     sweep_name(address), address, offset_ns);
    if (linger > 0) begin
      what = $sformatf("%s, reg_req held %0d cycles after reg_ack", what, linger);
    end

    @(negedge clk_reg);
    sweep_watch = 1'b1;
    fork
      begin
        repeat (SWEEP_LEAD) @(negedge clk_reg);
        sweep_access(1'b0, address, 32'h0, 1'b1, linger, access);
      end
      sweep_reset(SWEEP_LEAD * REG_PERIOD_NS + offset_ns, pulse);
    join
    sweep_watch = 1'b0;

    if (access.acknowledged) begin
      sweep_reads[sweep_phase(access)]++;
    end
    if (!access.acknowledged) begin
      fail($sformatf("%s: the held read was never acknowledged", what));
    end else if (access.error) begin
      fail($sformatf("%s: refused with reg_error, though the core was never in reset", what));
    end else if (access.rdata !== expected) begin
      sweep_wrong++;
      pin = (sweep_phase(access) == 1) ? "low" : "high";
      fail($sformatf("%s: acknowledged with reg_error 0 and reg_rdata %h, expected %h (reg_ack seen %0.3f ns after the request, rst_reg_n %s)",
                     what, access.rdata, expected, access.ack_time - access.request_time, pin));
    end

    // the host's repeat
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: the repeated read gives %h, expected %h", what, data, expected));
    end
  endtask

  // A write of LUT_INDEX, LUT_WDATA or a table word through LUT_CMD, which
  // the host drops at the reset. A read back must find it done exactly or not
  // at all, and done whenever it was acknowledged with reg_error low. The
  // host's repeat must then take effect.
  task automatic sweep_write(int trial, real offset_ns, int pulse);
    sweep_access_t access;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [127:0] new_word;
    logic [127:0] found;
    int slot;
    bit done;
    string what;
    slot = trial % 6;
    if (slot == 5) begin
      new_word = stimulus.random_table_word();
      reg_write(ADDR_LUT_INDEX, 32'(SWEEP_SPARE));
      for (int part = 0; part < 4; part++) begin
        reg_write(ADDR_LUT_WDATA0 + 8'(part), new_word[32 * part +: 32]);
        sweep_values[part + 1] = new_word[32 * part +: 32];
      end
      sweep_values[0] = 32'(SWEEP_SPARE);
      address = ADDR_LUT_CMD;
      data = 32'h1;
    end else begin
      address = (slot == 0) ? ADDR_LUT_INDEX : ADDR_LUT_WDATA0 + 8'(slot - 1);
      if (slot == 0) begin
        data = 32'(rng_test.range(0, 1022));
        if (data == sweep_values[0]) data = 32'd1023;
      end else begin
        data = 32'(rng_test.next());
        if (data == sweep_values[slot]) data = ~data;
      end
    end
    what = $sformatf("register reset sweep, write %0d of %h to %s (%h), reset fall %0.3f ns after the request", trial,
                     data, sweep_name(address), address, offset_ns);

    @(negedge clk_reg);
    sweep_watch = 1'b1;
    fork
      begin
        repeat (SWEEP_LEAD) @(negedge clk_reg);
        sweep_access(1'b1, address, data, 1'b0, 0, access);
      end
      sweep_reset(SWEEP_LEAD * REG_PERIOD_NS + offset_ns, pulse);
    join
    sweep_watch = 1'b0;

    if (access.acknowledged && access.error) begin
      fail($sformatf("%s: refused with reg_error, though the core was never in reset", what));
    end
    if (access.acknowledged && access.rdata !== 32'h0) begin
      fail($sformatf("%s: reg_rdata %h after a write", what, access.rdata));
    end

    // done exactly or not at all
    if (slot == 5) begin
      read_table_word(SWEEP_SPARE, found);
      done = found === new_word;
      if (!done && found !== sweep_word) begin
        fail($sformatf("%s: table word %0d reads %h, neither the old %h nor the new %h", what, SWEEP_SPARE, found,
                       sweep_word, new_word));
      end
    end else begin
      reg_read(address, value);
      done = value === data;
      if (!done && value !== sweep_values[slot]) begin
        fail($sformatf("%s: reads back %h, neither the old %h nor the new value", what, value, sweep_values[slot]));
      end
    end
    if (access.acknowledged && !access.error && !done) begin
      fail($sformatf("%s: acknowledged with reg_error 0 but not carried out", what));
    end
    if (access.acknowledged) begin
      sweep_writes[sweep_phase(access)]++;
    end else begin
      sweep_writes[done ? 3 : 4]++;
    end

    // the host's repeat
    reg_write(address, data);
    if (slot == 5) begin
      sweep_word = new_word;
      check_sweep_word(what);
    end else begin
      sweep_values[slot] = data;
      reg_expect(address, data, {what, ": after the repeat"});
    end
  endtask

  task automatic check_sweep_word(string what);
    logic [127:0] found;
    read_table_word(SWEEP_SPARE, found);
    if (found !== sweep_word) begin
      fail($sformatf("%s: table word %0d reads %h after the repeat, expected %h", what, SWEEP_SPARE, found,
                     sweep_word));
    end
  endtask

  task automatic test_reg_reset_sweep();
    int pulses [4] = '{4, 5, 6, 12};
    int steps;
    steps = int'($floor((SWEEP_LAST_NS - SWEEP_FIRST_NS) / SWEEP_STEP_NS)) + 1;

    // known core registers and table word
    sweep_word = stimulus.random_table_word();
    write_table_registers(SWEEP_SPARE, sweep_word);
    sweep_values[0] = 32'(SWEEP_SPARE);
    for (int slot = 1; slot < 5; slot++) begin
      sweep_values[slot] = sweep_word[32 * (slot - 1) +: 32];
    end

    // reads held across the reset, which must meet it before, inside and
    // after the crossing, and with reg_ack high
    for (int step = 0; step < steps; step++) begin
      sweep_read(step, SWEEP_FIRST_NS + step * SWEEP_STEP_NS, pulses[step % 4], ((step / 4) % 2) * SWEEP_LINGER);
    end
    $display("INFO register reset sweep: %0d held reads, reg_ack seen before the fall in %0d, with rst_reg_n low in %0d, after its release in %0d; reg_ack high at the fall in %0d; %0d with wrong data",
             steps, sweep_reads[0], sweep_reads[1], sweep_reads[2], sweep_ack_at_fall, sweep_wrong);
    if (sweep_reads[0] == 0 || sweep_reads[1] == 0 || sweep_reads[2] == 0 || sweep_ack_at_fall == 0) begin
      fail("register reset sweep: the held reads did not meet the reset at every stage of the crossing");
    end

    // writes dropped at the reset, found done in some trials and not in others
    for (int step = 0; step < steps; step++) begin
      sweep_write(step, SWEEP_FIRST_NS + step * SWEEP_STEP_NS, pulses[(step + 1) % 4]);
    end
    $display("INFO register reset sweep: %0d dropped writes, reg_ack seen before the fall in %0d, with rst_reg_n low in %0d, after its release in %0d; not acknowledged and done in %0d, not done in %0d",
             steps, sweep_writes[0], sweep_writes[1], sweep_writes[2], sweep_writes[3], sweep_writes[4]);
    if (sweep_writes[3] == 0 || sweep_writes[4] == 0) begin
      fail("register reset sweep: the dropped writes did not show both outcomes, done and not done");
    end
    check_sweep_word("register reset sweep, end");
    check_counters("register reset sweep");
  endtask

  // ==========================================================================
  // Test: bridge against core resets
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    real         request_time;
    real         ack_time;
  } access_t;

  int bridge_indices [3] = '{0, 77, 845};

  task automatic establish(rlp_bridge_state state);
    for (int slot = 0; slot < 3; slot++) begin
      write_table_word(state.word_index[slot], state.words[slot]);
    end
    reg_write(ADDR_LUT_CMD, 32'h2);
    for (int slot = 0; slot < 4; slot++) begin
      reg_write(ADDR_LUT_WDATA0 + 8'(slot), state.wdata[slot]);
    end
    reg_write(ADDR_LUT_INDEX, state.index);
  endtask

  task automatic read_state(rlp_bridge_state state);
    reg_read(ADDR_LUT_INDEX, state.index);
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(ADDR_LUT_WDATA0 + 8'(slot), state.wdata[slot]);
      reg_read(ADDR_LUT_RDATA0 + 8'(slot), state.rdata[slot]);
    end
    for (int slot = 0; slot < 3; slot++) begin
      read_table_word(state.word_index[slot], state.words[slot]);
    end
  endtask

  function automatic void check_access_outcome(access_t access, real assert_time, real release_time,
                                               real core_period, int trial, int position);
    if (access.error && access.rdata !== 32'h0) begin
      fail($sformatf("bridge trial %0d: refused access %0d returned data %h", trial, position, access.rdata));
    end
    if (access.error && access.address < 8'h10) begin
      fail($sformatf("bridge trial %0d: register-domain access %0d refused", trial, position));
    end
    if (access.address >= 8'h10 && !access.error
        && access.request_time > assert_time + CORE_RESET_ACT * core_period && access.ack_time < release_time) begin
      fail($sformatf("bridge trial %0d: access %0d to %h succeeded inside the core reset", trial, position,
                     access.address));
    end
  endfunction

  // A sequence of table accesses with a core reset at the given offset.
  // The reset clears the core registers at one point between two accesses,
  // or refuses the accesses that reach the core during it, and some such
  // point must explain every result and the state afterwards.
  task automatic bridge_trial(int trial, real offset_ns, int pulse);
    rlp_bridge_state start_state;
    rlp_bridge_state final_state;
    rlp_bridge_state state;
    access_t accesses [$];
    access_t plan [$];
    logic [127:0] new_word;
    real assert_time;
    real release_time;
    int refused_first;
    int refused_last;
    bit matched;
    bit abandoned;

    // known state before the accesses
    start_state = new();
    start_state.index = 32'(bridge_indices[1]);
    for (int slot = 0; slot < 3; slot++) begin
      start_state.word_index[slot] = bridge_indices[slot];
      start_state.words[slot] = stimulus.random_table_word();
    end
    for (int slot = 0; slot < 4; slot++) begin
      start_state.wdata[slot] = 32'hBEEF_0000 + 32'(trial * 16 + slot);
      start_state.rdata[slot] = start_state.words[2][32 * slot +: 32];
    end
    establish(start_state);
    new_word = stimulus.random_table_word();

    // table write, table read and reads back
    plan.push_back('{1'b1, ADDR_LUT_INDEX, 32'(bridge_indices[1]), 32'h0, 1'b0, 0.0, 0.0});
    for (int slot = 0; slot < 4; slot++) begin
      plan.push_back('{1'b1, ADDR_LUT_WDATA0 + 8'(slot), new_word[32 * slot +: 32], 32'h0, 1'b0, 0.0, 0.0});
    end
    plan.push_back('{1'b1, ADDR_LUT_CMD, 32'h1, 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b0, ADDR_ID, 32'h0, 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b1, ADDR_LUT_CMD, 32'h2, 32'h0, 1'b0, 0.0, 0.0});
    for (int slot = 0; slot < 4; slot++) begin
      plan.push_back('{1'b0, ADDR_LUT_RDATA0 + 8'(slot), 32'h0, 32'h0, 1'b0, 0.0, 0.0});
    end
    plan.push_back('{1'b1, ADDR_LUT_INDEX, 32'(bridge_indices[2]), 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b1, ADDR_LUT_CMD, 32'h2, 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b0, ADDR_LUT_RDATA0, 32'h0, 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b0, ADDR_LUT_INDEX, 32'h0, 32'h0, 1'b0, 0.0, 0.0});
    plan.push_back('{1'b0, ADDR_LUT_WDATA0 + 8'd3, 32'h0, 32'h0, 1'b0, 0.0, 0.0});

    assert_time = 0.0;
    release_time = 0.0;
    fork
      begin
        foreach (plan[position]) begin
          access_t access;
          access = plan[position];
          reg_access(access.write, access.address, access.data, access.rdata, access.error, abandoned);
          access.request_time = access_request_time;
          access.ack_time = access_ack_time;
          accesses.push_back(access);
        end
      end
      begin
        #(offset_ns);
        core_reset_pulse(pulse, 1'b0);
        assert_time = core_reset_assert_time;
        release_time = core_reset_release_time;
      end
    join

    // state after, read with the core out of reset
    repeat (2 * CORE_RESET_ACT) @(negedge clk_core);
    final_state = start_state.copy();
    read_state(final_state);

    // refused accesses: zero data, one unbroken stretch, none while surely out of reset
    refused_first = -1;
    refused_last = -1;
    foreach (accesses[position]) begin
      check_access_outcome(accesses[position], assert_time, release_time, core_period_ns, trial, position);
      if (accesses[position].error) begin
        if (refused_first < 0) refused_first = position;
        if (refused_last >= 0 && refused_last != position - 1) begin
          fail($sformatf("bridge trial %0d: refused accesses are not one stretch", trial));
        end
        refused_last = position;
      end
    end

    // some point of the reset must explain every result
    matched = 1'b0;
    for (int split = 0; split <= accesses.size() && !matched; split++) begin
      bit possible;
      bit consistent;
      possible = 1'b1;
      if (refused_first >= 0 && split != refused_first) possible = 1'b0;
      foreach (accesses[position]) begin
        if (!accesses[position].error && accesses[position].address >= 8'h10) begin
          if (position < split && accesses[position].request_time > assert_time + CORE_RESET_ACT * core_period_ns) begin
            possible = 1'b0;
          end
          if (position >= split && accesses[position].ack_time < release_time) begin
            possible = 1'b0;
          end
        end
      end
      if (!possible) continue;
      state = start_state.copy();
      consistent = 1'b1;
      foreach (accesses[position]) begin
        if (position == split) state.core_reset();
        if (!accesses[position].error) begin
          if (!state.apply(accesses[position].write, accesses[position].address, accesses[position].data,
                           accesses[position].rdata)) begin
            consistent = 1'b0;
          end
        end
      end
      if (split == accesses.size()) state.core_reset();
      if (consistent && state.same(final_state)) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("bridge trial %0d: no point of the core reset explains the results", trial));
      foreach (accesses[position]) begin
        $display("  access %0d: %s %h data %h read %h error %0d, %0.3f to %0.3f ns", position,
                 accesses[position].write ? "write" : "read", accesses[position].address, accesses[position].data,
                 accesses[position].rdata, accesses[position].error, accesses[position].request_time,
                 accesses[position].ack_time);
      end
      $display("  reset %0.3f to %0.3f ns; after: index %h, words %h %h %h, before: words %h %h %h", assert_time,
               release_time, final_state.index, final_state.words[0], final_state.words[1], final_state.words[2],
               start_state.words[0], start_state.words[1], start_state.words[2]);
    end else begin
      $display("INFO bridge trial %0d: reset at %0.1f ns for %0d cycles, %0d of %0d accesses refused", trial,
               offset_ns, pulse, (refused_first < 0) ? 0 : refused_last - refused_first + 1, accesses.size());
    end
    for (int slot = 0; slot < 3; slot++) begin
      reference.write_table(bridge_indices[slot], final_state.words[slot]);
    end
  endtask

  task automatic test_bridge_reset();
    int pulses [6] = '{4, 5, 7, 12, 40, 150};
    load_table(4);
    for (int trial = 0; trial < 12; trial++) begin
      bridge_trial(trial, 13.0 + 47.3 * trial, pulses[trial % 6]);
    end

    // traffic after all of it comes out exact
    reference.core_reset();
    stimulus.random_batch(40, 6, 6, 4, stimulus.active_codes);
    wait_drained(20000, "bridge reset");
    check_counters("bridge reset");
  endtask

  // ==========================================================================
  // Test: table accesses while the aligner stalls
  // ==========================================================================

  bit table_traffic_done = 1'b0;

  task automatic table_hammer();
    logic [127:0] word;
    int spare [3] = '{11, 522, 990};
    int round;
    round = 0;
    while (!table_traffic_done) begin
      int index;
      // a word in use, read back
      index = stimulus.loaded_indices[round % stimulus.loaded_indices.size()];
      check_table_word(index);
      // a word in use, written again unchanged
      if (round % 3 == 1) begin
        write_table_word(index, reference.table_words[index]);
      end
      // a word out of use, written and read back
      if (round % 3 == 2) begin
        word = stimulus.random_table_word();
        write_table_word(spare[round % 3], word);
        check_table_word(spare[round % 3]);
      end
      round++;
    end
    $display("INFO table stall: %0d rounds of table accesses during traffic", round);
  endtask

  task automatic test_table_stall();
    logic [31:0] status;
    int polls;
    int busy_polls;
    load_table(8);

    // long key runs, slow payload and a slow port, with the table in use
    table_traffic_done = 1'b0;
    fork
      table_hammer();
      begin
        ready_percent = 60;
        payload_gap_percent = 40;
        for (int batch = 0; batch < 6; batch++) begin
          stimulus.random_batch(rng_test.range(20, 40), 200, 3, 6, stimulus.active_codes);
        end
        for (int batch = 0; batch < 6; batch++) begin
          stimulus.random_batch(rng_test.range(60, 120), 3, 40, 6, stimulus.active_codes);
        end
        drain_in_bursts(300, 200, "table stall");
        ready_percent = 100;
        payload_gap_percent = 0;
        table_traffic_done = 1'b1;
      end
    join

    // stop the key stream, wait for LOOKUP_IDLE, rewrite, go on
    for (int round = 0; round < 3; round++) begin
      ready_hold_low = 1'b1;
      stimulus.random_batch(6, 60, 1, 8, stimulus.active_codes);
      polls = 0;
      busy_polls = 0;
      while (stimulus.key_queue.size() != 0 || key_tvalid === 1'b1) begin
        @(negedge clk_core);
        polls++;
        ready_hold_low = (polls % 1000) < 900;
      end
      ready_hold_low = 1'b1;
      polls = 0;
      reg_read(ADDR_STATUS, status);
      check_status_bits(status, "table stall");
      while (status[0] !== 1'b1) begin
        busy_polls++;
        if (busy_polls == 3) ready_hold_low = 1'b0;
        reg_read(ADDR_STATUS, status);
        check_status_bits(status, "table stall");
        polls++;
        if (polls > 500) begin
          fail("table stall: STATUS.LOOKUP_IDLE never rose");
          break;
        end
      end
      $display("INFO table stall: LOOKUP_IDLE read 0 %0d times before the rewrite", busy_polls);
      table_offset = table_offset + 11;
      load_table(8);
      ready_hold_low = 1'b0;
      stimulus.random_batch(30, 8, 8, 6, stimulus.active_codes);
      wait_drained(30000, "table stall, rewrite");
    end
    check_counters("table stall");
  endtask

  // ==========================================================================
  // Test: one partition
  // ==========================================================================

  // One batch of distinct one-row pieces to one partition, alone in the
  // block. The rate is taken once the lookup of its key run has let the
  // first pieces through.
  task automatic full_rate_batch(int partition, int rows, output real ratio);
    longint cycles;
    repeat (20) @(negedge clk_core);
    rate_mark = payload_accepts + RATE_SKIP;
    rate_mark_cycle = -1;
    stimulus.one_partition_batch(partition, rows);
    wait_drained(20000, "one partition");
    cycles = last_accept_cycle - rate_mark_cycle;
    ratio = real'(rows - RATE_SKIP) / real'(cycles);
    if (ratio < THROUGHPUT_LIMIT) begin
      fail($sformatf("one partition %0d: %0d pieces over %0d cycles, %0.4f pieces per cycle is below %0.2f",
                     partition, rows, cycles, ratio, THROUGHPUT_LIMIT));
    end
  endtask

  task automatic test_one_partition();
    int targets [2];
    real ratio;
    real lowest;
    load_table(4);
    targets[0] = 5;
    targets[1] = stimulus.top_writer(3, 0);
    ready_percent = 100;

    // long batches
    foreach (targets[position]) begin
      full_rate_batch(targets[position], 3000, ratio);
      $display("INFO one partition %0d: 3000 pieces, %0.4f pieces per cycle", targets[position], ratio);
    end

    // every writer of every slice in turn
    lowest = 1.0;
    foreach (stimulus.valid_partitions[slot]) begin
      full_rate_batch(stimulus.valid_partitions[slot], FULL_RATE_ROWS, ratio);
      if (ratio < lowest) begin
        lowest = ratio;
      end
    end
    $display("INFO one partition: %0d partitions, %0d pieces each, lowest %0.4f pieces per cycle",
             stimulus.valid_partitions.size(), FULL_RATE_ROWS, lowest);

    // every length and value bit in every run field, and merges that reach
    // and pass the longest run
    stimulus.walking_batch(stimulus.valid_partitions);
    stimulus.overflow_batch(stimulus.valid_partitions);
    wait_drained(20000, "one partition, walking bits");
    check_counters("one partition");
  endtask

  // ==========================================================================
  // Test: one slice alone
  // ==========================================================================

  function automatic void shuffle(ref int items [$]);
    int other;
    int swap;
    for (int position = items.size() - 1; position > 0; position--) begin
      other = rng_test.range(0, position);
      swap = items[position];
      items[position] = items[other];
      items[other] = swap;
    end
  endfunction

  function automatic void slice_partitions(int slice, ref int partitions [$]);
    partitions.delete();
    foreach (stimulus.valid_partitions[slot]) begin
      if (stimulus.valid_partitions[slot] / 16 == slice) begin
        partitions.push_back(stimulus.valid_partitions[slot]);
      end
    end
  endfunction

  // A backlog in one slice, taken whole while the port is held, then drained
  // with page_ready high. The words already past the drain leave first, and
  // the rate is taken from word SETTLED_SKIP to the last.
  task automatic alone_backlog(int slice, output real rate);
    int partitions [$];
    int words;
    longint cycles;
    string what;
    what = $sformatf("one slice, backlog of slice %0d", slice);
    slice_partitions(slice, partitions);
    ready_hold_low = 1'b1;
    stimulus.distinct_rows_batch(partitions, 1, ALONE_PIECES * partitions.size());
    wait_stalled(100, 8000);
    if (!streams_idle()) begin
      fail($sformatf("%s: the batch does not fit in the slice", what));
    end
    alone_cycles.delete();
    alone_record = 1'b1;
    ready_hold_low = 1'b0;
    wait_drained(8000, what);
    alone_record = 1'b0;
    words = alone_cycles.size();
    if (words <= SETTLED_SKIP + WRITERS) begin
      fail($sformatf("%s: bench: only %0d words", what, words));
      rate = 0.0;
      return;
    end
    cycles = alone_cycles[words - 1] - alone_cycles[SETTLED_SKIP] + 1;
    rate = real'(words - SETTLED_SKIP) / real'(cycles);
    $display("INFO %s: %0d words, words %0d to %0d in %0d cycles, %0.4f words per cycle", what, words, SETTLED_SKIP,
             words - 1, cycles, rate);
    if (rate < ALONE_WORD_RATE) begin
      fail($sformatf("%s alone: %0.4f words per cycle at the port, below %0.2f", what, rate, ALONE_WORD_RATE));
    end
  endtask

  // SHORT_BATCHES back-to-back batches of one one-row piece for each of
  // WRITERS partitions: those of one slice in a random order, or with
  // slice -1 three of each slice. The rate is taken over the input, from
  // the first run accepted to the last.
  task automatic short_batches(int slice, output real rate);
    int partitions [$];
    int order [$];
    longint pieces_before;
    longint cycles;
    string what;
    what = (slice < 0) ? "one slice, short batches over four slices"
                       : $sformatf("one slice, short batches to slice %0d", slice);
    repeat (20) @(negedge clk_core);
    pieces_before = reference.pieces;
    first_accept_cycle = -1;
    for (int batch = 0; batch < SHORT_BATCHES; batch++) begin
      order.delete();
      if (slice >= 0) begin
        slice_partitions(slice, order);
      end else begin
        for (int other = 0; other < 4; other++) begin
          slice_partitions(other, partitions);
          shuffle(partitions);
          for (int slot = 0; slot < WRITERS / 4; slot++) begin
            order.push_back(partitions[slot]);
          end
        end
      end
      shuffle(order);
      stimulus.distinct_rows_batch(order, 1, order.size());
    end
    wait_drained(40000, what);
    cycles = last_accept_cycle - first_accept_cycle + 1;
    rate = real'(reference.pieces - pieces_before) / real'(cycles);
    $display("INFO %s: %0d pieces over %0d cycles of input, %0.4f pieces per cycle", what,
             reference.pieces - pieces_before, cycles, rate);
    if (rate < SHORT_BATCH_RATE) begin
      fail($sformatf("%s: %0.4f pieces per cycle, below %0.2f", what, rate, SHORT_BATCH_RATE));
    end
  endtask

  task automatic test_one_slice();
    real rate;
    real lowest_words;
    real lowest_pieces;
    real spread;
    load_table(8);
    ready_percent = 100;
    key_gap_percent = 0;
    payload_gap_percent = 0;

    // each slice drains a backlog alone
    lowest_words = 1.0;
    for (int slice = 0; slice < 4; slice++) begin
      alone_backlog(slice, rate);
      if (rate < lowest_words) lowest_words = rate;
    end

    // short batches over four slices, then to each slice alone
    short_batches(-1, spread);
    lowest_pieces = 1.0;
    for (int slice = 0; slice < 4; slice++) begin
      short_batches(slice, rate);
      if (rate < lowest_pieces) lowest_pieces = rate;
    end
    $display("FIGURE alone_words_per_cycle %0.4f", lowest_words);
    $display("FIGURE short_batch_pieces_per_cycle %0.4f", lowest_pieces);
    $display("INFO one slice: short batches reach %0.4f pieces per cycle over four slices and at least %0.4f to one",
             spread, lowest_pieces);
    check_counters("one slice");
  endtask

  // ==========================================================================
  // Test: page counters
  // ==========================================================================

  typedef enum int {
    PORT_OPEN,
    PORT_HELD,
    PORT_TOGGLING,
    PORT_SPARSE
  } port_pattern_t;

  function automatic void set_port_pattern(port_pattern_t pattern);
    ready_percent = 100;
    ready_hold_low = pattern == PORT_HELD;
    ready_phase = 0;
    ready_high_cycles = (pattern == PORT_TOGGLING || pattern == PORT_SPARSE) ? 1 : 0;
    ready_low_cycles = (pattern == PORT_TOGGLING) ? 1 : 3;
  endfunction

  // A batch of one-row pieces taken whole while the port is held, with its
  // batch end counted, so that a CLEAR after it meets port events alone.
  task automatic page_backlog(int pieces_per_partition, string what);
    set_port_pattern(PORT_HELD);
    stimulus.distinct_rows_batch(stimulus.valid_partitions, 1,
                                 pieces_per_partition * stimulus.valid_partitions.size());
    wait_stalled(100, 8000);
    if (!streams_idle()) begin
      fail($sformatf("page counters, %s: the batch does not fit in the block", what));
    end
    wait_batches_counted(what);
  endtask

  task automatic test_page_counters();
    port_pattern_t first_pattern;
    port_pattern_t second_pattern;
    int delay_before;
    int switch_delay;
    logic [31:0] clear_data;
    string source;
    load_table(8);
    set_port_pattern(PORT_OPEN);

    // bursts of one to eight words after a stall, each read once it has ended
    for (int words = 1; words <= 8; words++) begin
      int partition;
      partition = stimulus.valid_partitions[rng_test.range(0, stimulus.valid_partitions.size() - 1)];
      set_port_pattern(PORT_HELD);
      stimulus.distinct_rows_batch('{partition}, 3, words);
      wait_stalled(40, 4000);
      repeat (rng_test.range(0, 20)) @(negedge clk_core);
      set_port_pattern(PORT_OPEN);
      wait_drained(4000, "page counters, burst");
      check_page_counters($sformatf("burst of %0d words", words));
    end

    // a stall right after every transfer, then page_ready toggling every edge
    page_backlog(4, "stall after each transfer");
    set_port_pattern(PORT_SPARSE);
    wait_drained(20000, "page counters, stall after each transfer");
    check_counters("stall after each transfer");
    page_backlog(4, "toggling");
    set_port_pattern(PORT_TOGGLING);
    wait_drained(20000, "page counters, toggling");
    check_counters("toggling with a backlog");
    for (int batch = 0; batch < 4; batch++) begin
      stimulus.random_batch(rng_test.range(40, 80), 6, 6, 4, stimulus.valid_codes);
    end
    wait_drained(20000, "page counters, toggling with traffic");
    check_counters("toggling with traffic");

    // long stalls, parted by one open edge
    page_backlog(4, "long stalls");
    repeat (LONG_STALL) @(negedge clk_core);
    ready_hold_low = 1'b0;
    @(negedge clk_core);
    ready_hold_low = 1'b1;
    repeat (LONG_STALL) @(negedge clk_core);
    set_port_pattern(PORT_OPEN);
    wait_drained(20000, "page counters, long stalls");
    check_counters("long stalls");

    // CLEAR while words flow, while the port stalls, and while one turns
    // into the other
    for (int trial = 0; trial < CLEAR_TRIALS; trial++) begin
      first_pattern = port_pattern_t'(trial % 4);
      second_pattern = port_pattern_t'((trial + 1 + trial / 4) % 4);
      delay_before = rng_test.range(0, 10);
      switch_delay = rng_test.range(0, 30);
      clear_data = rng_test.next();
      page_backlog(6, "CLEAR");
      set_port_pattern(first_pattern);
      repeat (delay_before) @(negedge clk_core);
      fork
        write_clear(clear_data);
        begin
          repeat (switch_delay) @(negedge clk_core);
          set_port_pattern(second_pattern);
        end
      join
      set_port_pattern(PORT_OPEN);
      wait_drained(20000, "page counters, CLEAR");
      check_counters($sformatf("CLEAR trial %0d", trial));
      if (!clear_probe_present) begin
        source = "the counts";
      end else if (clear_probe_edges == 1) begin
        source = "the probe";
      end else begin
        source = $sformatf("the probe, held for %0d edges", clear_probe_edges);
      end
      $display("INFO page counters: CLEAR trial %0d, %s to %s, at edge %0d from %s, %0d words and %0d stalls after it",
               trial, first_pattern.name(), second_pattern.name(), page_count_base, source,
               port_events_after(1'b0, page_count_base), port_events_after(1'b1, page_count_base));
    end

    // read-only, and cleared with the port quiet
    reg_write(ADDR_PAGE_WORDS, 32'hFFFF_FFFF);
    reg_write(ADDR_PAGE_STALLS, 32'h0000_0000);
    check_page_counters("after writes to PAGE_WORDS and PAGE_STALLS");
    write_clear(32'h0);
    check_counters("CLEAR with the port quiet");
  endtask

  // ==========================================================================
  // Test: page counters past 16 bits
  // ==========================================================================

  task automatic report_page_counts(string where);
    $display("INFO page counters, %s: %0d words (%h) and %0d stalls (%h) since edge %0d", where,
             port_events_after(1'b0, page_count_base), 32'(port_events_after(1'b0, page_count_base)),
             port_events_after(1'b1, page_count_base), 32'(port_events_after(1'b1, page_count_base)),
             page_count_base);
  endtask

  task automatic test_page_counters_long();
    longint produced;
    int count;
    load_table(8);
    set_port_pattern(PORT_OPEN);

    // long stall
    page_backlog(2, "long stall");
    if (port_events_after(1'b1, page_count_base) >= LOW_HALF_FULL) begin
      fail("bench: the backlog alone filled PAGE_STALLS");
    end

    // page_ready follows the hold one edge late, so the hold is released
    // one stall short of the target.
    while (port_events_after(1'b1, page_count_base) < LOW_HALF_FULL - 1) begin
      @(negedge clk_core);
    end
    set_port_pattern(PORT_OPEN);
    wait_drained(20000, "page counters, long stall");

    // Long stream. Every batch gives one-row pieces to distinct partitions,
    // so its flush closes each piece in a word of its own.
    produced = port_events_after(1'b0, page_count_base) + reference.outstanding();
    while (produced < LOW_HALF_FULL) begin
      if (stimulus.key_queue.size() < STREAM_QUEUE) begin
        count = stimulus.valid_partitions.size();
        if (LOW_HALF_FULL - produced < count) begin
          count = int'(LOW_HALF_FULL - produced);
        end
        stimulus.distinct_rows_batch(stimulus.valid_partitions, 1, count);
      end else begin
        @(negedge clk_core);
      end
      produced = port_events_after(1'b0, page_count_base) + reference.outstanding();
    end
    wait_drained(20000, "page counters, long stream");
    check_counters("low halves full");
    report_page_counts("low halves full");

    // carry into bit 16
    page_backlog(2, "carry");
    set_port_pattern(PORT_OPEN);
    wait_drained(20000, "page counters, carry");
    check_counters("carried into bit 16");
    report_page_counts("carried into bit 16");
    if (port_events_after(1'b0, page_count_base) <= LOW_HALF_FULL
        || port_events_after(1'b1, page_count_base) <= LOW_HALF_FULL) begin
      fail("bench: the page counters never reached bit 16");
    end

    // both halves cleared
    write_clear(32'h0);
    check_counters("CLEAR past bit 16");
  endtask

  // ==========================================================================
  // Test: counters across their carries, from a set state
  // ==========================================================================

  function automatic string counter_name(int slot);
    if (slot < COUNTERS) begin
      return counter_names[slot];
    end
    return (slot == 6) ? "PAGE_WORDS" : "PAGE_STALLS";
  endfunction

  // the count of the reference, or of the port, without the set state
  function automatic logic [31:0] counted_by_bench(int slot);
    if (slot < COUNTERS) begin
      return reference.counters[slot];
    end
    return 32'(port_events_after(slot == 7, page_count_base));
  endfunction

  // One batch that makes events of one counter on most edges.
  function automatic void wrap_traffic(int slot, int code, int wrong);
    key_transfer_t keys [$];
    payload_transfer_t payloads [$];
    int rows;
    case (slot)
      CODE_ERRORS, PARTITION_ERRORS: begin
        rows = 48;
        keys.push_back(key_run((slot == CODE_ERRORS) ? CODE_LIMIT + 17 : wrong, rows, 1'b1));
        stimulus.fill_payload(rows, 3, 4, payloads);
        stimulus.send_batch(keys, payloads);
      end
      LEFTOVER_KEY: begin
        keys.push_back(key_run(code, 1));
        for (int run = 0; run < 40; run++) begin
          keys.push_back(key_run(code, rng_test.range(1, 3), run == 39));
        end
        payloads.push_back(payload_run(rng_test.next(), 1, 1'b1));
        stimulus.send_batch(keys, payloads);
      end
      LEFTOVER_PAYLOAD: begin
        keys.push_back(key_run(code, 1, 1'b1));
        payloads.push_back(payload_run(rng_test.next(), 1));
        for (int run = 0; run < 40; run++) begin
          payloads.push_back(payload_run(rng_test.next(), rng_test.range(1, 3), run == 39));
        end
        stimulus.send_batch(keys, payloads);
      end
      ZERO_RUNS: begin
        for (int run = 0; run < 40; run++) begin
          keys.push_back(key_run(code, 0));
          payloads.push_back(payload_run(rng_test.next(), 0));
        end
        keys.push_back(key_run(code, 1, 1'b1));
        payloads.push_back(payload_run(rng_test.next(), 1, 1'b1));
        stimulus.send_batch(keys, payloads);
      end
      BATCHES: begin
        for (int batch = 0; batch < 24; batch++) begin
          stimulus.send_batch('{key_run(code, 0, 1'b1)}, '{payload_run(rng_test.next(), 0, 1'b1)});
        end
      end
      default: begin
        // page words, or page stalls while the port is held
        stimulus.distinct_rows_batch(stimulus.valid_partitions, 1, stimulus.valid_partitions.size());
      end
    endcase
  endfunction

  // The counter access sets the counter's upper half to high, and its lower
  // half to a value that the next event fills, just before the edge at which
  // the counter takes that event, one edge before a read of it at the core
  // side. The read then meets the carry into the upper half still pending.
  // The counter then keeps counting, and the bench expects its value from
  // its own count and the value set.
  task automatic wrap_phase(int slot, int carry_bit, int code, int wrong);
    logic [15:0] high;
    logic [31:0] data;
    logic [31:0] from_bench;
    logic [31:0] expected;
    string what;
    int reads;
    case (carry_bit)
      16:      high = 16'h0000;
      24:      high = 16'h00FF;
      31:      high = 16'h7FFF;
      default: high = 16'hFFFF;
    endcase
    what = (carry_bit == 32) ? $sformatf("counter wrap, %s through the wrap to 0", counter_name(slot))
                             : $sformatf("counter wrap, %s past bit %0d", counter_name(slot), carry_bit);
    set_port_pattern((slot == 7) ? PORT_HELD : PORT_OPEN);
    from_bench = counted_by_bench(slot);
    wrap_set = 1'b0;
    wrap_done = 1'b0;
    wrap_carry_met = 1'b0;
    wrap_before = '0;
    wrap_edge = -1;
    wrap_high = high;
    wrap_counter = slot;
    reads = 0;
    while (!wrap_done && reads < WRAP_READS) begin
      if (stimulus.key_queue.size() < 8 && stimulus.payload_queue.size() < 8) begin
        wrap_traffic(slot, code, wrong);
      end
      reg_read(ADDR_ROWS_CODE_ERROR + 8'(slot), data);
      reads++;
    end
    wrap_counter = -1;
    if (!wrap_done) begin
      fail($sformatf("%s: none of %0d reads met an event of the counter at the edge before it", what, reads));
    end else begin
      expected = {high + 16'd1, 16'h0000};
      if (!wrap_carry_met) begin
        fail($sformatf("%s: bench: the read after the set state did not meet the carry pending", what));
      end
      if (data !== expected) begin
        fail($sformatf("%s: the read at the edge after the carry gives %h, expected %h", what, data, expected));
      end
      counter_offset[slot] = wrap_value - (from_bench + wrap_before);
      $display("INFO %s: set to %h before edge %0d, after %0d counted since the last check; read %h at the edge after the carry, at read %0d",
               what, wrap_value, wrap_edge, wrap_before, data, reads);
    end
    set_port_pattern(PORT_OPEN);
    wait_drained(20000, what);
    check_counters(what);
  endtask

  // Each counter, from a state set through the simulator's state access,
  // counts across the carries into bits 16, 24 and 31 and through the wrap
  // to 0, and is read at the edge after each carry and once it has settled.
  task automatic test_counter_wrap();
    int carry_bits [4] = '{16, 24, 31, 32};
    logic [127:0] word;
    int code;
    int wrong;
    if (!counter_access_present) begin
      fail("counter wrap: this build has no state access to the counters, so the run cannot start from a set state");
      end_run();
    end
    $display("INFO counter wrap: the counters start from states set through the simulator's state access, near each carry, not from a count from zero");
    load_table(8);
    word = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      word[6 * entry +: 6] = 6'(((entry % 4) * 16) + 15 - (entry / 4));
    end
    write_table_word(912, word);
    stimulus.loaded_indices.push_back(912);
    stimulus.note_codes();
    code = stimulus.valid_codes[0];
    wrong = partition_error_code();
    if (wrong < 0) begin
      fail("counter wrap: bench: no loaded code gives a partition error");
      end_run();
    end
    key_gap_percent = 0;
    payload_gap_percent = 0;
    set_port_pattern(PORT_OPEN);
    check_counters("counter wrap, start");
    for (int slot = 0; slot < ALL_COUNTERS; slot++) begin
      foreach (carry_bits[position]) begin
        wrap_phase(slot, carry_bits[position], code, wrong);
      end
    end
    write_clear(32'h0);
    check_counters("counter wrap, CLEAR after the carries");
  endtask

  // ==========================================================================
  // Test: the reference model's case
  // ==========================================================================

  logic [271:0] case_records [CASE_LINES];

  task automatic test_model_case();
    rlp_reference shadow;
    key_transfer_t keys [$];
    payload_transfer_t payloads [$];
    key_transfer_t batch_keys [$];
    payload_transfer_t batch_payloads [$];
    page_word_t file_words [PARTITIONS][$];
    logic [31:0] registers [$];
    logic [7:0] register_addresses [$];
    longint file_pieces;
    int file_writers;
    int position;
    int kind;
    bit ended;

    for (int line = 0; line < CASE_LINES; line++) begin
      case_records[line] = {8'hEE, 264'h0};
    end
    $readmemh(CASE_FILE, case_records);
    shadow = new(WRITERS);
    file_pieces = -1;
    file_writers = -1;
    ended = 1'b0;

    // records
    for (int line = 0; line < CASE_LINES && !ended; line++) begin
      kind = int'(case_records[line][271:264]);
      case (kind)
        8'h01: begin
          write_table_word(int'(case_records[line][137:128]), case_records[line][127:0]);
          shadow.write_table(int'(case_records[line][137:128]), case_records[line][127:0]);
        end
        8'h02: keys.push_back(case_records[line][32:0]);
        8'h03: payloads.push_back(case_records[line][96:0]);
        8'h04: file_words[int'(case_records[line][261:256])].push_back(case_records[line][255:0]);
        8'h05: begin
          register_addresses.push_back(case_records[line][39:32]);
          registers.push_back(case_records[line][31:0]);
        end
        8'h06: file_pieces = longint'(case_records[line][31:0]);
        8'h07: file_writers = int'(case_records[line][7:0]);
        8'hFF: ended = 1'b1;
        default: begin
          fail($sformatf("model case: record %0d has type %h", line, kind));
          ended = 1'b1;
        end
      endcase
    end
    if (!ended || keys.size() == 0 || payloads.size() == 0 || file_pieces < 0) begin
      fail($sformatf("model case: %s is missing or incomplete", CASE_FILE));
      end_run();
    end
    if (file_writers != WRITERS) begin
      fail($sformatf("model case: written for WRITERS = %0d, the design has %0d; write the case again",
                     file_writers, WRITERS));
      end_run();
    end

    // the bench's model must agree with the file, batch by batch
    position = 0;
    foreach (keys[key_position]) begin
      batch_keys.push_back(keys[key_position]);
      if (keys[key_position][32]) begin
        while (1) begin
          batch_payloads.push_back(payloads[position]);
          position++;
          if (payloads[position - 1][96]) break;
        end
        shadow.run_batch(batch_keys, batch_payloads);
        batch_keys.delete();
        batch_payloads.delete();
      end
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      bit same;
      same = shadow.expected[partition].size() == file_words[partition].size();
      for (int slot = 0; same && slot < file_words[partition].size(); slot++) begin
        same = shadow.expected[partition][slot] === file_words[partition][slot];
      end
      if (!same) begin
        fail($sformatf("model case: the bench's model and the file disagree on partition %0d", partition));
      end
    end
    if (shadow.pieces != file_pieces) begin
      fail($sformatf("model case: the bench's model issues %0d pieces, the file %0d", shadow.pieces, file_pieces));
    end
    foreach (registers[slot]) begin
      logic [31:0] value;
      logic [7:0] address;
      address = register_addresses[slot];
      value = registers[slot];
      if (address == ADDR_STATUS) begin
        value = shadow.status();
      end else if (address >= ADDR_ROWS_CODE_ERROR && address < ADDR_ROWS_CODE_ERROR + COUNTERS) begin
        value = shadow.counters[address - ADDR_ROWS_CODE_ERROR];
      end
      if (value !== registers[slot]) begin
        fail($sformatf("model case: the bench's model and the file disagree on register %h: %h and %h", address, value,
                       registers[slot]));
      end
    end

    // stimulus from the file, results against the file
    key_gap_percent = 25;
    payload_gap_percent = 25;
    ready_percent = 75;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      reference.expected[partition] = file_words[partition];
    end
    foreach (keys[key_position]) stimulus.key_queue.push_back(keys[key_position]);
    foreach (payloads[payload_position]) stimulus.payload_queue.push_back(payloads[payload_position]);
    wait_drained(60000, "model case");
    repeat (20) @(negedge clk_core);
    foreach (registers[slot]) begin
      reg_expect(register_addresses[slot], registers[slot], "model case register");
    end
    $display("INFO model case: %0d key runs, %0d payload runs, %0d pieces", keys.size(), payloads.size(), file_pieces);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    longint watchdog_ns;
    key_tvalid = 1'b0;
    key_tdata = '0;
    key_tlast = 1'b0;
    pay_tvalid = 1'b0;
    pay_tdata = '0;
    pay_tlast = 1'b0;
    page_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_top_in = '0;
    scan_s0_in = '0;
    scan_s1_in = '0;
    scan_s2_in = '0;
    scan_s3_in = '0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_test = new(seed * 4 + 0);
    rng_key = new(seed * 4 + 1);
    rng_payload = new(seed * 4 + 2);
    rng_ready = new(seed * 4 + 3);
    reference = new(WRITERS);
    stimulus = new(rng_test, reference);
    table_offset = rng_test.range(0, 63);
    $display("INFO test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns", test_name, seed, core_period_ns,
             REG_PERIOD_NS);

    case (test_name)
      "workload":           watchdog_ns = 120000;
      "bridge_reset":       watchdog_ns = 120000;
      "reg_reset":          watchdog_ns = 100000;
      "reg_reset_sweep":    watchdog_ns = 200000;
      "page_counters_long": watchdog_ns = 200000;
      default:              watchdog_ns = 80000;
    endcase
    fork
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        end_run();
      end
    join_none

    initial_reset();
    case (test_name)
      "workload":           test_workload();
      "latency":            test_latency();
      "batch_ends":         test_batch_ends();
      "backpressure":       test_backpressure();
      "errors":             test_errors();
      "core_reset":         test_core_reset();
      "credit_reset":       test_credit_reset();
      "reg_reset":          test_reg_reset();
      "bridge_reset":       test_bridge_reset();
      "reg_reset_sweep":    test_reg_reset_sweep();
      "table_stall":        test_table_stall();
      "one_partition":      test_one_partition();
      "one_slice":          test_one_slice();
      "page_counters":      test_page_counters();
      "page_counters_long": test_page_counters_long();
      "counter_wrap":       test_counter_wrap();
      "model_case":         test_model_case();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        end_run();
      end
    endcase
    finish_test();
  end

endmodule
