// Register port front end in the reg_clk domain. We take one four-phase request at a time, hold its
// command in registers and raise a request level towards the core clock. When the core's done level
// comes back through the synchronizer, the read data (held by the core while done is high) is captured,
// the request level falls and reg_ack rises until reg_req falls. A new request is taken only once the
// synchronized done level is low again.

module coal_reg_frontend (
  input  wire        reg_clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        reg_req,
  input  wire        reg_we,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output wire        reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         request,
  output reg         command_we,
  output reg  [7:0]  command_addr,
  output reg  [31:0] command_wdata,
  input  wire        core_done,
  input  wire [31:0] core_rdata
);

  // done level from the core
  wire done_synced;

  coal_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .d     (core_done),
    .q     (done_synced)
  );

  // handshake
  reg acknowledge;

  wire start = reg_req & ~request & ~acknowledge & ~done_synced;
  wire complete = request & done_synced;

  always @(posedge reg_clk)
    if (!rst_n)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;

  always @(posedge reg_clk)
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (complete)
      acknowledge <= 1'b1;
    else if (!reg_req)
      acknowledge <= 1'b0;

  assign reg_ack = acknowledge & rst_n;

  // The command registers have no reset, so a register-side reset never changes a command that the
  // core side may be capturing at that moment.
  wire command_clk;

  coal_clock_gate u_command_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    command_we <= reg_we;
    command_addr <= reg_addr;
    command_wdata <= reg_wdata;
  end

  // read data capture
  wire rdata_clk;

  coal_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk)
    if (!rst_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= core_rdata;

endmodule
