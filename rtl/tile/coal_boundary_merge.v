// Boundary merge S6 and the held-word register
//
// The highest word of each batch with words waits in the held-word register for the next advancing
// cycle. If the batch then in S5 starts at the held word's address, the two fold into that batch's
// lowest slot, and otherwise the held word goes into S6 first. A folded word is never held again, so a
// one-word batch that folds leaves at once. The loop from the held word through the address equality
// back into the held-valid bit closes within the cycle.
module coal_boundary_merge (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            advance,
  input  wire [3:0]      s5_count,
  input  wire [8*68-1:0] s5_words,
  output reg  [3:0]      s6_count,
  output wire [8*68-1:0] s6_words,
  output wire            fold_event
);

  // word layout: {address[31:0], be[3:0], data[31:0]}
  reg         held_valid;
  reg  [67:0] held_word;
  wire [67:0] lowest = s5_words[67:0];
  wire        has_words = s5_count != 4'd0;
  wire        fold = has_words & held_valid & (held_word[67:36] == lowest[67:36]);
  wire        prepend = held_valid & !fold;
  wire        hold = has_words & !(fold & (s5_count == 4'd1));

  assign fold_event = advance & fold;

  // folded word, newer bytes winning
  wire [67:0] folded;
  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin : g_byte
      assign folded[8*byte_index +: 8] = lowest[32+byte_index] ? lowest[8*byte_index +: 8] : held_word[8*byte_index +: 8];
    end
  endgenerate
  assign folded[67:32] = {lowest[67:36], lowest[35:32] | held_word[35:32]};

  // highest word of the S5 batch
  integer    slot;
  reg [67:0] highest;

  always @* begin
    highest = s5_words[67:0];
    for (slot = 1; slot < 8; slot = slot + 1) begin
      if (s5_count == slot[3:0] + 4'd1) begin
        highest = s5_words[68*slot +: 68];
      end
    end
  end

  // next S6 slots
  reg [8*68-1:0] next_words;

  always @* begin
    if (prepend) begin
      next_words = {s5_words[68*7-1:0], held_word};
    end else if (fold) begin
      next_words = {s5_words[8*68-1:68], folded};
    end else begin
      next_words = s5_words;
    end
  end

  // counts and held-valid bit
  always @(posedge clk) begin
    if (!rst_n) begin
      s6_count <= 4'd0;
      held_valid <= 1'b0;
    end else if (advance) begin
      s6_count <= s5_count + {3'b000, prepend} - {3'b000, hold};
      held_valid <= hold;
    end
  end

  // held word and S6 banks
  wire held_enable = (advance & has_words) | !rst_n;
  wire s6_enable = (advance & (has_words | held_valid)) | !rst_n;
  wire held_clk;

  coal_clock_gate u_held_gate (.clk(clk), .enable(held_enable), .test_enable(scan_en), .gated_clk(held_clk));

  always @(posedge held_clk) begin
    held_word <= highest;
  end

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire       s6_clk;
      reg [67:0] s6_word;

      coal_clock_gate u_s6_gate (.clk(clk), .enable(s6_enable), .test_enable(scan_en), .gated_clk(s6_clk));

      always @(posedge s6_clk) begin
        s6_word <= next_words[68*bank +: 68];
      end

      assign s6_words[68*bank +: 68] = s6_word;
    end
  endgenerate

endmodule
