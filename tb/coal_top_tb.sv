// Top-level testbench of coal_top, self-checking at the ports
module coal_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import coal_model_pkg::*;

  localparam int TILES = 8;
  localparam int PORTS = 4;
  localparam int NEVER = 32'h3fff_ffff;

  // Register map
  localparam int REG_CTRL = 0;
  localparam int REG_BASE = 1;
  localparam int REG_LIMIT = 2;
  localparam int REG_UPDATES = 3;
  localparam int REG_WORDS = 4;
  localparam int REG_FOLDS = 5;
  localparam int REG_NULLS = 6;
  localparam logic [7:0] STATUS_ADDR = 8'h80;

  // Traffic kinds
  localparam int GEN_IDLE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_DISTINCT = 2;
  localparam int GEN_FOUR = 3;
  localparam int GEN_ONE = 4;
  localparam int GEN_POOL = 5;
  localparam int GEN_RANDOM = 6;
  localparam int GEN_COUNT = 7;
  localparam int GEN_LISTED = 8;
  localparam int GEN_TIMED = 9;
  localparam int GEN_PAIRED = 10;
  localparam int GEN_WINDOW = 11;

  localparam int RR_IDLE = 0;
  localparam int RR_TOGGLE = 1;
  localparam int RR_RANDOM = 2;

  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_EITHER = 1;

  localparam int REG_IDLE = 0;
  localparam int REG_REQUEST = 1;
  localparam int REG_HOLD = 2;
  localparam int REG_RELEASE = 3;

  // Limits of the checks
  localparam int REG_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 600;
  localparam int FIRST_WORD_MIN = 11;
  localparam int STARVE_MIN = 13;
  localparam int STARVE_LIMIT = 45;
  localparam int TILE_LATENCY_LIMIT = 14;
  localparam int SWITCH_CYCLES = 3;
  localparam int WRITE_SURE_REG_CYCLES = 3;
  localparam int LOAD_CYCLES = 2000;
  localparam int RANDOM_LOADS = 6;
  localparam int WINDOW_CYCLES = 4000;
  localparam int FILLED_CYCLES = 40000;
  localparam int FILLED_LOADS = 4;

  typedef struct packed {
    coal_word_t [7:0] word;
    int               count;
    int               updates;
    int               nulls;
    int               accept;
    int               passed;
    bit               fold_possible;
    bit               fold_known;
    bit               fold_taken;
    int               first_sent;
    bit               judged;
  } batch_t;

  typedef struct packed {
    int accept;
    int sent;
  } sent_word_t;

  // One way the tile can still send its stream, given the folds left open
  typedef struct packed {
    int               next_batch;
    coal_word_t [9:0] pending;
    logic [9:0][31:0] pending_batch;
    int               head;
    int               count;
    bit               held_valid;
    coal_word_t       held;
    int               held_batch;
    logic [7:0][31:0] decision_batch;
    logic [7:0]       decision_fold;
    int               decisions;
  } track_t;

  typedef struct packed {
    bit          write;
    logic [7:0]  addr;
    logic [31:0] data;
    int          hold;
    int          expect_kind;
    logic [31:0] expect_a;
    logic [31:0] expect_b;
  } access_t;

  // Run settings
  real         period_ns = 0.889;
  real         reg_period_ns = 5.0;
  string       test_name = "workload";
  int unsigned seed = 1;
  bit          started = 1'b0;

  // Design under test
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          reg_clk = 1'b0;
  logic          reg_rst_n = 1'b0;
  logic [7:0]    in_valid = '0;
  logic [7:0]    in_ready;
  logic [2047:0] in_addr = '0;
  logic [2047:0] in_data = '0;
  logic [255:0]  in_be = '0;
  logic [3:0]    mem_valid;
  logic [15:0]   mem_word_valid;
  logic [511:0]  mem_addr;
  logic [511:0]  mem_data;
  logic [63:0]   mem_be;
  logic [3:0]    mem_ready = '0;
  logic          reg_req = 1'b0;
  logic          reg_we = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          rr_in_valid = 1'b0;
  logic [255:0]  rr_in_data = '0;
  logic          rr_out_valid;
  logic [255:0]  rr_out_data;
  logic          scan_en = 1'b0;
  logic [83:0]   scan_in = '0;
  logic [83:0]   scan_out;

  coal_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_addr        (in_addr),
    .in_data        (in_data),
    .in_be          (in_be),
    .mem_valid      (mem_valid),
    .mem_ready      (mem_ready),
    .mem_word_valid (mem_word_valid),
    .mem_addr       (mem_addr),
    .mem_data       (mem_data),
    .mem_be         (mem_be),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data)
  );

  // Cycle counts and resets
  int cycle = 0;
  int reg_cycle = 0;
  int core_fall = 0;
  int core_rise = NEVER;
  int core_length = 10;
  bit core_reset_go = 1'b0;
  int core_live_from = NEVER;
  int reg_fall = 0;
  int reg_rise = NEVER;
  int reg_length = 10;
  bit reg_reset_go = 1'b0;
  int reg_live_from = NEVER;
  // At power-up the core reset is released no earlier than the register-side reset.
  bit powering_up = 1'b1;
  int watchdog_cycles = 20000;

  // Ingress sources
  int          gen_kind [TILES];
  int          gen_rate [TILES];
  int          gen_left [TILES];
  int          gen_from [TILES];
  int          count_list [TILES][$];
  int          count_next [TILES];
  int          window_size [TILES];
  int          window_full_chance = 50;
  int          window_gap = 0;
  int          words_taken_cycle [TILES];
  int          tile_taken [TILES][3];
  int          cycle_taken [3];
  bit          presented [TILES];
  bit          accepted_now [TILES];
  bit          scramble_idle = 1'b1;
  logic [31:0] pool [TILES][4];

  // Memory side and read-return bus
  int           ready_percent [PORTS];
  int           ready_block_until [PORTS];
  int           ready_beats [PORTS];
  bit           port_logging = 1'b0;
  int           port_log_tile [PORTS][$];
  int           port_log_words [PORTS][$];
  int           rr_mode = RR_IDLE;
  logic [7:0]   rr_pipe_valid = '0;
  logic [255:0] rr_pipe_data [8];
  logic [255:0] rr_last_data = '0;
  logic [3:0]   last_valid = '0;
  logic [3:0]   last_ready = '0;
  logic [15:0]  last_word_valid = '0;
  logic [511:0] last_addr = '0;
  logic [511:0] last_data = '0;
  logic [63:0]  last_be = '0;
  int           mem_valid_low_last [PORTS];
  int           port_beats [TILES][PORTS];
  int           last_beat [TILES];
  int           handover_tile = -1;
  int           handover_beats = 0;

  // Scoreboard
  batch_t     batches [TILES][$];
  sent_word_t sent_words [TILES][$];
  track_t     tracks [TILES][$];
  int         passed_upto [TILES];
  bit         tile_done [TILES];
  bit         tile_idle [TILES];
  int         last_busy [TILES];
  longint     words_total = 0;
  longint     batches_total = 0;
  int         watch_tile = -1;
  int         watch_accept = NEVER;
  int         watch_latency = -1;
  bit         latency_judged [TILES];
  int         latency_scan [TILES];
  int         latency_worst = 0;
  int         latency_count = 0;

  // Throughput window
  int window_from = NEVER;
  int window_to = NEVER;
  int window_accepts [TILES];
  int window_stalls [TILES];
  int window_beats [PORTS];
  int window_words [PORTS];
  int window_valid [PORTS];

  // Register model
  logic [31:0] ctrl_value [TILES];
  logic [31:0] base_value [TILES];
  logic [31:0] limit_value [TILES];
  logic [31:0] ctrl_before [TILES];
  logic [31:0] base_before [TILES];
  logic [31:0] limit_before [TILES];
  int          clear_min [TILES][4];
  int          clear_max [TILES][4];
  bit          ctrl_check [TILES];
  int          ctrl_check_from [TILES];
  int          model_reset_fall = -1;

  // Register port driver
  access_t     access_queue [$];
  int          accesses_posted = 0;
  int          accesses_done = 0;
  int          reg_state = REG_IDLE;
  access_t     current;
  int          current_rmin = 0;
  int          current_wait = 0;
  int          current_hold = 0;
  bit          current_acked = 1'b0;
  int          request_reg_cycle = 0;
  int          request_cycle = 0;
  int          reg_gate_cycle = 0;
  logic [31:0] last_rdata = '0;
  int          last_rmin = 0;
  int          last_rmax = 0;
  bit          last_acked = 1'b0;
  int          hold_override = -1;
  int          last_release_reg_cycle = 0;
  int          last_release_cycle = 0;
  int          ack_timing_checks = 0;
  int          status_reads = 0;
  int          status_set_checks = 0;
  int          background_running = 0;
  bit          background_stop = 1'b0;

  function automatic void fail(input string message);
    $error("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $finish;
  endfunction

  function automatic bit percent(input int chance);
    return $urandom_range(99) < chance;
  endfunction

  function automatic bit core_in_reset(input int at_cycle);
    return at_cycle >= core_fall + 4 && at_cycle < core_rise + 4;
  endfunction

  function automatic bit reg_in_reset(input int at_cycle);
    return at_cycle >= reg_fall + 2 && at_cycle < reg_rise + 2;
  endfunction

  // A byte whose enable is clear must be zero, so the whole word is compared.
  function automatic bit word_match(input coal_word_t expected, input coal_word_t seen);
    return expected == seen;
  endfunction

  function automatic string word_text(input coal_word_t w);
    return $sformatf("%h/%h/%b", w.addr, w.data, w.be);
  endfunction

  // Scoreboard tracks

  function automatic void track_push(inout track_t s, input coal_word_t w, input int batch);
    s.pending[s.head + s.count] = w;
    s.pending_batch[s.head + s.count] = batch;
    s.count++;
  endfunction

  function automatic void track_decide(inout track_t s, input int batch, input bit fold);
    if (s.decisions == 8) begin
      for (int i = 0; i < 7; i++) begin
        s.decision_batch[i] = s.decision_batch[i+1];
        s.decision_fold[i] = s.decision_fold[i+1];
      end
      s.decisions = 7;
    end
    s.decision_batch[s.decisions] = batch;
    s.decision_fold[s.decisions] = fold;
    s.decisions++;
  endfunction

  // The held word folds into the next batch only when its lowest address matches, and
  // the two outcomes write the same bytes, so both stay open until the stream decides.
  function automatic void track_step(input int t, input track_t s, output track_t first,
                                     output track_t second, output int ways);
    batch_t b;
    int     index;
    track_t other;
    index = s.next_batch;
    b = batches[t][index];
    s.next_batch++;
    s.head = 0;
    ways = 1;
    second = s;
    if (b.count == 0) begin
      if (s.held_valid) begin
        track_push(s, s.held, s.held_batch);
        s.held_valid = 1'b0;
      end
      first = s;
      return;
    end
    if (s.held_valid && s.held.addr == b.word[0].addr) begin
      other = s;
      track_push(s, fold_words(s.held, b.word[0]), index);
      for (int i = 1; i < b.count - 1; i++) track_push(s, b.word[i], index);
      if (b.count >= 2) begin
        s.held = b.word[b.count-1];
        s.held_batch = index;
      end else begin
        s.held_valid = 1'b0;
      end
      track_decide(s, index, 1'b1);
      track_push(other, other.held, other.held_batch);
      for (int i = 0; i < b.count - 1; i++) track_push(other, b.word[i], index);
      other.held = b.word[b.count-1];
      other.held_batch = index;
      track_decide(other, index, 1'b0);
      batches[t][index].fold_possible = 1'b1;
      first = s;
      second = other;
      ways = 2;
      return;
    end
    if (b.fold_possible) track_decide(s, index, 1'b0);
    if (s.held_valid) track_push(s, s.held, s.held_batch);
    for (int i = 0; i < b.count - 1; i++) track_push(s, b.word[i], index);
    s.held = b.word[b.count-1];
    s.held_valid = 1'b1;
    s.held_batch = index;
    first = s;
  endfunction

  function automatic bit track_finished(input int t, input track_t s);
    if (s.count != 0 || s.held_valid) return 1'b0;
    for (int i = s.next_batch; i < batches[t].size(); i++) begin
      if (batches[t][i].count != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void track_commit(input int t, inout track_t s);
    for (int i = 0; i < s.decisions; i++) begin
      batches[t][s.decision_batch[i]].fold_known = 1'b1;
      batches[t][s.decision_batch[i]].fold_taken = s.decision_fold[i];
    end
    s.decisions = 0;
  endfunction

  function automatic void sb_update_done(input int t);
    bit any_done;
    bit all_done;
    any_done = 1'b0;
    all_done = 1'b1;
    foreach (tracks[t][i]) begin
      if (track_finished(t, tracks[t][i])) any_done = 1'b1;
      else all_done = 1'b0;
    end
    tile_done[t] = any_done;
    tile_idle[t] = all_done;
  endfunction

  function automatic void sb_reset(input int t);
    track_t s;
    s = '0;
    batches[t] = {};
    sent_words[t] = {};
    tracks[t] = {};
    tracks[t].push_back(s);
    passed_upto[t] = -1;
    latency_scan[t] = 0;
    tile_done[t] = 1'b1;
    tile_idle[t] = 1'b1;
  endfunction

  function automatic void sb_add_batch(input int t, input int at_cycle);
    batch_t     b;
    batch_t     last;
    coal_word_t words [8];
    int         n;
    b = '0;
    merge_batch(in_addr[256*t +: 256], in_data[256*t +: 256], in_be[32*t +: 32],
                base_value[t], limit_value[t], words, n);
    for (int i = 0; i < 8; i++) b.word[i] = words[i];
    b.count = n;
    b.nulls = count_nulls(in_addr[256*t +: 256], in_be[32*t +: 32], base_value[t], limit_value[t]);
    b.updates = 8 - b.nulls;
    b.accept = at_cycle;
    b.passed = NEVER;
    b.first_sent = NEVER;
    b.judged = latency_judged[t];

    // A fold can happen at S6 before the stream shows it, so the counter bound counts it as open from here.
    if (n > 0 && batches[t].size() > 0) begin
      last = batches[t][batches[t].size() - 1];
      b.fold_possible = last.count > 0 && last.word[last.count - 1].addr == b.word[0].addr;
    end
    batches[t].push_back(b);
    batches_total++;
    if (t == watch_tile) watch_accept = at_cycle;
    sb_update_done(t);
  endfunction

  function automatic void sb_observe(input int t, input coal_word_t w, input int at_cycle);
    track_t work [$];
    track_t next [$];
    track_t x;
    track_t first;
    track_t second;
    int     ways;
    int     batch;
    bit     known;
    string  heads;
    batch = NEVER;
    work = tracks[t];
    heads = "";
    while (work.size() > 0) begin
      x = work.pop_front();
      if (x.count > 0) begin
        heads = {heads, " ", word_text(x.pending[x.head])};
        if (word_match(x.pending[x.head], w)) begin
          if (x.pending_batch[x.head] < batch) batch = x.pending_batch[x.head];
          x.head++;
          x.count--;
          known = 1'b0;
          foreach (next[i]) if (next[i] == x) known = 1'b1;
          if (!known) next.push_back(x);
        end
      end else if (x.next_batch < batches[t].size()) begin
        track_step(t, x, first, second, ways);
        work.push_back(first);
        if (ways == 2) work.push_back(second);
      end else if (x.held_valid) begin
        x.head = 0;
        track_push(x, x.held, x.held_batch);
        x.held_valid = 1'b0;
        work.push_back(x);
      end
    end
    if (next.size() == 0) begin
      if (heads == "") heads = " none";
      fail($sformatf("tile %0d sent word %s, expected%s", t, word_text(w), heads));
    end
    if (next.size() > 16) fail($sformatf("tile %0d leaves too many fold outcomes open", t));
    if (next.size() == 1) begin
      x = next[0];
      track_commit(t, x);
      next[0] = x;
    end
    tracks[t] = next;
    if (at_cycle - batches[t][batch].accept < FIRST_WORD_MIN) begin
      fail($sformatf("tile %0d word %s reached memory %0d cycles after its batch", t, word_text(w),
                     at_cycle - batches[t][batch].accept));
    end
    sent_words[t].push_back('{accept: batches[t][batch].accept, sent: at_cycle});
    for (int i = passed_upto[t] + 1; i <= batch; i++) batches[t][i].passed = at_cycle;
    if (batch > passed_upto[t]) passed_upto[t] = batch;
    if (batches[t][batch].first_sent == NEVER) batches[t][batch].first_sent = at_cycle;
    words_total++;
    if (t == watch_tile && watch_latency < 0 && watch_accept != NEVER) watch_latency = at_cycle - watch_accept;
    sb_update_done(t);
  endfunction

  // At the end of a drain the stream is complete, so an open fold is decided by it.
  function automatic void sb_collapse(input int t);
    track_t s;
    foreach (tracks[t][i]) begin
      if (track_finished(t, tracks[t][i])) begin
        s = tracks[t][i];
        track_commit(t, s);
        tracks[t] = {};
        tracks[t].push_back(s);
        sb_update_done(t);
        return;
      end
    end
    fail($sformatf("tile %0d stream is incomplete", t));
  endfunction

  // Latency of judged batches, in order of acceptance. Batches are judged only in phases in which no
  // beat meets another request at the arbiter, so each word is offered at its port at most
  // SWITCH_CYCLES after it leaves the tile, or one cycle sooner when it joins a row in the cycle of
  // the row's grant. A one-word batch whose word may fold into the next batch's first word is left out.
  function automatic void check_latency(input int t);
    batch_t b;
    int     latency;
    bit     folds_on;
    while (latency_scan[t] < batches[t].size()) begin
      b = batches[t][latency_scan[t]];
      folds_on = b.count == 1 && latency_scan[t] + 1 < batches[t].size() &&
                 batches[t][latency_scan[t] + 1].fold_possible;
      if (b.judged && b.count > 0 && !folds_on) begin
        latency = (b.first_sent == NEVER ? cycle : b.first_sent) - b.accept;
        if (latency > TILE_LATENCY_LIMIT + SWITCH_CYCLES) begin
          fail($sformatf("tile %0d batch accepted in cycle %0d has its first word at memory %0d cycles later, limit %0d",
                         t, b.accept, latency, TILE_LATENCY_LIMIT + SWITCH_CYCLES));
        end
        if (b.first_sent == NEVER) return;
        if (latency > latency_worst) latency_worst = latency;
        latency_count++;
      end
      latency_scan[t]++;
    end
  endfunction

  // Counter bounds from event windows against the clear and read windows
  function automatic void counter_bounds(input int t, input int index, input int rmin, input int rmax,
                                         output longint low, output longint high);
    int     cmin;
    int     cmax;
    int     emin;
    int     emax;
    int     weight;
    longint expected_words;
    cmin = clear_min[t][index-3];
    cmax = clear_max[t][index-3];
    low = 0;
    high = 0;
    if (index == REG_WORDS) begin
      expected_words = 0;
      foreach (sent_words[t][i]) begin
        emin = sent_words[t][i].accept + 1;
        emax = sent_words[t][i].sent;
        if (emin >= cmax && emax < rmin) low++;
        if (emax >= cmin && emin < rmax) high++;
      end
      foreach (batches[t][i]) if (batches[t][i].accept < rmax) expected_words += batches[t][i].count;
      if (expected_words > sent_words[t].size()) high += expected_words - sent_words[t].size();
      return;
    end
    foreach (batches[t][i]) begin
      emin = batches[t][i].accept + 1;
      emax = batches[t][i].passed;
      weight = 0;
      if (index == REG_UPDATES) weight = batches[t][i].updates;
      if (index == REG_NULLS) weight = batches[t][i].nulls;
      if (index == REG_FOLDS) begin
        if (batches[t][i].fold_known && batches[t][i].fold_taken) begin
          if (emin >= cmax && emax < rmin) low++;
          if (emax >= cmin && emin < rmax) high++;
        end else if (batches[t][i].fold_possible && !batches[t][i].fold_known) begin
          if (emax >= cmin && emin < rmax) high++;
        end
      end else begin
        if (emin >= cmax && emax < rmin) low += weight;
        if (emax >= cmin && emin < rmax) high += weight;
      end
    end
  endfunction

  // Register model

  function automatic void reset_core_model();
    model_reset_fall = core_fall;
    for (int t = 0; t < TILES; t++) begin
      ctrl_before[t] = ctrl_value[t];
      base_before[t] = base_value[t];
      limit_before[t] = limit_value[t];
      ctrl_value[t] = 32'd1;
      base_value[t] = 32'h0000_0000;
      limit_value[t] = 32'hffff_ffff;
      ctrl_check[t] = 1'b0;
      for (int c = 0; c < 4; c++) begin
        clear_min[t][c] = cycle;
        clear_max[t][c] = cycle;
      end
      sb_reset(t);
    end
    watch_accept = NEVER;
  endfunction

  function automatic logic [31:0] reset_value(input int index);
    if (index == REG_CTRL) return 32'd1;
    if (index == REG_LIMIT) return 32'hffff_ffff;
    return 32'd0;
  endfunction

  function automatic logic [31:0] model_value(input int t, input int index, input bit prior);
    if (index == REG_CTRL) return prior ? ctrl_before[t] : ctrl_value[t];
    if (index == REG_BASE) return prior ? base_before[t] : base_value[t];
    if (index == REG_LIMIT) return prior ? limit_before[t] : limit_value[t];
    return 32'd0;
  endfunction

  function automatic void check_tile_read(input int t, input int index, input logic [31:0] value,
                                          input int rmin, input int rmax);
    int          effect;
    bit          overlap;
    longint      low;
    longint      high;
    logic [31:0] prior;
    logic [31:0] cleared;
    effect = core_fall + 4;
    overlap = rmax >= effect - 1 && rmin <= effect + 1;
    if (index >= REG_UPDATES && index <= REG_NULLS) begin
      if (overlap) fail("a counter read crossed a core reset");
      counter_bounds(t, index, rmin, rmax, low, high);
      if (value < low || value > high) begin
        fail($sformatf("tile %0d register %0d reads %0d, expected %0d to %0d", t, index, value, low, high));
      end
      return;
    end
    if (!overlap) begin
      if (value != model_value(t, index, 1'b0)) begin
        fail($sformatf("tile %0d register %0d reads %h, expected %h", t, index, value,
                       model_value(t, index, 1'b0)));
      end
      return;
    end
    prior = model_reset_fall == core_fall ? model_value(t, index, 1'b1) : model_value(t, index, 1'b0);
    cleared = (index <= REG_LIMIT) ? reset_value(index) : 32'd0;
    if (value != prior && value != cleared) begin
      fail($sformatf("tile %0d register %0d reads %h across a core reset, expected %h or %h",
                     t, index, value, prior, cleared));
    end
  endfunction

  function automatic void check_status(input logic [31:0] value, input int rmin);
    bit all_idle;
    if (value[31:12] != 0) fail($sformatf("status reads %h, bits 31:12 must be 0", value));
    status_reads++;
    all_idle = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (last_busy[t] >= rmin - 2 || !tile_idle[t]) all_idle = 1'b0;
      else if (value[t]) fail($sformatf("status %h shows input buffer %0d not empty with tile %0d idle", value, t, t));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mem_valid_low_last[p] < rmin - 1 && mem_valid[p]) begin
        if (!value[8+p]) fail($sformatf("status %h shows port %0d FIFO empty while mem_valid stays high", value, p));
        status_set_checks++;
      end
      if (all_idle && value[8+p]) fail($sformatf("status %h shows port %0d FIFO not empty with every tile idle", value, p));
    end
  endfunction

  function automatic void check_read(input access_t a, input logic [31:0] value, input int rmin, input int rmax);
    int select;
    int index;
    select = a.addr[7:4];
    index = a.addr[3:0];
    if (a.expect_kind == EXPECT_EITHER) begin
      if (value != a.expect_a && value != a.expect_b) begin
        fail($sformatf("register %h reads %h, expected %h or %h", a.addr, value, a.expect_a, a.expect_b));
      end
      return;
    end
    if (select < TILES) check_tile_read(select, index, value, rmin, rmax);
    else if (a.addr == STATUS_ADDR) check_status(value, rmin);
    else if (value != 0) fail($sformatf("unused register %h reads %h", a.addr, value));
  endfunction

  function automatic void apply_write(input access_t a, input int rmin, input int rmax);
    int t;
    int index;
    t = a.addr[7:4];
    index = a.addr[3:0];
    if (t >= TILES) return;
    case (index)
      REG_CTRL: begin
        ctrl_value[t] = {31'd0, a.data[0]};
        if (!a.data[0]) begin
          ctrl_check[t] = 1'b1;
          ctrl_check_from[t] = cycle + 2;
        end
      end
      REG_BASE: base_value[t] = a.data;
      REG_LIMIT: limit_value[t] = a.data;
      REG_UPDATES, REG_WORDS, REG_FOLDS, REG_NULLS: begin
        clear_min[t][index-3] = rmin;
        clear_max[t][index-3] = rmax;
      end
      default: ;
    endcase
  endfunction

  // Register port driver, run at the falling edge of reg_clk

  function automatic void start_access();
    current = access_queue.pop_front();
    reg_req = 1'b1;
    reg_we = current.write;
    reg_addr = current.addr;
    reg_wdata = current.write ? current.data : $urandom;
    current_rmin = cycle - 1;
    current_wait = 0;
    current_acked = 1'b0;
    request_reg_cycle = reg_cycle;
    request_cycle = cycle;
    reg_state = REG_REQUEST;
    if (current.write && current.addr[7:4] < TILES && current.addr[3:0] == REG_CTRL) begin
      ctrl_check[current.addr[7:4]] = 1'b0;
    end
  endfunction

  // The interface gives the acknowledge edge only for a request that meets an idle front end
  // at the specified clocks, so the check is kept to those.
  function automatic void check_ack_timing();
    int  waited;
    bit  quiet;
    waited = reg_cycle - request_reg_cycle;
    quiet = request_reg_cycle - last_release_reg_cycle >= 6 && request_reg_cycle >= reg_rise + 8 &&
            core_rise != NEVER && core_rise + 14 <= request_cycle && core_fall < request_cycle &&
            period_ns > 0.880 && period_ns < 0.898;
    if (!quiet) return;
    if (current.addr[7:4] < TILES && waited != 5) begin
      fail($sformatf("reg_ack for register %h rose %0d edges after reg_req was sampled, expected 4", current.addr, waited - 1));
    end
    if (current.addr[7:4] >= TILES && waited != 4 && waited != 5) begin
      fail($sformatf("reg_ack for register %h rose %0d edges after reg_req was sampled, expected 3 or 4", current.addr, waited - 1));
    end
    ack_timing_checks++;
  endfunction

  function automatic void finish_access();
    last_acked = current_acked;
    last_release_reg_cycle = reg_cycle;
    last_release_cycle = cycle;
    reg_state = REG_IDLE;
    accesses_done++;
  endfunction

  function automatic void register_step();
    if (reg_reset_go && reg_rst_n) begin
      reg_rst_n = 1'b0;
      reg_fall = reg_cycle;
      reg_rise = NEVER;
      reg_reset_go = 1'b0;
    end else if (!reg_rst_n && reg_rise == NEVER && reg_cycle - reg_fall >= reg_length) begin
      reg_rst_n = 1'b1;
      reg_rise = reg_cycle;
    end
    if (reg_rise != NEVER && reg_cycle == reg_rise + 2 && reg_live_from == NEVER) reg_live_from = reg_cycle;

    // An access in flight is abandoned only once the front end is in reset, so reg_req is still
    // high in the first cycle of the reset and reg_ack must already be low.
    if (reg_in_reset(reg_cycle)) begin
      if (reg_ack !== 1'b0) fail("reg_ack is high during the register reset");
      if (reg_state != REG_IDLE) begin
        reg_req = 1'b0;
        finish_access();
      end
      return;
    end
    if (reg_cycle < reg_live_from || !reg_rst_n) return;

    case (reg_state)
      REG_IDLE: begin
        if (reg_ack) fail("reg_ack is high with no request");
      end
      REG_REQUEST: begin
        if (reg_ack) begin
          current_acked = 1'b1;
          check_ack_timing();
          last_rmin = current_rmin;
          last_rmax = cycle + 1;
          last_rdata = reg_rdata;
          if (current.write) begin
            if (reg_rdata != 0) fail($sformatf("reg_rdata is %h for a write", reg_rdata));
            apply_write(current, last_rmin, last_rmax);
          end else begin
            check_read(current, reg_rdata, last_rmin, last_rmax);
          end
          current_hold = current.hold;
          current_wait = 0;
          if (current_hold > 0) begin
            reg_state = REG_HOLD;
          end else begin
            reg_req = 1'b0;
            reg_state = REG_RELEASE;
          end
        end else if (++current_wait > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for register %h", current.addr));
        end
      end
      REG_HOLD: begin
        if (!reg_ack) fail("reg_ack fell while reg_req was still high");
        if (--current_hold == 0) begin
          reg_req = 1'b0;
          reg_state = REG_RELEASE;
        end
      end
      REG_RELEASE: begin
        if (!reg_ack) finish_access();
        else if (++current_wait > REG_TIMEOUT) fail($sformatf("reg_ack stays high for register %h", current.addr));
      end
      default: ;
    endcase

    if (reg_state == REG_IDLE && access_queue.size() > 0 && cycle >= reg_gate_cycle) start_access();
  endfunction

  // Ingress traffic

  function automatic logic [31:0] tile_address(input int t, input logic [28:0] offset);
    return {t[2:0], offset};
  endfunction

  function automatic logic [3:0] enable_bits(input int zero_chance);
    if (percent(zero_chance)) return 4'd0;
    return 4'($urandom_range(15, 1));
  endfunction

  function automatic void shuffle_lanes(inout logic [7:0][31:0] lane_addr);
    logic [31:0] swap;
    int          j;
    for (int i = 7; i > 0; i--) begin
      j = $urandom_range(i);
      swap = lane_addr[i];
      lane_addr[i] = lane_addr[j];
      lane_addr[j] = swap;
    end
  endfunction

  // A batch with a set number of words, taken in turn from the tile's count list. Each of its addresses
  // has a live lane, and every other lane repeats one of them, live or null, with the null lanes just
  // below the live lanes of their address.
  function automatic void make_counted_batch(input int t);
    logic [7:0][31:0] lane_addr;
    logic [7:0]       lane_null;
    logic [28:0]      base;
    int               stride;
    int               words;
    int               target;
    int               lane;
    int               live [8];
    int               nulls [8];
    int               order [$];
    words = count_list[t][count_next[t] % count_list[t].size()];
    count_next[t]++;
    base = 29'($urandom_range(29'h1fff_ff00));
    stride = $urandom_range(3, 1);
    for (int w = 0; w < 8; w++) begin
      live[w] = w < words ? 1 : 0;
      nulls[w] = 0;
      order.push_back(w);
    end
    for (int extra = words; extra < 8; extra++) begin
      target = words == 0 ? $urandom_range(7) : $urandom_range(words - 1);
      if (words == 0 || percent(50)) nulls[target]++;
      else live[target]++;
    end
    order.shuffle();

    lane = 0;
    foreach (order[i]) begin
      for (int k = 0; k < nulls[order[i]] + live[order[i]]; k++) begin
        lane_addr[lane] = tile_address(t, base + 29'(order[i] * stride));
        lane_null[lane] = k < nulls[order[i]];
        lane++;
      end
    end
    for (int l = 0; l < 8; l++) begin
      in_addr[256*t + 32*l +: 32] = lane_addr[l];
      in_data[256*t + 32*l +: 32] = $urandom;
      in_be[32*t + 4*l +: 4] = lane_null[l] ? 4'd0 : 4'($urandom_range(15, 1));
    end
  endfunction

  // A batch of the word count at the given place in the tile's list, with that many distinct random
  // addresses and every lane live, the spare lanes repeating them. A count of zero gives a batch with
  // every enable clear.
  function automatic void make_listed_batch(input int t, input int index);
    logic [7:0][31:0] lane_addr;
    logic [31:0]      chosen [$];
    logic [31:0]      pick;
    int               words;
    bit               repeated;
    words = count_list[t][index % count_list[t].size()];
    while (chosen.size() < (words == 0 ? 1 : words)) begin
      pick = tile_address(t, 29'($urandom));
      repeated = 1'b0;
      foreach (chosen[i]) if (chosen[i] == pick) repeated = 1'b1;
      if (!repeated) chosen.push_back(pick);
    end
    for (int l = 0; l < 8; l++) begin
      lane_addr[l] = l < chosen.size() ? chosen[l] : chosen[$urandom_range(chosen.size() - 1)];
    end
    shuffle_lanes(lane_addr);
    for (int l = 0; l < 8; l++) begin
      in_addr[256*t + 32*l +: 32] = lane_addr[l];
      in_data[256*t + 32*l +: 32] = $urandom;
      in_be[32*t + 4*l +: 4] = words == 0 ? 4'd0 : 4'($urandom_range(15, 1));
    end
  endfunction

  // A batch of the next listed word count whose last address is repeated in lanes 6 and 7, with lane 6
  // enabling byte 3 alone. The other words sit in the lowest lanes and the lanes between are null. A
  // count of eight uses every lane once, and a count of zero nulls every lane.
  function automatic void make_paired_batch(input int t);
    logic [28:0] base;
    int          words;
    int          slot;
    words = count_list[t][count_next[t] % count_list[t].size()];
    count_next[t]++;
    base = 29'($urandom_range(29'h1fff_ff00));
    for (int l = 0; l < 8; l++) begin
      slot = (words < 8 && l >= 6) ? words - 1 : l;
      in_addr[256*t + 32*l +: 32] = tile_address(t, base + 29'(slot < 0 ? l : slot));
      in_data[256*t + 32*l +: 32] = $urandom;
      if (words == 0 || (l >= words - 1 && l < 6)) in_be[32*t + 4*l +: 4] = 4'd0;
      else if (words < 8 && l == 6) in_be[32*t + 4*l +: 4] = 4'b1000;
      else in_be[32*t + 4*l +: 4] = 4'($urandom_range(15, 1));
    end
  endfunction

  function automatic void make_batch(input int t);
    logic [7:0][31:0] lane_addr;
    logic [28:0]      base;
    int               stride;
    int               kind;
    int               zero_chance;
    bit               single;
    kind = gen_kind[t];
    if (kind == GEN_COUNT) begin
      make_counted_batch(t);
      return;
    end
    if (kind == GEN_LISTED) begin
      make_listed_batch(t, count_next[t]);
      count_next[t]++;
      return;
    end
    if (kind == GEN_TIMED) begin
      make_listed_batch(t, cycle);
      return;
    end
    if (kind == GEN_PAIRED) begin
      make_paired_batch(t);
      return;
    end
    if (kind == GEN_WINDOW) begin
      count_list[t] = '{window_size[t]};
      make_listed_batch(t, 0);
      return;
    end
    zero_chance = 0;
    if (kind == GEN_RANDOM) begin
      zero_chance = 10;
      case ($urandom_range(3))
        0: kind = GEN_WORKLOAD;
        1: kind = GEN_DISTINCT;
        2: kind = GEN_ONE;
        default: kind = GEN_POOL;
      endcase
      base = 29'h1000 + 29'($urandom_range(29'h3f0));
    end else begin
      base = 29'($urandom_range(29'h1fff_ff00));
    end
    if (kind == GEN_POOL && zero_chance == 0) zero_chance = 15;

    // Runs of one-word batches to the highest pool address, so a folded word meets the next batch
    single = kind == GEN_POOL && percent(30);
    stride = $urandom_range(3, 1);
    for (int l = 0; l < 8; l++) begin
      case (kind)
        GEN_WORKLOAD: lane_addr[l] = tile_address(t, base + (percent(20) ? 29'd1 : 29'd0));
        GEN_DISTINCT: lane_addr[l] = tile_address(t, base + 29'(l * stride));
        GEN_FOUR: lane_addr[l] = tile_address(t, base + 29'((l / 2) * stride));
        GEN_ONE: lane_addr[l] = tile_address(t, base);
        default: lane_addr[l] = single ? pool[t][3] : pool[t][$urandom_range(3)];
      endcase
    end
    if (kind == GEN_DISTINCT || kind == GEN_FOUR) shuffle_lanes(lane_addr);
    for (int l = 0; l < 8; l++) begin
      in_addr[256*t + 32*l +: 32] = lane_addr[l];
      in_data[256*t + 32*l +: 32] = $urandom;
      in_be[32*t + 4*l +: 4] = enable_bits(zero_chance);
    end
  endfunction

  function automatic void take_beat(input int p, inout bit [TILES-1:0] tile_seen);
    coal_word_t w;
    int         t;
    t = mem_addr[128*p + 29 +: 3];
    if (tile_seen[t]) fail($sformatf("tile %0d has two beats accepted in one cycle", t));
    tile_seen[t] = 1'b1;
    port_beats[t][p]++;
    last_beat[t] = cycle;
    if (port_logging) begin
      port_log_tile[p].push_back(t);
      port_log_words[p].push_back($countones(mem_word_valid[4*p +: 4]));
    end
    if (cycle >= window_from && cycle < window_to) window_beats[p]++;
    for (int s = 0; s < 4; s++) begin
      if (mem_word_valid[4*p + s]) begin
        w.addr = mem_addr[32*(4*p + s) +: 32];
        w.data = mem_data[32*(4*p + s) +: 32];
        w.be = mem_be[4*(4*p + s) +: 4];
        if (w.addr[31:29] != t[2:0]) fail($sformatf("port %0d beat mixes words of tiles %0d and %0d", p, t, w.addr[31:29]));
        if (cycle >= window_from && cycle < window_to) window_words[p]++;
        sb_observe(t, w, cycle);
      end
    end
  endfunction

  function automatic void window_clear();
    for (int t = 0; t < TILES; t++) begin
      window_size[t] = 0;
      words_taken_cycle[t] = cycle;
      for (int i = 0; i < 3; i++) tile_taken[t][i] = 0;
    end
    for (int i = 0; i < 3; i++) cycle_taken[i] = 0;
  endfunction

  // Each tile's room is the least of 8, 16 less its last three accepted batches, and 64 less the words
  // accepted in the last three cycles and the sizes already drawn in this one. A draw takes the whole
  // room with window_full_chance percent, or else a size from zero up to it. With window_gap set, a
  // tile whose last words were accepted that many cycles ago draws first and takes at least one word.
  function automatic void window_sizes();
    int order [$];
    int late [$];
    int given;
    int room;
    given = 0;
    for (int t = 0; t < TILES; t++) order.push_back(t);
    order.shuffle();
    if (window_gap > 0) begin
      foreach (order[i]) if (cycle - words_taken_cycle[order[i]] >= window_gap) late.push_back(order[i]);
      foreach (order[i]) if (cycle - words_taken_cycle[order[i]] < window_gap) late.push_back(order[i]);
      order = late;
    end
    foreach (order[i]) begin
      room = 8;
      if (16 - tile_taken[order[i]].sum() < room) room = 16 - tile_taken[order[i]].sum();
      if (64 - cycle_taken.sum() - given < room) room = 64 - cycle_taken.sum() - given;
      window_size[order[i]] = percent(window_full_chance) ? room : $urandom_range(room);
      if (window_gap > 0 && cycle - words_taken_cycle[order[i]] >= window_gap && room > 0 &&
          window_size[order[i]] == 0) begin
        window_size[order[i]] = 1;
      end
      given += window_size[order[i]];
    end
  endfunction

  function automatic void window_history();
    int words;
    words = 0;
    for (int t = 0; t < TILES; t++) begin
      if (!accepted_now[t]) continue;
      words += window_size[t];
      if (window_size[t] > 0) words_taken_cycle[t] = cycle;
      tile_taken[t][2] = tile_taken[t][1];
      tile_taken[t][1] = tile_taken[t][0];
      tile_taken[t][0] = window_size[t];
    end
    cycle_taken[2] = cycle_taken[1];
    cycle_taken[1] = cycle_taken[0];
    cycle_taken[0] = words;
  endfunction

  // Core clock domain, run at the falling edge of clk
  function automatic void core_step();
    bit [TILES-1:0] tile_seen;
    logic [3:0]     slots;
    bit             live;

    if (core_reset_go && rst_n) begin
      rst_n = 1'b0;
      core_fall = cycle;
      core_rise = NEVER;
      core_reset_go = 1'b0;
    end else if (!rst_n && core_rise == NEVER && cycle - core_fall >= core_length &&
                 !(powering_up && reg_rise == NEVER)) begin
      rst_n = 1'b1;
      core_rise = cycle;
      powering_up = 1'b0;
    end
    if (cycle == core_fall + 4) reset_core_model();
    if (core_rise != NEVER && cycle == core_rise + 4 && core_live_from == NEVER) core_live_from = cycle;
    live = cycle >= core_live_from;
    if (cycle >= watchdog_cycles) fail("watchdog");

    // Outputs in reset
    if (core_in_reset(cycle)) begin
      if (in_ready !== 8'h00) fail($sformatf("in_ready is %b during the core reset", in_ready));
      if (mem_valid !== 4'h0) fail($sformatf("mem_valid is %b during the core reset", mem_valid));
    end

    // Memory port rules
    if (live && !core_in_reset(cycle)) begin
      for (int p = 0; p < PORTS; p++) begin
        slots = mem_word_valid[4*p +: 4];
        if (mem_valid[p] && slots != 4'b0001 && slots != 4'b0011 && slots != 4'b0111 && slots != 4'b1111) begin
          fail($sformatf("port %0d mem_word_valid is %b", p, slots));
        end
        if (!mem_valid[p] && slots != 4'b0000) fail($sformatf("port %0d mem_word_valid is %b with mem_valid low", p, slots));
        if (last_valid[p] && !last_ready[p] && !core_in_reset(cycle - 1)) begin
          if (!mem_valid[p]) fail($sformatf("port %0d dropped mem_valid without mem_ready", p));
          if (mem_word_valid[4*p +: 4] != last_word_valid[4*p +: 4] || mem_addr[128*p +: 128] != last_addr[128*p +: 128] ||
              mem_data[128*p +: 128] != last_data[128*p +: 128] || mem_be[16*p +: 16] != last_be[16*p +: 16]) begin
            fail($sformatf("port %0d changed its beat while stalled", p));
          end
        end
      end
    end

    // Memory side ready and accepted beats
    // A held-off port can be given a set number of beats, one a cycle while mem_valid is high.
    for (int p = 0; p < PORTS; p++) begin
      if (ready_beats[p] > 0 && mem_valid[p]) begin
        mem_ready[p] = 1'b1;
        ready_beats[p]--;
      end else begin
        mem_ready[p] = cycle >= ready_block_until[p] && percent(ready_percent[p]);
      end
    end
    tile_seen = '0;
    if (live && !core_in_reset(cycle)) begin
      for (int p = 0; p < PORTS; p++) if (mem_valid[p] && mem_ready[p]) take_beat(p, tile_seen);
    end

    // Once the watched tile's first beat after the hold is taken, the next one is waiting at some port.
    if (handover_tile >= 0 && !tile_done[handover_tile]) begin
      if (last_beat[handover_tile] == cycle) handover_beats++;
      else if (handover_beats > 0) fail($sformatf("tile %0d had no beat taken after %0d in a row, with its next beat at a port",
                                                  handover_tile, handover_beats));
    end

    // Windowed sources draw their sizes together, the tiles in a random order, within eight words a
    // batch, 16 over a tile's last four accepted batches and 64 over the last four cycles.
    if (live && gen_kind[0] == GEN_WINDOW) window_sizes();

    // Ingress
    for (int t = 0; t < TILES; t++) begin
      if (accepted_now[t]) presented[t] = 1'b0;
      accepted_now[t] = 1'b0;

      // A timed source replaces its offer every cycle, taken or not, so its load follows the cycle number.
      if ((!presented[t] || gen_kind[t] == GEN_TIMED || gen_kind[t] == GEN_WINDOW) && live && gen_kind[t] != GEN_IDLE && gen_left[t] != 0 &&
          cycle >= gen_from[t] && percent(gen_rate[t])) begin
        make_batch(t);
        presented[t] = 1'b1;
        if (gen_left[t] > 0) gen_left[t]--;
      end else if (!presented[t] && scramble_idle) begin
        in_addr[256*t +: 32] = $urandom;
        in_be[32*t +: 32] = $urandom;
      end
      in_valid[t] = presented[t];
      if (presented[t] && in_ready[t] && !core_in_reset(cycle)) begin
        accepted_now[t] = 1'b1;
        sb_add_batch(t, cycle);
        if (cycle >= window_from && cycle < window_to) window_accepts[t]++;
      end
      if (cycle >= window_from && cycle < window_to && !in_ready[t]) window_stalls[t]++;
      if (ctrl_check[t] && cycle >= ctrl_check_from[t] && in_ready[t]) begin
        fail($sformatf("tile %0d in_ready is high with CTRL bit 0 clear", t));
      end
    end

    if (gen_kind[0] == GEN_WINDOW) window_history();

    // Read-return bus
    if (live) begin
      if (rr_out_valid !== rr_pipe_valid[7]) fail($sformatf("rr_out_valid is %b, expected %b", rr_out_valid, rr_pipe_valid[7]));
      if (rr_pipe_valid[7] && rr_out_data !== rr_pipe_data[7]) fail("rr_out_data differs from rr_in_data eight cycles earlier");
      if (!rr_out_valid && cycle > core_live_from && !core_in_reset(cycle - 1) && rr_out_data !== rr_last_data) begin
        fail("rr_out_data changed while rr_out_valid was low");
      end
    end
    rr_last_data = rr_out_data;
    case (rr_mode)
      RR_TOGGLE: begin
        rr_in_valid = 1'b1;
        rr_in_data = ~rr_in_data;
      end
      RR_RANDOM: begin
        rr_in_valid = percent(50);
        for (int i = 0; i < 8; i++) rr_in_data[32*i +: 32] = $urandom;
      end
      default: rr_in_valid = 1'b0;
    endcase
    if (core_in_reset(cycle)) begin
      rr_pipe_valid = '0;
    end else begin
      for (int i = 7; i > 0; i--) if (rr_pipe_valid[i-1]) rr_pipe_data[i] = rr_pipe_data[i-1];
      if (rr_in_valid) rr_pipe_data[0] = rr_in_data;
      rr_pipe_valid = {rr_pipe_valid[6:0], rr_in_valid};
    end

    // Bookkeeping for counter and status checks
    for (int t = 0; t < TILES; t++) begin
      if (tile_done[t]) begin
        for (int i = passed_upto[t] + 1; i < batches[t].size(); i++) batches[t][i].passed = cycle + 8;
        passed_upto[t] = batches[t].size() - 1;
      end
      if (!tile_idle[t]) last_busy[t] = cycle;
      check_latency(t);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!mem_valid[p]) mem_valid_low_last[p] = cycle;
      else if (cycle >= window_from && cycle < window_to) window_valid[p]++;
    end
    last_valid = mem_valid;
    last_ready = mem_ready;
    last_word_valid = mem_word_valid;
    last_addr = mem_addr;
    last_data = mem_data;
    last_be = mem_be;
  endfunction

  always @(negedge clk) if (started) core_step();
  always @(negedge reg_clk) if (started) register_step();

  // Test sequencing helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_reg_cycles(input int n);
    repeat (n) @(posedge reg_clk);
  endtask

  task automatic power_up(input int core_cycles, input int reg_cycles);
    core_length = core_cycles;
    reg_length = reg_cycles;
    wait (core_live_from != NEVER && reg_live_from != NEVER);
    wait_cycles(2);
  endtask

  task automatic core_reset(input int length);
    core_length = length;
    core_reset_go = 1'b1;
    wait (core_reset_go == 1'b0);
  endtask

  task automatic reg_reset(input int length);
    reg_length = length;
    reg_reset_go = 1'b1;
    wait (reg_reset_go == 1'b0);
  endtask

  task automatic wait_core_reset_end();
    wait (core_rise != NEVER && cycle >= core_rise + 4);
  endtask

  task automatic wait_reg_reset_end();
    wait (reg_rise != NEVER && reg_cycle >= reg_rise + 2);
  endtask

  task automatic post(input bit write, input logic [7:0] addr, input logic [31:0] data,
                      input int expect_kind = EXPECT_MODEL, input logic [31:0] expect_a = 0,
                      input logic [31:0] expect_b = 0);
    access_t a;
    a.write = write;
    a.addr = addr;
    a.data = data;
    a.hold = hold_override >= 0 ? hold_override : $urandom_range(2);
    a.expect_kind = expect_kind;
    a.expect_a = expect_a;
    a.expect_b = expect_b;
    access_queue.push_back(a);
    accesses_posted++;
  endtask

  task automatic reg_wait();
    wait (accesses_done == accesses_posted);
  endtask

  function automatic logic [7:0] tile_reg(input int t, input int index);
    return {t[3:0], index[3:0]};
  endfunction

  task automatic start_traffic(input int t, input int kind, input int rate, input int count);
    gen_rate[t] = rate;
    gen_left[t] = count;
    gen_kind[t] = kind;
  endtask

  function automatic bit any_presented();
    for (int t = 0; t < TILES; t++) if (presented[t]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic stop_traffic();
    for (int t = 0; t < TILES; t++) gen_kind[t] = GEN_IDLE;
    while (any_presented()) @(posedge clk);
  endtask

  task automatic set_ready(input int chance);
    for (int p = 0; p < PORTS; p++) ready_percent[p] = chance;
  endtask

  task automatic open_window(input int from, input int length);
    for (int t = 0; t < TILES; t++) begin
      window_accepts[t] = 0;
      window_stalls[t] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      window_beats[p] = 0;
      window_words[p] = 0;
      window_valid[p] = 0;
    end
    window_from = from;
    window_to = from + length;
  endtask

  // Every expected word must reach memory, including the last held word of each tile.
  task automatic drain();
    int  deadline;
    bit  done;
    string missing;
    stop_traffic();
    set_ready(100);
    deadline = cycle + DRAIN_TIMEOUT;
    done = 1'b0;
    while (!done) begin
      @(posedge clk);
      done = 1'b1;
      missing = "";
      for (int t = 0; t < TILES; t++) begin
        if (!tile_done[t]) begin
          done = 1'b0;
          missing = {missing, $sformatf(" %0d", t)};
        end
      end
      if (!done && cycle > deadline) fail($sformatf("tiles%s did not send every expected word", missing));
    end
    wait_cycles(40);
    for (int t = 0; t < TILES; t++) sb_collapse(t);
  endtask

  task automatic read_counters(input int t);
    for (int index = REG_UPDATES; index <= REG_NULLS; index++) post(1'b0, tile_reg(t, index), 32'd0);
  endtask

  // Reads spread over a traffic phase, checked against the bounds of the model
  task automatic background_reads(input bit counters);
    background_running++;
    while (!background_stop) begin
      if (counters && percent(70)) post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_NULLS, REG_UPDATES)), 32'd0);
      else if (percent(50)) post(1'b0, STATUS_ADDR, 32'd0);
      else post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_LIMIT)), 32'd0);
      reg_wait();
      wait_reg_cycles($urandom_range(3));
    end
    background_running--;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    wait (background_running == 0);
    background_stop = 1'b0;
  endtask

  // Region bounds that leave every address of the tile inside, and differ from the reset values
  function automatic logic [31:0] open_base(input int t);
    if (t == 0) return 32'h0000_0000;
    return {t[2:0], 29'd0} - 32'($urandom_range(16, 1));
  endfunction

  function automatic logic [31:0] open_limit(input int t);
    if (t == 7) return 32'hffff_ffff;
    return {t[2:0], 29'h1fff_ffff} + 32'($urandom_range(16, 1));
  endfunction

  function automatic int marker_index(input int t);
    return t == 7 ? REG_BASE : REG_LIMIT;
  endfunction

  function automatic logic [31:0] marker_value(input int t);
    return t == 7 ? open_base(t) : open_limit(t);
  endfunction

  task automatic report_window(input string label);
    for (int t = 0; t < TILES; t++) begin
      $display("%s tile %0d accepted %0d batches in %0d cycles, in_ready low %0d cycles", label, t,
               window_accepts[t], window_to - window_from, window_stalls[t]);
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("%s port %0d took %0d beats with %0d words, mem_valid high %0d cycles", label, p,
               window_beats[p], window_words[p], window_valid[p]);
    end
  endtask

  task automatic require_full_rate(input int t);
    if (window_accepts[t] != window_to - window_from) begin
      fail($sformatf("tile %0d accepted %0d batches in %0d cycles, below one a cycle", t,
                     window_accepts[t], window_to - window_from));
    end
  endtask

  // Batches of set word counts from four tiles at a time, so that each beat finds a free port at once.
  // Every batch is held to the latency limit at the memory side, and each pattern that averages four
  // words or fewer must keep one batch a cycle.
  task automatic count_pattern(input int group, input string pattern, input int kind, input int cycles);
    int counts [$];
    int total;
    counts = {};
    total = 0;
    for (int k = 0; k < pattern.len(); k++) begin
      counts.push_back(pattern[k] - "0");
      total += counts[k];
    end
    set_ready(100);
    for (int t = 4 * group; t < 4 * group + 4; t++) begin
      latency_judged[t] = 1'b1;
      count_list[t] = counts;
      count_next[t] = t;
      start_traffic(t, kind, 100, -1);
    end
    open_window(cycle + 20, cycles);
    wait (cycle >= window_to);
    drain();
    for (int t = 4 * group; t < 4 * group + 4; t++) begin
      latency_judged[t] = 1'b0;
      if (total <= 4 * counts.size()) require_full_rate(t);
    end
  endtask

  task automatic count_phase(input int cycles);
    // word counts of successive batches, a digit each
    string patterns [8] = '{"4", "80", "8800", "525", "813", "8", "8834888", "8838"};
    for (int group = 0; group < 2; group++) begin
      foreach (patterns[i]) count_pattern(group, patterns[i], GEN_COUNT, cycles);

      // Lane 6 enabling byte 3 alone is still a live lane, so lane 7 repeats its word. The list averages
      // under four words a batch, and when its second seven-word batch is in S2 the whole pipeline holds
      // 43 words against the limit of 44, so counting lane 7 as a word of its own drops in_ready.
      count_pattern(group, "871078100", GEN_PAIRED, cycles);
    end
    $display("counted batches: %0d judged, first word at memory at most %0d cycles after acceptance, limit %0d",
             latency_count, latency_worst, TILE_LATENCY_LIMIT + SWITCH_CYCLES);
  endtask

  // All eight tiles offer their lists of word counts with in_valid high and every mem_ready high. A listed
  // source moves to its next count when a batch is taken, a timed one takes the count at the cycle number.
  task automatic load_phase(input string label, input int kind, input int cycles, output real lowest,
                            output real words_per_beat);
    int  beats;
    int  words;
    real rate;
    set_ready(100);
    for (int t = 0; t < TILES; t++) begin
      count_next[t] = 0;
      start_traffic(t, kind, 100, -1);
    end
    open_window(cycle + 80, cycles);
    wait (cycle >= window_to);
    drain();
    beats = 0;
    words = 0;
    for (int p = 0; p < PORTS; p++) begin
      beats += window_beats[p];
      words += window_words[p];
    end
    lowest = 1.0;
    for (int t = 0; t < TILES; t++) begin
      rate = real'(window_accepts[t]) / real'(cycles);
      if (rate < lowest) lowest = rate;
    end
    words_per_beat = real'(words) / real'(beats);
    $display("%s: lowest tile %0.4f batches a cycle, %0.3f words a beat, %0.3f words a cycle", label, lowest,
             words_per_beat, real'(words) / real'(cycles));
  endtask

  // Each tile repeats its list from the same cycle on and must take one batch a cycle.
  task automatic list_phase(input string label, input int cycles);
    real lowest;
    real words_per_beat;
    load_phase(label, GEN_LISTED, cycles, lowest, words_per_beat);
    for (int t = 0; t < TILES; t++) require_full_rate(t);
  endtask

  // The same with counts set by the cycle number
  task automatic timed_phase(input string label, input int cycles);
    real lowest;
    real words_per_beat;
    load_phase(label, GEN_TIMED, cycles, lowest, words_per_beat);
    for (int t = 0; t < TILES; t++) require_full_rate(t);
  endtask

  // Light tiles whose one-word batches come six cycles apart beside tiles 0 to 3 at 14 words a cycle
  function automatic void lone_lists_six();
    set_lists('{"434343", "343434", "434343", "343434", "100000", "010000", "000100", "000010"});
  endfunction

  // Tile 4's one-word batch every gap cycles in place of a word of tiles 0 to 3, 16 words a cycle
  function automatic void lone_lists_apart(input int gap);
    for (int t = 0; t < TILES; t++) count_list[t] = {};
    for (int c = 0; c < 4 * gap; c++) begin
      for (int t = 0; t < 4; t++) count_list[t].push_back(c == gap * t ? 3 : 4);
      count_list[4].push_back(c % gap == 0 ? 1 : 0);
      for (int t = 5; t < TILES; t++) count_list[t].push_back(0);
    end
  endfunction

  // Tiles 4 to 7 each send a one-word batch every gap cycles, at the given offsets. Tiles 0 to 3 give
  // up one word for each of those, in turn, and one more every spare cycles, so that the eight tiles
  // send 16 words a cycle less one word every spare cycles.
  function automatic void lone_lists_spread(input int gap, input int offsets [4], input int spare);
    int length;
    int give;
    length = 4 * gap * spare;
    for (int t = 0; t < TILES; t++) count_list[t] = {};
    for (int c = 0; c < length; c++) begin
      give = c % spare == 0 ? 1 : 0;
      for (int t = 4; t < TILES; t++) begin
        count_list[t].push_back(c % gap == offsets[t - 4] ? 1 : 0);
        give += count_list[t][c];
      end
      for (int t = 0; t < 4; t++) count_list[t].push_back((t - c % 4 + 4) % 4 < give ? 3 : 4);
    end
  endfunction

  function automatic void set_lists(input string lists [TILES]);
    for (int t = 0; t < TILES; t++) begin
      count_list[t] = {};
      for (int k = 0; k < lists[t].len(); k++) count_list[t].push_back(lists[t][k] - "0");
    end
  endfunction

  // Random lists of four counts, each tile at most 16 words and the eight together at most 64. The
  // draws nearly always exceed 64 before they are cut back, so most lists fill the ports exactly.
  function automatic void random_lists(output string text);
    int total;
    int t;
    int k;
    total = 0;
    for (int u = 0; u < TILES; u++) begin
      count_list[u] = {};
      for (int i = 0; i < 4; i++) count_list[u].push_back($urandom_range(8));
      while (count_list[u].sum() > 16) begin
        k = $urandom_range(3);
        if (count_list[u][k] > 0) count_list[u][k]--;
      end
      total += count_list[u].sum();
    end
    while (total > 64) begin
      t = $urandom_range(TILES - 1);
      k = $urandom_range(3);
      if (count_list[t][k] > 0) begin
        count_list[t][k]--;
        total--;
      end
    end
    text = "";
    for (int u = 0; u < TILES; u++) begin
      text = {text, " "};
      foreach (count_list[u][i]) text = {text, $sformatf("%0d", count_list[u][i])};
    end
  endfunction

  // Uneven loads of at most 16 words a cycle, which the ports carry only with few partial beats
  task automatic listed_loads();
    string lists;
    set_lists('{"0808", "0051", "0000", "0000", "6110", "0000", "0082", "8503"});
    list_phase("case A", 400);
    set_lists('{"0000", "2820", "4080", "0000", "8040", "0318", "1407", "0000"});
    list_phase("case B", 400);
    for (int round = 0; round < 6; round++) begin
      random_lists(lists);
      $display("random lists%s", lists);
      list_phase($sformatf("random %0d", round), 300);
    end
    lone_lists_six();
    timed_phase("lone words six apart", 400);
    lone_lists_apart(8);
    timed_phase("lone words eight apart", 400);
    lone_lists_spread(10, '{0, 2, 5, 7}, 1);
    timed_phase("lone words ten apart", 400);
    lone_lists_spread(11, '{0, 3, 5, 8}, 1);
    timed_phase("lone words eleven apart", 400);
    lone_lists_apart(16);
    timed_phase("lone words sixteen apart", 400);
    window_phase("random sizes in every window", WINDOW_CYCLES);
  endtask

  // Sizes drawn afresh every cycle up to 64 words in every four cycles, so that the eight tiles send
  // nearly 16 words a cycle in no repeating pattern
  task automatic window_phase(input string label, input int cycles);
    real lowest;
    real words_per_beat;
    window_clear();
    load_phase(label, GEN_WINDOW, cycles, lowest, words_per_beat);
    for (int t = 0; t < TILES; t++) require_full_rate(t);
  endtask

  // One load set by the cycle number, reported per tile. A shortfall is collected rather than failed at
  // once, so that one run gives the figures of every case.
  task automatic timed_case(input string name, inout string short);
    load_case(name, GEN_TIMED, LOAD_CYCLES, short);
  endtask

  task automatic load_case(input string name, input int kind, input int cycles, inout string short);
    real lowest;
    real words_per_beat;
    bit  full;
    window_clear();
    load_phase({"case ", name}, kind, cycles, lowest, words_per_beat);
    full = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      $display("case %s tile %0d accepted %0d batches in %0d cycles (%0.4f a cycle), in_ready low %0d cycles",
               name, t, window_accepts[t], cycles, real'(window_accepts[t]) / real'(cycles),
               window_stalls[t]);
      if (window_accepts[t] != cycles) full = 1'b0;
    end
    if (!full) short = {short, short == "" ? " " : ", ", $sformatf("%s at %0.5f", name, lowest)};
    $display("FIGURE loads_%s_batches_per_cycle %0.4f", name.tolower(), lowest);
    $display("FIGURE loads_%s_words_per_beat %0.3f", name.tolower(), words_per_beat);
  endtask

  // Runs

  task automatic run_workload();
    real    lowest;
    real    rate;
    power_up(10, 10);
    rr_mode = RR_TOGGLE;
    scramble_idle = 1'b0;
    set_ready(100);
    for (int t = 0; t < TILES; t++) start_traffic(t, GEN_WORKLOAD, 100, -1);
    open_window(cycle + 120, 1500);
    fork
      background_reads(1'b1);
    join_none
    wait (cycle >= window_to);
    stop_background();
    drain();
    for (int t = 0; t < TILES; t += 7) read_counters(t);
    reg_wait();

    report_window("workload");
    lowest = 1.0;
    for (int t = 0; t < TILES; t++) begin
      rate = real'(window_accepts[t]) / real'(window_to - window_from);
      if (rate < lowest) lowest = rate;
    end
    $display("FIGURE batches_per_cycle %0.4f", lowest);
    $display("FIGURE words_per_batch %0.4f", real'(words_total) / real'(batches_total));
    for (int t = 0; t < TILES; t++) require_full_rate(t);
  endtask

  // Port 0 is held off while one tile sends 64 words, so its beats fill the FIFOs of ports 0 to 3 in
  // turn and the rest wait in its input buffer. When port 0 takes beats again, each beat after the first
  // is at the head of its FIFO by the time the one before it is taken, so the tile must have a beat taken
  // in every cycle until its words are all out.
  task automatic handover_phase(input int t);
    drain();
    ready_block_until[0] = NEVER;
    start_traffic(t, GEN_DISTINCT, 100, 8);
    while (presented[t] || gen_left[t] != 0) @(posedge clk);
    wait_cycles(60);
    handover_tile = t;
    handover_beats = 0;
    ready_block_until[0] = cycle + 1;
    wait (tile_done[t]);
    $display("handover: tile %0d had %0d beats taken in a row after port 0's hold", t, handover_beats);
    handover_tile = -1;
    drain();
  endtask

  task automatic run_order();
    int block_port;
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    for (int t = 0; t < TILES; t++) begin
      pool[t][0] = tile_address(t, 29'h100);
      pool[t][1] = tile_address(t, 29'h101);
      pool[t][2] = tile_address(t, 29'h180);
      pool[t][3] = tile_address(t, 29'h1ff);
      start_traffic(t, GEN_POOL, 80, -1);
    end
    ready_percent = '{90, 55, 35, 75};
    fork
      background_reads(1'b1);
    join_none

    // A port held off long enough that a status read falls inside the stall
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(140);
      block_port = phase % PORTS;
      ready_block_until[block_port] = cycle + 100;
      wait_cycles(20);
      post(1'b0, STATUS_ADDR, 32'd0);
      wait_cycles(80);
    end
    stop_background();
    drain();
    set_ready(100);
    handover_phase($urandom_range(3));
    handover_phase($urandom_range(7, 4));
    for (int t = 0; t < TILES; t++) begin
      post(1'b0, tile_reg(t, REG_FOLDS), 32'd0);
      post(1'b0, tile_reg(t, REG_WORDS), 32'd0);
    end
    post(1'b0, STATUS_ADDR, 32'd0);
    reg_wait();
  endtask

  task automatic run_heavy_light();
    int heavy;
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    heavy = $urandom_range(7);
    set_ready(100);
    for (int t = 0; t < TILES; t++) start_traffic(t, t == heavy ? GEN_FOUR : GEN_ONE, 100, -1);
    open_window(cycle + 120, 1000);
    wait (cycle >= window_to);
    drain();
    report_window("heavy_light");
    $display("heavy tile %0d keeps %0.4f batches a cycle", heavy,
             real'(window_accepts[heavy]) / real'(window_to - window_from));
    for (int t = 0; t < TILES; t++) require_full_rate(t);
    count_phase(150);
    full_before_partial();
  endtask

  // Every port is held off and filled with twelve full beats of tiles 2 to 7, one at a time, so port 0
  // holds the first three. Tiles 0 and 1 then send their lists of word counts in the same cycles,
  // and port 0 takes the beats of each step in consecutive cycles, six cycles after the step before.
  // Port 0's accepted beats, as tile:words, must match the expected list.
  task automatic port_zero_order(input string label, input int tile_zero [$], input int tile_one [$],
                                 input int steps [$], input string expected);
    int    filler;
    string seen;
    drain();
    for (int p = 0; p < PORTS; p++) begin
      ready_block_until[p] = NEVER;
      port_log_tile[p] = {};
      port_log_words[p] = {};
    end
    port_logging = 1'b1;

    for (int i = 0; i < 12; i++) begin
      filler = 2 + i % 6;
      count_list[filler] = '{4};
      count_next[filler] = 0;
      start_traffic(filler, GEN_LISTED, 100, 1);
      while (presented[filler] || gen_left[filler] != 0) @(posedge clk);
      wait_cycles(8);
    end
    wait_cycles(20);

    count_list[0] = tile_zero;
    count_list[1] = tile_one;
    for (int t = 0; t < 2; t++) begin
      count_next[t] = 0;
      start_traffic(t, GEN_LISTED, 100, count_list[t].size());
    end
    while (presented[0] || presented[1] || gen_left[0] != 0 || gen_left[1] != 0) @(posedge clk);
    wait_cycles(16);
    foreach (steps[i]) begin
      ready_beats[0] = steps[i];
      wait (ready_beats[0] == 0);
      wait_cycles(6);
    end
    for (int p = 0; p < PORTS; p++) ready_block_until[p] = 0;
    drain();
    port_logging = 1'b0;

    seen = "";
    foreach (port_log_tile[0][i]) seen = {seen, $sformatf(" %0d:%0d", port_log_tile[0][i], port_log_words[0][i])};
    $display("%s: port 0 took tile:words%s, expected %s", label, seen, expected);
    if (seen != {" ", expected}) fail($sformatf("%s: port 0 took its beats out of the arbiter's order", label));
  endtask

  // The arbiter ranks full beats ahead of partial ones, so a tile's one-word row must not pass a full
  // beat of a higher tile once the full row before it has left. It is checked once for a tile's head
  // row (tile 0's five words), and once for the row behind a row on the bus (tile 0's eight words and
  // one, with two grants in consecutive cycles).
  task automatic full_before_partial();
    port_zero_order("full before partial, head row", '{5}, '{4}, '{1, 1, 1}, "2:4 3:4 4:4 0:4 1:4 0:1");
    port_zero_order("full before partial, row behind the bus", '{8, 1}, '{4}, '{1, 2, 1},
                    "2:4 3:4 4:4 0:4 0:4 1:4 0:1");
  endtask

  task automatic run_starve();
    int worst;
    int best;
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    set_ready(100);
    for (int t = 0; t < 4; t++) start_traffic(t, GEN_DISTINCT, 100, -1);
    open_window(cycle + 100, 900);
    wait (cycle >= window_from);
    worst = 0;
    best = NEVER;

    // The light tile moves over tiles 4 to 7, so each one's partial beat must turn overdue
    for (int round = 0; round < 6; round++) begin
      wait_cycles($urandom_range(100, 60));
      watch_tile = 4 + round % 4;
      watch_accept = NEVER;
      watch_latency = -1;
      start_traffic(watch_tile, GEN_ONE, 100, 1);
      wait (watch_latency >= 0 || cycle > window_to + 200);
      if (watch_latency < 0) fail($sformatf("the tile %0d word never reached memory", watch_tile));
      $display("starve round %0d: tile %0d word at memory %0d cycles after acceptance", round, watch_tile,
               watch_latency);
      if (watch_latency > worst) worst = watch_latency;
      if (watch_latency < best) best = watch_latency;
    end
    wait (cycle >= window_to);
    drain();
    report_window("starve");
    $display("starve: light tile words at memory %0d to %0d cycles after acceptance, limits %0d to %0d", best,
             worst, STARVE_MIN, STARVE_LIMIT);
    if (worst > STARVE_LIMIT || best < STARVE_MIN) fail("a one-word batch of an idle tile left its bounds");

    // Eight-word batches on one port each run at one batch in two cycles, less the grants taken by the light tiles.
    for (int t = 0; t < 4; t++) begin
      if (window_accepts[t] * 100 < (window_to - window_from) * 48) begin
        fail($sformatf("tile %0d fell to %0d batches in %0d cycles", t, window_accepts[t], window_to - window_from));
      end
    end

    overdue_rounds();
  endtask

  // Tiles 0, 1, 2 and 7 at exactly four words a cycle can never make up a grant that a light word
  // takes, so they soon hold three rows and are overdue in every cycle, which leaves the round-robin
  // pointer past tile 7. Words of tiles 3 to 6 that turn overdue together then meet tiles 0 to 2 first,
  // and all but tile 3's wait the one further cycle that the bound allows.
  task automatic overdue_rounds();
    int  worst;
    int  best;
    int  latency;
    bit  light [TILES];
    light = '{0, 0, 0, 1, 1, 1, 1, 0};
    worst = 0;
    best = NEVER;
    set_ready(100);
    for (int t = 0; t < TILES; t++) if (!light[t]) start_traffic(t, GEN_FOUR, 100, -1);
    wait_cycles(60);
    for (int round = 0; round < 8; round++) begin
      wait_cycles($urandom_range(40, 20));
      for (int t = 0; t < TILES; t++) if (light[t]) start_traffic(t, GEN_ONE, 100, 1);
      for (int t = 0; t < TILES; t++) if (light[t]) while (presented[t] || gen_left[t] != 0) @(posedge clk);
      for (int t = 0; t < TILES; t++) if (light[t]) wait (tile_done[t]);
      for (int t = 0; t < TILES; t++) begin
        if (!light[t]) continue;
        latency = batches[t][batches[t].size() - 1].first_sent - batches[t][batches[t].size() - 1].accept;
        if (latency > worst) worst = latency;
        if (latency < best) best = latency;
      end
    end
    drain();
    $display("starve overdue: light tile words at memory %0d to %0d cycles after acceptance, limits %0d to %0d", best,
             worst, STARVE_MIN, STARVE_LIMIT);
    if (worst > STARVE_LIMIT || best < STARVE_MIN) fail("a one-word batch of an idle tile left its bounds among overdue tiles");
    three_row_wait();
  endtask

  // Tiles 0, 1, 2 and 7 at four words a batch are pushed to four rows or more by light words from
  // tiles 4 to 6, and stay there, since they can never make up a grant. Tile 3 then sends three rows
  // and stops. Its rows must still leave within the interface's bound, 128 cycles from the tile's
  // egress to the memory port for each beat's first word, which is 138 cycles from acceptance.
  task automatic three_row_wait();
    int  worst;
    int  latency;
    int  deadline;
    set_ready(100);
    for (int t = 0; t < TILES; t++) if (t < 3 || t == 7) start_traffic(t, GEN_FOUR, 100, -1);
    for (int t = 4; t < 7; t++) start_traffic(t, GEN_ONE, 100, 40);
    for (int t = 4; t < 7; t++) while (presented[t] || gen_left[t] != 0) @(posedge clk);
    wait_cycles(20);
    start_traffic(3, GEN_FOUR, 100, 3);
    while (presented[3] || gen_left[3] != 0) @(posedge clk);
    deadline = cycle + 400;
    while (!tile_done[3] && cycle < deadline) @(posedge clk);
    if (!tile_done[3]) fail("tile 3's three rows still wait 400 cycles after its last batch");
    worst = 0;
    for (int i = batches[3].size() - 3; i < batches[3].size(); i++) begin
      latency = batches[3][i].first_sent - batches[3][i].accept;
      if (latency > worst) worst = latency;
    end
    $display("starve three rows: tile 3's batches at memory up to %0d cycles after acceptance, limit 138", worst);
    if (worst > 138) fail("a batch of a tile holding three rows waited past its bound");
    drain();
  endtask

  task automatic run_shared_port();
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    set_ready(100);
    start_traffic(0, GEN_FOUR, 100, -1);
    start_traffic(4, GEN_FOUR, 100, -1);
    open_window(cycle + 120, 800);
    wait (cycle >= window_to);
    drain();
    report_window("shared_port");
    for (int t = 0; t < TILES; t += 4) begin
      $display("shared_port tile %0d beats on ports 0 to 3: %0d %0d %0d %0d", t,
               port_beats[t][0], port_beats[t][1], port_beats[t][2], port_beats[t][3]);
      require_full_rate(t);
    end
    listed_loads();
  endtask

  // Loads within four words a batch on each tile and 16 words a cycle on the eight, at which every tile
  // must take one batch a cycle. In cases A and B a light tile's one-word batches come six or eight cycles
  // apart, in case D sixteen, and in cases E and F ten and eleven. Sent one to a beat, the loads would ask
  // up to 16.7 slots a cycle of the ports' 16. In cases G and H they come further apart than a partial
  // beat waits, and the ports fall short. In case R every tile's size is drawn afresh each cycle.
  task automatic run_switch_loads();
    string lists;
    string short;
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    short = "";

    // Case A, 14 or 15 words a cycle
    lone_lists_six();
    timed_case("A", short);

    // Case B, 16 words every cycle
    lone_lists_apart(8);
    timed_case("B", short);

    // Case D, 16 words every cycle with tile 4's words sixteen cycles apart
    lone_lists_apart(16);
    timed_case("D", short);

    // Cases E and F, 15 words every cycle with the light tiles' words ten and eleven cycles apart
    lone_lists_spread(10, '{0, 2, 5, 7}, 1);
    timed_case("E", short);
    lone_lists_spread(11, '{0, 3, 5, 8}, 1);
    timed_case("F", short);

    // Cases G and H, beyond the partial beat's wait: 15.75 words a cycle with the light tiles' words 40
    // cycles apart, and 16 with tile 4's words 33 cycles apart
    lone_lists_spread(40, '{0, 10, 20, 30}, 4);
    timed_case("G", short);
    lone_lists_apart(33);
    timed_case("H", short);

    // Case C, random sets of up to 64 words in four cycles
    for (int round = 0; round < RANDOM_LOADS; round++) begin
      random_lists(lists);
      $display("case C%0d lists%s", round, lists);
      timed_case($sformatf("C%0d", round), short);
    end

    // Case R, sizes drawn afresh every cycle within the windows
    for (int round = 0; round < RANDOM_LOADS; round++) load_case($sformatf("R%0d", round), GEN_WINDOW, WINDOW_CYCLES, short);

    // Case W, the windows filled: nine draws in ten take the whole room, and no tile's words come more
    // than 12 cycles apart, for 40,000 cycles each
    window_full_chance = 90;
    window_gap = 12;
    for (int round = 0; round < FILLED_LOADS; round++) load_case($sformatf("W%0d", round), GEN_WINDOW, FILLED_CYCLES, short);
    window_full_chance = 50;
    window_gap = 0;

    if (short != "") fail($sformatf("lowest tile below one batch a cycle in case%s", short));
  endtask

  task automatic run_registers();
    logic [31:0] counter_order [$];
    int          pick;
    power_up(10, 10);
    rr_mode = RR_RANDOM;

    // Back-to-back accesses to every tile, then every register from reset
    for (int t = 0; t < TILES; t++) begin
      post(1'b1, tile_reg(t, REG_BASE), {t[2:0], 29'h1100} + 32'($urandom_range(32)));
      post(1'b1, tile_reg(t, REG_LIMIT), {t[2:0], 29'h12ff} - 32'($urandom_range(32)));
      post(1'b1, tile_reg(t, REG_CTRL), $urandom | 32'd1);
      post(1'b0, tile_reg(t, REG_BASE), 32'd0);
      post(1'b0, tile_reg(t, REG_LIMIT), 32'd0);
      post(1'b0, tile_reg(t, REG_CTRL), 32'd0);
    end
    for (int t = 0; t < TILES; t++) read_counters(t);
    reg_wait();

    // A region with BASE above LIMIT makes every update null
    post(1'b1, tile_reg(6, REG_BASE), {3'd6, 29'h1300});
    post(1'b1, tile_reg(6, REG_LIMIT), {3'd6, 29'h1000});

    // Unused registers, unused selects and the read-only status register
    post(1'b1, tile_reg(3, 7), $urandom);
    post(1'b1, tile_reg(5, 15), $urandom);
    post(1'b0, tile_reg(3, 7), 32'd0);
    post(1'b0, tile_reg(5, 15), 32'd0);
    post(1'b0, tile_reg(3, REG_BASE), 32'd0);
    post(1'b1, 8'h9c, $urandom);
    post(1'b0, 8'h9c, 32'd0);
    post(1'b0, 8'hf0, 32'd0);
    post(1'b1, 8'h85, $urandom);
    post(1'b0, 8'h85, 32'd0);
    post(1'b0, 8'h8f, 32'd0);
    post(1'b1, STATUS_ADDR, 32'hffff_ffff);
    post(1'b0, STATUS_ADDR, 32'd0);
    reg_wait();

    // Ingress disabled by CTRL, with batches still draining
    for (int t = 0; t < TILES; t++) start_traffic(t, GEN_RANDOM, 100, -1);
    wait_cycles(30);
    for (int t = 0; t < TILES; t++) begin
      post(1'b1, tile_reg(t, REG_CTRL), $urandom & ~32'd1);
      post(1'b0, tile_reg(t, REG_CTRL), 32'd0);
    end
    reg_wait();
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) begin
      post(1'b1, tile_reg(t, REG_CTRL), $urandom | 32'd1);
      post(1'b0, tile_reg(t, REG_CTRL), 32'd0);
    end
    reg_wait();
    wait_cycles(40);
    drain();

    // Each counter of each tile cleared once under traffic
    for (int t = 0; t < TILES; t++) start_traffic(t, GEN_RANDOM, 70, -1);
    set_ready(80);
    for (int t = 0; t < TILES; t++) begin
      for (int index = REG_UPDATES; index <= REG_NULLS; index++) counter_order.push_back(tile_reg(t, index));
    end
    while (counter_order.size() > 0) begin
      pick = $urandom_range(counter_order.size() - 1);
      post(1'b1, counter_order[pick][7:0], $urandom);
      counter_order.delete(pick);
      if (percent(30)) post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_NULLS, REG_UPDATES)), 32'd0);
      if (percent(15)) post(1'b0, STATUS_ADDR, 32'd0);
      reg_wait();
    end
    wait_cycles(50);
    drain();
    for (int t = 0; t < TILES; t++) read_counters(t);
    post(1'b0, STATUS_ADDR, 32'd0);
    reg_wait();
  endtask

  task automatic run_core_reset_reg();
    int span;
    int t;
    power_up(10, 10);
    hold_override = 0;

    // Length of an undisturbed read in core cycles, up to the fall of reg_ack
    post(1'b0, tile_reg(0, REG_CTRL), 32'd0);
    reg_wait();
    span = last_release_cycle - request_cycle + 4;
    $display("core_reset_reg: a read spans %0d core cycles", span);

    // Every third read is of a register whose value before the reset differs from its reset value
    for (int offset = 0; offset < span; offset++) begin
      t = offset % TILES;
      if (offset % 3 == 0) begin
        post(1'b1, tile_reg(t, marker_index(t)), marker_value(t));
        reg_wait();
        post(1'b0, tile_reg(t, marker_index(t)), 32'd0);
      end else begin
        post(1'b0, tile_reg(t, REG_CTRL), 32'd0);
      end
      wait (reg_state == REG_REQUEST);
      wait (cycle >= request_cycle + offset);
      core_reset(8);
      reg_wait();
      wait_core_reset_end();
      wait_cycles(2);
    end
    for (int u = 0; u < TILES; u++) post(1'b0, tile_reg(u, marker_index(u)), 32'd0);
    reg_wait();
  endtask

  task automatic run_reg_reset();
    int          t;
    int          index;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit          sure;
    power_up(10, 10);
    rr_mode = RR_RANDOM;
    set_ready(85);
    for (int u = 0; u < 4; u++) start_traffic(u, GEN_RANDOM, 60, -1);

    for (int offset = 0; offset < 14; offset++) begin
      t = 4 + offset % 4;
      index = offset % 3 == 2 ? REG_LIMIT : REG_BASE;
      old_value = model_value(t, index, 1'b0);
      new_value = index == REG_BASE ? open_base(t) : open_limit(t);
      if (new_value == old_value) new_value = new_value ^ 32'h1;
      if (offset % 4 == 3) post(1'b0, tile_reg(t, index), 32'd0);
      else post(1'b1, tile_reg(t, index), new_value);
      wait (reg_state == REG_REQUEST);
      wait (reg_cycle >= request_reg_cycle + offset);
      reg_reset(8);
      reg_wait();

      // Posted during the reset, so the read-back goes out in its first cycle after
      if (offset % 4 == 3) begin
        post(1'b0, tile_reg(t, index), 32'd0);
      end else begin
        sure = last_acked || offset >= WRITE_SURE_REG_CYCLES;
        post(1'b0, tile_reg(t, index), 32'd0, EXPECT_EITHER, sure ? new_value : old_value, new_value);
      end
      reg_wait();
      if (request_reg_cycle != reg_rise + 2) fail("the read-back did not start in the first cycle after the reset");
      if (index == REG_BASE) base_value[t] = last_rdata;
      else limit_value[t] = last_rdata;
      wait_reg_cycles($urandom_range(3));
    end

    // The reset arrives while reg_ack is high, so reg_ack must fall in the first cycle of the reset
    for (int round = 0; round < 4; round++) begin
      t = 4 + round;
      hold_override = 6;
      if (round % 2 == 0) post(1'b1, tile_reg(t, REG_BASE), open_base(t));
      else post(1'b0, tile_reg(t, REG_BASE), 32'd0);
      hold_override = -1;
      wait (reg_state == REG_HOLD);
      reg_reset(8);
      post(1'b0, tile_reg(t, REG_BASE), 32'd0);
      reg_wait();
      wait_reg_cycles($urandom_range(3));
    end
    drain();
    for (int u = 0; u < 4; u++) read_counters(u);
    reg_wait();
  endtask

  // Traffic at random rates, the state that a reset meets
  task automatic random_traffic();
    set_ready($urandom_range(100, 40));
    rr_mode = RR_RANDOM;
    for (int t = 0; t < TILES; t++) start_traffic(t, GEN_RANDOM, $urandom_range(100, 30), -1);
  endtask

  task automatic first_batch_after(input int from);
    for (int t = 0; t < TILES; t++) begin
      gen_from[t] = from;
      start_traffic(t, GEN_RANDOM, 100, 1);
    end
  endtask

  function automatic bit sources_empty();
    for (int t = 0; t < TILES; t++) if (presented[t] || (gen_kind[t] != GEN_IDLE && gen_left[t] != 0)) return 1'b0;
    return 1'b1;
  endfunction

  // Both raw resets fall now, and each rises after its own count of cycles
  task automatic both_resets(input int core_cycles, input int reg_cycles);
    core_length = NEVER;
    reg_length = NEVER;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_fall = cycle;
    core_rise = NEVER;
    reg_fall = reg_cycle;
    reg_rise = NEVER;
    fork
      begin
        #(core_cycles * period_ns);
        rst_n = 1'b1;
        core_rise = cycle;
      end
      begin
        #(reg_cycles * reg_period_ns);
        reg_rst_n = 1'b1;
        reg_rise = reg_cycle;
      end
    join
  endtask

  // A write to REGION_BASE or CTRL of tile 0 is caught by both resets at offsets from 3.5 ns before
  // the reg_clk edge that samples it to past its acknowledge, and the core is released first or
  // last. The access is abandoned, so the read after both resets must give the reset value.
  task automatic both_resets_sweep();
    logic [7:0]  addr;
    logic [31:0] data;
    logic [31:0] cleared;
    int          steps;
    int          offset_ps;
    int          delay_ps;
    int          period_ps;
    int          phase_ps;
    int          tries [2][2];
    int          kept [2][2];
    string       kept_at [2][2];
    string       name [2];
    string       first [2];
    string       summary;
    name = '{"REGION_BASE", "CTRL"};
    first = '{"core", "register side"};
    period_ps = int'(period_ns * 1000.0);

    for (int target = 0; target < 2; target++) begin
      addr = target == 0 ? tile_reg(0, REG_BASE) : tile_reg(0, REG_CTRL);
      data = target == 0 ? 32'h1234_5678 : 32'd0;
      cleared = reset_value(target == 0 ? REG_BASE : REG_CTRL);

      // CTRL offsets end before its acknowledge can be seen, which would arm the bench's CTRL check
      steps = target == 0 ? 26 : 19;
      for (int order = 0; order < 2; order++) begin
        tries[target][order] = 0;
        kept[target][order] = 0;
        kept_at[target][order] = "";
        for (int step = 0; step < steps; step++) begin
          offset_ps = 1000 * step - 3500;
          reg_wait();
          wait_reg_cycles(4);

          // Request raised 4 ns before the edge that samples it
          #1ns;
          post(1'b1, addr, data);
          start_access();

          // Kept clear of a clk edge, so the bench counts the reset's cycles as the design does
          delay_ps = 4000 + offset_ps;
          phase_ps = int'(longint'($realtime * 1000.0 + delay_ps) % period_ps);
          phase_ps = (phase_ps - (period_ps - period_ps / 2) + period_ps) % period_ps;
          if (phase_ps < 30 || phase_ps > period_ps - 30) delay_ps += 60;
          #(delay_ps / 1000.0);
          both_resets(order == 0 ? 8 : 50, 8);
          wait_core_reset_end();
          wait_reg_reset_end();
          reg_wait();

          post(1'b0, addr, 32'd0, EXPECT_EITHER, cleared, data);
          reg_wait();
          tries[target][order]++;
          if (last_rdata != cleared) begin
            kept[target][order]++;
            if (kept_at[target][order] != "") kept_at[target][order] = {kept_at[target][order], ", "};
            kept_at[target][order] = {kept_at[target][order], $sformatf("%0d ps read %h", offset_ps, last_rdata)};
          end
          if (target == 0) base_value[0] = last_rdata;
          else ctrl_value[0] = last_rdata;
        end
      end
    end

    summary = "";
    for (int target = 0; target < 2; target++) begin
      for (int order = 0; order < 2; order++) begin
        summary = {summary, $sformatf("; %s with the %s released first kept at %0d of %0d offsets", name[target],
                                      first[order], kept[target][order], tries[target][order])};
        if (kept[target][order] > 0) summary = {summary, " (", kept_at[target][order], ")"};
      end
    end
    $display("both resets over a write%s", summary);
    foreach (kept[target, order]) begin
      if (kept[target][order] > 0) fail($sformatf("an abandoned write was kept after both resets%s", summary));
    end
  endtask

  task automatic run_resets();
    int mode;
    int after;
    bit in_flight;
    power_up(8, 8);

    for (int round = 0; round < 6; round++) begin
      mode = round % 3;
      in_flight = round >= 3;
      for (int t = 0; t < TILES; t++) post(1'b1, tile_reg(t, marker_index(t)), marker_value(t));
      reg_wait();
      random_traffic();
      wait_cycles($urandom_range(300, 60));
      if (in_flight) begin
        post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_LIMIT)), 32'd0);
        wait (reg_state == REG_REQUEST);
        wait_cycles($urandom_range(20));
      end

      // Core reset alone, register reset alone, or both at once
      if (mode != 1) begin
        fork
          core_reset(8);
        join_none
        wait (!rst_n);
        after = core_fall + 8 + 4;
        first_batch_after(after);
        if (mode == 0) begin
          reg_gate_cycle = after;
          post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_LIMIT)), 32'd0);
        end
      end else begin
        for (int t = 0; t < TILES; t++) gen_kind[t] = GEN_IDLE;
      end
      if (mode != 0) begin
        reg_reset(8);
        post(1'b0, tile_reg($urandom_range(7), $urandom_range(REG_LIMIT)), 32'd0);
      end
      if (mode == 1) begin
        wait_reg_reset_end();
        first_batch_after(cycle + 1);
      end
      reg_wait();
      while (!sources_empty()) @(posedge clk);
      drain();
      reg_gate_cycle = 0;
      for (int t = 0; t < TILES; t++) gen_from[t] = 0;
    end
    for (int t = 0; t < TILES; t += 3) read_counters(t);
    reg_wait();
    both_resets_sweep();
  endtask

  task automatic run_core_reset_traffic();
    power_up(10, 10);
    for (int t = 0; t < TILES; t++) begin
      post(1'b1, tile_reg(t, REG_BASE), open_base(t));
      post(1'b1, tile_reg(t, REG_LIMIT), open_limit(t));
    end
    reg_wait();
    rr_mode = RR_RANDOM;
    set_ready(75);
    for (int t = 0; t < TILES; t++) start_traffic(t, GEN_RANDOM, 85, -1);
    wait_cycles($urandom_range(500, 300));
    fork
      background_reads(1'b0);
    join_none
    wait_cycles($urandom_range(40));
    core_reset($urandom_range(12, 8));
    wait_core_reset_end();
    wait_cycles(400);
    stop_background();
    drain();
    for (int t = 0; t < TILES; t++) begin
      post(1'b0, tile_reg(t, REG_BASE), 32'd0);
      post(1'b0, tile_reg(t, REG_LIMIT), 32'd0);
      post(1'b0, tile_reg(t, REG_CTRL), 32'd0);
      read_counters(t);
    end
    reg_wait();
  endtask

  initial begin : main
    int clk_high_ps;
    int clk_low_ps;
    int reg_high_ps;
    int reg_low_ps;
    int reg_offset_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    reg_high_ps = int'(reg_period_ns * 1000.0) / 2;
    reg_low_ps = int'(reg_period_ns * 1000.0) - reg_high_ps;
    reg_offset_ps = $urandom_range(int'(reg_period_ns * 1000.0) - 1);

    for (int t = 0; t < TILES; t++) begin
      gen_kind[t] = GEN_IDLE;
      gen_rate[t] = 0;
      gen_left[t] = 0;
      gen_from[t] = 0;
      presented[t] = 1'b0;
      accepted_now[t] = 1'b0;
      latency_judged[t] = 1'b0;
      last_busy[t] = 0;
      for (int p = 0; p < PORTS; p++) port_beats[t][p] = 0;
      last_beat[t] = -1;
      for (int i = 0; i < 4; i++) pool[t][i] = tile_address(t, 29'(i));
      sb_reset(t);
    end
    for (int p = 0; p < PORTS; p++) begin
      ready_percent[p] = 100;
      ready_block_until[p] = 0;
      ready_beats[p] = 0;
      mem_valid_low_last[p] = 0;
    end
    for (int i = 0; i < 8; i++) rr_pipe_data[i] = '0;
    for (int i = 0; i < 8; i++) rr_in_data[32*i +: 32] = $urandom;
    reset_core_model();
    case (test_name)
      "workload": watchdog_cycles = 4000;
      "registers", "core_reset_reg": watchdog_cycles = 20000;
      "shared_port": watchdog_cycles = 16500;
      "resets": watchdog_cycles = 30000;
      "switch_loads": watchdog_cycles = 230000;
      default: watchdog_cycles = 8000;
    endcase
    started = 1'b1;

    fork
      forever begin
        #(clk_low_ps / 1000.0) clk = 1'b1;
        cycle++;
        #(clk_high_ps / 1000.0) clk = 1'b0;
      end
      begin
        #(reg_offset_ps / 1000.0);
        forever begin
          reg_clk = 1'b1;
          reg_cycle++;
          #(reg_high_ps / 1000.0) reg_clk = 1'b0;
          #(reg_low_ps / 1000.0);
        end
      end
      begin
        #(real'(watchdog_cycles) * period_ns * 2.0 + 1000.0);
        fail("watchdog on simulated time");
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "order": run_order();
      "heavy_light": run_heavy_light();
      "starve": run_starve();
      "shared_port": run_shared_port();
      "switch_loads": run_switch_loads();
      "registers": run_registers();
      "core_reset_reg": run_core_reset_reg();
      "reg_reset": run_reg_reset();
      "resets": run_resets();
      "core_reset_traffic": run_core_reset_traffic();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (accesses_done != accesses_posted) fail("register accesses left over");
    for (int t = 0; t < TILES; t++) if (!tile_idle[t]) fail($sformatf("tile %0d has words outstanding at the end", t));
    $display("run %s seed %0d ended at cycle %0d after %0d register accesses (%0d with timed acknowledge, %0d status reads, %0d port bits proven set)",
             test_name, seed, cycle, accesses_done, ack_timing_checks, status_reads, status_set_checks);
    $display("BENCH PASS");
    $finish;
  end

endmodule
