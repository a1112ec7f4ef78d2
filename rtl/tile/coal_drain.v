// Drain S8 and the egress register
module coal_drain (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire [4:0]      occupancy,
  input  wire [4*68-1:0] read_words,
  input  wire            out_ready,
  output wire            drain_enable,
  output wire [2:0]      drain_count,
  output wire            transfer,
  output wire [2:0]      beat_words,
  output wire            out_valid,
  output wire [3:0]      out_word_valid,
  output wire [127:0]    out_addr,
  output wire [127:0]    out_data,
  output wire [15:0]     out_be
);

  reg  [3:0] word_valid;
  wire [2:0] available = (occupancy >= 5'd4) ? 3'd4 : occupancy[2:0];
  wire [3:0] beat_valid = ~(4'hF << available);

  // A beat leaves as soon as staging has a word, because the top's back-pressure fills beats.
  assign drain_enable = !word_valid[0] | out_ready;
  assign drain_count = drain_enable ? available : 3'd0;

  // word_valid is always 0001, 0011, 0111 or 1111
  assign transfer = word_valid[0] & out_ready;
  assign beat_words = {word_valid[3], word_valid[1] & !word_valid[3], (word_valid[0] & !word_valid[1]) | (word_valid[2] & !word_valid[3])};

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 4'd0;
    end else if (drain_enable) begin
      word_valid <= beat_valid;
    end
  end

  assign out_valid = word_valid[0] & rst_n;
  assign out_word_valid = word_valid & {4{rst_n}};

  // egress slots
  // A slot loads only when it gets a word, so unused slots keep their last value.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      wire       slot_clk;
      wire       slot_enable = (drain_enable & beat_valid[slot]) | !rst_n;
      reg [67:0] slot_word;

      coal_clock_gate u_slot_gate (.clk(clk), .enable(slot_enable), .test_enable(scan_en), .gated_clk(slot_clk));

      always @(posedge slot_clk) begin
        if (!rst_n) begin
          slot_word <= 68'd0;
        end else begin
          slot_word <= read_words[68*slot +: 68];
        end
      end

      assign out_addr[32*slot +: 32] = slot_word[67:36];
      assign out_be[4*slot +: 4] = slot_word[35:32];
      assign out_data[32*slot +: 32] = slot_word[31:0];
    end
  endgenerate

endmodule
