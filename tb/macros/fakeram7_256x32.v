// Behavioural model of the 256x32 single-port QP macro, with writes that replace the word.
module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];
  integer    macro_number;

  initial macro_number = acu_sram_activity_pkg::register_macro($sformatf("%m"), 1'b0);

  // PLANTED FAULTS
  function automatic [7:0] cell_address(input [7:0] address);
    cell_address = address;
    if (acu_sram_activity_pkg::fault_macro == macro_number &&
        acu_sram_activity_pkg::fault_kind == acu_sram_activity_pkg::FAULT_ALIAS &&
        address == acu_sram_activity_pkg::fault_alias[7:0]) begin
      cell_address = acu_sram_activity_pkg::fault_word[7:0];
    end
  endfunction

  function automatic [31:0] cell_read(input [7:0] address);
    cell_read = mem[address];
    if (acu_sram_activity_pkg::fault_macro == macro_number &&
        address == acu_sram_activity_pkg::fault_word[7:0] &&
        acu_sram_activity_pkg::fault_bit >= 0 && acu_sram_activity_pkg::fault_bit < 32) begin
      case (acu_sram_activity_pkg::fault_kind)
        acu_sram_activity_pkg::FAULT_STUCK0: cell_read[acu_sram_activity_pkg::fault_bit] = 1'b0;
        acu_sram_activity_pkg::FAULT_STUCK1: cell_read[acu_sram_activity_pkg::fault_bit] = 1'b1;
        default: ;
      endcase
    end
  endfunction

  // Read data is the word held before the edge, also on a write, and unknown when the macro is not enabled.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= cell_read(cell_address(addr_in));
      if (we_in) begin
        mem[cell_address(addr_in)] <= wd_in;
      end
    end else begin
      rd_out <= {32{1'bx}};
    end
  end

  // Chip-enable activity for the testbench's idle check
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      acu_sram_activity_pkg::chip_enable_cycles = acu_sram_activity_pkg::chip_enable_cycles + 1;
    end
  end

endmodule
