// Compaction S5 of the merged words into slots 0 to k-1 in ascending address, with the count k
module coal_compact (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            advance,
  input  wire [7:0]      s4_word_valid,
  input  wire [8*68-1:0] s4_words,
  output wire [3:0]      merged_count,
  output reg  [3:0]      s5_count,
  output wire [8*68-1:0] s5_words
);

  integer    position;
  integer    slot;
  reg [3:0]  words_below;
  reg [8*68-1:0] packed_words;

  // Slot s takes the valid word that has s valid words below it.
  always @* begin
    packed_words = {8*68{1'b0}};
    words_below = 4'd0;
    for (position = 0; position < 8; position = position + 1) begin
      for (slot = 0; slot <= position; slot = slot + 1) begin
        if (s4_word_valid[position] && (words_below == slot[3:0])) begin
          packed_words[68*slot +: 68] = packed_words[68*slot +: 68] | s4_words[68*position +: 68];
        end
      end
      words_below = words_below + {3'b000, s4_word_valid[position]};
    end
  end

  assign merged_count = words_below;

  // count
  always @(posedge clk) begin
    if (!rst_n) begin
      s5_count <= 4'd0;
    end else if (advance) begin
      s5_count <= merged_count;
    end
  end

  // slot banks
  wire s5_enable = (advance & (s4_word_valid != 8'd0)) | !rst_n;

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire       s5_clk;
      reg [67:0] s5_word;

      coal_clock_gate u_s5_gate (.clk(clk), .enable(s5_enable), .test_enable(scan_en), .gated_clk(s5_clk));

      always @(posedge s5_clk) begin
        s5_word <= packed_words[68*bank +: 68];
      end

      assign s5_words[68*bank +: 68] = s5_word;
    end
  endgenerate

endmodule
