// Output FIFO of one memory-side port. It holds three beats, one for each cycle of the loop from a
// grant to the credit that the acceptance of that beat returns, so a port can take a beat every cycle.
// The head is offered on mem_valid only when its sequence number is the one that its tile's accepted
// count expects, which keeps each tile's beats in grant order across the four ports. That check is
// made a cycle ahead, on the next head and the next accepted counts, so mem_valid leaves from flops.

module coal_port_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         write,
  input  wire [2:0]   write_tile,
  input  wire [3:0]   write_seq,
  input  wire [275:0] write_beat,
  input  wire [31:0]  accepted_next,
  output wire         mem_valid,
  input  wire         mem_ready,
  output wire [3:0]   mem_word_valid,
  output wire [127:0] mem_addr,
  output wire [127:0] mem_data,
  output wire [15:0]  mem_be,
  output wire         accept,
  output wire [2:0]   head_tile,
  output wire         space_one,
  output wire         space_two,
  output wire         not_empty
);

  localparam DEPTH = 3;
  localparam ENTRY_BITS = 283;
  localparam HEAD_BITS = 279;

  reg [DEPTH-1:0] valid;
  reg [DEPTH-1:0] write_slot;
  reg [DEPTH-1:0] read_slot;
  reg             in_order;

  wire [DEPTH-1:0] written = {DEPTH{write}} & write_slot;
  wire [DEPTH-1:0] removed = {DEPTH{accept}} & read_slot;
  wire [DEPTH-1:0] read_rotated = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  wire [DEPTH-1:0] read_next = accept ? read_rotated : read_slot;

  always @(posedge clk)
    if (!rst_n) begin
      valid <= {DEPTH{1'b0}};
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
    end else begin
      valid <= (valid & ~removed) | written;
      if (write)
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      if (accept)
        read_slot <= read_rotated;
    end

  // Free entries are the arbiter's credit. With three entries every pair of them is adjacent in the
  // rotation, so space_two is high while at most one entry is valid.
  assign space_one = ~&valid;
  assign space_two = ~|(valid & {valid[DEPTH-2:0], valid[DEPTH-1]});
  assign not_empty = |valid;

  // entries
  wire [(DEPTH+1)*HEAD_BITS-1:0] head_chain;
  wire [(DEPTH+1)*7-1:0]         next_chain;

  assign head_chain[HEAD_BITS-1:0] = {HEAD_BITS{1'b0}};
  assign next_chain[6:0] = 7'd0;

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : entry
      wire entry_clk;
      reg [ENTRY_BITS-1:0] stored;
      wire [6:0] order_next = written[slot] ? {write_seq, write_tile} : stored[282:276];

      coal_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (written[slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        stored <= {write_seq, write_tile, write_beat};

      assign head_chain[(slot+1)*HEAD_BITS +: HEAD_BITS] =
        head_chain[slot*HEAD_BITS +: HEAD_BITS] | (stored[HEAD_BITS-1:0] & {HEAD_BITS{read_slot[slot]}});
      assign next_chain[(slot+1)*7 +: 7] = next_chain[slot*7 +: 7] | (order_next & {7{read_next[slot]}});
    end
  endgenerate

  wire [HEAD_BITS-1:0] head = head_chain[DEPTH*HEAD_BITS +: HEAD_BITS];

  assign head_tile = head[278:276];

  // order rule for the next cycle's head
  wire [2:0] next_tile = next_chain[DEPTH*7 +: 3];
  wire [3:0] next_seq = next_chain[DEPTH*7 + 3 +: 4];

  always @(posedge clk)
    if (!rst_n)
      in_order <= 1'b0;
    else
      in_order <= next_seq == accepted_next[4*next_tile +: 4];

  // outputs
  wire head_valid = |(valid & read_slot);

  assign mem_valid = rst_n & head_valid & in_order;
  assign accept = mem_valid & mem_ready;
  assign mem_word_valid = head[3:0] & {4{mem_valid}};
  assign mem_addr = head[131:4];
  assign mem_data = head[259:132];
  assign mem_be = head[275:260];

endmodule
