// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LEARN_BITS = 256;
  localparam int RANDOM_BITS = 256;
  localparam int WALK_WIDTH = 16;
  localparam real HALF_PERIOD = 5.0;

  logic clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  bit [CHAINS-1:0] applied[$];
  logic [CHAINS-1:0] observed[$];
  bit [31:0] lfsr[CHAINS];
  int length[CHAINS];
  bit inverted[CHAINS];
  int bound;
  int flops;
  int failures;

  `SCAN_LEVEL dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Step a chain's 32-bit Galois LFSR and return its output bit
  function automatic bit lfsr_step(input int c);
    bit out;
    out = lfsr[c][0];
    lfsr[c] = lfsr[c] >> 1;
    if (out)
      lfsr[c] = lfsr[c] ^ 32'hA3000000;
    return out;
  endfunction

  // Read one chain's bit of a cycle
  function automatic logic seen(input int t, input int c);
    logic [CHAINS-1:0] value;
    value = observed[t];
    return value[c];
  endfunction

  function automatic bit sent(input int t, input int c);
    bit [CHAINS-1:0] value;
    value = applied[t];
    return value[c];
  endfunction

  // Shift one cycle, sampling scan_out before the rising edge
  task automatic shift(input bit [CHAINS-1:0] value);
    observed.push_back(scan_out);
    scan_in = value;
    applied.push_back(value);
    #(HALF_PERIOD);
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
    if (applied.size() % 1000 == 0) begin
      $display("scan_shift: cycle %0d", applied.size());
      $fflush();
    end
  endtask

  // Shift one LFSR bit into every chain
  task automatic shift_random(input int cycles);
    bit [CHAINS-1:0] value;
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++)
        value[c] = lfsr_step(c);
      shift(value);
    end
  endtask

  // Find the delay and polarity that reproduce the first bits applied
  function automatic void learn(input int c);
    bit polarity;
    bit match;
    length[c] = 0;
    for (int delay = 1; delay + LEARN_BITS <= observed.size(); delay++) begin
      polarity = seen(delay, c) ^ sent(0, c);
      match = 1'b1;
      for (int k = 1; k < LEARN_BITS && match; k++)
        match = (seen(k + delay, c) ^ sent(k, c)) === polarity;
      if (match) begin
        length[c] = delay;
        inverted[c] = polarity;
        return;
      end
    end
  endfunction

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    failures = 0;
    if (!$value$plusargs("bound=%d", bound) || !$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL (missing +bound or +flops)");
      $finish;
    end

    // Flush a first random pattern through every chain
    for (int c = 0; c < CHAINS; c++)
      lfsr[c] = 32'h1234_5677 + 32'h0101_0101 * c;
    $display("scan_shift: flushing %0d chains for %0d cycles", CHAINS, bound + LEARN_BITS);
    shift_random(bound + LEARN_BITS);

    // Learn each chain's length and polarity
    begin
      int longest;
      longest = 0;
      for (int c = 0; c < CHAINS; c++) begin
        learn(c);
        if (length[c] > longest)
          longest = length[c];
        if (length[c] == 0)
          $display("scan_shift: chain %0d repeats no input within %0d cycles", c, bound);
        else
          $display("scan_shift: chain %0d has length %0d, %0s", c, length[c], inverted[c] ? "inverting" : "not inverting");
      end

      // Shift a second random pattern, then walking ones, then flush them out
      for (int c = 0; c < CHAINS; c++)
        lfsr[c] = 32'h8BAD_F00D ^ (32'h0000_1111 << c);
      $display("scan_shift: shifting a second pattern for %0d cycles", longest + RANDOM_BITS + WALK_WIDTH * WALK_WIDTH);
      shift_random(RANDOM_BITS);
      for (int group = 0; group < WALK_WIDTH; group++)
        for (int position = 0; position < WALK_WIDTH; position++)
          shift(position == group ? '1 : '0);
      shift_random(longest);
    end

    // Compare every output after the flush with the delayed input
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHAINS; c++) begin
        int errors;
        int unknown;
        logic output_bit;
        int first;
        errors = 0;
        unknown = 0;
        first = -1;
        if (length[c] == 0) begin
          for (int t = observed.size() - LEARN_BITS; t < observed.size(); t++) begin
            output_bit = seen(t, c);
            if ($isunknown(output_bit))
              unknown++;
          end
          failures++;
          $display("scan_shift: chain %0d FAIL (broken, %0d of the last %0d bits unknown)", c, unknown, LEARN_BITS);
          continue;
        end
        total += length[c];

        // Compare from the first cycle after the flush
        for (int t = length[c]; t < observed.size(); t++) begin
          output_bit = seen(t, c);
          if ($isunknown(output_bit))
            unknown++;
          if (output_bit !== (sent(t - length[c], c) ^ inverted[c])) begin
            if (first < 0)
              first = t;
            errors++;
          end
        end

        // Judge the chain
        // SDFH drives only QN, so a chain inverts once for each register.
        if (unknown > 0) begin
          failures++;
          $display("scan_shift: chain %0d FAIL (%0d unknown bits after the flush)", c, unknown);
        end else if (errors > 0) begin
          failures++;
          $display("scan_shift: chain %0d FAIL (%0d bits differ, first at cycle %0d)", c, errors, first);
        end else if (inverted[c] != length[c][0]) begin
          failures++;
          $display("scan_shift: chain %0d FAIL (%0s with %0d registers)", c, inverted[c] ? "inverting" : "not inverting", length[c]);
        end else begin
          $display("scan_shift: chain %0d PASS (length %0d, %0s, %0d bits compared)", c, length[c],
                   inverted[c] ? "inverting" : "not inverting", observed.size() - length[c]);
        end
      end

      // Check that every scan register is on a chain
      if (total != flops) begin
        failures++;
        $display("scan_shift: FAIL (chains hold %0d registers, the netlists have %0d)", total, flops);
      end else begin
        $display("scan_shift: chains hold all %0d scan registers", total);
      end
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end
endmodule
