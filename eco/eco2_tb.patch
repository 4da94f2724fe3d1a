--- a/tb/acu_tb_tests.svh
+++ b/tb/acu_tb_tests.svh
@@ -1429,6 +1429,156 @@
     clk_wait(400);
     mbist_run_checked("MBIST from idle clocks", 0);
     warm_up(LANES, "after MBIST");
+    mbist_status_edges();
+  endtask
+
+  // MBIST STATUS EDGES
+  // A core read runs at the third clk edge after the pclk edge at which the bridge samples its setup phase
+  // (two synchroniser stages, then the execute cycle), and returns STATUS as that edge left it.
+  localparam int SETUP_TO_ACCESS = 3;
+  localparam int PASS_TO_ACCEPT = 2;       // req_ready is a flop behind bist_hold
+  localparam realtime EDGE_MARGIN_NS = 0.100;
+
+  realtime clk_rise_time = 0.0;
+  realtime pclk_rise_time = 0.0;
+  longint  setup_cycle = 0;                // clk edges counted at the last setup phase
+  realtime setup_after_clk = 0.0;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  always @(posedge pclk) begin
+    pclk_rise_time = $realtime;
+    if (apb_psel === 1'b1 && apb_penable === 1'b0) begin
+      setup_cycle = cycle;
+      setup_after_clk = $realtime - clk_rise_time;
+    end
+  end
+
+  function automatic longint to_ps(realtime value);
+    return longint'($rtoi(value * 1000.0 + 0.5));
+  endfunction
+
+  function automatic string edge_text(longint offset);
+    return $sformatf("E%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // One MBIST run that waits for a held walk. E is found at the ports, two edges before the held request is
+  // accepted again. The calibration run has no read and measures the edges from the fill to that acceptance,
+  // and the other runs release the fill so that E falls offset edges before the read's core access.
+  task automatic status_edge_run(int offset, bit calibrate, inout longint fill_to_accept);
+    string what;
+    logic [39:0] page;
+    logic [31:0] status;
+    logic [2:0] expected;
+    longint held_key;
+    longint period_ps;
+    longint clk_ps;
+    longint setup_ps;
+    longint fill_edge;
+    longint accepted;
+    longint accept_edge;
+    longint pass_edge;
+    longint access_edge;
+    int id;
+    what = calibrate ? "end of MBIST, calibration" : {"end of MBIST, read at ", edge_text(offset)};
+
+    // held walk
+    walk_hold = 1;
+    page = fresh_page(1, lane_td(0), 2'd2);
+    id = issue(0, make_addr(page, 12'h0), lane_td(0), warm_qps[0][0], 13'd4, 1'b0);
+    while (walk_pend.size() == 0 && cycle < watchdog_cycles) clk_wait(1);
+    held_key = walk_key(walk_pend[0].word);
+
+    wr(A_MBIST_CTRL, 32'h1);
+    rd(A_STATUS, status);
+    if (status[2:0] != 3'b010) fail($sformatf("%s: STATUS 0x%08h after START, expected MBIST_BUSY alone", what, status));
+
+    // setup edge clear of clk edges
+    clk_wait(1);
+    period_ps = to_ps(clk_period);
+    clk_ps = to_ps(clk_rise_time);
+    setup_ps = to_ps(pclk_rise_time);
+    if (calibrate) begin
+      fill_edge = cycle + 20;
+    end else begin
+      do setup_ps += to_ps(pclk_period);
+      while (setup_ps - clk_ps < (fill_to_accept + 40) * period_ps ||
+             (setup_ps - clk_ps) % period_ps < to_ps(EDGE_MARGIN_NS) ||
+             (setup_ps - clk_ps) % period_ps > period_ps - to_ps(EDGE_MARGIN_NS));
+      fill_edge = cycle + (setup_ps - clk_ps) / period_ps + SETUP_TO_ACCESS - offset + PASS_TO_ACCEPT - fill_to_accept;
+    end
+
+    // fill, read and first acceptance
+    accepted = accepted_total;
+    accept_edge = -1;
+    fork
+      begin
+        clk_wait(int'(fill_edge - 2 - cycle));
+        walk_hold = 0;
+        // The read starts one and a half pclk periods early, so the master drives its setup phase just after
+        // the pclk edge before setup_ps.
+        if (!calibrate) begin
+          #(realtime'(setup_ps) / 1000.0 - 1.5 * pclk_period - $realtime);
+          rd(A_STATUS, status);
+        end
+      end
+      begin
+        while (accepted_total == accepted && cycle < fill_edge + fill_to_accept + 4000) @(posedge clk);
+        if (outq[0].size() > 0) accept_edge = outq[0][outq[0].size() - 1].edge_no;
+      end
+    join
+
+    // where the fill, E and the read landed
+    if (accept_edge < 0) begin
+      fail({what, ": the held request was not accepted after MBIST"});
+      return;
+    end
+    if (!fill_edge_by_key.exists(held_key) || fill_edge_by_key[held_key] != fill_edge)
+      fail($sformatf("%s: the held fill was not taken at edge %0d", what, fill_edge));
+    pass_edge = accept_edge - PASS_TO_ACCEPT;
+    if (calibrate) begin
+      fill_to_accept = accept_edge - fill_edge;
+    end else begin
+      access_edge = setup_cycle + SETUP_TO_ACCESS;
+      if (setup_after_clk < EDGE_MARGIN_NS || setup_after_clk > clk_period - EDGE_MARGIN_NS)
+        fail($sformatf("%s: setup phase sampled %0.3f ns after a clk edge", what, setup_after_clk));
+      if (access_edge != pass_edge + offset)
+        fail($sformatf("%s: the core access ran at %s (edge %0d, E at edge %0d)", what,
+                       edge_text(access_edge - pass_edge), access_edge, pass_edge));
+
+      // busy before E, done from E
+      expected = offset < 0 ? 3'b010 : 3'b101;
+      if (status[2:0] != 3'b010 && status[2:0] != 3'b101)
+        fail($sformatf("%s: STATUS 0x%08h shows neither MBIST_BUSY alone nor INIT_DONE with MBIST_DONE", what, status));
+      else if (status[2:0] != expected)
+        fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, 32'(expected)));
+    end
+
+    // MBIST_DONE cleared
+    expect_reg(A_STATUS, 32'hF, 32'h5, {what, ": STATUS after the run"});
+    wr(A_STATUS, 32'h1 << S_MBIST_DONE);
+    expect_reg(A_STATUS, 32'hF, 32'h1, {what, ": STATUS after MBIST_DONE was cleared"});
+    wait_done(id, id, 3000, what);
+  endtask
+
+  task automatic mbist_status_edges();
+    longint fill_to_accept;
+    int gap_before;
+    int fill_gap_before;
+    gap_before = gap_percent[0];
+    fill_gap_before = walk_fill_gap_percent;
+    gap_percent[0] = 0;
+    walk_fill_gap_percent = 0;
+    wait_lanes_idle(2000);
+
+    fill_to_accept = 0;
+    status_edge_run(0, 1, fill_to_accept);
+    for (int offset = -4; offset <= 2; offset++) status_edge_run(offset, 0, fill_to_accept);
+
+    gap_percent[0] = gap_before;
+    walk_fill_gap_percent = fill_gap_before;
+    wait_lanes_idle(2000);
+    $display("mbist status edges: E %0d edges after the fill, reads at E-4 to E+2", fill_to_accept - PASS_TO_ACCEPT);
   endtask
 
   // RESETS RUN
