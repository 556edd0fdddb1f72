module ure_part_arbiter #(
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       nonempty,
  input  logic [WIDTH-1:0] fifo_data [4],
  output logic [3:0]       pop,

  output logic             word_valid,
  output logic [1:0]       word_port,
  output logic [WIDTH-1:0] word_data
);

  logic [1:0] last_port;
  logic [3:0] granted_1;
  logic [3:0] granted_2;
  logic [3:0] eligible;
  logic [1:0] grant_port;
  logic       grant_valid;

  // A port granted in either of the last two cycles waits, because the
  // header stage closes its per-port loop (HEC correction to payload length)
  // over three cycles. Three cycles a word is still above a port's line rate.
  assign eligible = nonempty & ~granted_1 & ~granted_2;

  // round robin from the port after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant_port = last_port;
    for (int step = 3; step >= 0; step--) begin
      logic [1:0] candidate;
      candidate = last_port + 2'(step + 1);
      if (eligible[candidate]) begin
        grant_valid = 1'b1;
        grant_port = candidate;
      end
    end
  end

  always_comb begin
    pop = '0;
    pop[grant_port] = grant_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_port <= 2'd3;
      granted_1 <= '0;
      granted_2 <= '0;
      word_valid <= 1'b0;
      word_port <= '0;
      word_data <= '0;
    end else begin
      if (grant_valid) begin
        last_port <= grant_port;
      end
      granted_1 <= pop;
      granted_2 <= granted_1;
      word_valid <= grant_valid;
      word_port <= grant_port;
      word_data <= fifo_data[grant_port];
    end
  end

endmodule
