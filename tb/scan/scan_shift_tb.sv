module scan_shift_tb;

  import scan_chains::*;

  localparam int MARGIN = 10;
  localparam int HALF_PERIOD_PS = 5000;
  localparam int FLUSH_CYCLES = MAX_LENGTH + MARGIN;

  // a pattern of chain length plus the margin, then zeros until the chain is flushed again
  localparam int PHASE_CYCLES = 2 * MAX_LENGTH + MARGIN;
  localparam int WALKING = 0;
  localparam int ALTERNATING = 1;
  localparam int RANDOM = 2;
  localparam int WATCHDOG_PS = 2 * HALF_PERIOD_PS * (FLUSH_CYCLES + 3 * PHASE_CYCLES + 100);

  logic             clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  int mismatches [3][CHAINS];
  int measured_length [CHAINS];
  bit measured_inverts [CHAINS];

  scan_dut dut (
    .clock   (clock),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  always #(HALF_PERIOD_PS * 1ps) clock = ~clock;

  function automatic bit pattern(int kind, int chain, int position);
    int unsigned hash;
    if (position < 0 || position >= LENGTH[chain] + MARGIN) begin
      return 1'b0;
    end
    if (kind == WALKING) begin
      return position == 0;
    end
    if (kind == ALTERNATING) begin
      return position % 2 == 0;
    end
    // a different sequence on every chain, so that crossed chains of equal length differ
    hash = (position * 32'd2654435761) ^ ((chain + 1) * 32'd40503) ^ 32'h5bd1e995;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'd2246822519;
    return hash[13];
  endfunction

  // scan_out is sampled ahead of each falling edge's new scan_in, so a bit driven in cycle j leaves in cycle j + length
  task automatic shift(int kind);
    bit observed;
    bit expected;
    for (int cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[PORT[chain]];
        expected = pattern(kind, chain, cycle - LENGTH[chain]) ^ INVERTS[chain];
        if (observed !== expected) begin
          mismatches[kind][chain]++;
        end
        if (kind == WALKING && measured_length[chain] < 0 && observed !== measured_inverts[chain]) begin
          measured_length[chain] = cycle;
        end
        scan_in[PORT[chain]] = pattern(kind, chain, cycle);
      end
    end
  endtask

  initial begin
    int failed;
    bit passed;

    // flush from the unknown start
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      for (int kind = WALKING; kind <= RANDOM; kind++) begin
        mismatches[kind][chain] = 0;
      end
    end
    repeat (FLUSH_CYCLES) @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_inverts[chain] = scan_out[PORT[chain]];
    end

    shift(WALKING);
    shift(ALTERNATING);
    shift(RANDOM);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      passed = measured_length[chain] == LENGTH[chain] && measured_inverts[chain] == INVERTS[chain]
               && mismatches[WALKING][chain] == 0 && mismatches[ALTERNATING][chain] == 0
               && mismatches[RANDOM][chain] == 0;
      if (!passed) begin
        failed++;
      end
      $display("CHAIN chain=%0d length=%0d inverts=%0d measured_length=%0d measured_inverts=%0d walking=%0d alternating=%0d random=%0d result=%s",
               PORT[chain], LENGTH[chain], INVERTS[chain], measured_length[chain], measured_inverts[chain],
               mismatches[WALKING][chain], mismatches[ALTERNATING][chain], mismatches[RANDOM][chain],
               passed ? "pass" : "fail");
    end
    $display("SCAN %s chains=%0d failed=%0d cycles=%0d", failed == 0 ? "PASS" : "FAIL", CHAINS, failed,
             FLUSH_CYCLES + 3 * PHASE_CYCLES);
    $finish;
  end

  initial begin
    #(WATCHDOG_PS * 1ps);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
