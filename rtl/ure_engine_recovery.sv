module ure_engine_recovery #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // fragments from the partition
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [31:0] frag_data,
  input  logic [ure_pkg::DESC_WIDTH-1:0] frag_desc,

  // configuration of the two pairs, bit 0 for pair 2*PARTITION
  input  logic [1:0]  cfg_type_c,
  input  logic [1:0]  cfg_auto_switch,
  input  logic [1:0]  cfg_active_leg,
  input  logic [1:0]  cfg_untagged_pass,
  input  logic [1:0]  cfg_untagged_leg,
  input  logic        age_tick,
  input  logic [3:0]  cfg_age_limit,
  input  logic [3:0]  cfg_recovery_timeout,
  output logic [1:0]  active_leg,
  output logic [1:0]  active_leg_write,

  // fault levels of the four ports, registered
  input  logic [3:0]  port_fault,

  // history clear request from the register file
  input  logic        clear_valid,
  input  logic        clear_pair,
  input  logic [7:0]  clear_index,
  output logic        clear_done,

  // history sweep after reset
  output logic        sweep_busy,

  // words to the four port packers
  output logic        pack_valid,
  output logic [1:0]  pack_port,
  output logic [31:0] pack_data,
  output logic [3:0]  pack_lanes,
  output logic [11:0] pack_stream,
  output logic        pack_start,
  output logic        pack_end,
  output logic        pack_abort,
  output logic        pack_flush,
  output logic        pack_head,
  output logic        pack_commit,
  output logic        pack_drop,

  // a frame cut by the output path, already ended east with an abort
  input  logic        cut_valid,
  input  logic [11:0] cut_stream,

  // counter events
  output logic        event_duplicate,
  output logic        event_rogue,
  output logic        event_oversize,
  output logic        event_age_expired,
  output logic        event_untagged_discarded,
  output logic        event_switch,
  output logic        event_leg_fault
);

  import ure_pkg::*;

  // copy states of a leg in the history entry
  localparam logic [1:0] COPY_NONE      = 2'd0;
  localparam logic [1:0] COPY_MEMBER    = 2'd1;
  localparam logic [1:0] COPY_DROP      = 2'd2;
  localparam logic [1:0] COPY_UNDECIDED = 2'd3;

  // history entry, one per stream in each pair's SRAM
  typedef struct packed {
    logic [3:0]       age;
    logic [1:0]       held;
    logic             opener;
    logic             source;
    logic [1:0][1:0]  copy;
    logic [13:0]      count;
    logic [4:0]       delta;
    logic             spare;
    logic [14:0]      history;
    logic [15:0]      recovery;
    logic             valid;
  } entry_t;

  typedef struct packed {
    logic        active;
    logic [7:0]  index;
    entry_t      entry;
    logic        deciding;
    logic        crc_valid;
    logic [31:0] crc;
    logic        partner_valid;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [7:0]  index;
    entry_t      entry;
  } write_t;

  localparam logic [1:0] TOKEN_NONE  = 2'd0;
  localparam logic [1:0] TOKEN_WORD  = 2'd1;
  localparam logic [1:0] TOKEN_SCRUB = 2'd2;
  localparam logic [1:0] TOKEN_CLEAR = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        cut;
    logic [1:0]  port;
    logic [7:0]  index;
    logic [3:0]  lanes;
    logic [13:0] offset;
    logic        frame_start;
    logic        frame_end;
    logic        frag_start;
    logic        frag_end;
    logic [15:0] sequence_number;
    logic        seq_valid;
    logic        untagged;
    logic        fcs_good;
    logic        fault;
    logic        error;
    logic [31:0] data;
  } token_t;

  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

  // reset sweep of both history SRAMs
  logic [8:0] sweep_count;
  logic       sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 9'd0;
    end else if (sweeping) begin
      sweep_count <= sweep_count + 9'd1;
    end
  end

  assign sweeping = !sweep_count[8];
  assign sweep_busy = sweeping;
  assign frag_ready = !sweeping;

  // stage 0: input register
  token_t stage0;
  token_t stage1;
  token_t stage2;
  logic [31:0] stage1_partner_crc;
  logic [13:0] stage1_partner_count;
  logic        stage1_partner_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0 <= '0;
    end else begin
      stage0 <= '0;
      if (frag_valid && frag_ready) begin
        stage0.kind <= TOKEN_WORD;
        stage0.port <= frag_desc[DESC_PORT_LSB +: 2];
        stage0.index <= frag_desc[DESC_INDEX_LSB +: 8];
        stage0.lanes <= frag_desc[DESC_LANES_LSB +: 4];
        stage0.offset <= frag_desc[DESC_OFFSET_LSB +: 14];
        stage0.frame_start <= frag_desc[DESC_FRAME_START];
        stage0.frame_end <= frag_desc[DESC_FRAME_END];
        stage0.frag_start <= frag_desc[DESC_FRAG_START];
        stage0.frag_end <= frag_desc[DESC_FRAG_END];
        stage0.sequence_number <= frag_desc[DESC_SEQ_LSB +: 16];
        stage0.seq_valid <= frag_desc[DESC_SEQ_VALID];
        stage0.untagged <= frag_desc[DESC_UNTAGGED];
        stage0.fcs_good <= frag_desc[DESC_FCS_GOOD];
        stage0.fault <= frag_desc[DESC_FAULT];
        stage0.error <= frag_desc[DESC_ERROR];
        stage0.data <= frag_data;
      end
    end
  end

  // partner context rides beside stage 0 and is latched into the slot at stage 1
  logic [31:0] stage0_partner_crc;
  logic [13:0] stage0_partner_count;
  logic        stage0_partner_valid;

  always_ff @(posedge clk) begin
    stage0_partner_crc <= frag_desc[DESC_PARTNER_CRC_LSB +: 32];
    stage0_partner_count <= frag_desc[DESC_PARTNER_COUNT_LSB +: 14];
    stage0_partner_valid <= frag_desc[DESC_PARTNER_VALID];
  end

  // history SRAMs, one per pair
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [1:0][63:0] sram_write_data;
  logic [1:0][63:0] sram_read_data;
  logic [1:0][63:0] read_data;

  ure_sram_sp_256x64 u_history_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  ure_sram_sp_256x64 u_history_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  // read data is registered beside the macro, since it arrives late in the cycle
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // write-back buffers, two entries per pair, and the write of the previous cycle
  write_t [1:0][1:0] buffer;
  write_t [1:0]      last_write;
  slot_t  [3:0]      slots;
  logic [3:0][31:0]  slot_partner_crc;
  logic [3:0][13:0]  slot_partner_count;
  logic [3:0]        stage1_partner_valid_latched;

  // scrub, clear and cut requests
  logic [7:0]  scrub_index;
  logic        scrub_pair;
  logic        pass_active;
  logic        pass_age;
  logic [1:0]  pass_close_leg;
  logic [1:0]  pass_close;
  logic        age_request;
  logic [1:0][1:0] close_request;
  logic        clear_pending;
  logic        clear_pending_pair;
  logic [7:0]  clear_pending_index;
  logic        cut_pending;
  logic [11:0] cut_pending_stream;

  // memory port per pair: a word's read first, then the oldest write, then a scrub, clear or cut read
  logic [1:0] word_read;
  logic [1:0] buffer_drain;
  logic       token_issue;
  token_t     token_new;
  logic       token_pair;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      word_read[pair] = (stage0.kind == TOKEN_WORD) && stage0.frag_start && (stage0.port[1] == pair[0]);
      buffer_drain[pair] = !word_read[pair] && buffer[pair][0].valid && !sweeping;
    end

    token_new = '0;
    token_issue = 1'b0;
    token_pair = 1'b0;
    if (!sweeping && (stage0.kind == TOKEN_NONE) && (stage1.kind[1] == 1'b0) && (stage2.kind[1] == 1'b0)) begin
      if (cut_pending && !buffer[cut_pending_stream[9]][0].valid) begin
        token_new.kind = TOKEN_CLEAR;
        token_new.cut = 1'b1;
        token_new.port = {cut_pending_stream[9], cut_pending_stream[8]};
        token_new.index = cut_pending_stream[7:0];
        token_issue = 1'b1;
        token_pair = cut_pending_stream[9];
      end else if (clear_pending && !buffer[clear_pending_pair][0].valid) begin
        token_new.kind = TOKEN_CLEAR;
        token_new.port = {clear_pending_pair, 1'b0};
        token_new.index = clear_pending_index;
        token_issue = 1'b1;
        token_pair = clear_pending_pair;
      end else if (pass_active && !buffer[scrub_pair][0].valid) begin
        token_new.kind = TOKEN_SCRUB;
        token_new.port = {scrub_pair, 1'b0};
        token_new.index = scrub_index;
        token_issue = 1'b1;
        token_pair = scrub_pair;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      sram_enable[pair] = 1'b0;
      sram_write[pair] = 1'b0;
      sram_address[pair] = stage0.index;
      sram_write_data[pair] = '0;
      if (sweeping) begin
        sram_enable[pair] = 1'b1;
        sram_write[pair] = 1'b1;
        sram_address[pair] = sweep_count[7:0];
      end else if (word_read[pair]) begin
        sram_enable[pair] = 1'b1;
      end else if (buffer_drain[pair]) begin
        sram_enable[pair] = 1'b1;
        sram_write[pair] = 1'b1;
        sram_address[pair] = buffer[pair][0].index;
        sram_write_data[pair] = buffer[pair][0].entry;
      end else if (token_issue && (token_pair == pair[0])) begin
        sram_enable[pair] = 1'b1;
        sram_address[pair] = token_new.index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= token_issue ? token_new : stage0;
      stage2 <= stage1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_partner_crc <= stage0_partner_crc;
    stage1_partner_count <= stage0_partner_count;
    stage1_partner_valid <= stage0_partner_valid;
  end

  // stage 2: resolve the entry, newest copy first
  logic        work_pair;
  logic        work_leg;
  logic [1:0]  work_port;
  logic [1:0]  other_port;
  entry_t      resolved;
  logic        busy;

  assign work_port = stage2.port;
  assign work_pair = stage2.port[1];
  assign work_leg = stage2.port[0];
  assign other_port = {stage2.port[1], !stage2.port[0]};

  always_comb begin
    resolved = entry_t'(read_data[work_pair]);
    if (last_write[work_pair].valid && (last_write[work_pair].index == stage2.index)) begin
      resolved = last_write[work_pair].entry;
    end
    for (int position = 0; position < 2; position++) begin
      if (buffer[work_pair][position].valid && (buffer[work_pair][position].index == stage2.index)) begin
        resolved = buffer[work_pair][position].entry;
      end
    end
    for (int leg = 0; leg < 2; leg++) begin
      if (slots[{work_pair, leg[0]}].active && (slots[{work_pair, leg[0]}].index == stage2.index)) begin
        resolved = slots[{work_pair, leg[0]}].entry;
      end
    end
    if ((stage2.kind == TOKEN_WORD) && !stage2.frag_start) begin
      resolved = slots[work_port].entry;
    end

    // a scrub, clear or cut of an entry in flight is tried again later
    busy = 1'b0;
    for (int leg = 0; leg < 2; leg++) begin
      if (slots[{work_pair, leg[0]}].active && (slots[{work_pair, leg[0]}].index == stage2.index)) begin
        busy = 1'b1;
      end
    end
    if ((stage1.kind == TOKEN_WORD) && (stage1.port[1] == work_pair) && (stage1.index == stage2.index)) begin
      busy = 1'b1;
    end
    if ((stage0.kind == TOKEN_WORD) && (stage0.port[1] == work_pair) && (stage0.index == stage2.index)) begin
      busy = 1'b1;
    end
  end

  // sequence classification of the word's sequence
  logic       seq_new;
  logic       seq_duplicate;
  logic       seq_rogue;
  logic       seq_unmarked;
  logic [4:0] seq_delta;
  logic [15:0] seq_base;

  ure_engine_sequence u_sequence (
    .valid           (resolved.valid),
    .recovery        (resolved.recovery),
    .history         (resolved.history),
    .held            (resolved.held[work_leg] && cfg_type_c[work_pair]),
    .sequence_number (stage2.sequence_number),
    .is_new          (seq_new),
    .is_duplicate    (seq_duplicate),
    .is_rogue        (seq_rogue),
    .is_unmarked     (seq_unmarked),
    .delta           (seq_delta),
    .recovery_base   (seq_base)
  );

  // open sequence of the entry
  logic [15:0] open_sequence;
  logic        is_open;

  assign is_open = resolved.delta != 5'd0;
  assign open_sequence = resolved.delta[4] ? (resolved.recovery - {12'd0, resolved.delta[3:0]})
                                           : (resolved.recovery + {12'd0, resolved.delta[3:0]});

  // lanes beyond the delivered count
  logic [2:0]  word_bytes;
  logic [14:0] word_end;
  logic        covers_count;
  logic [3:0]  new_lanes;
  logic [3:0]  first_lane_mask;

  always_comb begin
    word_bytes = 3'(stage2.lanes[0]) + 3'(stage2.lanes[1]) + 3'(stage2.lanes[2]) + 3'(stage2.lanes[3]);
    word_end = {1'b0, stage2.offset} + {12'd0, word_bytes};
    covers_count = (stage2.offset <= resolved.count) && ({1'b0, resolved.count} < word_end);
    new_lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      first_lane_mask[lane] = 1'b0;
      for (int below = 0; below < lane; below++) begin
        if (stage2.lanes[below]) begin
          first_lane_mask[lane] = 1'b1;
        end
      end
    end
    // byte k of the word sits at offset + k; lane i holds byte (number of valid lanes below i)
    for (int lane = 0; lane < 4; lane++) begin
      logic [2:0] rank;
      rank = 3'd0;
      for (int below = 0; below < lane; below++) begin
        rank = rank + 3'(stage2.lanes[below]);
      end
      if (stage2.lanes[lane] && (({1'b0, stage2.offset} + {12'd0, rank}) >= {1'b0, resolved.count})) begin
        new_lanes[lane] = 1'b1;
      end
    end
  end

  // delivered-byte CRC over the lanes that pass, seeded from the partner context at a change of source
  logic        other_in_flight;
  logic        crc_base_valid;
  logic [31:0] crc_base;
  logic        partner_now;
  logic        seed_now;
  logic [31:0] slot_crc;
  logic        slot_crc_valid;
  logic [31:0] crc_passed;
  logic [31:0] crc_all;
  logic [31:0] crc_seeded;
  logic [31:0] crc_head;

  assign slot_crc = slots[work_port].crc;
  assign slot_crc_valid = slots[work_port].crc_valid;

  ure_engine_crc32 u_crc_passed (
    .crc_in  (crc_seeded),
    .data    (stage2.data),
    .lanes   (new_lanes),
    .crc_out (crc_passed)
  );

  ure_engine_crc32 u_crc_head (
    .crc_in  (stage2.frame_start ? CRC_SEED : slot_crc),
    .data    (stage2.data),
    .lanes   (stage2.lanes),
    .crc_out (crc_head)
  );

  assign crc_all = crc_head;

  assign other_in_flight = slots[other_port].active && (slots[other_port].index == stage2.index);

  always_comb begin
    crc_base_valid = slot_crc_valid;
    crc_base = slot_crc;
    partner_now = slots[work_port].partner_valid;
    if (stage2.frag_start) begin
      crc_base_valid = other_in_flight && slots[other_port].crc_valid;
      crc_base = slots[other_port].crc;
      partner_now = stage1_partner_valid_latched[work_port] && is_open
                    && (resolved.source != work_leg) && (resolved.copy[!work_leg] == COPY_MEMBER)
                    && !other_in_flight;
    end
    seed_now = !crc_base_valid && partner_now && (slot_partner_count[work_port] == resolved.count);
    crc_seeded = seed_now ? slot_partner_crc[work_port] : crc_base;
  end

  // commit of a delivered sequence into the history
  function automatic entry_t commit_entry(input entry_t entry);
    entry_t result;
    logic [15:0] sequence_number;
    logic [15:0] shift;
    logic [30:0] widened;
    result = entry;
    sequence_number = entry.delta[4] ? (entry.recovery - {12'd0, entry.delta[3:0]})
                                     : (entry.recovery + {12'd0, entry.delta[3:0]});
    if (!entry.valid) begin
      result.valid = 1'b1;
      result.recovery = sequence_number;
      result.history = '0;
    end else if (entry.delta[4]) begin
      result.history[entry.delta[3:0] - 4'd1] = 1'b1;
    end else begin
      shift = {12'd0, entry.delta[3:0]};
      widened = {entry.history, 1'b1, 15'd0} >> shift;
      result.history = widened[29:15];
      result.recovery = sequence_number;
    end
    result.delta = 5'd0;
    result.count = '0;
    result.age = '0;
    return result;
  endfunction

  // frame ends with abort: the sequence is released and the leg held
  function automatic entry_t release_entry(input entry_t entry, input logic type_c);
    entry_t result;
    result = entry;
    if (type_c) begin
      result.held[entry.source] = 1'b1;
    end
    for (int leg = 0; leg < 2; leg++) begin
      if (entry.copy[leg] == COPY_MEMBER) begin
        result.copy[leg] = COPY_DROP;
      end
    end
    result.delta = 5'd0;
    result.count = '0;
    return result;
  endfunction

  // stage 2 decision
  entry_t     updated;
  logic       write_entry;
  logic       slot_take;
  logic       slot_release;
  logic       slot_deciding;
  logic       crc_valid_next;
  logic [31:0] crc_next;
  logic       partner_qualified;
  logic       frame_closed;
  logic       out_valid;
  logic [1:0] out_port;
  logic [3:0] out_lanes;
  logic       out_leg;
  logic       out_start;
  logic       out_end;
  logic       out_abort;
  logic       out_flush;
  logic       out_head;
  logic       out_commit;
  logic       out_drop;
  logic       count_duplicate;
  logic       count_rogue;
  logic       count_oversize;
  logic       count_age;
  logic       count_untagged;
  logic       scrub_advance;
  logic       clear_finished;
  logic       cut_finished;
  logic       word_filtered;
  logic       untagged_allowed;
  logic       may_take_over;
  logic       passing;
  logic       verdict_good;
  logic       oversize;
  logic       close_copy;
  logic       stream_word;

  assign stream_word = (stage2.kind == TOKEN_WORD) && (stage2.frag_start || slots[work_port].active)
                       && (!stage2.fault || (stage2.frag_end && stage2.error));

  always_comb begin
    updated = resolved;
    write_entry = 1'b0;
    slot_take = 1'b0;
    slot_release = 1'b0;
    slot_deciding = slots[work_port].deciding;
    crc_valid_next = slot_crc_valid;
    crc_next = slot_crc;
    partner_qualified = slots[work_port].partner_valid;
    frame_closed = 1'b0;
    out_valid = 1'b0;
    out_port = work_port;
    out_lanes = '0;
    out_leg = work_leg;
    out_start = 1'b0;
    out_end = 1'b0;
    out_abort = 1'b0;
    out_flush = 1'b0;
    out_head = 1'b0;
    out_commit = 1'b0;
    out_drop = 1'b0;
    count_duplicate = 1'b0;
    count_rogue = 1'b0;
    count_oversize = 1'b0;
    count_age = 1'b0;
    count_untagged = 1'b0;
    scrub_advance = 1'b0;
    clear_finished = 1'b0;
    cut_finished = 1'b0;
    passing = 1'b0;
    verdict_good = 1'b0;
    oversize = 1'b0;
    close_copy = 1'b0;
    word_filtered = !cfg_type_c[work_pair] && (work_leg != cfg_active_leg[work_pair]);
    untagged_allowed = cfg_untagged_pass[work_pair] && (cfg_untagged_leg[work_pair] == work_leg)
                       && !(is_open && (resolved.opener == work_leg));
    may_take_over = !(other_in_flight && (resolved.source != work_leg))
                    || (resolved.copy[resolved.source] != COPY_MEMBER);

    if (stage2.kind == TOKEN_WORD) begin
      if (stage2.frag_start) begin
        slot_take = 1'b1;
        crc_valid_next = 1'b0;
        slot_deciding = 1'b0;
        // the partner context seeds the CRC only if it is the idle source's copy of the open frame
        partner_qualified = partner_now;
        crc_valid_next = crc_base_valid;
        crc_next = crc_base;
      end

      if (stage2.fault) begin
        // port fault: the cut fragment is closed here, the other entries by the closing pass
        if (stage2.frag_end && stage2.error && slots[work_port].active) begin
          close_copy = 1'b1;
        end
      end else if (word_filtered) begin
        out_valid = stage2.frag_end;
        out_flush = stage2.frag_end;
      end else begin
        if (stage2.frame_start) begin
          if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
            // the old undecided copy never ended: close it and drop the new one
            out_valid = 1'b1;
            out_abort = 1'b1;
            out_end = 1'b1;
            updated.copy[work_leg] = COPY_DROP;
            updated.held[work_leg] = cfg_type_c[work_pair];
          end else begin
            updated.copy[work_leg] = COPY_NONE;
            slot_deciding = 1'b1;
            crc_next = crc_head;
            crc_valid_next = 1'b1;
          end
        end

        if (slot_deciding) begin
          crc_next = crc_head;
          if (stage2.seq_valid) begin
            slot_deciding = 1'b0;
            out_valid = 1'b1;
            out_flush = stage2.frag_end;
            if (is_open && (stage2.sequence_number == open_sequence)) begin
              updated.copy[work_leg] = COPY_MEMBER;
              out_drop = 1'b1;
              if (other_in_flight) begin
                crc_valid_next = slots[other_port].crc_valid;
                crc_next = slots[other_port].crc;
              end else begin
                crc_valid_next = 1'b0;
              end
            end else if (!is_open && seq_new) begin
              updated.delta = seq_delta;
              if (seq_base != resolved.recovery) begin
                updated.recovery = seq_base;
                updated.history = '0;
              end
              updated.count = word_end[13:0];
              updated.source = work_leg;
              updated.opener = work_leg;
              updated.copy[work_leg] = COPY_MEMBER;
              updated.held[work_leg] = 1'b0;
              updated.age = '0;
              out_commit = 1'b1;
              out_lanes = stage2.lanes;
              crc_valid_next = 1'b1;
              crc_next = crc_head;
            end else begin
              out_drop = 1'b1;
              count_duplicate = seq_duplicate;
              count_rogue = seq_rogue;
              if ((seq_new || seq_unmarked) && cfg_type_c[work_pair]) begin
                updated.held[work_leg] = 1'b1;
              end
              updated.copy[work_leg] = COPY_DROP;
            end
          end else if (stage2.untagged) begin
            slot_deciding = 1'b0;
            out_valid = 1'b1;
            out_flush = stage2.frag_end;
            if (untagged_allowed) begin
              out_commit = 1'b1;
              out_lanes = stage2.lanes;
              updated.copy[work_leg] = COPY_UNDECIDED;
              if (stage2.frame_end) begin
                out_end = 1'b1;
                out_abort = !stage2.fcs_good;
                updated.copy[work_leg] = COPY_NONE;
              end
            end else begin
              out_drop = 1'b1;
              count_untagged = 1'b1;
              updated.copy[work_leg] = stage2.frame_end ? COPY_NONE : COPY_DROP;
            end
          end else if (stage2.frag_end) begin
            // head ends before its sequence: sent east undecided under its own leg
            slot_deciding = 1'b0;
            out_valid = 1'b1;
            out_flush = 1'b1;
            out_lanes = stage2.lanes;
            out_start = stage2.frame_start;
            if (!(resolved.held[work_leg] && cfg_type_c[work_pair]) && !(is_open && (resolved.opener == work_leg))
                && !stage2.error) begin
              out_head = 1'b1;
              updated.copy[work_leg] = COPY_UNDECIDED;
              updated.age = '0;
            end else begin
              out_drop = 1'b1;
              updated.held[work_leg] = cfg_type_c[work_pair];
              updated.copy[work_leg] = COPY_DROP;
            end
          end else begin
            out_valid = 1'b1;
            out_head = 1'b1;
            out_lanes = stage2.lanes;
            out_start = stage2.frame_start;
          end

        end else if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
          // continuation of an undecided head or an untagged frame: its own leg is its only supplier
          out_valid = 1'b1;
          out_lanes = stage2.lanes;
          out_flush = stage2.frag_end;
          if (stage2.seq_valid) begin
            if (is_open && (stage2.sequence_number == open_sequence)) begin
              out_end = 1'b1;
              out_abort = 1'b1;
              updated.copy[work_leg] = COPY_MEMBER;
            end else if (!is_open && seq_new) begin
              updated.delta = seq_delta;
              if (seq_base != resolved.recovery) begin
                updated.recovery = seq_base;
                updated.history = '0;
              end
              updated.count = word_end[13:0];
              updated.source = work_leg;
              updated.opener = work_leg;
              updated.copy[work_leg] = COPY_MEMBER;
              updated.held[work_leg] = 1'b0;
              updated.age = '0;
              crc_valid_next = 1'b0;
            end else begin
              out_end = 1'b1;
              out_abort = 1'b1;
              count_duplicate = seq_duplicate;
              count_rogue = seq_rogue;
              if ((seq_new || seq_unmarked) && cfg_type_c[work_pair]) begin
                updated.held[work_leg] = 1'b1;
              end
              updated.copy[work_leg] = COPY_DROP;
            end
            if (stage2.frame_end && (updated.copy[work_leg] == COPY_DROP)) begin
              updated.copy[work_leg] = COPY_NONE;
            end
          end else if (stage2.frame_end || stage2.error) begin
            out_end = 1'b1;
            out_abort = !(stage2.untagged && untagged_allowed && stage2.fcs_good && !stage2.error);
            count_untagged = stage2.untagged && !untagged_allowed;
            updated.copy[work_leg] = COPY_NONE;
          end

        end else if ((resolved.copy[work_leg] == COPY_MEMBER) && is_open) begin
          out_valid = stage2.frag_end;
          out_flush = stage2.frag_end;
          if (covers_count && !stage2.error) begin
            if (resolved.source == work_leg) begin
              passing = 1'b1;
            end else if (may_take_over) begin
              if (seed_now) begin
                crc_valid_next = 1'b1;
              end
              // without a delivered-byte CRC the source does not change, and the frame waits for it
              passing = crc_valid_next;
            end
          end
          if (passing) begin
            out_valid = 1'b1;
            out_lanes = new_lanes;
            out_leg = resolved.opener;
            out_start = stage2.frame_start && (resolved.count == 14'd0);
            updated.source = work_leg;
            updated.count = word_end[13:0];
            crc_next = crc_passed;
            verdict_good = crc_valid_next ? (crc_passed == CRC32_RESIDUE) : stage2.fcs_good;
            oversize = word_end[14] && !stage2.frame_end;
            if (stage2.frame_end) begin
              out_end = 1'b1;
              frame_closed = 1'b1;
              updated.copy[work_leg] = COPY_NONE;
              if (verdict_good) begin
                updated = commit_entry(updated);
                for (int leg = 0; leg < 2; leg++) begin
                  if (updated.copy[leg] == COPY_MEMBER) begin
                    updated.copy[leg] = COPY_DROP;
                  end
                end
              end else begin
                out_abort = 1'b1;
                updated = release_entry(updated, cfg_type_c[work_pair]);
              end
            end else if (oversize) begin
              out_end = 1'b1;
              out_abort = 1'b1;
              count_oversize = 1'b1;
              frame_closed = 1'b1;
              updated = release_entry(updated, cfg_type_c[work_pair]);
              updated.copy[work_leg] = COPY_DROP;
            end
          end else if (stage2.error) begin
            close_copy = 1'b1;
          end else if (stage2.frame_end) begin
            updated.copy[work_leg] = COPY_NONE;
          end

        end else begin
          // dropped or orphan words
          out_valid = stage2.frag_end;
          out_flush = stage2.frag_end;
          if (stage2.frame_end || stage2.error) begin
            updated.copy[work_leg] = COPY_NONE;
          end
        end
      end

      // a cut copy closes; the frame goes on only from a copy in flight with a CRC
      if (close_copy) begin
        out_valid = 1'b1;
        out_flush = 1'b1;
        if (is_open && (resolved.copy[work_leg] == COPY_MEMBER) && (resolved.source == work_leg)) begin
          if (other_in_flight && (resolved.copy[!work_leg] == COPY_MEMBER) && slot_crc_valid) begin
            updated.source = !work_leg;
          end else begin
            out_end = 1'b1;
            out_abort = 1'b1;
            out_leg = resolved.opener;
            frame_closed = 1'b1;
            updated = release_entry(updated, cfg_type_c[work_pair]);
          end
        end else if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
          out_end = 1'b1;
          out_abort = 1'b1;
        end
        if (stage2.fault) begin
          updated.held[work_leg] = cfg_type_c[work_pair];
        end
        updated.copy[work_leg] = COPY_NONE;
      end

      if (stage2.frag_end) begin
        slot_release = 1'b1;
        write_entry = stream_word;
      end

    end else if ((stage2.kind == TOKEN_CLEAR) && !busy) begin
      write_entry = 1'b1;
      if (stage2.cut) begin
        cut_finished = 1'b1;
        if (is_open && (resolved.opener == stage2.port[0])) begin
          updated = release_entry(updated, cfg_type_c[work_pair]);
        end else if (resolved.copy[stage2.port[0]] == COPY_UNDECIDED) begin
          updated.copy[stage2.port[0]] = COPY_DROP;
        end
      end else begin
        clear_finished = 1'b1;
        updated.valid = 1'b0;
        updated.held = '0;
      end

    end else if ((stage2.kind == TOKEN_SCRUB) && !busy) begin
      write_entry = 1'b1;
      scrub_advance = 1'b1;
      out_port = {work_pair, resolved.source};
      out_leg = resolved.opener;
      // closing pass after a fault: one leg per pass
      if (pass_close[work_pair]) begin
        if (resolved.copy[pass_close_leg[work_pair]] == COPY_UNDECIDED) begin
          out_valid = 1'b1;
          out_port = {work_pair, pass_close_leg[work_pair]};
          out_leg = pass_close_leg[work_pair];
          out_end = 1'b1;
          out_abort = 1'b1;
          out_flush = 1'b1;
        end else if (is_open && (resolved.source == pass_close_leg[work_pair])) begin
          out_valid = 1'b1;
          out_end = 1'b1;
          out_abort = 1'b1;
          out_flush = 1'b1;
          updated = release_entry(updated, cfg_type_c[work_pair]);
        end
        updated.copy[pass_close_leg[work_pair]] = COPY_NONE;
        if (cfg_type_c[work_pair]) begin
          updated.held[pass_close_leg[work_pair]] = 1'b1;
          updated.held[!pass_close_leg[work_pair]] = 1'b0;
        end
      end
      // ageing: frame age while open, recovery timeout while idle
      if (pass_age && !out_valid) begin
        if ((updated.delta != 5'd0) || (updated.copy != '0)) begin
          if (updated.age != 4'hF) begin
            updated.age = updated.age + 4'd1;
          end
          if (updated.age >= cfg_age_limit) begin
            if (updated.delta != 5'd0) begin
              out_valid = 1'b1;
              out_end = 1'b1;
              out_abort = 1'b1;
              out_flush = 1'b1;
              out_port = {work_pair, updated.source};
              out_leg = updated.opener;
              count_age = 1'b1;
              updated = release_entry(updated, cfg_type_c[work_pair]);
              updated.age = '0;
            end else if (updated.copy[0] == COPY_UNDECIDED) begin
              out_valid = 1'b1;
              out_end = 1'b1;
              out_abort = 1'b1;
              out_flush = 1'b1;
              out_port = {work_pair, 1'b0};
              out_leg = 1'b0;
              count_age = 1'b1;
              updated.copy[0] = COPY_DROP;
            end else if (updated.copy[1] == COPY_UNDECIDED) begin
              out_valid = 1'b1;
              out_end = 1'b1;
              out_abort = 1'b1;
              out_flush = 1'b1;
              out_port = {work_pair, 1'b1};
              out_leg = 1'b1;
              count_age = 1'b1;
              updated.copy[1] = COPY_DROP;
            end else begin
              updated.copy = '0;
              updated.age = '0;
            end
          end
        end else if (updated.valid || (updated.held != '0)) begin
          if (updated.age != 4'hF) begin
            updated.age = updated.age + 4'd1;
          end
          if (updated.age >= cfg_recovery_timeout) begin
            updated.valid = 1'b0;
            updated.held = '0;
            updated.age = '0;
          end
        end
      end
    end
  end

  // partner context latched into the slot with its first word

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_partner_valid_latched <= '0;
    end else if ((stage1.kind == TOKEN_WORD) && stage1.frag_start) begin
      stage1_partner_valid_latched[stage1.port] <= stage1_partner_valid;
    end
  end

  always_ff @(posedge clk) begin
    if ((stage1.kind == TOKEN_WORD) && stage1.frag_start) begin
      slot_partner_crc[stage1.port] <= stage1_partner_crc;
      slot_partner_count[stage1.port] <= stage1_partner_count;
    end
  end

  // slot and write-back updates
  logic [1:0] drained_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        slots[port].active <= 1'b0;
        slots[port].index <= '0;
        slots[port].entry <= '0;
        slots[port].deciding <= 1'b0;
        slots[port].crc_valid <= 1'b0;
        slots[port].crc <= '0;
        slots[port].partner_valid <= 1'b0;
      end
      buffer <= '0;
      last_write <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        last_write[pair] <= '0;
        if (buffer_drain[pair]) begin
          last_write[pair] <= buffer[pair][0];
          buffer[pair][0] <= buffer[pair][1];
          buffer[pair][1] <= '0;
        end
      end

      if (stream_word || write_entry) begin
        // every slot of the pair that holds this stream sees the update in the next cycle;
        // a slot whose head is still undecided keeps its own CRC
        for (int leg = 0; leg < 2; leg++) begin
          if (slots[{work_pair, leg[0]}].active && (slots[{work_pair, leg[0]}].index == stage2.index)) begin
            slots[{work_pair, leg[0]}].entry <= updated;
            if (stream_word && !slot_deciding && !slots[{work_pair, leg[0]}].deciding) begin
              slots[{work_pair, leg[0]}].crc_valid <= crc_valid_next && !frame_closed;
              slots[{work_pair, leg[0]}].crc <= crc_next;
            end
            if (frame_closed) begin
              slots[{work_pair, leg[0]}].partner_valid <= 1'b0;
            end
          end
        end
      end

      if (stream_word) begin
        if (slot_take) begin
          slots[work_port].active <= 1'b1;
          slots[work_port].index <= stage2.index;
          slots[work_port].entry <= updated;
          slots[work_port].partner_valid <= partner_qualified;
        end
        slots[work_port].deciding <= slot_deciding;
        slots[work_port].crc_valid <= crc_valid_next && !frame_closed;
        slots[work_port].crc <= crc_next;
        if (slot_release) begin
          slots[work_port].active <= 1'b0;
          slots[work_port].deciding <= 1'b0;
          slots[work_port].partner_valid <= 1'b0;
        end
      end

      if (write_entry) begin
        // coalesce with a waiting write of the same entry, else append
        if (buffer[work_pair][1].valid && (buffer[work_pair][1].index == stage2.index)) begin
          buffer[work_pair][1].entry <= updated;
        end else if (buffer[work_pair][0].valid && (buffer[work_pair][0].index == stage2.index) && !buffer_drain[work_pair]) begin
          buffer[work_pair][0].entry <= updated;
        end else if (buffer_drain[work_pair] || !buffer[work_pair][0].valid) begin
          if (buffer_drain[work_pair] && buffer[work_pair][1].valid) begin
            buffer[work_pair][1] <= '{valid: 1'b1, index: stage2.index, entry: updated};
          end else begin
            buffer[work_pair][0] <= '{valid: 1'b1, index: stage2.index, entry: updated};
          end
        end else begin
          buffer[work_pair][1] <= '{valid: 1'b1, index: stage2.index, entry: updated};
        end
      end
    end
  end

  // the model of this pipeline shows that two entries never overflow
  // while a port's fragment starts are at least two cycles apart
  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && write_entry && buffer[work_pair][1].valid && !buffer_drain[work_pair]
        && (buffer[work_pair][1].index != stage2.index) && (buffer[work_pair][0].index != stage2.index)) begin
      $error("history write-back buffer overflow");
    end
  end
  // synthesis translate_on

  // scrub passes: ageing on every tick, closing a leg after its fault
  logic [3:0] fault_previous;
  logic [3:0] fault_rising;
  logic [3:0] fault_events_pending;

  assign fault_rising = port_fault & ~fault_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_previous <= '0;
      fault_events_pending <= '0;
      age_request <= 1'b0;
      close_request <= '0;
      pass_active <= 1'b0;
      pass_age <= 1'b0;
      pass_close <= '0;
      pass_close_leg <= '0;
      scrub_index <= '0;
      scrub_pair <= 1'b0;
      clear_pending <= 1'b0;
      clear_pending_pair <= 1'b0;
      clear_pending_index <= '0;
      cut_pending <= 1'b0;
      cut_pending_stream <= '0;
    end else begin
      fault_previous <= port_fault;
      fault_events_pending <= (fault_events_pending | fault_rising) & ~(fault_events_pending & -fault_events_pending);

      if (age_tick) begin
        age_request <= 1'b1;
      end
      for (int port = 0; port < 4; port++) begin
        if (fault_rising[port] || ((stage2.kind == TOKEN_WORD) && stage2.fault && (stage2.port == port[1:0]))) begin
          close_request[port / 2][port % 2] <= 1'b1;
        end
      end

      if (!pass_active) begin
        if (age_request || (close_request != '0)) begin
          pass_active <= 1'b1;
          pass_age <= age_request;
          age_request <= 1'b0;
          scrub_index <= '0;
          scrub_pair <= 1'b0;
          for (int pair = 0; pair < 2; pair++) begin
            pass_close[pair] <= close_request[pair] != '0;
            pass_close_leg[pair] <= !close_request[pair][0];
            if (close_request[pair][0]) begin
              close_request[pair][0] <= 1'b0;
            end else begin
              close_request[pair][1] <= 1'b0;
            end
          end
        end
      end else if (scrub_advance) begin
        scrub_pair <= !scrub_pair;
        if (scrub_pair) begin
          scrub_index <= scrub_index + 8'd1;
          if (scrub_index == 8'hFF) begin
            pass_active <= 1'b0;
            pass_close <= '0;
          end
        end
      end

      if (clear_valid && !clear_pending) begin
        clear_pending <= 1'b1;
        clear_pending_pair <= clear_pair;
        clear_pending_index <= clear_index;
      end else if (clear_finished) begin
        clear_pending <= 1'b0;
      end

      if (cut_valid && (cut_stream[11:10] == PARTITION[1:0]) && !cut_pending) begin
        cut_pending <= 1'b1;
        cut_pending_stream <= cut_stream;
      end else if (cut_finished) begin
        cut_pending <= 1'b0;
      end
    end
  end

  // a cut that arrives while another waits is lost; the output path cuts rarely
  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && cut_valid && (cut_stream[11:10] == PARTITION[1:0]) && cut_pending && !cut_finished) begin
      $error("cut request lost while another waits");
    end
  end
  // synthesis translate_on

  assign clear_done = clear_finished;

  // automatic Type-B switch when the active leg has a fault and the other none
  logic [1:0] pair_fault_active;
  logic [1:0] pair_fault_other;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_fault_active[pair] = port_fault[{pair[0], cfg_active_leg[pair]}];
      pair_fault_other[pair] = port_fault[{pair[0], !cfg_active_leg[pair]}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_leg_write <= '0;
      active_leg <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        active_leg_write[pair] <= !cfg_type_c[pair] && cfg_auto_switch[pair] && pair_fault_active[pair]
                                  && !pair_fault_other[pair] && !active_leg_write[pair] && !sweeping;
        active_leg[pair] <= !cfg_active_leg[pair];
      end
    end
  end

  // output register to the packers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_port <= '0;
      pack_data <= '0;
      pack_lanes <= '0;
      pack_stream <= '0;
      pack_start <= 1'b0;
      pack_end <= 1'b0;
      pack_abort <= 1'b0;
      pack_flush <= 1'b0;
      pack_head <= 1'b0;
      pack_commit <= 1'b0;
      pack_drop <= 1'b0;
      event_duplicate <= 1'b0;
      event_rogue <= 1'b0;
      event_oversize <= 1'b0;
      event_age_expired <= 1'b0;
      event_untagged_discarded <= 1'b0;
      event_switch <= 1'b0;
      event_leg_fault <= 1'b0;
    end else begin
      pack_valid <= out_valid;
      pack_port <= out_port;
      pack_data <= stage2.data;
      pack_lanes <= out_valid ? out_lanes : 4'd0;
      pack_stream <= {PARTITION[1:0], work_pair, out_leg, stage2.index};
      pack_start <= out_valid && out_start;
      pack_end <= out_valid && out_end;
      pack_abort <= out_valid && out_abort;
      pack_flush <= out_valid && out_flush;
      pack_head <= out_valid && out_head;
      pack_commit <= out_valid && out_commit;
      pack_drop <= out_valid && out_drop;
      event_duplicate <= count_duplicate;
      event_rogue <= count_rogue;
      event_oversize <= count_oversize;
      event_age_expired <= count_age;
      event_untagged_discarded <= count_untagged;
      event_switch <= active_leg_write != '0;
      event_leg_fault <= fault_events_pending != '0;
    end
  end

  logic unused_inputs;
  assign unused_inputs = test_mode ^ resolved.spare ^ crc_all[0] ^ stage1_partner_valid_latched[0];

endmodule
