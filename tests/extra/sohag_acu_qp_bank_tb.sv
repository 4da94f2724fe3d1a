`timescale 1ns/1ps

module sohag_acu_qp_bank_tb;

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
  localparam int CODE_ALLOW = 0;
  localparam int CODE_DENY = 1;
  localparam int CODE_RETRY = 2;
  localparam int HIT_LATENCY = 5;
  localparam int HOLD_BOUND = 4;
  localparam int SETTLE_CYCLES = 12;           // after a fill is taken, well past its write to the macro
  localparam int BANK3_QPS = 8;
  localparam int OTHER_QPS = 3;
  localparam realtime DRIVE_NS = 0.100;
  localparam realtime STROBE_NS = 0.030;
  localparam logic [11:0] A_CTRL   = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_ALLOW  = 12'h030;
  localparam logic [11:0] A_DENY   = 12'h034;
  localparam logic [11:0] A_RETRY  = 12'h038;
  localparam logic [11:0] A_WALK   = 12'h03C;

  typedef struct {
    logic [51:0] addr;
    logic [15:0] td;
    logic [23:0] qpn;
    logic [12:0] length;
    logic        write;
    logic [7:0]  tag;
    int          code;
    int          cause;
    bit          exact;        // banks free and entries cached, so the latency is fixed
    longint      accepted;
  } request_t;

  typedef struct {
    logic [23:0] qpn;
    logic [39:0] page;
    logic [15:0] td;
  } pair_t;

  // RUN SETTINGS
  int      seed;
  realtime clk_period;
  realtime clk_high;
  realtime pclk_period;
  realtime pclk_phase;
  longint  cycle;
  int      errors;
  bit      finished;
  longint unsigned rng_state;

  // BENCH STATE
  request_t    requests[$];
  int          lane_queue [LANES][$];
  int          lane_outstanding [LANES][$];
  int          lane_current [LANES];
  int          held [LANES];
  logic [7:0]  next_tag [LANES];
  logic [63:0] walks_expected[$];
  logic [63:0] fills_pending[$];
  longint      fills_due[$];
  bit          fill_busy;
  logic [63:0] fill_word;
  longint      last_fill_edge;
  longint      walks_taken;
  longint      count_allow;
  longint      count_deny;
  longint      count_retry;
  logic [15:0] qp_table [int];
  logic [17:0] page_table [longint];
  pair_t       pairs[$];
  bit          qp_index_used [4][256];
  bit          page_index_used [4][256];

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

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endtask

  function automatic string outcome_name(int code, int cause);
    case (code)
      CODE_ALLOW: return cause ? "code 0 with cause 1" : "allow";
      CODE_DENY:  return cause ? "deny/malformed" : "deny/permission";
      CODE_RETRY: return cause ? "retry/locked" : "retry/miss";
      default:    return "code 3";
    endcase
  endfunction

  function automatic string describe(int id);
    request_t r;
    r = requests[id];
    return $sformatf("request %0d tag 0x%02h addr 0x%013h td 0x%04h qpn 0x%06h (QP bank %0d index %0d) len %0d %s",
                     id, r.tag, r.addr, r.td, r.qpn, r.qpn[1:0], r.qpn[9:2], r.length, r.write ? "write" : "read");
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
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h0000_0100_0000_01B3);
    for (int warm = 0; warm < 8; warm++) void'(rnd(2));
    cycle = 0;
    errors = 0;
    finished = 0;
    fill_busy = 0;
    fill_word = 64'd0;
    last_fill_edge = -1;
    walks_taken = 0;
    count_allow = 0;
    count_deny = 0;
    count_retry = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_current[lane] = -1;
      held[lane] = 0;
      next_tag[lane] = 8'(16 * lane);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 256; index++) begin
        qp_index_used[bank][index] = 0;
        page_index_used[bank][index] = 0;
      end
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
    $display("run qp_bank seed %0d clk %0.3f ns", seed, clk_period);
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
    while (cycle < 100000) @(posedge clk);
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

  // LANE DRIVERS
  task automatic drive_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_current[lane] < 0 && lane_queue[lane].size() > 0) begin
        request_t r;
        lane_current[lane] = lane_queue[lane].pop_front();
        r = requests[lane_current[lane]];
        req_addr[52*lane +: 52] = r.addr;
        req_td_id[16*lane +: 16] = r.td;
        req_qpn[24*lane +: 24] = r.qpn;
        req_length[13*lane +: 13] = r.length;
        req_write[lane] = r.write;
        req_tag[8*lane +: 8] = r.tag;
      end
      req_valid[lane] = (lane_current[lane] >= 0);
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

  task automatic drive_walker();
    walk_req_ready = (rnd(4) != 0);
    if (!fill_busy && fills_pending.size() > 0 && fills_due[0] <= cycle) begin
      fill_word = fills_pending.pop_front();
      void'(fills_due.pop_front());
      fill_busy = 1;
    end
    walk_fill_valid = fill_busy;
    walk_fill_data = fill_busy ? fill_word : 64'd0;
  endtask

  function automatic logic [63:0] qp_key(logic [23:0] qpn);
    return {1'b1, qpn, 39'd0};
  endfunction

  function automatic logic [63:0] page_key(logic [39:0] page);
    return {1'b0, page, 23'd0};
  endfunction

  // SAMPLING
  task automatic sample_cycle();
    longint edge_no;
    edge_no = cycle + 1;
    if (rst_n !== 1'b1) return;

    // verdicts
    for (int lane = 0; lane < LANES; lane++) begin
      if (verdict_valid[lane] === 1'b1) begin
        logic [10:0] data;
        data = verdict_data[11*lane +: 11];
        if (lane_outstanding[lane].size() == 0) begin
          fail($sformatf("lane %0d verdict 0x%03h with no request outstanding", lane, data));
        end else begin
          int id;
          request_t r;
          int latency;
          id = lane_outstanding[lane].pop_front();
          r = requests[id];
          latency = int'(edge_no - r.accepted);
          if (data[7:0] !== r.tag)
            fail($sformatf("lane %0d verdict tag 0x%02h, expected that of %s", lane, data[7:0], describe(id)));
          if (data[9:8] !== 2'(r.code) || data[10] !== 1'(r.cause))
            fail($sformatf("lane %0d %s: got %s, expected %s", lane, describe(id), outcome_name(data[9:8], data[10]),
                           outcome_name(r.code, r.cause)));
          if (r.exact && latency != HIT_LATENCY)
            fail($sformatf("lane %0d %s: verdict %0d cycles after acceptance, expected %0d", lane, describe(id), latency,
                           HIT_LATENCY));
          case (data[9:8])
            2'd0:    count_allow++;
            2'd1:    count_deny++;
            default: count_retry++;
          endcase
        end
      end
    end

    // acceptances
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane] && req_ready[lane] === 1'b1) begin
        requests[lane_current[lane]].accepted = edge_no;
        lane_outstanding[lane].push_back(lane_current[lane]);
        lane_current[lane] = -1;
        held[lane] = 0;
      end else if (req_valid[lane]) begin
        held[lane]++;
        if (held[lane] > HOLD_BOUND)
          fail($sformatf("lane %0d held %0d cycles with the other lanes idle: %s", lane, held[lane],
                         describe(lane_current[lane])));
      end
    end

    // walker port
    if (walk_req_valid === 1'b1 && walk_req_ready) begin
      logic [63:0] word;
      word = walk_req_data;
      walks_taken++;
      if (walks_expected.size() == 0) begin
        fail($sformatf("walker request 0x%016h where every key is cached", word));
      end else begin
        logic [63:0] expected;
        expected = walks_expected.pop_front();
        if (word !== expected) fail($sformatf("walker request 0x%016h, expected 0x%016h", word, expected));
      end
      fills_pending.push_back(fill_for(word));
      fills_due.push_back(edge_no + rnd_range(6, 20));
    end
    if (walk_fill_valid && walk_fill_ready === 1'b1) begin
      fill_busy = 0;
      last_fill_edge = edge_no;
    end
  endtask

  // CYCLE HELPERS
  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
    #(0.2);
  endtask

  function automatic bit lanes_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_current[lane] >= 0 || lane_queue[lane].size() > 0 || lane_outstanding[lane].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_quiet(input string what);
    longint start;
    start = cycle;
    while (!(lanes_quiet() && walks_expected.size() == 0 && fills_pending.size() == 0 && !fill_busy)
           && cycle - start < 600) clk_wait(1);
    if (cycle - start >= 600) fail($sformatf("%s: traffic or fills still outstanding after 600 cycles", what));
    if (walks_expected.size() != 0)
      fail($sformatf("%s: expected walker request 0x%016h never came", what, walks_expected[0]));
    walks_expected.delete();
    if (last_fill_edge >= 0) while (cycle < last_fill_edge + SETTLE_CYCLES) clk_wait(1);
  endtask

  function automatic void queue_request(int lane, pair_t pair, logic [15:0] td, int code, bit exact);
    request_t r;
    logic [11:0] offset;
    offset = 12'(64 * rnd(64));
    r.addr = {pair.page, offset};
    r.td = td;
    r.qpn = pair.qpn;
    r.length = 13'(rnd_range(1, 4096 - int'(offset)));
    r.write = 1'(rnd(2));
    r.tag = next_tag[lane];
    next_tag[lane] = next_tag[lane] + 8'd1;
    r.code = code;
    r.cause = 0;
    r.exact = exact;
    r.accepted = -1;
    requests.push_back(r);
    lane_queue[lane].push_back(requests.size() - 1);
  endfunction

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      #(pclk_period - 1.5);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > 2000) begin
        fail($sformatf("APB transfer to 0x%03h got no pready", address));
        break;
      end
      @(posedge pclk);
      #(1.0);
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #(1.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("APB write of 0x%08h to 0x%03h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_transfer(0, address, 32'd0, data, error);
    if (error) fail($sformatf("APB read of 0x%03h ended with pslverr", address));
  endtask

  task automatic expect_counter(input logic [11:0] address, input longint value, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (longint'(data) != value) fail($sformatf("%s reads %0d, expected %0d", name, data, value));
  endtask

  // BRING-UP
  // presetn is released at 45 ns and rst_n at 48 ns, both past their minimum length.
  task automatic bring_up();
    logic [31:0] status;
    longint start;
    #(45.3);
    presetn = 1'b1;
    #(3.1);
    rst_n = 1'b1;

    start = cycle;
    status = 32'd0;
    while (status[0] !== 1'b1 && cycle - start < 3000) apb_read(A_STATUS, status);
    if (status[0] !== 1'b1) fail("INIT_DONE not set after reset");
    if (status[9:0] !== 10'h081) fail($sformatf("STATUS reads 0x%08h after initialisation, expected 0x081", status));
    apb_write(A_STATUS, 32'h80);
    apb_write(A_CTRL, 32'h1);
    clk_wait(20);
  endtask

  // KEYS
  function automatic int fresh_index(bit is_qp, int bank);
    int index;
    index = rnd(256);
    while (is_qp ? qp_index_used[bank][index] : page_index_used[bank][index]) index = (index + 1) % 256;
    if (is_qp) qp_index_used[bank][index] = 1;
    else page_index_used[bank][index] = 1;
    return index;
  endfunction

  // The first half of the bank 3 QPs share one tag, so that a read at another one's index finds a matching
  // tag bound to another TD, and the others have tags of their own.
  task automatic build_pairs();
    logic [13:0] shared_tag;
    shared_tag = 14'(rnd(1 << 14));
    for (int count = 0; count < BANK3_QPS + OTHER_QPS; count++) begin
      pair_t pair;
      int qp_bank;
      int page_bank;
      logic [13:0] qp_tag;
      qp_bank = (count < BANK3_QPS) ? 3 : count - BANK3_QPS;
      qp_tag = (count < BANK3_QPS / 2) ? shared_tag : 14'(rnd(1 << 14));
      pair.qpn = {qp_tag, 8'(fresh_index(1, qp_bank)), 2'(qp_bank)};
      page_bank = count % 4;
      pair.page = {30'(rnd(1 << 30)), 8'(fresh_index(0, page_bank)), 2'(page_bank)};
      pair.td = 16'h0200 + 16'(count);
      qp_table[int'(pair.qpn)] = pair.td;
      page_table[longint'(pair.page)] = {pair.td, 2'd2};
      pairs.push_back(pair);
    end
  endtask

  // COLD MISSES
  // Each pair goes alone through its QP walk, its page walk and its first allow.
  task automatic warm_pair(int lane, pair_t pair);
    walks_expected.push_back(qp_key(pair.qpn));
    queue_request(lane, pair, pair.td, CODE_RETRY, 0);
    wait_quiet("QP miss");
    walks_expected.push_back(page_key(pair.page));
    queue_request(lane, pair, pair.td, CODE_RETRY, 0);
    wait_quiet("page miss");
    queue_request(lane, pair, pair.td, CODE_ALLOW, 1);
    wait_quiet("first hit");
  endtask

  // CACHED LOOKUPS
  // Bursts on one lane at a time, back to back or with gaps, over random pairs. A request with the TD of
  // another pair is denied by its QP binding.
  task automatic lookup_bursts(int bursts, bit bank3_only);
    for (int burst = 0; burst < bursts; burst++) begin
      int lane;
      int length;
      lane = rnd(LANES);
      length = rnd_range(1, 8);
      for (int count = 0; count < length; count++) begin
        int pick;
        pair_t pair;
        pick = bank3_only ? rnd(BANK3_QPS) : rnd(pairs.size());
        pair = pairs[pick];
        if (rnd(6) == 0) begin
          int other;
          other = (pick + 1 + rnd(pairs.size() - 1)) % pairs.size();
          queue_request(lane, pair, pairs[other].td, CODE_DENY, 1);
        end else begin
          queue_request(lane, pair, pair.td, CODE_ALLOW, 1);
        end
      end
      while (!lanes_quiet()) clk_wait(1);
      clk_wait(rnd(12));
    end
  endtask

  // RUN
  initial begin
    #(0.1);
    build_pairs();
    bring_up();

    for (int count = 0; count < pairs.size(); count++) warm_pair(count % LANES, pairs[count]);
    lookup_bursts(24, 1);
    lookup_bursts(24, 0);
    wait_quiet("lookups");

    clk_wait(10);
    expect_counter(A_ALLOW, count_allow, "ALLOW_COUNT");
    expect_counter(A_DENY, count_deny, "DENY_COUNT");
    expect_counter(A_RETRY, count_retry, "RETRY_COUNT");
    expect_counter(A_WALK, walks_taken, "WALK_COUNT");

    finished = 1;
    $display("run qp_bank: %0d cycles, %0d requests, %0d allow, %0d deny, %0d retry, %0d walks", cycle,
             requests.size(), count_allow, count_deny, count_retry, walks_taken);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
