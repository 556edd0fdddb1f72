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
  input  logic        age_tick_restart,
  input  logic [23:0] cfg_age_tick,
  input  logic [3:0]  cfg_age_limit,
  input  logic [3:0]  cfg_recovery_timeout,
  output logic [1:0]  active_leg,
  output logic [1:0]  active_leg_write,

  // fault levels and enables of the four ports, registered as in the partition
  input  logic [3:0]  port_fault,
  input  logic [3:0]  port_enable,

  // ingress overflow events of the four ports, registered as the fault levels
  input  logic [3:0]  port_overflow,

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
  output logic        pack_owed,

  // packers with a free kept abort, and packers with an empty queue, one a port
  input  logic [3:0]  abort_room,
  input  logic [3:0]  queue_empty,

  // a frame cut by the output path, already ended east with an abort unless it is owed
  input  logic        cut_valid,
  input  logic [11:0] cut_stream,
  input  logic        cut_owed,
  output logic        cut_ready,

  // counter events
  output logic        event_duplicate,
  output logic        event_rogue,
  output logic        event_oversize,
  output logic        event_age_expired,
  output logic        event_untagged_discarded,
  output logic        event_leg_fault
);


  import ure_pkg::*;

  // copy states of a leg in the history entry
  localparam logic [1:0] COPY_NONE      = 2'd0;
  localparam logic [1:0] COPY_MEMBER    = 2'd1;
  localparam logic [1:0] COPY_DROP      = 2'd2;
  localparam logic [1:0] COPY_UNDECIDED = 2'd3;

  // history entry, one per stream in each pair's SRAM. With no frame open, a set count bit 13
  // marks an abort owed east under the opener, bit 8 with bits 7:0 link the next entry that
  // owes one on the same port, and bits 12:9 hold the age at which a copy became undecided
  typedef struct packed {
    logic [3:0]       age;
    logic [1:0]       held;
    logic             opener;
    logic             source;
    logic [1:0][1:0]  copy;
    logic [13:0]      count;
    logic [4:0]       delta;
    logic             pass;
    logic [14:0]      history;
    logic [15:0]      recovery;
    logic             valid;
  } entry_t;

  // entry lines per pair: the streams in flight on both legs and those waiting to be written back
  localparam int LINES = 3;
  localparam int CUTS = 8;

  // tasks that run beside the words: cuts, history clears, scrub visits and owed aborts
  localparam logic [2:0] TASK_NONE  = 3'd0;
  localparam logic [2:0] TASK_CUT   = 3'd1;
  localparam logic [2:0] TASK_CLEAR = 3'd2;
  localparam logic [2:0] TASK_SCRUB = 3'd3;
  localparam logic [2:0] TASK_OWED  = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic       owed;
    logic       pair;
    logic       leg;
    logic [7:0] index;
  } task_t;

  typedef struct packed {
    logic        valid;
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

  // offset 16 is a jump, whose distance from R stands in the history field until the frame ends
  function automatic logic [15:0] open_of(input entry_t entry);
    if (entry.delta == 5'd16) begin
      return entry.recovery + {1'b0, entry.history};
    end
    return entry.delta[4] ? (entry.recovery - {12'd0, entry.delta[3:0]}) : (entry.recovery + {12'd0, entry.delta[3:0]});
  endfunction

  // commit of the open sequence into the history
  function automatic entry_t commit_entry(input entry_t entry);
    entry_t result;
    logic [14:0] widened;
    result = entry;
    if (!entry.valid || (entry.delta == 5'd16)) begin
      result.valid = 1'b1;
      result.recovery = open_of(entry);
      result.history = '0;
    end else if (entry.delta[4]) begin
      result.history[entry.delta[3:0] - 4'd1] = 1'b1;
    end else begin
      // the old R becomes R-delta, and each mark moves by delta
      widened = 15'({entry.history, 1'b1} << (entry.delta[3:0] - 4'd1));
      result.history = widened;
      result.recovery = open_of(entry);
    end
    result.delta = 5'd0;
    result.count = '0;
    result.age = '0;
    return result;
  endfunction

  // a hold that would leave both legs held lifts both, because each would wait for the other
  function automatic logic [1:0] hold_leg(input logic [1:0] held, input logic leg);
    logic [1:0] result;
    result = held;
    result[leg] = 1'b1;
    return (result == 2'b11) ? 2'b00 : result;
  endfunction

  // frame ends with abort: the sequence is released and the source held, unless the other
  // leg's copy has joined, since that copy is dropped here and does not come again
  function automatic entry_t release_entry(input entry_t entry, input logic type_c);
    entry_t result;
    result = entry;
    if (type_c && (entry.copy[!entry.source] != COPY_MEMBER)) begin
      result.held = hold_leg(entry.held, entry.source);
    end
    for (int leg = 0; leg < 2; leg++) begin
      if (entry.copy[leg] == COPY_MEMBER) begin
        result.copy[leg] = COPY_DROP;
      end
    end
    result.delta = 5'd0;
    result.count = '0;
    result.age = '0;
    return result;
  endfunction

  // a leg's close after its fault: its frame is released and its copy set to none, it is held
  // where the stream is valid or where it had a copy, and the other leg's hold is lifted. An
  // undecided copy or a frame of the leg needs an abort word, which the caller sends
  function automatic logic abort_due(input entry_t entry, input logic leg);
    return (entry.copy[leg] == COPY_UNDECIDED) || ((entry.delta != 5'd0) && (entry.source == leg));
  endfunction

  function automatic entry_t close_entry(input entry_t entry, input logic leg, input logic type_c);
    entry_t result;
    result = entry;
    if ((entry.copy[leg] != COPY_UNDECIDED) && (entry.delta != 5'd0) && (entry.source == leg)) begin
      result = release_entry(result, type_c);
    end
    result.copy[leg] = COPY_NONE;
    if (type_c) begin
      result.held[leg] = entry.held[leg] || entry.valid || (entry.copy[leg] != COPY_NONE);
      result.held[!leg] = 1'b0;
    end
    return result;
  endfunction

  // a frame cut by the output path ends like an abort; an undecided copy of the leg is dropped
  function automatic entry_t cut_entry(input entry_t entry, input logic leg, input logic type_c);
    entry_t result;
    result = entry;
    if ((entry.delta != 5'd0) && (entry.opener == leg)) begin
      result = release_entry(entry, type_c);
    end else if (entry.copy[leg] == COPY_UNDECIDED) begin
      result.copy[leg] = COPY_DROP;
    end
    return result;
  endfunction

  // a jump that ends without its commit leaves R as it was. Its distance took the place of
  // the old marks, which come back from the pair's kept marks. A jump that found no free set
  // gets every mark from R-15 to R-1, which can refuse a late copy but never passes a duplicate
  function automatic entry_t restore_entry(input entry_t previous, input entry_t entry, input logic [14:0] marks);
    entry_t result;
    result = entry;
    if ((previous.delta == 5'd16) && (entry.delta == 5'd0) && (entry.history != '0)) begin
      result.history = marks;
    end
    return result;
  endfunction

  // the set that holds the marks of a stream's open jump. At most one valid set names a stream,
  // so the marks are ORed rather than chained
  function automatic logic [KEPT-1:0] kept_match_of(input logic [KEPT-1:0] valid, input logic [KEPT-1:0][7:0] index,
                                                    input logic [7:0] stream);
    logic [KEPT-1:0] result;
    for (int slot = 0; slot < KEPT; slot++) begin
      result[slot] = valid[slot] && (index[slot] == stream);
    end
    return result;
  endfunction

  function automatic logic [14:0] kept_marks_of(input logic [KEPT-1:0] match, input logic [KEPT-1:0][14:0] marks);
    logic [14:0] result;
    result = '0;
    for (int slot = 0; slot < KEPT; slot++) begin
      result = result | (marks[slot] & {15{match[slot]}});
    end
    return result;
  endfunction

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

  // one cycle without input after each closing abort ahead of a fragment start's word, so that
  // the spill queue drains. The boundary register delays the refusal by a cycle, so the engine
  // still takes every word that it is offered, and the gap reaches the update stage six cycles
  // after the abort
  logic spill_bubble;

  assign frag_ready = !sweeping && !spill_bubble;

  // storage: entry lines, one slot per port, one partner context per pair
  logic   [1:0][LINES-1:0]       line_valid;
  logic   [1:0][LINES-1:0]       line_dirty;
  logic   [1:0][LINES-1:0][7:0]  line_index;
  entry_t [1:0][LINES-1:0]       line_entry;
  logic   [1:0][LINES-1:0]       line_referenced;

  logic [3:0]       slot_active;
  logic [3:0][1:0]  slot_line;
  logic [3:0]       slot_deciding;
  logic [3:0]       slot_cut;
  logic [3:0]       slot_crc_valid;
  logic [3:0][31:0] slot_crc;

  logic [1:0]       partner_valid;
  logic [1:0]       partner_leg;
  logic [1:0][31:0] partner_crc;
  logic [1:0][13:0] partner_count;

  // context saved at the source's fault word
  logic [1:0]       partner_saved;
  logic [1:0][7:0]  partner_index;
  logic [1:0]       save_load;

  // old marks of open jumps
  localparam int KEPT = 9;

  logic [1:0][KEPT-1:0]       kept_valid;
  logic [1:0][KEPT-1:0][7:0]  kept_index;
  logic [1:0][KEPT-1:0][14:0] kept_marks;
  logic [1:0][KEPT-1:0]       kept_next;
  logic [KEPT-1:0]  lookup_kept_match;
  logic [14:0]      lookup_kept_marks;
  logic [14:0]      lookup_marks;
  logic [KEPT-1:0]  word_match;
  logic [14:0]      word_marks;
  logic [KEPT-1:0]  task_match;
  logic [14:0]      task_marks;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int line = 0; line < LINES; line++) begin
        line_referenced[pair][line] = 1'b0;
        for (int leg = 0; leg < 2; leg++) begin
          if (slot_active[2*pair+leg] && (slot_line[2*pair+leg] == 2'(line))) begin
            line_referenced[pair][line] = 1'b1;
          end
        end
      end
    end
  end

  // pipeline registers
  token_t      stage1;
  token_t      stage2;
  token_t      stage3;
  logic [46:0] stage1_partner;
  logic [46:0] stage2_partner;

  // a fragment start of the stream that the port's last fragment left open, whose own slot
  // still holds that frame's CRC
  logic        stage1_own;
  logic        stage2_own;
  logic        stage3_own;

  // task lane state
  task_t       task1;
  task_t       task2;

  // a second copy of the task's pair for the entry selects, which would otherwise share the pair
  // bit's buffer tree with the task lane's control
  logic        task2_entry_pair;
  task_t       task_new;
  logic        task_issue;
  logic        task_cancel;
  logic        task_commit;
  logic [8:0]  scrub_issue;
  logic [8:0]  scrub_done;
  logic [9:0]  pass_left;
  logic [9:0]  age_left;
  logic [8:0]  scrub_in_flight;
  logic        pass_active;
  logic        pass_age;
  logic [1:0]  pass_parity;
  logic [1:0]  pass_close_leg;
  logic [1:0]  pass_close;
  logic [1:0][8:0] close_left;
  logic [1:0][8:0] both_left;
  logic [1:0][8:0] again_left;
  logic [1:0]      close_twice;
  logic [1:0][7:0] walker_index;
  logic        age_request;
  logic [23:0] age_wait;
  logic        age_ready;
  logic        age_begin;
  logic [1:0][1:0] close_request;
  logic        clear_issued;
  logic [CUTS-1:0][10:0] cut_stream_queue;
  logic [3:0]  cut_write;
  logic [3:0]  cut_issue;
  logic [3:0]  cut_done;
  logic [3:0]  cut_count;
  logic [10:0] cut_head;

  // owed aborts: the first entry of each port's list, and the pops that it waits for
  logic [3:0]       owed_top_valid;
  logic [3:0][7:0]  owed_top;
  logic [3:0]       owed_room_seen;
  logic [3:0]       owed_ready;
  logic [1:0]       owed_issue_port;
  logic             owed_busy;
  logic [1:0]       owed_task_port;
  logic             owed_room;
  logic             task_owed;
  logic             task_park;
  logic        cut_skip;
  logic        cut_move;
  logic [10:0] cut_move_stream;
  logic [CUTS-1:0] cut_pending;
  logic [CUTS-1:0] cut_move_entry;
  logic [CUTS-1:0] cut_accept_entry;

  // the task's line, its update and its write
  logic [LINES-1:0] task_hits;
  logic [LINES-1:0] task2_hits;
  logic             task2_same_word;
  logic             task2_same_task;
  logic             task_hit;
  logic [1:0]       task_line;
  logic [LINES-1:0] task_free;
  logic [1:0]       task_free_count;
  entry_t           task_current;
  entry_t           task_updated;
  logic             task_output;
  logic             task_out_port_leg;
  logic             task_out_leg;
  logic             task_released;
  logic             task_invalidated;
  logic             task_aged;
  logic             task_closed;
  logic             task_reset;
  logic             task_patchable;
  logic             task_changed;
  logic             task_type_c;
  logic             task_close_leg;
  logic             task_parity;
  logic [1:0]       task_close_legs;
  logic             task_lift;
  logic [3:0]       task_copy_age;
  logic             word_writes_task_line;
  logic             task_cancel_update;
  logic             task_takes_line;
  logic             task_cancel_line;
  logic             task_line_write;

  // lines held by a task in its lookup or update, and what a task did to the line that the
  // word lookup read in the same cycle
  logic        follow_invalid;
  logic        follow_release;
  logic        follow_pass;

  // a task's line allocation, which the word lookup of the next cycle must see
  logic        task_allocate;
  logic [1:0]  task_free_line;
  logic        task_allocated;
  logic        task_allocated_pair;
  logic [1:0]  task_allocated_line;
  logic        stage2_task_same;

  // stage 1: the word from the partition
  logic   word_in;
  token_t word_token;

  assign word_in = frag_valid && !sweeping;

  // the stream whose frame each port's last fragment left open between fragments
  logic [3:0]      left_open;
  logic [3:0][7:0] left_open_index;
  logic [3:0]      left_open_ends;

  always_comb begin
    word_token = '0;
    word_token.valid = 1'b1;
    word_token.port = frag_desc[DESC_PORT_LSB +: 2];
    word_token.index = frag_desc[DESC_INDEX_LSB +: 8];
    word_token.lanes = frag_desc[DESC_LANES_LSB +: 4];
    word_token.offset = frag_desc[DESC_OFFSET_LSB +: 14];
    word_token.frame_start = frag_desc[DESC_FRAME_START];
    word_token.frame_end = frag_desc[DESC_FRAME_END];
    word_token.frag_start = frag_desc[DESC_FRAG_START];
    word_token.frag_end = frag_desc[DESC_FRAG_END];
    word_token.sequence_number = frag_desc[DESC_SEQ_LSB +: 16];
    word_token.seq_valid = frag_desc[DESC_SEQ_VALID];
    word_token.untagged = frag_desc[DESC_UNTAGGED];
    word_token.fcs_good = frag_desc[DESC_FCS_GOOD];
    word_token.fault = frag_desc[DESC_FAULT];
    word_token.error = frag_desc[DESC_ERROR];
    word_token.data = frag_data;
    // a fault between fragments is taken as the fault word of the port's last fragment, so
    // that its open frame ends here and not at its next fragment start ahead of the pass
    if (word_token.fault && !word_token.frag_end && left_open[word_token.port]) begin
      word_token.index = left_open_index[word_token.port];
      word_token.frag_end = 1'b1;
      word_token.error = 1'b1;
    end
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

  // read data arrives late in the cycle and is registered beside the macro
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // memory port per pair: a word's read first, then a write-back, then a task read
  logic [1:0]            word_read;
  logic [1:0]            drain;
  logic [1:0][1:0]       drain_line;
  logic                  task_ready;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      word_read[pair] = word_in && (word_token.frag_start || (word_token.fault && word_token.frag_end))
                        && (word_token.port[1] == pair[0]);
      drain[pair] = 1'b0;
      drain_line[pair] = '0;
      for (int line = LINES - 1; line >= 0; line--) begin
        if (line_valid[pair][line] && line_dirty[pair][line] && !line_referenced[pair][line]) begin
          drain[pair] = 1'b1;
          drain_line[pair] = 2'(line);
        end
      end
      drain[pair] = drain[pair] && !word_read[pair] && !sweeping;
    end

    // cuts first, then an owed abort, a clear and the scrub; a task read that a cancel kills is
    // harmless
    task_new = '0;
    if (cut_issue != cut_write) begin
      task_new.kind = TASK_CUT;
      task_new.owed = cut_head[10];
      task_new.pair = cut_head[9];
      task_new.leg = cut_head[8];
      task_new.index = cut_head[7:0];
    end else if (owed_ready != 4'd0) begin
      task_new.kind = TASK_OWED;
      task_new.pair = owed_issue_port[1];
      task_new.leg = owed_issue_port[0];
      task_new.index = owed_top[owed_issue_port];
    end else if (clear_valid && !clear_issued) begin
      task_new.kind = TASK_CLEAR;
      task_new.pair = clear_pair;
      task_new.index = clear_index;
    end else if (pass_active && (pass_left > {1'b0, scrub_in_flight})) begin
      task_new.kind = TASK_SCRUB;
      task_new.pair = scrub_issue[0];
      task_new.index = scrub_issue[8:1];
    end
    task_ready = !word_read[task_new.pair] && !drain[task_new.pair];
    task_issue = (task_new.kind != TASK_NONE) && task_ready && !sweeping;

    for (int pair = 0; pair < 2; pair++) begin
      sram_enable[pair] = 1'b0;
      sram_write[pair] = 1'b0;
      sram_address[pair] = word_token.index;
      sram_write_data[pair] = line_entry[pair][drain_line[pair]];
      if (sweeping) begin
        sram_enable[pair] = 1'b1;
        sram_write[pair] = 1'b1;
        sram_address[pair] = sweep_count[7:0];
        sram_write_data[pair] = '0;
      end else if (word_read[pair]) begin
        sram_enable[pair] = 1'b1;
      end else if (drain[pair]) begin
        sram_enable[pair] = 1'b1;
        sram_write[pair] = 1'b1;
        sram_address[pair] = line_index[pair][drain_line[pair]];
      end else if (task_issue && (task_new.pair == pair[0])) begin
        sram_enable[pair] = 1'b1;
        sram_address[pair] = task_new.index;
      end
    end
  end

  // a fault word that closes a fragment which sent no word before it finds its stream as a
  // fragment start does, so that a frame cut after a GEM header ends on the fault word itself
  logic [3:0] fragment_open;
  logic       fault_start;

  assign fault_start = word_token.fault && word_token.frag_end && !fragment_open[word_token.port];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      fragment_open <= '0;
      left_open <= '0;
      left_open_index <= '0;
    end else begin
      stage1 <= word_in ? word_token : '0;
      stage1.frag_start <= word_in && (word_token.frag_start || fault_start);
      stage2 <= stage1;
      for (int port = 0; port < 4; port++) begin
        if (left_open_ends[port]) begin
          left_open[port] <= 1'b0;
        end
      end
      if (word_in && (word_token.frag_start || word_token.frag_end || word_token.fault)) begin
        fragment_open[word_token.port] <= !word_token.frag_end && !word_token.fault;
        left_open[word_token.port] <= word_token.frag_end && !word_token.frame_end && !word_token.error;
        left_open_index[word_token.port] <= word_token.index;
      end
    end
  end

  // such a fault word takes no partner context
  always_ff @(posedge clk) begin
    stage1_partner <= frag_desc[DESC_PARTNER_CRC_LSB +: 47];
    stage1_partner[46] <= frag_desc[DESC_PARTNER_VALID] && !word_token.fault;
    stage2_partner <= stage1_partner;
    stage1_own <= (word_token.frag_start || word_token.fault) && left_open[word_token.port]
                  && (left_open_index[word_token.port] == word_token.index);
    stage2_own <= stage1_own;
  end

  // stage 2: line lookup, allocation and the classification ahead of the update
  logic        lookup_pair;
  logic        lookup_leg;
  logic        lookup_word;
  logic        lookup_continuation;
  logic        lookup_search;
  logic [LINES-1:0] lookup_hits;
  logic [LINES-1:0] lookup_free;
  logic        lookup_hit;
  logic        lookup_free_found;
  logic [1:0]  lookup_hit_line;
  logic [1:0]  lookup_free_line;
  logic        lookup_has_line;
  logic [1:0]  lookup_line;
  logic        lookup_allocate;
  logic        lookup_follows;
  entry_t      lookup_entry;
  logic [LINES-1:0] lookup_select;

  logic        stage3_has_line;
  logic [1:0]  stage3_line;
  logic [LINES-1:0] stage3_select;
  logic [1:0][LINES-1:0] stage3_target;
  logic        stage3_allocated;

  // lines are compared a cycle ahead of the lookup; only the lookup's own allocation
  // changes a line's index in between
  logic [LINES-1:0] stage2_hits;
  logic             stage2_same;
  logic             stage2_slot_active;
  logic [1:0]       stage2_slot_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_hits <= '0;
      stage2_same <= 1'b0;
      stage2_task_same <= 1'b0;
      stage2_slot_active <= 1'b0;
      stage2_slot_line <= '0;
    end else begin
      // the lookup stage may be taking this port's slot in the same cycle
      if (stage2.valid && stage2.frag_start && (stage2.port == stage1.port)) begin
        stage2_slot_active <= lookup_has_line;
        stage2_slot_line <= lookup_line;
      end else begin
        stage2_slot_active <= slot_active[stage1.port];
        stage2_slot_line <= slot_line[stage1.port];
      end
      stage2_same <= (stage1.port[1] == stage2.port[1]) && (stage1.index == stage2.index);
      stage2_task_same <= (stage1.port[1] == task2.pair) && (stage1.index == task2.index);
      for (int line = 0; line < LINES; line++) begin
        stage2_hits[line] <= line_valid[stage1.port[1]][line] && (line_index[stage1.port[1]][line] == stage1.index);
      end
    end
  end

  assign lookup_pair = stage2.port[1];
  assign lookup_leg = stage2.port[0];
  assign lookup_word = stage2.valid;
  assign lookup_continuation = lookup_word && !stage2.frag_start;

  always_comb begin
    lookup_search = lookup_word && stage2.frag_start
                    && (cfg_type_c[lookup_pair] || (lookup_leg == cfg_active_leg[lookup_pair]));
    lookup_hit = 1'b0;
    lookup_hit_line = '0;
    lookup_free_found = 1'b0;
    lookup_free_line = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      lookup_hits[line] = stage2_hits[line];
      if (stage3_allocated && (stage3.port[1] == lookup_pair) && stage3_select[line]) begin
        lookup_hits[line] = stage2_same;
      end
      if (task_allocated && (task_allocated_pair == lookup_pair) && (task_allocated_line == 2'(line))) begin
        lookup_hits[line] = stage2_task_same;
      end
      // a line is free when nothing refers to it, its write-back is done and the update stage is not on it
      lookup_free[line] = !line_valid[lookup_pair][line]
                          || (!line_dirty[lookup_pair][line] && !line_referenced[lookup_pair][line]
                              && !(stage3_has_line && (stage3.port[1] == lookup_pair) && (stage3_line == 2'(line))));
      if (lookup_hits[line]) begin
        lookup_hit = 1'b1;
        lookup_hit_line = 2'(line);
      end
      if (lookup_free[line]) begin
        lookup_free_found = 1'b1;
        lookup_free_line = 2'(line);
      end
    end

    if (lookup_continuation) begin
      lookup_has_line = stage2_slot_active;
      lookup_line = stage2_slot_line;
    end else begin
      lookup_has_line = lookup_search && (lookup_hit || lookup_free_found);
      lookup_line = lookup_hit ? lookup_hit_line : lookup_free_line;
    end
    lookup_allocate = lookup_search && !lookup_hit && lookup_free_found;
    for (int line = 0; line < LINES; line++) begin
      lookup_select[line] = lookup_line == 2'(line);
    end
    // a line's entry is read where the line is the slot's or a hit, which
    // keeps the free-line search off the entry select
    lookup_entry = entry_t'(read_data[lookup_pair]);
    if (lookup_continuation ? stage2_slot_active : (lookup_search && lookup_hit)) begin
      lookup_entry = '0;
      for (int line = 0; line < LINES; line++) begin
        if ((lookup_continuation ? stage2_slot_line : lookup_hit_line) == 2'(line)) begin
          lookup_entry = lookup_entry | line_entry[lookup_pair][line];
        end
      end
    end
    lookup_follows = lookup_has_line && stage3_has_line && (stage3.port[1] == lookup_pair)
                     && (stage3_line == lookup_line);
  end

  // classification against the entry as seen here, against the entry after a commit of its
  // open frame, and against a jump to the previous word's sequence; the update stage picks
  // the one that its previous update produced
  logic        view_fresh;
  logic        view_next;
  logic        view_duplicate;
  logic        view_rogue;
  logic        view_recovery;
  logic        view_marked;
  logic        view_in_history;
  logic [4:0]  view_delta;
  logic        view_jump;
  logic [15:0] view_ahead;
  logic        lookup_forward_commit;
  logic        forward_fresh;
  logic        forward_next;
  logic        forward_duplicate;
  logic        forward_rogue;
  logic        forward_in_history;
  logic [4:0]  forward_delta;
  logic        forward_jump;
  logic        forward_recovery;
  logic        forward_marked;
  logic [15:0] forward_ahead;
  logic        equal_open;
  logic        equal_previous;
  logic        lookup_jump;
  logic [15:0] lookup_offset;

  // while a jump is open, other copies are classified as its abort would leave the entry
  assign lookup_jump = lookup_entry.delta == 5'd16;
  assign lookup_kept_marks = kept_marks_of(lookup_kept_match, kept_marks[lookup_pair]);
  assign lookup_marks = (lookup_kept_match != '0) ? lookup_kept_marks : '1;
  assign lookup_offset = lookup_jump ? {1'b0, lookup_entry.history} : {12'd0, lookup_entry.delta[3:0]};
  assign lookup_forward_commit = !lookup_entry.valid || !lookup_entry.delta[4] || lookup_jump;
  assign equal_previous = stage2.sequence_number == stage3.sequence_number;
  assign equal_open = view_ahead == ((lookup_entry.delta[4] && !lookup_jump) ? (16'd0 - lookup_offset) : lookup_offset);

  ure_engine_sequence u_view (
    .valid           (lookup_entry.valid),
    .recovery        (lookup_entry.recovery),
    .step            (16'd0),
    .history         (lookup_jump ? lookup_marks : lookup_entry.history),
    .sequence_number (stage2.sequence_number),
    .is_fresh        (view_fresh),
    .is_next         (view_next),
    .is_duplicate    (view_duplicate),
    .is_rogue        (view_rogue),
    .is_recovery     (view_recovery),
    .is_marked       (view_marked),
    .in_history      (view_in_history),
    .difference      (view_ahead),
    .delta           (view_delta),
    .jump            (view_jump)
  );

  // a forward commit moves R to the open sequence; the sequences it keeps marked are the
  // old R and the old marks, which the seen view already knows
  ure_engine_sequence u_view_forward (
    .valid           (1'b1),
    .recovery        (lookup_entry.recovery),
    .step            (lookup_offset),
    .history         (15'd0),
    .sequence_number (stage2.sequence_number),
    .is_fresh        (forward_fresh),
    .is_next         (forward_next),
    .is_duplicate    (forward_duplicate),
    .is_rogue        (forward_rogue),
    .is_recovery     (forward_recovery),
    .is_marked       (forward_marked),
    .in_history      (forward_in_history),
    .difference      (forward_ahead),
    .delta           (forward_delta),
    .jump            (forward_jump)
  );

  logic       committed_fresh;
  logic       committed_next;
  logic       committed_duplicate;
  logic       committed_rogue;
  logic [4:0] committed_delta;
  logic       committed_jump;

  logic kept_mark;

  assign kept_mark = forward_in_history && lookup_entry.valid && (view_recovery || view_marked);

  always_comb begin
    if (lookup_forward_commit) begin
      committed_fresh = forward_fresh && !kept_mark;
      committed_next = forward_next;
      committed_duplicate = forward_duplicate || kept_mark;
      committed_rogue = forward_rogue;
      committed_delta = forward_delta;
      committed_jump = forward_jump;
    end else begin
      // a backward commit only marks the open sequence
      committed_fresh = view_fresh && !equal_open;
      committed_next = view_next;
      committed_duplicate = view_duplicate || equal_open;
      committed_rogue = view_rogue;
      committed_delta = view_delta;
      committed_jump = view_jump;
    end
  end

  // lanes beyond the delivered count, against the count seen here and against the count
  // that the previous word leaves if it passes on the same line; the update of this cycle
  // tells which of the two holds
  logic        opened;
  logic        head_opened;
  logic        passing;
  logic [2:0]  lookup_bytes;
  logic [2:0]  previous_bytes;
  logic [13:0] previous_end;
  logic [14:0] gap_seen;
  logic [14:0] gap_after;
  logic [3:0]  lanes_seen;
  logic [3:0]  lanes_after;
  logic        covers_seen;
  logic        covers_after;
  logic        beyond_seen;
  logic        beyond_after;

  function automatic logic [3:0] lanes_from(input logic [3:0] lanes, input logic [1:0] skip);
    logic [2:0] rank;
    rank = 3'd0;
    for (int lane = 0; lane < 4; lane++) begin
      lanes_from[lane] = lanes[lane] && (rank >= {1'b0, skip});
      rank = rank + 3'(lanes[lane]);
    end
  endfunction

  always_comb begin
    lookup_bytes = 3'(stage2.lanes[0]) + 3'(stage2.lanes[1]) + 3'(stage2.lanes[2]) + 3'(stage2.lanes[3]);
    previous_bytes = 3'(stage3.lanes[0]) + 3'(stage3.lanes[1]) + 3'(stage3.lanes[2]) + 3'(stage3.lanes[3]);
    previous_end = stage3.offset + {11'd0, previous_bytes};
    // the word covers the count when the count lies within its bytes
    gap_seen = {1'b0, lookup_entry.count} - {1'b0, stage2.offset};
    gap_after = {1'b0, previous_end} - {1'b0, stage2.offset};
    covers_seen = (gap_seen[14:2] == 13'd0) && ({1'b0, gap_seen[1:0]} < lookup_bytes);
    covers_after = (gap_after[14:2] == 13'd0) && ({1'b0, gap_after[1:0]} < lookup_bytes);
    beyond_seen = gap_seen[14];
    beyond_after = gap_after[14];
    lanes_seen = lanes_from(stage2.lanes, gap_seen[1:0]);
    lanes_after = lanes_from(stage2.lanes, gap_after[1:0]);
  end

  // the CRC that a frame-end word needs on entry for a good verdict, run back from the
  // residue over its lanes; the update stage then compares instead of waiting for its CRC
  function automatic logic [31:0] crc_back(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] previous;
    previous = crc;
    for (int step = 0; step < 8; step++) begin
      previous = {previous[30:0] ^ (previous[31] ? 31'h6DB88320 : 31'd0), previous[31]};
    end
    return previous ^ {24'd0, value};
  endfunction

  logic [31:0]      residue_after_3;
  logic [31:0]      residue_before_3;
  logic [31:0]      residue_before_2;
  logic [31:0]      residue_before_1;
  logic [31:0]      residue_before_0;
  logic [3:0]       lanes_picked;
  logic [31:0]      target;

  // an undecided copy runs its CRC over all its bytes, so that it holds one if it opens the frame
  assign lanes_picked = (lookup_entry.copy[lookup_leg] == COPY_UNDECIDED) ? stage2.lanes
                        : ((lookup_follows && (opened || passing)) ? lanes_after : lanes_seen);
  assign residue_after_3 = CRC32_RESIDUE;
  assign residue_before_3 = stage2.lanes[3] ? crc_back(residue_after_3, stage2.data[31:24]) : residue_after_3;
  assign residue_before_2 = stage2.lanes[2] ? crc_back(residue_before_3, stage2.data[23:16]) : residue_before_3;
  assign residue_before_1 = stage2.lanes[1] ? crc_back(residue_before_2, stage2.data[15:8]) : residue_before_2;
  assign residue_before_0 = stage2.lanes[0] ? crc_back(residue_before_1, stage2.data[7:0]) : residue_before_1;

  always_comb begin
    target = '0;
    // the first passing lane picks the value
    if (lanes_picked[3]) target = residue_before_3;
    if (lanes_picked[2]) target = residue_before_2;
    if (lanes_picked[1]) target = residue_before_1;
    if (lanes_picked[0]) target = residue_before_0;
  end

  // partner context: latched here at a fragment start, qualified or dropped by the update stage
  logic partner_latch;
  logic partner_match;

  assign partner_latch = lookup_word && stage2.frag_start && lookup_has_line
                         && (stage2_partner[46] || (partner_leg[lookup_pair] == lookup_leg))
                         && !partner_saved[lookup_pair] && !save_load[lookup_pair];
  assign partner_match = stage2.frag_start ? (stage2_partner[45:32] == lookup_entry.count)
                                           : (partner_count[lookup_pair] == lookup_entry.count);

  // a fragment start's own seed is decided here, so that the CRC does not wait for the line;
  // the update stage drops it when the previous update touched the same line
  logic partner_ready;
  logic lookup_other_in_flight;

  assign lookup_other_in_flight = slot_active[{lookup_pair, !lookup_leg}]
                                  && (slot_line[{lookup_pair, !lookup_leg}] == lookup_line);
  assign partner_ready = stage2_partner[46] && (lookup_entry.delta != 5'd0) && (lookup_entry.source != lookup_leg)
                         && (lookup_entry.copy[!lookup_leg] == COPY_MEMBER) && !lookup_other_in_flight
                         && (lookup_entry.copy[lookup_leg] == COPY_MEMBER) && !stage2.frame_start;

  // saved context hit
  logic saved_hit;

  assign saved_hit = lookup_word && stage2.frag_start && (lookup_entry.copy[lookup_leg] == COPY_MEMBER)
                     && ((partner_saved[lookup_pair] && (partner_leg[lookup_pair] == lookup_leg)
                          && (partner_index[lookup_pair] == stage2.index))
                         || (save_load[lookup_pair] && (stage3.port[0] != lookup_leg) && (stage3.index == stage2.index)));

  // a fragment start on an entry that the closing pass has not reached yet closes it first; for
  // a leg other than its own it does so only where that leg needs no abort, which the pass then
  // sends. Ahead of the walker in the first leg's round of a two-leg pass, an entry that still
  // holds the pass's parity is untouched since the first fault, and takes the other parity once
  // it is closed for both legs, so that the walker only marks it when it gets there. Ahead of
  // the walker in the rest of a round that a second fault of its leg cut short, both tests
  // read the parity inverted
  logic       lookup_ahead;
  logic       lookup_again;
  logic       lookup_parity;
  logic [7:0] lookup_distance;
  logic       close_needed;
  logic [1:0] close_legs;
  logic       close_first;
  logic       close_mark;
  logic       close_stale;
  logic       close_here;

  always_comb begin
    lookup_distance = stage2.index - walker_index[lookup_pair];
    lookup_ahead = {1'b0, lookup_distance} < both_left[lookup_pair];
    lookup_again = {1'b0, lookup_distance} < again_left[lookup_pair];
    lookup_parity = pass_parity[lookup_pair] ^ lookup_again;
    close_first = pass_close_leg[lookup_pair];
    close_legs = 2'b00;
    if (lookup_ahead) begin
      close_needed = lookup_entry.pass == lookup_parity;
      close_legs = 2'b11;
      close_mark = !lookup_parity;
    end else begin
      close_needed = lookup_entry.pass != lookup_parity;
      close_legs[close_first ^ (both_left[lookup_pair] != 9'd0)] = 1'b1;
      close_mark = lookup_parity;
    end
    // in a round that a second fault of its leg restarted, an entry marked as closed may still
    // hold that leg's frame or undecided copy from before the second fault. The leg's next frame
    // start there closes its own leg and leaves the mark, since a legal frame start never finds
    // a frame of its own leg open
    close_stale = stage2.frame_start && close_twice[lookup_pair] && close_legs[lookup_leg] && !close_needed
                  && abort_due(lookup_entry, lookup_leg);
    // a fault word sends its own abort and none of the pass's, so it leaves the entry to the pass
    close_here = lookup_word && stage2.frag_start && !stage2.fault && lookup_has_line && pass_active
                 && pass_close[lookup_pair]
                 && ((close_needed && !(close_legs[!lookup_leg] && abort_due(lookup_entry, !lookup_leg)))
                     || close_stale);
  end

  // stage 3 registers beside the word
  logic       stage3_follows;
  logic       stage3_view_fresh;
  logic       stage3_view_next;
  logic       stage3_view_duplicate;
  logic       stage3_view_rogue;
  logic [4:0] stage3_view_delta;
  logic       stage3_view_jump;
  logic       stage3_committed_fresh;
  logic       stage3_committed_next;
  logic       stage3_committed_duplicate;
  logic       stage3_committed_rogue;
  logic [4:0] stage3_committed_delta;
  logic       stage3_committed_jump;
  logic       stage3_open_match;
  logic [3:0] stage3_lanes;
  logic       stage3_covers;
  logic       stage3_beyond;
  logic       stage3_partner_latched;
  logic       stage3_partner_match;
  logic       stage3_partner_ready;
  logic       stage3_saved_hit;
  logic       stage3_source_open;
  logic       stage3_close;
  logic       stage3_type_c;
  logic       stage3_filtered;
  logic       stage3_untagged_leg;
  logic [1:0] stage3_close_legs;
  logic       stage3_close_first;
  logic       stage3_close_mark;
  logic [31:0] stage3_crc_target;

  // copies of the word's pair and leg for the CRC selects, one per byte of the CRC, since both
  // bits fan out to every per-pair and per-port mux of the update stage and their buffer trees
  // sat on the CRC path
  logic [3:0] stage3_crc_pair;
  logic [3:0] stage3_crc_leg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3 <= '0;
      stage3_crc_pair <= '0;
      stage3_crc_leg <= '0;
      stage3_has_line <= 1'b0;
      stage3_line <= '0;
      stage3_target <= '0;
      stage3_allocated <= 1'b0;
      stage3_follows <= 1'b0;
      stage3_partner_latched <= 1'b0;
      stage3_close <= 1'b0;
    end else begin
      stage3 <= stage2;
      stage3_crc_pair <= {4{stage2.port[1]}};
      stage3_crc_leg <= {4{stage2.port[0]}};
      stage3_has_line <= lookup_has_line;
      stage3_line <= lookup_line;
      for (int pair = 0; pair < 2; pair++) begin
        stage3_target[pair] <= (lookup_pair == pair[0]) ? lookup_select : '0;
      end
      stage3_allocated <= lookup_allocate;
      stage3_follows <= lookup_follows;
      stage3_partner_latched <= partner_latch && stage2_partner[46];
      stage3_close <= close_here;
    end
  end

  always_ff @(posedge clk) begin
    stage3_view_fresh <= view_fresh;
    stage3_view_next <= view_next;
    stage3_view_duplicate <= view_duplicate;
    stage3_view_rogue <= view_rogue;
    stage3_view_delta <= view_delta;
    stage3_view_jump <= view_jump;
    stage3_committed_fresh <= committed_fresh;
    stage3_committed_next <= committed_next;
    stage3_committed_duplicate <= committed_duplicate;
    stage3_committed_rogue <= committed_rogue;
    stage3_committed_delta <= committed_delta;
    stage3_committed_jump <= committed_jump;
    // the view that the update in this cycle leaves, picked as it is decided
    stage3_open_match <= (lookup_follows && opened) ? equal_previous : equal_open;
    stage3_lanes <= lanes_picked;
    stage3_covers <= (lookup_follows && (opened || passing)) ? covers_after : covers_seen;
    stage3_beyond <= (lookup_follows && (opened || passing)) ? beyond_after : beyond_seen;
    stage3_partner_match <= partner_match;
    stage3_partner_ready <= partner_ready && partner_match;
    stage3_saved_hit <= saved_hit;
    stage3_source_open <= left_open[{lookup_pair, !lookup_leg}]
                          && (left_open_index[{lookup_pair, !lookup_leg}] == stage2.index);
    stage3_own <= stage2_own && (((lookup_entry.delta != 5'd0) && (lookup_entry.source == lookup_leg))
                                 || (lookup_entry.copy[lookup_leg] == COPY_UNDECIDED))
                  && !(lookup_follows && passing && (stage3.port[0] != lookup_leg));
    stage3_type_c <= cfg_type_c[lookup_pair];
    stage3_filtered <= !cfg_type_c[lookup_pair] && (lookup_leg != cfg_active_leg[lookup_pair]);
    stage3_untagged_leg <= cfg_untagged_pass[lookup_pair] && (cfg_untagged_leg[lookup_pair] == lookup_leg);
    stage3_close_legs <= close_stale ? (lookup_leg ? 2'b10 : 2'b01) : close_legs;
    stage3_close_first <= close_first;
    stage3_close_mark <= close_stale ? lookup_entry.pass : close_mark;
    stage3_crc_target <= target;
  end

  // stage 3: the update, on the line itself, so the next word of the stream sees it
  assign stage3_select = stage3_target[0] | stage3_target[1];

  logic        work_pair;
  logic        work_leg;
  logic [1:0]  work_port;
  logic [1:0]  other_port;
  entry_t      current;
  entry_t      resolved;

  assign work_port = stage3.port;
  assign work_pair = stage3.port[1];
  assign work_leg = stage3.port[0];
  assign other_port = {stage3.port[1], !stage3.port[0]};
  always_comb begin
    current = '0;
    for (int pair = 0; pair < 2; pair++) begin
      for (int line = 0; line < LINES; line++) begin
        if (stage3_target[pair][line]) begin
          current = current | line_entry[pair][line];
        end
      end
    end
  end

  // what the previous update did to the same line
  logic last_commit;
  logic last_count;
  logic last_pass;

  logic       seq_fresh;
  logic       seq_next;
  logic       seq_duplicate;
  logic       seq_rogue;
  logic [4:0] seq_delta;
  logic       seq_jump;
  logic       seq_open_match;
  logic [3:0] new_lanes;
  logic       covers_count;

  always_comb begin
    seq_fresh = stage3_view_fresh;
    seq_next = stage3_view_next;
    seq_duplicate = stage3_view_duplicate;
    seq_rogue = stage3_view_rogue;
    seq_delta = stage3_view_delta;
    seq_jump = stage3_view_jump;
    if (follow_invalid) begin
      // a clear or the recovery timeout came last
      seq_fresh = 1'b1;
      seq_next = 1'b0;
      seq_duplicate = 1'b0;
      seq_rogue = 1'b0;
      seq_delta = 5'd16;
      seq_jump = 1'b1;
    end else if (stage3_follows && last_commit) begin
      seq_fresh = stage3_committed_fresh;
      seq_next = stage3_committed_next;
      seq_duplicate = stage3_committed_duplicate;
      seq_rogue = stage3_committed_rogue;
      seq_delta = stage3_committed_delta;
      seq_jump = stage3_committed_jump;
    end
    seq_open_match = stage3_open_match;
    new_lanes = stage3_lanes;
    covers_count = stage3_covers;
  end

  // inline close, unless an earlier update on the line has done it
  logic   close_inline;
  entry_t closed;
  logic   close_output;

  always_comb begin
    close_inline = stage3_close && !(stage3_follows && last_pass) && !follow_pass
                   && !(stage3_close_legs[!work_leg] && stage3_follows);
    closed = current;
    close_output = 1'b0;
    if (close_inline) begin
      close_output = stage3_close_legs[work_leg] && abort_due(current, work_leg);
      if (stage3_close_legs[stage3_close_first]) begin
        closed = close_entry(closed, stage3_close_first, stage3_type_c);
      end
      if (stage3_close_legs[!stage3_close_first]) begin
        closed = close_entry(closed, !stage3_close_first, stage3_type_c);
      end
      closed.pass = stage3_close_mark;
    end
    resolved = closed;
  end

  // an abort of the closing pass for the copy's own leg goes out ahead of the copy's word, which
  // waits in the spill queue, so the copy is always taken
  logic        spill_valid;
  logic        close_keep;
  logic        close_abort_leg;

  assign close_keep = close_output;
  assign close_abort_leg = (current.copy[work_leg] == COPY_UNDECIDED) ? work_leg : current.opener;

  logic held_here;
  logic seq_new;
  logic seq_unmarked;
  logic is_open;

  assign held_here = resolved.held[work_leg] && stage3_type_c;
  assign seq_new = seq_fresh && (!held_here || seq_next);
  assign seq_unmarked = seq_fresh && held_here && !seq_next;
  assign is_open = resolved.delta != 5'd0;

  // an entry that owes an abort takes no frame until the abort has gone
  logic entry_busy;
  logic owed_leg;

  assign entry_busy = is_open || resolved.count[13];
  assign owed_leg = !is_open && resolved.count[13] && (resolved.opener == work_leg);

  logic [2:0]  word_bytes;
  logic [14:0] word_end;
  logic [15:0] jump_recovery;
  logic [14:0] jump_distance;

  assign word_bytes = 3'(stage3.lanes[0]) + 3'(stage3.lanes[1]) + 3'(stage3.lanes[2]) + 3'(stage3.lanes[3]);
  assign word_end = {1'b0, stage3.offset} + {12'd0, word_bytes};
  // a jump leaves R in place for an abort to find; an entry that is not valid takes S as R
  assign jump_recovery = resolved.valid ? resolved.recovery : stage3.sequence_number;
  assign jump_distance = 15'(stage3.sequence_number - jump_recovery);

  // delivered-byte CRC; a head uses the same unit over all its lanes. The partner context
  // seeds the slot's CRC when the copy starts a fragment or joins, while the source is idle
  // and the count matches, so that only a fragment start's own seed reaches the unit
  logic        other_in_flight;
  logic        other_member;
  logic        crc_base_valid;
  logic [31:0] crc_base;
  logic        partner_now;
  logic        start_seed;
  logic        saved_seed;
  logic        saved_valid;
  logic        join_seed;
  logic        partner_pick;
  logic        own_keep;
  logic        decision_cover;
  logic        use_head;
  logic [31:0] crc_in;
  logic [3:0]  crc_lanes;
  logic [31:0] crc_out;

  assign other_in_flight = slot_active[other_port] && (slot_line[other_port] == stage3_line);
  assign other_member = other_in_flight && (resolved.delta != 5'd0) && (resolved.copy[!work_leg] == COPY_MEMBER);
  // a decision word that covers the delivered count runs the delivered-byte CRC in place of the
  // head's, so that it can take over
  assign decision_cover = slot_deciding[work_port] && stage3.seq_valid && stage3_covers && !stage3.frag_start
                          && !stage3.frame_start;
  assign use_head = stage3.frame_start || (!stage3.frag_start && slot_deciding[work_port] && !decision_cover);

  // CRC sources, each byte selected by its own copies of the pair and leg
  logic [31:0] own_slot_crc;
  logic [31:0] other_slot_crc;
  logic [31:0] pair_partner_crc;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      own_slot_crc[8*lane +: 8] = slot_crc[{stage3_crc_pair[lane], stage3_crc_leg[lane]}][8*lane +: 8];
      other_slot_crc[8*lane +: 8] = slot_crc[{stage3_crc_pair[lane], !stage3_crc_leg[lane]}][8*lane +: 8];
      pair_partner_crc[8*lane +: 8] = partner_crc[stage3_crc_pair[lane]][8*lane +: 8];
    end
  end

  // the source waits between its own fragments and its slot still holds the delivered-byte CRC,
  // which a deciding copy or a member without a CRC of its own takes to carry the frame on
  logic source_waits;

  assign source_waits = stage3_source_open && !other_in_flight && slot_crc_valid[other_port] && !stage3.frag_start
                        && (slot_deciding[work_port] || !slot_crc_valid[work_port]) && !partner_saved[work_pair];

  always_comb begin
    crc_base_valid = slot_crc_valid[work_port];
    crc_base = own_slot_crc;
    partner_now = partner_valid[work_pair] && (partner_leg[work_pair] == work_leg);
    // the source's or an undecided copy's next fragment of the port's last stream keeps its own
    // slot's CRC, since only the source moves the count
    own_keep = stage3.frag_start && stage3_own;
    if ((stage3.frag_start && !own_keep) || (decision_cover && other_in_flight) || source_waits) begin
      crc_base_valid = other_member && slot_crc_valid[other_port];
      crc_base = other_slot_crc;
    end
    if (source_waits) begin
      crc_base_valid = is_open && (resolved.source != work_leg) && (resolved.copy[!work_leg] == COPY_MEMBER)
                       && ((resolved.copy[work_leg] == COPY_MEMBER) || slot_deciding[work_port]);
    end
    if (own_keep) begin
      crc_base_valid = slot_crc_valid[work_port]
                       && ((is_open && (resolved.source == work_leg) && (resolved.copy[work_leg] == COPY_MEMBER))
                           || (resolved.copy[work_leg] == COPY_UNDECIDED));
    end
    if (stage3.frag_start) begin
      partner_now = stage3_partner_latched && is_open && (resolved.source != work_leg)
                    && (resolved.copy[!work_leg] == COPY_MEMBER) && !other_in_flight;
    end
    start_seed = stage3.frag_start && stage3_partner_ready && !stage3_follows && !follow_release;
    saved_seed = stage3.frag_start && stage3_saved_hit && !follow_release;
    saved_valid = saved_seed && partner_saved[work_pair] && (partner_index[work_pair] == stage3.index)
                  && is_open && (resolved.source == work_leg)
                  && (resolved.copy[work_leg] == COPY_MEMBER) && (partner_count[work_pair] == resolved.count);
    join_seed = partner_valid[work_pair] && (partner_leg[work_pair] == work_leg) && stage3_partner_match
                && !(stage3_follows && last_count) && (resolved.source != work_leg)
                && (resolved.copy[!work_leg] == COPY_MEMBER) && !other_in_flight && !partner_saved[work_pair];
    if (decision_cover && !other_in_flight && !source_waits) begin
      crc_base_valid = join_seed;
    end
    partner_pick = start_seed || saved_seed || (decision_cover && !other_in_flight && !source_waits);
    crc_in = use_head ? (stage3.frame_start ? CRC_SEED : own_slot_crc)
                      : (partner_pick ? pair_partner_crc : crc_base);
    crc_lanes = use_head ? stage3.lanes : new_lanes;
  end

  ure_engine_crc32 u_crc (
    .crc_in  (crc_in),
    .data    (stage3.data),
    .lanes   (crc_lanes),
    .crc_out (crc_out)
  );

  // fault words on their way to the engine, one bit a port: LOS or LOF from the level's rise, and
  // an overflow from its event, since the partition closes the port's fragment with a fault word
  logic [3:0] fault_waiting;
  logic [3:0] overflow_waiting;
  logic       other_cut_ahead;
  logic       own_cut_ahead;
  logic [1:0] cut_last;

  assign other_cut_ahead = port_fault[other_port] || fault_waiting[other_port] || overflow_waiting[other_port];
  assign own_cut_ahead = port_fault[work_port] || fault_waiting[work_port] || overflow_waiting[work_port];

  // stage 3 decision
  entry_t     updated;
  logic       write_entry;
  logic       slot_release;
  logic       slot_deciding_next;
  logic       crc_valid_next;
  logic [31:0] crc_next;
  logic       partner_keep;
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
  logic       count_untagged;
  logic       word_filtered;
  logic       untagged_allowed;
  logic       may_take_over;
  logic       decision_take;
  logic       verdict_good;
  logic       verdict_crc;
  logic       verdict_bad;
  logic       ending;
  entry_t     ended_bad;
  entry_t     updated_line;
  logic       oversize;
  logic       close_copy;
  logic       stream_word;

  // a cut of a head still held in the packer, now or earlier in the fragment
  logic head_cut;

  assign head_cut = (slot_cut[work_port] && !stage3.frag_start)
                    || ((task2.kind == TASK_CUT) && task_hit && (task2.pair == work_pair) && (task2.leg == work_leg)
                        && (task_line == stage3_line))
                    || (stage3.frame_start && owed_leg);

  assign stream_word = stage3.valid && stage3_has_line
                       && (!stage3.fault || (stage3.frag_end && stage3.error));

  // a join is held back where the source's cut is on its way and the decision word already
  // reaches past the delivered count, since a joined copy that has run past the count cannot
  // take over
  logic join_held;

  assign join_held = other_member && (resolved.source != work_leg) && other_cut_ahead
                     && (stage3_covers || stage3_beyond) && !stage3.frag_end && !stage3.error;

  // a held join keeps its head while the source's cut is still on its way, up to byte 43, which
  // the packer's accumulator and queue still hold
  logic join_hold_on;

  assign join_hold_on = other_member && (resolved.source != work_leg) && other_cut_ahead
                        && (resolved.copy[work_leg] == COPY_MEMBER) && !stage3.frag_end && !stage3.error
                        && !stage3.frame_end && (stage3.offset < 14'd40);

  // the source's fault word with the joined copy between fragments saves the delivered-byte CRC,
  // and the frame waits for that copy's next fragment. The lookup stage takes the save as a hit
  // for that copy's fragment start, so it is raised only where the close hands the frame over
  logic close_save;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      save_load[pair] = stage3.valid && stage3.fault && stage3.frag_end && stage3.error
                        && (!stage3.frag_start || stage3_own) && stage3_has_line && (work_pair == pair[0]) && !partner_valid[pair]
                        && slot_crc_valid[work_port] && is_open && (resolved.source == work_leg)
                        && (resolved.copy[work_leg] == COPY_MEMBER) && (resolved.copy[!work_leg] == COPY_MEMBER)
                        && !other_in_flight && !slot_deciding[work_port] && !stage3_filtered;
    end
  end

  // a held join that the source's close handed the frame commits its own head with this word,
  // and passes as the source from there
  logic join_commit;

  assign join_commit = slot_deciding[work_port] && !stage3.frag_start && !head_cut && is_open
                       && (resolved.copy[work_leg] == COPY_MEMBER) && (resolved.source == work_leg);

  always_comb begin
    updated = resolved;
    write_entry = 1'b0;
    slot_release = 1'b0;
    slot_deciding_next = slot_deciding[work_port];
    crc_valid_next = crc_base_valid || start_seed || saved_valid;
    crc_next = (start_seed || saved_seed) ? pair_partner_crc : crc_base;
    partner_keep = 1'b1;
    frame_closed = 1'b0;
    opened = 1'b0;
    head_opened = 1'b0;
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
    count_untagged = 1'b0;
    passing = 1'b0;
    verdict_crc = 1'b0;
    ending = 1'b0;
    ended_bad = resolved;
    oversize = 1'b0;
    close_copy = 1'b0;
    word_filtered = stage3_filtered;
    untagged_allowed = stage3_untagged_leg && !(is_open && (resolved.opener == work_leg));
    // a source whose port has a fault word on its way brings no more bytes after it, so the
    // other copy takes over ahead of that word, while its words still cover the count. With cuts
    // on their way on both legs, only the copy whose cut came last takes over, and the other only
    // with its frame-end word, since the source would otherwise change on nearly every word
    may_take_over = !(other_in_flight && (resolved.source != work_leg)
                      && !(other_cut_ahead && (!own_cut_ahead || (cut_last[work_pair] == work_leg) || stage3.frame_end)))
                    || (resolved.copy[resolved.source] != COPY_MEMBER);
    decision_take = decision_cover && may_take_over && crc_base_valid && !stage3.error && !stage3.frame_end;
    close_save = 1'b0;

    if (stage3.valid) begin
      if (stage3.frag_start || join_commit) begin
        slot_deciding_next = 1'b0;
      end
      if (stage3.frag_start) begin
        // the partner context seeds the CRC only if it is the idle source's copy of the open frame
        partner_keep = partner_now;
      end

      if (stage3.fault) begin
        // port fault: the cut fragment is closed here, the other entries by the closing pass
        if (stage3.frag_end && stage3.error && stage3_has_line) begin
          close_copy = 1'b1;
        end
      end else if (word_filtered || !stream_word) begin
        out_valid = stage3.frag_end;
        out_flush = stage3.frag_end;
        // a copy in flight on a leg that has become inactive is closed as at a fault, so that a
        // head held in the packer is dropped and not sent east
        close_copy = stream_word && (slot_deciding[work_port] || (resolved.copy[work_leg] != COPY_NONE));
      end else begin
        if (stage3.frame_start) begin
          if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
            // the old undecided copy never ended: close it and drop the new one
            out_valid = 1'b1;
            out_abort = 1'b1;
            out_end = 1'b1;
            updated.copy[work_leg] = COPY_DROP;
            if (stage3_type_c) begin
              updated.held = hold_leg(resolved.held, work_leg);
            end
          end else begin
            updated.copy[work_leg] = COPY_NONE;
            slot_deciding_next = 1'b1;
          end
        end

        if (slot_deciding_next) begin
          crc_next = crc_out;
          crc_valid_next = !decision_cover;
          if (head_cut) begin
            // the output path cut this head before its decision
            slot_deciding_next = 1'b0;
            out_valid = 1'b1;
            out_drop = 1'b1;
            out_flush = stage3.frag_end;
            updated.copy[work_leg] = stage3.frame_end ? COPY_NONE : COPY_DROP;
          end else if (!stage3.frame_start && is_open && join_hold_on) begin
            out_valid = 1'b1;
            out_head = 1'b1;
            out_lanes = stage3.lanes;
          end else if (!stage3.frame_start && (resolved.copy[work_leg] != COPY_NONE)) begin
            // a held join whose source goes on joins as usual, and is dropped once its frame is gone
            slot_deciding_next = 1'b0;
            out_valid = 1'b1;
            out_drop = 1'b1;
            out_flush = stage3.frag_end;
            if (is_open && (resolved.copy[work_leg] == COPY_MEMBER) && !stage3.error) begin
              if (stage3.frame_end) begin
                updated.copy[work_leg] = COPY_NONE;
              end
              if (other_member) begin
                crc_valid_next = slot_crc_valid[other_port];
                crc_next = other_slot_crc;
              end else begin
                crc_valid_next = join_seed;
                crc_next = pair_partner_crc;
              end
            end else begin
              updated.copy[work_leg] = (stage3.frame_end || stage3.error) ? COPY_NONE : COPY_DROP;
            end
          end else if (stage3.seq_valid) begin
            slot_deciding_next = 1'b0;
            out_valid = 1'b1;
            out_flush = stage3.frag_end;
            // a copy cut on this word has nothing more to give, so it neither joins nor opens
            if (is_open && seq_open_match && decision_take) begin
              // take-over at the decision word, in one packer word that drops the head and
              // places the bytes beyond the count under the frame's stream
              passing = 1'b1;
              out_drop = 1'b1;
              out_lanes = new_lanes;
              out_leg = resolved.opener;
              updated.copy[work_leg] = COPY_MEMBER;
              updated.source = work_leg;
              updated.count = word_end[13:0];
              crc_next = crc_out;
              crc_valid_next = 1'b1;
            end else if (is_open && seq_open_match && join_held) begin
              // held join
              slot_deciding_next = 1'b1;
              out_head = 1'b1;
              out_lanes = stage3.lanes;
              updated.copy[work_leg] = COPY_MEMBER;
            end else if (is_open && seq_open_match) begin
              updated.copy[work_leg] = stage3.error ? COPY_NONE : COPY_MEMBER;
              out_drop = 1'b1;
              if (other_member) begin
                crc_valid_next = slot_crc_valid[other_port];
                crc_next = other_slot_crc;
              end else begin
                crc_valid_next = join_seed;
                crc_next = pair_partner_crc;
              end
            end else if (!entry_busy && seq_new && !stage3.error) begin
              opened = 1'b1;
              head_opened = 1'b1;
              updated.delta = seq_delta;
              if (seq_jump) begin
                updated.recovery = jump_recovery;
                updated.history = jump_distance;
              end
              updated.count = word_end[13:0];
              updated.source = work_leg;
              updated.opener = work_leg;
              updated.copy[work_leg] = COPY_MEMBER;
              updated.held[work_leg] = 1'b0;
              updated.age = '0;
              out_commit = 1'b1;
              out_lanes = stage3.lanes;
            end else begin
              out_drop = 1'b1;
              count_duplicate = seq_duplicate;
              count_rogue = seq_rogue;
              if ((seq_new || seq_unmarked) && stage3_type_c) begin
                updated.held = hold_leg(resolved.held, work_leg);
              end
              updated.copy[work_leg] = COPY_DROP;
            end
          end else if (stage3.untagged) begin
            slot_deciding_next = 1'b0;
            out_valid = 1'b1;
            out_flush = stage3.frag_end;
            if (untagged_allowed) begin
              out_commit = 1'b1;
              out_lanes = stage3.lanes;
              out_start = stage3.frame_start;
              updated.copy[work_leg] = COPY_UNDECIDED;
              if (!is_open) begin
                updated.count[12:9] = resolved.age;
              end
              if (stage3.frame_end || stage3.error) begin
                out_end = 1'b1;
                out_abort = !stage3.fcs_good || stage3.error;
                updated.copy[work_leg] = COPY_NONE;
              end
            end else begin
              out_drop = 1'b1;
              count_untagged = 1'b1;
              updated.copy[work_leg] = stage3.frame_end ? COPY_NONE : COPY_DROP;
            end
          end else if (stage3.frag_end) begin
            // head ends before its sequence: sent east undecided under its own leg
            slot_deciding_next = 1'b0;
            out_valid = 1'b1;
            out_flush = 1'b1;
            out_lanes = stage3.lanes;
            out_start = stage3.frame_start;
            if (!held_here && !(is_open && (resolved.opener == work_leg)) && !stage3.error) begin
              out_head = 1'b1;
              updated.copy[work_leg] = COPY_UNDECIDED;
              // the recovery timeout runs on, and the copy's own age is counted from here
              if (!is_open) begin
                updated.count[12:9] = resolved.age;
              end
            end else begin
              // a drop carries no bytes, since a drop with bytes is a take-over
              out_drop = 1'b1;
              out_lanes = 4'd0;
              if (stage3_type_c) begin
                updated.held = hold_leg(resolved.held, work_leg);
              end
              updated.copy[work_leg] = COPY_DROP;
            end
          end else begin
            out_valid = 1'b1;
            out_head = 1'b1;
            out_lanes = stage3.lanes;
            out_start = stage3.frame_start;
          end

        end else if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
          // continuation of an undecided head or an untagged frame: its own leg is its only supplier
          out_valid = 1'b1;
          out_lanes = stage3.lanes;
          out_flush = stage3.frag_end;
          crc_next = crc_out;
          if (stage3.frag_start && !own_keep) begin
            crc_valid_next = 1'b0;
          end
          if (stage3.seq_valid) begin
            if (is_open && seq_open_match) begin
              out_end = 1'b1;
              out_abort = 1'b1;
              updated.copy[work_leg] = stage3.error ? COPY_NONE : COPY_MEMBER;
              if (other_member) begin
                crc_valid_next = slot_crc_valid[other_port];
                crc_next = other_slot_crc;
              end else begin
                crc_valid_next = join_seed;
                crc_next = pair_partner_crc;
              end
            end else if (!entry_busy && seq_new && !stage3.error) begin
              opened = 1'b1;
              updated.delta = seq_delta;
              if (seq_jump) begin
                updated.recovery = jump_recovery;
                updated.history = jump_distance;
              end
              updated.count = word_end[13:0];
              updated.source = work_leg;
              updated.opener = work_leg;
              updated.copy[work_leg] = COPY_MEMBER;
              updated.held[work_leg] = 1'b0;
              updated.age = '0;
            end else begin
              out_end = 1'b1;
              out_abort = 1'b1;
              count_duplicate = seq_duplicate;
              count_rogue = seq_rogue;
              if ((seq_new || seq_unmarked) && stage3_type_c) begin
                updated.held = hold_leg(resolved.held, work_leg);
              end
              updated.copy[work_leg] = COPY_DROP;
            end
            if ((stage3.frame_end || stage3.error) && (updated.copy[work_leg] == COPY_DROP)) begin
              updated.copy[work_leg] = COPY_NONE;
            end
          end else if (stage3.untagged && !untagged_allowed) begin
            // a head sent east before its R-TAG position turns out untagged on a leg that may not
            // pass it: its east frame ends with abort, and the rest of the copy is dropped
            out_end = 1'b1;
            out_abort = 1'b1;
            count_untagged = 1'b1;
            updated.copy[work_leg] = stage3.frame_end ? COPY_NONE : COPY_DROP;
          end else if (stage3.frame_end || stage3.error) begin
            // an undecided copy reaches its end without a sequence only as an untagged frame
            out_end = 1'b1;
            out_abort = stage3.error || !stage3.fcs_good || (stage3.untagged && !untagged_allowed);
            count_untagged = stage3.untagged && !untagged_allowed;
            count_oversize = stage3.error && word_end[14];
            updated.copy[work_leg] = COPY_NONE;
          end

        end else if ((resolved.copy[work_leg] == COPY_MEMBER) && is_open) begin
          out_valid = stage3.frag_end;
          out_flush = stage3.frag_end;
          // the partition cuts a copy at byte 16,383 with error, and that word still passes
          if ((covers_count || join_commit) && (!stage3.error || word_end[14])) begin
            if (resolved.source == work_leg) begin
              passing = 1'b1;
            end else if (may_take_over) begin
              // without a delivered-byte CRC the source does not change, and the frame waits for it
              passing = crc_valid_next;
            end
          end
          if (passing) begin
            out_valid = 1'b1;
            out_lanes = new_lanes;
            out_leg = resolved.opener;
            out_start = stage3.frame_start && (resolved.count == 14'd0);
            updated.source = work_leg;
            updated.count = word_end[13:0];
            crc_next = crc_out;
            verdict_crc = crc_valid_next;
            if (join_commit) begin
              // every byte of the frame comes from this copy, so its own FCS check gives the verdict
              out_lanes = stage3.lanes;
              out_commit = 1'b1;
              head_opened = 1'b1;
              verdict_crc = 1'b0;
            end
            oversize = word_end[14] && (stage3.error || !stage3.frame_end);
            if (stage3.frame_end && !oversize) begin
              // both outcomes are built here and the verdict picks one at the end of the cycle
              ending = 1'b1;
              out_end = 1'b1;
              frame_closed = 1'b1;
              updated.copy[work_leg] = COPY_NONE;
              ended_bad = release_entry(updated, stage3_type_c);
              updated = commit_entry(updated);
              for (int leg = 0; leg < 2; leg++) begin
                if (updated.copy[leg] == COPY_MEMBER) begin
                  updated.copy[leg] = COPY_DROP;
                end
              end
            end else if (oversize) begin
              out_end = 1'b1;
              out_abort = 1'b1;
              count_oversize = 1'b1;
              frame_closed = 1'b1;
              updated = release_entry(updated, stage3_type_c);
              updated.copy[work_leg] = stage3.error ? COPY_NONE : COPY_DROP;
            end
          end else if (stage3.error || ((resolved.source == work_leg) && (stage3_beyond || stage3.frame_end))) begin
            // a source that has run past the count, as a copy taken over at a fault can be, never
            // covers it again and is closed as a cut copy
            close_copy = 1'b1;
          end else if (stage3.frame_end) begin
            updated.copy[work_leg] = COPY_NONE;
          end

        end else begin
          // dropped or orphan words
          out_valid = stage3.frag_end;
          out_flush = stage3.frag_end;
          if (stage3.frame_end || stage3.error) begin
            updated.copy[work_leg] = COPY_NONE;
          end
        end
      end

      // a cut copy closes; the frame goes on only from a copy in flight with a CRC
      if (close_copy) begin
        out_valid = 1'b1;
        out_flush = 1'b1;
        slot_deciding_next = 1'b0;
        if (is_open && (resolved.copy[work_leg] == COPY_MEMBER) && (resolved.source == work_leg)) begin
          if (other_in_flight && (resolved.copy[!work_leg] == COPY_MEMBER) && slot_deciding[other_port]
              && !word_filtered) begin
            // the other copy's join is held with its whole head, so this copy's east frame ends
            // with abort and the frame goes on from that head under the other leg's stream
            out_end = 1'b1;
            out_abort = 1'b1;
            out_leg = resolved.opener;
            updated.source = !work_leg;
            updated.opener = !work_leg;
          end else if (other_in_flight && (resolved.copy[!work_leg] == COPY_MEMBER) && crc_base_valid
              && !word_filtered) begin
            // the other copy's slot takes this slot's CRC with the word, whether it held one or not
            updated.source = !work_leg;
          end else if (save_load[work_pair]) begin
            updated.source = !work_leg;
            close_save = 1'b1;
          end else if (slot_deciding[work_port]) begin
            // a held join that was handed the frame sent nothing east yet
            out_drop = 1'b1;
            frame_closed = 1'b1;
            updated = release_entry(updated, stage3_type_c);
          end else begin
            out_end = 1'b1;
            out_abort = 1'b1;
            out_leg = resolved.opener;
            frame_closed = 1'b1;
            updated = release_entry(updated, stage3_type_c);
          end
        end else if (resolved.copy[work_leg] == COPY_UNDECIDED) begin
          out_end = 1'b1;
          out_abort = 1'b1;
        end else if (slot_deciding[work_port]) begin
          // the head held in the packer goes with it
          out_drop = 1'b1;
        end
        // the fault holds its own leg and lifts the other leg's hold, as its closing pass does
        if (stage3.fault && stage3_type_c) begin
          updated.held[work_leg] = 1'b1;
          updated.held[!work_leg] = 1'b0;
        end
        updated.copy[work_leg] = COPY_NONE;
      end

      if (stage3.frag_end) begin
        slot_release = 1'b1;
      end
      write_entry = stream_word;

    end
  end

  // both member copies of the open frame carry the delivered-byte CRC; a refused or dropped
  // copy keeps its own
  logic crc_shared;

  assign crc_shared = other_in_flight && !slot_deciding_next && !slot_deciding[other_port] && is_open
                      && !(own_keep && !crc_base_valid)
                      && (resolved.copy[work_leg] == COPY_MEMBER || updated.copy[work_leg] == COPY_MEMBER)
                      && (resolved.copy[!work_leg] == COPY_MEMBER);

  // the frame-end verdict, last before the registers
  assign verdict_good = verdict_crc ? (crc_in == stage3_crc_target)
                                    : stage3.fcs_good;
  assign verdict_bad = ending && !verdict_good;

  // a cut or clear on the line of this update is applied after it; a cut does not touch a
  // frame that this update ended or that a held head's commit opened. A frame that an
  // undecided copy opens here went east before the cut, so the cut applies to it
  logic   task_merge;
  entry_t updated_after;
  entry_t ended_after;

  always_comb begin
    updated_after = updated;
    ended_after = ended_bad;
    if (task_merge && (task2.kind == TASK_CUT) && !head_opened && !frame_closed && !ending) begin
      updated_after = cut_entry(updated, task2.leg, stage3_type_c);
      // a jump that an undecided copy opens here and the cut ends keeps the marks it found
      if (opened && seq_jump && (task2.leg == work_leg)) begin
        updated_after.history = resolved.history;
      end
    end
    // a scrub visit patches the fields it owns; an age the update has set stays
    if (task_merge && (task2.kind == TASK_SCRUB)) begin
      // where this update has closed the entry itself, the visit only marks it, so that a copy
      // that the update has just opened stays
      if (task_closed) begin
        if ((task_close_legs != 2'b00) && !close_inline) begin
          for (int leg = 0; leg < 2; leg++) begin
            if (task_close_legs[leg]) begin
              updated_after.copy[leg] = COPY_NONE;
              ended_after.copy[leg] = COPY_NONE;
            end
          end
          updated_after.held = task_updated.held;
          ended_after.held = task_updated.held;
        end
        if (task_lift) begin
          updated_after.held[task_close_leg] = 1'b0;
          ended_after.held[task_close_leg] = 1'b0;
        end
        updated_after.pass = task_updated.pass;
        ended_after.pass = task_updated.pass;
      end
      if (updated.age == task_current.age) begin
        updated_after.age = task_updated.age;
      end
    end
    if (task_merge && (task2.kind == TASK_CLEAR)) begin
      updated_after.valid = 1'b0;
      updated_after.held = '0;
      ended_after.valid = 1'b0;
      ended_after.held = '0;
    end
  end

  // the index compare runs a cycle early on the word in stage 1, so that the lookup stage has only
  // the valid bits ahead of the sequence view. A set that loads in that cycle is compared against
  // the index that it takes
  logic [KEPT-1:0] stage2_kept_equal;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < KEPT; slot++) begin
      if (write_entry && stage3.seq_valid && (work_pair == stage1.port[1]) && kept_next[work_pair][slot]) begin
        stage2_kept_equal[slot] <= stage3.index == stage1.index;
      end else begin
        stage2_kept_equal[slot] <= kept_index[stage1.port[1]][slot] == stage1.index;
      end
    end
  end

  assign lookup_kept_match = stage2_kept_equal & kept_valid[lookup_pair];

  // the update takes the lookup stage's match a cycle later. Where the word before it on the same
  // stream loaded the pair's next set, that set is the one, and it holds the marks only if a take
  // made it valid
  logic            kept_follows;
  logic [KEPT-1:0] stage3_kept_match;
  logic [14:0]     stage3_kept_marks;

  assign kept_follows = write_entry && stage3.seq_valid && (current.delta != 5'd16)
                        && (work_pair == lookup_pair) && (stage3.index == stage2.index);

  always_ff @(posedge clk) begin
    stage3_kept_match <= kept_follows ? kept_next[work_pair] : lookup_kept_match;
    stage3_kept_marks <= kept_follows ? current.history : lookup_kept_marks;
  end

  assign word_match = stage3_kept_match & kept_valid[work_pair];
  assign word_marks = (word_match != '0) ? stage3_kept_marks : '1;
  assign updated_line = restore_entry(current, verdict_bad ? ended_after : updated_after, word_marks);

  // the set under kept_next takes the marks where a jump opens on a valid entry with a hole in its
  // marks, and any write that leaves that entry without its jump frees it. The pointer rests only
  // on a free set, because the pair's decision words reload the set under it, and on none while
  // every set holds an open jump
  logic            kept_take;
  logic [KEPT-1:0] kept_word_free;
  logic [KEPT-1:0] kept_task_free;
  logic [1:0][KEPT-1:0] kept_free_first;
  logic [KEPT-1:0]      kept_above;
  logic [KEPT-1:0]      kept_free_after;

  function automatic logic [KEPT-1:0] first_free(input logic [KEPT-1:0] used);
    logic [KEPT-1:0] result;
    logic            found;
    result = '0;
    found = 1'b0;
    for (int slot = 0; slot < KEPT; slot++) begin
      if (!used[slot] && !found) begin
        result[slot] = 1'b1;
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // after a take the pointer moves to the next free set in turn, so that successive takes use
  // every set; a set freed in the same cycle is seen a cycle later
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      kept_free_first[pair] = first_free(kept_valid[pair]);
    end
    kept_above = ~(kept_next[work_pair] | (kept_next[work_pair] - KEPT'(1)));
    kept_free_after = first_free(kept_valid[work_pair] | ~kept_above);
    if (kept_free_after == '0) begin
      kept_free_after = first_free(kept_valid[work_pair] | kept_next[work_pair]);
    end
  end

  assign kept_take = write_entry && (current.delta != 5'd16) && (updated_after.delta == 5'd16) && updated_after.valid
                     && (current.history != '1);

  always_comb begin
    for (int slot = 0; slot < KEPT; slot++) begin
      kept_word_free[slot] = write_entry && word_match[slot]
                             && ((updated_after.delta != 5'd16) || !updated_after.valid);
      kept_task_free[slot] = task_line_write && task_match[slot]
                             && ((task_updated.delta != 5'd16) || !task_updated.valid);
    end
  end

  // line, slot and partner updates; a fragment start in the lookup stage takes its slot
  // and line ahead of the update stage's release
  logic lookup_takes_slot;
  logic [1:0] task_write_line;
  entry_t [1:0] fill_entry;
  entry_t       task_written;

  assign task_write_line = task_hit ? task_line : task_free_line;
  assign task_match = kept_match_of(kept_valid[task2_entry_pair], kept_index[task2_entry_pair], task2.index);
  assign task_marks = (task_match != '0) ? kept_marks_of(task_match, kept_marks[task2_entry_pair]) : '1;
  assign task_written = restore_entry(task_current, task_updated, task_marks);

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      fill_entry[pair] = (task_line_write && (task2.pair == pair[0])) ? task_written : entry_t'(read_data[pair]);
    end
  end

  assign lookup_takes_slot = lookup_word && stage2.frag_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_dirty <= '0;
      line_index <= '0;
      slot_active <= '0;
      slot_line <= '0;
      slot_deciding <= '0;
      slot_cut <= '0;
      slot_crc_valid <= '0;
      partner_valid <= '0;
      partner_leg <= '0;
      partner_saved <= '0;
      partner_index <= '0;
      kept_valid <= '0;
      kept_next <= {2{KEPT'(1)}};
      last_commit <= 1'b0;
      last_count <= 1'b0;
      last_pass <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (drain[pair]) begin
          line_dirty[pair][drain_line[pair]] <= 1'b0;
        end
      end

      if (lookup_allocate) begin
        line_valid[lookup_pair][lookup_line] <= 1'b1;
        line_index[lookup_pair][lookup_line] <= stage2.index;
      end

      for (int pair = 0; pair < 2; pair++) begin
        for (int line = 0; line < LINES; line++) begin
          if (write_entry && stage3_target[pair][line]) begin
            line_dirty[pair][line] <= 1'b1;
          end
        end
      end

      // a task's own write, on a line that the update stage does not write
      if (task_line_write) begin
        line_dirty[task2.pair][task_write_line] <= 1'b1;
      end
      if (task_allocate) begin
        line_valid[task2.pair][task_free_line] <= 1'b1;
        line_index[task2.pair][task_free_line] <= task2.index;
      end

      last_commit <= ending && verdict_good;
      last_count <= opened || passing;
      last_pass <= close_inline;

      if (stream_word) begin
        // the other leg's copy of the same stream carries the same delivered-byte CRC
        if (crc_shared) begin
          slot_crc_valid[other_port] <= crc_valid_next && !frame_closed;
        end
        slot_deciding[work_port] <= slot_deciding_next;
        slot_crc_valid[work_port] <= crc_valid_next && !frame_closed;
        if (slot_release) begin
          slot_deciding[work_port] <= 1'b0;
        end
      end
      if (stage3.valid && slot_release) begin
        slot_active[work_port] <= 1'b0;
      end
      if (stage3.valid && (stage3.frag_start || !slot_deciding_next)) begin
        slot_cut[work_port] <= 1'b0;
      end
      if (task_commit && (task2.kind == TASK_CUT) && task_hit && slot_active[{task2.pair, task2.leg}]
          && slot_deciding[{task2.pair, task2.leg}] && (slot_line[{task2.pair, task2.leg}] == task_line)) begin
        slot_cut[{task2.pair, task2.leg}] <= 1'b1;
      end

      // a partner context lives until its copy's fragment ends, it fails its qualification,
      // or its frame closes
      if (partner_valid[work_pair] && (partner_leg[work_pair] == work_leg) && stage3.valid
          && (slot_release || !partner_keep)
          && !(partner_saved[work_pair] && (partner_index[work_pair] != stage3.index))) begin
        partner_valid[work_pair] <= 1'b0;
        partner_saved[work_pair] <= 1'b0;
      end
      if ((frame_closed || (close_keep && (current.copy[work_leg] != COPY_UNDECIDED))) && partner_valid[work_pair]
          && slot_active[{work_pair, partner_leg[work_pair]}]
          && (slot_line[{work_pair, partner_leg[work_pair]}] == stage3_line)) begin
        partner_valid[work_pair] <= 1'b0;
      end
      if (task_commit && task_hit && task_released && partner_valid[task2.pair]
          && slot_active[{task2.pair, partner_leg[task2.pair]}]
          && (slot_line[{task2.pair, partner_leg[task2.pair]}] == task_line)) begin
        partner_valid[task2.pair] <= 1'b0;
      end

      // a saved context goes when its frame no longer waits for that copy
      if (partner_saved[work_pair] && write_entry && (stage3.index == partner_index[work_pair])
          && ((updated_line.delta == 5'd0) || (updated_line.source != partner_leg[work_pair]))) begin
        partner_valid[work_pair] <= 1'b0;
        partner_saved[work_pair] <= 1'b0;
      end
      if (partner_saved[task2.pair] && task_commit && task_changed && (task2.index == partner_index[task2.pair])
          && ((task_updated.delta == 5'd0) || (task_updated.source != partner_leg[task2.pair]))) begin
        partner_valid[task2.pair] <= 1'b0;
        partner_saved[task2.pair] <= 1'b0;
      end
      if (close_save) begin
        partner_valid[work_pair] <= 1'b1;
        partner_saved[work_pair] <= 1'b1;
        partner_leg[work_pair] <= !work_leg;
        partner_index[work_pair] <= stage3.index;
      end

      for (int slot = 0; slot < KEPT; slot++) begin
        if (kept_task_free[slot]) begin
          kept_valid[task2.pair][slot] <= 1'b0;
        end
        if (kept_word_free[slot]) begin
          kept_valid[work_pair][slot] <= 1'b0;
        end
        if (kept_take && kept_next[work_pair][slot]) begin
          kept_valid[work_pair][slot] <= 1'b1;
        end
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (kept_take && (work_pair == pair[0])) begin
          kept_next[pair] <= kept_free_after;
        end else if (kept_next[pair] == '0) begin
          kept_next[pair] <= kept_free_first[pair];
        end
      end

      if (lookup_takes_slot) begin
        slot_active[stage2.port] <= lookup_has_line;
        slot_line[stage2.port] <= lookup_line;
      end
      if (partner_latch) begin
        partner_valid[lookup_pair] <= stage2_partner[46];
        partner_leg[lookup_pair] <= lookup_leg;
      end
    end
  end

  // entry lines, slot CRCs and partner contexts behind clock gates, which take the place of their
  // load multiplexers; a word's allocation and a task's write share one port per pair,
  // since they never meet on one pair in a cycle, and the update never writes a line that
  // is being filled
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar line = 0; line < LINES; line++) begin : g_line
      logic fill;
      logic update;
      logic line_clk;

      assign fill = (lookup_allocate && (lookup_pair == pair) && (lookup_line == 2'(line)))
                    || (task_line_write && (task2.pair == pair) && (task_write_line == 2'(line)));
      assign update = write_entry && stage3_target[pair][line];

      ure_clock_gate u_gate (
        .clk       (clk),
        .enable    (fill || update),
        .test_mode (test_mode),
        .gated_clk (line_clk)
      );

      always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
          line_entry[pair][line] <= '0;
        end else begin
          line_entry[pair][line] <= update ? updated_line : fill_entry[pair];
        end
      end
    end

    for (genvar leg = 0; leg < 2; leg++) begin : g_slot
      logic crc_load;
      logic crc_clk;

      assign crc_load = stream_word && ((work_port == 2'(2 * pair + leg)) || (crc_shared && (other_port == 2'(2 * pair + leg))));

      ure_clock_gate u_crc_gate (
        .clk       (clk),
        .enable    (crc_load),
        .test_mode (test_mode),
        .gated_clk (crc_clk)
      );

      always_ff @(posedge crc_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_crc[2 * pair + leg] <= '0;
        end else begin
          slot_crc[2 * pair + leg] <= crc_next;
        end
      end
    end

    logic partner_load;
    logic partner_clk;

    assign partner_load = (partner_latch && (lookup_pair == pair)) || save_load[pair];

    ure_clock_gate u_partner_gate (
      .clk       (clk),
      .enable    (partner_load),
      .test_mode (test_mode),
      .gated_clk (partner_clk)
    );

    always_ff @(posedge partner_clk or negedge rst_n) begin
      if (!rst_n) begin
        partner_crc[pair] <= '0;
        partner_count[pair] <= '0;
      end else begin
        partner_crc[pair] <= save_load[pair] ? slot_crc[2 * pair + stage3.port[0]] : stage2_partner[31:0];
        partner_count[pair] <= save_load[pair] ? current.count : stage2_partner[45:32];
      end
    end

    // the set under kept_next loads at every decision word of its pair, so that the gate does not
    // wait for the decision
    for (genvar slot = 0; slot < KEPT; slot++) begin : g_kept
      logic kept_load;
      logic kept_clk;

      assign kept_load = write_entry && stage3.seq_valid && (work_pair == pair) && kept_next[pair][slot];

      ure_clock_gate u_kept_gate (
        .clk       (clk),
        .enable    (kept_load),
        .test_mode (test_mode),
        .gated_clk (kept_clk)
      );

      always_ff @(posedge kept_clk or negedge rst_n) begin
        if (!rst_n) begin
          kept_index[pair][slot] <= '0;
          kept_marks[pair][slot] <= '0;
        end else begin
          kept_index[pair][slot] <= stage3.index;
          kept_marks[pair][slot] <= current.history;
        end
      end
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && lookup_word && stage2.frag_start && lookup_search && !lookup_has_line) begin
      $error("no free history line for a fragment start");
    end
  end
  // synthesis translate_on

  // task lane: a task reads its pair's SRAM in a cycle that no word or write-back takes, and two
  // cycles later updates its entry in the line that holds it, or in a free line that it loads
  // from the read data and leaves to the write-back. A task takes a line only while another one
  // stays free for a fragment start. A task that cannot finish cancels itself and the task
  // behind it, and the lane issues again from the first unfinished one. A cut that finds no
  // line goes to the back of the queue instead, so that no cut waits behind it

  always_comb begin
    task_hit = 1'b0;
    task_line = '0;
    task_free_line = '0;
    task_free_count = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      // compared a cycle ahead; only the allocation of that cycle changes a line's index since
      task_hits[line] = task2_hits[line];
      if (stage3_allocated && (stage3.port[1] == task2.pair) && stage3_select[line]) begin
        task_hits[line] = task2_same_word;
      end
      if (task_allocated && (task_allocated_pair == task2.pair) && (task_allocated_line == 2'(line))) begin
        task_hits[line] = task2_same_task;
      end
      if (task_hits[line]) begin
        task_hit = 1'b1;
        task_line = 2'(line);
      end
      // no word allocates on this pair in this cycle, since the task read the SRAM
      task_free[line] = !line_valid[task2.pair][line]
                        || (!line_dirty[task2.pair][line] && !line_referenced[task2.pair][line]
                            && !(stage3_has_line && (stage3.port[1] == task2.pair) && (stage3_line == 2'(line)))
                            && !(lookup_has_line && (lookup_pair == task2.pair) && (lookup_line == 2'(line))));
      if (task_free[line]) begin
        task_free_line = 2'(line);
      end
      task_free_count = task_free_count + 2'(task_free[line]);
    end
  end

  assign task_type_c = cfg_type_c[task2.pair];
  assign task_close_leg = pass_close_leg[task2.pair];
  assign task_parity = pass_parity[task2.pair] ^ (again_left[task2.pair] != 9'd0);

  always_comb begin
    task_current = task_hit ? line_entry[task2_entry_pair][task_line] : entry_t'(read_data[task2_entry_pair]);
    task_updated = task_current;
    task_output = 1'b0;
    task_out_port_leg = task_current.source;
    task_out_leg = task_current.opener;
    task_released = 1'b0;
    task_invalidated = 1'b0;
    task_aged = 1'b0;
    task_closed = 1'b0;
    task_close_legs = 2'b00;
    task_lift = 1'b0;
    task_reset = 1'b0;
    task_owed = 1'b0;
    task_park = 1'b0;
    task_copy_age = '0;
    case (task2.kind)
      TASK_CUT: begin
        task_released = (task_current.delta != 5'd0) && (task_current.opener == task2.leg);
        task_updated = cut_entry(task_current, task2.leg, task_type_c);
        // An abort that no packer could keep goes now if the opener's packer has room, else it
        // waits in the entry at the top of the port's list. An entry that holds a frame or the
        // other opener's abort cannot keep it, so it goes anyway and comes back if refused.
        if (task2.owed && !((task_current.delta == 5'd0) && task_current.count[13]
                            && (task_current.opener == task2.leg))) begin
          if (owed_room || (task_updated.delta != 5'd0) || task_updated.count[13]) begin
            task_output = 1'b1;
            task_owed = 1'b1;
            task_out_port_leg = task2.leg;
            task_out_leg = task2.leg;
          end else begin
            task_park = 1'b1;
            task_updated.opener = task2.leg;
            task_updated.count = {1'b1, task_updated.count[12:9], owed_top_valid[owed_task_port], owed_top[owed_task_port]};
          end
        end
      end
      TASK_OWED: begin
        if ((task_current.delta == 5'd0) && task_current.count[13]) begin
          task_output = 1'b1;
          task_owed = 1'b1;
          task_out_port_leg = task2.leg;
          task_out_leg = task2.leg;
          task_updated.count[13] = 1'b0;
          task_updated.count[8:0] = '0;
        end
      end
      TASK_CLEAR: begin
        task_invalidated = 1'b1;
        task_updated.valid = 1'b0;
        task_updated.held = '0;
      end
      TASK_SCRUB: begin
        // closing pass after a fault, unless a copy has closed the entry already. In the first
        // leg's round of a two-leg pass, an entry with the pass's parity is closed for both legs
        // and one that a fragment start has closed is only marked. A visit sends one abort, and a
        // second leg that also needs one is left as it is, for the age limit. In the rest of a
        // round that a second fault of its leg cut short the parity is read inverted, and every
        // visit marks its entry
        if (pass_close[task2.pair]) begin
          if (both_left[task2.pair] != 9'd0) begin
            task_closed = 1'b1;
            if (task_current.pass == task_parity) begin
              task_close_legs = 2'b11;
              for (int step = 0; step < 2; step++) begin
                if (abort_due(task_updated, task_close_leg ^ step[0])) begin
                  if (task_output) begin
                    task_close_legs[task_close_leg ^ step[0]] = 1'b0;
                  end else begin
                    task_output = 1'b1;
                    task_out_port_leg = task_close_leg ^ step[0];
                    task_out_leg = (task_updated.copy[task_close_leg ^ step[0]] == COPY_UNDECIDED)
                                   ? (task_close_leg ^ step[0]) : task_updated.opener;
                  end
                end
                if (task_close_legs[task_close_leg ^ step[0]]) begin
                  task_updated = close_entry(task_updated, task_close_leg ^ step[0], task_type_c);
                end
              end
            end else if (task_type_c) begin
              // closed at a fragment start, maybe for the first leg alone before the second fault;
              // the second fault still lifts the first leg's hold here
              task_lift = 1'b1;
              task_updated.held[task_close_leg] = 1'b0;
            end
            task_updated.pass = pass_parity[task2.pair];
          end else if (task_current.pass != task_parity) begin
            task_closed = 1'b1;
            task_close_legs[task_close_leg] = 1'b1;
            if (abort_due(task_current, task_close_leg)) begin
              task_output = 1'b1;
              task_out_port_leg = task_close_leg;
              task_out_leg = (task_current.copy[task_close_leg] == COPY_UNDECIDED) ? task_close_leg : task_current.opener;
            end
            task_updated = close_entry(task_updated, task_close_leg, task_type_c);
            task_updated.pass = pass_parity[task2.pair];
          end else if (again_left[task2.pair] != 9'd0) begin
            task_closed = 1'b1;
            task_updated.pass = pass_parity[task2.pair];
          end
          task_released = (task_current.delta != 5'd0) && (task_updated.delta == 5'd0);
        end
        // ageing: frame age while open, an undecided copy's age since count bits 12:9 with no frame
        // open, recovery timeout otherwise. The first visit after a clear can come at once, so an
        // entry ends on the visit after its age reaches the limit. A dropped copy in flight does
        // not hold off the timeout
        if (pass_age && !task_output) begin
          task_copy_age = task_updated.age - ((task_updated.delta != 5'd0) ? 4'd0 : task_updated.count[12:9]);
          if ((task_updated.delta != 5'd0) || (task_updated.copy[0] == COPY_UNDECIDED)
              || (task_updated.copy[1] == COPY_UNDECIDED)) begin
            if (task_copy_age < cfg_age_limit) begin
              // only a frame restarts the recovery timeout, so it runs on under undecided copies,
              // which keep their state when it ends
              if ((task_updated.delta == 5'd0) && task_updated.valid && (task_updated.age >= cfg_recovery_timeout)) begin
                task_invalidated = 1'b1;
                task_updated.valid = 1'b0;
                task_updated.held = '0;
              end
              task_updated.age = task_updated.age + 4'd1;
            end else if (task_updated.delta != 5'd0) begin
              task_output = 1'b1;
              task_aged = 1'b1;
              task_released = 1'b1;
              task_out_port_leg = task_updated.source;
              task_out_leg = task_updated.opener;
              task_updated = release_entry(task_updated, task_type_c);
            end else if (task_updated.copy[0] == COPY_UNDECIDED) begin
              task_output = 1'b1;
              task_aged = 1'b1;
              task_out_port_leg = 1'b0;
              task_out_leg = 1'b0;
              task_updated.copy[0] = COPY_DROP;
            end else begin
              task_output = 1'b1;
              task_aged = 1'b1;
              task_out_port_leg = 1'b1;
              task_out_leg = 1'b1;
              task_updated.copy[1] = COPY_DROP;
            end
          end else if (task_updated.valid || (task_updated.held != '0) || (task_updated.copy != '0)) begin
            if (task_updated.age < cfg_recovery_timeout) begin
              task_updated.age = task_updated.age + 4'd1;
            end else begin
              task_invalidated = task_updated.valid;
              task_reset = 1'b1;
              task_updated.valid = 1'b0;
              task_updated.held = '0;
              task_updated.copy = '0;
              task_updated.age = '0;
            end
          end
        end
      end
      default: begin
      end
    endcase
    // a scrub rewrites only entries that it closes or ages
    task_changed = (task2.kind != TASK_SCRUB) || task_closed
                   || (pass_age && ((task_current.delta != 5'd0) || (task_current.copy != '0) || task_current.valid
                                    || (task_current.held != '0)));
    task_patchable = !task_output && !task_invalidated && !task_released && !task_reset;
  end

  // a cut or clear on the line that the update stage writes is merged into that write, and a
  // scrub visit patched into it where it can be; an abort of a task needs a cycle without a word

  assign word_writes_task_line = write_entry && task_hit && stage3_target[task2.pair][task_line];

  logic [1:0] scrub_room;

  always_comb begin
    for (int leg = 0; leg < 2; leg++) begin
      scrub_room[leg] = queue_empty[{task2.pair, leg[0]}] && !(pack_valid && (pack_port == {task2.pair, leg[0]}));
    end
  end

  always_comb begin
    task_cancel_update = 1'b0;
    if (task2.kind != TASK_NONE) begin
      if (task_output && (out_valid || close_output || spill_valid)) begin
        task_cancel_update = 1'b1;
      end
      if (word_writes_task_line && (task2.kind == TASK_SCRUB) && !task_patchable) begin
        task_cancel_update = 1'b1;
      end
      // an owed abort is not merged into a word's update, and it goes only where it is kept
      if ((task2.owed || (task2.kind == TASK_OWED)) && word_writes_task_line) begin
        task_cancel_update = 1'b1;
      end
      if ((task2.kind == TASK_OWED) && !owed_room) begin
        task_cancel_update = 1'b1;
      end
      // A scrub's abort goes only to a packer with an empty queue and no word on its way. Visits
      // come one a cycle, and their aborts would otherwise fill the queue ahead of the words of a
      // frame in flight there, which would then be cut.
      if ((task2.kind == TASK_SCRUB) && task_output && !scrub_room[task_out_port_leg]) begin
        task_cancel_update = 1'b1;
      end
    end
    // a write into a free line takes it until its write-back, as a fill does. A free line is
    // never the update stage's, so the merge does not wait for this check. A cut that cannot
    // go on now leaves the lane for the back of the queue and holds up no task behind it
    task_takes_line = task_changed && (!task_hit || task_free[task_line]);
    task_cancel_line = (task2.kind != TASK_NONE) && task_takes_line && (task_free_count < 2'd2);
    cut_skip = (task_cancel_update || task_cancel_line) && (task2.kind == TASK_CUT);
    task_cancel = (task_cancel_update || task_cancel_line) && !cut_skip;
    task_commit = (task2.kind != TASK_NONE) && !task_cancel_update && !task_cancel_line;
    task_merge = task_commit && word_writes_task_line;
    task_allocate = task_commit && !task_hit && task_changed;
    task_line_write = task_commit && !word_writes_task_line && task_changed;
  end

  // a port's record of the frame that it left open ends with that frame or copy, whether a task
  // or the other leg's word ends it
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      left_open_ends[port] = 1'b0;
      if (task_commit && (task2.pair == port[1]) && (task2.index == left_open_index[port])
          && (task_released || task_aged || task_reset || (task_closed && task_close_legs[port[0]])
              || ((task2.kind == TASK_CUT) && (task2.leg == port[0])))) begin
        left_open_ends[port] = 1'b1;
      end
      if (stream_word && (other_port == 2'(port)) && (stage3.index == left_open_index[port])
          && (frame_closed || close_keep || (close_inline && stage3_close_legs[!work_leg]))) begin
        left_open_ends[port] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task1 <= '0;
      task2 <= '0;
      task2_entry_pair <= 1'b0;
      task_allocated <= 1'b0;
      task2_hits <= '0;
      task2_same_word <= 1'b0;
      task2_same_task <= 1'b0;
      follow_invalid <= 1'b0;
      follow_release <= 1'b0;
      follow_pass <= 1'b0;
    end else begin
      task1 <= (task_issue && !task_cancel) ? task_new : '0;
      task2 <= task_cancel ? '0 : task1;
      task2_entry_pair <= !task_cancel && task1.pair;
      task_allocated <= task_allocate;
      for (int line = 0; line < LINES; line++) begin
        task2_hits[line] <= line_valid[task1.pair][line] && (line_index[task1.pair][line] == task1.index);
      end
      task2_same_word <= (stage2.port[1] == task1.pair) && (stage2.index == task1.index);
      task2_same_task <= (task2.pair == task1.pair) && (task2.index == task1.index);
      // the word in the lookup read the line before this task's update
      follow_invalid <= task_commit && task_hit && lookup_has_line && (lookup_pair == task2.pair)
                        && (lookup_line == task_line) && task_invalidated;
      follow_release <= task_commit && task_hit && lookup_has_line && (lookup_pair == task2.pair)
                        && (lookup_line == task_line) && task_released;
      follow_pass <= task_commit && task_hit && lookup_has_line && (lookup_pair == task2.pair)
                     && (lookup_line == task_line) && task_closed;
    end
  end

  always_ff @(posedge clk) begin
    task_allocated_pair <= task2.pair;
    task_allocated_line <= task_free_line;
  end

  // scrub passes: ageing after ticks, closing a leg after its fault. A fault joins the running
  // pass at once, which then goes on for a whole round of 512 visits from wherever the pointer
  // stands. An ageing round runs from the origin and ages only its own 512 visits. Each pair
  // counts the visits left in its closing round, and in the part of the first leg's round that
  // also closes the other leg
  logic [3:0] fault_previous;
  logic [3:0] fault_rising;
  logic [3:0] fault_events_pending;
  logic       scrub_finished;
  logic [8:0] scrub_done_next;
  logic [9:0] pass_left_next;

  assign fault_rising = port_fault & ~fault_previous;

  // the leg of each pair whose cut came last, kept where both legs' cuts come in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_last <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if ((fault_rising[2 * pair] || port_overflow[2 * pair]) != (fault_rising[2 * pair + 1] || port_overflow[2 * pair + 1])) begin
          cut_last[pair] <= fault_rising[2 * pair + 1] || port_overflow[2 * pair + 1];
        end
      end
    end
  end

  // a fault closes its leg and switches a Type-B pair at its fault word, which follows the
  // words that the port completed before the fault. The fault level reaches the engine about ten
  // cycles earlier and only marks the next fault word as one of LOS or LOF, not of an overflow
  logic [3:0] fault_word;
  logic [3:0] fault_taken;
  logic [3:0] fault_wordless;
  logic [3:0] enable_previous;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      fault_word[port] = stage3.valid && stage3.fault && (stage3.port == port[1:0]);
    end
  end

  assign fault_taken = (fault_word & fault_waiting) | (port_fault & ~fault_waiting & ~fault_rising);

  // A fault that gets no fault word is taken from its level. The partition makes
  // the word only for a rise while the port was enabled in that cycle and the
  // one before, and drops it if the port is disabled before the word leaves.
  assign fault_wordless = (fault_rising & ~(port_enable & enable_previous)) | (fault_waiting & ~port_enable);

  // a leg that becomes inactive is closed as after a fault
  logic [3:0] port_taken;
  logic [3:0] port_taken_now;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_taken_now[port] = cfg_type_c[port / 2] || (cfg_active_leg[port / 2] == port[0]);
    end
  end

  assign scrub_finished = task_commit && (task2.kind == TASK_SCRUB);
  assign scrub_done_next = scrub_done + 9'(scrub_finished);
  assign scrub_in_flight = scrub_issue - scrub_done;
  // an ageing round begins at the walker's origin, so that every round visits the entries in the
  // same order, and only once the guard, loaded with AGE_TICK at the last visit of the round
  // before, is below 512. With at most one visit a cycle, each entry's ageing visits are then
  // more than AGE_TICK cycles apart
  assign age_ready = age_wait[23:9] == 15'd0;
  assign age_begin = age_request && age_ready && (age_left == 10'd0) && (scrub_done == 9'd0);
  assign pass_age = (age_left != 10'd0) || age_begin;
  assign pass_left_next = pass_left - 10'(scrub_finished);

  // a request for the other leg flips the parity again and closes both legs for the rest of the
  // first leg's round, then the second leg alone for a whole round from there. A second request
  // for the leg that the round closes flips the parity and starts a whole round from the walker.
  // Ahead of the walker the entries that the old round has still to close then hold the new
  // parity, so up to the old round's end the parity is read inverted. A request of either leg
  // while both legs close, or of the same leg again before the old round's end, is absorbed
  logic [1:0]      pair_visit;
  logic [1:0][8:0] close_left_next;
  logic [1:0][8:0] both_left_next;
  logic [1:0][8:0] again_left_next;
  logic [1:0]      close_leg_next;
  logic [1:0]      close_running;
  logic [1:0]      close_start;
  logic [1:0]      close_extend;
  logic [1:0]      close_again;

  assign walker_index[0] = scrub_done[8:1] + {7'd0, scrub_done[0]};
  assign walker_index[1] = scrub_done[8:1];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pass_close[pair] = close_left[pair] != 9'd0;
      pair_visit[pair] = scrub_finished && (task2.pair == pair[0]);
      close_left_next[pair] = close_left[pair] - 9'(pair_visit[pair] && pass_close[pair]);
      both_left_next[pair] = both_left[pair] - 9'(pair_visit[pair] && (both_left[pair] != 9'd0));
      again_left_next[pair] = again_left[pair] - 9'(pair_visit[pair] && (again_left[pair] != 9'd0));
      close_leg_next[pair] = pass_close_leg[pair] ^ ((both_left[pair] != 9'd0) && (both_left_next[pair] == 9'd0));
      close_running[pair] = close_left_next[pair] != 9'd0;
      close_start[pair] = !close_running[pair] && (close_request[pair] != 2'b00);
      close_extend[pair] = close_running[pair] && (both_left_next[pair] == 9'd0)
                           && close_request[pair][!close_leg_next[pair]];
      close_again[pair] = close_running[pair] && (both_left_next[pair] == 9'd0) && (again_left_next[pair] == 9'd0)
                          && (close_request[pair] == (close_leg_next[pair] ? 2'b10 : 2'b01));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_previous <= '0;
      enable_previous <= '0;
      fault_waiting <= '0;
      overflow_waiting <= '0;
      port_taken <= '0;
      fault_events_pending <= '0;
      age_request <= 1'b0;
      age_wait <= '0;
      close_request <= '0;
      pass_active <= 1'b0;
      pass_left <= '0;
      age_left <= '0;
      pass_parity <= '0;
      close_left <= '0;
      both_left <= '0;
      again_left <= '0;
      close_twice <= '0;
      pass_close_leg <= '0;
      scrub_issue <= '0;
      scrub_done <= '0;
      clear_issued <= 1'b0;
    end else begin
      fault_previous <= port_fault;
      enable_previous <= port_enable;
      fault_waiting <= (fault_rising | (fault_waiting & ~fault_word)) & ~fault_wordless;
      overflow_waiting <= (port_overflow | (overflow_waiting & ~fault_word)) & port_enable;
      port_taken <= port_taken_now;
      fault_events_pending <= (fault_events_pending | fault_rising) & ~(fault_events_pending & -fault_events_pending);

      scrub_done <= scrub_done_next;
      if (task_cancel) begin
        scrub_issue <= scrub_done_next;
      end else if (task_issue && (task_new.kind == TASK_SCRUB)) begin
        scrub_issue <= scrub_issue + 9'd1;
      end
      if (scrub_finished && pass_age) begin
        age_left <= age_left - 10'd1;
      end
      pass_left <= pass_left_next;
      if (pass_active && (pass_left_next == 10'd0)) begin
        pass_active <= 1'b0;
      end

      // an idle walker away from its origin walks there without ageing
      if (!pass_active && age_request && age_ready) begin
        pass_active <= 1'b1;
        pass_left <= 10'd512;
      end
      if (age_begin) begin
        pass_active <= 1'b1;
        pass_left <= 10'd512 - 10'(scrub_finished);
        age_left <= 10'd512 - 10'(scrub_finished);
        age_request <= 1'b0;
      end
      if (age_tick) begin
        age_request <= 1'b1;
      end
      if ((scrub_finished && (age_left == 10'd1)) || age_tick_restart) begin
        age_wait <= cfg_age_tick;
      end else if (!age_ready) begin
        age_wait <= age_wait - 24'd1;
      end

      // each pair's parity flips only with a closing request of its own; requests of both legs
      // in one cycle flip it twice
      for (int pair = 0; pair < 2; pair++) begin
        close_left[pair] <= close_left_next[pair];
        both_left[pair] <= both_left_next[pair];
        again_left[pair] <= again_left_next[pair];
        close_twice[pair] <= close_twice[pair] && close_running[pair];
        pass_close_leg[pair] <= close_leg_next[pair];
        close_request[pair] <= '0;
        if (close_start[pair]) begin
          pass_active <= 1'b1;
          pass_left <= 10'd512;
          close_left[pair] <= 9'd256;
          pass_close_leg[pair] <= close_request[pair] == 2'b10;
          if (close_request[pair] == 2'b11) begin
            both_left[pair] <= 9'd256;
          end else begin
            pass_parity[pair] <= !pass_parity[pair];
          end
        end else if (close_extend[pair]) begin
          pass_active <= 1'b1;
          pass_left <= 10'd512;
          close_left[pair] <= 9'd256;
          both_left[pair] <= close_left_next[pair];
          pass_parity[pair] <= !pass_parity[pair];
        end else if (close_again[pair]) begin
          pass_active <= 1'b1;
          pass_left <= 10'd512;
          close_left[pair] <= 9'd256;
          again_left[pair] <= close_left_next[pair];
          close_twice[pair] <= 1'b1;
          pass_parity[pair] <= !pass_parity[pair];
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (fault_word[port] || fault_wordless[port] || (port_taken[port] && !port_taken_now[port])) begin
          close_request[port / 2][port % 2] <= 1'b1;
        end
      end

      if (task_cancel || clear_done) begin
        clear_issued <= 1'b0;
      end else if (task_issue && (task_new.kind == TASK_CLEAR)) begin
        clear_issued <= 1'b1;
      end
    end
  end

  assign clear_done = task_commit && (task2.kind == TASK_CLEAR);

  // cuts wait in a queue, one a cycle from the top. A cut that found no line is written again
  // at the tail as it leaves the head, so it never drops out of the queue, and the words of
  // its stream are dropped here however long it waits
  logic       cut_arrives;
  logic       cut_accept;
  logic       cut_finished;
  logic [3:0] cut_done_next;

  assign cut_arrives = cut_valid && (cut_stream[11:10] == PARTITION[1:0]);
  assign cut_accept = cut_arrives && (cut_count != 4'(CUTS));
  assign cut_head = cut_stream_queue[cut_issue[2:0]];
  assign cut_finished = task_commit && (task2.kind == TASK_CUT);
  assign cut_done_next = cut_done + 4'(cut_finished) + 4'(cut_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_write <= '0;
      cut_issue <= '0;
      cut_done <= '0;
      cut_move <= 1'b0;
    end else begin
      cut_write <= cut_write + 4'(cut_accept) + 4'(cut_move);
      cut_done <= cut_done_next;
      cut_move <= cut_skip;
      if (task_cancel) begin
        cut_issue <= cut_done_next;
      end else if (task_issue && (task_new.kind == TASK_CUT)) begin
        cut_issue <= cut_issue + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cut_move_stream <= {task2.owed, task2.pair, task2.leg, task2.index};
  end

  assign cut_count = cut_write - cut_done;

  // the ring sends the next report only where it still fits after the one on its way
  assign cut_ready = (cut_count + 4'(cut_arrives)) < 4'(CUTS);

  for (genvar entry = 0; entry < CUTS; entry++) begin : g_cut
    logic cut_clk;
    logic move_here;
    logic accept_here;

    assign move_here = cut_move && (cut_write[2:0] == 3'(entry));
    assign accept_here = cut_accept && ((cut_write[2:0] + 3'(cut_move)) == 3'(entry));

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (move_here || accept_here),
      .test_mode (test_mode),
      .gated_clk (cut_clk)
    );

    logic [10:0] stream;

    always_ff @(posedge cut_clk) begin
      stream <= move_here ? cut_move_stream : {cut_owed, cut_stream[9:0]};
    end

    assign cut_stream_queue[entry] = stream;
    assign cut_pending[entry] = {1'b0, 3'(3'(entry) - cut_done[2:0])} < cut_count;
    assign cut_move_entry[entry] = move_here;
    assign cut_accept_entry[entry] = accept_here;
  end

  // a word is dropped if its stream's cut still waits in the cycle of its update, since a cut
  // finished earlier is already in the entry and one finished then merges after the word. The
  // entries are compared a stage ahead, with those written in that cycle
  logic [CUTS-1:0] lookup_cut_match;
  logic [CUTS-1:0] stage3_cut_match;
  logic [1:0]      work_cut_waits;
  logic [1:0]      task_cut_waits;

  always_comb begin
    for (int entry = 0; entry < CUTS; entry++) begin
      lookup_cut_match[entry] = cut_pending[entry] && (cut_stream_queue[entry][9] == stage2.port[1])
                                && (cut_stream_queue[entry][7:0] == stage2.index);
    end
    if ((cut_move_stream[9] == stage2.port[1]) && (cut_move_stream[7:0] == stage2.index)) begin
      lookup_cut_match = lookup_cut_match | cut_move_entry;
    end
    if ((cut_stream[9] == stage2.port[1]) && (cut_stream[7:0] == stage2.index)) begin
      lookup_cut_match = lookup_cut_match | cut_accept_entry;
    end

    work_cut_waits = '0;
    task_cut_waits = '0;
    for (int entry = 0; entry < CUTS; entry++) begin
      if (stage3_cut_match[entry] && cut_pending[entry]) begin
        work_cut_waits[cut_stream_queue[entry][8]] = 1'b1;
      end
      if (cut_pending[entry] && (cut_stream_queue[entry][9] == task2.pair)
          && (cut_stream_queue[entry][7:0] == task2.index)) begin
        task_cut_waits[cut_stream_queue[entry][8]] = 1'b1;
      end
    end
    if (cut_accept && (cut_stream[9] == work_pair) && (cut_stream[7:0] == stage3.index)) begin
      work_cut_waits[cut_stream[8]] = 1'b1;
    end
    if (cut_accept && (cut_stream[9] == task2.pair) && (cut_stream[7:0] == task2.index)) begin
      task_cut_waits[cut_stream[8]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_cut_match <= '0;
    end else begin
      stage3_cut_match <= lookup_cut_match;
    end
  end

  // Owed aborts wait in their entries, in one list a port. A pop of the list's first entry goes
  // only to a packer with a free kept abort and no word on its way, so that the packer always
  // takes it, and never beside a cut that may push onto the list.
  assign owed_task_port = {task2.pair, task2.leg};
  assign owed_room = abort_room[owed_task_port] && !(pack_valid && (pack_port == owed_task_port));
  assign owed_busy = (task1.kind == TASK_OWED) || (task2.kind == TASK_OWED)
                     || ((task1.kind == TASK_CUT) && task1.owed) || ((task2.kind == TASK_CUT) && task2.owed);
  assign owed_ready = owed_top_valid & owed_room_seen & {4{!owed_busy}};

  always_comb begin
    owed_issue_port = '0;
    for (int port = 3; port >= 0; port--) begin
      if (owed_ready[port]) begin
        owed_issue_port = 2'(port);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_top_valid <= '0;
      owed_top <= '0;
      owed_room_seen <= '0;
    end else begin
      owed_room_seen <= abort_room;
      if (task_commit && task_park) begin
        owed_top_valid[owed_task_port] <= 1'b1;
        owed_top[owed_task_port] <= task2.index;
      end
      if (task_commit && (task2.kind == TASK_OWED)) begin
        owed_top_valid[owed_task_port] <= task_owed && task_current.count[8];
        owed_top[owed_task_port] <= task_current.count[7:0];
      end
    end
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && task_commit && (task2.kind == TASK_OWED) && !task_owed) begin
      $error("owed abort lost: the list of port %0d leads to entry %02x, which owes none", owed_task_port, task2.index);
    end
  end
  // synthesis translate_on

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && cut_arrives && (cut_count == 4'(CUTS))) begin
      $error("cut lost: the cut queue is full");
    end
  end
  // synthesis translate_on

  // automatic Type-B switch when the active leg has a fault and the other none
  logic [1:0] pair_fault_active;
  logic [1:0] pair_fault_other;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_fault_active[pair] = fault_taken[{pair[0], cfg_active_leg[pair]}];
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

  // a flush without bytes goes under the stream whose bytes the port's packer holds, and is
  // left out when it holds none, because under another stream the packer takes it as a cut
  logic [3:0] port_open;
  logic [3:0] port_leg;
  logic       bare_flush;
  logic       send_word;
  logic       send_leg;
  logic       send_cut;
  logic       send_closes;

  assign bare_flush = out_valid && (out_lanes == 4'd0) && out_flush && !out_end && !out_abort && !out_head
                      && !out_commit && !out_drop && !out_start;
  assign send_word = out_valid && !(bare_flush && (!port_open[out_port] || close_keep));
  assign send_leg = bare_flush ? port_leg[out_port] : out_leg;
  assign send_closes = out_flush || out_end || out_abort || (out_drop && (out_lanes == 4'd0));

  // a take-over whose frame has a cut waiting still drops the copy's head under its own stream
  logic send_swap_cut;

  assign send_swap_cut = out_drop && (out_lanes != 4'd0) && work_cut_waits[out_leg];
  assign send_cut = send_swap_cut ? work_cut_waits[work_leg] : work_cut_waits[send_leg];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= '0;
      port_leg <= '0;
    end else if (task_commit && task_output) begin
      port_open[{task2.pair, task_out_port_leg}] <= 1'b0;
    end else begin
      if (close_keep) begin
        port_open[work_port] <= 1'b0;
      end
      if (send_word) begin
        if (send_closes) begin
          port_open[out_port] <= 1'b0;
        end else if (out_lanes != 4'd0) begin
          port_open[out_port] <= 1'b1;
          port_leg[out_port] <= out_leg;
        end
      end
    end
  end

  // spill queue: the words held back behind inserted aborts, until cycles without a word. An
  // entry holds a word and the closing abort that goes out ahead of it, if any. Words keep their
  // order, and a cut that arrives meanwhile drops the held words and aborts of its stream
  localparam int SPILLS = 3;

  typedef struct packed {
    logic        leg;
    logic        close_leg;
    logic [31:0] data;
    logic [3:0]  lanes;
    logic [9:0]  stream;
    logic        start;
    logic        last;
    logic        aborted;
    logic        flush;
    logic        head;
    logic        commit;
    logic        drop;
  } spill_t;

  logic              spill_load;
  logic              spill_pop;
  logic              spill_load_word;
  logic              spill_load_close;
  logic [1:0]        spill_count;
  logic [1:0]        spill_count_next;
  logic [SPILLS-1:0] spill_read;
  logic [SPILLS-1:0] spill_write;
  logic [SPILLS-1:0] spill_word;
  logic [SPILLS-1:0] spill_close;
  logic [SPILLS-1:0] spill_word_cut;
  logic [SPILLS-1:0] spill_close_cut;
  spill_t            spill_entry [SPILLS];
  spill_t            spill_out;

  // with the queue empty, a closing abort goes straight out and only its word is held
  assign spill_load_word = send_word && !send_cut;
  assign spill_load_close = spill_valid && close_keep && !work_cut_waits[close_abort_leg];
  assign spill_load = ((spill_valid || close_keep) && spill_load_word) || spill_load_close;

  // the pointers are one-hot. The head's abort goes out first and its word in the next cycle
  logic spill_head_word;
  logic spill_head_close;
  logic spill_head_word_cut;
  logic spill_head_close_cut;

  always_comb begin
    spill_out = '0;
    for (int entry = 0; entry < SPILLS; entry++) begin
      spill_out = spill_out | (spill_entry[entry] & {$bits(spill_t){spill_read[entry]}});
    end
  end

  assign spill_head_word = |(spill_word & spill_read);
  assign spill_head_close = |(spill_close & spill_read);
  assign spill_head_word_cut = |(spill_word_cut & spill_read);
  assign spill_head_close_cut = |(spill_close_cut & spill_read);
  assign spill_pop = spill_valid && !(spill_head_close && spill_head_word);

  // the load comes late in the cycle, so it only picks between counts made from the pop
  logic [1:0] spill_count_loaded;
  logic [1:0] spill_count_kept;

  assign spill_count_loaded = spill_pop ? spill_count : spill_count + 2'd1;
  assign spill_count_kept = spill_pop ? spill_count - 2'd1 : spill_count;
  assign spill_count_next = spill_load ? spill_count_loaded : spill_count_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
      spill_bubble <= 1'b0;
      spill_count <= '0;
      spill_read <= SPILLS'(1);
      spill_write <= SPILLS'(1);
    end else begin
      spill_valid <= spill_load || (spill_count_kept != 2'd0);
      spill_bubble <= close_keep;
      spill_count <= spill_count_next;
      if (spill_load) begin
        spill_write <= {spill_write[SPILLS-2:0], spill_write[SPILLS-1]};
      end
      if (spill_pop) begin
        spill_read <= {spill_read[SPILLS-2:0], spill_read[SPILLS-1]};
      end
    end
  end

  for (genvar entry = 0; entry < SPILLS; entry++) begin : g_spill
    logic   spill_clk;
    logic   write_here;
    logic   word;
    logic   close;
    spill_t value;

    assign write_here = spill_load && spill_write[entry];
    assign spill_word_cut[entry] = cut_accept && (cut_stream[9:0] == value.stream);
    assign spill_close_cut[entry] = cut_accept && (cut_stream[9:0] == {value.stream[9], value.close_leg, value.stream[7:0]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 1'b0;
        close <= 1'b0;
      end else if (write_here) begin
        word <= spill_load_word;
        close <= spill_load_close;
      end else begin
        if (spill_word_cut[entry]) begin
          word <= 1'b0;
        end
        if (spill_close_cut[entry] || (spill_valid && spill_read[entry])) begin
          close <= 1'b0;
        end
      end
    end

    ure_clock_gate u_spill_gate (
      .clk       (clk),
      .enable    (write_here),
      .test_mode (test_mode),
      .gated_clk (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      value.leg <= work_leg;
      value.close_leg <= close_abort_leg;
      value.data <= stage3.data;
      value.lanes <= out_lanes;
      value.stream <= {work_pair, send_leg, stage3.index};
      value.start <= out_start;
      value.last <= out_end;
      value.aborted <= out_abort || verdict_bad;
      value.flush <= out_flush;
      value.head <= out_head;
      value.commit <= out_commit;
      value.drop <= out_drop;
    end

    assign spill_word[entry] = word;
    assign spill_close[entry] = close;
    assign spill_entry[entry] = value;
  end

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && spill_load && !spill_pop && (spill_count == 2'(SPILLS))) begin
      $error("spill queue overflow: a held word is lost");
    end
  end
  // synthesis translate_on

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
      pack_owed <= 1'b0;
      event_duplicate <= 1'b0;
      event_rogue <= 1'b0;
      event_oversize <= 1'b0;
      event_age_expired <= 1'b0;
      event_untagged_discarded <= 1'b0;
      event_leg_fault <= 1'b0;
    end else begin
      if (task_commit && task_output) begin
        // a task's abort, in a cycle without a word
        pack_valid <= task_owed || !task_cut_waits[task_out_leg];
        pack_port <= {task2.pair, task_out_port_leg};
        pack_lanes <= 4'd0;
        pack_stream <= {PARTITION[1:0], task2.pair, task_out_leg, task2.index};
        pack_start <= 1'b0;
        pack_end <= 1'b1;
        pack_abort <= 1'b1;
        pack_flush <= 1'b1;
        pack_head <= 1'b0;
        pack_commit <= 1'b0;
        pack_drop <= 1'b0;
        pack_owed <= task_owed;
      end else if (spill_valid && spill_head_close) begin
        pack_valid <= !spill_head_close_cut;
        pack_port <= {spill_out.stream[9], spill_out.leg};
        pack_lanes <= 4'd0;
        pack_stream <= {PARTITION[1:0], spill_out.stream[9], spill_out.close_leg, spill_out.stream[7:0]};
        pack_start <= 1'b0;
        pack_end <= 1'b1;
        pack_abort <= 1'b1;
        pack_flush <= 1'b1;
        pack_head <= 1'b0;
        pack_commit <= 1'b0;
        pack_drop <= 1'b0;
        pack_owed <= 1'b0;
      end else if (spill_valid) begin
        pack_valid <= spill_head_word && !spill_head_word_cut;
        pack_port <= {spill_out.stream[9], spill_out.leg};
        pack_lanes <= spill_out.lanes;
        pack_stream <= {PARTITION[1:0], spill_out.stream};
        pack_start <= spill_out.start;
        pack_end <= spill_out.last;
        pack_abort <= spill_out.aborted;
        pack_flush <= spill_out.flush;
        pack_head <= spill_out.head;
        pack_commit <= spill_out.commit;
        pack_drop <= spill_out.drop;
        pack_owed <= 1'b0;
      end else if (close_keep) begin
        pack_valid <= !work_cut_waits[close_abort_leg];
        pack_port <= work_port;
        pack_lanes <= 4'd0;
        pack_stream <= {PARTITION[1:0], work_pair, close_abort_leg, stage3.index};
        pack_start <= 1'b0;
        pack_end <= 1'b1;
        pack_abort <= 1'b1;
        pack_flush <= 1'b1;
        pack_head <= 1'b0;
        pack_commit <= 1'b0;
        pack_drop <= 1'b0;
        pack_owed <= 1'b0;
      end else begin
        pack_valid <= send_word && !send_cut;
        pack_port <= out_port;
        pack_lanes <= (send_word && !send_swap_cut) ? out_lanes : 4'd0;
        pack_stream <= {PARTITION[1:0], work_pair, send_swap_cut ? work_leg : send_leg, stage3.index};
        pack_start <= send_word && out_start;
        pack_end <= send_word && out_end;
        pack_abort <= send_word && (out_abort || verdict_bad);
        pack_flush <= send_word && out_flush;
        pack_head <= send_word && out_head;
        pack_commit <= send_word && out_commit;
        pack_drop <= send_word && out_drop;
        pack_owed <= 1'b0;
      end
      pack_data <= spill_valid ? spill_out.data : stage3.data;
      event_duplicate <= count_duplicate;
      event_rogue <= count_rogue;
      event_oversize <= count_oversize;
      event_age_expired <= task_commit && task_aged;
      event_untagged_discarded <= count_untagged;
      event_leg_fault <= fault_events_pending != '0;
    end
  end

  logic unused_inputs;
  assign unused_inputs = view_in_history ^ forward_recovery ^ forward_marked ^ (^forward_ahead);

endmodule
