  // KEY ALLOCATION
  bit page_index_used [4][256];
  bit qp_index_used [4][256];

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int index = 0; index < 256; index++) begin
        page_index_used[bank][index] = 0;
        qp_index_used[bank][index] = 0;
      end
    end
  end

  function automatic int fresh_index(bit is_qp, int bank);
    int index;
    index = rnd(256);
    while (is_qp ? qp_index_used[bank][index] : page_index_used[bank][index]) index = (index + 1) % 256;
    if (is_qp) qp_index_used[bank][index] = 1;
    else page_index_used[bank][index] = 1;
    return index;
  endfunction

  function automatic logic [39:0] fresh_page(int bank, logic [15:0] owner, logic [1:0] state);
    logic [39:0] page;
    page = make_page(bank, fresh_index(0, bank), 30'(rnd(1 << 30)));
    if (state != 2'd0 || owner != 16'd0) page_table[longint'(page)] = {owner, state};
    return page;
  endfunction

  function automatic logic [23:0] fresh_qp(int bank, logic [15:0] td);
    logic [23:0] qpn;
    qpn = make_qpn(bank, fresh_index(1, bank), 14'(rnd(1 << 14)));
    if (td != 16'hFFFF) qp_table[int'(qpn)] = td;
    return qpn;
  endfunction

  function automatic logic [15:0] lane_td(int lane);
    return 16'h0100 + 16'(lane);
  endfunction

  function automatic void build_warm_set(int lane, int page_bank, int qp_bank, int pages, int qps, logic [15:0] td);
    warm_td[lane] = td;
    warm_pages[lane].delete();
    warm_qps[lane].delete();
    for (int count = 0; count < pages; count++) warm_pages[lane].push_back(fresh_page(page_bank, td, 2'd2));
    for (int count = 0; count < qps; count++) warm_qps[lane].push_back(fresh_qp(qp_bank, td));
  endfunction

  // One allowed access per page and QP of each warm set, retried until it hits.
  task automatic warm_up(int lanes, string what);
    int first_id;
    int last_id;
    first_id = reqs.size();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int count = 0; count < warm_pages[lane].size(); count++) begin
        void'(issue(lane, make_addr(warm_pages[lane][count], 12'h040), warm_td[lane],
                    warm_qps[lane][count % warm_qps[lane].size()], 13'd64, 1'b0));
      end
    end
    last_id = reqs.size() - 1;
    wait_done(first_id, last_id, 20000, what);
    for (int id = first_id; id <= last_id; id++) begin
      if (reqs[id].done && reqs[id].final_outcome != OUT_ALLOW)
        fail($sformatf("%s: %s ended %s, expected allow", what, describe(id), outcome_name(reqs[id].final_outcome)));
    end
    wait_lanes_idle(2000);
  endtask

  task automatic issue_and_wait(int lane, logic [51:0] addr, logic [15:0] td, logic [23:0] qpn, logic [12:0] length,
                                logic write, int must, int expect_final, string what, output int id);
    id = new_request(lane, addr, td, qpn, length, write);
    reqs[id].must = must;
    queue_request(id, cycle);
    wait_done(id, id, 3000, what);
    if (expect_final >= 0 && reqs[id].done && reqs[id].final_outcome != expect_final)
      fail($sformatf("%s: %s ended %s, expected %s", what, describe(id), outcome_name(reqs[id].final_outcome),
                     outcome_name(expect_final)));
  endtask

  // The first verdict ends the request, retry or not.
  task automatic issue_once(int lane, logic [51:0] addr, logic [15:0] td, logic [23:0] qpn, logic [12:0] length,
                            logic write, int must, string what, output int id);
    id = new_request(lane, addr, td, qpn, length, write);
    reqs[id].must = must;
    reqs[id].once = 1;
    queue_request(id, cycle);
    wait_done(id, id, 3000, what);
  endtask

  task automatic idle_cycles(int count);
    wait_lanes_idle(5000);
    clk_wait(count);
  endtask

  // RANDOM TRAFFIC POOLS
  logic [39:0] pool_pages[$];
  logic [23:0] pool_qps[$];
  logic [15:0] pool_tds[$];

  function automatic int random_request(int lane);
    logic [39:0] page;
    logic [23:0] qpn;
    logic [15:0] td;
    logic [11:0] offset;
    logic [12:0] length;
    int kind;
    qpn = pool_qps[rnd(pool_qps.size())];
    td = chance(85) ? table_qp_td(qpn) : pool_tds[rnd(pool_tds.size())];
    if (td == 16'hFFFF && !chance(20)) td = pool_tds[rnd(pool_tds.size())];

    // most requests name a page that their TD owns
    page = pool_pages[rnd(pool_pages.size())];
    for (int attempt = 0; attempt < 6 && chance(80) && table_page(page) >> 2 != td; attempt++)
      page = pool_pages[rnd(pool_pages.size())];
    offset = 12'(rnd(4096));
    length = 13'(rnd_range(1, 4096 - offset));
    kind = rnd(100);
    if (kind < 3) length = 13'd0;
    else if (kind < 6) length = 13'(rnd_range(4097, 8191));
    else if (kind < 9) length = 13'(4097 - offset + rnd(64));
    return new_request(lane, make_addr(page, offset), td, qpn, length, 1'(rnd(2)));
  endfunction

  function automatic void build_random_pools();
    pool_tds = '{16'h0010, 16'h0011, 16'h0012};
    for (int count = 0; count < 14; count++) begin
      int bank;
      logic [23:0] qpn;
      bank = rnd(4);
      qpn = make_qpn(bank, rnd(3), 14'(rnd(1 << 14)));
      pool_qps.push_back(qpn);
      if (count % 7 != 6) qp_table[int'(qpn)] = pool_tds[count % 3];
    end
    for (int count = 0; count < 36; count++) begin
      logic [39:0] page;
      logic [1:0] state;
      page = make_page(rnd(4), rnd(5), 30'(rnd(1 << 30)));
      pool_pages.push_back(page);
      state = chance(75) ? 2'd2 : 2'(rnd(4));
      if (count % 9 != 8) page_table[longint'(page)] = {pool_tds[count % 3], state};
    end
  endfunction

  // LOAD RUNS
  task automatic run_load(int lanes);
    longint enables_before;
    longint enables_after;
    realtime start_ns;
    realtime end_ns;
    int window;
    window = 2000;
    bring_up(1);
    for (int lane = 0; lane < lanes; lane++) build_warm_set(lane, lane, lane, 32, 8, lane_td(lane));
    warm_up(lanes, "warm-up");
    clk_wait(20);

    enables_before = acu_sram_activity_pkg::chip_enable_cycles;
    window_start = cycle + 3;
    window_end = window_start + window;
    hit_bound_armed = 1;
    progress_armed = 1;
    for (int lane = 0; lane < lanes; lane++) begin
      gen_mode[lane] = 1;
      gen_left[lane] = 1 << 30;
    end
    while (cycle < window_start) clk_wait(1);
    start_ns = $realtime - 0.2;
    while (cycle < window_end) clk_wait(1);
    end_ns = $realtime - 0.2;
    enables_after = acu_sram_activity_pkg::chip_enable_cycles;
    stop_traffic();
    wait_lanes_idle(1000);
    hit_bound_armed = 0;
    progress_armed = 0;

    if (window_accepts != longint'(lanes) * window)
      fail($sformatf("%0d requests accepted in %0d cycles on %0d lanes, expected one per lane per cycle",
                     window_accepts, window, lanes));
    if (enables_after == enables_before)
      fail("SRAM chip-enable counter did not move under load; the macro models are not counting");
    $display("FIGURE checks_per_100_cycles %0d", window_hits * 100 / window);
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    $display("FIGURE load_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE load_end_ns %0d", $rtoi(end_ns));
    $display("FIGURE sram_enables_per_100_cycles %0d", (enables_after - enables_before) * 100 / window);
    if (latency_min != 5 || latency_max != 5)
      fail($sformatf("hit latency ranged from %0d to %0d cycles, expected 5", latency_min, latency_max));
  endtask

  task automatic run_idle();
    longint enables_before;
    longint enables_after;
    realtime start_ns;
    bring_up(1);
    if (acu_sram_activity_pkg::chip_enable_cycles < INIT_CYCLES)
      fail("SRAM chip-enable counter did not count the initialisation pass; the macro models are not counting");
    clk_wait(100);
    enables_before = acu_sram_activity_pkg::chip_enable_cycles;
    start_ns = $realtime - 0.2;
    clk_wait(3000);
    enables_after = acu_sram_activity_pkg::chip_enable_cycles;
    $display("FIGURE idle_start_ns %0d", $rtoi(start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime - 0.2));
    $display("FIGURE idle_chip_enable_cycles %0d", enables_after - enables_before);
    if (enables_after != enables_before)
      fail($sformatf("%0d SRAM chip-enable cycles in 3000 idle cycles", enables_after - enables_before));
  endtask

  // RANDOM RUN
  task automatic check_counter_live(logic [11:0] address, ref longint bench_count, input string name);
    longint earlier;
    logic [31:0] value;
    earlier = bench_count;
    rd(address, value);
    if (longint'(value) + 8 < earlier || longint'(value) > bench_count + 8)
      fail($sformatf("%s reads %0d while the bench counted %0d to %0d", name, value, earlier, bench_count));
  endtask

  task automatic check_counters_exact(string what);
    expect_reg(A_ALLOW, 32'hFFFF_FFFF, 32'(count_allow), {what, ": ALLOW_COUNT"});
    expect_reg(A_DENY, 32'hFFFF_FFFF, 32'(count_deny), {what, ": DENY_COUNT"});
    expect_reg(A_RETRY, 32'hFFFF_FFFF, 32'(count_retry), {what, ": RETRY_COUNT"});
    expect_reg(A_WALK, 32'hFFFF_FFFF, 32'(count_walks), {what, ": WALK_COUNT"});
  endtask

  task automatic random_invalidation();
    longint ack;
    if (chance(60)) begin
      logic [39:0] page;
      page = pool_pages[rnd(pool_pages.size())];
      if (page_lock.exists(longint'(page))) return;
      lock_page_checked(page, 3000, ack);
      clk_wait(rnd_range(20, 200));
      if (chance(80)) page_table[longint'(page)] = {pool_tds[rnd(3)], 2'(rnd(4))};
      else page_table.delete(longint'(page));
      clk_wait(rnd_range(20, 200));
      fw_unlock(0, page);
    end else begin
      logic [23:0] qpn;
      qpn = pool_qps[rnd(pool_qps.size())];
      if (qp_lock.exists(int'(qpn))) return;
      lock_qp_checked(qpn, 3000, ack);
      clk_wait(rnd_range(20, 200));
      if (chance(80)) qp_table[int'(qpn)] = pool_tds[rnd(3)];
      else qp_table.delete(int'(qpn));
      clk_wait(rnd_range(20, 200));
      fw_unlock(1, {16'd0, qpn});
    end
  endtask

  task automatic parity_cases();
    logic [39:0] page;
    logic [23:0] qpn;
    logic [15:0] td;
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    int id;
    int page_bank;
    int page_index;
    int walks;
    td = 16'h0010;

    // the page and the QP share bank and index, so a purge of the wrong cache shows as a walk
    page = fresh_page(2, td, 2'd2);
    page_bank = page[1:0];
    page_index = page[9:2];
    qp_index_used[page_bank][page_index] = 1;
    qpn = make_qpn(page_bank, page_index, 14'(rnd(1 << 14)));
    qp_table[int'(qpn)] = td;
    issue_and_wait(0, make_addr(page, 12'h100), td, qpn, 13'd16, 1'b0, -1, OUT_ALLOW, "parity warm-up", id);
    wait_lanes_idle(500);
    rd(A_PARITY, parity_before);

    // parity error in a matching way
    debug_write(2 * page_bank, page_index, page_entry(page, td ^ 16'h0003, 2'd2, 0));
    debug_write(2 * page_bank + 1, page_index, 64'd0);
    walks = qp_walks(qpn);
    issue_and_wait(1, make_addr(page, 12'h100), td, qpn, 13'd16, 1'b1, OUT_RETRY0, OUT_ALLOW, "page parity error", id);
    wait_lanes_idle(500);
    if (qp_walks(qpn) != walks) fail("a page parity error made its QP walk");

    // one page in both ways
    debug_write(2 * page_bank, page_index, page_entry(page, td, 2'd2, 1));
    debug_write(2 * page_bank + 1, page_index, page_entry(page, td, 2'd2, 1));
    issue_and_wait(2, make_addr(page, 12'h200), td, qpn, 13'd16, 1'b0, OUT_RETRY0, OUT_ALLOW, "page in both ways", id);
    wait_lanes_idle(500);

    // QP parity error
    debug_write(8 + qpn[1:0], qpn[9:2], qp_entry(qpn, td ^ 16'h0001, 0));
    walks = page_walks(page);
    issue_and_wait(3, make_addr(page, 12'h300), td, qpn, 13'd16, 1'b0, OUT_RETRY0, OUT_ALLOW, "QP parity error", id);
    wait_lanes_idle(500);
    if (page_walks(page) != walks) fail("a QP parity error made its page walk");
    rd(A_PARITY, parity_after);
    if (parity_after < parity_before + 3)
      fail($sformatf("PARITY_COUNT went from %0d to %0d over three planted errors", parity_before, parity_after));
  endtask

  task automatic run_random();
    bit traffic_done;
    bring_up(1);
    idle_noise = 1;
    build_random_pools();
    for (int lane = 0; lane < LANES; lane++) begin
      gap_percent[lane] = 25 + 10 * lane;
      gen_mode[lane] = 2;
      gen_left[lane] = 1500;
    end
    retry_delay_min = 0;
    retry_delay_max = 24;
    traffic_done = 0;

    fork
      begin
        wait_lanes_idle(150000);
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          clk_wait(rnd_range(100, 400));
          if (traffic_done) break;
          case (rnd(4))
            0: begin
              check_counter_live(A_ALLOW, count_allow, "ALLOW_COUNT");
              check_counter_live(A_DENY, count_deny, "DENY_COUNT");
              check_counter_live(A_RETRY, count_retry, "RETRY_COUNT");
            end
            1: begin
              bit found;
              pop_log_entry(found);
            end
            default: random_invalidation();
          endcase
        end
      end
    join
    clk_wait(20);
    check_counters_exact("after random traffic");
    idle_noise = 0;
    parity_cases();
    clk_wait(20);
    check_counters_exact("after parity cases");
    drain_log();
    begin
      logic [31:0] dropped;
      rd(A_LOG_DROP, dropped);
      if (longint'(dropped) + log_entries_read != count_deny)
        fail($sformatf("%0d denies, but %0d logged and %0d dropped", count_deny, log_entries_read, dropped));
    end
    $display("random: %0d requests, %0d allow, %0d deny, %0d retry, %0d walks, %0d log entries",
             reqs.size(), count_allow, count_deny, count_retry, count_walks, log_entries_read);
  endtask

  // REFERENCE MODEL VECTORS
  logic [63:0]  vector_tables [0:8191];
  logic [127:0] vector_requests [0:8191];
  logic [7:0]   vector_expected [0:8191];

  task automatic run_refmodel();
    int table_count;
    int request_count;
    int first_id;
    for (int slot = 0; slot < 8192; slot++) begin
      vector_tables[slot] = '1;
      vector_requests[slot] = '1;
      vector_expected[slot] = '1;
    end
    $readmemh("tests/cases/ref_tables.hex", vector_tables);
    $readmemh("tests/cases/ref_requests.hex", vector_requests);
    $readmemh("tests/cases/ref_expected.hex", vector_expected);
    qp_table.delete();
    page_table.delete();
    table_count = 0;
    while (table_count < 8192 && vector_tables[table_count] !== 64'hFFFF_FFFF_FFFF_FFFF) begin
      logic [63:0] word;
      word = vector_tables[table_count];
      if (word[63]) qp_table[int'(word[62:39])] = word[38:23];
      else page_table[longint'(word[62:23])] = {word[22:7], word[6:5]};
      table_count++;
    end
    request_count = 0;
    while (request_count < 8192 && vector_requests[request_count] !== '1) request_count++;
    if (request_count == 0 || table_count == 0) begin
      fail("no reference-model vectors could be read from tests/cases");
      return;
    end

    bring_up(1);
    for (int lane = 0; lane < LANES; lane++) gap_percent[lane] = 20;
    retry_delay_min = 1;
    retry_delay_max = 30;
    first_id = reqs.size();
    for (int slot = 0; slot < request_count; slot++) begin
      logic [127:0] word;
      int id;
      word = vector_requests[slot];
      if (vector_expected[slot][7]) fail($sformatf("expected verdict %0d missing or malformed", slot));
      id = new_request(int'(word[115:114]), word[59:8], word[99:84], word[83:60], word[112:100], word[113]);
      reqs[id].tag = word[7:0];
      reqs[id].expected = vector_expected[slot];
    end

    // each lane keeps at most four vectors unfinished, in file order
    begin
      int next_id [LANES];
      int open_ids [LANES][$];
      bit more;
      for (int lane = 0; lane < LANES; lane++) next_id[lane] = first_id;
      more = 1;
      while (more && cycle < watchdog_cycles) begin
        more = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int slot = open_ids[lane].size() - 1; slot >= 0; slot--) begin
            if (reqs[open_ids[lane][slot]].done) open_ids[lane].delete(slot);
          end
          while (open_ids[lane].size() < 4 && next_id[lane] < reqs.size()) begin
            if (reqs[next_id[lane]].lane == lane) begin
              open_ids[lane].push_back(next_id[lane]);
              queue_request(next_id[lane], cycle);
            end
            next_id[lane]++;
          end
          if (open_ids[lane].size() > 0 || next_id[lane] < reqs.size()) more = 1;
        end
        clk_wait(1);
      end
    end
    wait_done(first_id, reqs.size() - 1, 5000, "reference vectors");
    $display("refmodel: %0d table entries, %0d requests compared", table_count, request_count);
  endtask

  // INVALIDATION RUN
  logic [23:0] home_qp [LANES];

  task automatic lock_under_stream();
    logic [39:0] page;
    longint ack;
    int marker;
    bit denied;
    for (int lane = 0; lane < LANES; lane++) build_warm_set(lane, lane, lane, 8, 2, lane_td(lane));
    warm_up(LANES, "invalidation warm-up");
    for (int lane = 0; lane < LANES; lane++) home_qp[lane] = warm_qps[lane][0];
    page = warm_pages[0][0];
    warm_pages[0] = '{page};

    // lane 0 asks for the page every cycle while the other three stream hits
    retry_delay_min = 0;
    retry_delay_max = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      gen_mode[lane] = 1;
      gen_left[lane] = 1 << 30;
    end
    clk_wait(100);
    lock_page_checked(page, 400, ack);
    $display("lock under four streaming lanes acknowledged within %0d cycles", ack);
    page_table[longint'(page)] = {lane_td(1), 2'd2};
    clk_wait(200);
    marker = reqs.size();
    fw_unlock(0, page);
    clk_wait(300);
    stop_traffic();
    wait_lanes_idle(3000);
    denied = 0;
    for (int id = marker; id < reqs.size(); id++) begin
      if (reqs[id].lane == 0 && reqs[id].final_outcome == OUT_DENY0) denied = 1;
    end
    if (!denied) fail("after the owner change no request of lane 0 was denied");
    retry_delay_min = 1;
    retry_delay_max = 8;
  endtask

  // A fill in flight when the lock lands must be dropped, so the new owner is seen after the unlock.
  task automatic fill_against_lock(bit is_qp, bit high_key);
    logic [39:0] page;
    logic [23:0] qpn;
    longint ack;
    bit locked;
    int id;
    page = fresh_page(1, lane_td(0), 2'd2);
    qpn = is_qp ? fresh_qp(2, lane_td(0)) : home_qp[0];

    // a key of mostly ones shows a key bit that the tracker's fill compare loses
    if (high_key && is_qp) begin
      qp_table.delete(int'(qpn));
      qpn = make_qpn(2, 255 - rnd(2), 14'h3FFF ^ 14'(rnd(4)));
      qp_table[int'(qpn)] = lane_td(0);
    end else if (high_key) begin
      page_table.delete(longint'(page));
      page = make_page(1, 255 - rnd(2), 30'h3FFF_FFFF ^ 30'(rnd(4)));
      page_table[longint'(page)] = {lane_td(0), 2'd2};
    end
    walk_hold = 1;
    id = issue(0, make_addr(page, 12'h010), lane_td(0), qpn, 13'd32, 1'b0);
    while ((is_qp ? qp_walks(qpn) : page_walks(page)) == 0 && cycle < watchdog_cycles) clk_wait(1);
    fork
      fw_lock(is_qp, is_qp ? {16'd0, qpn} : page, 2000, locked, ack);
      begin
        clk_wait(150);
        wr_refused(A_CMD, CMD_LOCK_PAGE, "CMD while CMD_BUSY");
        expect_reg(A_STATUS, 32'h1 << S_CMD_BUSY, 32'h1 << S_CMD_BUSY, "lock waits for the fill in flight");
        walk_hold = 0;
      end
    join
    if (!locked) fail("lock with a fill in flight was refused");
    if (is_qp) qp_table[int'(qpn)] = lane_td(2);
    else page_table[longint'(page)] = {lane_td(2), 2'd2};
    clk_wait(50);
    fw_unlock(is_qp, is_qp ? {16'd0, qpn} : page);
    wait_done(id, id, 3000, "fill against lock");
    if (reqs[id].final_outcome != OUT_DENY0)
      fail($sformatf("%s: ended %s after the owner change, a stale fill was installed", describe(id),
                     outcome_name(reqs[id].final_outcome)));
  endtask

  // Cases from the invalidation models. The lock edge is not visible, so traffic is placed against the
  // start of the CMD transfer, offset by where the first retry with cause 1 was seen under streaming traffic.
  longint lock_offset;

  task automatic wait_command_start(longint marker);
    while (command_start_cycle == marker && cycle < watchdog_cycles) clk_wait(1);
  endtask

  task automatic allows_in_flight(int iterations);
    logic [39:0] page;
    longint ack;
    int id;
    lock_offset = -1;
    for (int round = 0; round < iterations; round++) begin
      page = fresh_page(2, lane_td(0), 2'd2);
      issue_and_wait(0, make_addr(page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW,
                     "allows in flight warm-up", id);
      retry_delay_min = 0;
      retry_delay_max = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        warm_pages[lane] = '{page};
        warm_qps[lane] = '{home_qp[0]};
        warm_td[lane] = lane_td(0);
        watch_retry_seen[lane] = 0;
        gen_mode[lane] = 1;
        gen_left[lane] = 1 << 30;
      end
      watch_page = page;
      watch_first_accept = -1;
      watch_armed = 1;
      clk_wait(20 + round);
      lock_page_checked(page, 400, ack);
      clk_wait(40);
      watch_armed = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!watch_retry_seen[lane]) fail($sformatf("lane %0d saw no retry with cause 1 for a locked page", lane));
      end
      if (watch_first_accept >= 0 && (lock_offset < 0 || watch_first_accept - command_start_cycle < lock_offset))
        lock_offset = watch_first_accept - command_start_cycle;
      stop_traffic();
      fw_unlock(0, page);
      wait_lanes_idle(3000);
    end
    retry_delay_min = 1;
    retry_delay_max = 8;
    $display("first retry with cause 1 accepted %0d cycles after the CMD transfer began", lock_offset);
    if (lock_offset < 0) lock_offset = 30;
  endtask

  task automatic miss_before_lock();
    logic [15:0] owner;
    logic [15:0] buyer;
    owner = lane_td(0);
    buyer = lane_td(1);
    walk_latency_min = 40;
    walk_latency_max = 40;
    for (int offset = -10; offset <= 3; offset++) begin
      logic [39:0] page;
      longint marker;
      longint ack;
      bit locked;
      int id;
      int walks;
      page = fresh_page(1, owner, 2'd2);
      id = new_request(0, make_addr(page, 12'h0), owner, home_qp[0], 13'd8, 1'b0);
      reqs[id].once = 1;
      marker = command_start_cycle;
      fork
        fw_lock(0, page, 2000, locked, ack);
        begin
          wait_command_start(marker);
          queue_request(id, command_start_cycle + lock_offset + offset - 1);
        end
      join
      if (!locked) fail("lock refused in the miss-before-lock case");
      if (page_walks(page) > 0 && !fill_edge_by_key.exists(longint'(page)))
        fail($sformatf("CMD_DONE with the walk for page 0x%010h still open (offset %0d)", page, offset));
      wait_done(id, id, 500, "miss before lock");
      walks = page_walks(page);
      page_table[longint'(page)] = {buyer, 2'd2};
      fw_unlock(0, page);
      issue_and_wait(0, make_addr(page, 12'h0), owner, home_qp[0], 13'd8, 1'b0, OUT_RETRY0, OUT_DENY0,
                     "old owner after the unlock", id);
      if (page_walks(page) != walks + 1)
        fail($sformatf("page 0x%010h walked %0d times after the unlock, expected 1", page, page_walks(page) - walks));
    end
    walk_latency_min = 5;
    walk_latency_max = 40;
  endtask

  task automatic fill_before_lock();
    logic [15:0] owner;
    logic [15:0] buyer;
    owner = lane_td(0);
    buyer = lane_td(1);
    walk_fill_gap_percent = 0;
    walk_latency_max = 5;
    for (int offset = -8; offset <= 2; offset++) begin
      logic [39:0] page;
      logic [31:0] walk_register;
      longint marker;
      longint ack;
      bit locked;
      int id;
      int walks;
      page = fresh_page(1, owner, 2'd2);
      walk_hold = 1;
      issue_once(0, make_addr(page, 12'h0), owner, home_qp[0], 13'd8, 1'b0, OUT_RETRY0, "fill before lock", id);
      while (page_walks(page) == 0 && cycle < watchdog_cycles) clk_wait(1);
      marker = command_start_cycle;
      fork
        fw_lock(0, page, 2000, locked, ack);
        begin
          wait_command_start(marker);
          while (cycle < command_start_cycle + lock_offset + 4 + offset - 2) clk_wait(1);
          walk_hold = 0;
        end
      join
      if (!locked) fail("lock refused in the fill-before-lock case");
      issue_once(0, make_addr(page, 12'h0), owner, home_qp[0], 13'd8, 1'b0, OUT_RETRY1, "locked after a fill", id);
      page_table[longint'(page)] = {buyer, 2'd2};
      rd(A_WALK, walk_register);
      walks = page_walks(page);
      fw_unlock(0, page);
      issue_and_wait(0, make_addr(page, 12'h0), owner, home_qp[0], 13'd8, 1'b0, OUT_RETRY0, OUT_DENY0,
                     "old owner after the unlock", id);
      issue_and_wait(1, make_addr(page, 12'h0), buyer, home_qp[1], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                     "new owner after the unlock", id);
      if (page_walks(page) != walks + 1)
        fail($sformatf("page 0x%010h walked %0d times after the unlock, expected 1", page, page_walks(page) - walks));
      expect_reg(A_WALK, 32'hFFFF_FFFF, walk_register + 1, "WALK_COUNT after the unlock");
    end
    walk_fill_gap_percent = 20;
    walk_latency_max = 40;
  endtask

  task automatic other_page_in_drain();
    logic [39:0] page;
    logic [39:0] other;
    logic [31:0] status;
    longint marker;
    longint fill_edge;
    int id;
    int index;
    index = fresh_index(0, 3);
    page = make_page(3, index, 30'(rnd(1 << 30)));
    other = make_page(3, index, page[39:10] + 30'd1);
    page_table[longint'(page)] = {lane_td(0), 2'd2};
    page_table[longint'(other)] = {lane_td(1), 2'd2};
    walk_hold = 1;
    issue_once(1, make_addr(other, 12'h0), lane_td(1), home_qp[1], 13'd8, 1'b0, OUT_RETRY0, "other page miss", id);
    while (page_walks(other) == 0 && cycle < watchdog_cycles) clk_wait(1);

    wr(A_KEY_LO, page[31:0]);
    wr(A_KEY_HI, {24'd0, page[39:32]});
    set_key_state(0, page, KEY_UNSURE);
    marker = command_start_cycle;
    fill_edge = -1;
    fork
      begin
        wr(A_CMD, CMD_LOCK_PAGE);
        forever begin
          rd(A_STATUS, status);
          if (status[S_CMD_DONE] && !fill_edge_by_key.exists(longint'(other)))
            fail("CMD_DONE set before the fill of the other page in the set was taken");
          if (!status[S_CMD_BUSY] || cycle > watchdog_cycles - 100) break;
        end
      end
      begin
        wait_command_start(marker);
        while (cycle < command_start_cycle + lock_offset + 4 + 30) clk_wait(1);
        walk_hold = 0;
        while (!fill_edge_by_key.exists(longint'(other)) && cycle < watchdog_cycles) clk_wait(1);
        fill_edge = fill_edge_by_key[longint'(other)];
        while (cycle < fill_edge + 5) clk_wait(1);
        rd(A_STATUS, status);
        if (!status[S_CMD_DONE]) fail("CMD_DONE not set 5 cycles after the last snapshot fill");
      end
    join
    set_key_state(0, page, KEY_LOCKED);
    wr(A_STATUS, 32'h1 << S_CMD_DONE);
    issue_and_wait(1, make_addr(other, 12'h0), lane_td(1), home_qp[1], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                   "other page after the drain", id);
    if (page_walks(other) != 1) fail($sformatf("other page walked %0d times", page_walks(other)));
    fw_unlock(0, page);
  endtask

  task automatic purge_clears_set();
    logic [39:0] page;
    logic [39:0] other;
    logic [31:0] walk_register;
    longint ack;
    int id;
    int index;
    index = fresh_index(0, 0);
    page = make_page(0, index, 30'(rnd(1 << 30)));
    other = make_page(0, index, page[39:10] + 30'd5);
    page_table[longint'(page)] = {lane_td(0), 2'd2};
    page_table[longint'(other)] = {lane_td(0), 2'd2};
    issue_and_wait(0, make_addr(page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
    issue_and_wait(0, make_addr(other, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
    issue_and_wait(0, make_addr(other, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                   "both pages cached", id);
    lock_page_checked(page, 400, ack);

    // both ways of the purged set hold the all-zero word
    for (int way = 0; way < 2; way++) begin
      logic [63:0] word;
      debug_read(way, index, word);
      if (word !== 64'd0) begin
        fail($sformatf("purged way %0d at index %0d reads %h, not zero", way, index, word));
      end
    end

    rd(A_WALK, walk_register);
    issue_and_wait(2, make_addr(other, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_RETRY0, OUT_ALLOW,
                   "other page after the purge", id);
    expect_reg(A_WALK, 32'hFFFF_FFFF, walk_register + 1, "WALK_COUNT after the purge");
    fw_unlock(0, page);
  endtask

  // A retry whose set read falls next to the fill write must merge, not walk again.
  task automatic read_racing_fill();
    logic [63:0] way_words [2];
    walk_fill_gap_percent = 0;
    walk_latency_min = 5;
    walk_latency_max = 5;
    for (int offset = -3; offset <= 8; offset++) begin
      logic [39:0] page;
      logic [31:0] walk_register;
      logic [31:0] parity_register;
      longint release_cycle;
      int id;
      page = fresh_page(0, lane_td(0), 2'd2);
      rd(A_WALK, walk_register);
      rd(A_PARITY, parity_register);
      walk_hold = 1;
      issue_once(0, make_addr(page, 12'h020), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_RETRY0, "read racing a fill", id);
      while (page_walks(page) == 0 && cycle < watchdog_cycles) clk_wait(1);
      wait_lanes_idle(500);

      // the fill is taken at edge release + 2 and lane 1 is accepted at that edge plus the offset
      release_cycle = cycle + 6;
      id = new_request(1, make_addr(page, 12'h040), lane_td(0), home_qp[0], 13'd8, 1'b1);
      queue_request(id, release_cycle + 1 + offset);
      while (cycle < release_cycle) clk_wait(1);
      walk_hold = 0;
      wait_done(id, id, 2000, "read racing a fill");
      if (fill_edge_by_key[longint'(page)] != release_cycle + 2)
        fail($sformatf("fill taken at edge %0d, planned %0d", fill_edge_by_key[longint'(page)], release_cycle + 2));
      if (page_walks(page) != 1)
        fail($sformatf("page 0x%010h walked %0d times with a read %0d cycles from its fill", page, page_walks(page), offset));
      expect_reg(A_WALK, 32'hFFFF_FFFF, walk_register + 1, "WALK_COUNT with a read racing a fill");
      expect_reg(A_PARITY, 32'hFFFF_FFFF, parity_register, "PARITY_COUNT with a read racing a fill");
      issue_and_wait(2, make_addr(page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                     "page after a read racing its fill", id);
      debug_read(2 * page[1:0], page[9:2], way_words[0]);
      debug_read(2 * page[1:0] + 1, page[9:2], way_words[1]);
      if (way_words[0][63] && way_words[1][63] && way_words[0][62:33] == page[39:10] && way_words[1][62:33] == page[39:10])
        fail($sformatf("page 0x%010h held in both ways after a read %0d cycles from its fill", page, offset));
    end
    walk_fill_gap_percent = 20;
    walk_latency_min = 5;
    walk_latency_max = 40;
  endtask

  task automatic tracker_full();
    logic [39:0] pages [$];
    logic [23:0] qps [$];
    longint ack;
    bit locked;
    int id;
    for (int count = 0; count < TRACKER_PAGES; count++) begin
      pages.push_back(fresh_page(3, lane_td(3), 2'd2));
      lock_page_checked(pages[count], 400, ack);
      if (count == 7) begin
        fw_lock(0, pages[3], 400, locked, ack);
        if (locked) fail("a second lock of a locked page was acknowledged");
      end
    end
    pages.push_back(fresh_page(3, lane_td(3), 2'd2));
    fw_lock(0, pages[TRACKER_PAGES], 400, locked, ack);
    if (locked) fail($sformatf("page lock %0d acknowledged with the tracker full", TRACKER_PAGES + 1));
    issue_and_wait(3, make_addr(pages[TRACKER_PAGES], 12'h0), lane_td(3), home_qp[3], 13'd8, 1'b0, -1, OUT_ALLOW,
                   "page whose lock was refused", id);
    issue_once(3, make_addr(pages[5], 12'h0), lane_td(3), home_qp[3], 13'd8, 1'b0, OUT_RETRY1,
               "page locked in a full tracker", id);
    for (int count = 0; count < 5; count++) begin
      qps.push_back(fresh_qp(count % 4, lane_td(3)));
      fw_lock(1, {16'd0, qps[count]}, 400, locked, ack);
      if (count < 4 && !locked) fail($sformatf("QP lock %0d refused", count));
      if (count == 4 && locked) fail("a fifth QP lock was acknowledged");
    end
    expect_reg(A_TRACKER, 32'h0000_073F, 32'h0000_0400 | TRACKER_PAGES, "full tracker");
    fw_unlock(0, pages[0]);
    lock_page_checked(pages[TRACKER_PAGES], 400, ack);
    for (int count = 1; count <= TRACKER_PAGES; count++) fw_unlock(0, pages[count]);
    for (int count = 0; count < 4; count++) fw_unlock(1, {16'd0, qps[count]});
    fw_unlock(1, {16'd0, qps[4]});
    expect_reg(A_TRACKER, 32'h0000_073F, 32'h0000_0000, "empty tracker");
  endtask

  // The purged word is all zero, as after the initialisation pass.
  task automatic check_purged_word(int macro, int index);
    logic [63:0] word;
    debug_read(macro, index, word);
    if (word !== 64'd0) begin
      fail($sformatf("purged macro %0d index %0d reads %h, not zero", macro, index, word));
    end
  endtask

  // A QP purge leaves the page set of the same bank and index alone.
  task automatic check_page_kept(int bank, int index, logic [39:0] page);
    logic [63:0] way0;
    logic [63:0] way1;
    bit kept;
    debug_read(2 * bank, index, way0);
    debug_read(2 * bank + 1, index, way1);
    kept = (way0[63] && way0[62:33] == page[39:10]) || (way1[63] && way1[62:33] == page[39:10]);
    if (!kept) begin
      fail($sformatf("page %h at bank %0d index %0d lost by a QP purge", page, bank, index));
    end
  endtask

  // A locked key must be purged from whichever bank holds it, so the first access after the unlock walks.
  task automatic purge_each_bank();
    logic [39:0] qp_page;
    longint ack;
    int id;
    qp_page = fresh_page(2, lane_td(0), 2'd2);
    issue_and_wait(0, make_addr(qp_page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
    for (int bank = 0; bank < 4; bank++) begin
      logic [39:0] page;
      logic [23:0] qpn;
      logic [23:0] neighbour_qp;
      logic [39:0] neighbour_page;
      logic [39:0] second_page;
      int index;

      // a QP and a page at the same bank and index as the locked key, which no purge may touch
      index = fresh_index(0, bank);
      page = make_page(bank, index, 30'(rnd(1 << 30)));
      page_table[longint'(page)] = {lane_td(0), 2'd2};
      qp_index_used[bank][index] = 1;
      neighbour_qp = make_qpn(bank, index, 14'(rnd(1 << 14)));
      qp_table[int'(neighbour_qp)] = lane_td(0);
      issue_and_wait(0, make_addr(qp_page, 12'h0), lane_td(0), neighbour_qp, 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
      issue_and_wait(0, make_addr(page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
      lock_page_checked(page, 400, ack);
      check_purged_word(2 * bank, index);
      check_purged_word(2 * bank + 1, index);
      issue_and_wait(1, make_addr(qp_page, 12'h0), lane_td(0), neighbour_qp, 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                     $sformatf("QP beside a page purged in bank %0d", bank), id);
      page_table[longint'(page)] = {lane_td(2), 2'd2};
      fw_unlock(0, page);
      issue_and_wait(0, make_addr(page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_RETRY0, OUT_DENY0,
                     $sformatf("page in bank %0d after its owner changed", bank), id);

      // A stray page write during the QP purge would reuse the page bank's last address and write data,
      // so both ways of the set are filled last. Replaying the second fill then clears the first page.
      index = fresh_index(1, bank);
      while (page_index_used[bank][index]) index = fresh_index(1, bank);
      qpn = make_qpn(bank, index, 14'(rnd(1 << 14)));
      qp_table[int'(qpn)] = lane_td(0);
      page_index_used[bank][index] = 1;
      neighbour_page = make_page(bank, index, 30'(rnd(1 << 30)));
      second_page = neighbour_page ^ (40'(rnd_range(1, (1 << 30) - 1)) << 10);
      page_table[longint'(neighbour_page)] = {lane_td(0), 2'd2};
      page_table[longint'(second_page)] = {lane_td(0), 2'd2};
      issue_and_wait(0, make_addr(qp_page, 12'h0), lane_td(0), qpn, 13'd8, 1'b0, -1, OUT_ALLOW, "purge warm-up", id);
      issue_and_wait(0, make_addr(neighbour_page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW,
                     "purge warm-up", id);
      issue_and_wait(0, make_addr(second_page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, -1, OUT_ALLOW,
                     "purge warm-up", id);
      lock_qp_checked(qpn, 400, ack);
      check_purged_word(8 + bank, index);
      check_page_kept(bank, index, neighbour_page);
      check_page_kept(bank, index, second_page);
      issue_and_wait(1, make_addr(neighbour_page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                     $sformatf("page beside a QP purged in bank %0d", bank), id);
      issue_and_wait(1, make_addr(second_page, 12'h0), lane_td(0), home_qp[0], 13'd8, 1'b0, OUT_ALLOW, OUT_ALLOW,
                     $sformatf("second page beside a QP purged in bank %0d", bank), id);
      qp_table[int'(qpn)] = lane_td(2);
      fw_unlock(1, {16'd0, qpn});
      issue_and_wait(0, make_addr(qp_page, 12'h0), lane_td(0), qpn, 13'd8, 1'b0, OUT_RETRY0, OUT_DENY0,
                     $sformatf("QP in bank %0d after its binding changed", bank), id);
    end
  endtask

  task automatic run_invalidation();
    bring_up(1);
    lock_under_stream();
    allows_in_flight(6);
    fill_against_lock(0, 0);
    fill_against_lock(1, 0);
    fill_against_lock(0, 1);
    fill_against_lock(1, 1);
    miss_before_lock();
    fill_before_lock();
    other_page_in_drain();
    purge_clears_set();
    purge_each_bank();
    read_racing_fill();
    tracker_full();
  endtask

  // REGISTERS RUN
  task automatic run_registers();
    int id;
    start_clocks();
    wait_init("initialisation after reset");

    // reset values
    expect_reg(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after reset");
    expect_reg(A_STATUS, 32'hFFFF_FFFF, 32'h0000_0081, "STATUS after reset");
    expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'd0, "CMD_KEY_LO after reset");
    expect_reg(A_KEY_HI, 32'hFFFF_FFFF, 32'd0, "CMD_KEY_HI after reset");
    expect_reg(A_TRACKER, 32'hFFFF_FFFF, 32'd0, "TRACKER_STATUS after reset");
    expect_reg(A_MBIST_RESULT, 32'hFFFF_FFFF, 32'd0, "MBIST_RESULT after reset");
    for (int address = A_ALLOW; address <= A_PARITY; address += 4)
      expect_reg(12'(address), 32'hFFFF_FFFF, 32'd0, "counter after reset");
    expect_reg(A_LOG_STATUS, 32'hFFFF_FFFF, 32'd0, "LOG_STATUS after reset");
    expect_reg(A_LOG_DROP, 32'hFFFF_FFFF, 32'd0, "LOG_DROP_COUNT after reset");
    expect_reg(A_DEBUG_WLO, 32'hFFFF_FFFF, 32'd0, "DEBUG_WDATA_LO after reset");
    expect_reg(A_DEBUG_WHI, 32'hFFFF_FFFF, 32'd0, "DEBUG_WDATA_HI after reset");
    expect_reg(A_DEBUG_RLO, 32'hFFFF_FFFF, 32'd0, "DEBUG_RDATA_LO after reset");
    expect_reg(A_DEBUG_RHI, 32'hFFFF_FFFF, 32'd0, "DEBUG_RDATA_HI after reset");
    expect_reg(A_BRIDGE, 32'hFFFF_FFFE, 32'd0, "BRIDGE_STATUS after reset");
    if (apb_irq !== 1'b0) fail("apb_irq high after reset");

    // access types
    wr(A_ID, 32'h1234_5678);
    expect_reg(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    wr_refused(A_CTRL, 32'h0000_000F, "ENABLE while RESET_FLAG");
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a refused enable");
    wr(A_CTRL, 32'hFFFF_FFFE);
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0000_000E, "CTRL read back");
    wr(A_CTRL, 32'd0);
    wr(A_KEY_LO, 32'hA5C3_5A3C);
    expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "CMD_KEY_LO read back");
    wr(A_KEY_HI, 32'hFFFF_FFFF);
    expect_reg(A_KEY_HI, 32'hFFFF_FFFF, 32'h0000_00FF, "CMD_KEY_HI read back");
    expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "CMD_KEY_LO read again");
    expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "CMD_KEY_LO read a third time");
    expect_reg(A_KEY_HI, 32'hFFFF_FFFF, 32'h0000_00FF, "CMD_KEY_HI read again");
    wr(A_KEY_HI, 32'd0);
    wr(A_KEY_LO, 32'd0);
    wr(A_DEBUG_WLO, 32'h0F1E_2D3C);
    wr(A_DEBUG_WHI, 32'h4B5A_6978);
    expect_reg(A_DEBUG_WLO, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "DEBUG_WDATA_LO read back");
    expect_reg(A_DEBUG_WHI, 32'hFFFF_FFFF, 32'h4B5A_6978, "DEBUG_WDATA_HI read back");
    expect_reg(A_DEBUG_WLO, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "DEBUG_WDATA_LO read again");
    expect_reg(A_DEBUG_WHI, 32'hFFFF_FFFF, 32'h4B5A_6978, "DEBUG_WDATA_HI read again");
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0000_0000, "CTRL read between");
    expect_reg(A_DEBUG_WLO, 32'hFFFF_FFFF, 32'h0F1E_2D3C, "DEBUG_WDATA_LO read a third time");
    wr(A_STATUS, 32'hFFFF_FFFF);
    expect_reg(A_STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after clearing every W1C bit");
    wr(A_TRACKER, 32'hFFFF_FFFF);
    wr(A_MBIST_RESULT, 32'hFFFF_FFFF);
    wr(A_LOG_STATUS, 32'hFFFF_FFFF);
    wr(A_DEBUG_RLO, 32'hFFFF_FFFF);
    expect_reg(A_TRACKER, 32'hFFFF_FFFF, 32'd0, "TRACKER_STATUS after a write");
    expect_reg(A_MBIST_RESULT, 32'hFFFF_FFFF, 32'd0, "MBIST_RESULT after a write");
    expect_reg(A_DEBUG_RLO, 32'hFFFF_FFFF, 32'd0, "DEBUG_RDATA_LO after a write");
    wr(A_BRIDGE, 32'h1);
    expect_reg(A_BRIDGE, 32'hFFFF_FFFF, 32'd0, "BRIDGE_STATUS after W1C");
    expect_reg(A_CMD, 32'hFFFF_FFFF, 32'd0, "CMD read");
    expect_reg(A_MBIST_CTRL, 32'hFFFF_FFFF, 32'd0, "MBIST_CTRL read");
    expect_reg(A_LOG_POP, 32'hFFFF_FFFF, 32'd0, "LOG_POP read");
    expect_reg(A_DEBUG_CTRL, 32'hFFFF_FFFF, 32'd0, "DEBUG_CTRL read");
    for (int word = 0; word < 5; word++) expect_reg(A_LOG_WORD0 + 12'(4 * word), 32'hFFFF_FFFF, 32'd0, "empty log word");
    wr_refused(A_CMD, 32'h5, "CMD op outside 1 to 4");
    wr_refused(A_CMD, 32'h0, "CMD op outside 1 to 4");
    wr_refused(A_DEBUG_CTRL, 32'h0000_000C, "debug access to macro 12");
    wr_refused(A_DEBUG_CTRL, 32'h0001_000F, "debug access to macro 15");
    expect_reg(A_STATUS, 32'h0000_0070, 32'd0, "STATUS after refused commands");

    // unmapped addresses
    begin
      logic [11:0] holes [10];
      holes = '{12'h00C, 12'h028, 12'h02C, 12'h064, 12'h06C, 12'h084, 12'h100, 12'h800, 12'hFEC, 12'hFFC};
      foreach (holes[slot]) begin
        rd_refused(holes[slot], "unmapped");
        wr_refused(holes[slot], 32'hFFFF_FFFF, "unmapped");
      end
    end
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after unmapped writes");

    // retries before enable are counted
    for (int lane = 0; lane < LANES; lane++) begin
      issue_once(lane, make_addr(40'h12_3456_7890, 12'h0), 16'h0005, 24'h000123, 13'd64, 1'b0, OUT_RETRY1,
                 "retry before enable", id);
    end
    clk_wait(10);
    expect_reg(A_RETRY, 32'hFFFF_FFFF, 32'd4, "RETRY_COUNT after four retries");
    wr(A_RETRY, 32'd7);
    expect_reg(A_RETRY, 32'hFFFF_FFFF, 32'd0, "RETRY_COUNT after a write");
    count_retry = 0;
    clear_counters();
    for (int address = A_ALLOW; address <= A_PARITY; address += 4)
      expect_reg(12'(address), 32'hFFFF_FFFF, 32'd0, "counter after a write");
    expect_reg(A_LOG_DROP, 32'hFFFF_FFFF, 32'd0, "LOG_DROP_COUNT after a write");
    command_interrupt();
    log_cases();
    debug_cases();
  endtask

  task automatic command_interrupt();
    logic [39:0] page;
    logic [31:0] status;
    page = 40'h00_0ABC_DEF0;
    wr(A_CTRL, 32'h4);
    wr(A_KEY_LO, page[31:0]);
    wr(A_KEY_HI, {24'd0, page[39:32]});
    wr(A_CMD, CMD_LOCK_PAGE);
    wait_status(S_CMD_BUSY, 1'b0, 2000, "lock with CMD_IRQ_EN", status);
    if (!status[S_CMD_DONE]) fail("lock with CMD_IRQ_EN not acknowledged");
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low with CMD_IRQ_EN and CMD_DONE set");
    wr(A_STATUS, 32'h1 << S_CMD_DONE);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high after CMD_DONE was cleared");
    expect_reg(A_TRACKER, 32'h3F, 32'd1, "TRACKER_STATUS with one page locked");
    wr(A_CMD, CMD_UNLOCK_PAGE);
    wait_status(S_CMD_BUSY, 1'b0, 2000, "unlock with CMD_IRQ_EN", status);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b1) fail("apb_irq low after the unlock set CMD_DONE");
    wr(A_CTRL, 32'h0);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high with CMD_IRQ_EN cleared");
    wr(A_STATUS, 32'h1 << S_CMD_DONE);
    expect_reg(A_TRACKER, 32'h3F, 32'd0, "TRACKER_STATUS after the unlock");
  endtask

  // Twenty malformed requests one at a time, then four lanes denied in the same cycles.
  task automatic log_cases();
    logic [31:0] value;
    int id;
    int logged_lanes [4];
    wr(A_STATUS, 32'h1 << S_RESET_FLAG);
    set_enable(1, 32'h2);
    for (int count = 0; count < 20; count++) begin
      int lane;
      lane = count % 4;
      issue_and_wait(lane, make_addr(40'(rnd(32'hFFFF_FFFF)), 12'(rnd(4096))), (count % 5 == 4) ? 16'hFFFF : 16'(rnd(1000)),
                     24'(rnd(1 << 24)), (count % 5 == 4) ? 13'd1 : 13'd0, 1'(rnd(2)), OUT_DENY1, OUT_DENY1, "log fill", id);
      clk_wait(2);
    end
    clk_wait(20);
    if (apb_irq !== 1'b1) fail("apb_irq low with LOG_IRQ_EN set and entries in the log");
    expect_reg(A_LOG_STATUS, 32'h1F, 32'd16, "LOG_STATUS with a full log");
    expect_reg(A_LOG_DROP, 32'hFFFF_FFFF, 32'd4, "LOG_DROP_COUNT after twenty denies");
    expect_reg(A_STATUS, (32'h1 << S_LOG_OVERFLOW) | (32'h1 << S_LOG_NOT_EMPTY), (32'h1 << S_LOG_OVERFLOW) | (32'h1 << S_LOG_NOT_EMPTY),
               "STATUS with a full log");
    expect_reg(A_DENY, 32'hFFFF_FFFF, 32'd20, "DENY_COUNT after twenty denies");

    // the oldest entry comes first
    for (int count = 0; count < 16; count++) begin
      bit found;
      pop_log_entry(found);
      if (!found) fail("log emptied early");
      else if (!denies[count].matched) fail($sformatf("log entry %0d was not the oldest deny", count));
    end
    expect_reg(A_LOG_STATUS, 32'h1F, 32'd0, "LOG_STATUS after sixteen pops");
    clk_wait(40);
    if (apb_irq !== 1'b0) fail("apb_irq still high with an empty log");
    wr(A_STATUS, 32'h1 << S_LOG_OVERFLOW);
    expect_reg(A_STATUS, (32'h1 << S_LOG_OVERFLOW) | (32'h1 << S_LOG_NOT_EMPTY), 32'd0, "STATUS after the log is emptied");
    wr(A_LOG_DROP, 32'd0);
    expect_reg(A_LOG_DROP, 32'hFFFF_FFFF, 32'd0, "LOG_DROP_COUNT after a write");

    // four lanes denied together for four cycles, one logged per cycle and each lane once
    denies.delete();
    for (int count = 0; count < 4; count++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        id = new_request(lane, make_addr(40'h00_0000_1000 + 40'(count), 12'hFFF), lane_td(lane), 24'h000042, 13'd2,
                         1'b0);
        queue_request(id, cycle + 5);
      end
    end
    wait_lanes_idle(500);
    clk_wait(10);
    expect_reg(A_LOG_STATUS, 32'h1F, 32'd4, "log after sixteen simultaneous denies");
    expect_reg(A_LOG_DROP, 32'hFFFF_FFFF, 32'd12, "drops after sixteen simultaneous denies");
    for (int lane = 0; lane < LANES; lane++) logged_lanes[lane] = 0;
    for (int count = 0; count < 4; count++) begin
      bit found;
      pop_log_entry(found);
    end
    foreach (denies[slot]) if (denies[slot].matched) logged_lanes[denies[slot].lane]++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (logged_lanes[lane] != 1) fail($sformatf("lane %0d logged %0d times in four shared cycles", lane, logged_lanes[lane]));
    end
    expect_reg(A_DENY, 32'hFFFF_FFFF, 32'(count_deny), "DENY_COUNT with four denies per cycle");
    wr(A_DENY, 32'd0);
    count_deny = 0;
  endtask

  task automatic debug_cases();
    logic [63:0] patterns [12];
    logic [63:0] word;
    int indexes [12];
    for (int macro = 0; macro < 12; macro++) begin
      debug_read(macro, 5 + 17 * macro, word);
      if (word !== 64'd0) fail($sformatf("macro %0d word %0d reads 0x%016h after initialisation", macro, 5 + 17 * macro, word));
    end
    for (int macro = 0; macro < 12; macro++) begin
      indexes[macro] = rnd(256);
      patterns[macro] = {1'b0, 31'(rnd(32'hFFFF_FFFF)), 32'(rnd(32'hFFFF_FFFF))};
      if (macro >= 8) patterns[macro] = {32'd0, 1'b0, patterns[macro][30:0]};
      debug_write(macro, indexes[macro], patterns[macro]);
    end
    for (int macro = 11; macro >= 0; macro--) begin
      debug_read(macro, indexes[macro], word);
      if (macro >= 8) word[63:32] = 32'd0;
      if (word !== patterns[macro])
        fail($sformatf("macro %0d word %0d reads 0x%016h, written 0x%016h", macro, indexes[macro], word, patterns[macro]));
    end
  endtask

  // MBIST RUN
  task automatic mbist_run_checked(string what, bit irq_enabled);
    logic [31:0] status;
    longint busy_seen_start;
    longint first_accept;
    longint accepted_before;
    wr(A_MBIST_CTRL, 32'h1);
    accepted_before = accepted_total;
    clk_wait(3);
    accepted_before = accepted_total;
    rd(A_STATUS, status);
    if (!status[S_MBIST_BUSY]) fail({what, ": MBIST_BUSY not set after START"});
    wr_refused(A_CMD, CMD_LOCK_PAGE, "CMD during MBIST");
    wr_refused(A_DEBUG_CTRL, 32'h0, "DEBUG_CTRL during MBIST");
    wr_refused(A_MBIST_CTRL, 32'h1, "MBIST_CTRL during MBIST");
    busy_seen_start = apb_start_cycle;
    forever begin
      longint before_read;
      before_read = accepted_total;
      rd(A_STATUS, status);
      if (!status[S_MBIST_BUSY]) break;
      busy_seen_start = apb_start_cycle;
      if (before_read != accepted_before)
        fail($sformatf("%s: %0d requests accepted while MBIST_BUSY was still set", what, before_read - accepted_before));
      accepted_before = before_read;
      if (cycle > watchdog_cycles - 100) break;
    end
    if (status[S_MBIST_FAIL]) fail({what, ": MBIST_FAIL set"});
    if (!status[S_MBIST_DONE]) fail({what, ": MBIST_DONE not set when MBIST_BUSY fell"});
    if (!status[S_INIT_DONE]) fail({what, ": INIT_DONE not set after MBIST"});
    expect_reg(A_MBIST_RESULT, 32'hFFFF_FFFF, 32'd0, {what, ": MBIST_RESULT"});
    if (irq_enabled) begin
      repeat (6) @(posedge pclk);
      if (apb_irq !== 1'b1) fail({what, ": apb_irq low with MBIST_IRQ_EN and MBIST_DONE set"});
    end
    wr(A_STATUS, 32'h1 << S_MBIST_DONE);
    expect_reg(A_STATUS, 32'h1 << S_MBIST_DONE, 32'd0, {what, ": MBIST_DONE after W1C"});
  endtask

  task automatic run_mbist();
    logic [39:0] page;
    longint ack;
    int id;
    bring_up(1);
    for (int lane = 0; lane < LANES; lane++) build_warm_set(lane, lane, (lane + 1) % 4, 8, 2, lane_td(lane));
    warm_up(LANES, "MBIST warm-up");

    // with traffic offered and a lock held across it
    page = warm_pages[2][0];
    lock_page_checked(page, 400, ack);
    set_enable(1, 32'h8);
    for (int lane = 0; lane < LANES; lane++) begin
      gen_mode[lane] = 1;
      gen_left[lane] = 1 << 30;
      gap_percent[lane] = 10;
    end
    clk_wait(50);
    mbist_run_checked("MBIST under traffic", 1);
    repeat (6) @(posedge pclk);
    if (apb_irq !== 1'b0) fail("apb_irq high after MBIST_DONE was cleared");
    expect_reg(A_TRACKER, 32'h3F, 32'd1, "lock held across MBIST");
    clk_wait(300);
    stop_traffic();
    fw_unlock(0, page);
    wait_lanes_idle(5000);
    set_enable(1, 32'h0);

    // a miss outstanding when MBIST starts, its fill arriving during the drain
    walk_hold = 1;
    page = fresh_page(1, lane_td(0), 2'd2);
    id = issue(0, make_addr(page, 12'h0), lane_td(0), warm_qps[0][0], 13'd4, 1'b1);
    while (page_walks(page) == 0 && cycle < watchdog_cycles) clk_wait(1);
    fork
      mbist_run_checked("MBIST with a fill in flight", 0);
      begin
        clk_wait(300);
        walk_hold = 0;
      end
    join
    wait_done(id, id, 3000, "request across MBIST");

    // from idle clocks
    wait_lanes_idle(2000);
    clk_wait(400);
    mbist_run_checked("MBIST from idle clocks", 0);
    warm_up(LANES, "after MBIST");
  endtask

  // RESETS RUN
  task automatic core_reset_pulse(realtime length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic recover_after_core_reset(string what, bit apb_kept);
    logic [31:0] status;
    wait_init(what);
    expect_reg(A_STATUS, 32'h1 << S_RESET_FLAG, 32'h1 << S_RESET_FLAG, {what, ": RESET_FLAG"});
    if (apb_kept) expect_reg(A_BRIDGE, 32'h3, 32'h1, {what, ": CORE_RESET_SEEN"});
    wr_refused(A_CTRL, 32'h1, "ENABLE while RESET_FLAG");
    expect_reg(A_CTRL, 32'hF, 32'h0, {what, ": CTRL after the refused enable"});
    wr(A_BRIDGE, 32'h1);
    wr(A_STATUS, 32'h1 << S_RESET_FLAG);
    set_enable(1, 32'h0);
  endtask

  task automatic run_resets();
    realtime core_min;
    realtime apb_min;
    logic [31:0] value;
    longint verdicts_before;
    core_min = 16 * clk_period > 4 * pclk_period ? 16 * clk_period : 4 * pclk_period;
    apb_min = 4 * clk_period > 4 * pclk_period ? 4 * clk_period : 4 * pclk_period;
    bring_up(1);
    idle_noise = 1;
    build_random_pools();
    for (int lane = 0; lane < LANES; lane++) begin
      gen_mode[lane] = 2;
      gen_left[lane] = 1 << 30;
      gap_percent[lane] = 30;
    end
    clk_wait(300);

    // core reset alone in traffic, with requests left offered for the first cycle after initialisation
    core_reset_pulse(core_min);
    recover_after_core_reset("core reset in traffic", 1);
    clk_wait(300);

    // a second core reset during recovery
    core_reset_pulse(core_min);
    wait_init("first of two core resets");
    wr(A_STATUS, 32'h1 << S_RESET_FLAG);
    clk_wait(rnd_range(5, 50));
    core_reset_pulse(core_min);
    recover_after_core_reset("second core reset during recovery", 1);
    clk_wait(200);

    // APB reset alone in traffic and in a transfer
    verdicts_before = count_allow + count_deny + count_retry;
    fork
      begin
        logic [31:0] unused;
        bit error;
        apb_transfer(1, A_KEY_LO, 32'h1357_9BDF, unused, error);
      end
      begin
        clk_wait(15);
        presetn = 1'b0;
        #(apb_min);
        if (apb_irq !== 1'b0) fail("apb_irq high during the APB reset");
        presetn = 1'b1;
      end
    join
    rd(A_ID, value);
    if (value !== ID_VALUE) fail($sformatf("first read after the APB reset gave 0x%08h", value));
    if (count_allow + count_deny + count_retry == verdicts_before) fail("no verdicts during the APB reset");
    expect_reg(A_CTRL, 32'h1, 32'h1, "ENABLE after the APB reset");

    // both resets together
    fork
      begin
        logic [31:0] unused;
        bit error;
        apb_transfer(1, A_KEY_LO, 32'h2468_ACE0, unused, error);
      end
      begin
        clk_wait(10);
        rst_n = 1'b0;
        presetn = 1'b0;
        #(core_min);
        presetn = 1'b1;
        rst_n = 1'b1;
      end
    join
    recover_after_core_reset("both resets together", 0);
    clk_wait(100);

    // APB reset swept over a transfer, one clk cycle at a time
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] earlier;
      logic [31:0] written;
      rd(A_KEY_LO, earlier);
      written = rnd(32'hFFFF_FFFF);
      fork
        begin
          logic [31:0] unused;
          bit error;
          apb_transfer(1, A_KEY_LO, written, unused, error);
        end
        begin
          clk_wait(offset);
          presetn = 1'b0;
          #(apb_min);
          presetn = 1'b1;
        end
      join
      rd(A_KEY_LO, value);
      if (value !== earlier && value !== written)
        fail($sformatf("APB reset %0d cycles into a write left CMD_KEY_LO 0x%08h (was 0x%08h, written 0x%08h)", offset,
                       value, earlier, written));
    end
    expect_reg(A_CTRL, 32'h1, 32'h1, "ENABLE after the APB reset sweep");

    // core reset swept over a write and the reads that follow it, two clk cycles at a time
    for (int offset = 0; offset < 128; offset += 2) begin
      logic [31:0] written;
      written = rnd(32'hFFFF_FFFF);
      fork
        begin
          logic [31:0] data;
          bit error;
          apb_transfer(1, A_KEY_LO, written, data, error);
          apb_transfer(0, A_BRIDGE, 32'd0, data, error);
          if (error || data[31:2] != 30'd0)
            fail($sformatf("BRIDGE_STATUS read 0x%08h with pslverr %0d after a write, core reset %0d cycles in", data,
                           error, offset));
          for (int count = 0; count < 3; count++) begin
            apb_transfer(0, A_ID, 32'd0, data, error);
            if (!error && data !== ID_VALUE)
              fail($sformatf("ID read 0x%08h without pslverr around a core reset %0d cycles into a write", data, offset));
          end
        end
        begin
          clk_wait(offset);
          core_reset_pulse(core_min);
        end
      join
      wait_init("core reset sweep");
      rd(A_KEY_LO, value);
      if (value !== 32'd0 && value !== written)
        fail($sformatf("core reset %0d cycles into a write left CMD_KEY_LO 0x%08h", offset, value));
      expect_reg(A_BRIDGE, 32'h3, 32'h1, "CORE_RESET_SEEN in the core reset sweep");
      wr(A_BRIDGE, 32'h1);
    end
    recover_after_core_reset("after the core reset sweep", 0);
    clk_wait(100);
    stop_traffic();
    wait_lanes_idle(5000);
  endtask

  // WAKE RUN
  task automatic run_wake();
    int id;
    logic [39:0] page;
    logic [39:0] foreign;
    logic [63:0] word;
    logic [31:0] before_deny;
    logic [31:0] before_log;
    longint ack;
    bring_up(1);
    for (int lane = 0; lane < LANES; lane++) build_warm_set(lane, lane, lane, 4, 2, lane_td(lane));
    foreign = fresh_page(0, lane_td(3), 2'd2);
    warm_up(LANES, "wake warm-up");
    id = issue(0, make_addr(foreign, 12'h0), lane_td(0), warm_qps[0][0], 13'd4, 1'b0);
    wait_done(id, id, 3000, "foreign page warm-up");

    // a request on each lane
    for (int lane = 0; lane < LANES; lane++) begin
      idle_cycles(200);
      hit_bound_armed = 1;
      issue_and_wait(lane, make_addr(warm_pages[lane][1], 12'h080), warm_td[lane], warm_qps[lane][1], 13'd8, 1'b1,
                     OUT_ALLOW, OUT_ALLOW, "request from stopped clocks", id);
      hit_bound_armed = 0;
    end

    // a deny reaching the log and the counters
    rd(A_DENY, before_deny);
    rd(A_LOG_STATUS, before_log);
    idle_cycles(200);
    issue_and_wait(0, make_addr(foreign, 12'h0), lane_td(0), warm_qps[0][0], 13'd4, 1'b0, OUT_DENY0, OUT_DENY0,
                   "deny from stopped clocks", id);
    clk_wait(20);
    expect_reg(A_DENY, 32'hFFFF_FFFF, before_deny + 1, "DENY_COUNT after a deny from stopped clocks");
    expect_reg(A_LOG_STATUS, 32'h1F, before_log + 1, "LOG_STATUS after a deny from stopped clocks");

    // a parity error on each lane
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] parity_before;
      logic [31:0] parity_after;
      page = warm_pages[lane][2];
      rd(A_PARITY, parity_before);
      debug_write(2 * lane, page[9:2], page_entry(page, warm_td[lane], 2'd2, 0));
      debug_write(2 * lane + 1, page[9:2], 64'd0);
      idle_cycles(200);
      issue_and_wait(lane, make_addr(page, 12'h0), warm_td[lane], warm_qps[lane][0], 13'd4, 1'b0, OUT_RETRY0, OUT_ALLOW,
                     "parity error from stopped clocks", id);
      rd(A_PARITY, parity_after);
      if (parity_after == parity_before) fail($sformatf("parity error on lane %0d from stopped clocks not counted", lane));
    end

    // debug read
    debug_write(9, 77, 64'h0000_0000_1234_5678);
    idle_cycles(200);
    debug_read(9, 77, word);
    if (word[31:0] !== 32'h1234_5678) fail($sformatf("debug read from stopped clocks gave 0x%08h", word[31:0]));
    debug_write(9, 77, 64'd0);

    // MBIST start
    idle_cycles(200);
    mbist_run_checked("MBIST from stopped clocks", 0);
    warm_up(LANES, "warm-up after MBIST");

    // a fill
    walk_hold = 1;
    page = fresh_page(2, lane_td(2), 2'd2);
    id = issue(2, make_addr(page, 12'h0), lane_td(2), warm_qps[2][0], 13'd4, 1'b0);
    while (page_walks(page) == 0 && cycle < watchdog_cycles) clk_wait(1);
    reissue_retries = 0;
    wait_lanes_idle(500);
    clk_wait(200);
    walk_hold = 0;
    clk_wait(200);
    reqs[id].must = OUT_ALLOW;
    reissue_retries = 1;
    queue_request(id, cycle);
    wait_done(id, id, 500, "hit after a fill from stopped clocks");

    // a lock command
    idle_cycles(200);
    page = warm_pages[1][0];
    lock_page_checked(page, 400, ack);
    issue_once(1, make_addr(page, 12'h0), lane_td(1), warm_qps[1][0], 13'd4, 1'b0, OUT_RETRY1,
               "locked page from stopped clocks", id);
    fw_unlock(0, page);

    test_mode_cases();
  endtask

  task automatic test_mode_pulse(int length, bit junk_on_apb);
    test_mode = 1'b1;
    for (int count = 0; count < length; count++) begin
      clk_wait(1);
      scan_en = 1'(rnd(2));
      scan_in = 16'(rnd(1 << 16));
      if (junk_on_apb) begin
        apb_psel = 1'(rnd(2));
        apb_penable = 1'(rnd(2));
        apb_pwrite = 1'(rnd(2));
        apb_paddr = 12'(rnd(4096) & 12'h0FC);
        apb_pwdata = rnd(32'hFFFF_FFFF);
      end
    end
    scan_en = 1'b0;
    scan_in = 16'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    clk_wait(1);
    test_mode = 1'b0;
  endtask

  task automatic after_test_mode(string what);
    wait_init(what);
    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL"});
    expect_reg(A_STATUS, 32'h0000_00DE, 32'h0000_0080, {what, ": STATUS"});
    expect_reg(A_TRACKER, 32'hFFFF_FFFF, 32'd0, {what, ": TRACKER_STATUS"});
    expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'd0, {what, ": CMD_KEY_LO"});
    expect_reg(A_KEY_HI, 32'hFFFF_FFFF, 32'd0, {what, ": CMD_KEY_HI"});
    expect_reg(A_DEBUG_WLO, 32'hFFFF_FFFF, 32'd0, {what, ": DEBUG_WDATA_LO"});
    expect_reg(A_MBIST_RESULT, 32'hFFFF_FFFF, 32'd0, {what, ": MBIST_RESULT"});
    wr(A_BRIDGE, 32'h1);
    wr(A_STATUS, 32'h1 << S_RESET_FLAG);
    set_enable(1, 32'h0);
  endtask

  task automatic test_mode_cases();
    logic [39:0] page;
    int id;
    // during an invalidation
    walk_hold = 1;
    page = fresh_page(3, lane_td(3), 2'd2);
    id = issue(3, make_addr(page, 12'h0), lane_td(3), warm_qps[3][0], 13'd4, 1'b0);
    while (page_walks(page) == 0 && cycle < watchdog_cycles) clk_wait(1);
    wr(A_KEY_LO, page[31:0]);
    wr(A_KEY_HI, {24'd0, page[39:32]});
    set_key_state(0, page, KEY_UNSURE);
    wr(A_CMD, CMD_LOCK_PAGE);
    clk_wait(20);
    test_mode_pulse(100, 0);
    walk_hold = 0;
    after_test_mode("test mode during an invalidation");
    warm_up(LANES, "warm-up after test mode");

    // during traffic
    for (int lane = 0; lane < LANES; lane++) begin
      gen_mode[lane] = 1;
      gen_left[lane] = 1 << 30;
    end
    clk_wait(100);
    test_mode_pulse(60, 0);
    after_test_mode("test mode during traffic");
    clk_wait(200);
    stop_traffic();
    wait_lanes_idle(3000);

    // scan junk on the APB side
    for (int count = 0; count < 6; count++) begin
      wr(A_KEY_LO, 32'h0000_0000);
      test_mode_pulse(40 + rnd(40), 1);
      after_test_mode("scan data on the APB side");
    end
  endtask

  // CONFLICTS RUN
  logic [39:0] bank_pages [4][$];
  logic [23:0] bank_qps [4][$];

  task automatic run_conflicts();
    logic [15:0] td;
    int id;
    logic [23:0] unbound;
    logic [39:0] unowned;
    int first_id;
    bring_up(1);
    td = 16'h0042;
    for (int bank = 0; bank < 4; bank++) begin
      build_warm_set(bank, bank, bank, 6, 3, td);
      for (int count = 0; count < 6; count++) bank_pages[bank].push_back(warm_pages[bank][count]);
      for (int count = 0; count < 3; count++) bank_qps[bank].push_back(warm_qps[bank][count]);
    end
    warm_up(LANES, "conflict warm-up");

    // every lane subset of two or more, sharing the page bank, the QP bank or both
    for (int subset = 3; subset < 16; subset++) begin
      if ($countones(subset) < 2) continue;
      for (int sharing = 1; sharing <= 3; sharing++) begin
        int page_bank;
        int qp_bank;
        page_bank = rnd(4);
        qp_bank = rnd(4);
        for (int lane = 0; lane < LANES; lane++) begin
          warm_td[lane] = td;
          warm_pages[lane] = (sharing[0] || !subset[lane]) ? bank_pages[subset[lane] ? page_bank : lane] : bank_pages[lane];
          warm_qps[lane] = (sharing[1] || !subset[lane]) ? bank_qps[subset[lane] ? qp_bank : lane] : bank_qps[lane];
          gen_mode[lane] = subset[lane] ? 1 : 0;
          gen_left[lane] = subset[lane] ? 60 : 0;
        end
        clk_wait(2);
        progress_armed = 1;
        wait_lanes_idle(2000);
        progress_armed = 0;
      end
    end

    // four lanes on one page and one QP
    for (int lane = 0; lane < LANES; lane++) begin
      warm_pages[lane] = '{bank_pages[2][0]};
      warm_qps[lane] = '{bank_qps[1][0]};
      gen_mode[lane] = 1;
      gen_left[lane] = 100;
    end
    progress_armed = 1;
    wait_lanes_idle(2000);
    progress_armed = 0;

    // parity purges beside a stream on the other cache's bank
    parity_purge_beside_stream(td);

    // malformed lengths at both ends of a page, and the reserved TD
    drain_log();
    wr(A_STATUS, 32'h1 << S_LOG_OVERFLOW);
    begin
      logic [12:0] lengths [4];
      logic [11:0] offsets [2];
      lengths = '{13'd0, 13'd1, 13'd4096, 13'd4097};
      offsets = '{12'h000, 12'hFFF};
      first_id = reqs.size();
      foreach (lengths[l]) begin
        foreach (offsets[o]) begin
          void'(issue((2 * l + o) % 4, make_addr(bank_pages[0][1], offsets[o]), td, bank_qps[0][1], lengths[l], 1'(o)));
        end
      end
      void'(issue(1, make_addr(bank_pages[0][1], 12'h0), 16'hFFFF, bank_qps[0][1], 13'd64, 1'b0));
      wait_done(first_id, reqs.size() - 1, 2000, "malformed requests");
    end
    drain_log();

    // unbound QP and unowned page, one walk each and then denied from the cache and logged
    unbound = fresh_qp(2, 16'hFFFF);
    unowned = fresh_page(3, 16'd0, 2'd0);
    first_id = reqs.size();
    issue_and_wait(0, make_addr(bank_pages[0][0], 12'h0), td, unbound, 13'd64, 1'b0, -1, OUT_DENY0, "unbound QP", id);
    issue_and_wait(1, make_addr(unowned, 12'h0), td, bank_qps[1][0], 13'd64, 1'b0, -1, OUT_DENY0, "unowned page", id);
    for (int count = 0; count < 4; count++) begin
      issue_and_wait(count, make_addr(bank_pages[0][0], 12'h0), td, unbound, 13'd64, 1'b0, OUT_DENY0, OUT_DENY0,
                     "unbound QP again", id);
      issue_and_wait(count, make_addr(unowned, 12'h0), td, bank_qps[1][0], 13'd64, 1'b0, OUT_DENY0, OUT_DENY0,
                     "unowned page again", id);
    end
    if (qp_walks(unbound) != 1) fail($sformatf("unbound QP walked %0d times", qp_walks(unbound)));
    if (page_walks(unowned) != 1) fail($sformatf("unowned page walked %0d times", page_walks(unowned)));
    drain_log();
    foreach (denies[slot]) begin
      if (!denies[slot].matched && (denies[slot].reason == 2 || denies[slot].reason == 4 || denies[slot].reason == 1))
        fail($sformatf("deny with reason %0d on lane %0d tag 0x%02h was not logged", denies[slot].reason,
                       denies[slot].lane, denies[slot].tag));
    end
  endtask

  // A parity purge takes only its own cache's bank, so a lane streaming hits on the other cache's bank of
  // the same number must keep the hit latency while the purge runs.
  task automatic parity_purge_beside_stream(logic [15:0] td);
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    int id;
    rd(A_PARITY, parity_before);
    for (int bank = 0; bank < 4; bank++) begin
      for (int on_qp = 1; on_qp >= 0; on_qp--) begin
        logic [39:0] page;
        logic [23:0] qpn;
        wait_lanes_idle(2000);

        // plant the error, then point lane 1 at the other cache's bank
        if (on_qp) begin
          qpn = bank_qps[bank][0];
          page = bank_pages[(bank + 2) % 4][0];
          debug_write(8 + bank, qpn[9:2], qp_entry(qpn, td ^ 16'h0004, 0));
          warm_pages[1] = bank_pages[bank];
          warm_qps[1] = bank_qps[(bank + 1) % 4];
        end else begin
          page = bank_pages[bank][0];
          qpn = bank_qps[(bank + 2) % 4][0];
          debug_write(2 * bank, page[9:2], page_entry(page, td ^ 16'h0004, 2'd2, 0));
          debug_write(2 * bank + 1, page[9:2], 64'd0);
          warm_pages[1] = bank_pages[(bank + 1) % 4];
          warm_qps[1] = bank_qps[bank];
        end

        // stream on lane 1 and hit the error on lane 0
        warm_td[1] = td;
        gen_mode[1] = 1;
        gen_left[1] = 120;
        exact_latency_lanes = 4'b0010;
        clk_wait(20);
        issue_and_wait(0, make_addr(page, 12'h0), td, qpn, 13'd64, 1'b0, OUT_RETRY0, OUT_ALLOW,
                       $sformatf("%s parity error in bank %0d beside a stream", on_qp ? "QP" : "page", bank), id);
        wait_lanes_idle(2000);
        exact_latency_lanes = 4'b0000;
      end
    end
    rd(A_PARITY, parity_after);
    if (parity_after < parity_before + 8)
      fail($sformatf("PARITY_COUNT went from %0d to %0d over eight planted errors", parity_before, parity_after));
  endtask

  // LIVELOCK RUN
  task automatic run_livelock();
    int ids [3];
    logic [39:0] pages [3];
    logic [23:0] qps [3];
    bring_up(1);
    walk_latency_min = 20;
    walk_latency_max = 20;
    walk_ready_percent = 100;
    walk_fill_gap_percent = 0;
    retry_period = 100;

    // two QPs on one entry
    qps[0] = 24'h000001;
    qps[1] = 24'h000401;
    qp_table[int'(qps[0])] = lane_td(0);
    qp_table[int'(qps[1])] = lane_td(1);
    pages[0] = fresh_page(2, lane_td(0), 2'd2);
    pages[1] = fresh_page(3, lane_td(1), 2'd2);
    retry_phase[0] = 0;
    retry_phase[1] = 50;
    while (cycle % 100 != 99) clk_wait(1);
    ids[0] = new_request(0, make_addr(pages[0], 12'h0), lane_td(0), qps[0], 13'd8, 1'b0);
    ids[1] = new_request(1, make_addr(pages[1], 12'h0), lane_td(1), qps[1], 13'd8, 1'b0);
    queue_request(ids[0], cycle);
    queue_request(ids[1], cycle + 50);
    wait_done(ids[0], ids[1], 3000, "two QPs on one cache entry");

    // three pages in one two-way set
    qps[0] = fresh_qp(0, lane_td(0));
    qps[1] = fresh_qp(1, lane_td(1));
    qps[2] = fresh_qp(2, lane_td(2));
    for (int lane = 0; lane < 3; lane++) begin
      pages[lane] = make_page(3, 99, 30'(rnd(1 << 30)) + 30'(lane));
      page_table[longint'(pages[lane])] = {lane_td(lane), 2'd2};
      ids[lane] = new_request(lane, make_addr(pages[lane], 12'h0), lane_td(lane), qps[lane], 13'd8, 1'b0);
      retry_phase[lane] = 33 * lane;
    end
    while (cycle % 100 != 99) clk_wait(1);
    for (int lane = 0; lane < 3; lane++) queue_request(ids[lane], cycle + 33 * lane);
    wait_done(ids[0], ids[2], 4000, "three pages in one two-way set");
    retry_period = 0;
    wait_lanes_idle(2000);

    protection_case(1, 900, 0, 30'd0);
    protection_case(0, 900, 0, 30'(rnd(1 << 30)) & ~30'h1F);
    protection_case(0, 900, 1, 30'h0000_0000);
    protection_case(0, 900, 1, 30'h3FFF_FFE0);
    protection_case(1, 1300, 0, 30'd0);
  endtask

  // Lane 0 takes the protection with a miss and comes back after a delay while its rivals hammer the same
  // set every 40 cycles. Under protection lane 0 must hit, and a rival QP must wait for it because the QP
  // cache has one entry per set. After 1024 cycles the protection must have lapsed.
  task automatic protection_case(bit on_qp, int delay, bit second_way, logic [29:0] tag_base);
    logic [39:0] pages [3];
    logic [23:0] qps [3];
    int ids [3];
    int lanes_used;
    int index;
    int id;
    longint protect_edge;
    longint rival_edge;
    lanes_used = on_qp ? 2 : 3;
    index = fresh_index(on_qp, 2);
    for (int lane = 0; lane < lanes_used; lane++) begin
      if (on_qp) begin
        qps[lane] = make_qpn(2, index, 14'(rnd(1 << 12) * 4 + lane));
        qp_table[int'(qps[lane])] = lane_td(lane);
        pages[lane] = fresh_page(lane, lane_td(lane), 2'd2);
        issue_and_wait(lane, make_addr(pages[lane], 12'h0), lane_td(lane), fresh_qp(3, lane_td(lane)), 13'd8, 1'b0,
                       -1, OUT_ALLOW, "protection warm-up", id);
      end else begin
        qps[lane] = fresh_qp(lane, lane_td(lane));
        pages[lane] = make_page(2, index, tag_base ^ 30'(lane));
        page_table[longint'(pages[lane])] = {lane_td(lane), 2'd2};
        issue_and_wait(lane, make_addr(fresh_page(3, lane_td(lane), 2'd2), 12'h0), lane_td(lane), qps[lane], 13'd8,
                       1'b0, -1, OUT_ALLOW, "protection warm-up", id);
      end
    end
    wait_lanes_idle(1000);

    // a page already in the set sends the protected page to the second way
    if (!on_qp && second_way) begin
      logic [39:0] filler;
      filler = make_page(2, index, tag_base ^ 30'h0000_0010);
      page_table[longint'(filler)] = {lane_td(0), 2'd2};
      issue_and_wait(0, make_addr(filler, 12'h0), lane_td(0), qps[0], 13'd8, 1'b0, -1, OUT_ALLOW, "protection filler", id);
    end

    ids[0] = new_request(0, make_addr(pages[0], 12'h0), lane_td(0), qps[0], 13'd8, 1'b0);
    reqs[ids[0]].once = 1;
    reqs[ids[0]].must = OUT_RETRY0;
    queue_request(ids[0], cycle);
    wait_done(ids[0], ids[0], 500, "protected miss");
    protect_edge = reqs[ids[0]].final_edge;
    reqs[ids[0]].once = 0;
    reqs[ids[0]].done = 0;

    retry_period = 40;
    for (int lane = 1; lane < lanes_used; lane++) begin
      retry_phase[lane] = 13 * lane;
      ids[lane] = new_request(lane, make_addr(pages[lane], 12'h0), lane_td(lane), qps[lane], 13'd8, 1'b0);
      queue_request(ids[lane], cycle + 10 * lane);
    end
    while (cycle < protect_edge + delay) clk_wait(1);
    if (delay < 1000) reqs[ids[0]].must = OUT_ALLOW;
    queue_request(ids[0], cycle);
    wait_done(ids[0], ids[lanes_used - 1], 1500, "protection case");
    retry_period = 0;

    rival_edge = -1;
    for (int lane = 1; lane < lanes_used; lane++) begin
      if (rival_edge < 0 || reqs[ids[lane]].final_edge < rival_edge) rival_edge = reqs[ids[lane]].final_edge;
    end
    if (on_qp && delay < 1000 && rival_edge < reqs[ids[0]].final_edge)
      fail($sformatf("%s rival finished at edge %0d, before the protected lane came back at %0d", on_qp ? "QP" : "page",
                     rival_edge, reqs[ids[0]].final_edge));
    if (delay >= 1000 && (rival_edge < protect_edge + 1000 || rival_edge > protect_edge + 1024 + 300))
      fail($sformatf("%s rival finished %0d cycles after the protection began, expected shortly after 1024",
                     on_qp ? "QP" : "page", rival_edge - protect_edge));
  endtask

  // DISPATCH
  initial begin
    #(0.1);
    case (test_name)
      "full_load":    run_load(4);
      "one_lane":     run_load(1);
      "idle":         run_idle();
      "random":       run_random();
      "refmodel":     run_refmodel();
      "invalidation": run_invalidation();
      "registers":    run_registers();
      "mbist":        begin run_mbist(); mbist_fault_cases(); end
      "resets":       run_resets();
      "wake":         run_wake();
      "conflicts":    run_conflicts();
      "livelock":     run_livelock();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_lanes_idle(5000);
    clk_wait(10);
    for (int lane = 0; lane < LANES; lane++) begin
      if (outq[lane].size() != 0) fail($sformatf("lane %0d has %0d requests without a verdict", lane, outq[lane].size()));
    end
    $display("run %s: %0d cycles, %0d accepted, %0d allow, %0d deny, %0d retry, %0d walks", test_name, cycle,
             accepted_total, count_allow, count_deny, count_retry, count_walks);
    finish_run();
  end
