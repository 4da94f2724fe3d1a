// Prints each cycle in which a lane denies, with the lane that the violation log takes.
module log_monitor (
  input logic        clk,
  input logic [3:0]  deny_valid,
  input logic [11:0] deny_reason,
  input logic [31:0] deny_tag,
  input logic        push,
  input logic [1:0]  winner,
  input logic [4:0]  entries,
  input logic [31:0] drop_count
);

  always @(posedge clk) begin
    if (deny_valid != 4'd0) begin
      $display("LOG %0.3f ns deny lanes %b reasons %03h tags %08h logged %0s lane %0d entries %0d drops %0d", $realtime,
               deny_valid, deny_reason, deny_tag, push ? "yes" : "no", winner, entries, drop_count);
    end
  end

endmodule

bind acu_violation_log log_monitor u_log_monitor (
  .clk         (clk),
  .deny_valid  (deny_valid),
  .deny_reason (deny_reason),
  .deny_tag    (deny_tag),
  .push        (push),
  .winner      (winner),
  .entries     (entries),
  .drop_count  (drop_count)
);
