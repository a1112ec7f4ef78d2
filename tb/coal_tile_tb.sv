// Self-checking testbench of coal_tile
module coal_tile_tb;
  import coal_model_pkg::*;
  import coal_scoreboard_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 60000;
  localparam int MAX_BATCHES = 40000;
  localparam int LATENCY_LIMIT = 14;
  localparam int CALM_HISTORY = 40;
  localparam int EXACT_HISTORY = 60;
  localparam int MAX_HYPOTHESES = 8;

  localparam int K_NONE = 0;
  localparam int K_WORKLOAD = 1;
  localparam int K_SMALL = 2;
  localparam int K_MIXED = 3;
  localparam int K_DISTINCT = 4;
  localparam int K_FOUR = 5;
  localparam int K_ONE = 6;
  localparam int K_NULL = 7;
  localparam int K_CHAIN = 8;
  localparam int K_SAME = 9;
  localparam int K_PAIRS = 10;
  localparam int K_SAFE = 11;
  localparam int K_EDGE = 12;
  localparam int K_TINY = 13;
  localparam int K_CHAIN_START = 14;
  localparam int K_CHAIN_HOLE = 15;
  localparam int K_CHAIN_WIDE = 16;
  localparam int K_SAME_START = 17;
  localparam int K_DOUBLED = 18;
  localparam int K_OVERLAP = 19;
  localparam int K_ORDER = 20;
  localparam int K_RUNS = 21;
  localparam int K_LIMITS = 22;
  localparam int K_SPLIT = 23;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTY = 3;
  localparam int READY_PULSE = 4;

  localparam int RULE_NEVER = 0;
  localparam int RULE_MUST = 1;
  localparam int RULE_EITHER = 2;

  localparam int CNT_UPDATES = 3;
  localparam int CNT_WORDS = 4;
  localparam int CNT_FOLDS = 5;
  localparam int CNT_NULLS = 6;

  typedef struct packed {
    logic [255:0] addr;
    logic [255:0] data;
    logic [31:0]  be;
  } batch_t;

  typedef struct packed {
    bit     idle;
    int     kind;
    int     variant;
    batch_t batch;
  } entry_t;

  typedef struct packed {
    bit          we;
    logic [3:0]  addr;
    logic [31:0] wdata;
    int          tag;
  } csr_op_t;

  typedef struct {
    int          counter;
    int          read_cycle;
    int          start;
    int          epoch_start;
    logic [31:0] value;
    bit          exact;
  } counter_read_t;


  // Clock and run options
  real   period_ns;
  string test_name;
  int    seed;
  bit    clk;
  int    cycle;
  int    errors;

  // Design ports
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_addr;
  logic [255:0] in_data;
  logic [31:0]  in_be;
  wire          in_ready;
  wire          out_valid;
  wire  [3:0]   out_word_valid;
  wire  [127:0] out_addr;
  wire  [127:0] out_data;
  wire  [15:0]  out_be;
  logic         out_ready;
  logic         csr_req;
  logic         csr_we;
  logic [3:0]   csr_addr;
  logic [31:0]  csr_wdata;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         rr_in_valid;
  logic [255:0] rr_in_data;
  wire          rr_out_valid;
  wire  [255:0] rr_out_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  coal_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_addr        (in_addr),
    .in_data        (in_data),
    .in_be          (in_be),
    .in_ready       (in_ready),
    .out_valid      (out_valid),
    .out_word_valid (out_word_valid),
    .out_addr       (out_addr),
    .out_data       (out_data),
    .out_be         (out_be),
    .out_ready      (out_ready),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data)
  );

  // Random numbers
  longint unsigned random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [3:0] random_be();
    logic [3:0] be;
    be = random32();
    if (be == 4'b0000)
      be = 4'b1 << random_below(4);
    return be;
  endfunction

  // Failure reporting
  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $error("%s", message);
    if (errors >= 20)
      $finish;
  endfunction

  // Cycle histories
  int not_ready_sum [0:MAX_CYCLES];
  int not_calm_sum [0:MAX_CYCLES];
  int words_sent [0:MAX_CYCLES];
  int updates_at [0:MAX_CYCLES];
  int nulls_at [0:MAX_CYCLES];
  int folds_at [0:MAX_CYCLES];

  function automatic int clamp_low(input int low);
    return (low < 1) ? 1 : low;
  endfunction

  function automatic bit ready_through(input int low, input int high);
    low = clamp_low(low);
    if (high > cycle)
      high = cycle;
    if (high < low)
      return 1;
    return not_ready_sum[high] == not_ready_sum[low - 1];
  endfunction

  function automatic bit calm_through(input int low, input int high);
    low = clamp_low(low);
    if (high > cycle)
      high = cycle;
    if (high < low)
      return 1;
    return not_calm_sum[high] == not_calm_sum[low - 1];
  endfunction

  function automatic bit exact_boundary(input int boundary);
    return calm_through(boundary - EXACT_HISTORY, boundary);
  endfunction

  // Accepted batches
  int         batch_count;
  int         epoch_start;
  int         accept_cycle [MAX_BATCHES];
  int         word_total [MAX_BATCHES];
  coal_word_t batch_words [MAX_BATCHES][8];
  // A batch in flight at a region write may use either region (interface, region change under
  // traffic): its words under the region after the write, where they differ (alt_total -1: none)
  int         alt_total [MAX_BATCHES];
  coal_word_t alt_words [MAX_BATCHES][8];
  logic [255:0] raw_addr [MAX_BATCHES];
  logic [255:0] raw_data [MAX_BATCHES];
  logic [31:0]  raw_be [MAX_BATCHES];
  int         first_seen [MAX_BATCHES];
  int         exact_latency [MAX_BATCHES];
  bit         late_reported [MAX_BATCHES];
  int         latency_scan;
  int         last_accept;
  int         max_latency;

  // Scoreboard
  Hypothesis hypotheses [$];
  int        folds_committed;

  function automatic void reset_scoreboard();
    Hypothesis fresh;
    fresh = new;
    fresh.next_batch = batch_count;
    fresh.held_valid = 0;
    hypotheses.delete();
    hypotheses.push_back(fresh);
    epoch_start = batch_count;
    latency_scan = batch_count;
  endfunction

  function automatic int outstanding(Hypothesis hypothesis);
    int words;
    words = hypothesis.pending.size() + int'(hypothesis.held_valid);
    for (int id = hypothesis.next_batch; id < batch_count; id++)
      words += word_total[id];
    return words;
  endfunction

  function automatic bit scoreboard_empty();
    foreach (hypotheses[i]) begin
      if (outstanding(hypotheses[i]) != 0)
        return 0;
    end
    return 1;
  endfunction

  function automatic bit scoreboard_done();
    foreach (hypotheses[i]) begin
      if (outstanding(hypotheses[i]) == 0)
        return 1;
    end
    return 0;
  endfunction

  function automatic bit word_equal(input coal_word_t got, input coal_word_t expected);
    if (got.addr != expected.addr || got.be != expected.be)
      return 0;
    for (int b = 0; b < 4; b++) begin
      if (expected.be[b] && got.data[8*b +: 8] != expected.data[8*b +: 8])
        return 0;
    end
    return 1;
  endfunction

  function automatic void push_word(Hypothesis hypothesis, input coal_word_t word, input int low, input int high);
    hypothesis.pending.push_back(word);
    hypothesis.owner_low.push_back(low);
    hypothesis.owner_high.push_back(high);
  endfunction

  // A fold must happen when both batches were accepted in consecutive cycles and the pipeline
  // could not stall around them, and must not happen when an idle cycle separated them under the
  // same conditions. Otherwise either outcome is accepted.
  function automatic int fold_rule(input int id);
    int older;
    older = id - 1;
    if (!calm_through(accept_cycle[older] - CALM_HISTORY, accept_cycle[id] + 7))
      return RULE_EITHER;
    if (accept_cycle[id] == accept_cycle[older] + 1)
      return RULE_MUST;
    return RULE_NEVER;
  endfunction

  // The boundary stage, applied to one batch, under the region at its acceptance or (alt) the one
  // after a write while it was in flight
  function automatic void take_batch(Hypothesis hypothesis, input bit fold, input bit alt);
    int         id;
    int         first;
    int         total;
    coal_word_t words [8];
    coal_word_t folded;
    id = hypothesis.next_batch;
    hypothesis.next_batch++;
    total = alt ? alt_total[id] : word_total[id];
    for (int slot = 0; slot < 8; slot++)
      words[slot] = alt ? alt_words[id][slot] : batch_words[id][slot];
    if (total == 0) begin
      if (hypothesis.held_valid)
        push_word(hypothesis, hypothesis.held, hypothesis.held_owner, hypothesis.held_owner);
      hypothesis.held_valid = 0;
      return;
    end
    first = 0;
    if (hypothesis.held_valid) begin
      if (fold) begin
        folded = fold_words(hypothesis.held, words[0]);
        push_word(hypothesis, folded, hypothesis.held_owner, id);
        hypothesis.folds.push_back(id);
        first = 1;
      end else begin
        push_word(hypothesis, hypothesis.held, hypothesis.held_owner, hypothesis.held_owner);
      end
      hypothesis.held_valid = 0;
    end
    if (first == 1 && total == 1)
      return;
    for (int slot = first; slot < total - 1; slot++)
      push_word(hypothesis, words[slot], id, id);
    hypothesis.held = words[total - 1];
    hypothesis.held_owner = id;
    hypothesis.held_valid = 1;
  endfunction

  function automatic void commit_folds();
    if (hypotheses.size() != 1)
      return;
    for (int i = 0; i < hypotheses[0].folds.size(); i++) begin
      folds_at[accept_cycle[hypotheses[0].folds[i]]]++;
      folds_committed++;
    end
    hypotheses[0].folds.delete();
  endfunction

  // Latency is judged on every batch that saw egress ready from its acceptance cycle on, since
  // back-pressure before acceptance is known when in_ready is computed.
  function automatic void note_first_word(input int low, input int high);
    int latency;
    for (int id = low; id <= high; id++) begin
      if (id >= epoch_start && word_total[id] > 0 && first_seen[id] < 0) begin
        first_seen[id] = cycle;
        latency = cycle - accept_cycle[id];
        if (ready_through(accept_cycle[id], cycle)) begin
          if (latency > max_latency)
            max_latency = latency;
          if (latency > LATENCY_LIMIT && !late_reported[id])
            fail($sformatf("batch accepted in cycle %0d has latency %0d", accept_cycle[id], latency));
          if (exact_latency[id] != 0 && latency != exact_latency[id])
            fail($sformatf("isolated batch accepted in cycle %0d has latency %0d, expected %0d",
                           accept_cycle[id], latency, exact_latency[id]));
        end
      end
    end
  endfunction

  // Match one egress word against every live hypothesis
  function automatic void match_word(input coal_word_t word);
    Hypothesis work [$];
    Hypothesis kept [$];
    Hypothesis hypothesis;
    Hypothesis twin;
    Hypothesis branch;
    int        total;
    coal_word_t first_word;
    bit        duplicate;
    bit        missed;
    coal_word_t expected;
    int        rule;
    int        id;
    int        low;
    int        high;
    low = MAX_BATCHES;
    high = -1;
    missed = 0;
    expected = '0;
    work = hypotheses;
    while (work.size() > 0) begin
      hypothesis = work.pop_front();
      if (hypothesis.pending.size() > 0) begin
        if (word_equal(word, hypothesis.pending[0])) begin
          if (hypothesis.owner_low[0] < low)
            low = hypothesis.owner_low[0];
          if (hypothesis.owner_high[0] > high)
            high = hypothesis.owner_high[0];
          void'(hypothesis.pending.pop_front());
          void'(hypothesis.owner_low.pop_front());
          void'(hypothesis.owner_high.pop_front());
          duplicate = 0;
          foreach (kept[i]) begin
            if (kept[i].same(hypothesis))
              duplicate = 1;
          end
          if (!duplicate)
            kept.push_back(hypothesis);
        end else if (!missed) begin
          missed = 1;
          expected = hypothesis.pending[0];
        end
      end else if (hypothesis.next_batch < batch_count) begin
        id = hypothesis.next_batch;
        for (int choice = int'(alt_total[id] >= 0); choice >= 0; choice--) begin
          branch = (choice == 0) ? hypothesis : hypothesis.copy();
          total = (choice == 1) ? alt_total[id] : word_total[id];
          first_word = (choice == 1) ? alt_words[id][0] : batch_words[id][0];
          if (branch.held_valid && total > 0 && branch.held.addr == first_word.addr) begin
            rule = fold_rule(id);
            if (rule == RULE_EITHER) begin
              twin = branch.copy();
              take_batch(twin, 1, choice == 1);
              work.push_back(twin);
            end
            take_batch(branch, rule == RULE_MUST, choice == 1);
          end else begin
            take_batch(branch, 0, choice == 1);
          end
          work.push_back(branch);
        end
      end else if (hypothesis.held_valid) begin
        // Released into a bubble before the next batch arrived
        push_word(hypothesis, hypothesis.held, hypothesis.held_owner, hypothesis.held_owner);
        hypothesis.held_valid = 0;
        work.push_back(hypothesis);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("egress word addr %h data %h be %b, expected addr %h data %h be %b",
                     word.addr, word.data, word.be, expected.addr, expected.data, expected.be));
      return;
    end
    if (kept.size() > MAX_HYPOTHESES)
      fail("scoreboard cannot separate the fold outcomes");
    hypotheses = kept;
    commit_folds();
    if (high >= 0)
      note_first_word(low, high);
  endfunction

  // Finish the stream when the pipeline is quiet
  function automatic void settle_scoreboard();
    Hypothesis kept [$];
    foreach (hypotheses[i]) begin
      if (outstanding(hypotheses[i]) == 0) begin
        while (hypotheses[i].next_batch < batch_count)
          take_batch(hypotheses[i], 0, 0);
        kept.push_back(hypotheses[i]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("%0d merged words never left the tile", outstanding(hypotheses[0])));
      reset_scoreboard();
      return;
    end
    while (kept.size() > 1 && kept[kept.size() - 1].folds.size() == kept[0].folds.size())
      void'(kept.pop_back());
    hypotheses = kept;
    commit_folds();
  endfunction

  // Register model
  bit            ctrl_enable;
  logic [31:0]   region_base;
  logic [31:0]   region_limit;
  int            ctrl_change;
  int            clear_cycle [3:6];
  int            reset_end;
  counter_read_t counter_reads [$];
  int            counter_checked;
  int            counter_skipped;
  bit            fold_offset_ok [6:7];

  // After a region write: each batch that no hypothesis has taken yet, so in flight short of the
  // boundary stage, gets its words under the new region as an alternative where they differ
  function automatic void note_region_alternatives();
    int         oldest;
    int         count;
    coal_word_t words [8];
    bit         differs;
    oldest = batch_count;
    foreach (hypotheses[i]) begin
      if (hypotheses[i].next_batch < oldest)
        oldest = hypotheses[i].next_batch;
    end
    for (int id = oldest; id < batch_count; id++) begin
      merge_batch(raw_addr[id], raw_data[id], raw_be[id], region_base, region_limit, words, count);
      differs = (count != word_total[id]);
      for (int slot = 0; slot < count && !differs; slot++)
        differs = !word_equal(words[slot], batch_words[id][slot]) || words[slot].be != batch_words[id][slot].be;
      if (differs) begin
        alt_total[id] = count;
        for (int slot = 0; slot < 8; slot++)
          alt_words[id][slot] = words[slot];
      end
    end
  endfunction

  function automatic void reset_registers();
    ctrl_enable = 1;
    region_base = 32'h0000_0000;
    region_limit = 32'hFFFF_FFFF;
    ctrl_change = cycle;
  endfunction

  function automatic logic [31:0] counter_expected(input counter_read_t read, input int offset);
    int total;
    total = 0;
    if (read.counter == CNT_WORDS) begin
      for (int c = read.start; c < read.read_cycle; c++)
        total += words_sent[c];
    end else begin
      for (int a = read.epoch_start; a < read.read_cycle; a++) begin
        if (a + offset >= read.start && a + offset < read.read_cycle) begin
          if (read.counter == CNT_UPDATES)
            total += updates_at[a];
          else if (read.counter == CNT_NULLS)
            total += nulls_at[a];
          else
            total += folds_at[a];
        end
      end
    end
    return 32'(total);
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      CNT_UPDATES: return "CNT_UPDATES";
      CNT_WORDS: return "CNT_WORDS";
      CNT_FOLDS: return "CNT_FOLDS";
      default: return "CNT_NULLS";
    endcase
  endfunction

  // Counter reads are judged once every fold before them is known. Updates and nulls count in
  // the cycle the batch leaves S4, five cycles after acceptance. A fold may count as the S6
  // register is loaded or in the cycle after, six or seven cycles after acceptance, but the same
  // one must hold for the whole run.
  function automatic void judge_counter_reads(input bit without_folds);
    counter_read_t read;
    logic [31:0]   expected;
    while (counter_reads.size() > 0) begin
      read = counter_reads.pop_front();
      if (!read.exact || (without_folds && read.counter == CNT_FOLDS)) begin
        counter_skipped++;
        continue;
      end
      counter_checked++;
      if (read.counter == CNT_FOLDS) begin
        fold_offset_ok[6] &= read.value == counter_expected(read, 6);
        fold_offset_ok[7] &= read.value == counter_expected(read, 7);
        expected = counter_expected(read, fold_offset_ok[7] ? 7 : 6);
      end else begin
        expected = counter_expected(read, (read.counter == CNT_WORDS) ? 0 : 5);
      end
      if (read.value != expected)
        fail($sformatf("%s read in cycle %0d gave %0d, expected %0d", counter_name(read.counter),
                       read.read_cycle, read.value, expected));
    end
  endfunction

  // Stimulus settings, written by the sequence on falling edges
  entry_t    directed [$];
  int        traffic_kind;
  int        traffic_percent;
  int        ready_mode;
  int        ready_percent;
  int        ready_run;
  bit        rr_toggle;
  int        reset_left;
  bit        withdraw_batch;
  bit        offer_changes;
  bit        expect_ready_high;
  bit        expect_no_egress;
  csr_op_t   csr_queue [$];
  csr_op_t   after_reset_op;
  bit        after_reset_pending;
  csr_op_t   last_reset_op;
  bit        last_reset_pending;
  bit        quiet_request;
  bit        quiet_counters;
  logic [31:0] chain_address;
  logic [31:0] same_address;
  int        pair_left;
  logic [31:0] safe_low;
  logic [31:0] safe_high;

  // Register access results, by tag
  int          next_tag;
  bit          csr_done [int];
  bit          csr_acked [int];
  logic [31:0] csr_result [int];

  // State of the cycle that just ended
  csr_op_t     issued_op;
  bit          response_due;
  csr_op_t     response_op;
  logic [31:0] response_expected;
  bit          response_counter;
  int          response_cycle;

  bit           past_rst_n;
  bit           past_out_valid;
  bit           past_out_ready;
  logic [3:0]   past_word_valid;
  logic [127:0] past_out_addr;
  logic [127:0] past_out_data;
  logic [15:0]  past_out_be;
  bit           past_rr_valid;
  logic [255:0] past_rr_data;
  logic [255:0] past_rr_out_data;
  bit           reset_seen;
  int           stuck_cycles;
  int           idle_egress;
  int           accepted_total;
  int           in_ready_low_run;
  bit           bursty_ready;
  int           starved_cycles;

  // Batch generators
  function automatic batch_t fill_lanes(input logic [31:0] lane_addr [8], input bit be_zero [8]);
    batch_t batch;
    for (int lane = 0; lane < 8; lane++) begin
      batch.addr[32*lane +: 32] = lane_addr[lane];
      batch.data[32*lane +: 32] = random32();
      batch.be[4*lane +: 4] = be_zero[lane] ? 4'b0000 : random_be();
    end
    return batch;
  endfunction

  function automatic void shuffle(ref logic [31:0] lane_addr [8]);
    logic [31:0] swap;
    int          other;
    for (int lane = 7; lane > 0; lane--) begin
      other = random_below(lane + 1);
      swap = lane_addr[lane];
      lane_addr[lane] = lane_addr[other];
      lane_addr[other] = swap;
    end
  endfunction

  function automatic logic [31:0] region_address();
    logic [31:0] span;
    span = region_limit - region_base;
    if (region_base > region_limit)
      return random32();
    if (span == 32'hFFFF_FFFF)
      return random32();
    return region_base + (random32() % (span + 1));
  endfunction

  function automatic batch_t make_batch(input int kind, input int variant);
    logic [31:0] lane_addr [8];
    bit          be_zero [8];
    logic [31:0] base;
    logic [31:0] step;
    int          width;
    int          distinct;
    int          choice;
    bit          mix;
    bit          hole;
    logic [31:0] hole_address;
    batch_t      batch;
    for (int lane = 0; lane < 8; lane++)
      be_zero[lane] = 0;
    mix = 0;
    hole = 0;
    hole_address = 0;
    base = region_address();
    case (kind)
      K_WORKLOAD: begin
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = chance(80) ? base : base + 1;
      end
      K_SMALL, K_TINY: begin
        width = 1 + random_below(kind == K_TINY ? 2 : 4);
        for (int lane = 0; lane < 8; lane++) begin
          lane_addr[lane] = base + 32'(random_below(width));
          be_zero[lane] = chance(10);
        end
      end
      K_DISTINCT: begin
        step = 1 + (random32() & 32'h3F);
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = base + step * lane;
        mix = 1;
      end
      K_FOUR: begin
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = base + 32'(lane < 4 ? lane : random_below(4)) * 3;
        mix = 1;
      end
      K_ONE: begin
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = base;
      end
      K_NULL: begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_addr[lane] = random32();
          be_zero[lane] = 1;
        end
      end
      K_SAME, K_SAME_START: begin
        if (kind == K_SAME_START)
          same_address = random32();
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = same_address;
      end
      K_CHAIN, K_CHAIN_START, K_CHAIN_HOLE: begin
        if (kind == K_CHAIN_START)
          chain_address = random32();
        distinct = 1 + random_below(4);
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = chain_address + 32'(lane < distinct ? lane : random_below(distinct));
        mix = 1;
        hole = (kind == K_CHAIN_HOLE);
        hole_address = chain_address;
        chain_address = chain_address + 32'(distinct - 1);
      end
      K_CHAIN_WIDE: begin
        step = 1 + (random32() & 32'hFF);
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = chain_address + step * lane;
        mix = 1;
        chain_address = chain_address + step * 7;
      end
      K_OVERLAP: begin
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = (variant < 4) ? 32'(variant) * 32'h4000_0000 : base;
      end
      K_ORDER: begin
        for (int lane = 0; lane < 8; lane++) begin
          case (variant % 4)
            0: lane_addr[lane] = base + 32'(lane);
            1: lane_addr[lane] = base - 32'(lane) * 7;
            2: lane_addr[lane] = {lane[0], base[30:0]} + 32'(lane);
            default: lane_addr[lane] = random32();
          endcase
        end
        if (variant == 4) begin
          lane_addr[0] = 32'hFFFF_FFFF;
          lane_addr[7] = 32'h0000_0000;
        end
        if (variant % 4 == 3)
          mix = 1;
      end
      K_RUNS: begin
        for (int lane = 0; lane < 8; lane++) begin
          lane_addr[lane] = base + 32'(random_below(1 + variant % 5));
          be_zero[lane] = chance(15);
        end
      end
      K_LIMITS: begin
        for (int lane = 0; lane < 8; lane++) begin
          case (variant)
            0: begin
              case (random_below(6))
                0: lane_addr[lane] = 32'h0000_0FFF;
                1: lane_addr[lane] = 32'h0000_1000;
                2: lane_addr[lane] = 32'h0000_1FFF;
                3: lane_addr[lane] = 32'h0000_2000;
                4: lane_addr[lane] = 32'h0000_1000 + 32'(random_below(4096));
                default: lane_addr[lane] = random32();
              endcase
            end
            1: lane_addr[lane] = 32'h8000_0000 + 32'(random_below(3)) - 32'd1;
            2: lane_addr[lane] = 32'h0000_00F0 + 32'(random_below(32));
            3: begin
              lane_addr[lane] = 32'hFFFF_FFE8 + 32'(random_below(24));
              be_zero[lane] = chance(10);
            end
            default: lane_addr[lane] = 32'(random_below(8));
          endcase
        end
      end
      // variant lanes inside the region and the rest just past its limit, all distinct
      K_SPLIT: begin
        step = 1 + 32'(random_below(16));
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = (lane < variant) ? region_base + 32'(random_below(256)) * 8 + step * lane
                                             : region_limit + 1 + 32'(random_below(256)) * 8 + step * lane;
        mix = 1;
      end
      K_DOUBLED: begin
        for (int lane = 0; lane < 8; lane++)
          lane_addr[lane] = base + 32'(lane % 4) * 9;
        mix = 1;
        for (int lane = 0; lane < 8; lane++)
          be_zero[lane] = chance(30);
      end
      K_PAIRS: begin
        if (pair_left < 0)
          distinct = random_below(9);
        else
          distinct = 8 - pair_left;
        pair_left = (pair_left < 0) ? distinct : -1;
        for (int lane = 0; lane < 8; lane++) begin
          lane_addr[lane] = base + 32'(lane < distinct ? lane : random_below(distinct > 0 ? distinct : 1)) * 5;
          be_zero[lane] = distinct == 0;
        end
        mix = 1;
      end
      K_SAFE: begin
        for (int lane = 0; lane < 8; lane++) begin
          if (safe_low <= safe_high && chance(70))
            lane_addr[lane] = (safe_high - safe_low == 32'hFFFF_FFFF) ? random32() :
                              safe_low + (random32() % (safe_high - safe_low + 1));
          else begin
            lane_addr[lane] = random32();
            be_zero[lane] = 1;
          end
        end
      end
      K_EDGE: begin
        for (int lane = 0; lane < 8; lane++) begin
          choice = random_below(4);
          if (choice == 0)
            lane_addr[lane] = region_base - 32'(random_below(3));
          else if (choice == 1)
            lane_addr[lane] = region_base + 32'(random_below(3));
          else if (choice == 2)
            lane_addr[lane] = region_limit - 32'(random_below(3));
          else
            lane_addr[lane] = region_limit + 32'(random_below(3));
        end
      end
      default: begin
        choice = random_below(10);
        width = (choice < 3) ? 1 : (choice < 6) ? 3 : (choice < 8) ? 8 : 64;
        for (int lane = 0; lane < 8; lane++) begin
          lane_addr[lane] = base + 32'(random_below(width));
          be_zero[lane] = chance(8);
        end
        if (choice == 9) begin
          for (int lane = 0; lane < 8; lane++)
            lane_addr[lane] = random32();
        end
      end
    endcase
    if (mix)
      shuffle(lane_addr);
    for (int lane = 0; lane < 8; lane++) begin
      if (hole && lane_addr[lane] == hole_address)
        be_zero[lane] = 1;
    end
    batch = fill_lanes(lane_addr, be_zero);
    if (kind == K_OVERLAP && variant == 1)
      batch.be = 32'hFFFF_FFFF;
    if (kind == K_OVERLAP && variant == 2)
      batch.be = {4'b1000, 4'b0100, 4'b0010, 4'b0001, 4'b1000, 4'b0100, 4'b0010, 4'b0001};
    if (kind == K_OVERLAP && variant == 3)
      batch.be = {4'b0000, 4'b0000, 4'b0011, 4'b1111, 4'b1100, 4'b0001, 4'b0110, 4'b1111};
    if (kind == K_SPLIT)
      batch.be = 32'hFFFF_FFFF;
    return batch;
  endfunction

  // Per-cycle checks, scoreboard and drivers
  always @(posedge clk) begin : cycle_step
    coal_word_t    words [8];
    coal_word_t    word;
    int            count;
    int            beat_words;
    bit            accepted;
    bit            ack_expected;
    bit            not_calm;
    bit            next_rst_n;
    entry_t        entry;
    counter_read_t read;

    cycle++;
    if (cycle >= MAX_CYCLES) begin
      fail("run exceeded its cycle budget");
      $finish;
    end

    // Histories for this cycle. A cycle is calm when egress is ready and no batch of more than
    // four words enters, so staging cannot fill and the pipeline cannot stall.
    accepted = in_valid && in_ready && rst_n;
    not_calm = !out_ready || (accepted && count_bound(in_addr, in_be) > 4);
    updates_at[cycle] = 0;
    nulls_at[cycle] = 0;
    folds_at[cycle] = 0;
    not_ready_sum[cycle] = not_ready_sum[cycle - 1] + int'(!out_ready);
    not_calm_sum[cycle] = not_calm_sum[cycle - 1] + int'(not_calm);

    // Outputs held low in reset
    if (!rst_n && in_ready)
      fail("in_ready high during reset");
    if (!rst_n && out_valid)
      fail("out_valid high during reset");
    if (!rst_n && csr_ack)
      fail("csr_ack high during reset");

    // Egress beat rules
    if (reset_seen) begin
      if (!out_valid && out_word_valid != 4'b0000)
        fail($sformatf("out_word_valid %b while out_valid is low", out_word_valid));
      if (out_valid && !(out_word_valid inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
        fail($sformatf("out_word_valid %b is not filled from slot 0", out_word_valid));
      if (rst_n && past_rst_n) begin
        if (!out_valid && (out_addr != past_out_addr || out_data != past_out_data || out_be != past_out_be))
          fail("egress data changed while out_valid is low");
        if (past_out_valid && !past_out_ready &&
            (!out_valid || out_word_valid != past_word_valid || out_addr != past_out_addr ||
             out_data != past_out_data || out_be != past_out_be))
          fail("held egress beat changed before it was accepted");
      end
      if (expect_no_egress && out_valid)
        fail("a word left the tile after reset with no batch accepted");
    end

    // Read-return stage
    if (reset_seen) begin
      if (rr_out_valid != (past_rst_n && past_rr_valid))
        fail("rr_out_valid is not rr_in_valid one cycle later");
      if (past_rst_n && past_rr_valid && rr_out_data != past_rr_data)
        fail("rr_out_data is not rr_in_data one cycle later");
      if (past_rst_n && !past_rr_valid && rr_out_data != past_rr_out_data)
        fail("rr_out_data changed while rr_in_valid was low");
      if (!past_rst_n && rr_out_data != '0)
        fail("rr_out_data is not 0 after a reset cycle");
    end

    // Answer to the request of the cycle before
    ack_expected = response_due && rst_n;
    if (csr_ack != ack_expected)
      fail(ack_expected ? "csr_ack missing one cycle after csr_req" : "csr_ack without a request");
    if (response_due) begin
      csr_acked[response_op.tag] = ack_expected;
      csr_result[response_op.tag] = csr_rdata;
      csr_done[response_op.tag] = 1;
      if (ack_expected) begin
        if (response_counter) begin
          read.counter = int'(response_op.addr);
          read.read_cycle = response_cycle;
          read.epoch_start = reset_end;
          read.start = (clear_cycle[read.counter] > reset_end) ? clear_cycle[read.counter] : reset_end;
          read.value = csr_rdata;
          read.exact = (read.counter == CNT_WORDS) ||
                       (exact_boundary(response_cycle) &&
                        (read.start == reset_end || exact_boundary(read.start)));
          counter_reads.push_back(read);
        end else if (csr_rdata != response_expected) begin
          fail($sformatf("register %0d read %h, expected %h", response_op.addr, csr_rdata,
                         response_expected));
        end
      end
    end

    // Request of this cycle
    response_due = 0;
    if (csr_req) begin
      response_due = rst_n;
      response_op = issued_op;
      response_cycle = cycle;
      response_counter = 0;
      response_expected = 32'h0;
      if (!csr_we) begin
        case (csr_addr)
          4'd0: response_expected = {31'h0, ctrl_enable};
          4'd1: response_expected = region_base;
          4'd2: response_expected = region_limit;
          4'd3, 4'd4, 4'd5, 4'd6: response_counter = 1;
          default: response_expected = 32'h0;
        endcase
      end else if (rst_n) begin
        case (csr_addr)
          4'd0: begin
            if (ctrl_enable != csr_wdata[0])
              ctrl_change = cycle;
            ctrl_enable = csr_wdata[0];
          end
          4'd1: begin
            region_base = csr_wdata;
            note_region_alternatives();
          end
          4'd2: begin
            region_limit = csr_wdata;
            note_region_alternatives();
          end
          4'd3, 4'd4, 4'd5, 4'd6: clear_cycle[int'(csr_addr)] = cycle;
          default: ;
        endcase
      end
      if (!rst_n) begin
        csr_acked[issued_op.tag] = 0;
        csr_done[issued_op.tag] = 1;
      end
    end

    // Reset edges
    if (!rst_n && past_rst_n) begin
      judge_counter_reads(1);
      counter_reads.delete();
      reset_scoreboard();
    end
    if (!rst_n) begin
      reset_registers();
      reset_seen = 1;
    end
    if (rst_n && !past_rst_n)
      reset_end = cycle;

    // Ingress
    if (in_valid && in_ready && !rst_n)
      fail("batch accepted during reset");
    if (expect_ready_high && rst_n && !in_ready)
      fail("in_ready fell in a phase that needs one batch a cycle");
    if (rst_n && !ctrl_enable && cycle >= ctrl_change + 2 && in_ready)
      fail("in_ready high with CTRL bit 0 clear");
    if (accepted) begin
      if (batch_count >= MAX_BATCHES) begin
        fail("batch store full");
        $finish;
      end
      // A region write of this cycle already counts, as the batch reaches S4 after it
      merge_batch(in_addr, in_data, in_be, region_base, region_limit, words, count);
      raw_addr[batch_count] = in_addr;
      raw_data[batch_count] = in_data;
      raw_be[batch_count] = in_be;
      alt_total[batch_count] = -1;
      accept_cycle[batch_count] = cycle;
      word_total[batch_count] = count;
      for (int slot = 0; slot < 8; slot++)
        batch_words[batch_count][slot] = words[slot];
      first_seen[batch_count] = -1;
      late_reported[batch_count] = 0;
      exact_latency[batch_count] = 0;
      // With nothing ahead the first word is out in exactly 9 cycles, or 10 when it is held
      if (count > 0 && scoreboard_empty() && ready_through(cycle - 20, cycle) &&
          (last_accept <= cycle - 20 || batch_count == epoch_start))
        exact_latency[batch_count] = (count == 1) ? 10 : 9;
      updates_at[cycle] = count_updates(in_addr, in_be, region_base, region_limit);
      nulls_at[cycle] = count_nulls(in_addr, in_be, region_base, region_limit);
      batch_count++;
      accepted_total++;
      last_accept = cycle;
    end
    if (in_valid && !in_ready && out_ready && ctrl_enable && rst_n)
      stuck_cycles++;
    else
      stuck_cycles = 0;
    if (stuck_cycles > 200)
      fail("ingress held off for 200 cycles with egress ready");
    in_ready_low_run = (rst_n && !in_ready) ? in_ready_low_run + 1 : 0;

    // Egress words
    words_sent[cycle] = 0;
    if (rst_n && out_valid && out_ready) begin
      beat_words = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (out_word_valid[slot]) begin
          word.addr = out_addr[32*slot +: 32];
          word.data = out_data[32*slot +: 32];
          word.be = out_be[4*slot +: 4];
          match_word(word);
          beat_words++;
        end
      end
      words_sent[cycle] = beat_words;
      idle_egress = 0;
    end else begin
      idle_egress++;
    end

    // Latency limit on batches still inside
    while (latency_scan < batch_count && (word_total[latency_scan] == 0 || first_seen[latency_scan] >= 0))
      latency_scan++;
    for (int id = latency_scan; id < batch_count; id++) begin
      if (word_total[id] > 0 && first_seen[id] < 0 && !late_reported[id] &&
          cycle - accept_cycle[id] > LATENCY_LIMIT && ready_through(accept_cycle[id], cycle)) begin
        late_reported[id] = 1;
        fail($sformatf("batch accepted in cycle %0d has no word at egress after %0d cycles",
                       accept_cycle[id], LATENCY_LIMIT));
      end
    end
    if (idle_egress == 0 || !out_ready || scoreboard_done())
      starved_cycles = 0;
    else
      starved_cycles++;
    if (starved_cycles == 100)
      fail("expected words are stuck inside the tile");

    // Remember this cycle
    past_rst_n = rst_n;
    past_out_valid = out_valid;
    past_out_ready = out_ready;
    past_word_valid = out_word_valid;
    past_out_addr = out_addr;
    past_out_data = out_data;
    past_out_be = out_be;
    past_rr_valid = rr_in_valid;
    past_rr_data = rr_in_data;
    past_rr_out_data = rr_out_data;

    // Reset for the next cycle
    next_rst_n = 1;
    if (reset_left > 0) begin
      next_rst_n = 0;
      reset_left--;
    end
    rst_n <= next_rst_n;

    // Ingress for the next cycle
    if (withdraw_batch && in_valid && !rst_n && next_rst_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || accepted || offer_changes) begin
      entry.idle = 1;
      entry.kind = K_NONE;
      entry.variant = 0;
      entry.batch = '0;
      if (directed.size() > 0)
        entry = directed.pop_front();
      else if (traffic_kind != K_NONE && chance(traffic_percent)) begin
        entry.idle = 0;
        entry.kind = traffic_kind;
        entry.variant = 0;
      end
      if (!entry.idle && entry.kind != K_NONE)
        entry.batch = make_batch(entry.kind, entry.variant);
      if (entry.idle) begin
        in_valid <= 1'b0;
        in_addr <= {8{random32()}};
        in_data <= {8{random32()}};
        in_be <= random32();
      end else begin
        in_valid <= 1'b1;
        in_addr <= entry.batch.addr;
        in_data <= entry.batch.data;
        in_be <= entry.batch.be;
      end
    end

    // Egress ready for the next cycle
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_NEVER: out_ready <= 1'b0;
      READY_RANDOM: out_ready <= chance(ready_percent);
      READY_PULSE: out_ready <= (cycle % ready_percent) == 0;
      default: begin
        if (ready_run <= 0) begin
          bursty_ready = !bursty_ready;
          ready_run = bursty_ready ? 1 + random_below(3) : 1 + random_below(30);
        end
        ready_run--;
        out_ready <= bursty_ready;
      end
    endcase

    // Read-return bus for the next cycle
    rr_in_valid <= rr_toggle ? !rr_in_valid : chance(50);
    rr_in_data <= {random32(), random32(), random32(), random32(),
                   random32(), random32(), random32(), random32()};

    // Register port for the next cycle
    csr_req <= 1'b0;
    csr_we <= random_below(2) == 1;
    csr_addr <= 4'(random_below(16));
    csr_wdata <= random32();
    if (next_rst_n && !rst_n && after_reset_pending) begin
      after_reset_pending = 0;
      issued_op = after_reset_op;
      csr_req <= 1'b1;
      csr_we <= after_reset_op.we;
      csr_addr <= after_reset_op.addr;
      csr_wdata <= after_reset_op.wdata;
    end else if (!next_rst_n && reset_left == 0 && last_reset_pending) begin
      last_reset_pending = 0;
      issued_op = last_reset_op;
      csr_req <= 1'b1;
      csr_we <= last_reset_op.we;
      csr_addr <= last_reset_op.addr;
      csr_wdata <= last_reset_op.wdata;
    end else if (csr_queue.size() > 0) begin
      issued_op = csr_queue.pop_front();
      csr_req <= 1'b1;
      csr_we <= issued_op.we;
      csr_addr <= issued_op.addr;
      csr_wdata <= issued_op.wdata;
    end
  end

  // Sequence tasks, run on falling edges
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Batches of a kind are made when they reach ingress, in queue order
  task automatic push_kind(input int kind, input int count = 1, input int variant = 0);
    entry_t entry;
    entry.idle = 0;
    entry.kind = kind;
    entry.variant = variant;
    entry.batch = '0;
    repeat (count) directed.push_back(entry);
  endtask

  task automatic push_idle(input int count = 1);
    entry_t entry;
    entry.idle = 1;
    entry.kind = K_NONE;
    entry.variant = 0;
    entry.batch = '0;
    repeat (count) directed.push_back(entry);
  endtask

  task automatic drain_directed();
    int waited;
    waited = 0;
    while ((directed.size() > 0 || in_valid) && waited < 5000) begin
      tick();
      waited++;
    end
    if (waited >= 5000)
      fail("directed batches were not accepted");
  endtask

  function automatic int csr_push(input bit we, input logic [3:0] addr, input logic [31:0] wdata);
    csr_op_t op;
    op.we = we;
    op.addr = addr;
    op.wdata = wdata;
    op.tag = next_tag;
    next_tag++;
    csr_done[op.tag] = 0;
    csr_queue.push_back(op);
    return op.tag;
  endfunction

  task automatic csr_wait(input int tag);
    int waited;
    waited = 0;
    while (!csr_done[tag] && waited < 1000) begin
      tick();
      waited++;
    end
    if (!csr_done[tag])
      fail("register access never issued");
  endtask

  task automatic csr_write(input logic [3:0] addr, input logic [31:0] wdata);
    int tag;
    tag = csr_push(1, addr, wdata);
    csr_wait(tag);
    if (!csr_acked[tag])
      fail($sformatf("write to register %0d not acknowledged", addr));
  endtask

  task automatic csr_read(input logic [3:0] addr, output logic [31:0] value);
    int tag;
    tag = csr_push(0, addr, 32'h0);
    csr_wait(tag);
    if (!csr_acked[tag])
      fail($sformatf("read of register %0d not acknowledged", addr));
    value = csr_result[tag];
  endtask

  task automatic set_region(input logic [31:0] base, input logic [31:0] limit);
    csr_write(4'd1, base);
    csr_write(4'd2, limit);
  endtask

  task automatic read_counters();
    logic [31:0] value;
    for (int counter = CNT_UPDATES; counter <= CNT_NULLS; counter++)
      csr_read(4'(counter), value);
  endtask

  // Quiet points are served by one process, so their code is built once
  task automatic wait_quiet();
    quiet_counters = 0;
    quiet_request = 1;
    while (quiet_request)
      tick();
  endtask

  task automatic check_counters();
    quiet_counters = 1;
    quiet_request = 1;
    while (quiet_request)
      tick();
  endtask

  initial begin : quiet_service
    int          waited;
    logic [31:0] value;
    quiet_request = 0;
    forever begin
      tick();
      if (quiet_request) begin
        // Stop traffic and wait until every expected word has left
        traffic_kind = K_NONE;
        ready_mode = READY_ALWAYS;
        drain_directed();
        waited = 0;
        while (waited < 3000 && !(scoreboard_done() && cycle - last_accept > 30 && idle_egress > 20 &&
                                  calm_through(cycle - EXACT_HISTORY - 1, cycle))) begin
          tick();
          waited++;
        end
        settle_scoreboard();
        judge_counter_reads(0);
        if (quiet_counters) begin
          for (int counter = CNT_UPDATES; counter <= CNT_NULLS; counter++)
            csr_read(4'(counter), value);
          tick(2);
          judge_counter_reads(0);
        end
        quiet_request = 0;
      end
    end
  end

  // A request in the last cycle of reset, which must be ignored, and one in the first cycle after
  task automatic arm_reset_requests();
    csr_op_t op;
    op.we = chance(70);
    op.addr = 4'(random_below(7));
    op.wdata = random32();
    if (op.addr == 4'd0)
      op.wdata[0] = 1'b0;
    op.tag = next_tag;
    next_tag++;
    csr_done[op.tag] = 0;
    last_reset_op = op;
    last_reset_pending = 1;
    op.we = chance(30);
    op.addr = 4'(random_below(16));
    op.wdata = random32();
    if (op.addr == 4'd0)
      op.wdata[0] = 1'b1;
    op.tag = next_tag;
    next_tag++;
    csr_done[op.tag] = 0;
    after_reset_op = op;
    after_reset_pending = 1;
  endtask

  task automatic pulse_reset(input int length);
    reset_left = length;
    tick();
    while (reset_left > 0 || !rst_n)
      tick();
  endtask

  // Test sequences

  task automatic run_workload();
    int window_start;
    int window_end;
    int start_batches;
    int words_in_window;
    int batches_in_window;
    real per_cycle;
    real per_batch;
    ready_mode = READY_ALWAYS;
    rr_toggle = 1;
    traffic_percent = 100;
    traffic_kind = K_WORKLOAD;
    tick(100);
    expect_ready_high = 1;
    window_start = cycle;
    start_batches = batch_count;
    tick(1500);
    window_end = cycle;
    expect_ready_high = 0;
    traffic_kind = K_NONE;
    words_in_window = 0;
    batches_in_window = 0;
    for (int id = start_batches; id < batch_count; id++) begin
      if (accept_cycle[id] > window_start && accept_cycle[id] <= window_end) begin
        words_in_window += word_total[id];
        batches_in_window++;
      end
    end
    check_counters();
    per_cycle = real'(batches_in_window) / real'(window_end - window_start);
    per_batch = real'(words_in_window) / real'(batches_in_window > 0 ? batches_in_window : 1);
    $display("FIGURE batches_per_cycle %0.3f", per_cycle);
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE words_per_batch %0.3f", per_batch);
    $display("FIGURE window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(window_end) * period_ns);
  endtask

  task automatic run_sort_merge();
    ready_mode = READY_ALWAYS;
    tick(30);

    // One word, byte enables overlapping
    for (int trial = 0; trial < 12; trial++) begin
      push_kind(K_OVERLAP, 1, trial);
      push_idle(trial % 2 == 0 ? 20 : 1);
    end

    // Eight distinct, in several orders
    for (int trial = 0; trial < 16; trial++) begin
      push_kind(K_ORDER, 1, trial);
      push_idle(trial % 3 == 0 ? 20 : 0);
    end

    // Runs of equal addresses with ties broken by lane
    for (int trial = 0; trial < 300; trial++) begin
      push_kind(K_RUNS, 1, trial);
      if (trial % 50 == 0)
        push_idle(20);
    end

    // All null
    for (int trial = 0; trial < 6; trial++) begin
      push_kind(K_NULL);
      push_idle(trial % 2 == 0 ? 0 : 15);
    end
    check_counters();

    // Region edges, with the region changed only while nothing is in flight
    set_region(32'h0000_1000, 32'h0000_1FFF);
    for (int trial = 0; trial < 40; trial++) begin
      push_kind(K_LIMITS, 1, 0);
      push_idle(trial % 8 == 0 ? 20 : 0);
    end
    check_counters();
    set_region(32'h8000_0000, 32'h8000_0000);
    push_kind(K_LIMITS, 20, 1);
    check_counters();
    set_region(32'h0000_0100, 32'h0000_00FF);
    push_kind(K_LIMITS, 20, 2);
    check_counters();
    set_region(32'hFFFF_FFF0, 32'hFFFF_FFFF);
    push_kind(K_LIMITS, 20, 3);
    check_counters();
    set_region(32'h0000_0000, 32'h0000_0003);
    push_kind(K_LIMITS, 20, 4);
    check_counters();
    set_region(32'h0000_0000, 32'hFFFF_FFFF);
  endtask

  task automatic run_boundary();
    ready_mode = READY_ALWAYS;
    tick(50);

    // One address for many batches in a row, so folds alternate
    push_kind(K_SAME_START);
    push_kind(K_SAME, 23);
    push_idle(20);

    // Chains in which each batch starts at the previous batch's last address
    push_kind(K_CHAIN_START);
    push_kind(K_CHAIN, 29);
    push_idle(20);

    // Chains broken by an idle cycle or an empty batch, so no fold is allowed
    push_kind(K_CHAIN_START);
    push_idle(1);
    for (int trial = 0; trial < 15; trial++) begin
      push_kind(K_CHAIN);
      push_idle(1);
    end
    push_kind(K_CHAIN_START);
    push_kind(K_NULL);
    for (int trial = 0; trial < 15; trial++) begin
      push_kind(K_CHAIN);
      push_kind(K_NULL);
    end
    push_idle(20);

    // A newer batch whose lanes at the held address are null
    push_kind(K_CHAIN_START);
    for (int trial = 0; trial < 8; trial++) begin
      push_kind(K_CHAIN_HOLE);
      push_kind(K_CHAIN);
    end
    push_idle(20);
    check_counters();

    // Same patterns under back-pressure and with eight-word batches
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    push_kind(K_SAME_START);
    push_kind(K_SAME, 29);
    push_kind(K_CHAIN_START);
    for (int trial = 0; trial < 60; trial++) begin
      push_kind(K_CHAIN);
      if (chance(20))
        push_idle(1 + random_below(3));
    end
    drain_directed();
    ready_mode = READY_ALWAYS;
    push_kind(K_CHAIN_START);
    push_kind(K_CHAIN_WIDE, 40);
    drain_directed();
    traffic_percent = 70;
    traffic_kind = K_TINY;
    ready_mode = READY_BURSTY;
    tick(400);
    check_counters();
  endtask

  task automatic run_throughput();
    ready_mode = READY_ALWAYS;
    tick(30);

    // Patterns averaging four words must run at one batch a cycle
    for (int trial = 0; trial < 120; trial++)
      push_kind(trial % 2 == 0 ? K_DISTINCT : K_NULL);
    expect_ready_high = 1;
    drain_directed();
    expect_ready_high = 0;
    wait_quiet();
    for (int trial = 0; trial < 120; trial++)
      push_kind(trial % 4 < 2 ? K_DISTINCT : K_NULL);
    expect_ready_high = 1;
    drain_directed();
    expect_ready_high = 0;
    wait_quiet();
    pair_left = -1;
    for (int trial = 0; trial < 160; trial++)
      push_kind(K_PAIRS);
    for (int trial = 0; trial < 100; trial++)
      push_kind(K_FOUR);
    expect_ready_high = 1;
    drain_directed();
    expect_ready_high = 0;
    wait_quiet();
    push_kind(K_DOUBLED, 100);
    push_kind(K_ONE, 100);
    expect_ready_high = 1;
    drain_directed();
    expect_ready_high = 0;
    check_counters();

    // Eight words a batch, latency checked on every batch
    for (int trial = 0; trial < 160; trial++)
      push_kind(K_DISTINCT);
    drain_directed();
    wait_quiet();

    // Eight words a batch through short egress stalls and releases of a full staging
    traffic_percent = 100;
    traffic_kind = K_DISTINCT;
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    tick(300);
    for (int trial = 0; trial < 8; trial++) begin
      ready_mode = READY_NEVER;
      tick(4 + random_below(12));
      ready_mode = READY_ALWAYS;
      tick(20 + random_below(20));
    end
    wait_quiet();

    // Mixed batches through short egress stalls, which brings latency up to the limit
    for (int phase = 0; phase < 80; phase++) begin
      case (random_below(4))
        0: traffic_kind = K_MIXED;
        1: traffic_kind = K_ONE;
        2: traffic_kind = K_FOUR;
        default: traffic_kind = K_DISTINCT;
      endcase
      traffic_percent = 60 + random_below(41);
      case (random_below(4))
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = 70 + random_below(30);
        end
        2: begin
          ready_mode = READY_NEVER;
          tick(1 + random_below(10));
          ready_mode = READY_ALWAYS;
        end
        default: ready_mode = READY_BURSTY;
      endcase
      tick(10 + random_below(30));
    end
    wait_quiet();

    // Bursts of one-word and eight-word batches
    for (int burst = 0; burst < 40; burst++) begin
      for (int trial = 0; trial < 1 + random_below(8); trial++)
        push_kind(burst % 3 == 2 ? K_DISTINCT : K_ONE);
      push_idle(1 + random_below(4));
    end
    drain_directed();
    check_counters();
  endtask

  // Lanes outside the region give no word, so four, two or no lanes inside run at one batch a cycle
  task automatic run_region_rate();
    ready_mode = READY_ALWAYS;
    set_region(32'h0000_1000, 32'h0000_1FFF);
    tick(20);
    for (int inside_lanes = 4; inside_lanes >= 0; inside_lanes -= 2) begin
      push_kind(K_SPLIT, 120, inside_lanes);
      expect_ready_high = 1;
      drain_directed();
      expect_ready_high = 0;
      wait_quiet();
    end
    check_counters();
  endtask

  // Eight distinct words a batch offered in every cycle from reset on, then random traffic, all with
  // egress ready, so the latency of every batch with words is checked
  task automatic run_latency();
    int start_batches;
    int start_cycle;
    int choice;
    ready_mode = READY_ALWAYS;
    traffic_percent = 100;
    traffic_kind = K_DISTINCT;
    start_batches = batch_count;
    start_cycle = cycle;
    tick(300);
    traffic_kind = K_NONE;
    $display("eight-word batches: %0d in %0d cycles, first latencies %0d %0d %0d %0d",
             batch_count - start_batches, cycle - start_cycle,
             first_seen[start_batches] - accept_cycle[start_batches],
             first_seen[start_batches + 1] - accept_cycle[start_batches + 1],
             first_seen[start_batches + 2] - accept_cycle[start_batches + 2],
             first_seen[start_batches + 3] - accept_cycle[start_batches + 3]);
    wait_quiet();

    // Offers drawn afresh in every cycle, in phases of different mixes
    offer_changes = 1;
    for (int phase = 0; phase < 60; phase++) begin
      choice = random_below(4);
      repeat (20 + random_below(40)) begin
        case (choice)
          0: offer_mix(20, 20, 50, 10);
          1: offer_mix(40, 30, 30, 0);
          2: offer_mix(5, 10, 85, 0);
          default: offer_mix(30, 10, 30, 20);
        endcase
        tick();
      end
    end
    offer_changes = 0;
    traffic_kind = K_NONE;
    check_counters();
  endtask

  // Tick until the batch that makes the count of taken batches reach count is being taken in
  // this cycle (in_valid and in_ready seen on the falling edge)
  task automatic wait_taking(input int count);
    int waited;
    waited = 0;
    while (accepted_total + int'(in_valid && in_ready && rst_n) < count && waited < 1000) begin
      tick();
      waited++;
    end
    if (waited >= 1000)
      fail("batches were not taken");
  endtask

  // Region write at the end of an egress stall (interface, region change under traffic). With a region
  // of 0x1000 to 0x1FFF, L is eight words in the region and S four in it and four just past its limit.
  // Egress ready while L, S and S are taken; egress blocked from the next cycle while S, S, L and S are
  // taken; in the cycle after the last, no offer and a write of the limit that takes S's other four
  // lanes in; from the next cycle egress ready and L offered in every cycle. The S batch waiting at
  // ingress through the write may not grow once admission has read it, so every batch keeps 14 cycles
  // (LATENCY_LIMIT), at every STAGE_BATCHES.
  task automatic run_region_stall();
    int taken;
    int tag;
    ready_mode = READY_ALWAYS;
    set_region(32'h0000_1000, 32'h0000_1FFF);
    tick(20);
    for (int episode = 0; episode < 12; episode++) begin
      taken = accepted_total;
      push_kind(K_SPLIT, 1, 8);
      push_kind(K_SPLIT, 2, 4);
      wait_taking(taken + 3);
      ready_mode = READY_NEVER;
      push_kind(K_SPLIT, 2, 4);
      push_kind(K_SPLIT, 1, 8);
      push_kind(K_SPLIT, 1, 4);
      tick();
      wait_taking(taken + 7);
      tag = csr_push(1, 4'd2, 32'h0000_2FFF);
      tick();
      ready_mode = READY_ALWAYS;
      push_kind(K_SPLIT, 16, 8);
      drain_directed();
      csr_wait(tag);
      wait_quiet();
      set_region(32'h0000_1000, 32'h0000_1FFF);
    end
    check_counters();
  endtask

  task automatic run_stall();
    int accepted_before;
    rr_toggle = 0;

    // Held word released into a bubble while staging is full: egress blocked, batches of eight,
    // eight, eight and one word, then nothing (review case S1)
    ready_mode = READY_NEVER;
    push_kind(K_DISTINCT);
    push_kind(K_DISTINCT);
    push_kind(K_DISTINCT);
    push_kind(K_ONE);
    push_idle(40);
    drain_directed();
    tick(40);
    ready_mode = READY_ALWAYS;
    tick(60);
    if (!scoreboard_empty())
      fail("words still missing after the held word was released into a bubble");

    traffic_percent = 100;
    traffic_kind = K_MIXED;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    tick(600);

    // Egress held off until staging and the pipeline are full
    traffic_kind = K_DISTINCT;
    ready_mode = READY_NEVER;
    tick(100);
    accepted_before = accepted_total;
    tick(60);
    if (accepted_total != accepted_before || in_ready_low_run < 60)
      fail("ingress still accepting with egress held off");
    ready_mode = READY_PULSE;
    ready_percent = 5;
    tick(300);
    traffic_kind = K_MIXED;
    traffic_percent = 80;
    ready_mode = READY_BURSTY;
    ready_run = 0;
    tick(800);
    traffic_kind = K_WORKLOAD;
    traffic_percent = 100;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    tick(400);
    check_counters();
  endtask

  // One cycle's offer, by kind
  task automatic offer_mix(input int one_percent, input int short_percent, input int eight_percent,
                           input int null_percent);
    int choice;
    choice = random_below(100);
    traffic_percent = 100;
    if (choice < one_percent)
      traffic_kind = K_ONE;
    else if (choice < one_percent + short_percent)
      traffic_kind = K_TINY;
    else if (choice < one_percent + short_percent + eight_percent)
      traffic_kind = K_DISTINCT;
    else if (choice < one_percent + short_percent + eight_percent + null_percent)
      traffic_kind = K_NULL;
    else
      traffic_percent = 0;
  endtask

  // One character a cycle from an idle tile: the offer (- none, 0 a batch of null updates, 1 one
  // word, 8 eight words) and out_ready. The batch of the last offer is the one at risk of arriving
  // late.
  task automatic replay(input string offers, input string ready);
    offer_changes = 1;
    for (int step = 0; step < offers.len(); step++) begin
      traffic_percent = 100;
      case (offers[step])
        "0": traffic_kind = K_NULL;
        "1": traffic_kind = K_ONE;
        "8": traffic_kind = K_DISTINCT;
        default: traffic_percent = 0;
      endcase
      ready_mode = (ready[step] == "1") ? READY_ALWAYS : READY_NEVER;
      tick();
    end
    offer_changes = 0;
    traffic_kind = K_NONE;
    ready_mode = READY_ALWAYS;
    tick(30);
  endtask

  // Egress blocked while batches fill the pipeline, released for a swept number of cycles, then
  // blocked for exactly one cycle. Mostly eight-word batches are offered before that cycle and
  // one-word or short batches after it, so that a small batch is accepted in the stall that follows
  // with eight-word batches ahead of it. Offers may change in any cycle, as the ingress rules allow.
  task automatic run_admission();
    int episodes;
    int lead_cycles;
    int blocked_cycles;
    int release_cycles;
    int one_percent;
    int eight_percent;
    int null_percent;
    if (!$value$plusargs("episodes=%d", episodes))
      episodes = 400;
    ready_mode = READY_ALWAYS;
    tick(20);

    // Each of these reaches a latency of 15 cycles with a words-ahead limit of 19, and the last
    // three with a limit of 15 or 16.
    replay("-1181118111--81188888--1", "000000000000111000010111");
    replay("-11811181111111-1188880--1", "00000000000011100000000101");
    replay("-11811111-88880--1", "000000000000000001");
    replay("-18118-818888----1", "000000000001100101");

    for (int episode = 0; episode < episodes; episode++) begin
      lead_cycles = random_below(12);
      blocked_cycles = 1 + random_below(16);
      release_cycles = (episode % 4 == 0) ? (episode / 4) % 16 : random_below(4);
      one_percent = 10 + random_below(60);
      eight_percent = 20 + random_below(70);
      null_percent = random_below(15);
      offer_changes = chance(75);

      // Egress ready, then blocked for a while or until eight-word batches fill the tile
      for (int step = 0; step < lead_cycles + blocked_cycles; step++) begin
        offer_mix(one_percent, 0, eight_percent, null_percent);
        ready_mode = (step < lead_cycles) ? READY_ALWAYS : READY_NEVER;
        tick();
      end
      if (episode % 4 == 1) begin
        offer_mix(0, 0, 100, 0);
        while (in_ready_low_run < 3)
          tick();
      end

      // Release, one blocked cycle at step 0, then egress ready
      for (int step = -release_cycles; step < 16; step++) begin
        if (step < 0)
          offer_mix(10, 0, 90, 0);
        else if (step < 4)
          offer_mix(75, 15, 10, 0);
        else
          offer_mix(one_percent, 10, eight_percent, null_percent);
        ready_mode = (step == 0) ? READY_NEVER : READY_ALWAYS;
        tick();
      end
      offer_changes = 0;
      traffic_kind = K_NONE;
      tick(30);
    end
    check_counters();
  endtask

  task automatic run_reset_stall();
    int          tag;
    logic [31:0] value;
    ready_mode = READY_ALWAYS;
    tick(20);
    for (int round = 0; round < 4; round++) begin
      // Fill staging with egress blocked, or run light traffic with egress ready
      traffic_percent = 100;
      if (round < 3) begin
        traffic_kind = (round == 2) ? K_SMALL : K_DISTINCT;
        ready_mode = READY_NEVER;
        while (in_ready_low_run < 10)
          tick();
        if (round == 2) begin
          ready_mode = READY_ALWAYS;
          tick(3);
          ready_mode = READY_NEVER;
          tick(3);
        end
      end else begin
        traffic_kind = K_SMALL;
        tick(30);
        while (!in_ready || !out_valid)
          tick();
      end
      traffic_kind = K_NONE;

      // Requests in the cycle before reset and during reset are not answered
      tag = csr_push(0, 4'd0, 32'h0);
      arm_reset_requests();
      tick();
      withdraw_batch = 1;
      reset_left = (round == 1) ? 1 : 8;
      tick();
      void'(csr_push(1, 4'd1, 32'h1234_5678));
      void'(csr_push(0, 4'd2, 32'h0));
      while (reset_left > 0 || !rst_n)
        tick();
      withdraw_batch = 0;
      if (csr_acked[tag])
        fail("request before reset answered in reset");
      csr_wait(after_reset_op.tag);
      if (!csr_acked[after_reset_op.tag])
        fail("request in the first cycle after reset not answered");
      if (csr_acked[last_reset_op.tag])
        fail("request in the last cycle of reset answered");

      // No stale word may leave after reset
      expect_no_egress = 1;
      tick(10);
      ready_mode = READY_ALWAYS;
      tick(40);
      expect_no_egress = 0;
      csr_read(4'd0, value);
      csr_read(4'd1, value);
      read_counters();
      check_counters();

      // Traffic runs normally afterwards
      traffic_kind = K_MIXED;
      traffic_percent = 90;
      tick(150);
      check_counters();
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] old_base;
    logic [31:0] old_limit;
    logic [31:0] new_base;
    logic [31:0] new_limit;
    int          tag;
    int          start;
    ready_mode = READY_ALWAYS;
    tick(20);

    // Reset values
    for (int addr = 0; addr < 16; addr++)
      csr_read(4'(addr), value);
    tick(2);
    judge_counter_reads(0);

    // Unused addresses read 0 and ignore writes, with every counter busy
    traffic_percent = 100;
    traffic_kind = K_CHAIN;
    chain_address = random32();
    tick(60);
    wait_quiet();
    for (int addr = 7; addr < 16; addr++) begin
      csr_write(4'(addr), random32());
      csr_read(4'(addr), value);
    end
    for (int addr = 0; addr < 7; addr++)
      csr_read(4'(addr), value);
    tick(2);
    judge_counter_reads(0);

    // Read and write every register
    csr_write(4'd0, 32'hFFFF_FFFE);
    csr_read(4'd0, value);
    csr_write(4'd0, 32'hFFFF_FFFF);
    csr_read(4'd0, value);
    for (int trial = 0; trial < 4; trial++) begin
      csr_write(4'd1, random32());
      csr_write(4'd2, random32());
      csr_read(4'd1, value);
      csr_read(4'd2, value);
    end
    for (int addr = 3; addr <= 6; addr++)
      csr_write(4'(addr), random32());
    void'(csr_push(1, 4'd1, 32'h0000_0000));
    void'(csr_push(0, 4'd1, 32'h0));
    void'(csr_push(1, 4'd2, 32'hFFFF_FFFF));
    tag = csr_push(0, 4'd2, 32'h0);
    csr_wait(tag);
    read_counters();

    // Counter reads and clears racing the increments
    traffic_percent = 100;
    traffic_kind = K_SMALL;
    tick(80);
    for (int trial = 0; trial < 60; trial++) begin
      void'(csr_push(chance(40), 4'(3 + random_below(4)), random32()));
      if (chance(50))
        tick(random_below(6));
    end
    while (csr_queue.size() > 0)
      tick();
    chain_address = random32();
    traffic_kind = K_CHAIN;
    tick(80);
    for (int trial = 0; trial < 40; trial++) begin
      void'(csr_push(chance(40), chance(60) ? 4'd5 : 4'(3 + random_below(4)), random32()));
      if (chance(50))
        tick(random_below(4));
    end
    while (csr_queue.size() > 0)
      tick();
    tick(30);
    traffic_kind = K_SMALL;
    check_counters();

    // Region changes in mid-traffic
    old_base = 32'h0000_0000;
    old_limit = 32'hFFFF_FFFF;
    for (int trial = 0; trial < 4; trial++) begin
      new_base = (trial == 3) ? 32'h0004_0000 : 32'h0001_0000 * 32'(trial + 1);
      new_limit = (trial == 3) ? 32'h0003_FFFF : new_base + 32'h0000_7FFF;
      safe_low = (new_base > old_base) ? new_base : old_base;
      safe_high = (new_limit < old_limit) ? new_limit : old_limit;
      traffic_kind = K_SAFE;
      traffic_percent = 100;
      tick(EXACT_HISTORY);
      csr_write(4'd1, new_base);
      csr_write(4'd2, new_limit);
      tick(2);
      traffic_kind = K_EDGE;
      tick(120);
      old_base = new_base;
      old_limit = new_limit;
    end
    safe_low = 32'h0000_0001;
    safe_high = 32'h0000_0000;
    traffic_kind = K_SAFE;
    tick(EXACT_HISTORY);
    set_region(32'h0000_0000, 32'hFFFF_FFFF);
    check_counters();

    // CTRL bit 0 cleared and set in mid-traffic
    traffic_kind = K_SMALL;
    traffic_percent = 100;
    for (int trial = 0; trial < 3; trial++) begin
      tick(40 + random_below(20));
      csr_write(4'd0, 32'h0);
      tick(40);
      csr_read(4'd0, value);
      csr_write(4'd0, 32'h1);
      start = cycle;
      while (!in_ready && cycle - start < 20)
        tick();
      if (!in_ready)
        fail("in_ready did not return after CTRL bit 0 was set");
    end
    check_counters();
  endtask

  task automatic run_reset_traffic();
    logic [31:0] value;
    csr_op_t     op;
    int          length;
    rr_toggle = 0;
    traffic_percent = 90;
    traffic_kind = K_MIXED;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int round = 0; round < 14; round++) begin
      tick(40 + random_below(160));
      // Registers away from their reset values, written while nothing is in flight
      if (round % 4 == 1) begin
        csr_write(4'd0, 32'h0);
        tick(40);
        csr_write(4'd1, random32() >> 4);
        tick(random_below(8));
      end
      if (round % 3 == 2)
        void'(csr_push(0, 4'(random_below(16)), 32'h0));

      // Reset alone at a random point, then a batch and a request in its first cycle
      length = (round % 3 == 0) ? 1 : (round % 3 == 1) ? 8 : 1 + random_below(10);
      arm_reset_requests();
      op = after_reset_op;
      if (chance(50))
        ready_mode = READY_ALWAYS;
      traffic_percent = 100;
      pulse_reset(length);
      if (!in_valid)
        fail("no batch offered in the first cycle after reset");
      traffic_percent = 90;
      csr_wait(op.tag);
      if (!csr_acked[op.tag])
        fail("request in the first cycle after reset not answered");
      if (csr_acked[last_reset_op.tag])
        fail("request in the last cycle of reset answered");
      ready_mode = READY_RANDOM;
      if (round % 5 == 4) begin
        csr_read(4'd0, value);
        csr_read(4'd1, value);
        csr_read(4'd2, value);
        read_counters();
        check_counters();
        traffic_kind = K_MIXED;
        traffic_percent = 90;
        ready_mode = READY_RANDOM;
      end
    end

    // Reset with every counter busy, then the counts restart from zero
    traffic_kind = K_SMALL;
    ready_mode = READY_ALWAYS;
    tick(100);
    pulse_reset(8);
    tick(100);
    check_counters();
  endtask

  // Run control
  initial begin
    period_ns = 0.889;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    void'(random32());

    errors = 0;
    cycle = 0;
    batch_count = 0;
    last_accept = -100;
    max_latency = 0;
    folds_committed = 0;
    not_ready_sum[0] = 0;
    not_calm_sum[0] = 0;
    for (int counter = 3; counter <= 6; counter++)
      clear_cycle[counter] = 0;
    fold_offset_ok[6] = 1;
    fold_offset_ok[7] = 1;
    reset_end = 0;
    reset_registers();
    reset_scoreboard();
    traffic_kind = K_NONE;
    traffic_percent = 100;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    ready_run = 0;
    rr_toggle = 1;
    pair_left = -1;
    safe_low = 0;
    safe_high = 32'hFFFF_FFFF;
    next_tag = 0;
    response_due = 0;
    withdraw_batch = 0;
    offer_changes = 0;
    expect_ready_high = 0;
    expect_no_egress = 0;
    after_reset_pending = 0;
    last_reset_pending = 0;
    counter_checked = 0;
    counter_skipped = 0;
    bursty_ready = 0;
    chain_address = 0;
    same_address = 0;
    past_rst_n = 0;
    reset_seen = 0;
    idle_egress = 0;
    starved_cycles = 0;
    stuck_cycles = 0;
    accepted_total = 0;
    in_ready_low_run = 0;

    rst_n = 0;
    reset_left = 7;
    in_valid = 0;
    in_addr = '0;
    in_data = '0;
    in_be = '0;
    out_ready = 1;
    csr_req = 0;
    csr_we = 0;
    csr_addr = '0;
    csr_wdata = '0;
    rr_in_valid = 0;
    rr_in_data = '0;
    scan_en = 0;
    scan_in = '0;

    tick();
    while (!rst_n)
      tick();
    case (test_name)
      "workload": run_workload();
      "sort_merge": run_sort_merge();
      "boundary": run_boundary();
      "throughput": run_throughput();
      "stall": run_stall();
      "reset_stall": run_reset_stall();
      "admission": run_admission();
      "registers": run_registers();
      "reset_traffic": run_reset_traffic();
      "region_rate": run_region_rate();
      "latency": run_latency();
      "region_stall": run_region_stall();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (counter_checked == 0 && test_name != "workload")
      fail("no counter read was checked");
    $display("counter reads checked %0d, skipped %0d, folds %0d, batches %0d, cycles %0d, largest latency %0d",
             counter_checked, counter_skipped, folds_committed, batch_count, cycle, max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(real'(MAX_CYCLES + 1000) * 10.0);
    $display("BENCH FAIL watchdog expired (test %s)", test_name);
    $error("watchdog expired");
    $finish;
  end

endmodule
