module ure_part_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // words leaving the header stage
  input  logic        word_valid,
  input  logic [1:0]  word_port,
  input  logic        word_frag_first,
  input  logic        word_fault,
  input  logic [11:0] word_port_id,
  input  logic [47:0] window_base,

  // context of the word in the check stage's first cycle, two cycles later
  output logic [7:0]  check_index,
  output logic        check_window_hit,
  output logic [57:0] check_own_state,
  output logic        check_own_open,
  output logic        check_hold,
  output logic [31:0] check_partner_crc,
  output logic [13:0] check_partner_count,
  output logic        check_partner_valid,

  // fragment ends and faults from the check stage's second cycle
  input  logic [57:0] running_state [4],
  input  logic        post_valid,
  input  logic [1:0]  post_port,
  input  logic [7:0]  post_index,
  input  logic        fault_valid,
  input  logic [1:0]  fault_port,

  output logic        sweep_busy
);

  // context word: open, generation, then the state kept by the check stage
  localparam int OPEN = 63;
  localparam int STATE_OPEN = 57;
  localparam int COUNT_LSB = 32;

  function automatic logic [63:0] context_word(input logic [57:0] state, input logic [5:0] generation);
    return {state[STATE_OPEN], generation, state[56:0]};
  endfunction

  function automatic logic [57:0] context_state(input logic [63:0] word);
    return {word[OPEN], word[56:0]};
  endfunction

  // window check and index
  logic [11:0] base;
  logic [12:0] difference;
  logic [7:0]  index;
  logic        window_hit;

  assign base = window_base[12 * word_port +: 12];
  assign difference = {1'b0, word_port_id} - {1'b0, base};
  assign index = difference[7:0];
  assign window_hit = difference[12:8] == '0;

  // reset sweep
  logic       sweeping;
  logic [7:0] sweep_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign sweep_busy = sweeping;

  // write-back buffer: one pending entry per port, its data in the running state
  logic [3:0] pending;
  logic [3:0] last_valid;
  logic [7:0] last_index [4];
  logic [3:0] posted_1;
  logic [3:0] posted_2;

  // generations
  logic [5:0] generation [4];
  logic [5:0] floor_generation [4];
  logic [5:0] pass_generation [4];
  logic [3:0] hold;
  logic [3:0] generation_used;

  // scrub
  localparam logic [1:0] SCRUB_READ = 2'd0;
  localparam logic [1:0] SCRUB_CHECK = 2'd1;
  localparam logic [1:0] SCRUB_WRITE = 2'd2;

  logic [1:0] scrub_phase [4];
  logic [7:0] scrub_address [4];
  logic [3:0] scrub_cancel;
  logic [3:0] scrub_read_issued;
  logic [3:0] scrub_write_issued;

  // memory requests
  logic [3:0]  memory_enable;
  logic [3:0]  memory_write;
  logic [7:0]  memory_address [4];
  logic [63:0] memory_write_data [4];
  logic [63:0] memory_read_data [4];
  logic [63:0] read_data [4];
  logic [3:0]  write_done;
  logic [3:0]  scrub_read_done;
  logic [3:0]  scrub_write_done;
  logic        partner_bypass;
  logic        partner_displaced;

  // Own reads go first, then pending write-backs, then partner reads, then
  // the scrub. A pending write-back waits at most one cycle, because a port
  // reaches this stage at most once in three cycles.
  always_comb begin
    partner_bypass = 1'b0;
    partner_displaced = 1'b0;
    for (int memory = 0; memory < 4; memory++) begin
      logic own_read;
      logic partner_read;
      own_read = word_valid & word_frag_first & (word_port == 2'(memory));
      partner_read = word_valid & word_frag_first & (word_port == 2'(memory ^ 1));

      memory_enable[memory] = 1'b0;
      memory_write[memory] = 1'b0;
      memory_address[memory] = index;
      memory_write_data[memory] = context_word(running_state[memory], generation[memory]);
      write_done[memory] = 1'b0;
      scrub_read_done[memory] = 1'b0;
      scrub_write_done[memory] = 1'b0;

      if (sweeping) begin
        memory_enable[memory] = 1'b1;
        memory_write[memory] = 1'b1;
        memory_address[memory] = sweep_address;
        memory_write_data[memory] = '0;
      end else if (own_read) begin
        memory_enable[memory] = 1'b1;
      end else if (pending[memory]) begin
        memory_enable[memory] = 1'b1;
        memory_write[memory] = 1'b1;
        memory_address[memory] = last_index[memory];
        write_done[memory] = 1'b1;
        if (partner_read) begin
          partner_bypass = last_index[memory] == index;
          partner_displaced = last_index[memory] != index;
        end
      end else if (partner_read) begin
        memory_enable[memory] = 1'b1;
      end else if (scrub_phase[memory] == SCRUB_WRITE && !scrub_cancel[memory]) begin
        memory_enable[memory] = 1'b1;
        memory_write[memory] = 1'b1;
        memory_address[memory] = scrub_address[memory];
        memory_write_data[memory] = '0;
        scrub_write_done[memory] = 1'b1;
      end else if (scrub_phase[memory] == SCRUB_READ) begin
        memory_enable[memory] = 1'b1;
        memory_address[memory] = scrub_address[memory];
        scrub_read_done[memory] = 1'b1;
      end
    end
  end

  for (genvar memory = 0; memory < 4; memory++) begin : memories
    ure_sram_sp_256x64 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (memory_enable[memory]),
      .write      (memory_write[memory]),
      .address    (memory_address[memory]),
      .write_data (memory_write_data[memory]),
      .read_data  (memory_read_data[memory])
    );

    // macro output straight into a register
    always_ff @(posedge clk) begin
      read_data[memory] <= memory_read_data[memory];
    end
  end

  // word delay to the check stage, aligned with the read data
  logic [1:0] access_port;
  logic [7:0] access_index;
  logic       access_hit;
  logic       access_bypass;
  logic       access_displaced;
  logic [1:0] check_port;
  logic       check_own_bypass;
  logic       check_bypass;
  logic       check_displaced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_port <= '0;
      access_index <= '0;
      access_hit <= 1'b0;
      access_bypass <= 1'b0;
      access_displaced <= 1'b0;
      check_port <= '0;
      check_index <= '0;
      check_window_hit <= 1'b0;
      check_own_bypass <= 1'b0;
      check_bypass <= 1'b0;
      check_displaced <= 1'b0;
    end else begin
      access_port <= word_port;
      access_index <= index;
      access_hit <= window_hit;
      access_bypass <= partner_bypass;
      access_displaced <= partner_displaced;
      check_port <= access_port;
      check_index <= access_index;
      check_window_hit <= access_hit;
      check_own_bypass <= last_valid[access_port] && last_index[access_port] == access_index;
      check_bypass <= access_bypass;
      check_displaced <= access_displaced;
    end
  end

  // context selection for the check stage
  logic [1:0]  partner_port;
  logic [63:0] own_word;
  logic [63:0] partner_word;

  assign partner_port = check_port ^ 2'd1;

  // A write-back not yet in the memory, or written in the read's own cycle,
  // is taken from the running state that it was made from. The port's last
  // write-back is final by the access cycle, because a port's words reach
  // the check stage at least three cycles apart.
  always_comb begin
    if (check_own_bypass) begin
      own_word = context_word(running_state[check_port], generation[check_port]);
    end else begin
      own_word = read_data[check_port];
    end

    // the partner's write-backs after the read are taken too, so that the
    // word agrees with the partner's words that leave before it
    if (check_bypass
        || ((posted_1[partner_port] || posted_2[partner_port])
            && last_valid[partner_port] && last_index[partner_port] == check_index)) begin
      partner_word = context_word(running_state[partner_port], generation[partner_port]);
    end else begin
      partner_word = read_data[partner_port];
    end
  end

  assign check_own_state = context_state(own_word);
  assign check_own_open = own_word[OPEN] & (own_word[62:57] == generation[check_port]);
  assign check_hold = hold[check_port];
  assign check_partner_crc = partner_word[31:0];
  assign check_partner_count = partner_word[COUNT_LSB +: 14];
  assign check_partner_valid = ~check_displaced & partner_word[OPEN]
                             & (partner_word[62:57] == generation[partner_port])
                             & (partner_word[COUNT_LSB +: 14] != '0);

  // write-back buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      last_valid <= '0;
      posted_1 <= '0;
      posted_2 <= '0;
      for (int port = 0; port < 4; port++) begin
        last_index[port] <= '0;
      end
    end else begin
      posted_1 <= {3'd0, post_valid} << post_port;
      posted_2 <= posted_1;
      for (int port = 0; port < 4; port++) begin
        if (fault_valid && fault_port == 2'(port)) begin
          pending[port] <= 1'b0;
          last_valid[port] <= 1'b0;
        end else if (post_valid && post_port == 2'(port)) begin
          pending[port] <= 1'b1;
          last_valid[port] <= 1'b1;
          last_index[port] <= post_index;
        end else if (write_done[port]) begin
          pending[port] <= 1'b0;
        end
      end
    end
  end

  // Generations and scrub. After a scrub pass, every open entry of a port
  // carries a generation from the one at the pass start onwards, so a fault
  // may advance the generation unless that would reach the oldest such
  // value. The port then holds, and its fragments are dropped, until the next
  // pass has ended. A fault on a port that has started no fragment and
  // written no entry since its last advance leaves the generation as it is,
  // because no entry can hold the current one, so a burst of faults costs a
  // single step.
  logic [3:0] scrub_advance;
  logic [3:0] generation_touch;

  // a fault word reads the entry of the fragment that it cuts and writes none
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      generation_touch[port] = (word_valid & word_frag_first & ~word_fault & (word_port == 2'(port)))
                             | (post_valid & (post_port == 2'(port)));
    end
  end

  logic [3:0] pass_end;
  logic [3:0] pass_ended;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic stale;
      stale = read_data[port][OPEN] & (read_data[port][62:57] != generation[port]);
      case (scrub_phase[port])
        SCRUB_CHECK: scrub_advance[port] = ~stale | scrub_cancel[port];
        SCRUB_WRITE: scrub_advance[port] = scrub_write_issued[port] | scrub_cancel[port];
        default:     scrub_advance[port] = 1'b0;
      endcase
      pass_end[port] = scrub_advance[port] & (scrub_address[port] == 8'd255);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      generation_used <= '0;
      scrub_cancel <= '0;
      scrub_read_issued <= '0;
      scrub_write_issued <= '0;
      pass_ended <= '0;
      for (int port = 0; port < 4; port++) begin
        generation[port] <= '0;
        floor_generation[port] <= '0;
        pass_generation[port] <= '0;
        scrub_phase[port] <= SCRUB_READ;
        scrub_address[port] <= '0;
      end
    end else begin
      // The scrub learns of its grants a cycle late, to keep the memory
      // arbitration out of its own paths. It may then read or write the same
      // entry twice, which is harmless.
      scrub_read_issued <= scrub_read_done;
      scrub_write_issued <= scrub_write_done;
      pass_ended <= pass_end;

      for (int port = 0; port < 4; port++) begin
        if (scrub_advance[port]) begin
          scrub_phase[port] <= SCRUB_READ;
          scrub_address[port] <= scrub_address[port] + 8'd1;
        end else if (scrub_phase[port] == SCRUB_READ && scrub_read_issued[port]) begin
          scrub_phase[port] <= SCRUB_CHECK;
        end else if (scrub_phase[port] == SCRUB_CHECK) begin
          scrub_phase[port] <= SCRUB_WRITE;
        end

        // a write-back to the entry after the scrub read it makes it current
        if (scrub_advance[port]) begin
          scrub_cancel[port] <= 1'b0;
        end else if (post_valid && post_port == 2'(port) && post_index == scrub_address[port]
                     && (scrub_phase[port] != SCRUB_READ || scrub_read_done[port]
                         || scrub_read_issued[port])) begin
          scrub_cancel[port] <= 1'b1;
        end else if (scrub_phase[port] == SCRUB_READ && !scrub_read_issued[port]) begin
          scrub_cancel[port] <= 1'b0;
        end

        if (pass_end[port]) begin
          floor_generation[port] <= pass_generation[port];
          pass_generation[port] <= generation[port];
        end

        // a fault in the cycle a pass ends is compared with the older
        // floor, which is the safe side, and a held port is released a
        // cycle after the pass
        if (fault_valid && fault_port == 2'(port) && !generation_used[port] && !generation_touch[port]) begin
          generation_used[port] <= 1'b0;
        end else if (fault_valid && fault_port == 2'(port)) begin
          if (generation[port] + 6'd1 == floor_generation[port]) begin
            hold[port] <= 1'b1;
            generation_used[port] <= 1'b1;
          end else begin
            generation[port] <= generation[port] + 6'd1;
            hold[port] <= 1'b0;
            generation_used[port] <= generation_touch[port];
          end
        end else if (pass_ended[port] && hold[port] && generation[port] + 6'd1 != floor_generation[port]) begin
          generation[port] <= generation[port] + 6'd1;
          hold[port] <= 1'b0;
          generation_used[port] <= generation_touch[port];
        end else if (generation_touch[port]) begin
          generation_used[port] <= 1'b1;
        end
      end
    end
  end

endmodule
