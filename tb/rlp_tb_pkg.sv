// ============================================================================
// rlp_tb_pkg.sv: testbench reference model and random source
// ============================================================================

package rlp_tb_pkg;

  import rlp_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ID                    = 8'h00;
  localparam logic [7:0] ADDR_SCRATCH               = 8'h01;
  localparam logic [7:0] ADDR_STATUS                = 8'h10;
  localparam logic [7:0] ADDR_CLEAR                 = 8'h11;
  localparam logic [7:0] ADDR_LUT_INDEX             = 8'h12;
  localparam logic [7:0] ADDR_LUT_CMD               = 8'h13;
  localparam logic [7:0] ADDR_LUT_WDATA0            = 8'h14;
  localparam logic [7:0] ADDR_LUT_RDATA0            = 8'h18;
  localparam logic [7:0] ADDR_ROWS_CODE_ERROR       = 8'h20;
  localparam logic [7:0] ADDR_ROWS_PARTITION_ERROR  = 8'h21;
  localparam logic [7:0] ADDR_ROWS_LEFTOVER_KEY     = 8'h22;
  localparam logic [7:0] ADDR_ROWS_LEFTOVER_PAYLOAD = 8'h23;
  localparam logic [7:0] ADDR_ZERO_RUNS             = 8'h24;
  localparam logic [7:0] ADDR_BATCHES               = 8'h25;
  localparam logic [7:0] ADDR_PAGE_WORDS            = 8'h26;
  localparam logic [7:0] ADDR_PAGE_STALLS           = 8'h27;

  // the low byte of ID is the layout revision
  localparam logic [31:0] ID_VALUE     = 32'h524C_5003;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;

  // STATUS bits
  localparam int STATUS_LOOKUP_IDLE = 0;
  localparam int STATUS_BATCH_ERROR = 1;
  localparam int STATUS_ROW_ERROR   = 2;

  localparam int PARTITIONS = 64;
  localparam int COUNTERS   = 6;
  localparam int MAX_LENGTH = 65535;

  // clk_core edges from a port event to its count in PAGE_WORDS or
  // PAGE_STALLS, and from a CLEAR to the clear of those two
  localparam int PAGE_COUNT_DELAY = 4;

  // counter slots, in register order from 0x20
  localparam int CODE_ERRORS      = 0;
  localparam int PARTITION_ERRORS = 1;
  localparam int LEFTOVER_KEY     = 2;
  localparam int LEFTOVER_PAYLOAD = 3;
  localparam int ZERO_RUNS        = 4;
  localparam int BATCHES          = 5;

  // lookup results that issue no piece
  localparam int TARGET_CODE_ERROR      = -1;
  localparam int TARGET_PARTITION_ERROR = -2;
  localparam int TARGET_UNKNOWN         = -3;

  typedef logic [32:0]  key_transfer_t;
  typedef logic [96:0]  payload_transfer_t;
  typedef logic [255:0] page_word_t;

  function automatic key_transfer_t key_run(int code, int length, bit last = 1'b0);
    return {last, length[15:0], code[15:0]};
  endfunction

  function automatic payload_transfer_t payload_run(logic [63:0] value, int length, bit last = 1'b0);
    return {last, 16'h0000, length[15:0], value};
  endfunction

  function automatic page_word_t encode_word(logic [79:0] runs [3], int count, bit flush, int index);
    page_word_t word;
    word = '0;
    for (int position = 0; position < count; position++) begin
      word[80 * position +: 80] = runs[position];
    end
    word[241:240] = count[1:0];
    word[242]     = flush;
    word[245:243] = index[2:0];
    return word;
  endfunction

  function automatic bit expected_last(page_word_t word);
    return word[242] || (word[245:243] == 3'd7);
  endfunction

  class rlp_words;
    static function string describe(page_word_t word);
      return $sformatf("runs %0d flush %0d index %0d lengths %0d/%0d/%0d values %h/%h/%h",
                       word[241:240], word[242], word[245:243], word[79:64], word[159:144],
                       word[239:224], word[63:0], word[143:80], word[223:160]);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Random source
  // --------------------------------------------------------------------------

  // A private generator keeps every run repeatable in any simulator, and
  // unaffected by the reseeding of $urandom in gate-level runs.
  class rlp_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[62:32] % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class rlp_reference;
    int writers;

    logic [127:0] table_words [TABLE_WORDS];
    bit           table_known [TABLE_WORDS];

    bit          held_valid  [PARTITIONS];
    logic [63:0] held_value  [PARTITIONS];
    int          held_length [PARTITIONS];
    logic [79:0] open_runs   [PARTITIONS][3];
    int          open_count  [PARTITIONS];
    int          page_index  [PARTITIONS];

    int unsigned counters [COUNTERS];
    bit          batch_error;
    bit          row_error;
    longint      pieces;
    int          unknown_codes;

    page_word_t  expected [PARTITIONS][$];

    function new(int writer_count);
      writers = writer_count;
      for (int index = 0; index < TABLE_WORDS; index++) begin
        table_words[index] = '0;
        table_known[index] = 1'b0;
      end
      pieces = 0;
      unknown_codes = 0;
      core_reset();
    endfunction

    // resets
    function void core_reset();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        held_valid[partition] = 1'b0;
        held_value[partition] = '0;
        held_length[partition] = 0;
        open_count[partition] = 0;
        page_index[partition] = 0;
        expected[partition].delete();
      end
      for (int slot = 0; slot < COUNTERS; slot++) begin
        counters[slot] = 0;
      end
      batch_error = 1'b0;
      row_error = 1'b0;
    endfunction

    function void clear_counters();
      for (int slot = 0; slot < COUNTERS; slot++) begin
        counters[slot] = 0;
      end
      batch_error = 1'b0;
      row_error = 1'b0;
    endfunction

    // STATUS once every queued run has been counted
    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[STATUS_LOOKUP_IDLE] = 1'b1;
      value[STATUS_BATCH_ERROR] = batch_error;
      value[STATUS_ROW_ERROR] = row_error;
      return value;
    endfunction

    // table
    function void write_table(int index, logic [127:0] word);
      table_words[index] = word;
      table_known[index] = 1'b1;
    endfunction

    function int entry_of(int code);
      int index;
      int entry;
      index = code / ENTRIES;
      entry = code % ENTRIES;
      return int'(table_words[index][6 * entry +: 6]);
    endfunction

    function int target_of(int code);
      int partition;
      if (code >= CODE_LIMIT) begin
        return TARGET_CODE_ERROR;
      end
      if (!table_known[code / ENTRIES]) begin
        return TARGET_UNKNOWN;
      end
      partition = entry_of(code);
      if ((partition % 16) >= writers) begin
        return TARGET_PARTITION_ERROR;
      end
      return partition;
    endfunction

    // results
    function int outstanding();
      int total;
      total = 0;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        total += expected[partition].size();
      end
      return total;
    endfunction

    function int outstanding_in_slice(int slice);
      int total;
      total = 0;
      for (int partition = 16 * slice; partition < 16 * slice + 16; partition++) begin
        total += expected[partition].size();
      end
      return total;
    endfunction

    function void report_missing();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (expected[partition].size() > 0) begin
          $display("  partition %0d: %0d words missing, next %s", partition, expected[partition].size(),
                   rlp_words::describe(expected[partition][0]));
        end
      end
    endfunction

    // run writing
    function void close_word(int partition, bit flush);
      page_word_t word;
      logic [79:0] runs [3];
      for (int position = 0; position < 3; position++) begin
        runs[position] = open_runs[partition][position];
      end
      word = encode_word(runs, open_count[partition], flush, page_index[partition]);
      expected[partition].push_back(word);
      open_count[partition] = 0;
      page_index[partition] = flush ? 0 : (page_index[partition] + 1) % 8;
    endfunction

    function void close_held(int partition);
      open_runs[partition][open_count[partition]] = {held_length[partition][15:0], held_value[partition]};
      open_count[partition]++;
      held_valid[partition] = 1'b0;
    endfunction

    function void issue(int partition, logic [63:0] value, int length);
      pieces++;
      if (held_valid[partition] && held_value[partition] == value
          && held_length[partition] + length <= MAX_LENGTH) begin
        held_length[partition] += length;
        return;
      end
      if (held_valid[partition]) begin
        close_held(partition);
        if (open_count[partition] == 3) begin
          close_word(partition, 1'b0);
        end
      end
      held_valid[partition] = 1'b1;
      held_value[partition] = value;
      held_length[partition] = length;
    endfunction

    function void flush_all();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        if (held_valid[partition]) begin
          close_held(partition);
          close_word(partition, 1'b1);
        end
      end
      counters[BATCHES]++;
    endfunction

    // alignment of one batch: each list ends with its only TLAST run
    function void run_batch(key_transfer_t key_runs [$], payload_transfer_t payload_runs [$]);
      int key_next;
      int payload_next;
      bit key_active;
      bit payload_active;
      bit key_done;
      bit payload_done;
      int key_left;
      int payload_left;
      int target;
      int length;
      int rows;
      logic [63:0] value;
      bit key_last;
      bit payload_last;

      key_next = 0;
      payload_next = 0;
      key_active = 1'b0;
      payload_active = 1'b0;
      key_done = 1'b0;
      payload_done = 1'b0;
      key_left = 0;
      payload_left = 0;
      target = 0;
      value = '0;
      key_last = 1'b0;
      payload_last = 1'b0;

      while (!(key_done && payload_done)) begin
        // take the next run of each stream
        if (!key_active && !key_done) begin
          key_transfer_t run;
          run = key_runs[key_next];
          key_next++;
          if (run[31:16] == 0) begin
            counters[ZERO_RUNS]++;
            key_done = run[32];
            continue;
          end
          key_active = 1'b1;
          key_left = int'(run[31:16]);
          key_last = run[32];
          target = target_of(int'(run[15:0]));
          if (target == TARGET_UNKNOWN) begin
            unknown_codes++;
          end
        end
        if (!payload_active && !payload_done) begin
          payload_transfer_t run;
          run = payload_runs[payload_next];
          payload_next++;
          if (run[79:64] == 0) begin
            counters[ZERO_RUNS]++;
            payload_done = run[96];
            continue;
          end
          payload_active = 1'b1;
          payload_left = int'(run[79:64]);
          payload_last = run[96];
          value = run[63:0];
        end

        // one piece
        if (key_active && payload_active) begin
          length = (key_left < payload_left) ? key_left : payload_left;
          if (target == TARGET_CODE_ERROR) begin
            counters[CODE_ERRORS] += length;
            row_error = 1'b1;
          end else if (target == TARGET_PARTITION_ERROR) begin
            counters[PARTITION_ERRORS] += length;
            row_error = 1'b1;
          end else if (target >= 0) begin
            issue(target, value, length);
          end
          key_left -= length;
          payload_left -= length;
          if (key_left == 0) begin
            key_active = 1'b0;
            key_done = key_last;
          end
          if (payload_left == 0) begin
            payload_active = 1'b0;
            payload_done = payload_last;
          end
          continue;
        end

        // one stream has ended its batch: the other's rows are left over
        rows = 0;
        if (key_done) begin
          if (payload_active) begin
            rows = payload_left;
          end
          payload_active = 1'b0;
          while (payload_next < payload_runs.size()) begin
            if (payload_runs[payload_next][79:64] == 0) begin
              counters[ZERO_RUNS]++;
            end
            rows += int'(payload_runs[payload_next][79:64]);
            payload_next++;
          end
          payload_done = 1'b1;
          counters[LEFTOVER_PAYLOAD] += rows;
        end else begin
          if (key_active) begin
            rows = key_left;
          end
          key_active = 1'b0;
          while (key_next < key_runs.size()) begin
            if (key_runs[key_next][31:16] == 0) begin
              counters[ZERO_RUNS]++;
            end
            rows += int'(key_runs[key_next][31:16]);
            key_next++;
          end
          key_done = 1'b1;
          counters[LEFTOVER_KEY] += rows;
        end
        if (rows != 0) begin
          batch_error = 1'b1;
        end
      end

      flush_all();
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Batches are generated whole, run through the reference model, and
  // queued for the stream drivers.
  class rlp_stimulus;
    rlp_random         rng;
    rlp_reference      reference;
    key_transfer_t     key_queue [$];
    payload_transfer_t payload_queue [$];
    int                loaded_indices [$];
    int                active_codes [$];
    int                valid_codes [$];
    int                valid_partitions [$];
    int                codes_of_partition [PARTITIONS][$];
    logic [63:0]       distinct_value;
    string             problems [$];

    function new(rlp_random source, rlp_reference model);
      rng = source;
      reference = model;
      distinct_value = 64'h0100_0000_0000_0000;
    endfunction

    // table words
    static function logic [127:0] table_word_for(int word_slot, int offset);
      logic [127:0] word;
      word = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        word[6 * entry +: 6] = 6'((((word_slot * ENTRIES + entry) * 37) + offset) % PARTITIONS);
      end
      return word;
    endfunction

    function logic [127:0] random_table_word();
      logic [127:0] word;
      word = {rng.next(), rng.next()};
      word[127:126] = 2'b00;
      return word;
    endfunction

    function void note_codes();
      int code;
      int partition;
      active_codes.delete();
      valid_codes.delete();
      valid_partitions.delete();
      for (partition = 0; partition < PARTITIONS; partition++) begin
        codes_of_partition[partition].delete();
      end
      foreach (loaded_indices[slot]) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
          code = loaded_indices[slot] * ENTRIES + entry;
          partition = reference.entry_of(code);
          active_codes.push_back(code);
          codes_of_partition[partition].push_back(code);
          if (reference.target_of(code) >= 0) begin
            valid_codes.push_back(code);
          end
        end
      end
      for (partition = 0; partition < PARTITIONS; partition++) begin
        if (partition % 16 < reference.writers && codes_of_partition[partition].size() > 0) begin
          valid_partitions.push_back(partition);
        end
      end
    endfunction

    // partition of a slice's top writer, or of one below it
    function int top_writer(int slice, int below);
      return 16 * slice + reference.writers - 1 - below;
    endfunction

    function int code_for(int partition);
      int count;
      count = codes_of_partition[partition].size();
      if (count == 0) begin
        problems.push_back($sformatf("bench: no code leads to partition %0d", partition));
        return 0;
      end
      return codes_of_partition[partition][rng.range(0, count - 1)];
    endfunction

    // batches
    function void send_batch(key_transfer_t keys [$], payload_transfer_t payloads [$]);
      reference.run_batch(keys, payloads);
      foreach (keys[position]) begin
        key_queue.push_back(keys[position]);
      end
      foreach (payloads[position]) begin
        payload_queue.push_back(payloads[position]);
      end
    endfunction

    // payload runs that cover rows, with values from a pool of the given size
    function void fill_payload(int rows, int longest, int pool, ref payload_transfer_t payloads [$]);
      logic [63:0] values [8];
      int length;
      for (int slot = 0; slot < 8; slot++) begin
        values[slot] = rng.next();
      end
      while (rows > 0) begin
        length = rng.range(1, longest);
        if (length > rows) begin
          length = rows;
        end
        payloads.push_back(payload_run(values[rng.range(0, pool - 1)], length));
        rows -= length;
      end
      payloads[payloads.size() - 1][96] = 1'b1;
    endfunction

    // A batch over the given codes. A key run keeps the previous code three
    // times in ten, so that some pieces merge.
    function void random_batch(int key_count, int key_longest, int payload_longest, int pool, int codes [$]);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      int code;
      int length;
      int rows;
      rows = 0;
      code = codes[rng.range(0, codes.size() - 1)];
      for (int position = 0; position < key_count; position++) begin
        if (!rng.chance(30)) begin
          code = codes[rng.range(0, codes.size() - 1)];
        end
        length = rng.range(1, key_longest);
        keys.push_back(key_run(code, length));
        rows += length;
      end
      keys[keys.size() - 1][32] = 1'b1;
      fill_payload(rows, payload_longest, pool, payloads);
      send_batch(keys, payloads);
    endfunction

    // One key run for each writer of every slice in a random order, so that
    // every writer holds a run at the batch end.
    function void every_writer_batch(int pool);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      int order [$];
      int rows;
      int length;
      int other;
      int swap;
      order = valid_partitions;
      for (int position = order.size() - 1; position > 0; position--) begin
        other = rng.range(0, position);
        swap = order[position];
        order[position] = order[other];
        order[other] = swap;
      end
      rows = 0;
      foreach (order[position]) begin
        length = rng.range(1, 3);
        keys.push_back(key_run(code_for(order[position]), length));
        rows += length;
      end
      keys[keys.size() - 1][32] = 1'b1;
      fill_payload(rows, 4, pool, payloads);
      send_batch(keys, payloads);
    endfunction

    // Payload runs of one row with values that never repeat, so every piece
    // is a run of its own.
    function void distinct_rows_batch(int partitions [$], int rows_per_key, int key_runs);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      for (int position = 0; position < key_runs; position++) begin
        keys.push_back(key_run(code_for(partitions[position % partitions.size()]), rows_per_key));
        for (int row = 0; row < rows_per_key; row++) begin
          distinct_value++;
          payloads.push_back(payload_run(distinct_value, 1));
        end
      end
      keys[keys.size() - 1][32] = 1'b1;
      payloads[payloads.size() - 1][96] = 1'b1;
      send_batch(keys, payloads);
    endfunction

    // One key run across one-row payload runs of distinct values.
    function void one_partition_batch(int partition, int rows);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      keys.push_back(key_run(code_for(partition), rows, 1'b1));
      for (int row = 0; row < rows; row++) begin
        distinct_value++;
        payloads.push_back(payload_run(distinct_value, 1, row == rows - 1));
      end
      send_batch(keys, payloads);
    endfunction

    // Sixteen words of three runs for each partition. The set bit of each
    // run's length and of each 16-bit lane of its value walks through all
    // 16 positions in every run field.
    function void walking_batch(int partitions [$]);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      int code;
      int shift;
      int length;
      logic [63:0] value;
      foreach (partitions[slot]) begin
        code = code_for(partitions[slot]);
        for (int run = 0; run < 48; run++) begin
          shift = (run / 3 + 5 * (run % 3)) % 16;
          length = 1 << shift;
          value = {4{16'h0001 << shift}};
          keys.push_back(key_run(code, length));
          payloads.push_back(payload_run(value, length));
        end
      end
      keys[keys.size() - 1][32] = 1'b1;
      payloads[payloads.size() - 1][96] = 1'b1;
      send_batch(keys, payloads);
    endfunction

    // Pieces of one value whose lengths sum to exactly 65,535 and then
    // past it, for each partition.
    function void overflow_batch(int partitions [$]);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      int lengths [4] = '{30000, 35535, 1, MAX_LENGTH};
      int code;
      foreach (partitions[slot]) begin
        code = code_for(partitions[slot]);
        distinct_value++;
        foreach (lengths[position]) begin
          keys.push_back(key_run(code, lengths[position]));
          payloads.push_back(payload_run(distinct_value, lengths[position]));
        end
      end
      keys[keys.size() - 1][32] = 1'b1;
      payloads[payloads.size() - 1][96] = 1'b1;
      send_batch(keys, payloads);
    endfunction

    // A few one-row pieces of distinct values to one partition, between
    // one-row pieces to another partition that open and close the batch.
    function void squeeze_batch(int partition, int other, int rows);
      key_transfer_t keys [$];
      payload_transfer_t payloads [$];
      keys.push_back(key_run(code_for(other), 1));
      keys.push_back(key_run(code_for(partition), rows));
      keys.push_back(key_run(code_for(other), 1, 1'b1));
      for (int row = 0; row < rows + 2; row++) begin
        distinct_value++;
        payloads.push_back(payload_run(distinct_value, 1, row == rows + 1));
      end
      send_batch(keys, payloads);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Core registers and three table words, for the bridge run
  // --------------------------------------------------------------------------

  class rlp_bridge_state;
    logic [31:0]  index;
    logic [31:0]  wdata [4];
    logic [31:0]  rdata [4];
    int           word_index [3];
    logic [127:0] words [3];

    function rlp_bridge_state copy();
      rlp_bridge_state other;
      other = new();
      other.index = index;
      for (int slot = 0; slot < 4; slot++) begin
        other.wdata[slot] = wdata[slot];
        other.rdata[slot] = rdata[slot];
      end
      for (int slot = 0; slot < 3; slot++) begin
        other.word_index[slot] = word_index[slot];
        other.words[slot] = words[slot];
      end
      return other;
    endfunction

    function void core_reset();
      index = '0;
      for (int slot = 0; slot < 4; slot++) begin
        wdata[slot] = '0;
        rdata[slot] = '0;
      end
    endfunction

    function int slot_of(logic [31:0] table_index);
      for (int slot = 0; slot < 3; slot++) begin
        if (table_index == 32'(word_index[slot])) begin
          return slot;
        end
      end
      return -1;
    endfunction

    // Applies an access that was carried out, and says whether a read
    // returned what this state holds.
    function bit apply(bit write, logic [7:0] address, logic [31:0] data, logic [31:0] read_data);
      logic [31:0] value;
      int slot;
      if (!write) begin
        value = '0;
        if (address == ADDR_ID) value = ID_VALUE;
        if (address == ADDR_LUT_INDEX) value = index;
        if (address >= ADDR_LUT_WDATA0 && address < ADDR_LUT_WDATA0 + 4) value = wdata[address - ADDR_LUT_WDATA0];
        if (address >= ADDR_LUT_RDATA0 && address < ADDR_LUT_RDATA0 + 4) value = rdata[address - ADDR_LUT_RDATA0];
        return value === read_data;
      end
      if (address == ADDR_LUT_INDEX) begin
        index = data & 32'h3FF;
      end
      if (address >= ADDR_LUT_WDATA0 && address < ADDR_LUT_WDATA0 + 4) begin
        wdata[address - ADDR_LUT_WDATA0] = data;
      end
      if (address == ADDR_LUT_CMD && (data[0] || data[1])) begin
        slot = slot_of(index);
        if (slot < 0) begin
          return 1'b0;
        end
        if (data[0]) begin
          words[slot] = {wdata[3], wdata[2], wdata[1], wdata[0]};
        end else begin
          for (int part = 0; part < 4; part++) begin
            rdata[part] = words[slot][32 * part +: 32];
          end
        end
      end
      return 1'b1;
    endfunction

    function bit same(rlp_bridge_state other);
      bit equal;
      equal = index === other.index;
      for (int slot = 0; slot < 4; slot++) begin
        equal = equal && wdata[slot] === other.wdata[slot] && rdata[slot] === other.rdata[slot];
      end
      for (int slot = 0; slot < 3; slot++) begin
        equal = equal && words[slot] === other.words[slot];
      end
      return equal;
    endfunction
  endclass

endpackage
