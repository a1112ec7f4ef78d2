// Scan shift bench: zeros, a random stream and ones through every chain at once
module scan_shift_tb;

  `include "chains.vh"

  // Each chain sees zeros, then random bits, then ones, in phases longer than the longest chain, so
  // that the ones also push the random bits out.
  localparam integer PHASE = LONGEST + 16;
  localparam integer CYCLES = 3 * PHASE;

  reg               shift_clock;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  `include "dut.vh"

  reg  [CYCLES-1:0] sent [0:CHAINS-1];
  reg  [31:0]       lfsr [0:CHAINS-1];
  integer           errors [0:CHAINS-1];
  integer           unknown [0:CHAINS-1];
  integer           checked [0:CHAINS-1];
  integer           cycle;
  integer           chain;
  integer           length;
  integer           failed;
  reg               expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      errors[chain] = 0;
      unknown[chain] = 0;
      checked[chain] = 0;
    end
    shift_clock = 1'b0;
    scan_in = {CHAINS{1'b0}};

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      // next bit of each stream
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= PHASE && cycle < PHASE + PHASE) begin
          lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h04C1_1DB7 : 32'd0);
          scan_in[chain] = lfsr[chain][0];
        end else begin
          scan_in[chain] = cycle >= PHASE + PHASE;
        end
        sent[chain][cycle] = scan_in[chain];
      end
      #5;

      // Bit k comes out after the chain's length in cycles, inverted where the chain inverts.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = CHAIN_LENGTHS[32*chain +: 32];
        if (cycle >= length) begin
          expected = sent[chain][cycle - length] ^ CHAIN_INVERTED[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            if (unknown[chain] < 3)
              $display("chain %0d cycle %0d: scan_out is %b", chain, cycle, scan_out[chain]);
            unknown[chain] = unknown[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out is %b, expected %b for bit %0d", chain, cycle, scan_out[chain],
                       expected, cycle - length);
            errors[chain] = errors[chain] + 1;
          end
        end
      end

      shift_clock = 1'b1;
      #5;
      shift_clock = 1'b0;
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (errors[chain] > 0 || unknown[chain] > 0 || checked[chain] == 0) begin
        failed = failed + 1;
        $display("chain %0d: %0d mismatches and %0d unknown bits in %0d", chain, errors[chain], unknown[chain],
                 checked[chain]);
      end
    end
    $display("shifted %0d cycles: %0d of %0d chains failed", CYCLES, failed, CHAINS);
    $finish;
  end

endmodule
