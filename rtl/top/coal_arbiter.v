// Switch arbiter. Every cycle it grants up to four tiles, at most one port each, to the ports whose
// FIFO has room. Tiles that hold four rows, or whose beat has been passed over AGE_LIMIT times, come
// first, and tiles that hold three rows next, each class in round-robin order. Then, in tile order,
// come tiles that missed a grant just after one, tiles with a full beat and tiles with a partial beat,
// so the ports carry partial beats only when no fuller beat waits. The grants are registered and move the beats over the port bus in the next
// cycle, when each beat is also given its tile's next sequence number.

module coal_arbiter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  have_first,
  input  wire [7:0]  have_second,
  input  wire [7:0]  have_third,
  input  wire [7:0]  have_fourth,
  input  wire [7:0]  first_full,
  input  wire [7:0]  second_full,
  input  wire [7:0]  took_beat,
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

  // A partial beat waits up to 31 cycles for the tile's next word, so a light tile's lone words share
  // a beat instead of taking one each. A sixth bit of age would double the worst wait at the memory
  // side and carry only loads above 15.6 words a cycle more.
  localparam AGE_LIMIT = 5'd31;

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

  reg [7:0]  overdue_base;
  reg [39:0] age_base;
  reg [7:0]  at_limit;
  reg [7:0]  was_overdue;
  reg [7:0]  was_waiting;
  reg [7:0]  was_partial;
  reg [7:0]  in_flight;
  reg [7:0]  was_in_flight;
  reg [15:0] granted_position;

  genvar tile;
  genvar port;
  genvar rank;
  genvar other;
  genvar level;

  // The round-robin mask and the ages are brought up to date at the start of each cycle from the
  // grants just registered, which keeps their update off the path from the request flags to the
  // grants. A mask bit is set for tiles at or above the pointer.
  wire [7:0]  overdue_mask;
  wire [39:0] age;
  wire [7:0]  aged;

  wire [7:0] overdue_upper = granted_position[7:0];
  wire [7:0] overdue_lower = granted_position[15:8];

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : tile_state
      wire past_upper = ~|overdue_upper[7:tile];
      wire past_lower = ~|overdue_lower[7:tile];
      wire [4:0] age_before = age_base[5*tile +: 5];

      // the pointer moves past the last overdue tile granted below it, or else from it on
      assign overdue_mask[tile] = (|overdue_lower) ? past_lower :
                                  (|overdue_upper) ? past_upper : overdue_base[tile];

      // A passed-over beat ages, and a partial beat starts again when a word joins it. A slow tile's
      // row therefore fills up instead of taking a port that a full beat needs. Whether the age
      // reaches AGE_LIMIT is registered a cycle ahead, so that only the restart gates it here.
      wire restart = in_flight[tile] | (took_beat[tile] & was_partial[tile]) |
                     ~(was_overdue[tile] | was_waiting[tile]);

      assign age[5*tile +: 5] = restart ? 5'd0 : was_waiting[tile] ? age_before + 5'd1 : age_before;
      assign aged[tile] = at_limit[tile] & ~restart;
    end
  endgenerate

  // Candidate beat of each tile, past the one on the bus this cycle. Every row but a tile's last is
  // full. A tile at four words a batch never makes up a missed grant, and its buffer overflows at
  // the second, so a tile that missed just after a grant with two rows held, or that holds three
  // rows, goes ahead of tiles whose rows merely wait.
  wire [7:0] request = (in_flight & have_second) | (~in_flight & have_first);
  wire [7:0] full = (in_flight & second_full) | (~in_flight & first_full);
  wire [7:0] overdue = request & (have_third | aged);
  wire [7:0] urgent = request & (have_fourth | aged);
  wire [7:0] missed = ~in_flight & was_in_flight & have_second & ~overdue;
  wire [7:0] full_waiting = request & full & ~overdue & ~missed;
  wire [7:0] partial_waiting = request & ~full & ~overdue & ~missed;
  // A beat ages in every class but the urgent one. A tile left with three rows behind four urgent
  // tiles at four words a batch would otherwise wait without limit.
  wire [7:0] waiting = missed | full_waiting | partial_waiting | (overdue & ~urgent);
  wire [7:0] limit_next;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : limit_ahead
      wire [4:0] age_now = age[5*tile +: 5];
      assign limit_next[tile] = (waiting[tile] ? age_now + 5'd1 : age_now) == AGE_LIMIT;
    end
  endgenerate

  // Priority positions: urgent from the pointer on, urgent below it, the other overdue tiles in the
  // same two parts, missed, full, partial. A mask of all zeros orders the overdue tiles from tile 0,
  // just as a mask of all ones does. Near 16 words a cycle the partial beats leave a backlog of words
  // in the buffers. Serving four rows ahead of three keeps it spread over the tiles, so that no
  // buffer fills while the ports run full.
  localparam LEVELS = 7;
  wire [8*LEVELS-1:0] order = {partial_waiting, full_waiting, missed, overdue & ~urgent & ~overdue_mask,
                               overdue & ~urgent & overdue_mask, urgent & ~overdue_mask,
                               urgent & overdue_mask};

  // Requests ahead of each tile in that order. A tile holds one position at most, so each tile is
  // ranked against the seven others directly rather than by a prefix count over all 56 positions.
  // A bit of at_or_later is set when its tile sits at that position or a later one.
  wire [8*LEVELS-1:8] at_or_later;

  assign at_or_later[8*LEVELS-1 -: 8] = order[8*LEVELS-1 -: 8];

  generate
    for (level = 1; level < LEVELS - 1; level = level + 1) begin : position_suffix
      assign at_or_later[8*level +: 8] = at_or_later[8*level + 8 +: 8] | order[8*level +: 8];
    end
  endgenerate

  wire [63:0] ahead_of;

  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : rank_tile
      for (other = 0; other < 8; other = other + 1) begin : against
        if (other == tile) begin : itself
          assign ahead_of[8*tile + other] = 1'b0;
        end else begin : compare
          wire [LEVELS-1:0] other_at;
          wire [LEVELS-1:0] tile_from;

          for (level = 0; level < LEVELS; level = level + 1) begin : position
            assign other_at[level] = order[8*level + other];
            if (other < tile && level == 0) begin : first_below
              assign tile_from[level] = 1'b1;
            end else if (other < tile) begin : below
              assign tile_from[level] = at_or_later[8*level + tile];
            end else if (level < LEVELS - 1) begin : above
              assign tile_from[level] = at_or_later[8*level + 8 + tile];
            end else begin : last_above
              assign tile_from[level] = 1'b0;
            end
          end

          assign ahead_of[8*tile + other] = |(other_at & tile_from);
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

  // overdue grants below the pointer, then from it on
  wire [15:0] overdue_granted = {order[31:24] | order[15:8], order[23:16] | order[7:0]} & {2{granted}};

  // A copy of each tile's grant in one flop keeps the OR of its four port grants, and the load of the
  // arbiter's logic, off the grant registers that drive the port buses.
  always @(posedge clk)
    if (!rst_n) begin
      tile_grant <= 32'd0;
      in_flight <= 8'd0;
    end else begin
      tile_grant <= grant_next;
      in_flight <= granted;
    end

  // overdue grants by position and each tile's class, for the next cycle's mask and age update
  always @(posedge clk)
    if (!rst_n) begin
      overdue_base <= 8'hff;
      age_base <= 40'd0;
      at_limit <= 8'd0;
      was_overdue <= 8'd0;
      was_waiting <= 8'd0;
      was_partial <= 8'd0;
      was_in_flight <= 8'd0;
      granted_position <= 16'd0;
    end else begin
      overdue_base <= overdue_mask;
      age_base <= age;
      at_limit <= limit_next;
      was_overdue <= overdue;
      was_waiting <= waiting;
      was_partial <= partial_waiting;
      was_in_flight <= in_flight;
      granted_position <= overdue_granted;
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
