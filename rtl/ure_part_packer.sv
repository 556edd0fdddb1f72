module ure_part_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_start,
  input  logic        byte_end,
  input  logic        fault,

  input  logic        fifo_full,
  output logic        push,
  output logic [31:0] push_data,
  output logic [1:0]  push_last_lane,
  output logic [3:0]  push_start,
  output logic [3:0]  push_end,
  output logic        push_fault,

  output logic        overflow
);

  logic [7:0] held_data [3];
  logic [2:0] held_start;
  logic [2:0] held_end;
  logic [1:0] fill;
  logic [1:0] idle;
  logic       fault_last;
  logic       fault_pending;
  logic       overflow_pending;

  // held lanes, loaded through clock gates
  for (genvar lane = 0; lane < 3; lane++) begin : held
    logic       load;
    logic       lane_clk;
    logic [7:0] lane_data;
    logic       lane_start;
    logic       lane_end;

    assign load = byte_valid & (fill == lane);

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_data <= '0;
        lane_start <= 1'b0;
        lane_end <= 1'b0;
      end else begin
        lane_data <= byte_data;
        lane_start <= byte_start;
        lane_end <= byte_end;
      end
    end

    assign held_data[lane] = lane_data;
    assign held_start[lane] = lane_start;
    assign held_end[lane] = lane_end;
  end

  // word closing
  logic fault_rise;
  logic close_full;
  logic close_idle;
  logic close_flush;
  logic close_fault;
  logic emit;

  assign fault_rise = fault & ~fault_last;
  assign close_full = byte_valid & (fill == 2'd3);
  // a short word waits one idle cycle for each missing byte, so it takes
  // only a slot that its own port left unused
  assign close_idle = ~byte_valid & ~fault_rise & (fill != 2'd0) & (idle + fill == 2'd3);
  assign close_flush = fault_rise & (fill != 2'd0);
  assign close_fault = (fault_rise & (fill == 2'd0)) | fault_pending;
  assign emit = close_full | close_idle | close_flush | close_fault;

  // word contents
  logic [31:0] word_data;
  logic [1:0]  word_last_lane;
  logic [3:0]  word_start;
  logic [3:0]  word_end;
  logic [2:0]  held_mask;

  always_comb begin
    case (fill)
      2'd1:    held_mask = 3'b001;
      2'd2:    held_mask = 3'b011;
      2'd3:    held_mask = 3'b111;
      default: held_mask = 3'b000;
    endcase

    word_data = {byte_data, held_data[2], held_data[1], held_data[0]};
    if (close_full) begin
      word_last_lane = 2'd3;
      word_start = {byte_start, held_start};
      word_end = {byte_end, held_end};
    end else begin
      word_last_lane = fill - 2'd1;
      word_start = {1'b0, held_start & held_mask};
      word_end = {1'b0, held_end & held_mask};
    end
  end

  // fifo write, with a fault word after an overflow so that the header
  // stage drops what it had of the port's bursts
  always_comb begin
    push = 1'b0;
    push_fault = close_fault;
    overflow = 1'b0;
    if (overflow_pending) begin
      push = ~fifo_full;
      push_fault = 1'b1;
      overflow = emit & ~close_fault;
    end else if (emit) begin
      push = ~fifo_full;
      overflow = fifo_full;
    end
  end

  assign push_data = word_data;
  assign push_last_lane = word_last_lane;
  assign push_start = push_fault ? 4'd0 : word_start;
  assign push_end = push_fault ? 4'd0 : word_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 2'd0;
      idle <= 2'd0;
      fault_last <= 1'b0;
      fault_pending <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      fault_last <= fault;

      if (fault_rise) begin
        fill <= 2'd0;
      end else if (byte_valid) begin
        fill <= fill + 2'd1;
      end else if (close_idle) begin
        fill <= 2'd0;
      end

      if (byte_valid || close_idle || fault_rise || fill == 2'd0) begin
        idle <= 2'd0;
      end else begin
        idle <= idle + 2'd1;
      end

      fault_pending <= close_flush;

      if (overflow_pending) begin
        overflow_pending <= fifo_full;
      end else begin
        overflow_pending <= emit & fifo_full;
      end
    end
  end

endmodule
