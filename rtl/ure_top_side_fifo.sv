module ure_top_side_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 128
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] rows [DEPTH];

  // one clock gate per row instead of a hold multiplexer on every bit
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    logic row_clk;
    logic row_enable;
    assign row_enable = write_enable && (write_address == i);

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .test_mode (test_mode),
      .gated_clk (row_clk)
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= write_data;
    end

    assign rows[i] = row_data;
  end

  assign read_data = rows[read_address];

endmodule
