module ure_top_cut_queue #(
  parameter int ENGINE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cut_in_valid,
  input  logic [35:0] cut_in_stream,
  output logic        cut_valid,
  output logic [11:0] cut_stream
);

  // at most two cuts per cycle are expected for one engine: one from the
  // output FIFO and one from a packer; a third in the same cycle is lost
  logic        pending_valid;
  logic [11:0] pending_stream;

  // inputs registered first: the cuts come late in the cycle
  logic [3:0]  in_valid;
  logic [35:0] in_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
      in_stream <= 36'd0;
    end else begin
      in_valid <= cut_in_valid;
      in_stream <= cut_in_stream;
    end
  end

  logic        first_found;
  logic        second_found;
  logic [11:0] first_stream;
  logic [11:0] second_stream;

  always_comb begin
    first_found = pending_valid;
    first_stream = pending_stream;
    second_found = 1'b0;
    second_stream = 12'd0;
    for (int i = 0; i < 4; i++) begin
      if (in_valid[i]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_stream = {3'(2 * ENGINE + i % 2), in_stream[9*i +: 9]};
        end else if (!second_found) begin
          second_found = 1'b1;
          second_stream = {3'(2 * ENGINE + i % 2), in_stream[9*i +: 9]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
      cut_stream <= 12'd0;
      pending_valid <= 1'b0;
      pending_stream <= 12'd0;
    end else begin
      cut_valid <= first_found;
      cut_stream <= first_stream;
      pending_valid <= second_found;
      pending_stream <= second_stream;
    end
  end

endmodule
