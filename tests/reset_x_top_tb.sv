// Four-state reset bench of the top: every flop starts unknown and every input is known
module reset_x_top_tb;

  // Both raw resets are asserted at power-up and held for the specification's minimum of 8 cycles of
  // their own clock. The clocks run at 16 and 90 time units, the ratio of 889 ps to 5.0 ns.
  localparam integer RESET_CYCLES = 8;
  localparam integer CORE_IDLE_CYCLES = 40;
  localparam integer REGISTER_IDLE_CYCLES = 8;
  localparam integer CLOCK_HALF = 8;
  localparam integer REGISTER_HALF = 45;

  // Rising edges from the first that samples a raw reset low, or high after the release, to the
  // edge after which the logic is in reset or out of it
  localparam integer CORE_DEPTH = 4;
  localparam integer REGISTER_DEPTH = 2;

  reg           clk;
  reg           rst_n;
  reg           reg_clk;
  reg           reg_rst_n;

  wire [7:0]    in_ready;
  wire [3:0]    mem_valid;
  wire [15:0]   mem_word_valid;
  wire [511:0]  mem_addr;
  wire [511:0]  mem_data;
  wire [63:0]   mem_be;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire          rr_out_valid;
  wire [255:0]  rr_out_data;
  wire [83:0]   scan_out;

  // Idle inputs, with the memory side ready
  coal_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .in_valid       (8'd0),
    .in_addr        (2048'd0),
    .in_data        (2048'd0),
    .in_be          (256'd0),
    .in_ready       (in_ready),
    .mem_valid      (mem_valid),
    .mem_word_valid (mem_word_valid),
    .mem_addr       (mem_addr),
    .mem_data       (mem_data),
    .mem_be         (mem_be),
    .mem_ready      (4'hF),
    .reg_req        (1'b0),
    .reg_we         (1'b0),
    .reg_addr       (8'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .rr_in_valid    (1'b0),
    .rr_in_data     (256'd0),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .scan_en        (1'b0),
    .scan_in        (84'd0),
    .scan_out       (scan_out)
  );

  integer errors;
  integer core_low_edges;
  integer core_high_edges;
  integer register_low_edges;
  integer register_high_edges;
  integer core_reset_checked;
  integer register_reset_checked;
  integer core_checked;
  integer register_checked;
  integer memory_unknown;
  reg     core_done;
  reg     register_done;

  // An output that must be low while its domain is in reset
  task expect_low(input [8*16-1:0] name, input [15:0] value);
    begin
      if (value !== 16'd0) begin
        if (errors < 20)
          $display("time %0t, in reset: %0s is %b", $time, name, value);
        errors = errors + 1;
      end
    end
  endtask

  // An output that must have no unknown bit after reset, padded with zeros
  task expect_known(input [8*16-1:0] name, input [511:0] value);
    integer bit_index;
    integer unknown;
    begin
      unknown = 0;
      for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1)
          unknown = unknown + 1;
      if (unknown > 0) begin
        if (errors < 20)
          $display("time %0t, after reset: %0s has %0d unknown bits", $time, name, unknown);
        errors = errors + 1;
      end
    end
  endtask

  // clocks and raw resets
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    errors = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    register_low_edges = 0;
    register_high_edges = 0;
    core_reset_checked = 0;
    register_reset_checked = 0;
    core_checked = 0;
    register_checked = 0;
    memory_unknown = 0;
    core_done = 1'b0;
    register_done = 1'b0;
  end

  always #CLOCK_HALF clk = ~clk;

  initial begin
    #3;
    forever #REGISTER_HALF reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    if (!rst_n)
      core_low_edges <= core_low_edges + 1;
    else
      core_high_edges <= core_high_edges + 1;

  always @(posedge reg_clk)
    if (!reg_rst_n)
      register_low_edges <= register_low_edges + 1;
    else
      register_high_edges <= register_high_edges + 1;

  // power-up rule: the core reset is released no earlier than the register-side reset
  always @(negedge clk)
    if (core_low_edges >= RESET_CYCLES && reg_rst_n)
      rst_n <= 1'b1;

  always @(negedge reg_clk)
    if (register_low_edges == RESET_CYCLES)
      reg_rst_n <= 1'b1;

  // core domain, sampled between rising edges
  always @(negedge clk) begin
    if (core_low_edges >= CORE_DEPTH && core_high_edges < CORE_DEPTH) begin
      expect_low("in_ready", in_ready);
      expect_low("mem_valid", mem_valid);
      expect_low("mem_word_valid", mem_word_valid);
      core_reset_checked = core_reset_checked + 1;
    end else if (core_high_edges >= CORE_DEPTH && core_checked < CORE_IDLE_CYCLES) begin
      expect_known("in_ready", in_ready);
      expect_known("mem_valid", mem_valid);
      expect_known("mem_word_valid", mem_word_valid);
      expect_known("rr_out_valid", rr_out_valid);
      expect_known("rr_out_data", rr_out_data);
      // The port FIFO entries have no reset, so the memory-side data is only counted.
      if (^{mem_addr, mem_data, mem_be} === 1'bx)
        memory_unknown = memory_unknown + 1;
      core_checked = core_checked + 1;
    end else if (core_checked == CORE_IDLE_CYCLES) begin
      core_done <= 1'b1;
    end
  end

  // register domain
  always @(negedge reg_clk) begin
    if (register_low_edges >= REGISTER_DEPTH && register_high_edges < REGISTER_DEPTH) begin
      expect_low("reg_ack", reg_ack);
      register_reset_checked = register_reset_checked + 1;
    end else if (register_high_edges >= REGISTER_DEPTH && register_checked < REGISTER_IDLE_CYCLES) begin
      expect_known("reg_ack", reg_ack);
      expect_known("reg_rdata", reg_rdata);
      register_checked = register_checked + 1;
    end else if (register_checked == REGISTER_IDLE_CYCLES) begin
      register_done <= 1'b1;
    end
  end

  initial begin
    wait (core_done && register_done);
    $display("note: mem_addr, mem_data and mem_be had unknown bits in %0d of %0d cycles after reset", memory_unknown,
             CORE_IDLE_CYCLES);
    if (core_reset_checked == 0 || register_reset_checked == 0) begin
      $display("no cycle of reset was checked");
      errors = errors + 1;
    end
    $display("reset_x coal_top: clk %0d cycles in reset and %0d after, reg_clk %0d and %0d, %0d errors",
             core_reset_checked, core_checked, register_reset_checked, register_checked, errors);
    $finish;
  end

endmodule
