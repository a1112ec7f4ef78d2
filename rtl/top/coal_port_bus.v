// Port buses, one AND-OR multiplexer a port, chained from each end of the switch strip so that the
// west half (tiles 0 to 3) and the east half (tiles 4 to 7) meet at the centre

module coal_port_bus (
  input  wire [2207:0] head_beat,
  input  wire [31:0]   tile_grant,
  output wire [1103:0] port_beat
);

  localparam BEAT_BITS = 276;

  genvar port;
  genvar step;

  generate
    for (port = 0; port < 4; port = port + 1) begin : bus
      wire [5*BEAT_BITS-1:0] west;
      wire [5*BEAT_BITS-1:0] east;

      assign west[BEAT_BITS-1:0] = {BEAT_BITS{1'b0}};
      assign east[BEAT_BITS-1:0] = {BEAT_BITS{1'b0}};

      // west half from tile 0 inwards, east half from tile 7 inwards
      for (step = 0; step < 4; step = step + 1) begin : segment
        assign west[(step+1)*BEAT_BITS +: BEAT_BITS] = west[step*BEAT_BITS +: BEAT_BITS] |
          (head_beat[step*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{tile_grant[4*step + port]}});
        assign east[(step+1)*BEAT_BITS +: BEAT_BITS] = east[step*BEAT_BITS +: BEAT_BITS] |
          (head_beat[(7-step)*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{tile_grant[4*(7-step) + port]}});
      end

      assign port_beat[port*BEAT_BITS +: BEAT_BITS] = west[4*BEAT_BITS +: BEAT_BITS] |
                                                      east[4*BEAT_BITS +: BEAT_BITS];
    end
  endgenerate

endmodule
