// ============================================================================
// scan_shift_check.sv: shift and compare steps of the scan testbench
// ============================================================================

  // Included in the module that scan_shift.py writes, which declares the
  // chains, their ports and the flops of each chain in order.

  bit     pattern [CHAINS][CYCLES];
  int     port_errors [CHAINS];
  int     flop_errors [CHAINS];
  longint compared = 0;

  // ==========================================================================
  // Compare steps
  // ==========================================================================

  // After the rising edge of cycle t, scan_out gives the bit shifted in at
  // cycle t + 1 - LENGTH, inverted when the chain inverts.
  task automatic check_outputs(int cycle);
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle + 1 < LENGTH[chain]) begin
        continue;
      end
      expected = pattern[chain][cycle + 1 - LENGTH[chain]] ^ INVERTING[chain];
      if (chain_out[chain] !== expected) begin
        if (port_errors[chain] < REPORTED) begin
          $display("scan-shift: %s gave %b at cycle %0d, expected %b", CHAIN_OUT[chain], chain_out[chain],
                   cycle, expected);
        end
        port_errors[chain]++;
      end
    end
  endtask

  // Every SDFH inverts from SI to QN, so flop k of a chain holds the bit
  // shifted in k cycles ago, inverted when k is even.
  task automatic check_flops(int cycle);
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = pattern[chain][cycle - position] ^ (position % 2 == 0);
        compared++;
        if (flop_state[chain][position] !== expected) begin
          if (flop_errors[chain] < REPORTED) begin
            $display("scan-shift: flop %0d of %s (%s) holds %b at cycle %0d, expected %b", position,
                     CHAIN_OUT[chain], flop_name[chain][position], flop_state[chain][position], cycle, expected);
          end
          flop_errors[chain]++;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      port_errors[chain] = 0;
      flop_errors[chain] = 0;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = 1'($urandom());
      end
    end

    // every chain shifts at once, one bit a cycle
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
      check_outputs(cycle);
      if (cycle >= CYCLES - SAMPLES) begin
        check_flops(cycle);
      end
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (port_errors[chain] > 0 || flop_errors[chain] > 0) begin
        $display("scan-shift: %s, %0d flops: %0d output and %0d flop mismatches", CHAIN_OUT[chain],
                 LENGTH[chain], port_errors[chain], flop_errors[chain]);
        failed++;
      end
    end
    $display("scan-shift: %0d chains, %0d flops, %0d cycles, %0d flop states compared", CHAINS, FLOPS, CYCLES,
             compared);
    if (failed > 0) begin
      $error("scan-shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan-shift: PASS");
    end
    $finish;
  end
