module ure_top_reset (
  input  logic       clk,
  input  logic       rst_in_n,
  input  logic       test_mode,

  // one copy per quadrant: partition p, engine p, pairs 2p and 2p+1, and
  // the top's boundary flops and cut ring of partition p
  output logic [3:0] partition_rst_n,
  output logic [3:0] engine_rst_n,
  output logic [7:0] pair_rst_n,
  output logic [3:0] boundary_rst_n,

  // central logic
  output logic       output_rst_n,
  output logic       regs_rst_n
);

  // synchronizer
  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // The tree's flops are cleared by the synchronizer's output, so that the
  // port reaches only the synchronizer and assertion still needs no clock.
  // The release moves down one level per cycle and reaches every leaf in the
  // same cycle. In test mode the port clears them, as it does every flop.
  logic tree_rst_n;
  assign tree_rst_n = test_mode ? rst_in_n : stages[1];

  // first level: four quadrants and the centre
  logic [4:0] region;

  always_ff @(posedge clk or negedge tree_rst_n) begin
    if (!tree_rst_n) begin
      region <= 5'd0;
    end else begin
      region <= {5{stages[1]}};
    end
  end

  // second level: one leaf per consumer
  logic [3:0] partition_leaf;
  logic [3:0] engine_leaf;
  logic [7:0] pair_leaf;
  logic [3:0] boundary_leaf;
  logic       output_leaf;
  logic       regs_leaf;

  always_ff @(posedge clk or negedge tree_rst_n) begin
    if (!tree_rst_n) begin
      partition_leaf <= 4'd0;
      engine_leaf <= 4'd0;
      pair_leaf <= 8'd0;
      boundary_leaf <= 4'd0;
      output_leaf <= 1'b0;
      regs_leaf <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        partition_leaf[q] <= region[q];
        engine_leaf[q] <= region[q];
        pair_leaf[2*q] <= region[q];
        pair_leaf[2*q+1] <= region[q];
        boundary_leaf[q] <= region[q];
      end
      output_leaf <= region[4];
      regs_leaf <= region[4];
    end
  end

  // in test mode the reset port drives every region directly
  assign partition_rst_n = test_mode ? {4{rst_in_n}} : partition_leaf;
  assign engine_rst_n = test_mode ? {4{rst_in_n}} : engine_leaf;
  assign pair_rst_n = test_mode ? {8{rst_in_n}} : pair_leaf;
  assign boundary_rst_n = test_mode ? {4{rst_in_n}} : boundary_leaf;
  assign output_rst_n = test_mode ? rst_in_n : output_leaf;
  assign regs_rst_n = test_mode ? rst_in_n : regs_leaf;

endmodule
