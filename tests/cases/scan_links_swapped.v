// Two scan chains of three flops, with the second and third links of chain 0 swapped
module scan_links_swapped (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;

  wire first_0;
  wire second_0;
  wire third_0;
  wire first_1;
  wire second_1;
  wire third_1;

  SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(first_0));
  SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(second_0), .QN(second_0));
  SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(first_0), .QN(third_0));
  BUFx2_ASAP7_75t_L out_0 (.A(third_0), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(first_1));
  SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(clk), .D(d), .SE(scan_en), .SI(first_1), .QN(second_1));
  SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(clk), .D(d), .SE(scan_en), .SI(second_1), .QN(third_1));
  BUFx2_ASAP7_75t_L out_1 (.A(third_1), .Y(scan_out[1]));
endmodule
