module ure_engine_sequence (
  input  logic        valid,
  input  logic [15:0] recovery,
  input  logic [15:0] step,
  input  logic [14:0] history,
  input  logic [15:0] sequence_number,
  output logic        is_fresh,
  output logic        is_next,
  output logic        is_duplicate,
  output logic        is_rogue,
  output logic        is_recovery,
  output logic        is_marked,
  output logic        in_history,
  output logic [15:0] difference,
  output logic [4:0]  delta,
  output logic        jump
);

  logic [15:0] ahead;
  logic [3:0]  behind;
  logic        forward;

  // the recovery sequence is R+step, so that a caller need not add first; R-15 to R-1 is
  // ahead = -15 to -1, so behind needs only the low bits
  assign ahead = sequence_number - recovery - step;
  assign behind = 4'd0 - ahead[3:0];
  assign forward = (ahead != 16'd0) && !ahead[15];
  assign in_history = (ahead[15:4] == 12'hFFF) && (ahead[3:0] != 4'd0);
  assign is_recovery = ahead == 16'd0;
  assign difference = ahead;

  // history bit k-1 marks R-k
  always_comb begin
    logic [15:0] padded;
    padded = {history, 1'b0};
    is_marked = in_history && padded[behind];
  end

  // classification before the hold of the copy's leg, which the caller applies
  assign is_fresh = !valid || forward || (in_history && !is_marked);
  assign is_next = valid && (ahead == 16'd1);
  assign is_duplicate = valid && (is_recovery || is_marked);
  assign is_rogue = valid && !forward && !is_recovery && !in_history;

  // the open sequence is kept as an offset from the recovery sequence; a jump of more
  // than 15, or any sequence on an entry that is not valid, takes offset 16, and the
  // caller keeps its distance in place of the history
  always_comb begin
    jump = 1'b0;
    if (!valid) begin
      jump = 1'b1;
      delta = 5'd16;
    end else if (forward) begin
      if (ahead[14:4] != 11'd0) begin
        jump = 1'b1;
        delta = 5'd16;
      end else begin
        delta = {1'b0, ahead[3:0]};
      end
    end else begin
      delta = {1'b1, behind};
    end
  end

endmodule
