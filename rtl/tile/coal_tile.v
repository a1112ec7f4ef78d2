// Harebell-COAL tile, which sorts, merges and stages one batch of eight updates a cycle
//
// A batch passes S0 (ingress and region check), S1 to S3 (bitonic sort on {address, lane}), S4 (run
// merge), S5 (compaction) and S6 (boundary merge with the held word), is written into staging (S7),
// and leaves through the egress register (S8) in beats of up to four words. S0 to S6 and the held word
// stop together on advance, which only the staging occupancy and the S6 count decide, while out_ready
// reaches only the drain. Admission keeps each accepted batch within 14 cycles of egress.
module coal_tile #(
  parameter STAGE_BATCHES = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire         in_valid,
  input  wire [255:0] in_addr,
  input  wire [255:0] in_data,
  input  wire [31:0]  in_be,
  output wire         in_ready,

  output wire         out_valid,
  output wire [3:0]   out_word_valid,
  output wire [127:0] out_addr,
  output wire [127:0] out_data,
  output wire [15:0]  out_be,
  input  wire         out_ready,

  input  wire         csr_req,
  input  wire         csr_we,
  input  wire [3:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  input  wire         rr_in_valid,
  input  wire [255:0] rr_in_data,
  output wire         rr_out_valid,
  output wire [255:0] rr_out_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  wire            advance;
  wire            accept;
  wire            ctrl_enable;
  wire [31:0]     region_base;
  wire [31:0]     region_limit;
  wire            s0_valid;
  wire [8*68-1:0] s0_words;
  wire            skid_valid;
  wire [3:0]      s0_bound;
  wire            s3_valid;
  wire [8*68-1:0] s3_words;
  wire            s4_valid;
  wire [7:0]      s4_word_valid;
  wire [3:0]      s4_update_count;
  wire [8*68-1:0] s4_words;
  wire [3:0]      merged_count;
  wire [3:0]      s5_count;
  wire [8*68-1:0] s5_words;
  wire [3:0]      s6_count;
  wire [8*68-1:0] s6_words;
  wire            fold_event;
  wire [4:0]      occupancy;
  wire [4*68-1:0] read_words;
  wire            drain_enable;
  wire [2:0]      drain_count;
  wire            transfer;
  wire [2:0]      beat_words;

  coal_admission #(
    .STAGE_BATCHES(STAGE_BATCHES)
  ) u_admission (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .drain_enable(drain_enable),
    .ctrl_enable(ctrl_enable),
    .in_valid(in_valid),
    .s0_valid(s0_valid),
    .s0_bound(s0_bound),
    .skid_valid(skid_valid),
    .merged_count(merged_count),
    .in_ready(in_ready),
    .accept(accept)
  );

  coal_ingress #(
    .FREEZE_REGION(STAGE_BATCHES == 1)
  ) u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .accept(accept),
    .in_addr(in_addr),
    .in_data(in_data),
    .in_be(in_be),
    .region_base(region_base),
    .region_limit(region_limit),
    .s0_valid(s0_valid),
    .s0_words(s0_words),
    .skid_valid(skid_valid),
    .s0_bound(s0_bound)
  );

  coal_sort_network u_sort (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .s0_valid(s0_valid),
    .s0_words(s0_words),
    .s3_valid(s3_valid),
    .s3_words(s3_words)
  );

  coal_run_merge u_run_merge (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .s3_valid(s3_valid),
    .s3_words(s3_words),
    .s4_valid(s4_valid),
    .s4_word_valid(s4_word_valid),
    .s4_update_count(s4_update_count),
    .s4_words(s4_words)
  );

  coal_compact u_compact (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .s4_word_valid(s4_word_valid),
    .s4_words(s4_words),
    .merged_count(merged_count),
    .s5_count(s5_count),
    .s5_words(s5_words)
  );

  coal_boundary_merge u_boundary (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(advance),
    .s5_count(s5_count),
    .s5_words(s5_words),
    .s6_count(s6_count),
    .s6_words(s6_words),
    .fold_event(fold_event)
  );

  coal_staging #(
    .STAGE_BATCHES(STAGE_BATCHES)
  ) u_staging (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s6_count(s6_count),
    .s6_words(s6_words),
    .drain_count(drain_count),
    .advance(advance),
    .occupancy(occupancy),
    .read_words(read_words)
  );

  coal_drain u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .occupancy(occupancy),
    .read_words(read_words),
    .out_ready(out_ready),
    .drain_enable(drain_enable),
    .drain_count(drain_count),
    .transfer(transfer),
    .beat_words(beat_words),
    .out_valid(out_valid),
    .out_word_valid(out_word_valid),
    .out_addr(out_addr),
    .out_data(out_data),
    .out_be(out_be)
  );

  coal_csr u_csr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .batch_leaves_s4(advance & s4_valid),
    .update_count(s4_update_count),
    .fold_event(fold_event),
    .transfer(transfer),
    .beat_words(beat_words),
    .ctrl_enable(ctrl_enable),
    .region_base(region_base),
    .region_limit(region_limit)
  );

  coal_rr_stage u_rr_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rr_in_valid(rr_in_valid),
    .rr_in_data(rr_in_data),
    .rr_out_valid(rr_out_valid),
    .rr_out_data(rr_out_data)
  );

endmodule
