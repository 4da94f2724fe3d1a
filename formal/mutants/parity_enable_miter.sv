// Miter of the clock control against a copy that drops lane 1's parity event from the register enable.
module parity_enable_miter (
  input  logic         clk,
  input  logic [3:0]   check_clk,          // lane tree clocks, free so that every gating pattern is covered
  input  logic         reset_n,
  input  logic         reset_n_early,
  input  logic         test_mode,

  // stage C of each lane
  input  logic [3:0]   c_valid,
  input  logic [3:0]   c_malformed,
  input  logic [3:0]   c_reserved_td,
  input  logic [3:0]   c_not_enabled,
  input  logic [207:0] c_addr,
  input  logic [63:0]  c_td_id,
  input  logic [95:0]  c_qpn,
  input  logic [51:0]  c_length,
  input  logic [3:0]   c_write,
  input  logic [31:0]  c_tag,
  input  logic [255:0] way0_word,
  input  logic [255:0] way1_word,
  input  logic [127:0] qp_word,
  input  logic [3:0]   page_locked,
  input  logic [3:0]   qp_locked,

  // other enable sources
  input  logic [3:0]   req_valid,
  input  logic [3:0]   lane_wake,
  input  logic [3:0]   stage_a_valid,
  input  logic         bank_active,
  input  logic         arbiter_wake,
  input  logic         miss_wake,
  input  logic         invalidation_wake,
  input  logic         cmd_valid,
  input  logic         dbg_req,
  input  logic         bist_wake,
  input  logic         walk_issued,
  input  logic         cmd_done,
  input  logic         cmd_refused,
  input  logic         mbist_start,
  input  logic         mbist_done,
  input  logic         dbg_done,
  input  logic         reg_wake
);

  // LANE CHECKS
  logic [3:0] verdict_valid;
  logic [3:0] deny_valid;
  logic [3:0] parity_event;
  logic [3:0] miss_valid;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    acu_lane_check u_lane_check (
      .clk           (check_clk[lane]),
      .reset_n       (reset_n),
      .c_valid       (c_valid[lane]),
      .c_malformed   (c_malformed[lane]),
      .c_reserved_td (c_reserved_td[lane]),
      .c_not_enabled (c_not_enabled[lane]),
      .c_addr        (c_addr[52*lane +: 52]),
      .c_td_id       (c_td_id[16*lane +: 16]),
      .c_qpn         (c_qpn[24*lane +: 24]),
      .c_length      (c_length[13*lane +: 13]),
      .c_write       (c_write[lane]),
      .c_tag         (c_tag[8*lane +: 8]),
      .way0_word     (way0_word[64*lane +: 64]),
      .way1_word     (way1_word[64*lane +: 64]),
      .qp_word       (qp_word[32*lane +: 32]),
      .page_locked   (page_locked[lane]),
      .qp_locked     (qp_locked[lane]),
      .verdict_valid (verdict_valid[lane]),
      .verdict_data  (),
      .deny_valid    (deny_valid[lane]),
      .deny_reason   (),
      .deny_tag      (),
      .deny_write    (),
      .deny_td       (),
      .deny_length   (),
      .deny_qpn      (),
      .deny_addr     (),
      .parity_event  (parity_event[lane]),
      .parity_ways   (),
      .miss_valid    (miss_valid[lane]),
      .miss_kind     (),
      .miss_page     (),
      .miss_qpn      ()
    );
  end

  // BOTH CLOCK CONTROLS
  logic [3:0] lane_clk [2];
  logic [1:0] datapath_clk;
  logic [1:0] register_clk;
  logic [1:0] mbist_clk;

  acu_clock_control u_original (
    .clk               (clk),
    .test_mode         (test_mode),
    .reset_n           (reset_n),
    .reset_n_early     (reset_n_early),
    .req_valid         (req_valid),
    .lane_wake         (lane_wake),
    .verdict_valid     (verdict_valid),
    .stage_a_valid     (stage_a_valid),
    .miss_valid        (miss_valid),
    .bank_active       (bank_active),
    .arbiter_wake      (arbiter_wake),
    .miss_wake         (miss_wake),
    .invalidation_wake (invalidation_wake),
    .cmd_valid         (cmd_valid),
    .dbg_req           (dbg_req),
    .bist_wake         (bist_wake),
    .deny_valid        (deny_valid),
    .parity_event      (parity_event),
    .walk_issued       (walk_issued),
    .cmd_done          (cmd_done),
    .cmd_refused       (cmd_refused),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .dbg_done          (dbg_done),
    .reg_wake          (reg_wake),
    .lane_clk          (lane_clk[0]),
    .datapath_clk      (datapath_clk[0]),
    .register_clk      (register_clk[0]),
    .mbist_clk         (mbist_clk[0])
  );

  acu_clock_control_mutant u_mutant (
    .clk               (clk),
    .test_mode         (test_mode),
    .reset_n           (reset_n),
    .reset_n_early     (reset_n_early),
    .req_valid         (req_valid),
    .lane_wake         (lane_wake),
    .verdict_valid     (verdict_valid),
    .stage_a_valid     (stage_a_valid),
    .miss_valid        (miss_valid),
    .bank_active       (bank_active),
    .arbiter_wake      (arbiter_wake),
    .miss_wake         (miss_wake),
    .invalidation_wake (invalidation_wake),
    .cmd_valid         (cmd_valid),
    .dbg_req           (dbg_req),
    .bist_wake         (bist_wake),
    .deny_valid        (deny_valid),
    .parity_event      (parity_event),
    .walk_issued       (walk_issued),
    .cmd_done          (cmd_done),
    .cmd_refused       (cmd_refused),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .dbg_done          (dbg_done),
    .reg_wake          (reg_wake),
    .lane_clk          (lane_clk[1]),
    .datapath_clk      (datapath_clk[1]),
    .register_clk      (register_clk[1]),
    .mbist_clk         (mbist_clk[1])
  );

  // PROPERTIES
  // The cover shows that lane 1's parity event is reached with every other register enable source low.
  always_comb begin
    a_lane_clk: assert (lane_clk[0] == lane_clk[1]);
    a_datapath_clk: assert (datapath_clk[0] == datapath_clk[1]);
    a_register_clk: assert (register_clk[0] == register_clk[1]);
    a_mbist_clk: assert (mbist_clk[0] == mbist_clk[1]);
    c_lone_parity_event: cover (parity_event[1] && !deny_valid && !walk_issued && !cmd_done && !cmd_refused
                                && !cmd_valid && !mbist_start && !mbist_done && !dbg_done && !reg_wake
                                && reset_n && reset_n_early && !test_mode);
  end

endmodule
