  // CONSTANTS
  localparam int LANES = 4;
  localparam int OUT_ALLOW  = 0;
  localparam int OUT_DENY0  = 1;
  localparam int OUT_DENY1  = 2;
  localparam int OUT_RETRY0 = 3;
  localparam int OUT_RETRY1 = 4;
  localparam int OUT_BAD    = 5;
  localparam int EN_OFF    = 0;
  localparam int EN_ON     = 1;
  localparam int EN_UNSURE = 2;
  localparam int KEY_FREE   = 0;
  localparam int KEY_UNSURE = 1;
  localparam int KEY_LOCKED = 2;
  localparam int HIT_BOUND = 7;
  localparam int HIT_LATENCY = 5;
  localparam int HOLD_BOUND = 4;
  localparam int INIT_CYCLES = 256;
  localparam int TRACKER_PAGES = 32;           // TRACKER_DEPTH of this build
  localparam realtime DRIVE_NS = 0.100;
  localparam realtime STROBE_NS = 0.030;

  typedef struct {
    logic [51:0] addr;
    logic [15:0] td;
    logic [23:0] qpn;
    logic [12:0] length;
    logic        write;
    logic [7:0]  tag;
    int          lane;
    int          expected;   // verdict byte from the vectors, or -1
    int          must;       // outcome forced for the next verdict, or -1
    bit          once;       // a retry ends it, with no reissue
    longint      live_since;
    int          tries;
    bit          done;
    longint      final_edge;
    int          final_outcome;
    int          final_reason;
  } request_t;

  typedef struct {
    int     id;
    longint at;
  } pending_t;

  typedef struct {
    int     id;
    logic [7:0] tag;
    longint edge_no;
  } outstanding_t;

  typedef struct {
    logic [63:0] word;
    longint      at;
  } fill_t;

  typedef struct {
    int          lane;
    logic [7:0]  tag;
    logic        write;
    int          reason;
    logic [15:0] td;
    logic [12:0] length;
    logic [23:0] qpn;
    logic [51:0] addr;
    bit          matched;
  } deny_t;

  // RUN SETTINGS
  string   test_name;
  int      seed;
  realtime clk_period;
  realtime clk_high;
  realtime pclk_period;
  realtime pclk_phase;
  longint  cycle;
  int      errors;
  bit      finished;

  // RANDOM NUMBERS
  longint unsigned rng_state;

  function automatic int unsigned rnd(int unsigned n);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    if (n == 0) return 0;
    return int'(rng_state[47:16] % n);
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + rnd(high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return rnd(100) < percent;
  endfunction

  // FAILURE REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  // WALKER TABLES
  logic [15:0] qp_table [int];
  logic [17:0] page_table [longint];

  function automatic logic [15:0] table_qp_td(logic [23:0] qpn);
    if (qp_table.exists(int'(qpn))) return qp_table[int'(qpn)];
    return 16'hFFFF;
  endfunction

  function automatic logic [17:0] table_page(logic [39:0] page);
    if (page_table.exists(longint'(page))) return page_table[longint'(page)];
    return 18'd0;
  endfunction

  function automatic logic [63:0] fill_for(logic [63:0] request_word);
    logic [63:0] word;
    word = 64'd0;
    if (request_word[63]) begin
      word[63] = 1'b1;
      word[62:39] = request_word[62:39];
      word[38:23] = table_qp_td(request_word[62:39]);
    end else begin
      logic [17:0] entry;
      entry = table_page(request_word[62:23]);
      word[62:23] = request_word[62:23];
      word[22:7] = entry[17:2];
      word[6:5] = entry[1:0];
    end
    return word;
  endfunction

  // ENABLE AND LOCK STATE
  int enable_state;
  int page_lock [longint];
  int qp_lock [int];

  function automatic int lock_level(logic [39:0] page, logic [23:0] qpn);
    int level;
    level = KEY_FREE;
    if (page_lock.exists(longint'(page))) level = page_lock[longint'(page)];
    if (qp_lock.exists(int'(qpn)) && qp_lock[int'(qpn)] > level) level = qp_lock[int'(qpn)];
    return level;
  endfunction

  // REQUEST RECORDS
  request_t reqs[$];
  pending_t pend[LANES][$];
  outstanding_t outq[LANES][$];
  deny_t denies[$];
  logic [7:0] next_tag [LANES];

  function automatic logic [51:0] make_addr(logic [39:0] page, logic [11:0] offset);
    return {page, offset};
  endfunction

  function automatic logic [39:0] make_page(int bank, int index, logic [29:0] tag);
    return {tag, index[7:0], bank[1:0]};
  endfunction

  function automatic logic [23:0] make_qpn(int bank, int index, logic [13:0] tag);
    return {tag, index[7:0], bank[1:0]};
  endfunction

  function automatic int new_request(int lane, logic [51:0] addr, logic [15:0] td, logic [23:0] qpn,
                                     logic [12:0] length, logic write);
    request_t r;
    r.addr = addr;
    r.td = td;
    r.qpn = qpn;
    r.length = length;
    r.write = write;
    r.tag = next_tag[lane];
    next_tag[lane] = next_tag[lane] + 8'd1;
    r.lane = lane;
    r.expected = -1;
    r.must = -1;
    r.once = 0;
    r.live_since = -1;
    r.tries = 0;
    r.done = 0;
    r.final_edge = -1;
    r.final_outcome = -1;
    r.final_reason = -1;
    reqs.push_back(r);
    return reqs.size() - 1;
  endfunction

  function automatic void queue_request(int id, longint at);
    pending_t p;
    p.id = id;
    p.at = at;
    pend[reqs[id].lane].push_back(p);
  endfunction

  function automatic int pending_count();
    int total;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) total += pend[lane].size();
    return total;
  endfunction

  function automatic int issue(int lane, logic [51:0] addr, logic [15:0] td, logic [23:0] qpn,
                               logic [12:0] length, logic write);
    int id;
    id = new_request(lane, addr, td, qpn, length, write);
    queue_request(id, cycle);
    return id;
  endfunction

  function automatic bit is_malformed(request_t r);
    if (r.length == 13'd0) return 1;
    if (r.length > 13'd4096) return 1;
    if ({1'b0, r.addr[11:0]} + r.length > 14'd4096) return 1;
    return 0;
  endfunction

  // Verdict from the walker's tables alone (rules 6 to 12), returned as outcome * 8 + reason.
  function automatic int table_verdict(request_t r);
    logic [15:0] bound;
    logic [17:0] entry;
    bound = table_qp_td(r.qpn);
    if (bound == 16'hFFFF) return OUT_DENY0 * 8 + 2;
    if (bound != r.td) return OUT_DENY0 * 8 + 3;
    entry = table_page(r.addr[51:12]);
    if (entry[1:0] == 2'd0) return OUT_DENY0 * 8 + 4;
    if (entry[17:2] != r.td) return OUT_DENY0 * 8 + 5;
    if (entry[1:0] == 2'd3 || (entry[1:0] == 2'd1 && r.write)) return OUT_DENY0 * 8 + 6;
    return OUT_ALLOW * 8;
  endfunction

  // Final verdict with the lanes enabled and nothing locked.
  function automatic int final_verdict(request_t r);
    if (is_malformed(r)) return OUT_DENY1 * 8 + 0;
    if (r.td == 16'hFFFF) return OUT_DENY1 * 8 + 1;
    return table_verdict(r);
  endfunction

  function automatic int allowed_outcomes(request_t r);
    int verdict;
    int level;
    int mask;
    verdict = final_verdict(r);
    if (verdict / 8 == OUT_DENY1) return 1 << OUT_DENY1;
    level = lock_level(r.addr[51:12], r.qpn);
    if (enable_state == EN_OFF || level == KEY_LOCKED) return 1 << OUT_RETRY1;
    mask = (1 << OUT_RETRY0) | (1 << (verdict / 8));
    if (enable_state == EN_UNSURE || level == KEY_UNSURE) mask |= 1 << OUT_RETRY1;
    return mask;
  endfunction

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_ALLOW:  return "allow";
      OUT_DENY0:  return "deny/permission";
      OUT_DENY1:  return "deny/malformed";
      OUT_RETRY0: return "retry/miss";
      OUT_RETRY1: return "retry/locked";
      default:    return "code 3";
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string text;
    text = "";
    for (int outcome = 0; outcome < OUT_BAD; outcome++) begin
      if (mask[outcome]) text = {text, (text == "") ? "" : " or ", outcome_name(outcome)};
    end
    return text;
  endfunction

  function automatic string describe(int id);
    request_t r;
    r = reqs[id];
    return $sformatf("request %0d lane %0d tag 0x%02h addr 0x%013h td 0x%04h qpn 0x%06h len %0d %s",
                     id, r.lane, r.tag, r.addr, r.td, r.qpn, r.length, r.write ? "write" : "read");
  endfunction

  // TRAFFIC SETTINGS
  int     gap_percent [LANES];
  bit     reissue_retries;
  int     retry_delay_min;
  int     retry_delay_max;
  int     retry_period;
  int     retry_phase [LANES];
  longint live_bound;
  bit     hit_bound_armed;
  logic [3:0] exact_latency_lanes;              // lanes whose banks no maintenance takes
  bit     progress_armed;
  bit     accept_forbidden;
  bit     reissue_lost;
  bit     idle_noise;

  // Generators keep a lane busy without queued requests, and mode 0 is off.
  int     gen_mode [LANES];
  int     gen_left [LANES];
  logic [39:0] warm_pages [LANES][$];
  logic [23:0] warm_qps [LANES][$];
  logic [15:0] warm_td [LANES];

  // An allow of the watched page after a retry with cause 1 on the same lane is an error until the unlock.
  logic [39:0] watch_page;
  bit     watch_armed;
  bit     watch_retry_seen [LANES];
  longint watch_first_accept;

  // STATISTICS
  longint count_allow;
  longint count_deny;
  longint count_retry;
  longint count_walks;
  longint accepted_total;
  int     latency_min;
  int     latency_max;
  longint window_start;
  longint window_end;
  longint window_accepts;
  longint window_hits;
  int     held_cycles [LANES];

  // LANE STATE
  int     lane_cur [LANES];
  longint reset_edge;
  longint release_edge;
  bit     in_core_reset;
  bit     seen_reset_release;

  // WALKER STATE
  fill_t  walk_pend[$];
  bit     walk_fill_busy;
  logic [63:0] walk_fill_word;
  int     walk_ready_percent;
  int     walk_latency_min;
  int     walk_latency_max;
  int     walk_fill_gap_percent;
  bit     walk_hold;
  bit     walk_prev_valid;
  bit     walk_prev_ready;
  logic [63:0] walk_prev_data;
  int     walks_by_key [longint];
  longint fill_edge_by_key [longint];

  function automatic longint walk_key(logic [63:0] word);
    if (word[63]) return 64'h1_0000_0000_0000 | longint'(word[62:39]);
    return longint'(word[62:23]);
  endfunction

  function automatic int page_walks(logic [39:0] page);
    if (walks_by_key.exists(longint'(page))) return walks_by_key[longint'(page)];
    return 0;
  endfunction

  function automatic int qp_walks(logic [23:0] qpn);
    longint key;
    key = 64'h1_0000_0000_0000 | longint'(qpn);
    if (walks_by_key.exists(key)) return walks_by_key[key];
    return 0;
  endfunction

  // SETUP
  initial begin
    errors = 0;
    finished = 0;
    cycle = 0;
    test_name = "full_load";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    clk_period = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    pclk_period = 10.0;
    pclk_phase = 2.317 + (seed % 7) * 0.611;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed) * 64'h0000_0100_0000_01B3;
    for (int warm = 0; warm < 8; warm++) void'(rnd(2));

    enable_state = EN_OFF;
    reissue_retries = 1;
    retry_delay_min = 1;
    retry_delay_max = 8;
    retry_period = 0;
    live_bound = 4000;
    hit_bound_armed = 0;
    exact_latency_lanes = 4'd0;
    progress_armed = 0;
    accept_forbidden = 0;
    reissue_lost = 1;
    idle_noise = 0;
    watch_page = 40'd0;
    watch_armed = 0;
    watch_first_accept = -1;
    count_allow = 0;
    count_deny = 0;
    count_retry = 0;
    count_walks = 0;
    accepted_total = 0;
    latency_min = 1000;
    latency_max = 0;
    window_start = -1;
    window_end = -1;
    window_accepts = 0;
    window_hits = 0;
    reset_edge = 0;
    release_edge = 0;
    in_core_reset = 1;
    seen_reset_release = 0;
    walk_fill_busy = 0;
    walk_fill_word = 64'd0;
    walk_ready_percent = 80;
    walk_latency_min = 5;
    walk_latency_max = 40;
    walk_fill_gap_percent = 20;
    walk_hold = 0;
    walk_prev_valid = 0;
    walk_prev_ready = 0;
    walk_prev_data = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane] = 0;
      retry_phase[lane] = 0;
      gen_mode[lane] = 0;
      gen_left[lane] = 0;
      warm_td[lane] = 16'd0;
      held_cycles[lane] = 0;
      lane_cur[lane] = -1;
      next_tag[lane] = 8'd0;
      watch_retry_seen[lane] = 0;
    end

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    req_valid = 4'd0;
    req_addr = '0;
    req_td_id = '0;
    req_qpn = '0;
    req_length = '0;
    req_write = '0;
    req_tag = '0;
    walk_req_ready = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_data = 64'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    $display("run %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);
  end

  // CLOCKS
  initial begin
    #(0.200);
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(clk_high);
      clk = 1'b0;
      #(clk_period - clk_high);
    end
  end

  initial begin
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // WATCHDOG
  longint watchdog_cycles;
  initial begin
    watchdog_cycles = 400000;
    wait (cycle > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    if (!finished) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles in %s", cycle, test_name);
      $finish;
    end
  end

  // CYCLE LOOP
  // Inputs change 100 ps after the edge and outputs are read 30 ps before the next one, so neither
  // depends on how the simulator orders the edge against gated clocks inside the block.
  initial begin
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      drive_lanes();
      drive_walker();
      #(clk_period - DRIVE_NS - STROBE_NS);
      sample_cycle();
    end
  end

  // LANE DRIVERS
  function automatic int take_pending(int lane);
    for (int slot = 0; slot < pend[lane].size(); slot++) begin
      if (pend[lane][slot].at <= cycle) begin
        int id;
        id = pend[lane][slot].id;
        pend[lane].delete(slot);
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int generate_request(int lane);
    int pick_page;
    int pick_qp;
    logic [11:0] offset;
    logic [12:0] length;
    if (gen_mode[lane] == 0 || gen_left[lane] == 0) return -1;
    if (gen_mode[lane] == 2) begin
      gen_left[lane]--;
      return random_request(lane);
    end
    if (warm_pages[lane].size() == 0 || warm_qps[lane].size() == 0) return -1;
    gen_left[lane]--;
    pick_page = rnd(warm_pages[lane].size());
    pick_qp = rnd(warm_qps[lane].size());
    offset = 12'(rnd(64) * 64);
    length = 13'(rnd_range(1, 4096 - offset));
    return new_request(lane, make_addr(warm_pages[lane][pick_page], offset), warm_td[lane],
                       warm_qps[lane][pick_qp], length, 1'(rnd(2)));
  endfunction

  task automatic present(int lane, int id);
    request_t r;
    r = reqs[id];
    req_addr[52*lane +: 52] = r.addr;
    req_td_id[16*lane +: 16] = r.td;
    req_qpn[24*lane +: 24] = r.qpn;
    req_length[13*lane +: 13] = r.length;
    req_write[lane] = r.write;
    req_tag[8*lane +: 8] = r.tag;
    req_valid[lane] = 1'b1;
  endtask

  task automatic drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_cur[lane] < 0) begin
        int id;
        id = -1;
        if (!chance(gap_percent[lane])) begin
          id = take_pending(lane);
          if (id < 0) id = generate_request(lane);
        end
        if (id >= 0) begin
          lane_cur[lane] = id;
          if (reqs[id].live_since < 0) reqs[id].live_since = cycle;
          present(lane, id);
        end else begin
          req_valid[lane] = 1'b0;
          if (idle_noise) begin
            req_addr[52*lane +: 52] = {20'(rnd(1 << 20)), 32'(rnd(32'hFFFF_FFFF))};
            req_tag[8*lane +: 8] = 8'(rnd(256));
          end
        end
      end
    end
  endtask

  // WALKER DRIVER
  task automatic drive_walker();
    walk_req_ready = chance(walk_ready_percent);
    if (!walk_fill_busy && !walk_hold && walk_pend.size() > 0 && !chance(walk_fill_gap_percent)) begin
      int ready_count;
      int pick;
      ready_count = 0;
      foreach (walk_pend[slot]) if (walk_pend[slot].at <= cycle) ready_count++;
      if (ready_count > 0) begin
        pick = rnd(ready_count);
        foreach (walk_pend[slot]) begin
          if (walk_pend[slot].at <= cycle) begin
            if (pick == 0) begin
              walk_fill_word = walk_pend[slot].word;
              walk_pend.delete(slot);
              walk_fill_busy = 1;
              break;
            end
            pick--;
          end
        end
      end
    end
    walk_fill_valid = walk_fill_busy;
    if (walk_fill_busy) walk_fill_data = walk_fill_word;
    else if (idle_noise) walk_fill_data = {32'(rnd(32'hFFFF_FFFF)), 32'(rnd(32'hFFFF_FFFF))};
  endtask

  // RESET BOOKKEEPING
  task automatic core_reset_begins();
    in_core_reset = 1;
    reset_edge = cycle;
    enable_state = EN_UNSURE;
    walk_pend.delete();
    walk_fill_busy = 0;
    walk_fill_valid = 1'b0;
  endtask

  task automatic core_reset_ends();
    in_core_reset = 0;
    release_edge = cycle;
    seen_reset_release = 1;
    enable_state = EN_OFF;
    page_lock.delete();
    qp_lock.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      while (outq[lane].size() > 0) begin
        outstanding_t lost;
        lost = outq[lane].pop_front();
        if (reissue_lost && !reqs[lost.id].done) queue_request(lost.id, cycle + rnd_range(1, 20));
      end
      held_cycles[lane] = 0;
    end
    walk_pend.delete();
    walk_fill_busy = 0;
    walk_prev_valid = 0;
  endtask

  always @(negedge rst_n) if (cycle > 0) core_reset_begins();
  always @(posedge rst_n) core_reset_ends();
  always @(posedge test_mode) core_reset_begins();
  always @(negedge test_mode) if (rst_n === 1'b1) core_reset_ends();

  // VERDICT JUDGEMENT
  function automatic int outcome_of(logic [1:0] code, logic cause);
    case (code)
      2'd0: return cause ? OUT_BAD : OUT_ALLOW;
      2'd1: return cause ? OUT_DENY1 : OUT_DENY0;
      2'd2: return cause ? OUT_RETRY1 : OUT_RETRY0;
      default: return OUT_BAD;
    endcase
  endfunction

  task automatic judge(int id, int outcome, int latency, longint edge_no);
    int mask;
    int verdict;
    request_t r;
    r = reqs[id];
    mask = allowed_outcomes(r);
    verdict = final_verdict(r);
    if (r.must >= 0) begin
      if (outcome != r.must) begin
        fail($sformatf("%s: got %s, expected %s (forced case)", describe(id), outcome_name(outcome),
                       outcome_name(r.must)));
      end
      reqs[id].must = -1;
    end else if (!mask[outcome]) begin
      fail($sformatf("%s: got %s, expected %s", describe(id), outcome_name(outcome), mask_names(mask)));
    end

    if (watch_armed && r.addr[51:12] == watch_page) begin
      if (outcome == OUT_RETRY1) watch_retry_seen[r.lane] = 1;
      if (outcome == OUT_RETRY1 && watch_first_accept < 0) watch_first_accept = edge_no - latency;
      if (outcome == OUT_ALLOW && watch_retry_seen[r.lane])
        fail($sformatf("%s: allowed after a retry with cause 1 while its page is locked", describe(id)));
    end

    case (outcome)
      OUT_ALLOW:  count_allow++;
      OUT_DENY0, OUT_DENY1: count_deny++;
      default:    count_retry++;
    endcase

    if (window_start >= 0 && edge_no - latency >= window_start && edge_no - latency < window_end) begin
      if (outcome == OUT_RETRY0 || outcome == OUT_RETRY1) begin
        fail($sformatf("%s: retry in the load window, where every request should hit", describe(id)));
      end else begin
        window_hits++;
      end
    end

    if (hit_bound_armed && outcome != OUT_RETRY0 && outcome != OUT_RETRY1) begin
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      a_hit_bound: assert (latency <= HIT_BOUND)
        else fail($sformatf("%s: verdict %0d cycles after acceptance, bound %0d", describe(id), latency, HIT_BOUND));
    end

    if (exact_latency_lanes[r.lane] && outcome != OUT_RETRY0 && outcome != OUT_RETRY1) begin
      a_hit_latency: assert (latency == HIT_LATENCY)
        else fail($sformatf("%s: verdict %0d cycles after acceptance with its banks free, expected %0d", describe(id),
                            latency, HIT_LATENCY));
    end

    if (outcome == OUT_RETRY0 || outcome == OUT_RETRY1) begin
      if (outcome == OUT_RETRY1 || mask[OUT_RETRY1]) reqs[id].live_since = edge_no;
      reqs[id].tries++;
      if (edge_no - reqs[id].live_since > live_bound) begin
        fail($sformatf("%s: still retried %0d cycles after its keys were free (%0d tries)", describe(id),
                       edge_no - reqs[id].live_since, reqs[id].tries));
        reqs[id].live_since = edge_no;
      end
      if (r.once) begin
        reqs[id].done = 1;
        reqs[id].final_edge = edge_no;
        reqs[id].final_outcome = outcome;
      end else if (reissue_retries) begin
        longint at;
        if (retry_period > 0) begin
          at = edge_no + 1;
          while ((at - retry_phase[r.lane]) % retry_period != 0) at++;
        end else begin
          at = edge_no + rnd_range(retry_delay_min, retry_delay_max);
        end
        queue_request(id, at);
      end
    end else begin
      reqs[id].done = 1;
      reqs[id].final_edge = edge_no;
      reqs[id].final_outcome = outcome;
      reqs[id].final_reason = verdict % 8;
      if (r.expected >= 0) begin
        int expected_outcome;
        expected_outcome = outcome_of(2'(r.expected & 3), 1'(r.expected >> 2));
        if (outcome != expected_outcome) begin
          fail($sformatf("%s: final %s, vectors expect %s", describe(id), outcome_name(outcome),
                         outcome_name(expected_outcome)));
        end else if ((outcome == OUT_DENY0 || outcome == OUT_DENY1) && ((r.expected >> 4) & 7) != verdict % 8) begin
          fail($sformatf("%s: vectors give log reason %0d, the specification's rules give %0d", describe(id),
                         (r.expected >> 4) & 7, verdict % 8));
        end
      end
      if (outcome == OUT_DENY0 || outcome == OUT_DENY1) begin
        deny_t record;
        record.lane = r.lane;
        record.tag = r.tag;
        record.write = r.write;
        record.reason = verdict % 8;
        record.td = r.td;
        record.length = r.length;
        record.qpn = r.qpn;
        record.addr = r.addr;
        record.matched = 0;
        denies.push_back(record);
      end
    end
  endtask

  // SAMPLING
  task automatic sample_cycle();
    longint edge_no;
    edge_no = cycle + 1;

    // reset and test windows
    if (rst_n === 1'b0 || test_mode === 1'b1) begin
      if (edge_no - reset_edge > 4) begin
        if (req_ready !== 4'd0) fail($sformatf("req_ready 0x%h while the core is in reset or test mode", req_ready));
        if (verdict_valid !== 4'd0) fail("verdict while the core is in reset or test mode");
        if (walk_req_valid !== 1'b0) fail("walk_req_valid while the core is in reset or test mode");
        if (walk_fill_ready !== 1'b0) fail("walk_fill_ready while the core is in reset or test mode");
      end
    end else if (seen_reset_release && edge_no - release_edge <= INIT_CYCLES) begin
      if (req_ready !== 4'd0) fail($sformatf("req_ready 0x%h during the initialisation pass", req_ready));
    end

    if (seen_reset_release && !in_core_reset && $isunknown(verdict_valid)) fail("verdict_valid unknown after reset");

    // verdicts
    for (int lane = 0; lane < LANES; lane++) begin
      if (verdict_valid[lane] === 1'b1) begin
        logic [10:0] data;
        data = verdict_data[11*lane +: 11];
        if (outq[lane].size() == 0) begin
          // outputs are not judged until a reset has acted on the random start state
          if (seen_reset_release || edge_no - reset_edge > 4)
            fail($sformatf("lane %0d verdict 0x%03h with no request outstanding", lane, data));
        end else begin
          outstanding_t head;
          head = outq[lane].pop_front();
          a_lane_order: assert (data[7:0] == head.tag)
            else fail($sformatf("lane %0d verdict tag 0x%02h, expected 0x%02h of %s", lane, data[7:0], head.tag,
                                describe(head.id)));
          judge(head.id, outcome_of(data[9:8], data[10]), int'(edge_no - head.edge_no), edge_no);
        end
      end
    end

    // acceptances
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane] && req_ready[lane] === 1'b1) begin
        outstanding_t entry;
        if (accept_forbidden) fail($sformatf("lane %0d accepted %s while lanes must be closed", lane,
                                             describe(lane_cur[lane])));
        entry.id = lane_cur[lane];
        entry.tag = reqs[lane_cur[lane]].tag;
        entry.edge_no = edge_no;
        outq[lane].push_back(entry);
        accepted_total++;
        if (window_start >= 0 && edge_no >= window_start && (window_end < 0 || edge_no < window_end)) window_accepts++;
        lane_cur[lane] = -1;
        held_cycles[lane] = 0;
      end else if (req_valid[lane]) begin
        held_cycles[lane]++;
        if (progress_armed) begin
          a_progress: assert (held_cycles[lane] <= HOLD_BOUND)
            else fail($sformatf("lane %0d held %0d cycles without grant: %s", lane, held_cycles[lane],
                                describe(lane_cur[lane])));
        end
      end else begin
        held_cycles[lane] = 0;
      end
    end

    sample_walker(edge_no);
  endtask

  task automatic sample_walker(longint edge_no);
    if (walk_prev_valid && !walk_prev_ready && rst_n === 1'b1) begin
      if (walk_req_valid !== 1'b1) fail("walk_req_valid fell before walk_req_ready");
      else if (walk_req_data !== walk_prev_data) fail("walk_req_data changed while waiting for walk_req_ready");
    end
    walk_prev_valid = (walk_req_valid === 1'b1);
    walk_prev_ready = walk_req_ready;
    walk_prev_data = walk_req_data;

    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      fill_t fill;
      logic [63:0] word;
      longint key;
      word = walk_req_data;
      key = walk_key(word);
      count_walks++;
      if (walks_by_key.exists(key)) walks_by_key[key]++;
      else walks_by_key[key] = 1;
      if (word[63] && word[38:0] != 39'd0) fail($sformatf("walker request 0x%016h has fill fields set", word));
      if (!word[63] && word[22:0] != 23'd0) fail($sformatf("walker request 0x%016h has fill fields set", word));
      if (word[63] ? (qp_lock.exists(int'(word[62:39])) && qp_lock[int'(word[62:39])] == KEY_LOCKED)
                   : (page_lock.exists(longint'(word[62:23])) && page_lock[longint'(word[62:23])] == KEY_LOCKED))
        fail($sformatf("walker request 0x%016h for a locked key", word));
      fill.word = fill_for(word);
      fill.at = edge_no + rnd_range(walk_latency_min, walk_latency_max);
      walk_pend.push_back(fill);
    end

    if (walk_fill_valid && walk_fill_ready === 1'b1) begin
      walk_fill_busy = 0;
      fill_edge_by_key[walk_key(walk_fill_data)] = edge_no;
    end
  endtask

  // CYCLE HELPERS
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

  task automatic wait_lanes_idle(int limit);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      bit busy;
      busy = (pending_count() > 0);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_cur[lane] >= 0 || outq[lane].size() > 0 || gen_left[lane] > 0) busy = 1;
      end
      if (!busy) break;
      clk_wait(1);
    end
    if (cycle - start >= limit) fail($sformatf("traffic still outstanding after %0d cycles (%0d queued)", limit, pending_count()));
  endtask

  function automatic bit all_done(int first_id, int last_id);
    for (int id = first_id; id <= last_id; id++) if (!reqs[id].done) return 0;
    return 1;
  endfunction

  task automatic wait_done(int first_id, int last_id, int limit, string what);
    longint start;
    start = cycle;
    while (!all_done(first_id, last_id) && cycle - start < limit) clk_wait(1);
    if (!all_done(first_id, last_id)) begin
      for (int id = first_id; id <= last_id; id++) begin
        if (!reqs[id].done) begin
          fail($sformatf("%s: %s has no final verdict after %0d cycles", what, describe(id), limit));
          break;
        end
      end
    end
  endtask

  task automatic stop_traffic();
    for (int lane = 0; lane < LANES; lane++) gen_left[lane] = 0;
  endtask
