// Core reset: synchronizer, then two pipeline stages, with a final flop of its own for each tile and unit

module coal_reset_pipeline (
  input  wire       clk,
  input  wire       raw_rst_n,
  output wire [7:0] tile_rst_n,
  output wire [7:0] buffer_rst_n,
  output wire       centre_rst_n
);

  wire synced_rst_n;

  coal_reset_sync u_reset_sync (
    .clk       (clk),
    .raw_rst_n (raw_rst_n),
    .rst_n     (synced_rst_n)
  );

  // third stage
  reg stage_rst_n;

  always @(posedge clk)
    stage_rst_n <= synced_rst_n;

  // Each final flop has an always block of its own, marked keep, so that synthesis does not merge
  // them. Every tile's rst_n pin and every unit's reset tree then starts at a register of its own.
  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : final_stage
      reg tile_rst_q;
      reg buffer_rst_q;

      (* keep *)
      always @(posedge clk)
        tile_rst_q <= stage_rst_n;

      (* keep *)
      always @(posedge clk)
        buffer_rst_q <= stage_rst_n;

      assign tile_rst_n[tile] = tile_rst_q;
      assign buffer_rst_n[tile] = buffer_rst_q;
    end
  endgenerate

  reg centre_rst_q;

  (* keep *)
  always @(posedge clk)
    centre_rst_q <= stage_rst_n;

  assign centre_rst_n = centre_rst_q;

endmodule
