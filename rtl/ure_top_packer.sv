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

  // the engine's word went to the other packer of the pair
  input  logic         partner_word_valid,

  // words of a cut frame to remove
  input  logic         purge_valid,
  input  logic [8:0]   purge_stream,
  output logic         purge_found_start,
  output logic         purge_start_ahead,
  input  logic         partner_purge_start_ahead,
  output logic         purge_found_end,

  // the other packer of the pair, its words in the order they leave
  input  logic         partner_out_valid,
  input  logic [8:0]   partner_out_stream,
  input  logic         partner_second_valid,
  input  logic [8:0]   partner_second_stream,
  input  logic         partner_acc_counted,
  input  logic [8:0]   partner_acc_stream,
  input  logic [1:0]   partner_queue_count,
  input  logic         partner_out_leave,
  input  logic         partner_kept_valid,
  input  logic [8:0]   partner_kept_stream,
  input  logic         partner_kept_leave,
  output logic         order_out_valid,
  output logic [8:0]   order_out_stream,
  output logic         order_second_valid,
  output logic [8:0]   order_second_stream,
  output logic         acc_counted,
  output logic [8:0]   acc_stream,
  output logic [1:0]   queue_count,
  output logic         out_leave,
  output logic         kept_valid,
  output logic [8:0]   kept_stream,
  output logic         kept_leave,

  // output word to the arbiter
  output logic         request,
  output logic         purging,
  output logic         urgent,
  output logic         critical,
  output logic         waiting,
  input  logic         take,
  output logic         kept_request,
  output logic         kept_purging,
  input  logic         take_kept,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [4:0]   out_count,
  output logic [8:0]   out_stream,
  output logic         out_start,
  output logic         out_end,
  output logic         out_abort,

  // a word that found no room
  output logic         cut_valid,
  output logic         cut_notify,
  output logic         cut_owed
);

  // accumulator
  logic [127:0] acc_data;
  logic [4:0]   acc_count;
  logic         acc_start;
  logic         acc_head;
  logic         acc_closed;
  logic         acc_end;
  logic         acc_abort;
  logic         acc_dead;
  logic [1:0]   acc_wait;
  logic         acc_behind;

  // queue of two complete words; queue_head is the older entry
  logic [1:0]   entry_valid;
  logic         queue_head;
  logic [127:0] entry_data [2];
  logic [4:0]   entry_count [2];
  logic [8:0]   entry_stream [2];
  logic [1:0]   entry_start;
  logic [1:0]   entry_end;
  logic [1:0]   entry_abort;
  logic [1:0]   entry_held;
  logic [1:0]   entry_dead;
  logic [1:0]   entry_wait [2];
  logic [1:0]   entry_behind;

  logic         pending_valid;
  logic [8:0]   pending_stream;
  logic [1:0]   pending_wait;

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

  // head and second entry
  logic head;
  logic second;
  logic second_valid;

  assign head = queue_head;
  assign second = !queue_head;
  assign second_valid = entry_valid[second];

  logic head_valid;

  assign head_valid = entry_valid[head];
  assign out_valid = head_valid;
  assign out_data = entry_data[head];
  assign out_count = entry_count[head];
  assign out_stream = entry_stream[head];
  assign out_start = entry_start[head];
  assign out_end = entry_end[head];
  assign out_abort = entry_abort[head];

  // Purge of a cut frame. The queued words and the accumulator are marked
  // dead and leave from the next cycle, which keeps the compare off the
  // paths that place the engine's bytes. The head word is also shown as
  // purging at once, so that the arbiter does not write it.
  logic acc_has;
  logic head_match;
  logic second_match;
  logic acc_match;
  logic purge_out;
  logic purge_head;
  logic purge_second;
  logic purge_acc;

  assign acc_has = !acc_dead && ((acc_count != 5'd0) || acc_closed);
  assign head_match = purge_valid && head_valid && (entry_stream[head] == purge_stream);
  assign second_match = purge_valid && second_valid && (entry_stream[second] == purge_stream);
  assign acc_match = purge_valid && acc_has && (acc_stream == purge_stream);
  assign purge_head = head_match && !entry_start[head];
  assign purge_out = head_valid && (entry_dead[head] || purge_head);
  assign purge_second = second_match && !entry_start[second] && !(head_match && entry_start[head]);
  assign purge_acc = acc_match && !acc_start && !(head_match && entry_start[head]) && !(second_match && entry_start[second]);
  assign purge_found_start = (head_match && entry_start[head]) || (second_match && entry_start[second]) || (acc_match && acc_start);

  // A start found here that is not behind the partner's kept abort belongs
  // to a frame older than that abort's, so the purge is not of its frame.
  assign purge_start_ahead = (head_match && entry_start[head] && !entry_behind[head])
                             || (second_match && entry_start[second] && !entry_behind[second])
                             || (acc_match && acc_start && !acc_behind);
  assign purge_found_end = (head_match && !entry_start[head] && entry_end[head]) || (purge_second && entry_end[second])
                           || (purge_acc && acc_end);

  // The kept abort asks the arbiter by itself, ahead of the queue, once the
  // partner's words of its frame have gone. Placed in the queue it could
  // stand behind a word that waits for the partner, while the partner's next
  // word of its stream waits for it.
  logic head_request;
  logic kept_purged;
  logic kept_show;

  assign head_request = head_valid && !entry_held[head] && !entry_dead[head] && (entry_wait[head] == 2'd0)
                        && !entry_behind[head];
  assign kept_purged = purge_valid && (pending_stream == purge_stream) && !partner_purge_start_ahead;
  assign kept_show = pending_valid && (pending_wait == 2'd0) && !take_kept;

  // The arbiter sees the kept abort as this packer's request, so that its
  // choice is that of release 1.1, and the output path takes it on its own
  // line. It is hidden in the cycle of its take, so that it is granted once.
  assign purging = kept_show ? kept_purged : purge_out;
  assign request = kept_show || head_request;
  assign kept_request = kept_show;
  assign kept_purging = kept_purged;
  assign waiting = (head_valid && ((entry_wait[head] != 2'd0) || entry_behind[head]))
                   || (pending_valid && (pending_wait != 2'd0));

  // a full queue leaves the accumulator no place to go
  logic queue_full;
  assign queue_full = (entry_valid == 2'b11);
  assign urgent = queue_full || pending_valid;
  assign critical = (queue_full && (acc_closed || (acc_count >= 5'd12))) || kept_show;

  // order seen by the partner
  assign order_out_valid = head_valid && !entry_held[head];
  assign order_out_stream = entry_stream[head];
  assign order_second_valid = second_valid && !entry_held[second];
  assign order_second_stream = entry_stream[second];
  assign acc_counted = !acc_dead && (acc_closed || ((acc_count != 5'd0) && !acc_head));
  assign queue_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);

  // queue after this cycle's leave
  logic       leave;
  logic [1:0] live_count;
  logic       live_head;
  logic       room;
  logic       newest;
  logic       push_index;

  assign leave = out_valid && (take || entry_dead[head]);
  assign out_leave = leave;
  assign live_count = queue_count - 2'(leave);
  assign live_head = leave ? second : head;
  assign room = (live_count != 2'd2);
  assign newest = (live_count == 2'd2) ? second : live_head;
  assign push_index = live_head ^ (live_count == 2'd1);

  // accumulator as this cycle finds it
  logic       acc_same;
  logic [4:0] acc_live_count;
  logic       acc_live_start;
  logic       acc_live_head;
  logic       acc_open_closed;
  logic       acc_reopen;
  logic       acc_live_closed;
  logic       acc_move;
  logic       acc_stuck;

  assign acc_same = (acc_stream == word_stream);
  // A drop with bytes drops the head that this packer holds for the word's index under the
  // other leg's stream, and places its bytes under its own stream. It is a joined copy that
  // takes over at its decision word, and its head leaves the accumulator before the bytes go in.
  logic       word_swap;
  logic       drop_only;
  logic [8:0] head_stream;
  logic       head_gone;
  logic       acc_void;

  assign word_swap = word_drop && (word_lanes != 4'd0);
  assign drop_only = word_drop && !word_swap;
  assign head_stream = word_swap ? {!word_stream[8], word_stream[7:0]} : word_stream;
  assign head_gone = word_valid && word_swap && acc_head && (acc_stream == head_stream);
  assign acc_void = acc_dead || head_gone;

  assign acc_live_count = acc_void ? 5'd0 : acc_count;
  assign acc_live_start = acc_start && !acc_void;
  assign acc_live_head = acc_head && !acc_void;
  assign acc_open_closed = acc_closed && !acc_void;

  // more bytes of the same frame reopen a flushed word that is still waiting, unless the
  // partner has taken bytes of the frame since
  logic acc_passed;
  logic acc_yield;

  assign acc_reopen = acc_open_closed && !room && word_valid && !drop_only && acc_same && !acc_end && !acc_passed;
  assign acc_live_closed = acc_open_closed && !acc_reopen;
  assign acc_move = acc_live_closed && room;
  assign acc_stuck = acc_live_closed && !room;

  // placement of the word's bytes
  logic         stream_change;
  logic         acc_to_out;
  logic [4:0]   base;
  logic [4:0]   total;
  logic [127:0] rotated;
  logic [15:0]  in_range;
  logic [127:0] merged;

  assign stream_change = word_valid && !drop_only && !acc_live_closed && (acc_live_count != 5'd0) && !acc_same;
  assign acc_to_out = acc_move || (stream_change && room);
  assign base = acc_to_out ? 5'd0 : acc_live_count;
  assign total = base + 5'(lane_count);

  // a word of another stream without bytes, such as a closing abort, goes to the queue on its
  // own and leaves a held head in the accumulator for its decision. The placement above is
  // left as it was, since such a word has no bytes to place
  logic head_aside;
  logic acc_push;

  assign head_aside = stream_change && acc_live_head && (lane_count == 3'd0);
  assign acc_push = acc_to_out && !head_aside;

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

  // the newest queued word of the frame can take an end, so that an abort is
  // kept only where no word of the frame is left here
  logic newest_takes_end;
  logic older_takes_end;
  logic held_match;

  logic newest_passed;
  logic older_passed;

  assign newest_takes_end = (live_count != 2'd0) && !entry_held[newest] && !entry_dead[newest]
                            && (entry_stream[newest] == word_stream) && !entry_end[newest] && !newest_passed;
  assign older_takes_end = (live_count == 2'd2) && !entry_held[live_head] && !entry_dead[live_head]
                           && (entry_stream[live_head] == word_stream) && !entry_end[live_head] && !older_passed;
  assign held_match = (entry_valid[0] && entry_held[0] && (entry_stream[0] == word_stream))
                      || (entry_valid[1] && entry_held[1] && (entry_stream[1] == word_stream));

  // The stream's next frame must not leave ahead of the abort kept here, so
  // it is cut at its first word and dropped whole.
  logic kept_next_frame;
  assign kept_next_frame = pending_valid && (pending_stream == word_stream) && (word_start || word_head);

  // partner words of the incoming frame, in the order they leave
  logic [1:0] partner_older;
  logic [8:0] subject_stream;

  assign subject_stream = word_valid ? word_stream : pending_stream;

  always_comb begin
    if (partner_acc_counted && (partner_acc_stream == subject_stream)) begin
      partner_older = partner_queue_count + 2'd1;
    end else if (partner_second_valid && (partner_second_stream == subject_stream)) begin
      partner_older = 2'd2;
    end else if (partner_out_valid && (partner_out_stream == subject_stream)) begin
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
  logic         acc_fresh;

  logic         push;
  logic         push_from_acc;
  logic         push_inherit;
  logic [4:0]   push_count;
  logic [8:0]   push_stream;
  logic         push_start;
  logic         push_end;
  logic         push_abort;
  logic         push_held;
  logic         mark_end;
  logic         mark_older;
  logic         mark_abort;
  logic         release_held;
  logic         kill_held;

  logic         cut;
  logic         notify;
  logic         pending_set;
  logic         pending_clear;
  logic         owe;
  logic         pending_live;

  // a purge of the frame also drops its waiting abort
  assign pending_live = pending_valid && !kept_purged;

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
    acc_end_next = acc_end && !acc_void;
    acc_abort_next = acc_abort && !acc_void;
    acc_fresh = 1'b0;

    push = 1'b0;
    push_from_acc = 1'b0;
    push_inherit = 1'b0;
    push_count = acc_live_count;
    push_stream = acc_stream;
    push_start = acc_live_start;
    push_end = 1'b0;
    push_abort = 1'b0;
    push_held = 1'b0;
    mark_end = 1'b0;
    mark_older = 1'b0;
    mark_abort = 1'b0;
    release_held = 1'b0;
    kill_held = 1'b0;

    cut = 1'b0;
    notify = 1'b0;
    pending_set = 1'b0;
    owe = 1'b0;

    is_head = word_head && !word_commit && !word_flush;
    closing = word_end || word_abort || word_flush;
    releasing = word_commit || (word_head && word_flush);
    full_word = (total >= 5'd16);
    rest = total - 5'd16;

    // a closed word waiting in the accumulator goes to the queue first
    if (acc_push) begin
      push = 1'b1;
      push_from_acc = 1'b1;
      push_inherit = 1'b1;
      push_held = acc_live_head;
      push_end = acc_end && acc_live_closed;
      push_abort = acc_abort && acc_live_closed;
      acc_count_next = 5'd0;
      acc_start_next = 1'b0;
      acc_head_next = 1'b0;
      acc_closed_next = 1'b0;
      acc_end_next = 1'b0;
      acc_abort_next = 1'b0;
    end

    if (word_valid && drop_only) begin
      // duplicate, rogue or discarded head: nothing of it goes east
      if (acc_live_head && acc_same) begin
        acc_count_next = 5'd0;
        acc_start_next = 1'b0;
        acc_head_next = 1'b0;
      end
      kill_held = 1'b1;
    end else if (word_valid) begin
      if (word_swap) begin
        kill_held = 1'b1;
      end

      // head released by a commit or an undecided send
      if (releasing) begin
        release_held = 1'b1;
        if (acc_same) begin
          acc_head_next = 1'b0;
        end
      end

      if (kept_next_frame) begin
        cut = 1'b1;
        notify = !(word_start && (word_end || word_abort));
        kill_held = 1'b1;
      end else if (total == 5'd0 || (lane_count == 3'd0 && acc_stuck)) begin
        // no bytes to place: an end goes on the newest word of the frame
        if (word_end || word_abort) begin
          if (acc_to_out && acc_same && !acc_end && !acc_passed) begin
            push_end = 1'b1;
            push_abort = word_abort;
          end else if (acc_stuck && acc_same && !acc_end && !acc_passed) begin
            acc_end_next = 1'b1;
            acc_abort_next = word_abort;
          end else if (newest_takes_end) begin
            mark_end = 1'b1;
            mark_abort = word_abort;
          end else if (older_takes_end && !room) begin
            mark_end = 1'b1;
            mark_abort = word_abort;
            mark_older = 1'b1;
          end else if (room && !acc_push) begin
            push = 1'b1;
            push_count = 5'd0;
            push_stream = word_stream;
            push_start = word_start;
            push_end = 1'b1;
            push_abort = word_abort;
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
            // the frame's end finds no room, so it ends with a kept abort, or with one that
            // the engine keeps in the stream's entry while this packer keeps another
            cut = 1'b1;
            if (!pending_live || pending_clear) begin
              pending_set = 1'b1;
            end else if (pending_stream != word_stream) begin
              owe = 1'b1;
            end
          end
        end
      end else if (acc_stuck || (stream_change && !room) || (full_word && (rest != 5'd0) && !room)) begin
        // no room for the word: the frame is cut
        cut = 1'b1;
        if (word_start && (word_end || word_abort)) begin
          notify = 1'b0;
        end else if (word_start || word_head || (acc_live_head && acc_same) || held_match) begin
          // nothing of this frame went east, so its held head goes too. An
          // accumulator without this frame's head holds the end of an earlier frame.
          notify = 1'b1;
          if (acc_live_head && acc_same) begin
            acc_count_next = 5'd0;
            acc_start_next = 1'b0;
            acc_head_next = 1'b0;
            acc_closed_next = 1'b0;
            acc_end_next = 1'b0;
            acc_abort_next = 1'b0;
          end
          kill_held = 1'b1;
        end else begin
          notify = !(word_end || word_abort);
          if (acc_has && acc_same && !acc_end && !acc_passed) begin
            acc_closed_next = 1'b1;
            acc_end_next = 1'b1;
            acc_abort_next = 1'b1;
          end else if (newest_takes_end) begin
            mark_end = 1'b1;
            mark_abort = 1'b1;
          end else if (older_takes_end) begin
            mark_end = 1'b1;
            mark_abort = 1'b1;
            mark_older = 1'b1;
          end else if (!pending_live || pending_clear) begin
            // no word of the frame is left here: its abort waits for the arbiter
            pending_set = 1'b1;
          end else if (pending_stream != word_stream) begin
            owe = 1'b1;
          end
        end
      end else if (full_word) begin
        // a whole word goes to the queue once a later byte or the frame's end
        // shows up, so that an end never has to travel in a word of its own
        acc_write = 1'b1;
        acc_byte_write = in_range;
        if (room && (rest != 5'd0 || closing)) begin
          push = 1'b1;
          push_inherit = (base != 5'd0);
          push_count = 5'd16;
          push_stream = word_stream;
          push_start = acc_live_start || word_start;
          push_end = (word_end || word_abort) && (rest == 5'd0);
          push_abort = word_abort && (rest == 5'd0);
          push_held = is_head;
          acc_fresh = 1'b1;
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
        if (closing && room && !acc_to_out) begin
          push = 1'b1;
          push_inherit = (base != 5'd0);
          push_count = total;
          push_stream = word_stream;
          push_start = acc_live_start || word_start;
          push_end = word_end || word_abort;
          push_abort = word_abort;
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

    if (acc_yield) begin
      acc_closed_next = 1'b1;
    end
  end

  // the kept abort leaves when the arbiter takes it
  assign pending_clear = take_kept;

  assign cut_valid = cut;
  assign cut_notify = notify;
  assign cut_owed = owe;

  // ages against the partner: a word waits for the partner's words of its
  // frame that existed when its first byte arrived
  logic [1:0] acc_wait_live;
  logic [1:0] fresh_live;
  logic [1:0] acc_wait_next;
  logic [1:0] push_wait;
  logic       head_release;

  assign acc_wait_live = acc_wait - 2'((acc_wait != 2'd0) && partner_out_leave);
  assign fresh_live = partner_older - 2'((partner_older != 2'd0) && partner_out_leave);

  // Bytes of a frame that go to the partner close this packer's open word of the frame, since
  // later bytes here must wait for them. A word that the partner has passed in this way takes
  // neither more bytes nor the frame's end, both of which would then leave ahead of the
  // partner's bytes.
  logic [1:0] newest_wait_live;
  logic [1:0] older_wait_live;

  assign acc_yield = partner_word_valid && (word_lanes != 4'd0) && acc_same && !acc_dead && !acc_head
                     && !acc_closed && (acc_count != 5'd0);
  assign newest_wait_live = entry_wait[newest] - 2'((entry_wait[newest] != 2'd0) && partner_out_leave);
  assign older_wait_live = entry_wait[live_head] - 2'((entry_wait[live_head] != 2'd0) && partner_out_leave);
  assign acc_passed = fresh_live > acc_wait_live;
  assign newest_passed = fresh_live > newest_wait_live;
  assign older_passed = fresh_live > older_wait_live;

  // a word of the stream whose abort the partner keeps goes after that abort
  logic fresh_behind;
  logic acc_behind_live;
  logic acc_behind_next;
  logic push_behind;

  assign fresh_behind = partner_kept_valid && !partner_kept_leave && (partner_kept_stream == word_stream);
  assign acc_behind_live = acc_behind && !partner_kept_leave;

  // the kept abort follows the partner's words of its frame, all of which
  // were there when it was cut
  logic [1:0] pending_wait_live;
  assign pending_wait_live = pending_wait - 2'((pending_wait != 2'd0) && partner_out_leave);

  assign kept_valid = pending_valid;
  assign kept_stream = pending_stream;
  assign kept_leave = pending_valid && !(pending_live && !pending_clear);

  // A held head counts the partner again when it is released. The frame
  // before it on the stream has ended by then, so its tail is all in the
  // partner's queue or closed accumulator, while at the head's first byte it
  // may still have been arriving.
  assign head_release = release_held && acc_live_head && acc_same;
  assign acc_wait_next = (acc_fresh || head_release) ? fresh_live : acc_wait_live;
  assign acc_behind_next = (acc_fresh || head_release) ? fresh_behind : acc_behind_live;
  assign push_wait = (push_inherit && !head_release) ? acc_wait_live : fresh_live;
  assign push_behind = (push_inherit && !head_release) ? acc_behind_live : fresh_behind;

  // queue entries
  logic [1:0] entry_valid_next;
  logic [1:0] entry_load;
  logic [1:0] entry_data_load;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_load[e] = push && (push_index == 1'(e));
      entry_data_load[e] = entry_load[e] && (push_from_acc || (push_count != 5'd0));
      entry_valid_next[e] = entry_load[e] || (entry_valid[e] && !(leave && (head == 1'(e))));
    end
  end

  // control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_count <= 5'd0;
      acc_start <= 1'b0;
      acc_head <= 1'b0;
      acc_closed <= 1'b0;
      acc_end <= 1'b0;
      acc_abort <= 1'b0;
      acc_dead <= 1'b0;
      acc_wait <= 2'd0;
      acc_behind <= 1'b0;
      entry_valid <= 2'b00;
      queue_head <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      acc_count <= acc_count_next;
      acc_start <= acc_start_next;
      acc_head <= acc_head_next;
      acc_closed <= acc_closed_next;
      acc_end <= acc_end_next;
      acc_abort <= acc_abort_next;
      acc_dead <= purge_acc && !acc_push && !acc_fresh;
      acc_wait <= acc_wait_next;
      acc_behind <= acc_behind_next;
      entry_valid <= entry_valid_next;
      queue_head <= live_head;
      pending_valid <= (pending_live && !pending_clear) || pending_set;
    end
  end

  // accumulator stream and the waiting abort, qualified by the state above
  always_ff @(posedge clk) begin
    acc_stream <= acc_stream_next;
    if (pending_set) begin
      pending_stream <= word_stream;
      pending_wait <= fresh_live;
    end else begin
      pending_wait <= pending_wait_live;
    end
  end

  // entry flags; a purged or dropped entry is marked dead and leaves from
  // the head, so that the partner counts every word that leaves
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic live;
    logic match;
    logic head_match;
    assign live = entry_valid[e] && !(leave && (head == 1'(e)));
    assign match = (entry_stream[e] == word_stream);
    assign head_match = (entry_stream[e] == head_stream);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_held[e] <= 1'b0;
        entry_dead[e] <= 1'b0;
        entry_wait[e] <= 2'd0;
        entry_behind[e] <= 1'b0;
      end else if (entry_load[e]) begin
        entry_held[e] <= push_held;
        entry_dead[e] <= push_from_acc && purge_acc;
        entry_wait[e] <= push_wait;
        entry_behind[e] <= push_behind;
      end else begin
        if (release_held && match) begin
          entry_held[e] <= 1'b0;
        end
        if ((kill_held && entry_held[e] && head_match) || (purge_second && (second == 1'(e))) || (purge_head && (head == 1'(e)))) begin
          entry_dead[e] <= 1'b1;
        end
        if (release_held && match && entry_held[e]) begin
          entry_wait[e] <= fresh_live;
          entry_behind[e] <= fresh_behind;
        end else begin
          entry_wait[e] <= entry_wait[e] - 2'((entry_wait[e] != 2'd0) && partner_out_leave);
          entry_behind[e] <= entry_behind[e] && !partner_kept_leave;
        end
      end
    end

    // qualified by entry_valid
    always_ff @(posedge clk) begin
      if (entry_load[e]) begin
        entry_count[e] <= push_count;
        entry_stream[e] <= push_stream;
        entry_start[e] <= push_start;
        entry_end[e] <= push_end;
        entry_abort[e] <= push_abort;
      end else if (mark_end && live && ((mark_older ? live_head : newest) == 1'(e))) begin
        entry_end[e] <= 1'b1;
        entry_abort[e] <= mark_abort;
      end
    end

    logic entry_clk;

    ure_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_data_load[e]),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      data <= merged;
    end

    assign entry_data[e] = data;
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

endmodule
