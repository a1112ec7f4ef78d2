// Staging S7, a circular word buffer striped over eight per-lane banks, and the stall enable
//
// Word p of the buffer lives in bank p mod 8, row p / 8, so one S6 batch of up to eight words writes
// each bank at most once. The S6 slots are rotated by the write offset into their banks, and the read
// side rotates the banks back by the read offset into four egress slots. The pipeline advances when
// the S6 words fit beside the current occupancy, which depends on registers only.
module coal_staging #(
  parameter STAGE_BATCHES = 2
) (
  input  wire            clk,
  input  wire            rst_n,
  input  wire            scan_en,
  input  wire [3:0]      s6_count,
  input  wire [8*68-1:0] s6_words,
  input  wire [2:0]      drain_count,
  output wire            advance,
  output reg  [4:0]      occupancy,
  output wire [4*68-1:0] read_words
);

  localparam integer CAPACITY = 8 * STAGE_BATCHES;
  localparam integer LAST_ROW_INDEX = STAGE_BATCHES - 1;
  localparam [5:0] CAPACITY_WORDS = CAPACITY[5:0];
  localparam [1:0] LAST_ROW = LAST_ROW_INDEX[1:0];

  reg  [1:0] write_row;
  reg  [2:0] write_offset;
  reg  [1:0] read_row;
  reg  [2:0] read_offset;

  assign advance = ({1'b0, occupancy} + {2'b00, s6_count}) <= CAPACITY_WORDS;

  wire [1:0] write_row_after = (write_row == LAST_ROW) ? 2'd0 : write_row + 2'd1;
  wire [1:0] read_row_after = (read_row == LAST_ROW) ? 2'd0 : read_row + 2'd1;
  wire [3:0] write_sum = {1'b0, write_offset} + s6_count;
  wire [3:0] read_sum = {1'b0, read_offset} + {1'b0, drain_count};
  wire [3:0] written = advance ? s6_count : 4'd0;

  // pointers and occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 2'd0;
      write_offset <= 3'd0;
      read_row <= 2'd0;
      read_offset <= 3'd0;
      occupancy <= 5'd0;
    end else begin
      if (advance) begin
        write_offset <= write_sum[2:0];
        write_row <= write_sum[3] ? write_row_after : write_row;
      end
      read_offset <= read_sum[2:0];
      read_row <= read_sum[3] ? read_row_after : read_row;
      occupancy <= occupancy + {1'b0, written} - {2'b00, drain_count};
    end
  end

  // write rotation by the write offset, one shift per offset bit
  wire [7:0]      slot_used = ~(8'hFF << s6_count);
  reg  [8*68-1:0] write_shift1;
  reg  [8*68-1:0] write_shift2;
  reg  [8*68-1:0] bank_words;
  reg  [7:0]      used_shift1;
  reg  [7:0]      used_shift2;
  reg  [7:0]      bank_write;

  always @* begin
    write_shift1 = write_offset[0] ? {s6_words[7*68-1:0], s6_words[8*68-1:7*68]} : s6_words;
    used_shift1 = write_offset[0] ? {slot_used[6:0], slot_used[7]} : slot_used;
    write_shift2 = write_offset[1] ? {write_shift1[6*68-1:0], write_shift1[8*68-1:6*68]} : write_shift1;
    used_shift2 = write_offset[1] ? {used_shift1[5:0], used_shift1[7:6]} : used_shift1;
    bank_words = write_offset[2] ? {write_shift2[4*68-1:0], write_shift2[8*68-1:4*68]} : write_shift2;
    bank_write = write_offset[2] ? {used_shift2[3:0], used_shift2[7:4]} : used_shift2;
  end

  // banks
  // Words that wrap past bank 7 go to the next row.
  wire [8*68*STAGE_BATCHES-1:0] entries;

  genvar bank;
  genvar row;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      wire [1:0] target_row = (bank >= write_offset) ? write_row : write_row_after;
      for (row = 0; row < STAGE_BATCHES; row = row + 1) begin : g_row
        wire       entry_clk;
        wire       entry_enable = (advance & bank_write[bank] & (target_row == row)) | !rst_n;
        reg [67:0] entry;

        coal_clock_gate u_entry_gate (.clk(clk), .enable(entry_enable), .test_enable(scan_en), .gated_clk(entry_clk));

        always @(posedge entry_clk) begin
          entry <= bank_words[68*bank +: 68];
        end

        assign entries[68*(STAGE_BATCHES*bank+row) +: 68] = entry;
      end
    end
  endgenerate

  // read of each bank's row, then rotation back by the read offset
  reg  [8*68-1:0] bank_reads;
  reg  [7*68-1:0] read_shift4;
  reg  [5*68-1:0] read_shift2;
  reg  [4*68-1:0] read_shift1;
  reg  [1:0]      source_row;
  integer         bank_index;
  integer         row_index;

  always @* begin
    for (bank_index = 0; bank_index < 8; bank_index = bank_index + 1) begin
      source_row = (bank_index < read_offset) ? read_row_after : read_row;
      bank_reads[68*bank_index +: 68] = entries[68*STAGE_BATCHES*bank_index +: 68];
      for (row_index = 1; row_index < STAGE_BATCHES; row_index = row_index + 1) begin
        if (source_row == row_index[1:0]) begin
          bank_reads[68*bank_index +: 68] = entries[68*(STAGE_BATCHES*bank_index+row_index) +: 68];
        end
      end
    end
    read_shift4 = read_offset[2] ? {bank_reads[3*68-1:0], bank_reads[8*68-1:4*68]} : bank_reads[7*68-1:0];
    read_shift2 = read_offset[1] ? read_shift4[7*68-1:2*68] : read_shift4[5*68-1:0];
    read_shift1 = read_offset[0] ? read_shift2[5*68-1:68] : read_shift2[4*68-1:0];
  end

  assign read_words = read_shift1;

endmodule
