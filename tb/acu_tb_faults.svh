  // MBIST FAULT CASES
  typedef struct {
    int kind;
    int macro;
    int word;
    int bit_index;
    int alias_address;
  } fault_case_t;

  logic [39:0] fault_run_pages [LANES];
  logic [23:0] fault_run_qps [LANES];
  logic [39:0] fault_run_locked;
  bit          fault_cases_ran = 0;

  // A run given +fault whose test never reaches the fault cases must not pass.
  final begin
    string list;
    if ($value$plusargs("fault=%s", list) && !fault_cases_ran)
      $display("BENCH FAIL: +fault=%s given, but the %s run has no fault cases", list, test_name);
  end

  function automatic int macro_width(int macro);
    return macro < 8 ? 64 : 32;
  endfunction

  function automatic string fault_text(fault_case_t fault);
    case (fault.kind)
      acu_sram_activity_pkg::FAULT_STUCK0:
        return $sformatf("stuck-at-0 at word %0d bit %0d of macro %0d", fault.word, fault.bit_index, fault.macro);
      acu_sram_activity_pkg::FAULT_STUCK1:
        return $sformatf("stuck-at-1 at word %0d bit %0d of macro %0d", fault.word, fault.bit_index, fault.macro);
      default:
        return $sformatf("address %0d aliased to word %0d of macro %0d", fault.alias_address, fault.word, fault.macro);
    endcase
  endfunction

  // Positions spread over words and bits, with word 0, word 255, bit 0 and the top bit among them. The alias
  // lies above its word in some macros and below it in others. Plusargs override them for every case.
  function automatic fault_case_t fault_case(int kind, int macro);
    fault_case_t fault;
    int position;
    position = macro < 8 ? macro : macro - 8;
    fault.kind = kind;
    fault.macro = macro;
    fault.word = (85 * macro) % 256;
    fault.bit_index = (11 * position) % macro_width(macro);
    fault.alias_address = 0;
    if (kind == acu_sram_activity_pkg::FAULT_STUCK1) begin
      fault.word = 255 - fault.word;
      fault.bit_index = macro_width(macro) - 1 - fault.bit_index;
    end
    if (kind == acu_sram_activity_pkg::FAULT_ALIAS) begin
      fault.word = (23 * macro + (macro < 8 ? 19 : 40)) % 256;
      fault.alias_address = (fault.word + 181) % 256;
    end
    void'($value$plusargs("fault_word=%d", fault.word));
    void'($value$plusargs("fault_bit=%d", fault.bit_index));
    void'($value$plusargs("fault_alias=%d", fault.alias_address));
    return fault;
  endfunction

  // Keys of the bench never use a word that a case makes faulty.
  function automatic void reserve_fault_words(fault_case_t fault);
    int words [2];
    words[0] = fault.word;
    words[1] = fault.kind == acu_sram_activity_pkg::FAULT_ALIAS ? fault.alias_address : fault.word;
    foreach (words[slot]) begin
      if (fault.macro < 8) page_index_used[fault.macro / 2][words[slot] % 256] = 1;
      else qp_index_used[fault.macro - 8][words[slot] % 256] = 1;
    end
  endfunction

  task automatic plant_fault(fault_case_t fault);
    acu_sram_activity_pkg::fault_word = fault.word;
    acu_sram_activity_pkg::fault_bit = fault.bit_index;
    acu_sram_activity_pkg::fault_alias = fault.alias_address;
    acu_sram_activity_pkg::fault_macro = fault.macro;
    acu_sram_activity_pkg::fault_kind = fault.kind;
  endtask

  // The debug port uses the same macro numbers as MBIST_RESULT, so a planted stuck-at-1 or alias must show
  // there in the macro that the case names.
  task automatic confirm_fault(fault_case_t fault);
    logic [63:0] pattern;
    logic [63:0] expected;
    logic [63:0] word;
    if (fault.kind == acu_sram_activity_pkg::FAULT_STUCK1) begin
      debug_write(fault.macro, fault.word, 64'd0);
      expected = 64'd1 << fault.bit_index;
    end else begin
      pattern = {32'h0F1E_2D3C, 32'h4B5A_6978} ^ {24'd0, 8'(fault.macro), 24'd0, 8'(fault.alias_address)};
      if (fault.macro >= 8) pattern[63:32] = 32'd0;
      debug_write(fault.macro, fault.alias_address, pattern);
      expected = pattern;
    end
    debug_read(fault.macro, fault.word, word);
    if (word !== expected)
      fail($sformatf("%s: debug read of word %0d gives 0x%016h, expected 0x%016h", fault_text(fault), fault.word,
                     word, expected));
  endtask

  // One failed run: MBIST starts with a request offered on every lane, and afterwards the result names the
  // faulty macro alone, the interrupt follows MBIST_IRQ_EN, the held requests miss in the emptied caches
  // and are then allowed, and the page lock still holds.
  task automatic mbist_failed_run(fault_case_t fault, bit irq_enabled);
    string what;
    logic [31:0] status;
    longint accepted_before;
    longint start;
    int first_id;
    int id;
    int reads;
    what = fault_text(fault);
    plant_fault(fault);
    if (fault.kind != acu_sram_activity_pkg::FAULT_STUCK0) confirm_fault(fault);
    set_enable(1, irq_enabled ? 32'h8 : 32'h0);

    wr(A_MBIST_CTRL, 32'h1);
    clk_wait(3);
    first_id = reqs.size();
    for (int lane = 0; lane < LANES; lane++) begin
      id = new_request(lane, make_addr(fault_run_pages[lane], 12'h100), lane_td(lane), fault_run_qps[lane], 13'd256,
                       1'(lane % 2));
      reqs[id].must = OUT_RETRY0;
      queue_request(id, cycle);
    end

    // poll until the run ends, with no acceptance before
    accepted_before = accepted_total;
    start = cycle;
    reads = 0;
    forever begin
      longint before_read;
      before_read = accepted_total;
      rd(A_STATUS, status);
      if (!status[S_MBIST_BUSY]) break;
      reads++;
      if (before_read != accepted_before)
        fail($sformatf("%s: %0d requests accepted while MBIST_BUSY was set", what, before_read - accepted_before));
      accepted_before = before_read;
      if (cycle - start > 10000) begin
        fail({what, ": MBIST_BUSY still set after 10,000 cycles"});
        break;
      end
    end
    if (reads == 0) fail({what, ": MBIST_BUSY not seen after START"});

    // result and interrupt
    if (!status[S_MBIST_FAIL]) fail({what, ": MBIST_FAIL not set"});
    if (!status[S_MBIST_DONE]) fail({what, ": MBIST_DONE not set when MBIST_BUSY fell"});
    if (!status[S_INIT_DONE]) fail({what, ": INIT_DONE not set after MBIST"});
    expect_reg(A_MBIST_RESULT, 32'hFFFF_FFFF, 32'h1 << fault.macro, {what, ": MBIST_RESULT"});
    repeat (6) @(posedge pclk);
    if (apb_irq !== irq_enabled)
      fail($sformatf("%s: apb_irq %b with MBIST_DONE set and MBIST_IRQ_EN %0d", what, apb_irq, irq_enabled));
    wr(A_STATUS, 32'h1 << S_MBIST_DONE);
    expect_reg(A_STATUS, 32'hF, (32'h1 << S_MBIST_FAIL) | (32'h1 << S_INIT_DONE),
               {what, ": STATUS after MBIST_DONE was cleared"});
    if (irq_enabled) begin
      repeat (6) @(posedge pclk);
      if (apb_irq !== 1'b0) fail({what, ": apb_irq high after MBIST_DONE was cleared"});
    end

    // later requests
    wait_done(first_id, first_id + LANES - 1, 3000, what);
    for (id = first_id; id < first_id + LANES; id++) begin
      if (reqs[id].done && reqs[id].final_outcome != OUT_ALLOW)
        fail($sformatf("%s: %s ended %s, expected allow", what, describe(id), outcome_name(reqs[id].final_outcome)));
    end
    issue_once(0, make_addr(fault_run_locked, 12'h0), lane_td(0), fault_run_qps[0], 13'd64, 1'b0, OUT_RETRY1,
               {what, ": locked page"}, id);
    expect_reg(A_TRACKER, 32'h73F, 32'h1, {what, ": lock held across MBIST"});
    acu_sram_activity_pkg::clear_fault();
  endtask

  task automatic mbist_fault_cases();
    string list;
    string name;
    int kinds [$];
    int start;
    int only_macro;
    fault_case_t cases [$];
    longint ack;
    int first_id;
    int id;
    if (!$value$plusargs("fault=%s", list)) return;
    fault_cases_ran = 1;

    // kinds named by +fault, in order
    start = 0;
    for (int at = 0; at <= list.len(); at++) begin
      if (at == list.len() || list.getc(at) == ",") begin
        name = list.substr(start, at - 1);
        if (acu_sram_activity_pkg::fault_code(name) < 0) fail($sformatf("unknown fault kind '%s' in +fault", name));
        else kinds.push_back(acu_sram_activity_pkg::fault_code(name));
        start = at + 1;
      end
    end
    only_macro = -1;
    void'($value$plusargs("fault_macro=%d", only_macro));
    foreach (kinds[slot]) begin
      for (int macro = 0; macro < acu_sram_activity_pkg::MACROS; macro++) begin
        if (only_macro >= 0 ? macro == only_macro
                            : kinds[slot] != acu_sram_activity_pkg::FAULT_ALIAS || macro == 5 || macro == 10)
          cases.push_back(fault_case(kinds[slot], macro));
      end
    end
    if (cases.size() == 0) begin
      fail($sformatf("+fault=%s plants nothing", list));
      return;
    end
    foreach (cases[slot]) begin
      if (cases[slot].word < 0 || cases[slot].word > 255 || cases[slot].bit_index < 0 ||
          cases[slot].bit_index >= macro_width(cases[slot].macro) ||
          (cases[slot].kind == acu_sram_activity_pkg::FAULT_ALIAS &&
           (cases[slot].alias_address < 0 || cases[slot].alias_address > 255 ||
            cases[slot].alias_address == cases[slot].word))) begin
        fail($sformatf("%s is outside the macro", fault_text(cases[slot])));
        return;
      end
    end

    // every model has taken its own macro number
    for (int macro = 0; macro < acu_sram_activity_pkg::MACROS; macro++) begin
      if (acu_sram_activity_pkg::macro_claims[macro] != 1)
        fail($sformatf("%0d macro models took macro number %0d", acu_sram_activity_pkg::macro_claims[macro], macro));
    end
    if (acu_sram_activity_pkg::macro_unnamed != 0)
      fail($sformatf("%0d macro models found no macro number in their instance path",
                     acu_sram_activity_pkg::macro_unnamed));

    // keys, cached before the first run, and a page lock held throughout
    if (rst_n !== 1'b1) bring_up(1);
    foreach (cases[slot]) reserve_fault_words(cases[slot]);
    for (int lane = 0; lane < LANES; lane++) begin
      fault_run_pages[lane] = fresh_page(lane, lane_td(lane), 2'd2);
      fault_run_qps[lane] = fresh_qp((lane + 1) % 4, lane_td(lane));
    end
    fault_run_locked = fresh_page(0, lane_td(0), 2'd2);
    first_id = reqs.size();
    for (int lane = 0; lane < LANES; lane++)
      void'(issue(lane, make_addr(fault_run_pages[lane], 12'h0), lane_td(lane), fault_run_qps[lane], 13'd64, 1'b0));
    wait_done(first_id, first_id + LANES - 1, 3000, "fault run warm-up");
    lock_page_checked(fault_run_locked, 400, ack);

    foreach (cases[slot]) mbist_failed_run(cases[slot], slot % 2 == 0);

    // a clean run clears the result, and the unlocked page is served again
    set_enable(1, 32'h0);
    mbist_run_checked("MBIST with the faults removed", 0);
    fw_unlock(0, fault_run_locked);
    issue_and_wait(0, make_addr(fault_run_locked, 12'h0), lane_td(0), fault_run_qps[0], 13'd64, 1'b0, -1, OUT_ALLOW,
                   "page unlocked after the fault runs", id);
    $display("mbist faults: %0d failed runs planted", cases.size());
  endtask
