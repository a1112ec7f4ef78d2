// Reset synchronizer, synchronous at both edges
module coal_reset_sync (
  input  wire clk,
  input  wire raw_rst_n,
  output wire rst_n
);

  // The raw reset is the data input rather than a reset pin, because the
  // kit has no scan flop with an asynchronous reset.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage;

endmodule
