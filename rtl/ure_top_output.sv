module ure_top_output (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,

  // packer output words, port p in slice p
  input  logic [15:0]         request,
  input  logic [15:0]         urgent,
  input  logic [15:0]         critical,
  input  logic [3:0]          hold_grants,
  input  logic [16*128-1:0]   word_data,
  input  logic [16*5-1:0]     word_count,
  input  logic [16*9-1:0]     word_stream,
  input  logic [15:0]         word_start,
  input  logic [15:0]         word_end,
  input  logic [15:0]         word_abort,
  input  logic [15:0]         purging,
  output logic [15:0]         take,

  // aborts that packers keep for frames with no word left there
  input  logic [15:0]         kept_request,
  input  logic [15:0]         kept_purging,
  input  logic [16*9-1:0]     kept_stream,
  output logic [15:0]         take_kept,

  // frame cut at a full FIFO
  output logic                cut_valid,
  output logic [3:0]          cut_port,
  output logic [8:0]          cut_stream,

  // east
  output logic                pbm_valid,
  input  logic                pbm_ready,
  output logic [127:0]        pbm_data,
  output logic [15:0]         pbm_byte_enable,
  output logic [11:0]         pbm_stream,
  output logic                pbm_start,
  output logic                pbm_end,
  output logic                pbm_abort,

  // counter events
  output logic                event_delivered,
  output logic                event_aborted,
  output logic                event_fifo_full_abort
);

  // The FIFO uses rows 0 to 127 of its SRAMs for words. Rows 128 to 255 hold
  // the aborts owed to frames whose next word found the FIFO full, two 16-bit
  // entries in each macro word, 1,024 in all. A frame counts from its first
  // word until its end or owed abort has gone east, and no new frame is taken
  // while 1,024 count, so the owed list cannot overflow.
  localparam int DEPTH = 128;
  localparam int START_ROOM = 16;
  localparam int OWED_DEPTH = 1024;
  localparam int OPEN_LIMIT = OWED_DEPTH;

  // side entry: {stream[11:0], start, end, abort, full}
  localparam int SIDE_WIDTH = 16;

  logic [7:0]  fifo_count;
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic        fifo_empty;
  logic        fifo_full;
  logic [10:0] open_count;

  assign fifo_empty = (fifo_count == 8'd0);
  assign fifo_full = (fifo_count == 8'(DEPTH));

  // Owed aborts are kept in order in a ring and sent in batches. A batch
  // waits until the rows written before its last entry have been read, and
  // is sent before any row written after it. A first word stored after a
  // batch closes it, so that the batch goes east ahead of any new frame on
  // its streams. Two batches are kept, and a first word that would close the
  // second is refused.
  logic [10:0] owed_write;
  logic [10:0] emit_index;
  logic [11:0] owed_hold;
  logic        older_valid;
  logic [10:0] older_end;
  logic [7:0]  older_ahead;
  logic        newer_valid;
  logic [10:0] newer_end;
  logic [7:0]  newer_ahead;
  logic        newest_open;
  logic        owed_pending;
  logic        owed_block;

  assign owed_pending = (emit_index != owed_write);
  assign owed_block = older_valid && (older_ahead == 8'd0) && (emit_index != older_end);

  // read pipeline: macro output, read register, east register
  logic         macro_valid;
  logic         macro_owed;
  logic [3:0]   macro_entries;
  logic         read_valid;
  logic         read_owed;
  logic [3:0]   read_entries;
  logic         owed_row_last;
  logic         read_last;
  logic         east_free;
  logic         read_to_east;
  logic         read_free;
  logic         macro_to_read;
  logic         slot_free;
  logic         slot_held;
  logic         read_issue_free;
  logic         read_issue_held;
  logic         read_issue;
  logic         owed_in_flight;
  logic         owed_issue;
  logic         pipeline_empty;
  logic         bypass_open;

  // an owed row gives up to eight east words, one a cycle, before it frees
  // the read register
  assign owed_row_last = (read_entries == 4'd1);
  assign read_last = !read_owed || owed_row_last;

  // pbm_ready comes late, so each decision is also prepared for a held east
  // word and pbm_ready only chooses
  assign east_free = !pbm_valid || pbm_ready;
  assign read_to_east = read_valid && east_free;
  assign read_free = !read_valid || (east_free && read_last);
  assign macro_to_read = macro_valid && read_free;
  assign slot_free = !macro_valid || !read_valid || read_last;
  assign slot_held = !macro_valid || !read_valid;
  assign read_issue_free = !fifo_empty && !owed_block && slot_free;
  assign read_issue_held = !fifo_empty && !owed_block && slot_held;
  assign read_issue = east_free ? read_issue_free : read_issue_held;
  assign owed_in_flight = (macro_valid && macro_owed) || (read_valid && read_owed);
  assign owed_issue = owed_block && !owed_in_flight && (east_free ? slot_free : slot_held);
  assign pipeline_empty = fifo_empty && !macro_valid && !read_valid;
  assign bypass_open = pipeline_empty && east_free && !owed_pending;

  // the arbiter grants one cycle ahead, so that the take that packers see
  // comes from a register; a granted word is written in the next cycle, when
  // at most one more row has been filled
  logic [15:0] eligible;
  logic        grant_valid;
  logic [3:0]  grant_port;
  logic [15:0] grant_onehot;
  logic [15:0] kept_onehot;
  logic        grant_kept;
  logic        granted;

  // A packer purging the granted word drops it on its own. A kept abort is
  // taken on its own line, so that a packer's queue leaves only on take.
  assign take = grant_onehot;
  assign take_kept = kept_onehot;
  assign granted = grant_valid && !(grant_kept ? kept_purging[grant_port] : purging[grant_port]);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      eligible[p] = request[p] && !purging[p] && !grant_onehot[p] && !hold_grants[p / 4];
    end
  end

  // round robin, first among packers whose accumulator needs the queue now,
  // then among those with a full queue, so that a port does not cut its own
  // frame while it waits
  logic [15:0] eligible_critical;
  logic [15:0] eligible_urgent;
  logic [15:0] competing;
  logic [3:0]  last_grant;
  logic        select_valid;
  logic [3:0]  select_port;

  assign eligible_critical = eligible & critical;
  assign eligible_urgent = eligible & urgent;
  assign competing = (eligible_critical != 16'd0) ? eligible_critical
                   : (eligible_urgent != 16'd0) ? eligible_urgent
                   : eligible;

  // The choice is made one-hot, first above last_grant and then from port 0,
  // and the grant vectors are masks of it. An index into kept_request after
  // the encoder lay at the end of the arbiter's path.
  logic [15:0] competing_above;
  logic [15:0] pick;
  logic [15:0] select_onehot;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      competing_above[p] = competing[p] && (4'(p) > last_grant);
    end
    pick = (competing_above != 16'd0) ? competing_above : competing;
    for (int p = 0; p < 16; p++) begin
      select_onehot[p] = pick[p] && ((pick & ((16'd1 << p) - 16'd1)) == 16'd0);
    end
    select_valid = competing != 16'd0;
    select_port = 4'd0;
    for (int p = 0; p < 16; p++) begin
      select_port = select_port | ({4{select_onehot[p]}} & 4'(p));
    end
  end

  // a packer that asks with a kept abort and a word sends the abort first
  logic select_kept;
  assign select_kept = select_valid ? ((select_onehot & kept_request) != 16'd0) : kept_request[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_onehot <= 16'd0;
      kept_onehot <= 16'd0;
      last_grant <= 4'd15;
    end else begin
      grant_valid <= select_valid;
      grant_onehot <= select_onehot & ~kept_request;
      kept_onehot <= select_onehot & kept_request;
      if (select_valid) begin
        last_grant <= select_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_port <= select_port;
    grant_kept <= select_kept;
  end

  // granted word
  logic [127:0] grant_data;
  logic [4:0]   grant_count;
  logic [8:0]   grant_stream;
  logic         grant_start;
  logic         grant_end;
  logic         grant_abort;

  // A kept abort is granted exactly when grant_valid and grant_kept are both
  // high, so its end and abort come from those two registers and not from an
  // OR over kept_onehot, which lay on the path to the FIFO's write data.
  logic grant_kept_valid;

  assign grant_kept_valid = grant_valid & grant_kept;

  always_comb begin
    grant_data = '0;
    grant_count = '0;
    grant_stream = '0;
    grant_start = 1'b0;
    grant_end = grant_kept_valid;
    grant_abort = grant_kept_valid;
    for (int p = 0; p < 16; p++) begin
      grant_data = grant_data | ({128{grant_onehot[p]}} & word_data[128*p +: 128]);
      grant_count = grant_count | ({5{grant_onehot[p]}} & word_count[5*p +: 5]);
      grant_stream = grant_stream | ({9{grant_onehot[p]}} & word_stream[9*p +: 9])
                     | ({9{kept_onehot[p]}} & kept_stream[9*p +: 9]);
      grant_start = grant_start | (grant_onehot[p] & word_start[p]);
      grant_end = grant_end | (grant_onehot[p] & word_end[p]);
      grant_abort = grant_abort | (grant_onehot[p] & word_abort[p]);
    end
  end

  logic [11:0] grant_full_stream;
  assign grant_full_stream = {grant_port[3:1], grant_stream};

  // What becomes of it. A first word needs more than START_ROOM free rows,
  // fewer than OPEN_LIMIT counted frames and a batch to spare, or its frame
  // is dropped whole. A later word that finds the FIFO full ends its frame
  // with an owed abort.
  logic start_fits;
  logic keep_word;
  logic refuse_word;
  logic owe_word;
  logic bypass_word;
  logic write_word;
  logic closes_batch;

  // the owed abort of the previous cycle joins the batches only now, so it
  // counts here as an open batch
  logic owe_late;
  logic open_now;
  logic two_now;

  assign open_now = newest_open || owe_late;
  assign two_now = (older_valid && newer_valid) || (owe_late && !newest_open && (older_valid || newer_valid));
  assign start_fits = (fifo_count < 8'(DEPTH - START_ROOM)) && (open_count < 11'(OPEN_LIMIT)) && !(two_now && open_now);
  assign keep_word = granted && (grant_start ? start_fits : !fifo_full);
  assign refuse_word = granted && grant_start && !start_fits;
  assign owe_word = granted && !grant_start && fifo_full;
  assign bypass_word = keep_word && bypass_open;
  assign write_word = keep_word && !bypass_open;
  assign closes_batch = keep_word && grant_start && open_now;

  // a frame cut here has its later words purged and the engine told; an end
  // word that finds no row ends its frame anyway
  assign cut_valid = (refuse_word || owe_word) && !grant_end;
  assign cut_port = grant_port;
  assign cut_stream = grant_stream;

  assign event_delivered = keep_word && grant_end && !grant_abort;
  assign event_aborted = (keep_word && grant_end && grant_abort) || owe_word;
  assign event_fifo_full_abort = refuse_word || owe_word;

  // frames counted from their first word until their end goes east; an
  // owed abort counts off a cycle after it leaves
  logic emit_step;
  logic emit_late;
  logic open_up;
  logic open_down;

  logic [10:0] open_plus;
  logic [10:0] open_minus;
  logic [10:0] open_next;

  assign emit_step = read_to_east && read_owed;
  assign open_up = keep_word && grant_start && !grant_end;
  assign open_down = (keep_word && grant_end && !grant_start) || emit_late;
  assign open_plus = open_count + 11'd1;
  assign open_minus = open_count - 11'd1;

  always_comb begin
    case ({open_up, open_down})
      2'b10:   open_next = open_plus;
      2'b01:   open_next = open_minus;
      default: open_next = open_count;
    endcase
  end

  // FIFO rows: a short word keeps its byte count in lane 15
  logic                  full_word;
  logic [127:0]          row_data;
  logic [SIDE_WIDTH-1:0] row_side;

  assign full_word = grant_count[4];
  assign row_data = {full_word ? grant_data[127:120] : {4'd0, grant_count[3:0]}, grant_data[119:0]};
  assign row_side = {grant_full_stream, grant_start, grant_end, grant_abort, full_word};

  // Every granted word is written, so that the write enables come from
  // registers: into the row at the write pointer, or while the FIFO is full
  // into the next owed entry. Only the pointers follow the keep, bypass and
  // owe decisions, and an entry that is not kept is written again by the
  // next word. The first entry of a macro word is written alone and again
  // with the second.
  logic        row_write;
  logic [7:0]  write_address;
  logic [31:0] owed_word;

  assign row_write = grant_valid && !fifo_full;
  assign write_address = fifo_full ? {1'b1, owed_write[9:3]} : {1'b0, write_pointer};
  assign owed_word = {4'd0, grant_full_stream, 4'd0, owed_write[0] ? owed_hold : grant_full_stream};

  logic [127:0] macro_data;
  logic [7:0]   read_address;

  assign read_address = owed_issue ? {1'b1, emit_index[9:3]} : {1'b0, read_pointer};

  for (genvar i = 0; i < 4; i++) begin : g_macro
    logic macro_write;
    assign macro_write = grant_valid && (!fifo_full || (owed_write[2:1] == 2'(i)));

    ure_sram_tp_256x32 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (macro_write),
      .write_address (write_address),
      .write_data    (fifo_full ? owed_word : row_data[32*i +: 32]),
      .read_enable   (read_issue || owed_issue),
      .read_address  (read_address),
      .read_data     (macro_data[32*i +: 32])
    );
  end

  logic [SIDE_WIDTH-1:0] side_read;

  // side bits arrive with the macro's read data
  ure_top_side_fifo #(
    .WIDTH  (SIDE_WIDTH),
    .DEPTH  (DEPTH),
    .GROUPS (4)
  ) u_side (
    .clk           (clk),
    .test_mode     (test_mode),
    .write_enable  (row_write),
    .write_address (write_pointer),
    .write_data    (row_side),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (side_read)
  );

  // pointers and fill; the sums and the fill for a held east word are ready
  // before pbm_ready, which only selects
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic [7:0] count_held;
  logic [7:0] count_free;
  logic [7:0] count_not_ready;
  logic [7:0] count_next;

  assign count_up = fifo_count + 8'd1;
  assign count_down = fifo_count - 8'd1;

  always_comb begin
    case ({keep_word, read_issue_held})
      2'b10:   count_held = count_up;
      2'b01:   count_held = count_down;
      default: count_held = fifo_count;
    endcase
    case ({keep_word && !(pipeline_empty && !owed_pending), read_issue_free})
      2'b10:   count_free = count_up;
      2'b01:   count_free = count_down;
      default: count_free = fifo_count;
    endcase
    count_not_ready = pbm_valid ? count_held : count_free;
    count_next = pbm_ready ? count_free : count_not_ready;
  end

  // Batches, a cycle behind the owed aborts so that only registers feed
  // them: an owed abort joins the open batch or opens one, a first word
  // closes the open batch, and the older batch retires once sent.
  logic [7:0]  ahead_now;
  logic [10:0] owe_late_index;
  logic [7:0]  owe_late_ahead;
  logic        join_batch;
  logic        older_sent;
  logic [7:0]  late_ahead;
  logic        older_valid_next;
  logic [10:0] older_end_next;
  logic [7:0]  older_ahead_next;
  logic        newer_valid_next;
  logic [10:0] newer_end_next;
  logic [7:0]  newer_ahead_next;
  logic        newest_open_next;
  logic        batch_lost;

  // the counts one row lower are ready before read_issue, which only selects
  logic [7:0] older_ahead_less;
  logic [7:0] newer_ahead_less;
  logic [7:0] late_ahead_less;

  assign older_ahead_less = (older_ahead != 8'd0) ? older_ahead - 8'd1 : 8'd0;
  assign newer_ahead_less = (newer_ahead != 8'd0) ? newer_ahead - 8'd1 : 8'd0;
  assign late_ahead_less = (owe_late_ahead != 8'd0) ? owe_late_ahead - 8'd1 : 8'd0;
  assign ahead_now = read_issue ? count_down : fifo_count;
  assign join_batch = owe_late && newest_open;
  assign older_sent = older_valid && (emit_index == older_end) && !(join_batch && !newer_valid);
  assign late_ahead = read_issue ? late_ahead_less : owe_late_ahead;

  always_comb begin
    older_valid_next = older_valid;
    older_end_next = older_end;
    older_ahead_next = read_issue ? older_ahead_less : older_ahead;
    newer_valid_next = newer_valid;
    newer_end_next = newer_end;
    newer_ahead_next = read_issue ? newer_ahead_less : newer_ahead;
    newest_open_next = newest_open;
    batch_lost = 1'b0;

    if (join_batch && newer_valid) begin
      newer_end_next = owe_late_index + 11'd1;
      newer_ahead_next = late_ahead;
    end else if (join_batch) begin
      older_end_next = owe_late_index + 11'd1;
      older_ahead_next = late_ahead;
    end

    if (older_sent) begin
      older_valid_next = newer_valid_next;
      older_end_next = newer_end_next;
      older_ahead_next = newer_ahead_next;
      newer_valid_next = 1'b0;
      if (!newer_valid) begin
        newest_open_next = 1'b0;
      end
    end

    if (owe_late && !join_batch) begin
      if (!older_valid_next) begin
        older_valid_next = 1'b1;
        older_end_next = owe_late_index + 11'd1;
        older_ahead_next = late_ahead;
      end else if (!newer_valid_next) begin
        newer_valid_next = 1'b1;
        newer_end_next = owe_late_index + 11'd1;
        newer_ahead_next = late_ahead;
      end else begin
        batch_lost = 1'b1;
      end
      newest_open_next = 1'b1;
    end

    if (closes_batch) begin
      newest_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
      open_count <= 11'd0;
      owed_write <= 11'd0;
      emit_index <= 11'd0;
      owe_late <= 1'b0;
      emit_late <= 1'b0;
      older_valid <= 1'b0;
      newer_valid <= 1'b0;
      newest_open <= 1'b0;
    end else begin
      fifo_count <= count_next;
      if (write_word) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      macro_valid <= read_issue || owed_issue || (macro_valid && !macro_to_read);
      read_valid <= macro_to_read || (read_valid && !(read_to_east && read_last));
      open_count <= open_next;
      if (owe_word) begin
        owed_write <= owed_write + 11'd1;
      end
      if (emit_step) begin
        emit_index <= emit_index + 11'd1;
      end
      owe_late <= owe_word;
      emit_late <= emit_step;
      older_valid <= older_valid_next;
      newer_valid <= newer_valid_next;
      newest_open <= newest_open_next;
    end
  end

  // batch extents, qualified by their valid flags, and the owed abort that
  // joins them a cycle late
  always_ff @(posedge clk) begin
    older_end <= older_end_next;
    older_ahead <= older_ahead_next;
    newer_end <= newer_end_next;
    newer_ahead <= newer_ahead_next;
    owe_late_index <= owed_write;
    owe_late_ahead <= ahead_now;
  end

  // entries of the older batch in the owed row read now
  logic [10:0] batch_left;
  logic [3:0]  row_entries;

  assign batch_left = older_end - emit_index;
  assign row_entries = (batch_left < 11'(4'd8 - {1'b0, emit_index[2:0]})) ? batch_left[3:0] : (4'd8 - {1'b0, emit_index[2:0]});

  // kind and extent of the row in flight, qualified by macro_valid and
  // read_valid, and the first entry of a macro word for its second write
  always_ff @(posedge clk) begin
    if (read_issue || owed_issue) begin
      macro_owed <= owed_issue;
      macro_entries <= row_entries;
    end
    if (macro_to_read) begin
      read_owed <= macro_owed;
      read_entries <= macro_entries;
    end else if (emit_step) begin
      read_entries <= read_entries - 4'd1;
    end
    if (owe_word && !owed_write[0]) begin
      owed_hold <= grant_full_stream;
    end
  end

  // the macro's read data arrives late, so it goes straight into a register
  logic                  read_clk;
  logic [127:0]          read_data;
  logic [SIDE_WIDTH-1:0] read_side;

  ure_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (macro_to_read),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
    read_side <= side_read;
  end

  // owed entry at the emit index
  logic [11:0] owed_stream;
  assign owed_stream = read_data[32*emit_index[2:1] + 16*emit_index[0] +: 12];

  // east register
  logic       east_load;
  logic [4:0] read_count;
  logic [4:0] east_count;
  logic [4:0] pbm_count;

  // the source is known from registers, and the east handshake only loads
  assign east_load = read_to_east || bypass_word;
  assign read_count = read_owed ? 5'd0 : read_side[0] ? 5'd16 : {1'b0, read_data[123:120]};
  assign east_count = read_valid ? read_count : grant_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pbm_valid <= 1'b0;
    end else if (east_load) begin
      pbm_valid <= 1'b1;
    end else if (pbm_ready) begin
      pbm_valid <= 1'b0;
    end
  end

  logic east_clk;

  ure_clock_gate u_east_gate (
    .clk       (clk),
    .enable    (east_load),
    .test_mode (test_mode),
    .gated_clk (east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      pbm_count <= 5'd0;
      pbm_stream <= 12'd0;
      pbm_start <= 1'b0;
      pbm_end <= 1'b0;
      pbm_abort <= 1'b0;
    end else if (read_valid) begin
      pbm_count <= east_count;
      pbm_stream <= read_owed ? owed_stream : read_side[15:4];
      pbm_start <= !read_owed && read_side[3];
      pbm_end <= read_owed || read_side[2];
      pbm_abort <= read_owed || read_side[1];
    end else begin
      pbm_count <= east_count;
      pbm_stream <= grant_full_stream;
      pbm_start <= grant_start;
      pbm_end <= grant_end;
      pbm_abort <= grant_abort;
    end
  end

  always_ff @(posedge east_clk) begin
    pbm_data <= read_valid ? read_data : grant_data;
  end

  // byte enables decoded from the registered count
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pbm_byte_enable[i] = (5'(i) < pbm_count);
    end
  end

  // synthesis translate_off
  // every start on the east side is closed by exactly one end on its stream
  logic [4095:0] east_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_open <= '0;
    end else if (pbm_valid && pbm_ready) begin
      if (pbm_start && east_open[pbm_stream]) begin
        $error("output: stream %03x starts a frame while one is open", pbm_stream);
      end
      if (!pbm_start && !east_open[pbm_stream]) begin
        $error("output: a word of stream %03x with no open frame", pbm_stream);
      end
      east_open[pbm_stream] <= (pbm_start || east_open[pbm_stream]) && !pbm_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && write_word && fifo_full) begin
      $error("output FIFO: a kept word found no free row");
    end
    if (rst_n && east_load && pbm_valid && !pbm_ready) begin
      $error("output FIFO: the east word changed while pbm_ready was low");
    end
    if (rst_n && batch_lost) begin
      $error("output FIFO: the owed abort of stream %03x found no batch", grant_full_stream);
    end
    if (rst_n && owe_word && (owed_write - emit_index == 11'(OWED_DEPTH))) begin
      $error("output FIFO: the owed abort of stream %03x is lost, the owed list is full", grant_full_stream);
    end
    if (rst_n && open_down && !open_up && (open_count == 11'd0)) begin
      $error("output FIFO: stream %03x ends a frame that is not counted open", grant_full_stream);
    end
  end
  // synthesis translate_on

endmodule
