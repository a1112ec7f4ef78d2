// Harebell-COAL top. Eight coal_tile instances in a row take their ingress straight from the top's
// ports and pass the read-return bus from west to east. Above each tile an input buffer takes its
// egress, and the central arbiter moves up to four beats a cycle over the port buses into the four
// memory-side port FIFOs. The register port crosses from reg_clk to clk through a front end and a
// core-side master.

module coal_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          reg_clk,
  input  wire          reg_rst_n,

  input  wire [7:0]    in_valid,
  input  wire [2047:0] in_addr,
  input  wire [2047:0] in_data,
  input  wire [255:0]  in_be,
  output wire [7:0]    in_ready,

  output wire [3:0]    mem_valid,
  output wire [15:0]   mem_word_valid,
  output wire [511:0]  mem_addr,
  output wire [511:0]  mem_data,
  output wire [63:0]   mem_be,
  input  wire [3:0]    mem_ready,

  input  wire          reg_req,
  input  wire          reg_we,
  input  wire [7:0]    reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,

  input  wire          rr_in_valid,
  input  wire [255:0]  rr_in_data,
  output wire          rr_out_valid,
  output wire [255:0]  rr_out_data,

  input  wire          scan_en,
  // Bits 83 to 64 of scan_in and scan_out belong to the top's own twenty chains, stitched after
  // placement.
  // verilator lint_off UNUSEDSIGNAL
  input  wire [83:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [83:0]   scan_out
);

  // resets
  wire [7:0] tile_rst_n;
  wire [7:0] buffer_rst_n;
  wire       centre_rst_n;
  wire       register_rst_n;

  coal_reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .raw_rst_n    (rst_n),
    .tile_rst_n   (tile_rst_n),
    .buffer_rst_n (buffer_rst_n),
    .centre_rst_n (centre_rst_n)
  );

  coal_reset_sync u_register_reset_sync (
    .clk       (reg_clk),
    .raw_rst_n (reg_rst_n),
    .rst_n     (register_rst_n)
  );

  // register port
  wire        request;
  wire        command_we;
  wire [7:0]  command_addr;
  wire [31:0] command_wdata;
  wire        core_done;
  wire [31:0] core_rdata;
  wire [11:0] status;

  wire [7:0]   csr_req;
  wire [7:0]   csr_we;
  wire [31:0]  csr_addr;
  wire [255:0] csr_wdata;
  wire [7:0]   csr_ack;
  wire [255:0] csr_rdata;

  coal_reg_frontend u_reg_frontend (
    .reg_clk       (reg_clk),
    .rst_n         (register_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .command_we    (command_we),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata)
  );

  coal_reg_master u_reg_master (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (scan_en),
    .request       (request),
    .command_we    (command_we),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .done          (core_done),
    .rdata         (core_rdata),
    .status        (status),
    .csr_req       (csr_req),
    .csr_we        (csr_we),
    .csr_addr      (csr_addr),
    .csr_wdata     (csr_wdata),
    .csr_ack       (csr_ack),
    .csr_rdata     (csr_rdata)
  );

  // tiles, input buffers and the read-return chain
  wire [8:0]    rr_valid_chain;
  wire [2303:0] rr_data_chain;

  assign rr_valid_chain[0] = rr_in_valid;
  assign rr_data_chain[255:0] = rr_in_data;

  wire [31:0]   tile_grant;
  wire [2207:0] head_beat;
  wire [7:0]    have_first;
  wire [7:0]    have_second;
  wire [7:0]    have_third;
  wire [7:0]    have_fourth;
  wire [7:0]    first_full;
  wire [7:0]    second_full;
  wire [7:0]    took_beat;

  wire [7:0]    egress_valid;
  wire [31:0]   egress_word_valid;
  wire [1023:0] egress_addr;
  wire [1023:0] egress_data;
  wire [127:0]  egress_be;
  wire [7:0]    egress_ready;

  coal_tile u_tile0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .in_valid       (in_valid[0]),
    .in_addr        (in_addr[255:0]),
    .in_data        (in_data[255:0]),
    .in_be          (in_be[31:0]),
    .in_ready       (in_ready[0]),
    .out_valid      (egress_valid[0]),
    .out_word_valid (egress_word_valid[3:0]),
    .out_addr       (egress_addr[127:0]),
    .out_data       (egress_data[127:0]),
    .out_be         (egress_be[15:0]),
    .out_ready      (egress_ready[0]),
    .csr_req        (csr_req[0]),
    .csr_we         (csr_we[0]),
    .csr_addr       (csr_addr[3:0]),
    .csr_wdata      (csr_wdata[31:0]),
    .csr_ack        (csr_ack[0]),
    .csr_rdata      (csr_rdata[31:0]),
    .rr_in_valid    (rr_valid_chain[0]),
    .rr_in_data     (rr_data_chain[255:0]),
    .rr_out_valid   (rr_valid_chain[1]),
    .rr_out_data    (rr_data_chain[511:256]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  coal_tile u_tile1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .in_valid       (in_valid[1]),
    .in_addr        (in_addr[511:256]),
    .in_data        (in_data[511:256]),
    .in_be          (in_be[63:32]),
    .in_ready       (in_ready[1]),
    .out_valid      (egress_valid[1]),
    .out_word_valid (egress_word_valid[7:4]),
    .out_addr       (egress_addr[255:128]),
    .out_data       (egress_data[255:128]),
    .out_be         (egress_be[31:16]),
    .out_ready      (egress_ready[1]),
    .csr_req        (csr_req[1]),
    .csr_we         (csr_we[1]),
    .csr_addr       (csr_addr[7:4]),
    .csr_wdata      (csr_wdata[63:32]),
    .csr_ack        (csr_ack[1]),
    .csr_rdata      (csr_rdata[63:32]),
    .rr_in_valid    (rr_valid_chain[1]),
    .rr_in_data     (rr_data_chain[511:256]),
    .rr_out_valid   (rr_valid_chain[2]),
    .rr_out_data    (rr_data_chain[767:512]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  coal_tile u_tile2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .in_valid       (in_valid[2]),
    .in_addr        (in_addr[767:512]),
    .in_data        (in_data[767:512]),
    .in_be          (in_be[95:64]),
    .in_ready       (in_ready[2]),
    .out_valid      (egress_valid[2]),
    .out_word_valid (egress_word_valid[11:8]),
    .out_addr       (egress_addr[383:256]),
    .out_data       (egress_data[383:256]),
    .out_be         (egress_be[47:32]),
    .out_ready      (egress_ready[2]),
    .csr_req        (csr_req[2]),
    .csr_we         (csr_we[2]),
    .csr_addr       (csr_addr[11:8]),
    .csr_wdata      (csr_wdata[95:64]),
    .csr_ack        (csr_ack[2]),
    .csr_rdata      (csr_rdata[95:64]),
    .rr_in_valid    (rr_valid_chain[2]),
    .rr_in_data     (rr_data_chain[767:512]),
    .rr_out_valid   (rr_valid_chain[3]),
    .rr_out_data    (rr_data_chain[1023:768]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  coal_tile u_tile3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .in_valid       (in_valid[3]),
    .in_addr        (in_addr[1023:768]),
    .in_data        (in_data[1023:768]),
    .in_be          (in_be[127:96]),
    .in_ready       (in_ready[3]),
    .out_valid      (egress_valid[3]),
    .out_word_valid (egress_word_valid[15:12]),
    .out_addr       (egress_addr[511:384]),
    .out_data       (egress_data[511:384]),
    .out_be         (egress_be[63:48]),
    .out_ready      (egress_ready[3]),
    .csr_req        (csr_req[3]),
    .csr_we         (csr_we[3]),
    .csr_addr       (csr_addr[15:12]),
    .csr_wdata      (csr_wdata[127:96]),
    .csr_ack        (csr_ack[3]),
    .csr_rdata      (csr_rdata[127:96]),
    .rr_in_valid    (rr_valid_chain[3]),
    .rr_in_data     (rr_data_chain[1023:768]),
    .rr_out_valid   (rr_valid_chain[4]),
    .rr_out_data    (rr_data_chain[1279:1024]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  coal_tile u_tile4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .in_valid       (in_valid[4]),
    .in_addr        (in_addr[1279:1024]),
    .in_data        (in_data[1279:1024]),
    .in_be          (in_be[159:128]),
    .in_ready       (in_ready[4]),
    .out_valid      (egress_valid[4]),
    .out_word_valid (egress_word_valid[19:16]),
    .out_addr       (egress_addr[639:512]),
    .out_data       (egress_data[639:512]),
    .out_be         (egress_be[79:64]),
    .out_ready      (egress_ready[4]),
    .csr_req        (csr_req[4]),
    .csr_we         (csr_we[4]),
    .csr_addr       (csr_addr[19:16]),
    .csr_wdata      (csr_wdata[159:128]),
    .csr_ack        (csr_ack[4]),
    .csr_rdata      (csr_rdata[159:128]),
    .rr_in_valid    (rr_valid_chain[4]),
    .rr_in_data     (rr_data_chain[1279:1024]),
    .rr_out_valid   (rr_valid_chain[5]),
    .rr_out_data    (rr_data_chain[1535:1280]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  coal_tile u_tile5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .in_valid       (in_valid[5]),
    .in_addr        (in_addr[1535:1280]),
    .in_data        (in_data[1535:1280]),
    .in_be          (in_be[191:160]),
    .in_ready       (in_ready[5]),
    .out_valid      (egress_valid[5]),
    .out_word_valid (egress_word_valid[23:20]),
    .out_addr       (egress_addr[767:640]),
    .out_data       (egress_data[767:640]),
    .out_be         (egress_be[95:80]),
    .out_ready      (egress_ready[5]),
    .csr_req        (csr_req[5]),
    .csr_we         (csr_we[5]),
    .csr_addr       (csr_addr[23:20]),
    .csr_wdata      (csr_wdata[191:160]),
    .csr_ack        (csr_ack[5]),
    .csr_rdata      (csr_rdata[191:160]),
    .rr_in_valid    (rr_valid_chain[5]),
    .rr_in_data     (rr_data_chain[1535:1280]),
    .rr_out_valid   (rr_valid_chain[6]),
    .rr_out_data    (rr_data_chain[1791:1536]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  coal_tile u_tile6 (
    .clk            (clk),
    .rst_n          (tile_rst_n[6]),
    .in_valid       (in_valid[6]),
    .in_addr        (in_addr[1791:1536]),
    .in_data        (in_data[1791:1536]),
    .in_be          (in_be[223:192]),
    .in_ready       (in_ready[6]),
    .out_valid      (egress_valid[6]),
    .out_word_valid (egress_word_valid[27:24]),
    .out_addr       (egress_addr[895:768]),
    .out_data       (egress_data[895:768]),
    .out_be         (egress_be[111:96]),
    .out_ready      (egress_ready[6]),
    .csr_req        (csr_req[6]),
    .csr_we         (csr_we[6]),
    .csr_addr       (csr_addr[27:24]),
    .csr_wdata      (csr_wdata[223:192]),
    .csr_ack        (csr_ack[6]),
    .csr_rdata      (csr_rdata[223:192]),
    .rr_in_valid    (rr_valid_chain[6]),
    .rr_in_data     (rr_data_chain[1791:1536]),
    .rr_out_valid   (rr_valid_chain[7]),
    .rr_out_data    (rr_data_chain[2047:1792]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  coal_tile u_tile7 (
    .clk            (clk),
    .rst_n          (tile_rst_n[7]),
    .in_valid       (in_valid[7]),
    .in_addr        (in_addr[2047:1792]),
    .in_data        (in_data[2047:1792]),
    .in_be          (in_be[255:224]),
    .in_ready       (in_ready[7]),
    .out_valid      (egress_valid[7]),
    .out_word_valid (egress_word_valid[31:28]),
    .out_addr       (egress_addr[1023:896]),
    .out_data       (egress_data[1023:896]),
    .out_be         (egress_be[127:112]),
    .out_ready      (egress_ready[7]),
    .csr_req        (csr_req[7]),
    .csr_we         (csr_we[7]),
    .csr_addr       (csr_addr[31:28]),
    .csr_wdata      (csr_wdata[255:224]),
    .csr_ack        (csr_ack[7]),
    .csr_rdata      (csr_rdata[255:224]),
    .rr_in_valid    (rr_valid_chain[7]),
    .rr_in_data     (rr_data_chain[2047:1792]),
    .rr_out_valid   (rr_valid_chain[8]),
    .rr_out_data    (rr_data_chain[2303:2048]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );

  genvar tile;
  generate
    for (tile = 0; tile < 8; tile = tile + 1) begin : input_slice
      coal_input_buffer u_input_buffer (
        .clk            (clk),
        .rst_n          (buffer_rst_n[tile]),
        .scan_en        (scan_en),
        .out_valid      (egress_valid[tile]),
        .out_word_valid (egress_word_valid[4*tile +: 4]),
        .out_addr       (egress_addr[128*tile +: 128]),
        .out_data       (egress_data[128*tile +: 128]),
        .out_be         (egress_be[16*tile +: 16]),
        .out_ready      (egress_ready[tile]),
        .pop            (|tile_grant[4*tile +: 4]),
        .head_beat      (head_beat[276*tile +: 276]),
        .have_first     (have_first[tile]),
        .have_second    (have_second[tile]),
        .have_third     (have_third[tile]),
        .have_fourth    (have_fourth[tile]),
        .first_full     (first_full[tile]),
        .second_full    (second_full[tile]),
        .took_beat      (took_beat[tile])
      );
    end
  endgenerate

  assign rr_out_valid = rr_valid_chain[8];
  assign rr_out_data = rr_data_chain[2303:2048];

  // top's own chain outputs, tied off until scan stitching
  assign scan_out[83:64] = 20'd0;

  // arbiter and port buses
  wire [3:0]    space_one;
  wire [3:0]    space_two;
  wire [3:0]    accept;
  wire [11:0]   accept_tile;
  wire [3:0]    port_write;
  wire [11:0]   port_tile;
  wire [15:0]   port_seq;
  wire [31:0]   accepted_count;
  wire [1103:0] port_beat;
  wire [3:0]    fifo_not_empty;

  coal_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (centre_rst_n),
    .have_first     (have_first),
    .have_second    (have_second),
    .have_third     (have_third),
    .have_fourth    (have_fourth),
    .first_full     (first_full),
    .second_full    (second_full),
    .took_beat      (took_beat),
    .space_one      (space_one),
    .space_two      (space_two),
    .accept         (accept),
    .accept_tile    (accept_tile),
    .tile_grant     (tile_grant),
    .port_write     (port_write),
    .port_tile      (port_tile),
    .port_seq       (port_seq),
    .accepted_count (accepted_count)
  );

  coal_port_bus u_port_bus (
    .head_beat  (head_beat),
    .tile_grant (tile_grant),
    .port_beat  (port_beat)
  );

  // memory-side ports
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : memory_port
      coal_port_fifo u_port_fifo (
        .clk            (clk),
        .rst_n          (centre_rst_n),
        .scan_en        (scan_en),
        .write          (port_write[port]),
        .write_tile     (port_tile[3*port +: 3]),
        .write_seq      (port_seq[4*port +: 4]),
        .write_beat     (port_beat[276*port +: 276]),
        .accepted_count (accepted_count),
        .port_accept    (accept),
        .port_head_tile (accept_tile),
        .mem_valid      (mem_valid[port]),
        .mem_ready      (mem_ready[port]),
        .mem_word_valid (mem_word_valid[4*port +: 4]),
        .mem_addr       (mem_addr[128*port +: 128]),
        .mem_data       (mem_data[128*port +: 128]),
        .mem_be         (mem_be[16*port +: 16]),
        .accept         (accept[port]),
        .head_tile      (accept_tile[3*port +: 3]),
        .space_one      (space_one[port]),
        .space_two      (space_two[port]),
        .not_empty      (fifo_not_empty[port])
      );
    end
  endgenerate

  // top status register
  assign status = {fifo_not_empty, have_first};

endmodule
