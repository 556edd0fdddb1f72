module ure_part_output #(
  parameter int CHECK_STAGES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // credits to the header stage
  input  logic        issued,
  output logic        advance,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [ure_pkg::DESC_WIDTH-1:0] in_desc,

  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [31:0] frag_data,
  output logic [ure_pkg::DESC_WIDTH-1:0] frag_desc
);

  // the words in the check stage and the one leaving the header stage
  localparam int SPARE = CHECK_STAGES + 1;
  localparam int WIDTH = 32 + ure_pkg::DESC_WIDTH;
  localparam int POINTER_WIDTH = $clog2(SPARE);
  localparam int COUNT_WIDTH = $clog2(SPARE + 1);
  localparam int COMMITTED_WIDTH = $clog2(SPARE + CHECK_STAGES + 3);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(SPARE - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [WIDTH-1:0]         storage [SPARE];
  logic                     head_free;
  logic                     take_spare;
  logic                     take_input;
  logic                     write;

  assign head_free = ~frag_valid | frag_ready;
  assign take_spare = head_free & (count != '0);
  assign take_input = head_free & (count == '0) & in_valid;
  assign write = in_valid & ~take_input;

  // spare entries behind the output register, one clock gate each
  for (genvar entry = 0; entry < SPARE; entry++) begin : entries
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_pointer == POINTER_WIDTH'(entry)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {in_desc, in_data};
      end
    end

    assign storage[entry] = value;
  end

  // output register
  logic head_clk;

  ure_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (take_spare | take_input),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_data <= '0;
      frag_desc <= '0;
    end else if (take_spare) begin
      {frag_desc, frag_data} <= storage[read_pointer];
    end else begin
      {frag_desc, frag_data} <= {in_desc, in_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        frag_valid <= take_spare | take_input;
      end
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (take_spare) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (write && !take_spare) begin
        count <= count + 1'b1;
      end else if (take_spare && !write) begin
        count <= count - 1'b1;
      end
    end
  end

  // Every word past the header stage reaches this buffer, because the
  // context read-modify-write cannot wait. The header stage moves only while
  // the buffer has room for all of them and one more, counting the word that
  // frag_ready takes in this cycle.
  logic [CHECK_STAGES-1:0]    flight;
  logic [COMMITTED_WIDTH-1:0] committed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[CHECK_STAGES-2:0], issued};
    end
  end

  always_comb begin
    committed = COMMITTED_WIDTH'(count) + COMMITTED_WIDTH'(frag_valid) + COMMITTED_WIDTH'(issued);
    for (int stage = 0; stage < CHECK_STAGES; stage++) begin
      committed = committed + COMMITTED_WIDTH'(flight[stage]);
    end
  end

  assign advance = frag_ready | (committed != COMMITTED_WIDTH'(SPARE + 1));

endmodule
