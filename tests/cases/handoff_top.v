// Integration top that holds the access checker once, as a black box, between registers.
module acu_handoff_top (
  input  wire clk,
  input  wire pclk,
  input  wire rst_n,
  input  wire presetn,
  input  wire test_mode,
  input  wire scan_en,
  input  wire request_valid,
  input  wire request_address,
  input  wire fill_valid,
  input  wire apb_select,
  input  wire budget_request_valid,
  input  wire budget_request_address,
  input  wire budget_fill_data,
  output wire verdict_valid,
  output wire request_ready,
  output wire walk_request_valid,
  output wire apb_read_data,
  output wire budget_verdict_valid,
  output wire budget_request_ready,
  output wire budget_walk_request_valid
);

  // BLOCK PORTS
  wire [3:0]   lane_valid;
  wire [207:0] lane_address;
  wire [3:0]   lane_ready;
  wire [3:0]   lane_verdict_valid;
  wire         walk_fill_valid;
  wire [63:0]  walk_fill_data;
  wire         walk_req_valid;
  wire [63:0]  walk_req_data;
  wire         apb_psel;
  wire [31:0]  apb_prdata;

  // PORTS WIRED STRAIGHT THROUGH
  assign lane_valid[1] = budget_request_valid;
  assign lane_address[52] = budget_request_address;
  assign walk_fill_data[63] = budget_fill_data;
  assign budget_verdict_valid = lane_verdict_valid[1];
  assign budget_request_ready = lane_ready[1];
  assign budget_walk_request_valid = walk_req_data[0];

  // REGISTERS IN FRONT
  DFFHQNx1_ASAP7_75t_R u_request_valid_reg (.CLK(clk), .D(request_valid), .QN(lane_valid[0]));
  DFFHQNx1_ASAP7_75t_R u_request_address_reg (.CLK(clk), .D(request_address), .QN(lane_address[0]));
  DFFHQNx1_ASAP7_75t_R u_fill_valid_reg (.CLK(clk), .D(fill_valid), .QN(walk_fill_valid));
  DFFHQNx1_ASAP7_75t_R u_apb_select_reg (.CLK(pclk), .D(apb_select), .QN(apb_psel));

  // BLOCK
  sohag_acu u_block (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(lane_valid),
    .req_addr(lane_address),
    .req_ready(lane_ready),
    .verdict_valid(lane_verdict_valid),
    .walk_fill_valid(walk_fill_valid),
    .walk_fill_data(walk_fill_data),
    .walk_req_valid(walk_req_valid),
    .walk_req_data(walk_req_data),
    .apb_psel(apb_psel),
    .apb_prdata(apb_prdata)
  );

  // REGISTERS BEHIND
  DFFHQNx1_ASAP7_75t_R u_verdict_valid_reg (.CLK(clk), .D(lane_verdict_valid[0]), .QN(verdict_valid));
  DFFHQNx1_ASAP7_75t_R u_request_ready_reg (.CLK(clk), .D(lane_ready[0]), .QN(request_ready));
  DFFHQNx1_ASAP7_75t_R u_walk_request_valid_reg (.CLK(clk), .D(walk_req_valid), .QN(walk_request_valid));
  DFFHQNx1_ASAP7_75t_R u_apb_read_data_reg (.CLK(pclk), .D(apb_prdata[0]), .QN(apb_read_data));

endmodule
