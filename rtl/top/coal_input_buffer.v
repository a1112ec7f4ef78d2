// Input buffer above one tile: ROWS rows of four word slots, filled in the tile's egress order. A beat
// from the tile fills the free slots of the open last row and spills into the next row, so the partial
// beats of one tile share rows and the port beats are fuller under back-pressure. out_ready is a flop,
// high while a whole row will be free in the next cycle, and the head row leaves in the cycle in which
// the arbiter's registered grant for this tile is high. The arbiter's flags (rows present, whether the
// first two rows are full, and whether a beat came in) are registered here from the next state.

module coal_input_buffer #(
  // A row spends two cycles here (one for the arbiter, one on the port bus) and out_ready is
  // registered, so three rows already let a tile send a beat every cycle. The fourth lets a tile at
  // four words a batch miss one grant without stalling. The fifth and sixth hold the backlog that
  // partial beats leave when the eight tiles send close to 16 words a cycle, which the ports can
  // only carry in full beats.
  parameter ROWS = 6
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         out_valid,
  input  wire [3:0]   out_word_valid,
  input  wire [127:0] out_addr,
  input  wire [127:0] out_data,
  input  wire [15:0]  out_be,
  output reg          out_ready,
  input  wire         pop,
  output wire [275:0] head_beat,
  output reg          have_first,
  output reg          have_second,
  output reg          have_third,
  output reg          have_fourth,
  output reg          first_full,
  output reg          second_full,
  output reg          took_beat
);

  localparam WORD_BITS = 68;

  reg [4*ROWS-1:0] slots_used;
  reg [ROWS-1:0]   read_row;
  reg [ROWS-1:0]   write_row;
  reg              last_open;

  wire push = out_valid & out_ready;

  genvar row;
  genvar slot;

  // The open last row takes more words in every cycle except the one in which it is on the bus. A row
  // that waits at the arbiter therefore keeps filling, and a word can join a row in the cycle of its
  // grant and reach the memory side one cycle sooner than a word that opens a row.
  wire [ROWS-1:0] read_rotated = {read_row[ROWS-2:0], read_row[ROWS-1]};
  wire [ROWS-1:0] write_rotated = {write_row[ROWS-2:0], write_row[ROWS-1]};
  wire [4*(ROWS+1)-1:0] last_chain;

  assign last_chain[3:0] = 4'd0;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : last_select
      assign last_chain[4*(row+1) +: 4] = last_chain[4*row +: 4] |
                                          (slots_used[4*row +: 4] & {4{write_row[row]}});
    end
  endgenerate

  wire append = last_open & ~(pop & |(write_row & read_row));
  wire [3:0] write_used = append ? last_chain[4*ROWS +: 4] : 4'd0;
  wire [ROWS-1:0] target_row = (last_open & ~append) ? write_rotated : write_row;
  wire [ROWS-1:0] spill_row = {target_row[ROWS-2:0], target_row[ROWS-1]};

  // slots filled after this beat, from slot 0 of the target row to slot 2 of the spill row
  wire [6:0] shifted = write_used[2] ? {out_word_valid, 3'd0} :
                       write_used[1] ? {1'b0, out_word_valid, 2'd0} :
                       write_used[0] ? {2'd0, out_word_valid, 1'b0} : {3'd0, out_word_valid};
  wire [6:0] filled = shifted | {3'd0, write_used};
  wire [3:0] target_new = filled[3:0] & ~write_used;

  // Incoming words rotated to the slots they land in. We decode the rotation once into a one-hot
  // select, so that each slot bit is a single four-way AND-OR. Two cascaded 2:1 stages map bit by
  // bit into twice the cells.
  wire [4*WORD_BITS-1:0] incoming = {out_be[15:12], out_data[127:96], out_addr[127:96],
                                     out_be[11:8], out_data[95:64], out_addr[95:64],
                                     out_be[7:4], out_data[63:32], out_addr[63:32],
                                     out_be[3:0], out_data[31:0], out_addr[31:0]};
  wire [3:0] rotate_by = {write_used[2], write_used[1] & ~write_used[2], write_used[0] & ~write_used[1],
                          ~write_used[0]};
  wire [4*WORD_BITS-1:0] rotated;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : rotate
      assign rotated[slot*WORD_BITS +: WORD_BITS] =
        (incoming[slot*WORD_BITS +: WORD_BITS] & {WORD_BITS{rotate_by[0]}}) |
        (incoming[((slot + 3) % 4)*WORD_BITS +: WORD_BITS] & {WORD_BITS{rotate_by[1]}}) |
        (incoming[((slot + 2) % 4)*WORD_BITS +: WORD_BITS] & {WORD_BITS{rotate_by[2]}}) |
        (incoming[((slot + 1) % 4)*WORD_BITS +: WORD_BITS] & {WORD_BITS{rotate_by[3]}});
    end
  endgenerate

  // next state
  wire [4*ROWS-1:0] used_next;
  wire [ROWS-1:0]   read_next = pop ? read_rotated : read_row;
  wire [ROWS-1:0]   second_next = {read_next[ROWS-2:0], read_next[ROWS-1]};
  wire [ROWS-1:0]   third_next = {second_next[ROWS-2:0], second_next[ROWS-1]};
  wire [ROWS-1:0]   fourth_next = {third_next[ROWS-2:0], third_next[ROWS-1]};
  wire [ROWS-1:0]   write_next = (push & filled[3]) ? spill_row : target_row;
  wire              open_next = push ? (filled[4] | ~filled[3]) : append;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : row_state
      wire into_target = push & target_row[row];
      wire into_spill = push & spill_row[row] & filled[4];

      assign used_next[4*row +: 4] = (pop & read_row[row]) ? 4'd0 :
                                     into_target ? filled[3:0] :
                                     into_spill ? {1'b0, filled[6:4]} : slots_used[4*row +: 4];
    end
  endgenerate

  always @(posedge clk)
    if (!rst_n) begin
      slots_used <= {4*ROWS{1'b0}};
      read_row <= {{(ROWS-1){1'b0}}, 1'b1};
      write_row <= {{(ROWS-1){1'b0}}, 1'b1};
      last_open <= 1'b0;
    end else begin
      slots_used <= used_next;
      read_row <= read_next;
      write_row <= write_next;
      last_open <= open_next;
    end

  // Ready and arbiter flags. The tile's outputs arrive late in the cycle, so each flag is worked out
  // for a cycle without a push and for one with a push, and the push picks between them last.
  wire [ROWS-1:0] valid_held;
  wire [ROWS-1:0] full_held;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : held_state
      assign valid_held[row] = slots_used[4*row] & ~(pop & read_row[row]);
      assign full_held[row] = slots_used[4*row + 3] & ~(pop & read_row[row]);
    end
  endgenerate

  wire [ROWS-1:0] valid_pushed = valid_held | target_row | (spill_row & {ROWS{filled[4]}});
  wire [ROWS-1:0] full_pushed = full_held | (target_row & {ROWS{filled[3]}});

  always @(posedge clk)
    if (!rst_n) begin
      out_ready <= 1'b0;
      have_first <= 1'b0;
      have_second <= 1'b0;
      have_third <= 1'b0;
      have_fourth <= 1'b0;
      first_full <= 1'b0;
      second_full <= 1'b0;
      took_beat <= 1'b0;
    end else if (push) begin
      out_ready <= ~&valid_pushed;
      have_first <= 1'b1;
      have_second <= |(valid_pushed & second_next);
      have_third <= |(valid_pushed & third_next);
      have_fourth <= |(valid_pushed & fourth_next);
      first_full <= |(full_pushed & read_next);
      second_full <= |(full_pushed & second_next);
      took_beat <= 1'b1;
    end else begin
      out_ready <= ~&valid_held;
      have_first <= |valid_held;
      have_second <= |(valid_held & second_next);
      have_third <= |(valid_held & third_next);
      have_fourth <= |(valid_held & fourth_next);
      first_full <= |(full_held & read_next);
      second_full <= |(full_held & second_next);
      took_beat <= 1'b0;
    end

  // word slots
  wire [(ROWS+1)*4*WORD_BITS-1:0] head_chain;
  wire [(ROWS+1)*4-1:0]           head_used;

  assign head_chain[4*WORD_BITS-1:0] = {4*WORD_BITS{1'b0}};
  assign head_used[3:0] = 4'd0;

  generate
    for (row = 0; row < ROWS; row = row + 1) begin : storage
      wire [4*WORD_BITS-1:0] row_words;

      for (slot = 0; slot < 4; slot = slot + 1) begin : word
        wire written;
        wire slot_clk;
        reg [WORD_BITS-1:0] stored;

        if (slot < 3) begin : may_spill
          assign written = push & ((target_row[row] & target_new[slot]) |
                                   (spill_row[row] & filled[4 + slot]));
        end else begin : no_spill
          assign written = push & target_row[row] & target_new[slot];
        end

        coal_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (written),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk)
          stored <= rotated[slot*WORD_BITS +: WORD_BITS];

        assign row_words[slot*WORD_BITS +: WORD_BITS] = stored;
      end

      assign head_chain[(row+1)*4*WORD_BITS +: 4*WORD_BITS] =
        head_chain[row*4*WORD_BITS +: 4*WORD_BITS] | (row_words & {4*WORD_BITS{read_row[row]}});
      assign head_used[4*(row+1) +: 4] = head_used[4*row +: 4] |
                                         (slots_used[4*row +: 4] & {4{read_row[row]}});
    end
  endgenerate

  // head row in the beat layout of the port bus
  wire [4*WORD_BITS-1:0] head_words = head_chain[ROWS*4*WORD_BITS +: 4*WORD_BITS];

  assign head_beat = {head_words[3*WORD_BITS+64 +: 4], head_words[2*WORD_BITS+64 +: 4],
                      head_words[WORD_BITS+64 +: 4], head_words[64 +: 4],
                      head_words[3*WORD_BITS+32 +: 32], head_words[2*WORD_BITS+32 +: 32],
                      head_words[WORD_BITS+32 +: 32], head_words[32 +: 32],
                      head_words[3*WORD_BITS +: 32], head_words[2*WORD_BITS +: 32],
                      head_words[WORD_BITS +: 32], head_words[0 +: 32],
                      head_used[4*ROWS +: 4]};

endmodule
