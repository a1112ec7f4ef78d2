// Reference model of the coalescer's merge rules, shared by the benches
package coal_model_pkg;

  typedef struct packed {
    logic [31:0] addr;
    logic [31:0] data;
    logic [3:0]  be;
  } coal_word_t;

  function automatic bit in_region(input logic [31:0] addr,
                                   input logic [31:0] base,
                                   input logic [31:0] limit);
    return (addr >= base) && (addr <= limit);
  endfunction

  function automatic bit is_null(input logic [31:0] addr, input logic [3:0] be,
                                 input logic [31:0] base, input logic [31:0] limit);
    return (be == 4'b0000) || !in_region(addr, base, limit);
  endfunction

  function automatic int count_nulls(input logic [255:0] addr, input logic [31:0] be,
                                     input logic [31:0] base, input logic [31:0] limit);
    int nulls;
    nulls = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (is_null(addr[32*lane +: 32], be[4*lane +: 4], base, limit))
        nulls++;
    end
    return nulls;
  endfunction

  function automatic int count_updates(input logic [255:0] addr, input logic [31:0] be,
                                       input logic [31:0] base, input logic [31:0] limit);
    return 8 - count_nulls(addr, be, base, limit);
  endfunction

  // Newer bytes replace older ones byte by byte, so the same rule serves the
  // run merge (lanes in age order) and the boundary fold.
  function automatic coal_word_t fold_words(input coal_word_t older, input coal_word_t newer);
    coal_word_t result;
    result.addr = newer.addr;
    result.be   = older.be | newer.be;
    for (int b = 0; b < 4; b++) begin
      if (newer.be[b])
        result.data[8*b +: 8] = newer.data[8*b +: 8];
      else
        result.data[8*b +: 8] = older.data[8*b +: 8];
    end
    return result;
  endfunction

  function automatic void merge_batch(input logic [255:0] addr, input logic [255:0] data,
      input logic [31:0] be, input logic [31:0] base, input logic [31:0] limit,
      output coal_word_t words [8], output int n);
    coal_word_t lane_word [8];
    bit         live [8];
    coal_word_t merged;
    int         lowest;
    bit         found;

    for (int lane = 0; lane < 8; lane++) begin
      lane_word[lane].addr = addr[32*lane +: 32];
      lane_word[lane].data = data[32*lane +: 32];
      lane_word[lane].be   = be[4*lane +: 4];
      live[lane] = !is_null(lane_word[lane].addr, lane_word[lane].be, base, limit);
    end
    for (int slot = 0; slot < 8; slot++)
      words[slot] = '0;
    n = 0;

    // Take the lowest live address, then fold its lanes oldest first
    for (int pass = 0; pass < 8; pass++) begin
      found = 0;
      lowest = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (live[lane] && (!found || lane_word[lane].addr < lane_word[lowest].addr)) begin
          lowest = lane;
          found = 1;
        end
      end
      if (found) begin
        merged = '0;
        for (int lane = 0; lane < 8; lane++) begin
          if (live[lane] && lane_word[lane].addr == lane_word[lowest].addr) begin
            merged = fold_words(merged, lane_word[lane]);
            live[lane] = 0;
          end
        end
        words[n] = merged;
        n++;
      end
    end
  endfunction

  // Distinct addresses among lanes with a nonzero byte enable, region ignored
  function automatic int count_bound(input logic [255:0] addr, input logic [31:0] be);
    int distinct;
    bit repeated;
    distinct = 0;
    for (int lane = 0; lane < 8; lane++) begin
      repeated = 0;
      for (int older = 0; older < lane; older++) begin
        if (be[4*older +: 4] != 4'b0000 && addr[32*older +: 32] == addr[32*lane +: 32])
          repeated = 1;
      end
      if (be[4*lane +: 4] != 4'b0000 && !repeated)
        distinct++;
    end
    return distinct;
  endfunction

endpackage
