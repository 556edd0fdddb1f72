module ure_top_ahb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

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
  logic   error;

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

  logic address_phase;
  logic accepting;

  assign accepting = (state == IDLE) || (state == OKAY) || (state == ERROR_LAST);
  assign address_phase = accepting && ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hrdata <= 32'd0;
      error <= 1'b0;
    end else begin
      case (state)
        DATA: begin
          if (!line_ready_sync) begin
            state <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            request <= 1'b1;
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= response_data;
            error <= response_error;
            state <= RESPOND;
          end else if (!line_ready_sync) begin
            request <= 1'b0;
            state <= ERROR_FIRST;
          end
        end
        RESPOND: begin
          state <= error ? ERROR_FIRST : OKAY;
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (address_phase) begin
            if ((ahb_hsize != 3'b010) || !line_ready_sync) begin
              state <= ERROR_FIRST;
            end else begin
              state <= DATA;
            end
          end else begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // holding registers stay through a fabric reset, so a request that the
  // line domain has already seen keeps its address and data
  always_ff @(posedge clk) begin
    if (address_phase) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
    if (state == DATA && request_write) begin
      request_data <= ahb_hwdata;
    end
  end

  // ready while the reset port is low, as the bus expects, but not in the two
  // cycles of its synchronized release, so that a first address phase waits
  assign ahb_hreadyout = ((state == IDLE) || (state == OKAY) || (state == ERROR_LAST))
                         && !(port_rst_n && !rst_n);
  assign ahb_hresp = (state == ERROR_FIRST) || (state == ERROR_LAST);

endmodule
