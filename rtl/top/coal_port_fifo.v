// Output FIFO of one memory-side port. It holds three beats, one for each cycle of the loop from a
// grant to the credit that the acceptance of that beat returns, so a port can take a beat every cycle.
// The head is offered on mem_valid only when its sequence number is the one that its tile's accepted
// count expects, which keeps each tile's beats in grant order across the four ports. That check is
// made a cycle ahead for both possible next heads and registered with the acceptances that choose
// between them, so mem_valid depends on flops alone.

module coal_port_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         write,
  input  wire [2:0]   write_tile,
  input  wire [3:0]   write_seq,
  input  wire [275:0] write_beat,
  input  wire [31:0]  accepted_count,
  input  wire [3:0]   port_accept,
  input  wire [11:0]  port_head_tile,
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

  wire [DEPTH-1:0] written = {DEPTH{write}} & write_slot;
  wire [DEPTH-1:0] removed = {DEPTH{accept}} & read_slot;
  wire [DEPTH-1:0] read_rotated = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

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
  wire [(DEPTH+1)*7-1:0]         stay_chain;
  wire [(DEPTH+1)*7-1:0]         move_chain;

  assign head_chain[HEAD_BITS-1:0] = {HEAD_BITS{1'b0}};
  assign stay_chain[6:0] = 7'd0;
  assign move_chain[6:0] = 7'd0;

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
      assign stay_chain[(slot+1)*7 +: 7] = stay_chain[slot*7 +: 7] | (order_next & {7{read_slot[slot]}});
      assign move_chain[(slot+1)*7 +: 7] = move_chain[slot*7 +: 7] | (order_next & {7{read_rotated[slot]}});
    end
  endgenerate

  wire [HEAD_BITS-1:0] head = head_chain[DEPTH*HEAD_BITS +: HEAD_BITS];

  assign head_tile = head[278:276];

  // order rule for the next cycle's head
  wire [2:0] stay_tile = stay_chain[DEPTH*7 +: 3];
  wire [3:0] stay_seq = stay_chain[DEPTH*7 + 3 +: 4];
  wire [3:0] stay_count = accepted_count[4*stay_tile +: 4];
  wire       stay_same = stay_seq == stay_count;
  wire       stay_after = stay_seq == stay_count + 4'd1;

  wire [2:0] move_tile = move_chain[DEPTH*7 +: 3];
  wire [3:0] move_seq = move_chain[DEPTH*7 + 3 +: 4];
  wire [3:0] move_count = accepted_count[4*move_tile +: 4];
  wire       move_same = move_seq == move_count;
  wire       move_after = move_seq == move_count + 4'd1;

  // ports whose head holds the same tile
  wire [3:0] stay_match;
  wire [3:0] move_match;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : head_match
      assign stay_match[port] = port_head_tile[3*port +: 3] == stay_tile;
      assign move_match[port] = port_head_tile[3*port +: 3] == move_tile;
    end
  endgenerate

  // We register the compares of both possible heads together with the acceptances that choose
  // between them, and make the choice after the flops, because the input budget of mem_ready leaves
  // no time for the compares. A tile's count rises by one at most in a cycle, so an acceptance of the
  // same tile on any port picks the compare with the count plus one.
  reg [3:0] head_compares;
  reg       head_moved;
  reg       stay_stepped;
  reg       move_stepped;

  always @(posedge clk)
    if (!rst_n) begin
      head_compares <= 4'd0;
      head_moved <= 1'b0;
      stay_stepped <= 1'b0;
      move_stepped <= 1'b0;
    end else begin
      head_compares <= {move_after, move_same, stay_after, stay_same};
      head_moved <= accept;
      stay_stepped <= |(port_accept & stay_match);
      move_stepped <= |(port_accept & move_match);
    end

  wire in_order = head_moved ? (move_stepped ? head_compares[3] : head_compares[2]) :
                               (stay_stepped ? head_compares[1] : head_compares[0]);

  // outputs
  wire head_valid = |(valid & read_slot);

  assign mem_valid = rst_n & head_valid & in_order;
  assign accept = mem_valid & mem_ready;
  assign mem_word_valid = head[3:0] & {4{mem_valid}};
  assign mem_addr = head[131:4];
  assign mem_data = head[259:132];
  assign mem_be = head[275:260];

endmodule
