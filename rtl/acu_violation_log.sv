// Sixteen-entry log of deny verdicts, one taken per cycle, access-control denies ahead of malformed requests.
module acu_violation_log (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   deny_valid,
  input  logic [11:0]  deny_reason,
  input  logic [31:0]  deny_tag,
  input  logic [3:0]   deny_write,
  input  logic [63:0]  deny_td,
  input  logic [51:0]  deny_length,
  input  logic [95:0]  deny_qpn,
  input  logic [207:0] deny_addr,
  input  logic         pop,
  input  logic         drop_clear,
  input  logic         overflow_clear,
  output logic [4:0]   entries,
  output logic         overflow,
  output logic [31:0]  drop_count,
  output logic [159:0] oldest          // LOG_WORD0 in bits 31:0 up to LOG_WORD4
);

  localparam int DEPTH        = 16;
  localparam int RECORD_WIDTH = 119;

  // LANE SELECTION
  // A malformed request repeats with its faulty requester, while the other reasons are the access-control
  // events that firmware audits. When both meet in one cycle, the lanes with an access-control deny take turns.
  logic [3:0] access_deny;
  logic [3:0] candidate;
  logic [1:0] turn;
  logic [7:0] valid_twice;
  logic [3:0] valid_rotated;
  logic [1:0] offset;
  logic [1:0] winner;
  logic       any_deny;
  logic       full;
  logic       push;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      access_deny[lane] = deny_valid[lane] & (deny_reason[3*lane +: 3] != 3'd0);
    end
  end

  assign candidate     = (access_deny != 4'd0) ? access_deny : deny_valid;
  assign valid_twice   = {candidate, candidate};
  assign valid_rotated = valid_twice[{1'b0, turn} +: 4];
  assign any_deny      = |deny_valid;
  assign full          = entries == 5'(DEPTH);
  assign push          = any_deny & ~full;

  always_comb begin
    offset = 2'd0;
    for (int step = 3; step >= 0; step--) begin
      if (valid_rotated[step]) begin
        offset = 2'(step);
      end
    end
  end

  assign winner = turn + offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      turn <= 2'd0;
    end else if (push) begin
      turn <= winner + 2'd1;
    end
  end

  // RECORD
  logic [RECORD_WIDTH-1:0] record;

  assign record = {
    deny_addr[52*winner +: 52],
    deny_qpn[24*winner +: 24],
    deny_length[13*winner +: 13],
    deny_td[16*winner +: 16],
    deny_reason[3*winner +: 3],
    deny_write[winner],
    winner,
    deny_tag[8*winner +: 8]
  };

  // STORAGE
  logic [RECORD_WIDTH-1:0] slots [DEPTH];
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic                    pop_taken;

  assign pop_taken = pop & (entries != 5'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= record;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      entries       <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop_taken) begin
        entries <= entries + 5'd1;
      end else if (pop_taken && !push) begin
        entries <= entries - 5'd1;
      end
    end
  end

  // OLDEST ENTRY
  // An empty log reads as zero rather than a stale or uninitialised slot.
  logic [RECORD_WIDTH-1:0] head;

  assign head = entries == 5'd0 ? '0 : slots[read_pointer];

  assign oldest[31:0]    = {13'b0, head[13:11], 5'b0, head[10:0]};
  assign oldest[63:32]   = {3'b0, head[42:30], head[29:14]};
  assign oldest[95:64]   = {8'b0, head[66:43]};
  assign oldest[127:96]  = head[98:67];
  assign oldest[159:128] = {12'b0, head[118:99]};

  // DROPS AND OVERFLOW
  // A deny that arrives in the cycle the register is cleared is counted after the clear.
  logic [2:0]  deny_total;
  logic [2:0]  dropped;
  logic [32:0] drop_sum;

  always_comb begin
    deny_total = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      deny_total = deny_total + 3'(deny_valid[lane]);
    end
  end

  assign dropped  = deny_total - 3'(push);
  assign drop_sum = {1'b0, drop_count} + 33'(dropped);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else if (drop_clear) begin
      drop_count <= 32'(dropped);
    end else if (dropped != 3'd0) begin
      drop_count <= drop_sum[32] ? '1 : drop_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      overflow <= 1'b0;
    end else if (any_deny && full) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

endmodule
