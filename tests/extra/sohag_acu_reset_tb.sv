`timescale 1ns/1ps

module sohag_acu_reset_tb;

  // PORTS
  logic          clk;
  logic          rst_n;
  logic [3:0]    req_valid;
  wire  [3:0]    req_ready;
  logic [207:0]  req_addr;
  logic [63:0]   req_td_id;
  logic [95:0]   req_qpn;
  logic [51:0]   req_length;
  logic [3:0]    req_write;
  logic [31:0]   req_tag;
  wire  [3:0]    verdict_valid;
  wire  [43:0]   verdict_data;
  wire           walk_req_valid;
  logic          walk_req_ready;
  wire  [63:0]   walk_req_data;
  logic          walk_fill_valid;
  wire           walk_fill_ready;
  logic [63:0]   walk_fill_data;
  logic          pclk;
  logic          presetn;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           apb_irq;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;

  sohag_acu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_addr        (req_addr),
    .req_td_id       (req_td_id),
    .req_qpn         (req_qpn),
    .req_length      (req_length),
    .req_write       (req_write),
    .req_tag         (req_tag),
    .verdict_valid   (verdict_valid),
    .verdict_data    (verdict_data),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CONSTANTS
  localparam int LANES = 4;
  localparam int OUT_ALLOW = 0;
  localparam int OUT_DENY0 = 1;
  localparam int OUT_DENY1 = 2;
  localparam int OUT_RETRY0 = 3;
  localparam int OUT_RETRY1 = 4;
  localparam int OUT_BAD = 5;
  localparam int KEY_FREE = 0;
  localparam int KEY_UNSURE = 1;
  localparam int KEY_LOCKED = 2;
  localparam int ENABLE_OFF = 0;
  localparam int ENABLE_ON = 1;
  localparam int ENABLE_UNSURE = 2;
  localparam int INIT_CYCLES = 256;
  localparam int ACK_BOUND = 400;
  localparam int TRANSFER_LEAD = 4;            // pclk edges from a sweep's anchor to its transfer
  localparam int POOL_PAGES = 16;
  localparam realtime DRIVE_NS = 0.100;
  localparam realtime STROBE_NS = 0.030;
  localparam logic [15:0] TD_A = 16'h0A01;
  localparam logic [15:0] TD_B = 16'h0B02;
  localparam logic [15:0] TD_C = 16'h0C03;

  // The reset synchroniser clears its chain at the pin, so the early port close acts at the first edge after
  // rst_n falls and the logic takes the reset at the second. A request accepted at the first edge is lost.
  localparam int READY_LOW_EDGE = 2;
  localparam int OUTPUTS_LOW_EDGE = 3;

  // REGISTER MAP
  localparam logic [11:0] A_ID              = 12'h000;
  localparam logic [11:0] A_CTRL            = 12'h004;
  localparam logic [11:0] A_STATUS          = 12'h008;
  localparam logic [11:0] A_CMD             = 12'h010;
  localparam logic [11:0] A_CMD_KEY_LO      = 12'h014;
  localparam logic [11:0] A_CMD_KEY_HI      = 12'h018;
  localparam logic [11:0] A_TRACKER_STATUS  = 12'h01C;
  localparam logic [11:0] A_ALLOW_COUNT     = 12'h030;
  localparam logic [11:0] A_DENY_COUNT      = 12'h034;
  localparam logic [11:0] A_RETRY_COUNT     = 12'h038;
  localparam logic [11:0] A_WALK_COUNT      = 12'h03C;
  localparam logic [11:0] A_LOG_POP         = 12'h05C;
  localparam logic [11:0] A_DEBUG_WDATA_LO  = 12'h074;
  localparam logic [11:0] A_DEBUG_WDATA_HI  = 12'h078;
  localparam logic [11:0] A_BRIDGE_STATUS   = 12'hFF0;
  localparam logic [31:0] ID_VALUE          = 32'h5AC0_0001;
  localparam int S_INIT_DONE    = 0;
  localparam int S_CMD_BUSY     = 4;
  localparam int S_CMD_DONE     = 5;
  localparam int S_CMD_REFUSED  = 6;
  localparam int S_RESET_FLAG   = 7;
  localparam int CMD_LOCK_PAGE   = 1;
  localparam int CMD_UNLOCK_PAGE = 3;

  typedef struct {
    int          lane;
    logic [51:0] addr;
    logic [15:0] td;
    logic [23:0] qpn;
    logic [12:0] length;
    logic        write;
    logic [7:0]  tag;
    bit          tracked;      // a directed request whose outcome a task waits for
    longint      accepted;
  } request_t;

  // RUN SETTINGS
  int      seed;
  realtime clk_period;
  realtime clk_high;
  realtime pclk_period;
  realtime pclk_phase;
  realtime core_reset_ns;
  realtime apb_reset_ns;
  longint  cycle;
  int      errors;
  bit      finished;
  longint unsigned rng_state;

  // LANE STATE
  request_t    lane_request [LANES];
  bit          lane_offered [LANES];
  int          lane_gap [LANES];
  request_t    lane_outstanding [LANES][$];
  request_t    directed [LANES][$];
  logic [7:0]  next_tag [LANES];
  bit          traffic_on;
  int          gap_percent;
  int          watch_share;                  // percent of requests sent to the page in transition
  logic [39:0] watch_page;
  bit          tracked_done;
  int          tracked_outcome;

  // RESET STATE
  bit      core_in_reset;
  bit      seen_release;
  longint  fall_cycle;
  longint  release_cycle;
  realtime fall_time;
  realtime release_time;
  bit      first_pending [LANES];
  int      locked_retries [LANES];
  longint  core_resets;
  longint  apb_resets;
  bit      level_read;                       // CORE_IN_RESET read high since presetn and the last clear
  bit      step_level_read;
  bit      step_level_reread;                // CORE_IN_RESET read high again after a clear in the same reset
  realtime presetn_rise_time;
  bit      held_core_steps;
  int      held_reads_checked;               // reads bound to show CORE_IN_RESET after an APB reset

  // FIRMWARE VIEW AND TABLES
  int          enable_state;
  int          page_lock [longint];
  logic [15:0] forbidden_td [longint];       // a TD that must never again be allowed on the page
  logic [15:0] qp_table [int];
  logic [17:0] page_table [longint];
  logic [39:0] pool_pages [$];
  logic [23:0] qp_a;
  logic [23:0] qp_b;
  logic [23:0] qp_c;
  logic [23:0] qp_unbound;
  logic [23:0] qp_missing;

  // WALKER
  logic [63:0] fill_words [$];
  longint      fill_due [$];
  bit          fill_busy;
  logic [63:0] fill_word;
  int          walk_min;
  int          walk_max;
  bit          walk_prev_valid;
  bit          walk_prev_ready;
  logic [63:0] walk_prev_data;
  longint      fills_dropped;

  // COUNTS SINCE THE LAST CORE RESET
  longint count_allow;
  longint count_deny;
  longint count_retry;
  longint count_walks;
  longint verdicts_total;

  // APB MASTER STATE
  realtime transfer_start;
  realtime transfer_end;
  realtime transfer_done;                    // the pclk edge at which pready ended the transfer
  longint  transfer_start_cycle;

  // SWEEP TALLIES
  int sweep_aborted;
  int sweep_in_reset;
  int sweep_after_reset;
  int sweep_refused;
  int sweep_took_effect;
  int sweep_level_read;
  longint sweep_first_offset;
  longint sweep_last_offset;

  // RANDOM NUMBERS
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

  function automatic logic [31:0] random_word();
    void'(rnd(2));
    return rng_state[55:24];
  endfunction

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUT_ALLOW:  return "allow";
      OUT_DENY0:  return "deny/permission";
      OUT_DENY1:  return "deny/malformed";
      OUT_RETRY0: return "retry/miss";
      OUT_RETRY1: return "retry/locked";
      default:    return "bad code";
    endcase
  endfunction

  function automatic string mask_names(int mask);
    string text;
    text = "";
    for (int outcome = 0; outcome < OUT_BAD; outcome++) begin
      if (mask[outcome]) text = (text == "") ? outcome_name(outcome) : {text, " or ", outcome_name(outcome)};
    end
    return text;
  endfunction

  function automatic string describe(request_t r);
    return $sformatf("lane %0d tag 0x%02h page 0x%010h td 0x%04h qpn 0x%06h offset 0x%03h len %0d %s", r.lane, r.tag,
                     r.addr[51:12], r.td, r.qpn, r.addr[11:0], r.length, r.write ? "write" : "read");
  endfunction

  // SETUP
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    clk_period = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $rtoi(clk_period * 500.0) / 1000.0;
    pclk_period = 10.0;
    pclk_phase = 2.317 + (seed % 7) * 0.611;
    core_reset_ns = (16 * clk_period > 4 * pclk_period) ? 16 * clk_period : 4 * pclk_period;
    apb_reset_ns = (4 * clk_period > 4 * pclk_period) ? 4 * clk_period : 4 * pclk_period;
    rng_state = 64'h6A09_E667_F3BC_C909 ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int warm = 0; warm < 8; warm++) void'(rnd(2));
    cycle = 0;
    errors = 0;
    finished = 0;
    traffic_on = 0;
    gap_percent = 30;
    watch_share = 0;
    watch_page = 40'd0;
    tracked_done = 0;
    tracked_outcome = OUT_BAD;
    core_in_reset = 1;
    seen_release = 0;
    fall_cycle = 0;
    release_cycle = 0;
    fall_time = 0.0;
    release_time = 0.0;
    core_resets = 0;
    apb_resets = 0;
    level_read = 0;
    step_level_read = 0;
    step_level_reread = 0;
    presetn_rise_time = 0.0;
    held_core_steps = 0;
    held_reads_checked = 0;
    enable_state = ENABLE_OFF;
    fill_busy = 0;
    fill_word = 64'd0;
    walk_min = 5;
    walk_max = 40;
    walk_prev_valid = 0;
    walk_prev_ready = 0;
    walk_prev_data = 64'd0;
    fills_dropped = 0;
    count_allow = 0;
    count_deny = 0;
    count_retry = 0;
    count_walks = 0;
    verdicts_total = 0;
    transfer_start = 0.0;
    transfer_end = 0.0;
    transfer_done = 0.0;
    transfer_start_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offered[lane] = 0;
      lane_gap[lane] = 0;
      next_tag[lane] = 8'(64 * lane);
      first_pending[lane] = 0;
      locked_retries[lane] = 0;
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
    $display("run reset seed %0d clk %0.3f ns", seed, clk_period);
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

  initial begin
    wait (cycle > 0);
    while (cycle < 2000000) @(posedge clk);
    if (!finished) begin
      $display("BENCH FAIL: watchdog expired after %0d cycles", cycle);
      $finish;
    end
  end

  // CYCLE LOOP
  // Inputs change 100 ps after the edge and outputs are read 30 ps before the next one, so that neither
  // depends on how the simulator orders the edge against the gated clocks inside the block.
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

  // KEYS AND TABLES
  function automatic logic [39:0] fresh_page();
    logic [39:0] page;
    page = {8'(rnd(256)), random_word()};
    while (page_table.exists(longint'(page)) || forbidden_td.exists(longint'(page))) page = page + 40'd1;
    return page;
  endfunction

  function automatic logic [23:0] fresh_qp(int bank);
    logic [23:0] qpn;
    qpn = {22'(rnd(1 << 22)), 2'(bank)};
    while (qp_table.exists(int'(qpn)) || qpn == qp_missing) qpn = qpn + 24'd4;
    return qpn;
  endfunction

  function automatic logic [15:0] random_td();
    case (rnd(3))
      0:       return TD_A;
      1:       return TD_B;
      default: return TD_C;
    endcase
  endfunction

  function automatic logic [23:0] qp_for(logic [15:0] td);
    if (td == TD_A) return qp_a;
    if (td == TD_B) return qp_b;
    return qp_c;
  endfunction

  task automatic build_tables();
    qp_missing = 24'hFF_FFFF;
    qp_a = fresh_qp(0);
    qp_table[int'(qp_a)] = TD_A;
    qp_b = fresh_qp(1);
    qp_table[int'(qp_b)] = TD_B;
    qp_c = fresh_qp(2);
    qp_table[int'(qp_c)] = TD_C;
    qp_unbound = fresh_qp(3);
    qp_table[int'(qp_unbound)] = 16'hFFFF;
    qp_missing = fresh_qp(3);
    for (int count = 0; count < POOL_PAGES; count++) begin
      logic [39:0] page;
      page = fresh_page();
      page_table[longint'(page)] = {random_td(), (count < 12) ? 2'(rnd_range(1, 3)) : 2'd0};
      pool_pages.push_back(page);
    end
  endtask

  // VERDICT RULES
  function automatic bit malformed(request_t r);
    return r.length == 13'd0 || r.length > 13'd4096 || int'(r.addr[11:0]) + int'(r.length) > 4096 || r.td == 16'hFFFF;
  endfunction

  function automatic int table_outcome(request_t r);
    logic [15:0] bound;
    logic [17:0] entry;
    longint page;
    page = longint'(r.addr[51:12]);
    bound = qp_table.exists(int'(r.qpn)) ? qp_table[int'(r.qpn)] : 16'hFFFF;
    if (bound == 16'hFFFF || bound != r.td) return OUT_DENY0;
    entry = page_table.exists(page) ? page_table[page] : 18'd0;
    if (entry[1:0] == 2'd0 || entry[17:2] != r.td) return OUT_DENY0;
    if (entry[1:0] == 2'd3 || (entry[1:0] == 2'd1 && r.write)) return OUT_DENY0;
    return OUT_ALLOW;
  endfunction

  function automatic int allowed_mask(request_t r);
    int lock;
    int mask;
    longint page;
    if (malformed(r)) return 1 << OUT_DENY1;
    if (enable_state == ENABLE_OFF) return 1 << OUT_RETRY1;
    page = longint'(r.addr[51:12]);
    lock = page_lock.exists(page) ? page_lock[page] : KEY_FREE;
    if (lock == KEY_LOCKED) return 1 << OUT_RETRY1;
    mask = (1 << OUT_RETRY0) | (1 << table_outcome(r));
    if (enable_state == ENABLE_UNSURE || lock == KEY_UNSURE) mask = mask | (1 << OUT_RETRY1);
    return mask;
  endfunction

  function automatic int outcome_of(logic [1:0] code, logic cause);
    case (code)
      2'd0:    return cause ? OUT_BAD : OUT_ALLOW;
      2'd1:    return cause ? OUT_DENY1 : OUT_DENY0;
      2'd2:    return cause ? OUT_RETRY1 : OUT_RETRY0;
      default: return OUT_BAD;
    endcase
  endfunction

  // LANE DRIVERS
  function automatic request_t random_request(int lane);
    request_t r;
    int offset;
    logic [39:0] page;
    r.lane = lane;
    r.td = random_td();
    r.qpn = (rnd(5) != 0) ? qp_for(r.td) : ((rnd(2) != 0) ? qp_unbound : qp_missing);
    if (watch_share > 0 && rnd(100) < watch_share) begin
      r.td = (rnd(2) != 0) ? TD_A : TD_B;
      r.qpn = qp_for(r.td);
      page = watch_page;
    end else if (rnd(20) == 0) begin
      page = fresh_page();
      page_table[longint'(page)] = {random_td(), 2'(rnd(4))};
    end else begin
      page = pool_pages[rnd(pool_pages.size())];
    end
    offset = 64 * rnd(64);
    r.addr = {page, 12'(offset)};
    r.length = 13'(rnd_range(1, 4096 - offset));
    case (rnd(48))
      0:       r.length = 13'd0;
      1:       r.length = 13'(4097 - offset);
      2:       r.td = 16'hFFFF;
      default: ;
    endcase
    r.write = 1'(rnd(2));
    r.tag = next_tag[lane];
    next_tag[lane] = next_tag[lane] + 8'd1;
    r.tracked = 0;
    r.accepted = -1;
    return r;
  endfunction

  task automatic drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_offered[lane]) begin
        if (directed[lane].size() > 0) begin
          lane_request[lane] = directed[lane].pop_front();
          lane_offered[lane] = 1;
        end else if (traffic_on && lane_gap[lane] > 0) begin
          lane_gap[lane]--;
        end else if (traffic_on) begin
          lane_request[lane] = random_request(lane);
          lane_offered[lane] = 1;
        end
        if (lane_offered[lane]) begin
          req_addr[52*lane +: 52] = lane_request[lane].addr;
          req_td_id[16*lane +: 16] = lane_request[lane].td;
          req_qpn[24*lane +: 24] = lane_request[lane].qpn;
          req_length[13*lane +: 13] = lane_request[lane].length;
          req_write[lane] = lane_request[lane].write;
          req_tag[8*lane +: 8] = lane_request[lane].tag;
        end
      end
      req_valid[lane] = lane_offered[lane];
    end
  endtask

  // WALKER
  function automatic logic [63:0] fill_for(logic [63:0] request_word);
    logic [63:0] word;
    word = 64'd0;
    word[63] = request_word[63];
    if (request_word[63]) begin
      word[62:39] = request_word[62:39];
      word[38:23] = qp_table.exists(int'(request_word[62:39])) ? qp_table[int'(request_word[62:39])] : 16'hFFFF;
    end else begin
      logic [17:0] entry;
      entry = page_table.exists(longint'(request_word[62:23])) ? page_table[longint'(request_word[62:23])] : 18'd0;
      word[62:23] = request_word[62:23];
      word[22:7] = entry[17:2];
      word[6:5] = entry[1:0];
    end
    return word;
  endfunction

  // The walker shares rst_n, so it takes nothing and offers nothing while the core is in reset.
  task automatic drive_walker();
    walk_req_ready = (rst_n === 1'b1) && (rnd(4) != 0);
    if (rst_n !== 1'b1) begin
      walk_fill_valid = 1'b0;
      return;
    end
    if (!fill_busy) begin
      int due;
      due = 0;
      for (int slot = 0; slot < fill_words.size(); slot++) if (fill_due[slot] <= cycle) due++;
      if (due > 0) begin
        int pick;
        pick = rnd(due);
        for (int slot = 0; slot < fill_words.size(); slot++) begin
          if (fill_due[slot] <= cycle) begin
            if (pick == 0) begin
              fill_word = fill_words[slot];
              fill_words.delete(slot);
              fill_due.delete(slot);
              fill_busy = 1;
              break;
            end
            pick--;
          end
        end
      end
    end
    walk_fill_valid = fill_busy;
    walk_fill_data = fill_busy ? fill_word : {random_word(), random_word()};
  endtask

  // RESET BOOKKEEPING
  task automatic core_reset_begins();
    core_in_reset = 1;
    core_resets++;
    fall_cycle = cycle;
    fall_time = $realtime;
    enable_state = ENABLE_UNSURE;
    fills_dropped += fill_words.size() + (fill_busy ? 1 : 0);
    fill_words.delete();
    fill_due.delete();
    fill_busy = 0;
    walk_fill_valid = 1'b0;
    walk_req_ready = 1'b0;
  endtask

  task automatic core_reset_ends();
    core_in_reset = 0;
    seen_release = 1;
    release_cycle = cycle;
    release_time = $realtime;
    enable_state = ENABLE_OFF;
    page_lock.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_outstanding[lane].delete();
      first_pending[lane] = 1;
      locked_retries[lane] = 0;
    end
    walk_prev_valid = 0;
    count_allow = 0;
    count_deny = 0;
    count_retry = 0;
    count_walks = 0;
  endtask

  always @(negedge rst_n) if (cycle > 0) core_reset_begins();
  always @(posedge rst_n) core_reset_ends();
  always @(negedge presetn) begin
    level_read = 0;
    if (cycle > 0) apb_resets++;
  end
  always @(posedge presetn) presetn_rise_time = $realtime;

  // JUDGEMENT
  task automatic judge(request_t r, int outcome, longint edge_no);
    int mask;
    longint page;
    mask = allowed_mask(r);
    page = longint'(r.addr[51:12]);
    if (!mask[outcome])
      fail($sformatf("%s: got %s, expected %s", describe(r), outcome_name(outcome), mask_names(mask)));
    if (outcome == OUT_ALLOW && forbidden_td.exists(page) && forbidden_td[page] == r.td)
      fail($sformatf("%s: allowed after a core reset cut its transition to another owner", describe(r)));
    if (first_pending[r.lane]) begin
      first_pending[r.lane] = 0;
      if (!malformed(r) && outcome != OUT_RETRY1)
        fail($sformatf("%s: first verdict after the core reset is %s, expected retry/locked", describe(r),
                       outcome_name(outcome)));
    end
    if (outcome == OUT_RETRY1) locked_retries[r.lane]++;
    case (outcome)
      OUT_ALLOW:            count_allow++;
      OUT_DENY0, OUT_DENY1: count_deny++;
      default:              count_retry++;
    endcase
    verdicts_total++;
    if (r.tracked) begin
      tracked_outcome = outcome;
      tracked_done = 1;
    end
  endtask

  // SAMPLING
  task automatic sample_cycle();
    longint edge_no;
    edge_no = cycle + 1;

    // reset windows
    if (core_in_reset) begin
      if (edge_no - fall_cycle >= READY_LOW_EDGE && req_ready !== 4'd0)
        fail($sformatf("req_ready 0x%h %0d edges into a core reset", req_ready, edge_no - fall_cycle));
      if (edge_no - fall_cycle >= OUTPUTS_LOW_EDGE) begin
        if (verdict_valid !== 4'd0) fail($sformatf("verdict_valid 0x%h in a core reset", verdict_valid));
        if (walk_req_valid !== 1'b0) fail("walk_req_valid high in a core reset");
        if (walk_fill_ready !== 1'b0) fail("walk_fill_ready high in a core reset");
      end
    end else if (seen_release && edge_no - release_cycle <= INIT_CYCLES) begin
      if (req_ready !== 4'd0)
        fail($sformatf("req_ready 0x%h %0d edges after a core reset ended", req_ready, edge_no - release_cycle));
      if (verdict_valid !== 4'd0) fail("verdict_valid high before the initialisation pass ended");
      if (walk_req_valid !== 1'b0 || walk_fill_ready !== 1'b0)
        fail("walker port active before the initialisation pass ended");
    end
    if (seen_release && !core_in_reset && $isunknown({req_ready, verdict_valid, walk_req_valid, walk_fill_ready}))
      fail("core port control output unknown after reset");

    // verdicts
    for (int lane = 0; lane < LANES; lane++) begin
      if (verdict_valid[lane] === 1'b1) begin
        logic [10:0] data;
        data = verdict_data[11*lane +: 11];
        if (lane_outstanding[lane].size() == 0) begin
          if (seen_release) fail($sformatf("lane %0d verdict 0x%03h with no request outstanding", lane, data));
        end else begin
          request_t head;
          head = lane_outstanding[lane].pop_front();
          if (data[7:0] !== head.tag)
            fail($sformatf("lane %0d verdict tag 0x%02h, expected that of %s", lane, data[7:0], describe(head)));
          judge(head, outcome_of(data[9:8], data[10]), edge_no);
        end
      end
    end

    // acceptances
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane] && req_ready[lane] === 1'b1) begin
        request_t accepted;
        accepted = lane_request[lane];
        accepted.accepted = edge_no;
        lane_outstanding[lane].push_back(accepted);
        lane_offered[lane] = 0;
        lane_gap[lane] = (rnd(100) < gap_percent) ? rnd_range(1, 8) : 0;
      end
    end

    sample_walker(edge_no);
  endtask

  task automatic sample_walker(longint edge_no);
    if (walk_prev_valid && !walk_prev_ready && !core_in_reset) begin
      if (walk_req_valid !== 1'b1) fail("walk_req_valid fell before walk_req_ready");
      else if (walk_req_data !== walk_prev_data) fail("walk_req_data changed while waiting for walk_req_ready");
    end
    walk_prev_valid = (walk_req_valid === 1'b1) && !core_in_reset;
    walk_prev_ready = walk_req_ready;
    walk_prev_data = walk_req_data;

    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      logic [63:0] word;
      word = walk_req_data;
      count_walks++;
      if (word[63] ? (word[38:0] != 39'd0) : (word[22:0] != 23'd0))
        fail($sformatf("walker request 0x%016h has fill fields set", word));
      if (!word[63] && page_lock.exists(longint'(word[62:23])) && page_lock[longint'(word[62:23])] == KEY_LOCKED)
        fail($sformatf("walker request 0x%016h for a locked page", word));
      fill_words.push_back(fill_for(word));
      fill_due.push_back(edge_no + rnd_range(walk_min, walk_max));
    end
    if (walk_fill_valid && walk_fill_ready === 1'b1) fill_busy = 0;
  endtask

  // CYCLE HELPERS
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_offered[lane] || directed[lane].size() > 0 || lane_outstanding[lane].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet(input string what);
    longint start;
    start = cycle;
    while (!(lanes_quiet() && fill_words.size() == 0 && !fill_busy && walk_req_valid !== 1'b1)
           && cycle - start < 3000) clk_wait(1);
    if (cycle - start >= 3000) fail($sformatf("%s: traffic or walks still outstanding after 3000 cycles", what));
    clk_wait(12);
  endtask

  // One request at a time on lane 0, issued again after each miss, until its verdict is not a miss retry.
  task automatic directed_request(logic [39:0] page, logic [15:0] td, logic [23:0] qpn, bit write, int expected,
                                  input string what);
    request_t r;
    int tries;
    r.lane = 0;
    r.addr = {page, 12'h040};
    r.td = td;
    r.qpn = qpn;
    r.length = 13'd256;
    r.write = write;
    r.tracked = 1;
    r.accepted = -1;
    tries = 0;
    tracked_outcome = OUT_RETRY0;
    while (tracked_outcome == OUT_RETRY0 && tries < 8) begin
      longint start;
      r.tag = next_tag[0];
      next_tag[0] = next_tag[0] + 8'd1;
      tracked_done = 0;
      directed[0].push_back(r);
      start = cycle;
      while (!tracked_done && cycle - start < 500) clk_wait(1);
      if (!tracked_done) begin
        fail($sformatf("%s: no verdict within 500 cycles", what));
        return;
      end
      tries++;
      if (tracked_outcome == OUT_RETRY0) clk_wait(rnd_range(30, 60));
    end
    if (tracked_outcome != expected)
      fail($sformatf("%s: final verdict %s after %0d tries, expected %s", what, outcome_name(tracked_outcome), tries,
                     outcome_name(expected)));
  endtask

  // BRIDGE STATUS RULE
  // CORE_RESET_SEEN is a register set by the level that CORE_IN_RESET shows, so the read that first shows the
  // level may still show the flag clear. Only the reads after it must show the flag set.
  task automatic bridge_status_read(input logic [31:0] data);
    if (level_read && data[0] !== 1'b1)
      fail({$sformatf("BRIDGE_STATUS reads 0x%08h, CORE_RESET_SEEN clear although an earlier read", data),
            " since its last clear showed CORE_IN_RESET"});
    if (data[1] === 1'b1) begin
      level_read = 1;
      step_level_read = 1;
    end
  endtask

  // CORE IN RESET AFTER AN APB RESET
  // The bound runs to the start of the setup phase, because the bridge may latch the data at any edge of the
  // transfer. The bridge follows the core a few pclk cycles late, taken here as three pclk cycles plus three core
  // cycles for the core's own synchroniser, so the core must also have been in reset that long before.
  task automatic held_core_read(input logic [31:0] data);
    realtime bound_from;
    bound_from = presetn_rise_time + 5 * pclk_period;
    if (fall_time + 3 * pclk_period + 3 * clk_period > bound_from)
      bound_from = fall_time + 3 * pclk_period + 3 * clk_period;
    if (!held_core_steps || rst_n !== 1'b0 || transfer_start < bound_from) return;
    held_reads_checked++;
    if (data[1] !== 1'b1)
      fail($sformatf("BRIDGE_STATUS reads 0x%08h in a read started %0.1f pclk cycles after presetn rose, %s", data,
                     (transfer_start - presetn_rise_time) / pclk_period, "CORE_IN_RESET clear with rst_n still low"));
  endtask

  // APB MASTER
  // The master shares presetn, so it starts nothing while presetn is low and drops a transfer that presetn cuts.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata = 32'd0;
    error = 1;
    aborted = 0;
    @(posedge pclk);
    while (presetn !== 1'b1) @(posedge pclk);
    #(1.0);
    transfer_start = $realtime;
    transfer_start_cycle = cycle;
    if (write && address == A_BRIDGE_STATUS && wdata[0]) level_read = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random_word();
    @(posedge pclk);
    #(1.0);
    if (presetn !== 1'b1) begin
      aborted = 1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        #(pclk_period - 1.5);
        if (presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          transfer_done = $realtime + 0.5;
          rdata = apb_prdata;
          error = (apb_pslverr !== 1'b0);
          if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
            fail($sformatf("APB transfer to 0x%03h ended with unknown pslverr or data", address));
          if (!write && !error && address == A_BRIDGE_STATUS) begin
            bridge_status_read(rdata);
            held_core_read(rdata);
          end
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("APB %s of 0x%03h got no pready in 300 pclk cycles", write ? "write" : "read", address));
          break;
        end
        @(posedge pclk);
        #(1.0);
      end
      if (!aborted) begin
        @(posedge pclk);
        #(1.0);
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    transfer_end = $realtime;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_transfer(0, address, 32'd0, data, error, aborted);
    if (error) fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, unused, error, aborted);
    if (error) fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1, address, data, unused, error, aborted);
    if (!error) fail($sformatf("APB write of 0x%08h to 0x%03h was taken, expected pslverr (%s)", data, address, why));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                     value, mask));
  endtask

  // FIRMWARE STEPS
  task automatic wait_status(input int bit_index, input logic value, input int limit_cycles, input string what,
                             output logic [31:0] status);
    longint start;
    start = cycle;
    forever begin
      bit error;
      bit aborted;
      apb_transfer(0, A_STATUS, 32'd0, status, error, aborted);
      if (!error && status[bit_index] === value) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0d cycles (0x%08h)", what, bit_index, value, limit_cycles,
                       status));
        break;
      end
    end
  endtask

  task automatic wait_init(input string what);
    logic [31:0] status;
    wait_status(S_INIT_DONE, 1'b1, 3000, what, status);
  endtask

  task automatic set_enable(input bit on, input logic [31:0] other_bits);
    enable_state = ENABLE_UNSURE;
    for (int lane = 0; lane < LANES; lane++) first_pending[lane] = 0;
    apb_write(A_CTRL, other_bits | {31'd0, on});
    clk_wait(6);
    enable_state = on ? ENABLE_ON : ENABLE_OFF;
  endtask

  task automatic write_page_key(input logic [39:0] page);
    apb_write(A_STATUS, (32'h1 << S_CMD_DONE) | (32'h1 << S_CMD_REFUSED));
    apb_write(A_CMD_KEY_LO, page[31:0]);
    apb_write(A_CMD_KEY_HI, {24'd0, page[39:32]});
  endtask

  // The acknowledge time runs from the end of the CMD write to the end of the read that saw it.
  task automatic lock_page(input logic [39:0] page, input string what);
    logic [31:0] status;
    longint command_end;
    write_page_key(page);
    page_lock[longint'(page)] = KEY_UNSURE;
    apb_write(A_CMD, CMD_LOCK_PAGE);
    command_end = cycle;
    wait_status(S_CMD_BUSY, 1'b0, ACK_BOUND + 1000, what, status);
    if (status[S_CMD_DONE] !== 1'b1) begin
      fail($sformatf("%s: lock of page 0x%010h not acknowledged (STATUS 0x%08h)", what, page, status));
      return;
    end
    if (cycle - command_end > ACK_BOUND)
      fail($sformatf("%s: lock of page 0x%010h acknowledged %0d cycles after its command, bound %0d", what, page,
                     cycle - command_end, ACK_BOUND));
    page_lock[longint'(page)] = KEY_LOCKED;
    apb_write(A_STATUS, 32'h1 << S_CMD_DONE);
  endtask

  task automatic unlock_page(input logic [39:0] page);
    logic [31:0] status;
    write_page_key(page);
    page_lock[longint'(page)] = KEY_UNSURE;
    apb_write(A_CMD, CMD_UNLOCK_PAGE);
    wait_status(S_CMD_BUSY, 1'b0, 2000, "unlock", status);
    if (status[S_CMD_DONE] !== 1'b1) fail($sformatf("unlock of page 0x%010h did not set CMD_DONE", page));
    apb_write(A_STATUS, 32'h1 << S_CMD_DONE);
    clk_wait(8);
    page_lock.delete(longint'(page));
  endtask

  // Reads BRIDGE_STATUS until the bridge no longer sees the core in reset, and returns the last value. With
  // clear_in_reset, the first read that shows the core in reset is followed by a write that clears CORE_RESET_SEEN.
  task automatic wait_core_out_of_reset(input string what, input bit clear_in_reset, output logic [31:0] bridge);
    int tries;
    bit cleared;
    tries = 0;
    cleared = 0;
    forever begin
      bit error;
      bit aborted;
      apb_transfer(0, A_BRIDGE_STATUS, 32'd0, bridge, error, aborted);
      if (error) fail($sformatf("%s: BRIDGE_STATUS read ended with pslverr", what));
      if (bridge[31:2] != 30'd0) fail($sformatf("%s: BRIDGE_STATUS reads 0x%08h", what, bridge));
      if (cleared && bridge[1] === 1'b1) step_level_reread = 1;
      if (!error && bridge[1] == 1'b0 && !core_in_reset) break;
      if (clear_in_reset && !cleared && bridge[1] === 1'b1) begin
        apb_write(A_BRIDGE_STATUS, 32'h1);
        cleared = 1;
      end
      tries++;
      if (tries > 40) begin
        fail($sformatf("%s: CORE_IN_RESET still 1 after 40 reads", what));
        break;
      end
    end
  endtask

  // BRING-UP
  // presetn is released at 45 ns and rst_n at 48 ns, both past their minimum length.
  task automatic bring_up();
    #(45.3);
    presetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;
    wait_init("initialisation after power-up");
    expect_register(A_STATUS, 32'h0000_03FF, 32'h0000_0081, "STATUS after power-up");
    apb_write(A_STATUS, 32'h1 << S_RESET_FLAG);
    apb_write(A_BRIDGE_STATUS, 32'h1);
    set_enable(1, 32'd0);
  endtask

  // RESET PULSES
  task automatic reset_pulse(input bit with_apb);
    realtime length;
    length = (with_apb && apb_reset_ns > core_reset_ns) ? apb_reset_ns : core_reset_ns;
    rst_n = 1'b0;
    if (with_apb) presetn = 1'b0;
    #(length);
    if (with_apb && apb_irq !== 1'b0) fail("apb_irq high at the end of an APB reset");
    rst_n = 1'b1;
    if (with_apb) presetn = 1'b1;
  endtask

  // TRANSITION CUT BY A CORE RESET
  // TD A's page moves to TD B. The core reset lands during the lock's drain (step 0), after the acknowledge
  // (step 1) or after the walker's table already names TD B read-only (step 2).
  task automatic transition_cut_by_reset(input int cut);
    logic [39:0] page;
    logic [31:0] data;
    bit in_reset_seen;
    int delay;
    longint resets_before;
    string what;
    what = $sformatf("transition cut at step %0d", cut);
    page = fresh_page();
    page_table[longint'(page)] = {TD_A, 2'd2};
    watch_page = page;

    // cached and allowed before
    traffic_on = 0;
    wait_quiet({what, ": before the transition"});
    directed_request(page, TD_A, qp_a, 1'b1, OUT_ALLOW, {what, ": TD A before the transition"});
    directed_request(page, TD_B, qp_b, 1'b0, OUT_DENY0, {what, ": TD B before the transition"});
    directed_request(page, TD_A, qp_a, 1'b0, OUT_ALLOW, {what, ": TD A cached"});

    // lock under traffic
    walk_min = 30;
    walk_max = 80;
    gap_percent = 20;
    watch_share = 30;
    traffic_on = 1;
    clk_wait(120);
    if (cut == 0) begin
      write_page_key(page);
      page_lock[longint'(page)] = KEY_UNSURE;
      apb_write(A_CMD, CMD_LOCK_PAGE);
      delay = rnd(8);
    end else begin
      lock_page(page, {what, ": first lock"});
      if (cut == 2) page_table[longint'(page)] = {TD_B, 2'd1};
      delay = rnd(60);
    end

    // core reset mid-transition
    in_reset_seen = 0;
    resets_before = core_resets;
    fork
      begin
        repeat (delay + 1) @(posedge clk);
        #(DRIVE_NS);
        forbidden_td[longint'(page)] = TD_A;
        reset_pulse(0);
      end
      begin
        while (core_resets == resets_before) begin
          logic [31:0] status;
          bit error;
          bit aborted;
          apb_transfer(0, (cut == 0) ? A_STATUS : A_BRIDGE_STATUS, 32'd0, status, error, aborted);
          if (cut == 0 && !error && core_resets == resets_before && status[S_CMD_BUSY] == 1'b0
              && status[S_CMD_DONE] == 1'b1)
            page_lock[longint'(page)] = KEY_LOCKED;
          if (cut != 0 && error) fail({what, ": BRIDGE_STATUS read ended with pslverr"});
          if (cut != 0 && status[1]) in_reset_seen = 1;
        end
        forever begin
          bit error;
          bit aborted;
          apb_transfer(0, A_BRIDGE_STATUS, 32'd0, data, error, aborted);
          if (error) fail({what, ": BRIDGE_STATUS read ended with pslverr in a core reset"});
          if (data[1]) in_reset_seen = 1;
          else if (in_reset_seen || (!core_in_reset && cycle - release_cycle > 200)) break;
        end
        if (!in_reset_seen) fail({what, ": CORE_IN_RESET never read 1 while the core was in reset"});
      end
    join

    // firmware sees the reset
    expect_register(A_BRIDGE_STATUS, 32'h3, 32'h1, {what, ": CORE_RESET_SEEN after the core reset"});
    expect_register(A_STATUS, 32'h0000_00F2, 32'h0000_0080, {what, ": STATUS after the core reset"});
    expect_register(A_TRACKER_STATUS, 32'h0000_073F, 32'h0, {what, ": TRACKER_STATUS after the core reset"});
    expect_register(A_CTRL, 32'hF, 32'h0, {what, ": CTRL after the core reset"});
    apb_write_refused(A_CTRL, 32'h1, "ENABLE while RESET_FLAG is set");
    expect_register(A_CTRL, 32'hF, 32'h0, {what, ": CTRL after the refused enable"});
    expect_register(A_BRIDGE_STATUS, 32'h1, 32'h1, {what, ": CORE_RESET_SEEN kept"});
    apb_write(A_BRIDGE_STATUS, 32'h1);
    expect_register(A_BRIDGE_STATUS, 32'h1, 32'h0, {what, ": CORE_RESET_SEEN after its clear"});
    apb_write(A_STATUS, 32'h1 << S_RESET_FLAG);
    expect_register(A_STATUS, 32'h1 << S_RESET_FLAG, 32'h0, {what, ": RESET_FLAG after its clear"});

    // relock and finish the change
    wait_init({what, ": initialisation"});
    lock_page(page, {what, ": relock"});
    page_table[longint'(page)] = {TD_B, 2'd1};
    clk_wait(rnd_range(10, 80));
    page_table[longint'(page)] = {TD_B, 2'd2};
    unlock_page(page);
    for (int lane = 0; lane < LANES; lane++) begin
      if (first_pending[lane] || locked_retries[lane] == 0)
        fail($sformatf("%s: lane %0d had no retry/locked verdict between the reset and the enable", what, lane));
    end
    set_enable(1, 32'd0);
    clk_wait(300);

    // owners after the change
    traffic_on = 0;
    watch_share = 0;
    wait_quiet({what, ": after the change"});
    directed_request(page, TD_A, qp_a, 1'b0, OUT_DENY0, {what, ": TD A after the change"});
    directed_request(page, TD_B, qp_b, 1'b1, OUT_ALLOW, {what, ": TD B write after the change"});
    directed_request(page, TD_B, qp_b, 1'b0, OUT_ALLOW, {what, ": TD B read after the change"});
    directed_request(page, TD_A, qp_a, 1'b1, OUT_DENY0, {what, ": TD A again"});

    // counters since the reset
    wait_quiet({what, ": before the counters"});
    expect_register(A_ALLOW_COUNT, 32'hFFFF_FFFF, 32'(count_allow), {what, ": ALLOW_COUNT since the reset"});
    expect_register(A_DENY_COUNT, 32'hFFFF_FFFF, 32'(count_deny), {what, ": DENY_COUNT since the reset"});
    expect_register(A_RETRY_COUNT, 32'hFFFF_FFFF, 32'(count_retry), {what, ": RETRY_COUNT since the reset"});
    expect_register(A_WALK_COUNT, 32'hFFFF_FFFF, 32'(count_walks), {what, ": WALK_COUNT since the reset"});
    walk_min = 5;
    walk_max = 40;
  endtask

  // SWEEP STEPS
  // Random writes, a counter clear, a log pop and sometimes a lock, so that the resets meet a random state.
  task automatic random_start_state(output logic [31:0] key_low);
    gap_percent = rnd(80);
    apb_write(A_CTRL, {28'd0, 3'(rnd(8)), 1'b1});
    apb_write(A_CMD_KEY_HI, 32'(rnd(256)));
    apb_write(A_DEBUG_WDATA_LO, random_word());
    if (rnd(2) != 0) apb_write(A_DEBUG_WDATA_HI, random_word());
    if (rnd(2) != 0) apb_write(A_ALLOW_COUNT + 12'(4 * rnd(4)), 32'd0);
    if (rnd(2) != 0) apb_write(A_LOG_POP, 32'd0);
    key_low = random_word();
    if (rnd(3) == 0) begin
      logic [39:0] page;
      page = pool_pages[rnd(pool_pages.size())];
      wait_init("random start state");
      lock_page(page, "lock in a random start state");
      key_low = page[31:0];
    end
  endtask

  // A transfer at a fixed place after a pclk edge, and a reset whose fall moves one clk cycle per step.
  task automatic sweep_step(input bit with_apb, input bit write_transfer, input int step, input bit calibrate,
                            output realtime span);
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] swept_data;
    logic [31:0] bridge;
    logic [31:0] value;
    bit swept_error;
    bit swept_aborted;
    realtime anchor;
    realtime swept_start;
    realtime swept_end;
    realtime swept_done;
    longint swept_cycle;
    realtime in_reset_from;
    string what;

    if (with_apb) random_start_state(earlier);
    else earlier = random_word();
    apb_write(A_CMD_KEY_LO, earlier);
    expect_register(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID before a sweep step");
    written = random_word();

    @(posedge pclk);
    @(posedge clk);
    #(DRIVE_NS);
    anchor = $realtime;
    step_level_read = 0;
    fork
      begin
        bit error;
        bit aborted;
        logic [31:0] data;
        repeat (TRANSFER_LEAD) @(posedge pclk);
        apb_transfer(write_transfer, A_CMD_KEY_LO, written, swept_data, swept_error, swept_aborted);
        swept_start = transfer_start;
        swept_end = transfer_end;
        swept_done = transfer_done;
        swept_cycle = transfer_start_cycle;
        apb_transfer(0, A_BRIDGE_STATUS, 32'd0, bridge, error, aborted);
        if (!aborted && (error || bridge[31:2] != 30'd0))
          fail($sformatf("BRIDGE_STATUS read 0x%08h with pslverr %0d after the swept transfer, step %0d", bridge,
                         error, step));
        apb_transfer(0, A_ID, 32'd0, data, error, aborted);
        if (!error && !aborted && data !== ID_VALUE)
          fail($sformatf("ID read 0x%08h without pslverr after the swept transfer, step %0d", data, step));
      end
      begin
        if (!calibrate) begin
          if (step > 0) begin
            repeat (step) @(posedge clk);
            #(DRIVE_NS);
          end
          reset_pulse(with_apb);
        end
      end
    join
    span = swept_end - anchor;
    if (calibrate) return;

    if (step == 0) sweep_first_offset = fall_cycle - swept_cycle;
    sweep_last_offset = fall_cycle - swept_cycle;
    what = $sformatf("%s reset %0d cycles from the %s's start (step %0d)", with_apb ? "both resets" : "core reset",
                     fall_cycle - swept_cycle, write_transfer ? "write" : "read", step);

    // A transfer counts as started in the reset once the bridge must see it, after the core synchroniser
    // and the bridge's own two-stage synchroniser have passed the fall.
    in_reset_from = fall_time + 2 * pclk_period + 3 * clk_period;

    // the swept transfer
    wait_core_out_of_reset(what, 0, bridge);
    if (!with_apb && bridge[0] !== 1'b1) fail({what, ": CORE_RESET_SEEN not set"});
    if (step_level_read) sweep_level_read++;
    apb_read(A_CMD_KEY_LO, value);
    if (!swept_aborted && swept_done < fall_time) begin
      if (swept_error) fail({what, ": a transfer that ended before the reset was refused"});
      if (!write_transfer && swept_data !== earlier)
        fail($sformatf("%s: read 0x%08h before the reset, register held 0x%08h", what, swept_data, earlier));
    end
    if (swept_aborted) begin
      sweep_aborted++;
    end else if (swept_start >= in_reset_from && swept_start < release_time) begin
      sweep_in_reset++;
      if (!swept_error) fail({what, ": a transfer that started in the core reset ended without pslverr"});
    end else if (swept_start >= release_time) begin
      sweep_after_reset++;
      if (write_transfer && !swept_error && value !== written)
        fail($sformatf("%s: write after the reset ended normally, CMD_KEY_LO reads 0x%08h", what, value));
      if (!write_transfer && !swept_error && swept_data !== 32'd0)
        fail($sformatf("%s: read after the reset returned 0x%08h, register holds 0", what, swept_data));
    end
    if (swept_error && !swept_aborted) sweep_refused++;
    if (write_transfer) begin
      if (value !== 32'd0 && value !== written)
        fail($sformatf("%s: CMD_KEY_LO reads 0x%08h, neither 0 nor the written 0x%08h", what, value, written));
      if (value === written && value !== 32'd0) sweep_took_effect++;
      if (swept_error && swept_start >= in_reset_from && value !== 32'd0)
        fail($sformatf("%s: write refused in the reset took effect (0x%08h)", what, value));
      if (swept_error && swept_start >= release_time && value !== 32'd0)
        fail($sformatf("%s: refused write after the reset took effect (0x%08h)", what, value));
    end else begin
      if (value !== 32'd0) fail($sformatf("%s: CMD_KEY_LO reads 0x%08h after the reset", what, value));
      if (!swept_error && !swept_aborted && swept_data !== earlier && swept_data !== 32'd0)
        fail($sformatf("%s: read returned 0x%08h without pslverr, register held 0x%08h then 0", what, swept_data,
                       earlier));
    end

    // registers after the reset
    expect_register(A_STATUS, 32'h1 << S_RESET_FLAG, 32'h1 << S_RESET_FLAG, {what, ": RESET_FLAG"});
    apb_write(A_BRIDGE_STATUS, 32'h1);
    apb_write_refused(A_CTRL, {28'd0, 3'(rnd(8)), 1'b1}, {what, ": ENABLE while RESET_FLAG is set"});
    if (with_apb) begin
      expect_register(A_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL"});
      expect_register(A_CMD_KEY_HI, 32'hFFFF_FFFF, 32'd0, {what, ": CMD_KEY_HI"});
      expect_register(A_DEBUG_WDATA_LO, 32'hFFFF_FFFF, 32'd0, {what, ": DEBUG_WDATA_LO"});
      expect_register(A_TRACKER_STATUS, 32'hFFFF_FFFF, 32'd0, {what, ": TRACKER_STATUS"});
    end
    apb_write(A_STATUS, 32'h1 << S_RESET_FLAG);
    set_enable(1, 32'd0);
  endtask

  task automatic reset_sweep(input bit with_apb, input bit write_transfer);
    realtime span;
    int last_step;
    sweep_aborted = 0;
    sweep_in_reset = 0;
    sweep_after_reset = 0;
    sweep_refused = 0;
    sweep_took_effect = 0;
    sweep_level_read = 0;
    gap_percent = 30;
    traffic_on = 1;
    sweep_step(with_apb, write_transfer, 0, 1, span);
    last_step = $rtoi((span + 4 * pclk_period) / clk_period) + 1;
    for (int step = 0; step <= last_step; step++) begin
      realtime unused;
      sweep_step(with_apb, write_transfer, step, 0, unused);
    end
    $display("%s%s%s", $sformatf("sweep %s over a %s: %0d steps, fall %0d to %0d cycles from its start, ",
                                 with_apb ? "both resets" : "core reset", write_transfer ? "write" : "read",
                                 last_step + 1, sweep_first_offset, sweep_last_offset),
             $sformatf("%0d started in reset, %0d after it, %0d cut by presetn, %0d pslverr, %0d took effect, ",
                       sweep_in_reset, sweep_after_reset, sweep_aborted, sweep_refused, sweep_took_effect),
             $sformatf("%0d read CORE_IN_RESET high", sweep_level_read));
  endtask

  // CORE HELD PAST AN APB RESET
  // Both resets fall together and presetn ends at its minimum length, while rst_n is held a further 0 to 200
  // core cycles. The bridge then sees the core in reset after its own reset, which the sweeps above do not reach
  // because the core leaves reset first when both end together. Firmware clears CORE_RESET_SEEN while
  // CORE_IN_RESET still reads 1.
  task automatic core_held_sweep();
    int last_hold;
    int level_steps;
    int reread_steps;
    last_hold = 200;
    level_steps = 0;
    reread_steps = 0;
    held_reads_checked = 0;
    held_core_steps = 1;
    for (int hold = 0; hold <= last_hold; hold += 5) begin
      logic [31:0] bridge;
      string what;
      what = $sformatf("both resets with rst_n held %0d cycles after presetn", hold);
      clk_wait(rnd(10));
      @(posedge clk);
      #(DRIVE_NS);
      step_level_read = 0;
      step_level_reread = 0;
      fork
        begin
          rst_n = 1'b0;
          presetn = 1'b0;
          #((apb_reset_ns > core_reset_ns) ? apb_reset_ns : core_reset_ns);
          presetn = 1'b1;
          repeat (hold) @(posedge clk);
          #(DRIVE_NS);
          rst_n = 1'b1;
        end
        begin
          // Every other step waits for the first pclk edge five cycles after presetn rose, the earliest read that
          // the bound covers. A read from the first cycle after presetn waits for the bridge to leave its reset and
          // can hold the bus past that edge.
          if (hold % 10 == 5) begin
            @(posedge presetn);
            #(5 * pclk_period - 1.0);
            apb_read(A_BRIDGE_STATUS, bridge);
          end
          wait_core_out_of_reset(what, 1, bridge);
        end
      join

      // The first reads after the APB reset can show CORE_IN_RESET low before the bridge has seen the held core,
      // so a core register access may still be refused. Read again once the level has had time to pass.
      repeat (4) @(posedge pclk);
      wait_core_out_of_reset(what, 0, bridge);
      if (step_level_read) level_steps++;
      if (step_level_reread) reread_steps++;

      expect_register(A_STATUS, 32'h1 << S_RESET_FLAG, 32'h1 << S_RESET_FLAG, {what, ": RESET_FLAG"});
      apb_write(A_BRIDGE_STATUS, 32'h1);
      apb_write(A_STATUS, 32'h1 << S_RESET_FLAG);
      set_enable(1, 32'd0);
    end
    held_core_steps = 0;
    $display("%s%s%s", $sformatf("sweep rst_n held past presetn: %0d steps, held 0 to %0d cycles, ", last_hold / 5 + 1,
                                 last_hold),
             $sformatf("%0d read CORE_IN_RESET high, %0d again after a clear, ", level_steps, reread_steps),
             $sformatf("%0d reads bound to show it", held_reads_checked));
    if (reread_steps == 0)
      fail("no step read CORE_IN_RESET after a clear of CORE_RESET_SEEN, so the rule went unchecked");
    if (held_reads_checked == 0)
      fail("no read came five pclk cycles after presetn with rst_n still low, so the bound went unchecked");
  endtask

  // RUN
  initial begin
    #(0.1);
    build_tables();
    bring_up();
    traffic_on = 1;
    clk_wait(300);

    for (int cut = 0; cut < 3; cut++) transition_cut_by_reset(cut);

    traffic_on = 1;
    reset_sweep(0, 1);
    reset_sweep(0, 0);
    reset_sweep(1, 1);
    reset_sweep(1, 0);
    core_held_sweep();

    traffic_on = 0;
    wait_quiet("end of run");
    finished = 1;
    $display("run reset: %0d cycles, %0d core resets, %0d APB resets, %0d verdicts, %0d fills dropped by resets", cycle,
             core_resets, apb_resets, verdicts_total, fills_dropped);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
