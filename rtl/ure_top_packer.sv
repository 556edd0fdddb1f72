module ure_top_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // engine word for this port, already filtered
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [3:0]   word_lanes,
  input  logic [8:0]   word_stream,
  input  logic         word_start,
  input  logic         word_end,
  input  logic         word_abort,
  input  logic         word_flush,
  input  logic         word_head,
  input  logic         word_commit,
  input  logic         word_drop,

  // words of a cut frame to remove
  input  logic         purge_valid,
  input  logic [8:0]   purge_stream,
  output logic         purge_found_start,
  output logic         purge_found_end,

  // the other packer of the pair
  input  logic         partner_out_valid,
  input  logic         partner_out_held,
  input  logic [8:0]   partner_out_stream,
  input  logic         partner_acc_closed,
  input  logic [8:0]   partner_acc_stream,
  input  logic         partner_out_leave,
  output logic         acc_closed,
  output logic [8:0]   acc_stream,
  output logic         out_leave,

  // output word to the arbiter
  output logic         request,
  output logic         purging,
  output logic         urgent,
  output logic         critical,
  output logic         waiting,
  input  logic         take,
  output logic         out_valid,
  output logic         out_held,
  output logic [127:0] out_data,
  output logic [4:0]   out_count,
  output logic [8:0]   out_stream,
  output logic         out_start,
  output logic         out_end,
  output logic         out_abort,

  // a word that found both queue words taken
  output logic         cut_valid,
  output logic         cut_notify
);

  logic [127:0] acc_data;
  logic [4:0]   acc_count;
  logic         acc_start;
  logic         acc_head;
  logic         acc_end;
  logic         acc_abort;
  logic [1:0]   out_wait;
  logic [1:0]   acc_wait;
  logic         pending_valid;
  logic [8:0]   pending_stream;

  // lane decode
  logic [1:0] first_lane;
  logic [2:0] lane_count;

  always_comb begin
    first_lane = 2'd0;
    if (!word_lanes[0]) begin
      first_lane = 2'd1;
      if (!word_lanes[1]) begin
        first_lane = 2'd2;
        if (!word_lanes[2]) begin
          first_lane = 2'd3;
        end
      end
    end
    lane_count = 3'(word_lanes[0]) + 3'(word_lanes[1]) + 3'(word_lanes[2]) + 3'(word_lanes[3]);
  end

  // purge of a cut frame
  logic out_is_purge_stream;
  logic acc_has_bytes;
  logic acc_is_purge_stream;
  logic purge_out;
  logic purge_acc;

  assign out_is_purge_stream = purge_valid && out_valid && (out_stream == purge_stream);
  assign acc_has_bytes = (acc_count != 5'd0) || acc_closed;
  assign acc_is_purge_stream = purge_valid && acc_has_bytes && (acc_stream == purge_stream);
  assign purge_out = out_is_purge_stream && !out_start;
  assign purge_acc = acc_is_purge_stream && !acc_start && !(out_is_purge_stream && out_start);
  assign purge_found_start = (out_is_purge_stream && out_start) || (acc_is_purge_stream && acc_start);
  assign purge_found_end = (purge_out && out_end) || (purge_acc && acc_end);

  assign request = out_valid && !out_held && (out_wait == 2'd0);

  // the accumulator is close to needing the output word
  assign urgent = acc_closed || (acc_count >= 5'd12);
  assign critical = acc_closed || (acc_count == 5'd16);
  assign waiting = out_valid && (out_wait != 2'd0);

  // room in the queue this cycle
  logic       out_free;
  logic       acc_live_closed;
  logic [4:0] acc_live_count;
  logic       acc_live_start;
  logic       acc_live_head;
  logic       acc_move;
  logic       acc_stuck;

  assign out_leave = take || purge_out;
  assign out_free = !out_valid || out_leave;
  assign purging = purge_out;

  // more bytes of the same frame reopen a flushed word that is still waiting
  logic acc_reopen;
  assign acc_reopen = acc_closed && !purge_acc && !out_free && word_valid && !word_drop
                      && (acc_stream == word_stream) && !acc_end;

  assign acc_live_closed = acc_closed && !purge_acc && !acc_reopen;
  assign acc_live_count = purge_acc ? 5'd0 : acc_count;
  assign acc_live_start = acc_start && !purge_acc;
  assign acc_live_head = acc_head && !purge_acc;
  assign acc_move = acc_live_closed && out_free;
  assign acc_stuck = acc_live_closed && !out_free;

  // placement of the word's bytes
  logic         stream_change;
  logic         acc_to_out;
  logic [4:0]   base;
  logic [4:0]   total;
  logic [127:0] rotated;
  logic [15:0]  in_range;
  logic [127:0] merged;

  assign stream_change = word_valid && !word_drop && !acc_live_closed && (acc_live_count != 5'd0)
                         && (acc_stream != word_stream);
  assign acc_to_out = acc_move || (stream_change && out_free);
  assign base = acc_to_out ? 5'd0 : acc_live_count;
  assign total = base + 5'(lane_count);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] offset;
      logic [1:0] lane;
      offset = 4'(j) - base[3:0];
      lane = first_lane + offset[1:0];
      in_range[j] = ({1'b0, offset} < {2'b0, lane_count});
      rotated[8*j +: 8] = word_data[8*lane +: 8];
      merged[8*j +: 8] = (in_range[j] && (5'(j) >= base) && !acc_to_out) ? rotated[8*j +: 8] : acc_data[8*j +: 8];
    end
  end

  // partner words of the incoming frame, in the order they leave
  logic [1:0] partner_older;
  logic [8:0] subject_stream;

  assign subject_stream = word_valid ? word_stream : pending_stream;

  always_comb begin
    if (partner_acc_closed && (partner_acc_stream == subject_stream)) begin
      partner_older = partner_out_valid ? 2'd2 : 2'd1;
    end else if (partner_out_valid && !partner_out_held && (partner_out_stream == subject_stream)) begin
      partner_older = 2'd1;
    end else begin
      partner_older = 2'd0;
    end
  end

  // next state
  logic         acc_write;
  logic [15:0]  acc_byte_write;
  logic [4:0]   acc_count_next;
  logic [8:0]   acc_stream_next;
  logic         acc_start_next;
  logic         acc_head_next;
  logic         acc_closed_next;
  logic         acc_end_next;
  logic         acc_abort_next;

  logic         out_load;
  logic         out_from_acc;
  logic         out_valid_next;
  logic         out_held_next;
  logic [4:0]   out_count_next;
  logic [8:0]   out_stream_next;
  logic         out_start_next;
  logic         out_end_next;
  logic         out_abort_next;
  logic [1:0]   out_wait_next;
  logic [1:0]   acc_wait_next;
  logic [1:0]   acc_wait_live;
  logic [1:0]   fresh_live;
  logic         out_inherit;
  logic         acc_fresh;

  logic         cut;
  logic         notify;
  logic         pending_set;
  logic         pending_clear;
  logic         abort_lost;
  logic         pending_live;

  // a purge of the frame also drops its waiting abort
  assign pending_live = pending_valid && !(purge_valid && (pending_stream == purge_stream));

  always_comb begin
    logic is_head;
    logic closing;
    logic releasing;
    logic full_word;
    logic [4:0] rest;

    acc_write = 1'b0;
    acc_byte_write = '0;
    acc_count_next = acc_live_count;
    acc_stream_next = acc_stream;
    acc_start_next = acc_live_start;
    acc_head_next = acc_live_head;
    acc_closed_next = acc_live_closed;
    acc_end_next = acc_end && !purge_acc;
    acc_abort_next = acc_abort && !purge_acc;

    out_load = 1'b0;
    out_from_acc = 1'b0;
    out_inherit = 1'b0;
    acc_fresh = 1'b0;
    out_valid_next = out_valid && !out_leave;
    out_held_next = out_held;
    out_count_next = out_count;
    out_stream_next = out_stream;
    out_start_next = out_start;
    out_end_next = out_end;
    out_abort_next = out_abort;

    cut = 1'b0;
    notify = 1'b0;
    pending_set = 1'b0;
    abort_lost = 1'b0;

    is_head = word_head && !word_commit && !word_flush;
    closing = word_end || word_abort || word_flush;
    releasing = word_commit || (word_head && word_flush);
    full_word = (total >= 5'd16);
    rest = total - 5'd16;

    // a closed word waiting in the accumulator goes out first
    if (acc_to_out) begin
      out_load = 1'b1;
      out_from_acc = 1'b1;
      out_inherit = 1'b1;
      out_valid_next = 1'b1;
      out_held_next = 1'b0;
      out_count_next = acc_live_count;
      out_stream_next = acc_stream;
      out_start_next = acc_live_start;
      out_end_next = acc_end && acc_live_closed;
      out_abort_next = acc_abort && acc_live_closed;
      acc_count_next = 5'd0;
      acc_start_next = 1'b0;
      acc_head_next = 1'b0;
      acc_closed_next = 1'b0;
      acc_end_next = 1'b0;
      acc_abort_next = 1'b0;
    end

    if (word_valid && word_drop) begin
      // duplicate, rogue or discarded head: nothing of it goes east
      if (acc_live_head && (acc_stream == word_stream)) begin
        acc_count_next = 5'd0;
        acc_start_next = 1'b0;
        acc_head_next = 1'b0;
      end
      if (out_valid && out_held && (out_stream == word_stream)) begin
        out_valid_next = 1'b0;
        out_held_next = 1'b0;
      end
    end else if (word_valid) begin
      // head released by a commit or an undecided send
      if (releasing && out_valid && out_held && (out_stream == word_stream)) begin
        out_held_next = 1'b0;
      end
      if (releasing) begin
        acc_head_next = 1'b0;
      end

      if (total == 5'd0 || (lane_count == 3'd0 && acc_stuck)) begin
        // no bytes to place: an end goes on the newest word of the frame
        if (word_end || word_abort) begin
          if (acc_to_out && (acc_stream == word_stream) && !acc_end) begin
            out_end_next = 1'b1;
            out_abort_next = word_abort;
          end else if (acc_stuck && (acc_stream == word_stream) && !acc_end) begin
            acc_end_next = 1'b1;
            acc_abort_next = word_abort;
          end else if (out_valid && !out_leave && !out_held && (out_stream == word_stream) && !out_end) begin
            out_end_next = 1'b1;
            out_abort_next = word_abort;
          end else if (out_free && !acc_to_out) begin
            out_load = 1'b1;
            out_valid_next = 1'b1;
            out_held_next = 1'b0;
            out_count_next = 5'd0;
            out_stream_next = word_stream;
            out_start_next = word_start;
            out_end_next = 1'b1;
            out_abort_next = word_abort;
          end else if (!acc_stuck) begin
            acc_write = 1'b1;
            acc_fresh = 1'b1;
            acc_count_next = 5'd0;
            acc_stream_next = word_stream;
            acc_start_next = word_start;
            acc_closed_next = 1'b1;
            acc_end_next = 1'b1;
            acc_abort_next = word_abort;
          end else begin
            cut = 1'b1;
          end
        end
      end else if (acc_stuck || (stream_change && !out_free) || (full_word && (rest != 5'd0) && !out_free)) begin
        // both queue words are taken: the frame is cut
        cut = 1'b1;
        if (word_start && (word_end || word_abort)) begin
          notify = 1'b0;
        end else if (word_start || word_head || (acc_live_head && (acc_stream == word_stream))
                     || (out_valid && out_held && (out_stream == word_stream))) begin
          // nothing of this frame went east, so its held head goes too
          notify = 1'b1;
          if (acc_has_bytes && !purge_acc && (acc_stream == word_stream)) begin
            acc_count_next = 5'd0;
            acc_start_next = 1'b0;
            acc_head_next = 1'b0;
            acc_closed_next = 1'b0;
            acc_end_next = 1'b0;
            acc_abort_next = 1'b0;
          end
          if (out_valid && out_held && (out_stream == word_stream)) begin
            out_valid_next = 1'b0;
            out_held_next = 1'b0;
          end
        end else begin
          notify = !(word_end || word_abort);
          if (acc_has_bytes && !purge_acc && (acc_stream == word_stream) && !acc_end) begin
            acc_closed_next = 1'b1;
            acc_end_next = 1'b1;
            acc_abort_next = 1'b1;
          end else if (out_valid && !out_leave && !out_held && (out_stream == word_stream) && !out_end) begin
            out_end_next = 1'b1;
            out_abort_next = 1'b1;
          end else if (!pending_live) begin
            // no word of the frame is left here: its abort waits for room
            pending_set = 1'b1;
          end else if (pending_stream != word_stream) begin
            abort_lost = 1'b1;
          end
        end
      end else if (full_word) begin
        // a whole word goes out once a later byte or the frame's end shows
        // up, so that an end never has to travel in a word of its own
        acc_write = 1'b1;
        acc_byte_write = in_range;
        if (out_free && (rest != 5'd0 || closing)) begin
          out_load = 1'b1;
          out_inherit = (base != 5'd0);
          acc_fresh = 1'b1;
          out_valid_next = 1'b1;
          out_held_next = is_head;
          out_count_next = 5'd16;
          out_stream_next = word_stream;
          out_start_next = acc_live_start || word_start;
          out_end_next = (word_end || word_abort) && (rest == 5'd0);
          out_abort_next = word_abort && (rest == 5'd0);
          acc_count_next = rest;
          acc_stream_next = word_stream;
          acc_start_next = 1'b0;
          acc_head_next = is_head && (rest != 5'd0);
          acc_closed_next = closing && (rest != 5'd0);
          acc_end_next = (word_end || word_abort) && (rest != 5'd0);
          acc_abort_next = word_abort && (rest != 5'd0);
        end else begin
          acc_count_next = 5'd16;
          acc_stream_next = word_stream;
          acc_start_next = acc_live_start || word_start;
          acc_head_next = is_head;
          acc_closed_next = closing;
          acc_end_next = word_end || word_abort;
          acc_abort_next = word_abort;
        end
      end else begin
        // a partial word: accumulate, and close it at a flush or an end
        acc_write = 1'b1;
        acc_byte_write = in_range;
        if (closing && out_free && !acc_to_out) begin
          out_load = 1'b1;
          out_inherit = (base != 5'd0);
          out_valid_next = 1'b1;
          out_held_next = 1'b0;
          out_count_next = total;
          out_stream_next = word_stream;
          out_start_next = acc_live_start || word_start;
          out_end_next = word_end || word_abort;
          out_abort_next = word_abort;
          acc_count_next = 5'd0;
          acc_start_next = 1'b0;
          acc_head_next = 1'b0;
          acc_closed_next = 1'b0;
          acc_end_next = 1'b0;
          acc_abort_next = 1'b0;
        end else begin
          acc_fresh = (base == 5'd0);
          acc_count_next = total;
          acc_stream_next = word_stream;
          acc_start_next = (acc_to_out ? 1'b0 : acc_live_start) || word_start;
          acc_head_next = is_head;
          acc_closed_next = closing;
          acc_end_next = word_end || word_abort;
          acc_abort_next = word_abort;
        end
      end
    end

    // a waiting abort goes into an empty accumulator when no word arrives
    pending_clear = 1'b0;
    if (pending_live && !word_valid && !acc_live_closed && (acc_live_count == 5'd0) && !acc_live_head) begin
      pending_clear = 1'b1;
      acc_write = 1'b1;
      acc_fresh = 1'b1;
      acc_count_next = 5'd0;
      acc_stream_next = pending_stream;
      acc_start_next = 1'b0;
      acc_head_next = 1'b0;
      acc_closed_next = 1'b1;
      acc_end_next = 1'b1;
      acc_abort_next = 1'b1;
    end

    // ages against the partner: a word waits for the partner's words of its
    // frame that existed when its first byte arrived
    acc_wait_live = acc_wait - 2'((acc_wait != 2'd0) && partner_out_leave);
    fresh_live = partner_older - 2'((partner_older != 2'd0) && partner_out_leave);
    if (out_load) begin
      out_wait_next = out_inherit ? acc_wait_live : fresh_live;
    end else begin
      out_wait_next = out_wait - 2'((out_wait != 2'd0) && partner_out_leave);
    end
    acc_wait_next = acc_fresh ? fresh_live : acc_wait_live;
  end

  assign cut_valid = cut;
  assign cut_notify = notify;

  // synthesis translate_off
  always_ff @(posedge clk) begin
    if (rst_n && abort_lost) begin
      $error("packer: the abort of cut stream %03x is lost, stream %03x already waits", word_stream, pending_stream);
    end
  end
  // synthesis translate_on

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_count <= 5'd0;
      acc_start <= 1'b0;
      acc_head <= 1'b0;
      acc_closed <= 1'b0;
      acc_end <= 1'b0;
      acc_abort <= 1'b0;
      out_valid <= 1'b0;
      out_held <= 1'b0;
      out_wait <= 2'd0;
      acc_wait <= 2'd0;
      pending_valid <= 1'b0;
    end else begin
      acc_count <= acc_count_next;
      acc_start <= acc_start_next;
      acc_head <= acc_head_next;
      acc_closed <= acc_closed_next;
      acc_end <= acc_end_next;
      acc_abort <= acc_abort_next;
      out_valid <= out_valid_next;
      out_held <= out_held_next;
      out_wait <= out_wait_next;
      acc_wait <= acc_wait_next;
      pending_valid <= (pending_live && !pending_clear) || pending_set;
    end
  end

  // streams and the output word's count and flags, qualified by the
  // accumulator's count and closed flag, out_valid and pending_valid
  always_ff @(posedge clk) begin
    acc_stream <= acc_stream_next;
    out_count <= out_count_next;
    out_stream <= out_stream_next;
    out_start <= out_start_next;
    out_end <= out_end_next;
    out_abort <= out_abort_next;
    if (pending_set) begin
      pending_stream <= word_stream;
    end
  end

  // accumulator bytes, one clock gate per lane
  for (genvar j = 0; j < 16; j++) begin : g_acc_lane
    logic lane_clk;
    logic lane_enable;
    assign lane_enable = acc_write && acc_byte_write[j];

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .test_mode (test_mode),
      .gated_clk (lane_clk)
    );

    logic [7:0] lane_data;

    always_ff @(posedge lane_clk) begin
      lane_data <= rotated[8*j +: 8];
    end

    assign acc_data[8*j +: 8] = lane_data;
  end

  // output word
  logic out_clk;
  logic out_data_load;
  assign out_data_load = out_load && (out_from_acc || out_count_next != 5'd0);

  ure_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_data_load),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= merged;
  end

endmodule
