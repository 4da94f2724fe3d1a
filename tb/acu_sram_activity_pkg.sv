package acu_sram_activity_pkg;

  // Every SRAM model adds one on each rising clk edge with its chip enable high.
  longint unsigned chip_enable_cycles = 0;

  // PLANTED FAULTS
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_ALIAS  = 3;
  localparam int MACROS = 12;

  int fault_kind = FAULT_NONE;
  int fault_macro = -1;
  int fault_word = 0;          // the stuck cell's word, or the word that both addresses reach
  int fault_bit = 0;
  int fault_alias = 0;         // the address whose own word is lost
  int macro_claims [MACROS] = '{default: 0};
  int macro_unnamed = 0;
  bit plusargs_read = 0;

  function automatic int fault_code(string name);
    if (name == "stuck0") return FAULT_STUCK0;
    if (name == "stuck1") return FAULT_STUCK1;
    if (name == "alias") return FAULT_ALIAS;
    return -1;
  endfunction

  function automatic int find_text(string text, string part, int from);
    for (int start = from; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return start;
    end
    return -1;
  endfunction

  // Macro number from the instance path (page bank b way w is 2*b + w, QP bank b is 8 + b). The RTL path and
  // the flattened netlist's escaped name both hold "bank[b]" and the way's instance name.
  function automatic int macro_number(string path, bit page_macro);
    int bank_at;
    int bank;
    bank_at = find_text(path, "bank[", 0);
    if (bank_at < 0 || bank_at + 5 >= path.len()) return -1;
    bank = int'(path.getc(bank_at + 5)) - 48;
    if (bank < 0 || bank > 3) return -1;
    if (!page_macro) return 8 + bank;
    if (find_text(path, "way0", bank_at) >= 0) return 2 * bank;
    if (find_text(path, "way1", bank_at) >= 0) return 2 * bank + 1;
    return -1;
  endfunction

  // A run may plant one fault from time zero with +fault=KIND +fault_macro=N and optional +fault_word,
  // +fault_bit and +fault_alias. A list of kinds plants nothing here, and the bench's fault run then sets
  // these variables itself.
  function automatic void read_plusargs();
    string kind;
    int number;
    if (plusargs_read) return;
    plusargs_read = 1;
    if (!$value$plusargs("fault_macro=%d", number)) return;
    if (!$value$plusargs("fault=%s", kind) || fault_code(kind) < 0) return;
    fault_kind = fault_code(kind);
    fault_macro = number;
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_alias=%d", fault_alias));
  endfunction

  function automatic int register_macro(string path, bit page_macro);
    int number;
    read_plusargs();
    number = macro_number(path, page_macro);
    if (number < 0) macro_unnamed++;
    else macro_claims[number]++;
    return number;
  endfunction

  function automatic void clear_fault();
    fault_kind = FAULT_NONE;
    fault_macro = -1;
  endfunction

endpackage
