`timescale 1ns/1ps

module sohag_acu_tb;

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

  `include "acu_tb_env.svh"
  `include "acu_tb_apb.svh"
  `include "acu_tb_tests.svh"
  `include "acu_tb_faults.svh"

endmodule
