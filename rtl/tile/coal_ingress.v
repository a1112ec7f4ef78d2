// Ingress register S0, skid register, region check and the word count of S0
//
// A batch is in S0 in the cycle after its acceptance. A batch accepted in a cycle in which the pipeline
// stops waits in the skid register and moves into S0 at the next advance, ahead of any newer batch.
// A lane outside [REGION_BASE, REGION_LIMIT] leaves S0 with its byte enable cleared, so it is null
// like a lane with a zero enable. The count is the number of distinct addresses among the lanes that
// leave with a nonzero enable, which is exactly the batch's merged word count before the boundary merge.
// With FREEZE_REGION, each lane's region check is kept from the batch's first cycle in S0, so a
// region write while the batch waits in S0 cannot change the count that admission has read. Admission
// reads the count of a waiting batch only at STAGE_BATCHES 1 (coal_admission).
module coal_ingress #(
  parameter FREEZE_REGION = 0
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire            advance,
  input  wire            accept,
  input  wire [255:0]    in_addr,
  input  wire [255:0]    in_data,
  input  wire [31:0]     in_be,
  input  wire [31:0]     region_base,
  input  wire [31:0]     region_limit,
  output reg             s0_valid,
  output wire [8*68-1:0] s0_words,
  output reg             skid_valid,
  output reg  [3:0]      s0_bound
);

  wire skid_load = accept & (skid_valid | !advance);
  wire s0_load = advance & (skid_valid | accept);

  // valid bits
  always @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= skid_valid | accept;
      skid_valid <= skid_valid & accept;
    end else begin
      skid_valid <= skid_valid | accept;
    end
  end

  // lane banks
  // S0 takes the skid batch first because it is the older one.
  wire s0_enable = s0_load | !rst_n;
  wire skid_enable = skid_load | !rst_n;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire       s0_clk;
      wire       skid_clk;
      wire [67:0] incoming = {in_addr[32*lane +: 32], in_be[4*lane +: 4], in_data[32*lane +: 32]};
      reg [67:0] s0_word;
      reg [67:0] skid_word;

      coal_clock_gate u_s0_gate (.clk(clk), .enable(s0_enable), .test_enable(scan_en), .gated_clk(s0_clk));
      coal_clock_gate u_skid_gate (.clk(clk), .enable(skid_enable), .test_enable(scan_en), .gated_clk(skid_clk));

      always @(posedge s0_clk) begin
        s0_word <= skid_valid ? skid_word : incoming;
      end

      always @(posedge skid_clk) begin
        skid_word <= incoming;
      end

      // region check and null masking
      wire in_region = (s0_word[67:36] >= region_base) && (s0_word[67:36] <= region_limit);

      if (FREEZE_REGION) begin : g_freeze
        reg first;
        reg kept;

        // first cycle of the batch in S0, and the check kept from it
        always @(posedge clk) begin
          if (!rst_n) begin
            first <= 1'b0;
            kept <= 1'b0;
          end else begin
            first <= s0_load;
            if (first) begin
              kept <= in_region;
            end
          end
        end

        assign s0_words[68*lane +: 68] = {s0_word[67:36], s0_word[35:32] & {4{first ? in_region : kept}},
                                          s0_word[31:0]};
      end else begin : g_live
        assign s0_words[68*lane +: 68] = {s0_word[67:36], s0_word[35:32] & {4{in_region}}, s0_word[31:0]};
      end
    end
  endgenerate

  // distinct-address count
  integer lane_index;
  integer earlier;
  reg     repeated;

  always @* begin
    s0_bound = 4'd0;
    for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin
      repeated = 1'b0;
      for (earlier = 0; earlier < lane_index; earlier = earlier + 1) begin
        if ((s0_words[68*earlier+32 +: 4] != 4'b0000) && (s0_words[68*earlier+36 +: 32] == s0_words[68*lane_index+36 +: 32])) begin
          repeated = 1'b1;
        end
      end
      if ((s0_words[68*lane_index+32 +: 4] != 4'b0000) && !repeated) begin
        s0_bound = s0_bound + 4'd1;
      end
    end
  end

endmodule
