--- a/tb/acu_tb_apb.svh
+++ b/tb/acu_tb_apb.svh
@@ -35,6 +35,7 @@
   localparam int S_RESET_FLAG    = 7;
   localparam int S_LOG_NOT_EMPTY = 8;
   localparam int S_LOG_OVERFLOW  = 9;
+  localparam int S_PARITY_ERROR  = 10;
 
   localparam int CMD_LOCK_PAGE   = 1;
   localparam int CMD_LOCK_QP     = 2;
--- a/tb/acu_tb_tests.svh
+++ b/tb/acu_tb_tests.svh
@@ -248,6 +248,22 @@
     end
   endtask
 
+  // PARITY ERROR FLAG
+  task automatic clear_parity_flag(string what);
+    wr(A_STATUS, 32'h1 << S_PARITY_ERROR);
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'd0, {what, ": PARITY_ERROR after its clear"});
+  endtask
+
+  task automatic expect_parity_flag(string what);
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'h1 << S_PARITY_ERROR, {what, ": PARITY_ERROR"});
+  endtask
+
+  // Any QP word at the index with odd parity is a parity error for every request on that QP bank and index.
+  task automatic plant_qp_parity_error(int bank, logic [15:0] td, output logic [23:0] qpn);
+    qpn = fresh_qp(bank, td);
+    debug_write(8 + bank, qpn[9:2], qp_entry(qpn, td, 0));
+  endtask
+
   task automatic parity_cases();
     logic [39:0] page;
     logic [23:0] qpn;
@@ -270,27 +286,35 @@
     issue_and_wait(0, make_addr(page, 12'h100), td, qpn, 13'd16, 1'b0, -1, OUT_ALLOW, "parity warm-up", id);
     wait_lanes_idle(500);
     rd(A_PARITY, parity_before);
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'(parity_before != 0) << S_PARITY_ERROR,
+               "PARITY_ERROR against PARITY_COUNT after random traffic");
 
     // parity error in a matching way
+    clear_parity_flag("page parity error");
     debug_write(2 * page_bank, page_index, page_entry(page, td ^ 16'h0003, 2'd2, 0));
     debug_write(2 * page_bank + 1, page_index, 64'd0);
     walks = qp_walks(qpn);
     issue_and_wait(1, make_addr(page, 12'h100), td, qpn, 13'd16, 1'b1, OUT_RETRY0, OUT_ALLOW, "page parity error", id);
     wait_lanes_idle(500);
     if (qp_walks(qpn) != walks) fail("a page parity error made its QP walk");
+    expect_parity_flag("page parity error");
 
     // one page in both ways
+    clear_parity_flag("page in both ways");
     debug_write(2 * page_bank, page_index, page_entry(page, td, 2'd2, 1));
     debug_write(2 * page_bank + 1, page_index, page_entry(page, td, 2'd2, 1));
     issue_and_wait(2, make_addr(page, 12'h200), td, qpn, 13'd16, 1'b0, OUT_RETRY0, OUT_ALLOW, "page in both ways", id);
     wait_lanes_idle(500);
+    expect_parity_flag("page in both ways");
 
     // QP parity error
+    clear_parity_flag("QP parity error");
     debug_write(8 + qpn[1:0], qpn[9:2], qp_entry(qpn, td ^ 16'h0001, 0));
     walks = page_walks(page);
     issue_and_wait(3, make_addr(page, 12'h300), td, qpn, 13'd16, 1'b0, OUT_RETRY0, OUT_ALLOW, "QP parity error", id);
     wait_lanes_idle(500);
     if (page_walks(page) != walks) fail("a QP parity error made its page walk");
+    expect_parity_flag("QP parity error");
     rd(A_PARITY, parity_after);
     if (parity_after < parity_before + 3)
       fail($sformatf("PARITY_COUNT went from %0d to %0d over three planted errors", parity_before, parity_after));
@@ -946,10 +970,12 @@
     // access types
     wr(A_ID, 32'h1234_5678);
     expect_reg(A_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
-    wr_refused(A_CTRL, 32'h0000_000F, "ENABLE while RESET_FLAG");
+    wr_refused(A_CTRL, 32'h0000_001F, "ENABLE while RESET_FLAG");
     expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after a refused enable");
     wr(A_CTRL, 32'hFFFF_FFFE);
-    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0000_000E, "CTRL read back");
+    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0000_001E, "CTRL read back");
+    wr_refused(A_CTRL, 32'h0000_0001, "ENABLE while RESET_FLAG");
+    expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'h0000_001E, "CTRL after a refused enable that clears the other bits");
     wr(A_CTRL, 32'd0);
     wr(A_KEY_LO, 32'hA5C3_5A3C);
     expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'hA5C3_5A3C, "CMD_KEY_LO read back");
@@ -1018,6 +1044,190 @@
     command_interrupt();
     log_cases();
     debug_cases();
+    parity_interrupt();
+    parity_events_together();
+    parity_clear_meets_event();
+  endtask
+
+  task automatic parity_interrupt();
+    logic [39:0] page;
+    logic [23:0] qpn;
+    int id;
+    page = fresh_page(0, 16'h0020, 2'd2);
+    set_enable(1, 32'h0);
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'd0, "PARITY_ERROR before any parity error");
+
+    // flag without the interrupt enable
+    plant_qp_parity_error(1, 16'h0020, qpn);
+    issue_once(0, make_addr(page, 12'h0), 16'h0020, qpn, 13'd8, 1'b0, OUT_RETRY0, "planted QP parity error", id);
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high with PARITY_ERROR set and PARITY_IRQ_EN clear");
+    expect_parity_flag("planted QP parity error");
+    wr(A_PARITY, 32'd0);
+    expect_parity_flag("write that clears PARITY_COUNT");
+
+    // interrupt, then W1C of the other bits and of the flag
+    set_enable(1, 32'h10);
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b1) fail("apb_irq low with PARITY_IRQ_EN and PARITY_ERROR set");
+    wr(A_STATUS, 32'hFFFF_FBFF);
+    expect_parity_flag("write of every other STATUS bit");
+    clear_parity_flag("parity interrupt");
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high after PARITY_ERROR was cleared");
+    wr(A_PARITY, 32'd0);
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'd0, "PARITY_ERROR after a write that clears PARITY_COUNT");
+    set_enable(1, 32'h0);
+  endtask
+
+  // Two planted QP parity errors on lanes accepted in one cycle. The requests are placed so that the core edge
+  // after PARITY_ERROR is set falls 3 to 7 ns after a pclk edge, to leave no doubt about which pclk edge is
+  // the third one.
+  task automatic parity_events_together();
+    logic [39:0] pages [2];
+    logic [23:0] qps [2];
+    logic [31:0] parity_before;
+    int ids [2];
+    longint offer_cycle;
+    realtime irq_edge_ns;
+    realtime irq_phase;
+    realtime third_pclk_ns;
+    set_enable(1, 32'h10);
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high before two parity events in one cycle");
+    for (int slot = 0; slot < 2; slot++) begin
+      pages[slot] = fresh_page(slot, 16'h0020, 2'd2);
+      plant_qp_parity_error(2 + slot, 16'h0020, qps[slot]);
+      ids[slot] = new_request(1 + slot, make_addr(pages[slot], 12'h0), 16'h0020, qps[slot], 13'd8, 1'b0);
+      reqs[ids[slot]].once = 1;
+      reqs[ids[slot]].must = OUT_RETRY0;
+    end
+    rd(A_PARITY, parity_before);
+
+    // verdicts and PARITY_ERROR at edge offer_cycle + 6, core_irq one edge later
+    clk_wait(1);
+    offer_cycle = cycle + 2;
+    forever begin
+      irq_edge_ns = $realtime - 0.2 + (offer_cycle + 7 - cycle) * clk_period;
+      irq_phase = irq_edge_ns - pclk_phase;
+      irq_phase = irq_phase - pclk_period * $floor(irq_phase / pclk_period);
+      if (irq_phase > 3.0 && irq_phase < 7.0) break;
+      offer_cycle++;
+    end
+    third_pclk_ns = irq_edge_ns - irq_phase + 3.0 * pclk_period;
+    for (int slot = 0; slot < 2; slot++) queue_request(ids[slot], offer_cycle);
+    wait_done(ids[0], ids[1], 500, "two parity events in one cycle");
+    for (int slot = 0; slot < 2; slot++) begin
+      if (reqs[ids[slot]].final_edge != offer_cycle + 6)
+        fail($sformatf("planted parity error on lane %0d answered at edge %0d, planned %0d", 1 + slot,
+                       reqs[ids[slot]].final_edge, offer_cycle + 6));
+    end
+
+    // apb_irq rises exactly at the third pclk edge
+    #(third_pclk_ns - 0.5 - $realtime);
+    if (apb_irq !== 1'b0) fail("apb_irq high before the third pclk edge after the core cycle that follows PARITY_ERROR");
+    #(1.5);
+    if (apb_irq !== 1'b1) fail("apb_irq low after the third pclk edge after the core cycle that follows PARITY_ERROR");
+    expect_reg(A_PARITY, 32'hFFFF_FFFF, parity_before + 2, "PARITY_COUNT after two parity events in one cycle");
+    expect_parity_flag("two parity events in one cycle");
+    clear_parity_flag("two parity events in one cycle");
+    repeat (6) @(posedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high after PARITY_ERROR of two events was cleared");
+    wr(A_PARITY, 32'd0);
+    set_enable(1, 32'h0);
+  endtask
+
+  // A write that clears PARITY_ERROR in the cycle of a parity event must leave it set. That cycle is not seen
+  // at the ports, so a malformed deny into a full log marks the cycle before the event: LOG_OVERFLOW, cleared
+  // by the same write, is then kept only if the write came before the marker.
+  task automatic parity_clear_trial(int offset, logic [39:0] page, logic [23:0] marker_qp, output int outcome);
+    logic [23:0] qpn;
+    logic [31:0] status;
+    longint write_edge;
+    int parity_id;
+    int marker_id;
+    while ((walk_pend.size() > 0 || walk_fill_busy) && cycle < watchdog_cycles) clk_wait(1);
+    plant_qp_parity_error(rnd(4), 16'h0020, qpn);
+    parity_id = new_request(0, make_addr(page, 12'h0), 16'h0020, qpn, 13'd8, 1'b0);
+    reqs[parity_id].once = 1;
+    reqs[parity_id].must = OUT_RETRY0;
+    marker_id = new_request(1, make_addr(page, 12'h0), 16'h0020, marker_qp, 13'd0, 1'b0);
+    reqs[marker_id].must = OUT_DENY1;
+
+    // the bridge must be idle, so that it raises its request at the pclk edge after the setup phase
+    repeat (8) @(posedge pclk);
+    write_edge = -1;
+    fork
+      wr(A_STATUS, (32'h1 << S_PARITY_ERROR) | (32'h1 << S_LOG_OVERFLOW));
+      begin
+        realtime request_ns;
+        realtime edge_ns;
+        wait (apb_psel === 1'b1);
+        request_ns = $realtime - 1.0 + pclk_period;
+        @(posedge clk);
+        edge_ns = $realtime;
+        #(0.2);
+
+        // two synchroniser edges and the execute cycle, whose write takes effect at the edge after it
+        write_edge = cycle + longint'($floor((request_ns - edge_ns) / clk_period)) + 4;
+        queue_request(marker_id, write_edge + offset - HIT_LATENCY - 2);
+        queue_request(parity_id, write_edge + offset - HIT_LATENCY - 1);
+      end
+    join
+    wait_done(parity_id, parity_id, 500, "parity error against its clear");
+    wait_done(marker_id, marker_id, 500, "marker deny against the clear");
+    if (reqs[parity_id].final_edge != write_edge + offset || reqs[marker_id].final_edge != write_edge + offset - 1)
+      fail($sformatf("parity retry at edge %0d and marker deny at edge %0d, planned %0d and %0d",
+                     reqs[parity_id].final_edge, reqs[marker_id].final_edge, write_edge + offset, write_edge + offset - 1));
+    rd(A_STATUS, status);
+
+    // 0: write after both events, 1: write in the cycle of the parity event, 2: write before both
+    case ({status[S_LOG_OVERFLOW], status[S_PARITY_ERROR]})
+      2'b00:   outcome = 0;
+      2'b01:   outcome = 1;
+      2'b11:   outcome = 2;
+      default: begin
+        outcome = -1;
+        fail($sformatf("PARITY_ERROR cleared by a write that LOG_OVERFLOW places before the parity event (offset %0d)",
+                       offset));
+      end
+    endcase
+  endtask
+
+  task automatic parity_clear_meets_event();
+    logic [39:0] page;
+    logic [23:0] marker_qp;
+    int outcomes [5];
+    int kept;
+    string text;
+    int id;
+    page = fresh_page(0, 16'h0020, 2'd2);
+    marker_qp = fresh_qp(2, 16'h0020);
+
+    // from here every deny sets LOG_OVERFLOW
+    for (int count = 0; count < 16; count++) begin
+      issue_and_wait(count % 4, make_addr(40'(rnd(32'hFFFF_FFFF)), 12'h0), 16'(rnd(1000)), 24'(rnd(1 << 24)), 13'd0, 1'b0,
+                     OUT_DENY1, OUT_DENY1, "log refill", id);
+      clk_wait(2);
+    end
+    expect_reg(A_LOG_STATUS, 32'h1F, 32'd16, "LOG_STATUS before the parity clears");
+
+    // parity event from two cycles before the write's edge to two after
+    kept = 0;
+    text = "";
+    for (int offset = -2; offset <= 2; offset++) begin
+      parity_clear_trial(offset, page, marker_qp, outcomes[offset + 2]);
+      text = {text, $sformatf(" %0d", outcomes[offset + 2])};
+      if (outcomes[offset + 2] == 1) kept++;
+    end
+    $display("parity event against its clear, offsets -2 to 2:%s", text);
+    if (kept != 1 || outcomes[0] != 0 || outcomes[4] != 2)
+      fail($sformatf("parity events swept over a clearing write gave%s, expected one write in the event's cycle with the flag kept",
+                     text));
+    for (int slot = 1; slot < 5; slot++) begin
+      if (outcomes[slot] < outcomes[slot - 1])
+        fail($sformatf("a later parity event found the flag cleared by an earlier write (outcomes%s)", text));
+    end
   endtask
 
   task automatic command_interrupt();
@@ -1233,8 +1443,10 @@
     wait_init(what);
     expect_reg(A_STATUS, 32'h1 << S_RESET_FLAG, 32'h1 << S_RESET_FLAG, {what, ": RESET_FLAG"});
     if (apb_kept) expect_reg(A_BRIDGE, 32'h3, 32'h1, {what, ": CORE_RESET_SEEN"});
-    wr_refused(A_CTRL, 32'h1, "ENABLE while RESET_FLAG");
-    expect_reg(A_CTRL, 32'hF, 32'h0, {what, ": CTRL after the refused enable"});
+    expect_reg(A_STATUS, 32'h1 << S_PARITY_ERROR, 32'd0, {what, ": PARITY_ERROR"});
+    if (apb_irq !== 1'b0) fail({what, ": apb_irq high after the core reset"});
+    wr_refused(A_CTRL, 32'h11, "ENABLE while RESET_FLAG");
+    expect_reg(A_CTRL, 32'h1F, 32'h0, {what, ": CTRL after the refused enable"});
     wr(A_BRIDGE, 32'h1);
     wr(A_STATUS, 32'h1 << S_RESET_FLAG);
     set_enable(1, 32'h0);
@@ -1257,6 +1469,21 @@
     end
     clk_wait(300);
 
+    // PARITY_IRQ_EN and PARITY_ERROR set for the first core reset
+    begin
+      logic [23:0] qpn;
+      int id;
+      set_enable(1, 32'h10);
+
+      // pool QPs sit at indices 0 to 2, whose fills could overwrite the planted word
+      for (int index = 0; index < 3; index++) qp_index_used[1][index] = 1;
+      plant_qp_parity_error(1, pool_tds[0], qpn);
+      issue_once(0, make_addr(pool_pages[0], 12'h0), pool_tds[0], qpn, 13'd64, 1'b0, OUT_RETRY0,
+                 "planted QP parity error under traffic", id);
+      repeat (6) @(posedge pclk);
+      if (apb_irq !== 1'b1) fail("apb_irq low with PARITY_IRQ_EN and PARITY_ERROR set before a core reset");
+    end
+
     // core reset alone in traffic, with requests left offered for the first cycle after initialisation
     core_reset_pulse(core_min);
     recover_after_core_reset("core reset in traffic", 1);
@@ -1409,19 +1636,34 @@
     expect_reg(A_DENY, 32'hFFFF_FFFF, before_deny + 1, "DENY_COUNT after a deny from stopped clocks");
     expect_reg(A_LOG_STATUS, 32'h1F, before_log + 1, "LOG_STATUS after a deny from stopped clocks");
 
-    // a parity error on each lane
+    // a parity error on each lane, with PARITY_IRQ_EN on lanes 1 and 3
     for (int lane = 0; lane < LANES; lane++) begin
       logic [31:0] parity_before;
       logic [31:0] parity_after;
+      bit irq_enabled;
+      irq_enabled = lane % 2;
       page = warm_pages[lane][2];
+      set_enable(1, irq_enabled ? 32'h10 : 32'h0);
+      clear_parity_flag("parity error from stopped clocks");
       rd(A_PARITY, parity_before);
       debug_write(2 * lane, page[9:2], page_entry(page, warm_td[lane], 2'd2, 0));
       debug_write(2 * lane + 1, page[9:2], 64'd0);
       idle_cycles(200);
-      issue_and_wait(lane, make_addr(page, 12'h0), warm_td[lane], warm_qps[lane][0], 13'd4, 1'b0, OUT_RETRY0, OUT_ALLOW,
+      issue_once(lane, make_addr(page, 12'h0), warm_td[lane], warm_qps[lane][0], 13'd4, 1'b0, OUT_RETRY0,
+                 "parity error from stopped clocks", id);
+
+      // no APB access before the interrupt is read, so the control clock stays stopped
+      while (cycle < reqs[id].final_edge + 1) clk_wait(1);
+      repeat (3) @(posedge pclk);
+      #(1.0);
+      if (apb_irq !== irq_enabled)
+        fail($sformatf("apb_irq %b three pclk edges after the core cycle that follows a parity error on lane %0d, PARITY_IRQ_EN %0d",
+                       apb_irq, lane, irq_enabled));
+      issue_and_wait(lane, make_addr(page, 12'h0), warm_td[lane], warm_qps[lane][0], 13'd4, 1'b0, -1, OUT_ALLOW,
                      "parity error from stopped clocks", id);
       rd(A_PARITY, parity_after);
       if (parity_after == parity_before) fail($sformatf("parity error on lane %0d from stopped clocks not counted", lane));
+      expect_parity_flag($sformatf("parity error on lane %0d from stopped clocks", lane));
     end
 
     // debug read
@@ -1487,7 +1729,8 @@
   task automatic after_test_mode(string what);
     wait_init(what);
     expect_reg(A_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL"});
-    expect_reg(A_STATUS, 32'h0000_00DE, 32'h0000_0080, {what, ": STATUS"});
+    expect_reg(A_STATUS, 32'h0000_04DE, 32'h0000_0080, {what, ": STATUS"});
+    if (apb_irq !== 1'b0) fail({what, ": apb_irq high"});
     expect_reg(A_TRACKER, 32'hFFFF_FFFF, 32'd0, {what, ": TRACKER_STATUS"});
     expect_reg(A_KEY_LO, 32'hFFFF_FFFF, 32'd0, {what, ": CMD_KEY_LO"});
     expect_reg(A_KEY_HI, 32'hFFFF_FFFF, 32'd0, {what, ": CMD_KEY_HI"});
@@ -1591,6 +1834,9 @@
     // parity purges beside a stream on the other cache's bank
     parity_purge_beside_stream(td);
 
+    // QP lookups in bank 3 with one lane active at a time
+    qp_bank3_one_lane();
+
     // malformed lengths at both ends of a page, and the reserved TD
     drain_log();
     wr(A_STATUS, 32'h1 << S_LOG_OVERFLOW);
@@ -1678,6 +1924,71 @@
       fail($sformatf("PARITY_COUNT went from %0d to %0d over eight planted errors", parity_before, parity_after));
   endtask
 
+  // With one lane active, bank 3's QP address register loads only because that lane asks for the bank.
+  // Each lookup names another index than the lookup before it, so a missed load reads the wrong entry.
+  task automatic qp_bank3_one_lane();
+    logic [23:0] qps [5];
+    logic [39:0] pages [5];
+    logic [15:0] tds [5];
+    int previous;
+    int id;
+    int first_id;
+    longint start;
+    start = cycle;
+
+    // Index 0 is left out, because the register also holds 0 after a load with no lane selected.
+    qp_index_used[3][0] = 1;
+    for (int pair = 0; pair < 5; pair++) begin
+      tds[pair] = 16'h0060 + 16'(pair);
+      qps[pair] = fresh_qp(3, tds[pair]);
+      pages[pair] = fresh_page(pair % 4, tds[pair], 2'd2);
+      issue_and_wait(pair % 4, make_addr(pages[pair], 12'h0), tds[pair], qps[pair], 13'd64, 1'b0, -1, OUT_ALLOW,
+                     "QP bank 3 warm-up", id);
+    end
+    while ((walk_pend.size() > 0 || walk_fill_busy) && cycle < watchdog_cycles) clk_wait(1);
+    wait_lanes_idle(500);
+    clk_wait(20);
+
+    // bursts on each lane in turn
+    exact_latency_lanes = 4'b1111;
+    previous = -1;
+    first_id = reqs.size();
+    for (int burst = 0; burst < 16; burst++) begin
+      int lane;
+      int length;
+      int burst_id;
+      lane = burst % LANES;
+      length = rnd_range(1, 6);
+      burst_id = reqs.size();
+      for (int count = 0; count < length; count++) begin
+        int pick;
+        int td_pick;
+        pick = (previous + 1 + rnd(4)) % 5;
+        td_pick = pick;
+
+        // the first request of bursts 5 and 10 carries another pair's TD
+        if (count == 0 && (burst == 5 || burst == 10)) td_pick = (pick + 1 + rnd(4)) % 5;
+        id = new_request(lane, make_addr(pages[pick], 12'(64 * rnd(64))), tds[td_pick], qps[pick],
+                         13'(rnd_range(1, 64)), 1'(rnd(2)));
+        reqs[id].once = 1;
+        queue_request(id, cycle);
+        previous = pick;
+      end
+      wait_done(burst_id, reqs.size() - 1, 200, "QP bank 3 lookups on one lane");
+      for (int slot = burst_id; slot < reqs.size(); slot++) begin
+        int expected;
+        expected = (reqs[slot].td == table_qp_td(reqs[slot].qpn)) ? OUT_ALLOW : OUT_DENY0;
+        if (reqs[slot].done && reqs[slot].final_outcome != expected)
+          fail($sformatf("QP bank 3 lookup with lane %0d alone: %s ended %s, expected %s", lane, describe(slot),
+                         outcome_name(reqs[slot].final_outcome), outcome_name(expected)));
+      end
+      clk_wait(rnd(12));
+    end
+    exact_latency_lanes = 4'b0000;
+    $display("QP bank 3 lookups on one lane: %0d requests, %0d cycles with the warm-up", reqs.size() - first_id,
+             cycle - start);
+  endtask
+
   // LIVELOCK RUN
   task automatic run_livelock();
     int ids [3];
