// Read-return bus register stage
module coal_rr_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         rr_in_valid,
  input  wire [255:0] rr_in_data,
  output reg          rr_out_valid,
  output wire [255:0] rr_out_data
);

  always @(posedge clk) begin
    if (!rst_n) begin
      rr_out_valid <= 1'b0;
    end else begin
      rr_out_valid <= rr_in_valid;
    end
  end

  // data loads only with a valid beat, in four gated banks
  wire data_enable = rr_in_valid | !rst_n;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire       bank_clk;
      reg [63:0] bank_data;

      coal_clock_gate u_data_gate (.clk(clk), .enable(data_enable), .test_enable(scan_en), .gated_clk(bank_clk));

      always @(posedge bank_clk) begin
        if (!rst_n) begin
          bank_data <= 64'd0;
        end else begin
          bank_data <= rr_in_data[64*bank +: 64];
        end
      end

      assign rr_out_data[64*bank +: 64] = bank_data;
    end
  endgenerate

endmodule
