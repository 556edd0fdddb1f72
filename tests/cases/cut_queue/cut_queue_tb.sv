// the ring must report every cut when its driver honours hold_grants, and
// its assertion must fire when two cuts a cycle keep coming regardless
module cut_queue_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  cut_in_valid = 4'd0;
  logic [35:0] cut_in_stream = 36'd0;
  logic        cut_valid;
  logic [11:0] cut_stream;
  logic        hold_grants;
  logic        ignore_hold;
  int          sent;
  int          reported;

  ure_top_cut_queue #(.ENGINE(1)) u_queue (.*);

  always #5 clk = !clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) reported <= 0;
    else if (cut_valid) reported <= reported + 1;
  end

  initial begin
    ignore_hold = $test$plusargs("ignore_hold");
    sent = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // a FIFO cut every cycle the arbiter may grant, a packer cut every cycle;
    // the FIFO cut of a grant reaches the queue's input two cycles later, as
    // the output register and the pair's purge register lie between them
    for (int cycle = 0; cycle < 200; cycle++) begin
      logic granted [3];
      @(negedge clk);
      cut_in_valid = {1'b1, 1'b0, 1'b0, (cycle >= 2) && granted[cycle % 3]};
      cut_in_stream = {9'(cycle), 9'd0, 9'd0, 9'(cycle + 100)};
      sent += cut_in_valid[3] + cut_in_valid[0];
      granted[(cycle + 2) % 3] = ignore_hold || !hold_grants;
    end
    @(negedge clk);
    cut_in_valid = 4'd0;
    repeat (20) @(negedge clk);
    if (reported != sent) $error("%0d cuts sent, %0d reported", sent, reported);
    $display("cut queue: %0d cuts sent, %0d reported", sent, reported);
    $finish;
  end

endmodule
