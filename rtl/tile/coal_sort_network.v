// Bitonic sort of one batch on {address, lane}, stages S1 to S3
//
// The six columns of the eight-lane bitonic network run two to a stage, at lane distances 1 and 2 in
// S1, 1 and 4 in S2, and 2 and 1 in S3, each stage as two blocks of four lanes. Each S0 lane gets its
// lane number appended to its address, so updates to one address come out in age order. The lane
// number is dropped again at the S3 register.
module coal_sort_network (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            advance,
  input  wire            s0_valid,
  input  wire [8*68-1:0] s0_words,
  output reg             s3_valid,
  output wire [8*68-1:0] s3_words
);

  // word layout: {address[31:0], be[3:0], data[31:0]}
  // element layout: {address[31:0], lane[2:0], be[3:0], data[31:0]}
  wire [8*71-1:0] s0_elements;
  wire [8*71-1:0] s1_next;
  wire [8*71-1:0] s1_elements;
  wire [8*71-1:0] s2_next;
  wire [8*71-1:0] s2_elements;
  wire [8*71-1:0] s3_next;
  reg             s1_valid;
  reg             s2_valid;

  // lane numbers join the key
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_key
      localparam [2:0] LANE_NUMBER = lane;
      assign s0_elements[71*lane +: 71] = {s0_words[68*lane+36 +: 32], LANE_NUMBER, s0_words[68*lane +: 36]};
    end
  endgenerate

  // S1 at distances 1 and 2, merging pairs into sorted groups of four
  coal_sort_block #(
    .DESCENDING_A(0),
    .DESCENDING_B(1),
    .DESCENDING_LOW(0),
    .DESCENDING_HIGH(0)
  ) u_s1_lanes0123 (
    .a0_in(s0_elements[71*0 +: 71]),
    .a1_in(s0_elements[71*1 +: 71]),
    .b0_in(s0_elements[71*2 +: 71]),
    .b1_in(s0_elements[71*3 +: 71]),
    .a0_out(s1_next[71*0 +: 71]),
    .a1_out(s1_next[71*1 +: 71]),
    .b0_out(s1_next[71*2 +: 71]),
    .b1_out(s1_next[71*3 +: 71])
  );

  coal_sort_block #(
    .DESCENDING_A(0),
    .DESCENDING_B(1),
    .DESCENDING_LOW(1),
    .DESCENDING_HIGH(1)
  ) u_s1_lanes4567 (
    .a0_in(s0_elements[71*4 +: 71]),
    .a1_in(s0_elements[71*5 +: 71]),
    .b0_in(s0_elements[71*6 +: 71]),
    .b1_in(s0_elements[71*7 +: 71]),
    .a0_out(s1_next[71*4 +: 71]),
    .a1_out(s1_next[71*5 +: 71]),
    .b0_out(s1_next[71*6 +: 71]),
    .b1_out(s1_next[71*7 +: 71])
  );

  // S2 at distances 1 and 4
  coal_sort_block #(
    .DESCENDING_A(0),
    .DESCENDING_B(1),
    .DESCENDING_LOW(0),
    .DESCENDING_HIGH(0)
  ) u_s2_lanes0145 (
    .a0_in(s1_elements[71*0 +: 71]),
    .a1_in(s1_elements[71*1 +: 71]),
    .b0_in(s1_elements[71*4 +: 71]),
    .b1_in(s1_elements[71*5 +: 71]),
    .a0_out(s2_next[71*0 +: 71]),
    .a1_out(s2_next[71*1 +: 71]),
    .b0_out(s2_next[71*4 +: 71]),
    .b1_out(s2_next[71*5 +: 71])
  );

  coal_sort_block #(
    .DESCENDING_A(0),
    .DESCENDING_B(1),
    .DESCENDING_LOW(0),
    .DESCENDING_HIGH(0)
  ) u_s2_lanes2367 (
    .a0_in(s1_elements[71*2 +: 71]),
    .a1_in(s1_elements[71*3 +: 71]),
    .b0_in(s1_elements[71*6 +: 71]),
    .b1_in(s1_elements[71*7 +: 71]),
    .a0_out(s2_next[71*2 +: 71]),
    .a1_out(s2_next[71*3 +: 71]),
    .b0_out(s2_next[71*6 +: 71]),
    .b1_out(s2_next[71*7 +: 71])
  );

  // S3 at distances 2 and 1, all ascending
  coal_sort_block u_s3_lanes0213 (
    .a0_in(s2_elements[71*0 +: 71]),
    .a1_in(s2_elements[71*2 +: 71]),
    .b0_in(s2_elements[71*1 +: 71]),
    .b1_in(s2_elements[71*3 +: 71]),
    .a0_out(s3_next[71*0 +: 71]),
    .a1_out(s3_next[71*2 +: 71]),
    .b0_out(s3_next[71*1 +: 71]),
    .b1_out(s3_next[71*3 +: 71])
  );

  coal_sort_block u_s3_lanes4657 (
    .a0_in(s2_elements[71*4 +: 71]),
    .a1_in(s2_elements[71*6 +: 71]),
    .b0_in(s2_elements[71*5 +: 71]),
    .b1_in(s2_elements[71*7 +: 71]),
    .a0_out(s3_next[71*4 +: 71]),
    .a1_out(s3_next[71*6 +: 71]),
    .b0_out(s3_next[71*5 +: 71]),
    .b1_out(s3_next[71*7 +: 71])
  );

  // stage valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // stage banks, one clock gate per lane and stage
  wire s1_enable = (advance & s0_valid) | !rst_n;
  wire s2_enable = (advance & s1_valid) | !rst_n;
  wire s3_enable = (advance & s2_valid) | !rst_n;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_bank
      wire       s1_clk;
      wire       s2_clk;
      wire       s3_clk;
      reg [70:0] s1_element;
      reg [70:0] s2_element;
      reg [67:0] s3_word;

      coal_clock_gate u_s1_gate (.clk(clk), .enable(s1_enable), .test_enable(scan_en), .gated_clk(s1_clk));
      coal_clock_gate u_s2_gate (.clk(clk), .enable(s2_enable), .test_enable(scan_en), .gated_clk(s2_clk));
      coal_clock_gate u_s3_gate (.clk(clk), .enable(s3_enable), .test_enable(scan_en), .gated_clk(s3_clk));

      always @(posedge s1_clk) begin
        s1_element <= s1_next[71*lane +: 71];
      end

      always @(posedge s2_clk) begin
        s2_element <= s2_next[71*lane +: 71];
      end

      always @(posedge s3_clk) begin
        s3_word <= {s3_next[71*lane+39 +: 32], s3_next[71*lane +: 36]};
      end

      assign s1_elements[71*lane +: 71] = s1_element;
      assign s2_elements[71*lane +: 71] = s2_element;
      assign s3_words[68*lane +: 68] = s3_word;
    end
  endgenerate

endmodule
