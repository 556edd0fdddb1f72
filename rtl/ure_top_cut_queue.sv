module ure_top_cut_queue #(
  parameter int ENGINE = 0,
  parameter int DEPTH = 8,
  parameter int HOLD_LEVEL = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cut_in_valid,
  input  logic [35:0] cut_in_stream,
  input  logic [1:0]  cut_in_owed,
  output logic        cut_valid,
  output logic [11:0] cut_stream,
  output logic        cut_owed,
  input  logic        cut_ready,
  output logic        hold_grants
);

  // inputs: bits 0 and 1 are FIFO cuts of the engine's two pairs, of which
  // at most one is set, since the arbiter grants one word per cycle; bits 2
  // and 3 are packer cuts, of which at most one is set, since the engine
  // sends one word per cycle
  logic       fifo_cut;
  logic       queue_cut;
  logic [10:0] fifo_cut_stream;
  logic [10:0] queue_cut_stream;

  // registered first: the cuts come late in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_cut <= 1'b0;
      queue_cut <= 1'b0;
    end else begin
      fifo_cut <= |cut_in_valid[1:0];
      queue_cut <= |cut_in_valid[3:2];
    end
  end

  always_ff @(posedge clk) begin
    fifo_cut_stream <= cut_in_valid[1] ? {2'b01, cut_in_stream[17:9]} : {2'b00, cut_in_stream[8:0]};
    queue_cut_stream <= cut_in_valid[3] ? {cut_in_owed[1], 1'b1, cut_in_stream[35:27]}
                                        : {cut_in_owed[0], 1'b0, cut_in_stream[26:18]};
  end

  // ring of streams to report, one a cycle
  localparam int POINTER = $clog2(DEPTH);

  logic [10:0]        ring [DEPTH];
  logic [POINTER-1:0] head;
  logic [POINTER-1:0] tail;
  logic [POINTER:0]   count;
  logic               pop;

  // a report waits here while the engine's queue is full
  assign pop = (count != '0) && cut_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      tail <= tail + POINTER'(fifo_cut) + POINTER'(queue_cut);
      if (pop) begin
        head <= head + POINTER'(1);
      end
      count <= count + (POINTER+1)'(fifo_cut) + (POINTER+1)'(queue_cut) - (POINTER+1)'(pop);
    end
  end

  // entries hold data only; count says which are valid
  always_ff @(posedge clk) begin
    if (fifo_cut) begin
      ring[tail] <= fifo_cut_stream;
    end
    if (queue_cut) begin
      ring[fifo_cut ? tail + POINTER'(1) : tail] <= queue_cut_stream;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    cut_stream <= {3'(2 * ENGINE) + {2'd0, ring[head][9]}, ring[head][8:0]};
    cut_owed <= ring[head][10];
  end

  // packer cuts come at most one a cycle and leave one a cycle while the
  // engine takes them, so FIFO cuts and a full engine queue fill the ring;
  // the arbiter grants no word of this engine's pairs while it holds
  // HOLD_LEVEL or more, which leaves room for the FIFO cuts already in
  // flight between the grant and the ring
  assign hold_grants = (count >= (POINTER+1)'(HOLD_LEVEL));

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && ((count + (POINTER+1)'(fifo_cut) + (POINTER+1)'(queue_cut)) > (POINTER+1)'(DEPTH))) begin
      $error("cut report lost: the ring of engine %0d is full", ENGINE);
    end
  end
  // synthesis translate_on

endmodule
