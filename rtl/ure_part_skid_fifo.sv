module ure_part_skid_fifo #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 43
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,

  output logic             nonempty,
  output logic             full
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [WIDTH-1:0]         storage [DEPTH];

  // storage, one clock gate per entry and no reset
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer == POINTER_WIDTH'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign storage[entry] = value;
  end

  assign pop_data = storage[read_pointer];
  assign full = count == COUNT_WIDTH'(DEPTH);

  // count after this cycle's push and pop
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      nonempty <= 1'b0;
    end else begin
      count <= count_next;
      nonempty <= count_next != '0;
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
    end
  end

endmodule
