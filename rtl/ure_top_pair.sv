module ure_top_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // engine word for one of the two ports of this pair
  input  logic         word_valid,
  input  logic         word_leg,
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
  input  logic         word_owed,

  // output words of leg 0 and leg 1
  output logic [1:0]   request,
  output logic [1:0]   purging,
  output logic [1:0]   urgent,
  output logic [1:0]   critical,
  input  logic [1:0]   take,
  output logic [1:0]   kept_request,
  output logic [1:0]   kept_purging,
  output logic [17:0]  kept_stream,
  input  logic [1:0]   take_kept,
  output logic [1:0]   kept_free,
  output logic [1:0]   queue_empty,
  output logic [255:0] out_data,
  output logic [9:0]   out_count,
  output logic [17:0]  out_stream,
  output logic [1:0]   out_start,
  output logic [1:0]   out_end,
  output logic [1:0]   out_abort,

  // a frame of this pair cut by the output FIFO in this cycle
  input  logic         fifo_cut_valid,
  input  logic [8:0]   fifo_cut_stream,

  // frames to report to the engine as cut
  output logic         notify_fifo_valid,
  output logic [8:0]   notify_fifo_stream,
  output logic         notify_queue_valid,
  output logic [8:0]   notify_queue_stream,
  output logic         notify_queue_owed,
  output logic         event_queue_cut
);

  // purge one cycle after the cut, off the arbiter's timing path
  logic       purge_valid;
  logic [8:0] purge_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      purge_valid <= 1'b0;
    end else begin
      purge_valid <= fifo_cut_valid;
    end
  end

  always_ff @(posedge clk) begin
    purge_stream <= fifo_cut_stream;
  end

  logic [1:0] found_start;
  logic [1:0] found_end;
  logic       purge_open;

  // the engine is told only while the cut frame is still its open frame
  assign purge_open = purge_valid && (found_start == 2'b00) && (found_end == 2'b00);

  // words of a cut frame still in the engine's pipeline are dropped here
  logic [1:0] filter_valid;
  logic [8:0] filter_stream [2];
  logic       filter_next;
  logic       word_filtered;
  logic       word_clears;
  logic       notify_late;
  logic [8:0] notify_late_stream;

  always_comb begin
    word_filtered = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (filter_valid[i] && (filter_stream[i] == word_stream)) begin
        word_filtered = 1'b1;
      end
    end
    if (purge_valid && (purge_stream == word_stream) && (found_start == 2'b00)) begin
      word_filtered = 1'b1;
    end
    if (notify_late && (notify_late_stream == word_stream)) begin
      word_filtered = 1'b1;
    end
    word_clears = word_valid && word_start;
  end

  // an abort that the engine kept for a cut frame passes, since the filter holds that frame's stream.
  // A take-over of a cut frame (a drop with bytes) still drops the joined copy's head, as a drop of
  // that copy's own stream without the bytes
  logic       pass;
  logic       swap_filtered;
  logic [3:0] packer_lanes;
  logic [8:0] packer_stream;

  assign swap_filtered = word_filtered && word_drop && (word_lanes != 4'd0);
  assign pass = word_valid && (!word_filtered || word_start || word_owed || swap_filtered);
  assign packer_lanes = swap_filtered ? 4'd0 : word_lanes;
  assign packer_stream = swap_filtered ? {!word_stream[8], word_stream[7:0]} : word_stream;

  // packers
  logic [1:0]  order_out_valid;
  logic [17:0] order_out_stream;
  logic [1:0]  kept_valid;
  logic [1:0]  kept_leave;
  logic [1:0]  start_ahead;
  logic [1:0]  order_second_valid;
  logic [17:0] order_second_stream;
  logic [1:0]  acc_counted;
  logic [17:0] acc_stream;
  logic [3:0]  queue_count;
  logic [1:0]  out_leave;
  logic [1:0]  out_valid;
  logic [1:0]  cut_valid;
  logic [1:0]  own_urgent;
  logic [1:0]  own_critical;
  logic [1:0]  waiting;
  logic [1:0]  cut_notify;
  logic [1:0]  cut_owed;

  for (genvar leg = 0; leg < 2; leg++) begin : g_leg
    ure_top_packer u_packer (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .test_mode             (test_mode),
      .word_valid            (pass && (word_leg == 1'(leg))),
      .word_data             (word_data),
      .word_lanes            (packer_lanes),
      .word_stream           (packer_stream),
      .word_start            (word_start),
      .word_end              (word_end),
      .word_abort            (word_abort),
      .word_flush            (word_flush),
      .word_head             (word_head),
      .word_commit           (word_commit),
      .word_drop             (word_drop),
      .partner_word_valid    (pass && (word_leg == 1'(1 - leg))),
      .purge_valid           (purge_valid),
      .purge_stream          (purge_stream),
      .purge_found_start     (found_start[leg]),
      .purge_start_ahead     (start_ahead[leg]),
      .partner_purge_start_ahead (start_ahead[1-leg]),
      .purge_found_end       (found_end[leg]),
      .partner_out_valid     (order_out_valid[1-leg]),
      .partner_out_stream    (order_out_stream[9*(1-leg) +: 9]),
      .partner_second_valid  (order_second_valid[1-leg]),
      .partner_second_stream (order_second_stream[9*(1-leg) +: 9]),
      .partner_acc_counted   (acc_counted[1-leg]),
      .partner_acc_stream    (acc_stream[9*(1-leg) +: 9]),
      .partner_queue_count   (queue_count[2*(1-leg) +: 2]),
      .partner_out_leave     (out_leave[1-leg]),
      .partner_kept_valid    (kept_valid[1-leg]),
      .partner_kept_stream   (kept_stream[9*(1-leg) +: 9]),
      .partner_kept_leave    (kept_leave[1-leg]),
      .order_out_valid       (order_out_valid[leg]),
      .order_out_stream      (order_out_stream[9*leg +: 9]),
      .order_second_valid    (order_second_valid[leg]),
      .order_second_stream   (order_second_stream[9*leg +: 9]),
      .acc_counted           (acc_counted[leg]),
      .acc_stream            (acc_stream[9*leg +: 9]),
      .queue_count           (queue_count[2*leg +: 2]),
      .out_leave             (out_leave[leg]),
      .kept_valid            (kept_valid[leg]),
      .kept_stream           (kept_stream[9*leg +: 9]),
      .kept_leave            (kept_leave[leg]),
      .request               (request[leg]),
      .purging               (purging[leg]),
      .urgent                (own_urgent[leg]),
      .critical              (own_critical[leg]),
      .waiting               (waiting[leg]),
      .take                  (take[leg]),
      .kept_request          (kept_request[leg]),
      .kept_purging          (kept_purging[leg]),
      .take_kept             (take_kept[leg]),
      .out_valid             (out_valid[leg]),
      .out_data              (out_data[128*leg +: 128]),
      .out_count             (out_count[5*leg +: 5]),
      .out_stream            (out_stream[9*leg +: 9]),
      .out_start             (out_start[leg]),
      .out_end               (out_end[leg]),
      .out_abort             (out_abort[leg]),
      .cut_valid             (cut_valid[leg]),
      .cut_notify            (cut_notify[leg]),
      .cut_owed              (cut_owed[leg])
    );
  end

  // a packer that holds back an urgent partner is urgent itself
  assign urgent = own_urgent | ({own_urgent[0], own_urgent[1]} & {waiting[0], waiting[1]});
  assign critical = own_critical | ({own_critical[0], own_critical[1]} & {waiting[0], waiting[1]});

  // only the packer that took the engine's word can cut it
  logic       queue_cut;
  logic       queue_notify;
  logic       queue_owed;

  assign queue_cut = |cut_valid;
  assign queue_notify = |(cut_valid & cut_notify);
  assign queue_owed = |(cut_valid & cut_owed);
  assign kept_free = ~kept_valid;
  assign queue_empty = {queue_count[3:2] == 2'd0, queue_count[1:0] == 2'd0};

  // A packer cut enters the filter a cycle late, from registers, since it
  // is decided late in the cycle; the register itself filters meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notify_late <= 1'b0;
    end else begin
      notify_late <= queue_notify;
    end
  end

  always_ff @(posedge clk) begin
    notify_late_stream <= word_stream;
  end

  // filter entries, replaced oldest first
  logic [1:0] filter_valid_next;
  logic [8:0] filter_stream_next [2];
  logic       filter_slot;

  always_comb begin
    filter_valid_next = filter_valid;
    filter_stream_next = filter_stream;
    filter_slot = filter_next;
    for (int i = 0; i < 2; i++) begin
      if (word_clears && (filter_stream[i] == word_stream)) begin
        filter_valid_next[i] = 1'b0;
      end
    end
    if (purge_open) begin
      filter_valid_next[filter_slot] = 1'b1;
      filter_stream_next[filter_slot] = purge_stream;
      filter_slot = !filter_slot;
    end
    if (notify_late && !(word_clears && (notify_late_stream == word_stream))) begin
      filter_valid_next[filter_slot] = 1'b1;
      filter_stream_next[filter_slot] = notify_late_stream;
      filter_slot = !filter_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 2'b00;
      filter_next <= 1'b0;
    end else begin
      filter_valid <= filter_valid_next;
      filter_next <= filter_slot;
    end
  end

  always_ff @(posedge clk) begin
    filter_stream <= filter_stream_next;
  end

  assign notify_fifo_valid = purge_open;
  assign notify_fifo_stream = purge_stream;
  // an owed abort that a packer refuses again was counted at the cut of its frame
  assign notify_queue_valid = queue_notify || queue_owed;
  assign notify_queue_stream = word_stream;
  assign notify_queue_owed = queue_owed;
  assign event_queue_cut = queue_cut && !word_owed;

endmodule
