// Simulation model of the kit's clock gate, which yosys cannot build from its Liberty statetable
module ICGx2_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  // enable latch, open while CLK is low
  reg enable_latch;

  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
