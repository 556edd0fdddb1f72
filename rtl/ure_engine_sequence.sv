module ure_engine_sequence (
  input  logic        valid,
  input  logic [15:0] recovery,
  input  logic [14:0] history,
  input  logic        held,
  input  logic [15:0] sequence_number,
  output logic        is_new,
  output logic        is_duplicate,
  output logic        is_rogue,
  output logic        is_unmarked,
  output logic [4:0]  delta,
  output logic [15:0] recovery_base
);

  logic [15:0] ahead;
  logic [15:0] behind;
  logic        forward;
  logic        in_history;
  logic        marked;
  logic        next_in_order;

  assign ahead = sequence_number - recovery;
  assign behind = recovery - sequence_number;
  assign forward = (ahead != 16'd0) && !ahead[15];
  assign in_history = (behind != 16'd0) && (behind < 16'd16);
  assign marked = in_history && history[behind[3:0] - 4'd1];
  assign next_in_order = valid && (ahead == 16'd1);

  // classification before the hold of the copy's leg
  logic fresh;
  assign fresh = !valid || forward || (in_history && !marked);

  assign is_new = fresh && (!held || next_in_order);
  assign is_unmarked = fresh && held && !next_in_order;
  assign is_duplicate = valid && ((behind == 16'd0) || marked);
  assign is_rogue = valid && !forward && (behind != 16'd0) && !in_history;

  // the open sequence is kept as an offset from the recovery sequence; a jump of
  // more than 15 moves the recovery sequence at once so that the offset fits
  always_comb begin
    recovery_base = recovery;
    delta = 5'd0;
    if (!valid) begin
      recovery_base = sequence_number - 16'd1;
      delta = 5'd1;
    end else if (forward) begin
      if (ahead > 16'd15) begin
        recovery_base = sequence_number - 16'd15;
        delta = 5'd15;
      end else begin
        delta = {1'b0, ahead[3:0]};
      end
    end else begin
      delta = {1'b1, behind[3:0]};
    end
  end

endmodule
