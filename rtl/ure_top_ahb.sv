module ure_top_ahb (
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // request to the line domain, four-phase
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        line_ready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT_ACK,
    RESPOND,
    OKAY,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   error;
  logic   size_error;

  // the line domain's response is stable while its acknowledge is high, so
  // it is taken only in the cycle that the synchronized acknowledge shows

  logic acknowledge_sync;
  logic line_ready_sync;

  // line_ready starts high so that an access right after a fabric reset alone
  // is not refused; a line domain that is really in reset refuses it a few
  // cycles later, when the synchronized value arrives
  ure_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b01)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({acknowledge, line_ready}),
    .sync_out ({acknowledge_sync, line_ready_sync})
  );

  logic transfer;
  logic address_phase;
  logic accepting;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign accepting = (state == IDLE) || (state == OKAY) || (state == ERROR_LAST);
  assign address_phase = accepting && transfer;

  // A transfer seen while rst_n is low waits two edges, the release time of
  // the reset synchronizer, and the state machine then carries it out. If
  // rst_n is still low, the transfer came in the reset itself and ends with
  // ERROR and no effect.
  logic [1:0] held;
  logic       refused;

  always_ff @(posedge clk) begin
    held <= {held[0], transfer} & {2{!rst_n}};
    refused <= held[1] && !rst_n;
  end

  // state machine
  always_comb begin
    state_next = state;
    case (state)
      DATA: begin
        if (size_error || !line_ready_sync) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_next = WAIT_ACK;
        end
      end
      WAIT_ACK: begin
        if (acknowledge_sync) begin
          state_next = RESPOND;
        end else if (!line_ready_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      RESPOND: begin
        state_next = error ? ERROR_FIRST : OKAY;
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = (address_phase || (held != 2'b00)) ? DATA : IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hrdata <= 32'd0;
      error <= 1'b0;
    end else begin
      state <= state_next;
      if (state == DATA && state_next == WAIT_ACK) begin
        request <= 1'b1;
      end else if (state == WAIT_ACK && state_next != WAIT_ACK) begin
        request <= 1'b0;
      end
      if (state == WAIT_ACK && acknowledge_sync) begin
        ahb_hrdata <= response_data;
        error <= response_error;
      end
    end
  end

  // not reset, so that it can hold a transfer of the reset's last two edges;
  // it stays high through a reset while the bus is idle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      ahb_hreadyout <= (state_next == IDLE) || (state_next == OKAY) || (state_next == ERROR_LAST);
    end else begin
      ahb_hreadyout <= !transfer && !held[0];
    end
  end

  // rst_n itself decides the first ERROR cycle, since a release at the edge
  // that starts it has the transfer carried out instead
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST) || (held[1] && !rst_n) || refused;

  // Holding registers are not reset, so that a request that the line domain
  // has already seen keeps its address and data. A reset drops the request at
  // once, but the line side can still copy the word for up to three line
  // cycles, so it is not reloaded in the first three edges of a reset.
  logic [2:0] reset_delay;
  logic       load;

  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], rst_n};
  end

  assign load = rst_n ? address_phase : (transfer && (reset_delay == 3'b000));

  always_ff @(posedge clk) begin
    if (load) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
      size_error <= ahb_hsize != 3'b010;
    end
    if (state == DATA && request_write) begin
      request_data <= ahb_hwdata;
    end
  end

endmodule
