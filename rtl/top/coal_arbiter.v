// Switch arbiter. Every cycle it grants up to four tiles, at most one port each, to the ports whose
// FIFO has room: tiles whose next beat is full come first in round-robin order, then tiles with a
// partial beat in a round-robin order of their own, and a partial beat passed over for AGE_LIMIT
// cycles competes as a full one. The grants are registered and move the beats over the port bus in
// the next cycle, when each beat is also given its tile's next sequence number. The accepted count
// of each tile tells the ports which beat of that tile may go out next.

module coal_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  have_first,
  input  wire [7:0]  have_second,
  input  wire [7:0]  first_full,
  input  wire [7:0]  second_full,
  input  wire [3:0]  space_one,
  input  wire [3:0]  space_two,
  input  wire [3:0]  accept,
  input  wire [11:0] accept_tile,
  output reg  [31:0] tile_grant,
  output wire [3:0]  port_write,
  output wire [11:0] port_tile,
  output wire [15:0] port_seq,
  output reg  [31:0] accepted_count
);

  localparam AGE_LIMIT = 3'd4;

  function [3:0] count_sum;
    input [3:0] left;
    input [3:0] right;
    begin
      count_sum[0] = left[0] | right[0];
      count_sum[1] = left[1] | right[1] | (left[0] & right[0]);
      count_sum[2] = left[2] | right[2] | (left[1] & right[0]) | (left[0] & right[1]);
      count_sum[3] = left[3] | right[3] | (left[2] & right[0]) | (left[1] & right[1]) | (left[0] & right[2]);
    end
  endfunction

  // set bits of a vector, saturating at four, as a thermometer code
  function [3:0] count_ones;
    input [7:0] bits;
    reg [3:0] low_half;
    reg [3:0] high_half;
    begin
      low_half = count_sum(count_sum({3'd0, bits[0]}, {3'd0, bits[1]}),
                           count_sum({3'd0, bits[2]}, {3'd0, bits[3]}));
      high_half = count_sum(count_sum({3'd0, bits[4]}, {3'd0, bits[5]}),
                            count_sum({3'd0, bits[6]}, {3'd0, bits[7]}));
      count_ones = count_sum(low_half, high_half);
    end
  endfunction

  reg [7:0]  high_base;
  reg [7:0]  low_base;
  reg [23:0] age_base;
  reg [7:0]  was_high;
  reg [7:0]  was_low;
  reg [31:0] granted_position;

  genvar tile;
  genvar port;
  genvar rank;
  genvar other;

  // The round-robin masks and the ages are brought up to date at the start of each cycle from the
  // grants just registered, which keeps their update off the path from the request flags to the
  // grants. A mask bit is set for tiles at or above the class pointer.
  wire [7:0]  in_flight;
  wire [7:0]  high_mask;
  wire [7:0]  low_mask;
  wire [23:0] age;
  wire [7:0]  aged;

  wire [7:0] high_upper = granted_position[7:0];
  wire [7:0] high_lower = granted_position[15:8];
  wire [7:0] low_upper = granted_position[23:16];
  wire [7:0] low_lower = granted_position[31:24];

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tile_state
      wire high_past_upper = ~|high_upper[7:tile];
      wire high_past_lower = ~|high_lower[7:tile];
      wire low_past_upper = ~|low_upper[7:tile];
      wire low_past_lower = ~|low_lower[7:tile];
      wire [2:0] age_before = age_base[3*tile +: 3];

      assign in_flight[tile] = |tile_grant[4*tile +: 4];

      // pointers move past the last tile granted in the class, in priority order
      assign high_mask[tile] = (|high_lower) ? high_past_lower :
                               (|high_upper) ? high_past_upper : high_base[tile];
      assign low_mask[tile] = (|low_lower) ? low_past_lower :
                              (|low_upper) ? low_past_upper : low_base[tile];

      // a partial beat ages while it is passed over
      assign age[3*tile +: 3] = (in_flight[tile] | ~(was_high[tile] | was_low[tile])) ? 3'd0 :
                                was_low[tile] ? age_before + 3'd1 : age_before;
      assign aged[tile] = age[3*tile +: 3] == AGE_LIMIT;
    end
  endgenerate

  // candidate beat of each tile, past the one on the bus this cycle
  wire [7:0] request = (in_flight & have_second) | (~in_flight & have_first);
  wire [7:0] full = (in_flight & second_full) | (~in_flight & first_full);
  wire [7:0] high = request & (full | aged);
  wire [7:0] low = request & ~(full | aged);

  // Priority order: full beats from the round-robin pointer on, full beats below it, then partial
  // beats likewise. A mask of all zeros orders the class from tile 0, just as a mask of all ones does.
  wire [31:0] order = {low & ~low_mask, low & low_mask, high & ~high_mask, high & high_mask};

  // Requests ahead of each tile in that order. A tile holds one position at most, so each tile is
  // ranked against the seven others directly rather than by a prefix count over all 32 positions.
  wire [7:0] from_second = order[15:8] | order[23:16] | order[31:24];
  wire [7:0] from_third = order[23:16] | order[31:24];
  wire [7:0] in_fourth = order[31:24];
  wire [63:0] ahead_of;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : rank_tile
      for (other = 0; other < 8; other = other + 1) begin : against
        if (other < tile) begin : below
          assign ahead_of[8*tile + other] = order[other] | (order[8 + other] & from_second[tile]) |
                                            (order[16 + other] & from_third[tile]) |
                                            (order[24 + other] & in_fourth[tile]);
        end else if (other > tile) begin : above
          assign ahead_of[8*tile + other] = (order[other] & from_second[tile]) |
                                            (order[8 + other] & from_third[tile]) |
                                            (order[16 + other] & in_fourth[tile]);
        end else begin : itself
          assign ahead_of[8*tile + other] = 1'b0;
        end
      end
    end
  endgenerate

  // ports in rank order
  wire [3:0]  port_available = (port_write & space_two) | (~port_write & space_one);
  wire [7:0]  ports_below;
  wire [15:0] rank_port;

  assign ports_below[1:0] = 2'd0;

  generate
    for (port = 0; port < 4; port = port + 1) begin : port_rank
      wire [1:0] below = ports_below[2*port +: 2];
      if (port < 3) begin : count
        assign ports_below[2*port + 2 +: 2] = below + {1'b0, port_available[port]};
      end
      for (rank = 0; rank < 4; rank = rank + 1) begin : by_rank
        assign rank_port[4*rank + port] = port_available[port] & (below == rank);
      end
    end
  endgenerate

  // grants by tile
  wire [31:0] grant_next;
  wire [7:0]  granted;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : grant
      wire [3:0] ahead = count_ones(ahead_of[8*tile +: 8]);
      wire [3:0] rank_is;
      assign rank_is = {ahead[2] & ~ahead[3], ahead[1] & ~ahead[2], ahead[0] & ~ahead[1], ~ahead[0]};
      for (port = 0; port < 4; port = port + 1) begin : to_port
        assign grant_next[4*tile + port] = request[tile] &
          |(rank_is & {rank_port[12 + port], rank_port[8 + port], rank_port[4 + port], rank_port[port]});
      end
      assign granted[tile] = |grant_next[4*tile +: 4];
    end
  endgenerate

  wire [31:0] position_granted = order & {4{granted}};

  always @(posedge clk)
    if (!rst_n)
      tile_grant <= 32'd0;
    else
      tile_grant <= grant_next;

  // grants by position and each tile's class, for the next cycle's mask and age update
  always @(posedge clk)
    if (!rst_n) begin
      high_base <= 8'hff;
      low_base <= 8'hff;
      age_base <= 24'd0;
      was_high <= 8'd0;
      was_low <= 8'd0;
      granted_position <= 32'd0;
    end else begin
      high_base <= high_mask;
      low_base <= low_mask;
      age_base <= age;
      was_high <= high;
      was_low <= low;
      granted_position <= position_granted;
    end

  // Four bits of sequence number are enough, because no more beats can be outstanding than the
  // twelve FIFO entries.
  reg  [31:0] issue_seq;
  wire [31:0] accepted_next;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tile_sequence
      wire accepted_here = (accept[0] & (accept_tile[2:0] == tile)) |
                           (accept[1] & (accept_tile[5:3] == tile)) |
                           (accept[2] & (accept_tile[8:6] == tile)) |
                           (accept[3] & (accept_tile[11:9] == tile));

      assign accepted_next[4*tile +: 4] = accepted_here ? accepted_count[4*tile +: 4] + 4'd1 :
                                                          accepted_count[4*tile +: 4];

      always @(posedge clk)
        if (!rst_n)
          issue_seq[4*tile +: 4] <= 4'd0;
        else if (in_flight[tile])
          issue_seq[4*tile +: 4] <= issue_seq[4*tile +: 4] + 4'd1;
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n)
      accepted_count <= 32'd0;
    else
      accepted_count <= accepted_next;

  // port side of the registered grants, in the bus cycle
  generate
    for (port = 0; port < 4; port = port + 1) begin : port_side
      wire [7:0] from_tile = {tile_grant[28 + port], tile_grant[24 + port], tile_grant[20 + port],
                              tile_grant[16 + port], tile_grant[12 + port], tile_grant[8 + port],
                              tile_grant[4 + port], tile_grant[port]};
      assign port_write[port] = |from_tile;
      assign port_tile[3*port +: 3] = {|from_tile[7:4], |{from_tile[7:6], from_tile[3:2]},
                                       |{from_tile[7], from_tile[5], from_tile[3], from_tile[1]}};
      assign port_seq[4*port +: 4] = ({4{from_tile[0]}} & issue_seq[3:0]) |
                                     ({4{from_tile[1]}} & issue_seq[7:4]) |
                                     ({4{from_tile[2]}} & issue_seq[11:8]) |
                                     ({4{from_tile[3]}} & issue_seq[15:12]) |
                                     ({4{from_tile[4]}} & issue_seq[19:16]) |
                                     ({4{from_tile[5]}} & issue_seq[23:20]) |
                                     ({4{from_tile[6]}} & issue_seq[27:24]) |
                                     ({4{from_tile[7]}} & issue_seq[31:28]);
    end
  endgenerate

endmodule
