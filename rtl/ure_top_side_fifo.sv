module ure_top_side_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 128,
  parameter int GROUPS = 4
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int GROUP_ROWS = DEPTH / GROUPS;
  localparam int ROW_BITS = $clog2(GROUP_ROWS);
  localparam int GROUP_BITS = $clog2(GROUPS);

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

  // The read is registered in each group of rows and the group is chosen in
  // the next cycle, so that neither cycle spans all the rows. The data then
  // arrive and hold like an SRAM's, one cycle after the read.
  logic read_clk;

  ure_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  logic [WIDTH-1:0]      group_data [GROUPS];
  logic [GROUP_BITS-1:0] read_group;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] group_rows [GROUP_ROWS];

    for (genvar r = 0; r < GROUP_ROWS; r++) begin : g_member
      assign group_rows[r] = rows[g * GROUP_ROWS + r];
    end

    always_ff @(posedge read_clk) begin
      group_data[g] <= group_rows[read_address[ROW_BITS-1:0]];
    end
  end

  always_ff @(posedge read_clk) begin
    read_group <= read_address[ADDRESS_BITS-1 -: GROUP_BITS];
  end

  assign read_data = group_data[read_group];

endmodule
