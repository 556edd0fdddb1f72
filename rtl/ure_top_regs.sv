module ure_top_regs (
  input  logic         clk,
  input  logic         rst_n,

  // request from the fabric domain
  input  logic         request,
  input  logic [9:0]   request_address,
  input  logic         request_write,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  response_data,
  output logic         response_error,
  output logic         line_ready,
  output logic         irq_line,

  // sweeps after reset
  input  logic         sweep_busy,

  // configuration
  output logic [15:0]  port_enable,
  output logic [7:0]   pair_type_c,
  output logic [7:0]   pair_auto_switch,
  output logic [7:0]   active_leg,
  output logic [7:0]   untagged_pass,
  output logic [7:0]   untagged_leg,
  output logic [3:0]   age_limit,
  output logic [3:0]   recovery_timeout,
  output logic [191:0] window_base,
  output logic [23:0]  age_tick_cycles,
  output logic         age_tick,
  output logic         tick_restart,

  // automatic Type-B switches, per pair
  input  logic [7:0]   active_leg_write,
  input  logic [7:0]   active_leg_value,

  // history clear, per engine
  output logic [3:0]   clear_valid,
  output logic [3:0]   clear_pair,
  output logic [31:0]  clear_index,
  input  logic [3:0]   clear_done,

  // counter events, registered
  input  logic         event_delivered,
  input  logic         event_aborted,
  input  logic [3:0]   event_duplicate,
  input  logic [3:0]   event_rogue,
  input  logic [15:0]  event_fcs_error,
  input  logic [15:0]  event_hec_corrected,
  input  logic [15:0]  event_hec_uncorrectable,
  input  logic [15:0]  event_window_miss,
  input  logic [15:0]  event_truncated,
  input  logic [3:0]   event_oversize,
  input  logic [3:0]   event_age_expired,
  input  logic [3:0]   event_untagged_discarded,
  input  logic [8:0]   event_fifo_full_abort,
  input  logic [15:0]  event_leg_fault,
  input  logic [15:0]  event_overflow
);

  localparam logic [31:0] ID_VALUE = 32'h55524501;
  localparam logic [23:0] AGE_TICK_RESET = 24'd155520;

  localparam int COUNTERS = 16;

  // register word addresses
  localparam logic [9:0] ADDRESS_ID            = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS        = 10'h001;
  localparam logic [9:0] ADDRESS_PORT_ENABLE   = 10'h002;
  localparam logic [9:0] ADDRESS_PAIR_MODE     = 10'h003;
  localparam logic [9:0] ADDRESS_ACTIVE_LEG    = 10'h004;
  localparam logic [9:0] ADDRESS_UNTAGGED      = 10'h005;
  localparam logic [9:0] ADDRESS_AGE_TICK      = 10'h006;
  localparam logic [9:0] ADDRESS_AGE_LIMIT     = 10'h007;
  localparam logic [9:0] ADDRESS_HISTORY_CLEAR = 10'h008;
  localparam logic [9:0] ADDRESS_IRQ_STATUS    = 10'h020;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE    = 10'h021;

  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;

  // request from the fabric
  logic request_sync;

  ure_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the request is copied into line-domain registers once its synchronized
  // level is seen, and every decision after that uses the copies; a write
  // takes effect from the copies in the cycle that completes it
  logic        holding;
  logic        capture;
  logic [9:0]  address;
  logic        access_write;
  logic [31:0] write_data;

  assign capture = request_sync && !acknowledge && !holding;

  // the copies are read only while holding or in the write that follows
  always_ff @(posedge clk) begin
    if (capture) begin
      address <= request_address;
      access_write <= request_write;
      write_data <= request_data;
    end
  end

  // a history clear waits while its engine still holds the previous one
  logic clear_wait;
  logic complete;
  logic write_strobe;

  assign clear_wait = access_write && (address == ADDRESS_HISTORY_CLEAR) && clear_valid[write_data[10:9]];
  assign complete = holding && request_sync && !(line_ready && clear_wait);

  // the write itself follows one cycle later, from the same copies, which
  // keeps the handshake decision off the counters' adders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_strobe <= 1'b0;
    end else begin
      write_strobe <= complete && access_write && line_ready;
    end
  end

  // read multiplexer
  logic [31:0] counter [COUNTERS];
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_STATUS:      read_value = {31'd0, line_ready};
      ADDRESS_PORT_ENABLE: read_value = {16'd0, port_enable};
      ADDRESS_PAIR_MODE:   read_value = {16'd0, pair_auto_switch, pair_type_c};
      ADDRESS_ACTIVE_LEG:  read_value = {24'd0, active_leg};
      ADDRESS_UNTAGGED:    read_value = {16'd0, untagged_leg, untagged_pass};
      ADDRESS_AGE_TICK:    read_value = {8'd0, age_tick_cycles};
      ADDRESS_AGE_LIMIT:   read_value = {20'd0, recovery_timeout, 4'd0, age_limit};
      ADDRESS_IRQ_STATUS:  read_value = {27'd0, irq_status};
      ADDRESS_IRQ_ENABLE:  read_value = {27'd0, irq_enable};
      default: begin
        if (address[9:4] == 6'h01) begin
          read_value = {20'd0, window_base[12*address[3:0] +: 12]};
        end else if (address[9:4] == 6'h04) begin
          read_value = counter[address[3:0]];
        end
      end
    endcase
  end

  // handshake: answer once per request, ERROR while not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (capture) begin
        holding <= 1'b1;
      end else if (holding && !request_sync) begin
        // request withdrawn by a fabric reset before it took effect
        holding <= 1'b0;
      end else if (complete) begin
        holding <= 1'b0;
        acknowledge <= 1'b1;
        response_error <= !line_ready;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // the fabric side takes the response only with the acknowledge
  always_ff @(posedge clk) begin
    if (complete) begin
      response_data <= (access_write || !line_ready) ? 32'd0 : read_value;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
    end else begin
      line_ready <= !sweep_busy;
    end
  end

  // an automatic switch in the same cycle as a write wins
  logic [7:0] leg_next;

  always_comb begin
    leg_next = active_leg;
    if (write_strobe && (address == ADDRESS_ACTIVE_LEG)) begin
      leg_next = write_data[7:0];
    end
    for (int k = 0; k < 8; k++) begin
      if (active_leg_write[k]) begin
        leg_next[k] = active_leg_value[k];
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 16'd0;
      pair_type_c <= 8'd0;
      pair_auto_switch <= 8'd0;
      active_leg <= 8'd0;
      untagged_pass <= 8'd0;
      untagged_leg <= 8'd0;
      age_tick_cycles <= AGE_TICK_RESET;
      age_limit <= 4'hF;
      recovery_timeout <= 4'hF;
      window_base <= '0;
      irq_enable <= 5'd0;
    end else begin
      if (write_strobe) begin
        case (address)
          ADDRESS_PORT_ENABLE: port_enable <= write_data[15:0];
          ADDRESS_PAIR_MODE: begin
            pair_type_c <= write_data[7:0];
            pair_auto_switch <= write_data[15:8];
          end
          ADDRESS_UNTAGGED: begin
            untagged_pass <= write_data[7:0];
            untagged_leg <= write_data[15:8];
          end
          ADDRESS_AGE_TICK: age_tick_cycles <= write_data[23:0];
          ADDRESS_AGE_LIMIT: begin
            age_limit <= write_data[3:0];
            recovery_timeout <= write_data[11:8];
          end
          ADDRESS_IRQ_ENABLE: irq_enable <= write_data[4:0];
          // one constant slice per port, because a variable slice on the left
          // becomes a select at a negative offset in the synthesis netlist,
          // and the simulator reads that select as zero
          default: begin
            for (int p = 0; p < 16; p++) begin
              if (address == 10'h010 + 10'(p)) begin
                window_base[12*p +: 12] <= write_data[11:0];
              end
            end
          end
        endcase
      end

      active_leg <= leg_next;
    end
  end

  // history clear requests, held until the engine applies them
  logic [3:0] clear_write;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      clear_write[e] = write_strobe && (address == ADDRESS_HISTORY_CLEAR) && (write_data[10:9] == 2'(e));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_valid <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (clear_done[e]) begin
          clear_valid[e] <= 1'b0;
        end
        if (clear_write[e]) begin
          clear_valid[e] <= 1'b1;
        end
      end
    end
  end

  // the stream of a clear, read by the engine only with clear_valid
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (clear_write[e]) begin
        clear_pair[e] <= write_data[8];
        clear_index[8*e +: 8] <= write_data[7:0];
      end
    end
  end

  // age tick prescaler, counting down so that the reload test is a zero test;
  // a write of AGE_TICK restarts it in the next cycle through the same reload,
  // so that a shorter tick need not wait out the count of the old one
  logic [23:0] tick_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_restart <= 1'b0;
      tick_count <= AGE_TICK_RESET;
      age_tick <= 1'b0;
    end else begin
      tick_restart <= write_strobe && (address == ADDRESS_AGE_TICK);
      if (tick_restart || (tick_count[23:1] == 23'd0)) begin
        tick_count <= age_tick_cycles;
        age_tick <= !tick_restart;
      end else begin
        tick_count <= tick_count - 24'd1;
        age_tick <= 1'b0;
      end
    end
  end

  // counter increments, one pipeline stage ahead of the counters
  logic [4:0] increment [COUNTERS];

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] sum;
    sum = 5'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + 5'(bits[i]);
    end
    return sum;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < COUNTERS; k++) begin
        increment[k] <= 5'd0;
      end
    end else begin
      increment[0] <= 5'(event_delivered);
      increment[1] <= 5'(event_aborted);
      increment[2] <= ones({12'd0, event_duplicate});
      increment[3] <= ones({12'd0, event_rogue});
      increment[4] <= ones(event_fcs_error);
      increment[5] <= ones(event_hec_corrected);
      increment[6] <= ones(event_hec_uncorrectable);
      increment[7] <= ones(event_window_miss);
      increment[8] <= ones(event_truncated);
      increment[9] <= ones({12'd0, event_oversize});
      increment[10] <= ones({12'd0, event_age_expired});
      increment[11] <= ones({12'd0, event_untagged_discarded});
      increment[12] <= ones({7'd0, event_fifo_full_abort});
      increment[13] <= ones(event_leg_fault);
      increment[14] <= ones({8'd0, active_leg_write});
      increment[15] <= ones(event_overflow);
    end
  end

  // counters: a write clears, and the same cycle's events still count
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic clear;
    assign clear = write_strobe && (address == 10'h040 + 10'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[k] <= 32'd0;
      end else begin
        counter[k] <= clear ? 32'(increment[k]) : counter[k] + 32'(increment[k]);
      end
    end
  end

  // interrupts: an event in the same cycle as its clear stays set
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_clear = (write_strobe && (address == ADDRESS_IRQ_STATUS)) ? write_data[4:0] : 5'd0;

  assign irq_set = {increment[10] != 5'd0,
                    increment[14] != 5'd0,
                    increment[13] != 5'd0,
                    increment[15] != 5'd0,
                    increment[12] != 5'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq_line <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_line <= |(irq_status & irq_enable);
    end
  end

endmodule
