// Four-state reset bench of the tile: every flop starts unknown and every input is known
module reset_x_tile_tb;

  localparam integer RESET_CYCLES = 8;
  localparam integer IDLE_CYCLES = 32;

  reg          clk;
  reg          rst_n;

  wire         in_ready;
  wire         out_valid;
  wire [3:0]   out_word_valid;
  wire [127:0] out_addr;
  wire [127:0] out_data;
  wire [15:0]  out_be;
  wire         csr_ack;
  wire [31:0]  csr_rdata;
  wire         rr_out_valid;
  wire [255:0] rr_out_data;
  wire [7:0]   scan_out;

  // Idle inputs, with egress ready
  coal_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_addr        (256'd0),
    .in_data        (256'd0),
    .in_be          (32'd0),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_word_valid (out_word_valid),
    .out_addr       (out_addr),
    .out_data       (out_data),
    .out_be         (out_be),
    .out_ready      (1'b1),
    .csr_req        (1'b0),
    .csr_we         (1'b0),
    .csr_addr       (4'd0),
    .csr_wdata      (32'd0),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .rr_in_valid    (1'b0),
    .rr_in_data     (256'd0),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data)
  );

  integer cycle;
  integer errors;

  // An output that must be low in a reset cycle
  task expect_low(input [8*16-1:0] name, input [3:0] value);
    begin
      if (value !== 4'd0) begin
        if (errors < 20)
          $display("cycle %0d, in reset: %0s is %b", cycle, name, value);
        errors = errors + 1;
      end
    end
  endtask

  // An output that must have no unknown bit after reset, padded with zeros
  task expect_known(input [8*16-1:0] name, input [255:0] value);
    integer bit_index;
    integer unknown;
    begin
      unknown = 0;
      for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown = unknown + 1;
      if (unknown > 0) begin
        if (errors < 20)
          $display("cycle %0d, after reset: %0s has %0d unknown bits", cycle, name, unknown);
        errors = errors + 1;
      end
    end
  endtask

  // The reset is held for 8 cycles from the first, the raw resets' minimum, while every flop is still
  // unknown. Outputs are sampled 1 time unit into each cycle, before its rising edge.
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    errors = 0;
    for (cycle = 0; cycle < RESET_CYCLES + IDLE_CYCLES; cycle = cycle + 1) begin
      #1;
      if (cycle < RESET_CYCLES) begin
        expect_low("in_ready", in_ready);
        expect_low("out_valid", out_valid);
        expect_low("out_word_valid", out_word_valid);
        expect_low("csr_ack", csr_ack);
      end else begin
        expect_known("in_ready", in_ready);
        expect_known("out_valid", out_valid);
        expect_known("out_word_valid", out_word_valid);
        expect_known("csr_ack", csr_ack);
        expect_known("rr_out_valid", rr_out_valid);
        expect_known("out_addr", out_addr);
        expect_known("out_data", out_data);
        expect_known("out_be", out_be);
        expect_known("csr_rdata", csr_rdata);
        expect_known("rr_out_data", rr_out_data);
      end
      #4 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle == RESET_CYCLES - 1)
        rst_n = 1'b1;
    end
    $display("reset_x coal_tile: %0d cycles in reset and %0d after, %0d errors", RESET_CYCLES, IDLE_CYCLES, errors);
    $finish;
  end

endmodule
