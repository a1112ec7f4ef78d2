// Two compare-exchange columns of the bitonic network on one group of four lanes
//
// The first column exchanges (a0, a1) and (b0, b1), and the second exchanges the results at (a0, b0)
// and (a1, b1). Every key comparison the second column can need is made at once from the inputs, and
// the first column's swap bits pick the right two, so only one comparator lies on each path. Keys are
// {address, lane}, so no two are equal.
module coal_sort_block #(
  parameter DESCENDING_A = 0,
  parameter DESCENDING_B = 0,
  parameter DESCENDING_LOW = 0,
  parameter DESCENDING_HIGH = 0
) (
  input  wire [70:0] a0_in,
  input  wire [70:0] a1_in,
  input  wire [70:0] b0_in,
  input  wire [70:0] b1_in,
  output wire [70:0] a0_out,
  output wire [70:0] a1_out,
  output wire [70:0] b0_out,
  output wire [70:0] b1_out
);

  // element layout: {address[31:0], lane[2:0], be[3:0], data[31:0]}
  wire [34:0] a0_key = a0_in[70:36];
  wire [34:0] a1_key = a1_in[70:36];
  wire [34:0] b0_key = b0_in[70:36];
  wire [34:0] b1_key = b1_in[70:36];

  // first column
  wire swap_a = (a0_key > a1_key) ^ (DESCENDING_A != 0);
  wire swap_b = (b0_key > b1_key) ^ (DESCENDING_B != 0);

  // all comparisons the second column may need
  wire a0_over_b0 = a0_key > b0_key;
  wire a0_over_b1 = a0_key > b1_key;
  wire a1_over_b0 = a1_key > b0_key;
  wire a1_over_b1 = a1_key > b1_key;

  // second column
  wire low_greater = swap_a ? (swap_b ? a1_over_b1 : a1_over_b0) : (swap_b ? a0_over_b1 : a0_over_b0);
  wire high_greater = swap_a ? (swap_b ? a0_over_b0 : a0_over_b1) : (swap_b ? a1_over_b0 : a1_over_b1);
  wire swap_low = low_greater ^ (DESCENDING_LOW != 0);
  wire swap_high = high_greater ^ (DESCENDING_HIGH != 0);

  wire [70:0] a_low = swap_a ? a1_in : a0_in;
  wire [70:0] a_high = swap_a ? a0_in : a1_in;
  wire [70:0] b_low = swap_b ? b1_in : b0_in;
  wire [70:0] b_high = swap_b ? b0_in : b1_in;

  assign a0_out = swap_low ? b_low : a_low;
  assign b0_out = swap_low ? a_low : b_low;
  assign a1_out = swap_high ? b_high : a_high;
  assign b1_out = swap_high ? a_high : b_high;

endmodule
