diff --git a/rtl/ure_top.sv b/rtl/ure_top.sv
index 6b39976..7e23c78 100644
--- a/rtl/ure_top.sv
+++ b/rtl/ure_top.sv
@@ -530,6 +530,10 @@ module ure_top (
   logic [15:0]       purging;
   logic [15:0]       critical;
   logic [15:0]       take;
+  logic [15:0]       kept_request;
+  logic [15:0]       kept_purging;
+  logic [16*9-1:0]   kept_stream;
+  logic [15:0]       take_kept;
   logic [16*128-1:0] word_data;
   logic [16*5-1:0]   word_count;
   logic [16*9-1:0]   word_stream;
@@ -572,6 +576,10 @@ module ure_top (
       .urgent              (urgent[2*k +: 2]),
       .critical            (critical[2*k +: 2]),
       .take                (take[2*k +: 2]),
+      .kept_request        (kept_request[2*k +: 2]),
+      .kept_purging        (kept_purging[2*k +: 2]),
+      .kept_stream         (kept_stream[18*k +: 18]),
+      .take_kept           (take_kept[2*k +: 2]),
       .out_data            (word_data[256*k +: 256]),
       .out_count           (word_count[10*k +: 10]),
       .out_stream          (word_stream[18*k +: 18]),
@@ -627,6 +635,10 @@ module ure_top (
     .word_abort            (word_abort),
     .purging               (purging),
     .take                  (take),
+    .kept_request          (kept_request),
+    .kept_purging          (kept_purging),
+    .kept_stream           (kept_stream),
+    .take_kept             (take_kept),
     .cut_valid             (fifo_cut_valid),
     .cut_port              (fifo_cut_port),
     .cut_stream            (fifo_cut_stream),
diff --git a/rtl/ure_top_output.sv b/rtl/ure_top_output.sv
index 2a57693..6751e49 100644
--- a/rtl/ure_top_output.sv
+++ b/rtl/ure_top_output.sv
@@ -18,6 +18,12 @@ module ure_top_output (
   input  logic [15:0]         purging,
   output logic [15:0]         take,
 
+  // aborts that packers keep for frames with no word left there
+  input  logic [15:0]         kept_request,
+  input  logic [15:0]         kept_purging,
+  input  logic [16*9-1:0]     kept_stream,
+  output logic [15:0]         take_kept,
+
   // frame cut at a full FIFO
   output logic                cut_valid,
   output logic [3:0]          cut_port,
@@ -135,11 +141,15 @@ module ure_top_output (
   logic        grant_valid;
   logic [3:0]  grant_port;
   logic [15:0] grant_onehot;
+  logic [15:0] kept_onehot;
+  logic        grant_kept;
   logic        granted;
 
-  // a packer purging the granted word drops it on its own
+  // A packer purging the granted word drops it on its own. A kept abort is
+  // taken on its own line, so that a packer's queue leaves only on take.
   assign take = grant_onehot;
-  assign granted = grant_valid && !purging[grant_port];
+  assign take_kept = kept_onehot;
+  assign granted = grant_valid && !(grant_kept ? kept_purging[grant_port] : purging[grant_port]);
 
   always_comb begin
     for (int p = 0; p < 16; p++) begin
@@ -176,14 +186,20 @@ module ure_top_output (
     end
   end
 
+  // a packer that asks with a kept abort and a word sends the abort first
+  logic select_kept;
+  assign select_kept = kept_request[select_port];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       grant_valid <= 1'b0;
       grant_onehot <= 16'd0;
+      kept_onehot <= 16'd0;
       last_grant <= 4'd15;
     end else begin
       grant_valid <= select_valid;
-      grant_onehot <= select_valid ? (16'd1 << select_port) : 16'd0;
+      grant_onehot <= (select_valid && !select_kept) ? (16'd1 << select_port) : 16'd0;
+      kept_onehot <= (select_valid && select_kept) ? (16'd1 << select_port) : 16'd0;
       if (select_valid) begin
         last_grant <= select_port;
       end
@@ -192,6 +208,7 @@ module ure_top_output (
 
   always_ff @(posedge clk) begin
     grant_port <= select_port;
+    grant_kept <= select_kept;
   end
 
   // granted word
@@ -212,10 +229,11 @@ module ure_top_output (
     for (int p = 0; p < 16; p++) begin
       grant_data = grant_data | ({128{grant_onehot[p]}} & word_data[128*p +: 128]);
       grant_count = grant_count | ({5{grant_onehot[p]}} & word_count[5*p +: 5]);
-      grant_stream = grant_stream | ({9{grant_onehot[p]}} & word_stream[9*p +: 9]);
+      grant_stream = grant_stream | ({9{grant_onehot[p]}} & word_stream[9*p +: 9])
+                     | ({9{kept_onehot[p]}} & kept_stream[9*p +: 9]);
       grant_start = grant_start | (grant_onehot[p] & word_start[p]);
-      grant_end = grant_end | (grant_onehot[p] & word_end[p]);
-      grant_abort = grant_abort | (grant_onehot[p] & word_abort[p]);
+      grant_end = grant_end | (grant_onehot[p] & word_end[p]) | kept_onehot[p];
+      grant_abort = grant_abort | (grant_onehot[p] & word_abort[p]) | kept_onehot[p];
     end
   end
 
diff --git a/rtl/ure_top_packer.sv b/rtl/ure_top_packer.sv
index 82fa4c5..db6058e 100644
--- a/rtl/ure_top_packer.sv
+++ b/rtl/ure_top_packer.sv
@@ -20,6 +20,8 @@ module ure_top_packer (
   input  logic         purge_valid,
   input  logic [8:0]   purge_stream,
   output logic         purge_found_start,
+  output logic         purge_start_ahead,
+  input  logic         partner_purge_start_ahead,
   output logic         purge_found_end,
 
   // the other packer of the pair, its words in the order they leave
@@ -31,13 +33,20 @@ module ure_top_packer (
   input  logic [8:0]   partner_acc_stream,
   input  logic [1:0]   partner_queue_count,
   input  logic         partner_out_leave,
+  input  logic         partner_kept_valid,
+  input  logic [8:0]   partner_kept_stream,
+  input  logic         partner_kept_leave,
   output logic         order_out_valid,
+  output logic [8:0]   order_out_stream,
   output logic         order_second_valid,
   output logic [8:0]   order_second_stream,
   output logic         acc_counted,
   output logic [8:0]   acc_stream,
   output logic [1:0]   queue_count,
   output logic         out_leave,
+  output logic         kept_valid,
+  output logic [8:0]   kept_stream,
+  output logic         kept_leave,
 
   // output word to the arbiter
   output logic         request,
@@ -46,6 +55,9 @@ module ure_top_packer (
   output logic         critical,
   output logic         waiting,
   input  logic         take,
+  output logic         kept_request,
+  output logic         kept_purging,
+  input  logic         take_kept,
   output logic         out_valid,
   output logic [127:0] out_data,
   output logic [4:0]   out_count,
@@ -69,6 +81,7 @@ module ure_top_packer (
   logic         acc_abort;
   logic         acc_dead;
   logic [1:0]   acc_wait;
+  logic         acc_behind;
 
   // queue of two complete words; queue_head is the older entry
   logic [1:0]   entry_valid;
@@ -82,9 +95,11 @@ module ure_top_packer (
   logic [1:0]   entry_held;
   logic [1:0]   entry_dead;
   logic [1:0]   entry_wait [2];
+  logic [1:0]   entry_behind;
 
   logic         pending_valid;
   logic [8:0]   pending_stream;
+  logic [1:0]   pending_wait;
 
   // lane decode
   logic [1:0] first_lane;
@@ -112,7 +127,11 @@ module ure_top_packer (
   assign head = queue_head;
   assign second = !queue_head;
   assign second_valid = entry_valid[second];
-  assign out_valid = entry_valid[head];
+
+  logic head_valid;
+
+  assign head_valid = entry_valid[head];
+  assign out_valid = head_valid;
   assign out_data = entry_data[head];
   assign out_count = entry_count[head];
   assign out_stream = entry_stream[head];
@@ -134,28 +153,55 @@ module ure_top_packer (
   logic purge_acc;
 
   assign acc_has = !acc_dead && ((acc_count != 5'd0) || acc_closed);
-  assign head_match = purge_valid && out_valid && (out_stream == purge_stream);
+  assign head_match = purge_valid && head_valid && (entry_stream[head] == purge_stream);
   assign second_match = purge_valid && second_valid && (entry_stream[second] == purge_stream);
   assign acc_match = purge_valid && acc_has && (acc_stream == purge_stream);
-  assign purge_head = head_match && !out_start;
-  assign purge_out = out_valid && (entry_dead[head] || purge_head);
-  assign purge_second = second_match && !entry_start[second] && !(head_match && out_start);
-  assign purge_acc = acc_match && !acc_start && !(head_match && out_start) && !(second_match && entry_start[second]);
-  assign purge_found_start = (head_match && out_start) || (second_match && entry_start[second]) || (acc_match && acc_start);
-  assign purge_found_end = (head_match && !out_start && out_end) || (purge_second && entry_end[second]) || (purge_acc && acc_end);
-
-  assign purging = purge_out;
-  assign request = out_valid && !entry_held[head] && !entry_dead[head] && (entry_wait[head] == 2'd0);
-  assign waiting = out_valid && (entry_wait[head] != 2'd0);
+  assign purge_head = head_match && !entry_start[head];
+  assign purge_out = head_valid && (entry_dead[head] || purge_head);
+  assign purge_second = second_match && !entry_start[second] && !(head_match && entry_start[head]);
+  assign purge_acc = acc_match && !acc_start && !(head_match && entry_start[head]) && !(second_match && entry_start[second]);
+  assign purge_found_start = (head_match && entry_start[head]) || (second_match && entry_start[second]) || (acc_match && acc_start);
+
+  // A start found here that is not behind the partner's kept abort belongs
+  // to a frame older than that abort's, so the purge is not of its frame.
+  assign purge_start_ahead = (head_match && entry_start[head] && !entry_behind[head])
+                             || (second_match && entry_start[second] && !entry_behind[second])
+                             || (acc_match && acc_start && !acc_behind);
+  assign purge_found_end = (head_match && !entry_start[head] && entry_end[head]) || (purge_second && entry_end[second])
+                           || (purge_acc && acc_end);
+
+  // The kept abort asks the arbiter by itself, ahead of the queue, once the
+  // partner's words of its frame have gone. Placed in the queue it could
+  // stand behind a word that waits for the partner, while the partner's next
+  // word of its stream waits for it.
+  logic head_request;
+  logic kept_purged;
+  logic kept_show;
+
+  assign head_request = head_valid && !entry_held[head] && !entry_dead[head] && (entry_wait[head] == 2'd0)
+                        && !entry_behind[head];
+  assign kept_purged = purge_valid && (pending_stream == purge_stream) && !partner_purge_start_ahead;
+  assign kept_show = pending_valid && (pending_wait == 2'd0) && !take_kept;
+
+  // The arbiter sees the kept abort as this packer's request, so that its
+  // choice is that of release 1.1, and the output path takes it on its own
+  // line. It is hidden in the cycle of its take, so that it is granted once.
+  assign purging = kept_show ? kept_purged : purge_out;
+  assign request = kept_show || head_request;
+  assign kept_request = kept_show;
+  assign kept_purging = kept_purged;
+  assign waiting = (head_valid && ((entry_wait[head] != 2'd0) || entry_behind[head]))
+                   || (pending_valid && (pending_wait != 2'd0));
 
   // a full queue leaves the accumulator no place to go
   logic queue_full;
   assign queue_full = (entry_valid == 2'b11);
   assign urgent = queue_full || pending_valid;
-  assign critical = (queue_full && (acc_closed || (acc_count >= 5'd12))) || pending_valid;
+  assign critical = (queue_full && (acc_closed || (acc_count >= 5'd12))) || kept_show;
 
   // order seen by the partner
-  assign order_out_valid = out_valid && !entry_held[head];
+  assign order_out_valid = head_valid && !entry_held[head];
+  assign order_out_stream = entry_stream[head];
   assign order_second_valid = second_valid && !entry_held[second];
   assign order_second_stream = entry_stream[second];
   assign acc_counted = !acc_dead && (acc_closed || ((acc_count != 5'd0) && !acc_head));
@@ -226,15 +272,24 @@ module ure_top_packer (
     end
   end
 
-  // the newest queued word can take an end
+  // the newest queued word of the frame can take an end, so that an abort is
+  // kept only where no word of the frame is left here
   logic newest_takes_end;
+  logic older_takes_end;
   logic held_match;
 
   assign newest_takes_end = (live_count != 2'd0) && !entry_held[newest] && !entry_dead[newest]
                             && (entry_stream[newest] == word_stream) && !entry_end[newest];
+  assign older_takes_end = (live_count == 2'd2) && !entry_held[live_head] && !entry_dead[live_head]
+                           && (entry_stream[live_head] == word_stream) && !entry_end[live_head];
   assign held_match = (entry_valid[0] && entry_held[0] && (entry_stream[0] == word_stream))
                       || (entry_valid[1] && entry_held[1] && (entry_stream[1] == word_stream));
 
+  // The stream's next frame must not leave ahead of the abort kept here, so
+  // it is cut at its first word and dropped whole.
+  logic kept_next_frame;
+  assign kept_next_frame = pending_valid && (pending_stream == word_stream) && (word_start || word_head);
+
   // partner words of the incoming frame, in the order they leave
   logic [1:0] partner_older;
   logic [8:0] subject_stream;
@@ -275,6 +330,7 @@ module ure_top_packer (
   logic         push_abort;
   logic         push_held;
   logic         mark_end;
+  logic         mark_older;
   logic         mark_abort;
   logic         release_held;
   logic         kill_held;
@@ -287,7 +343,7 @@ module ure_top_packer (
   logic         pending_live;
 
   // a purge of the frame also drops its waiting abort
-  assign pending_live = pending_valid && !(purge_valid && (pending_stream == purge_stream));
+  assign pending_live = pending_valid && !kept_purged;
 
   always_comb begin
     logic is_head;
@@ -317,6 +373,7 @@ module ure_top_packer (
     push_abort = 1'b0;
     push_held = 1'b0;
     mark_end = 1'b0;
+    mark_older = 1'b0;
     mark_abort = 1'b0;
     release_held = 1'b0;
     kill_held = 1'b0;
@@ -362,7 +419,11 @@ module ure_top_packer (
         acc_head_next = 1'b0;
       end
 
-      if (total == 5'd0 || (lane_count == 3'd0 && acc_stuck)) begin
+      if (kept_next_frame) begin
+        cut = 1'b1;
+        notify = !(word_start && (word_end || word_abort));
+        kill_held = 1'b1;
+      end else if (total == 5'd0 || (lane_count == 3'd0 && acc_stuck)) begin
         // no bytes to place: an end goes on the newest word of the frame
         if (word_end || word_abort) begin
           if (acc_to_out && acc_same && !acc_end) begin
@@ -374,6 +435,10 @@ module ure_top_packer (
           end else if (newest_takes_end) begin
             mark_end = 1'b1;
             mark_abort = word_abort;
+          end else if (older_takes_end && !room) begin
+            mark_end = 1'b1;
+            mark_abort = word_abort;
+            mark_older = 1'b1;
           end else if (room && !acc_to_out) begin
             push = 1'b1;
             push_count = 5'd0;
@@ -391,7 +456,13 @@ module ure_top_packer (
             acc_end_next = 1'b1;
             acc_abort_next = word_abort;
           end else begin
+            // the frame's end finds no room, so it ends with a kept abort
             cut = 1'b1;
+            if (!pending_live || pending_clear) begin
+              pending_set = 1'b1;
+            end else if (pending_stream != word_stream) begin
+              abort_lost = 1'b1;
+            end
           end
         end
       end else if (acc_stuck || (stream_change && !room) || (full_word && (rest != 5'd0) && !room)) begin
@@ -420,8 +491,12 @@ module ure_top_packer (
           end else if (newest_takes_end) begin
             mark_end = 1'b1;
             mark_abort = 1'b1;
-          end else if (!pending_live) begin
-            // no word of the frame is left here: its abort waits for room
+          end else if (older_takes_end) begin
+            mark_end = 1'b1;
+            mark_abort = 1'b1;
+            mark_older = 1'b1;
+          end else if (!pending_live || pending_clear) begin
+            // no word of the frame is left here: its abort waits for the arbiter
             pending_set = 1'b1;
           end else if (pending_stream != word_stream) begin
             abort_lost = 1'b1;
@@ -489,22 +564,11 @@ module ure_top_packer (
       end
     end
 
-    // a waiting abort goes into an empty accumulator when no word arrives
-    pending_clear = 1'b0;
-    if (pending_valid && !purge_valid && !word_valid && !acc_live_closed && (acc_live_count == 5'd0) && !acc_live_head) begin
-      pending_clear = 1'b1;
-      acc_write = 1'b1;
-      acc_fresh = 1'b1;
-      acc_count_next = 5'd0;
-      acc_stream_next = pending_stream;
-      acc_start_next = 1'b0;
-      acc_head_next = 1'b0;
-      acc_closed_next = 1'b1;
-      acc_end_next = 1'b1;
-      acc_abort_next = 1'b1;
-    end
   end
 
+  // the kept abort leaves when the arbiter takes it
+  assign pending_clear = take_kept;
+
   assign cut_valid = cut;
   assign cut_notify = notify;
 
@@ -519,13 +583,33 @@ module ure_top_packer (
   assign acc_wait_live = acc_wait - 2'((acc_wait != 2'd0) && partner_out_leave);
   assign fresh_live = partner_older - 2'((partner_older != 2'd0) && partner_out_leave);
 
+  // a word of the stream whose abort the partner keeps goes after that abort
+  logic fresh_behind;
+  logic acc_behind_live;
+  logic acc_behind_next;
+  logic push_behind;
+
+  assign fresh_behind = partner_kept_valid && !partner_kept_leave && (partner_kept_stream == word_stream);
+  assign acc_behind_live = acc_behind && !partner_kept_leave;
+
+  // the kept abort follows the partner's words of its frame, all of which
+  // were there when it was cut
+  logic [1:0] pending_wait_live;
+  assign pending_wait_live = pending_wait - 2'((pending_wait != 2'd0) && partner_out_leave);
+
+  assign kept_valid = pending_valid;
+  assign kept_stream = pending_stream;
+  assign kept_leave = pending_valid && !(pending_live && !pending_clear);
+
   // A held head counts the partner again when it is released. The frame
   // before it on the stream has ended by then, so its tail is all in the
   // partner's queue or closed accumulator, while at the head's first byte it
   // may still have been arriving.
   assign head_release = release_held && acc_live_head && acc_same;
   assign acc_wait_next = (acc_fresh || head_release) ? fresh_live : acc_wait_live;
+  assign acc_behind_next = (acc_fresh || head_release) ? fresh_behind : acc_behind_live;
   assign push_wait = (push_inherit && !head_release) ? acc_wait_live : fresh_live;
+  assign push_behind = (push_inherit && !head_release) ? acc_behind_live : fresh_behind;
 
   // queue entries
   logic [1:0] entry_valid_next;
@@ -559,6 +643,7 @@ module ure_top_packer (
       acc_abort <= 1'b0;
       acc_dead <= 1'b0;
       acc_wait <= 2'd0;
+      acc_behind <= 1'b0;
       entry_valid <= 2'b00;
       queue_head <= 1'b0;
       pending_valid <= 1'b0;
@@ -571,6 +656,7 @@ module ure_top_packer (
       acc_abort <= acc_abort_next;
       acc_dead <= purge_acc && !acc_to_out && !acc_fresh;
       acc_wait <= acc_wait_next;
+      acc_behind <= acc_behind_next;
       entry_valid <= entry_valid_next;
       queue_head <= live_head;
       pending_valid <= (pending_live && !pending_clear) || pending_set;
@@ -582,6 +668,9 @@ module ure_top_packer (
     acc_stream <= acc_stream_next;
     if (pending_set) begin
       pending_stream <= word_stream;
+      pending_wait <= fresh_live;
+    end else begin
+      pending_wait <= pending_wait_live;
     end
   end
 
@@ -598,10 +687,12 @@ module ure_top_packer (
         entry_held[e] <= 1'b0;
         entry_dead[e] <= 1'b0;
         entry_wait[e] <= 2'd0;
+        entry_behind[e] <= 1'b0;
       end else if (entry_load[e]) begin
         entry_held[e] <= push_held;
         entry_dead[e] <= push_from_acc && purge_acc;
         entry_wait[e] <= push_wait;
+        entry_behind[e] <= push_behind;
       end else begin
         if (release_held && match) begin
           entry_held[e] <= 1'b0;
@@ -611,8 +702,10 @@ module ure_top_packer (
         end
         if (release_held && match && entry_held[e]) begin
           entry_wait[e] <= fresh_live;
+          entry_behind[e] <= fresh_behind;
         end else begin
           entry_wait[e] <= entry_wait[e] - 2'((entry_wait[e] != 2'd0) && partner_out_leave);
+          entry_behind[e] <= entry_behind[e] && !partner_kept_leave;
         end
       end
     end
@@ -625,7 +718,7 @@ module ure_top_packer (
         entry_start[e] <= push_start;
         entry_end[e] <= push_end;
         entry_abort[e] <= push_abort;
-      end else if (mark_end && live && (newest == 1'(e))) begin
+      end else if (mark_end && live && ((mark_older ? live_head : newest) == 1'(e))) begin
         entry_end[e] <= 1'b1;
         entry_abort[e] <= mark_abort;
       end
diff --git a/rtl/ure_top_pair.sv b/rtl/ure_top_pair.sv
index e77dc24..4afcbd1 100644
--- a/rtl/ure_top_pair.sv
+++ b/rtl/ure_top_pair.sv
@@ -23,6 +23,10 @@ module ure_top_pair (
   output logic [1:0]   urgent,
   output logic [1:0]   critical,
   input  logic [1:0]   take,
+  output logic [1:0]   kept_request,
+  output logic [1:0]   kept_purging,
+  output logic [17:0]  kept_stream,
+  input  logic [1:0]   take_kept,
   output logic [255:0] out_data,
   output logic [9:0]   out_count,
   output logic [17:0]  out_stream,
@@ -95,6 +99,10 @@ module ure_top_pair (
 
   // packers
   logic [1:0]  order_out_valid;
+  logic [17:0] order_out_stream;
+  logic [1:0]  kept_valid;
+  logic [1:0]  kept_leave;
+  logic [1:0]  start_ahead;
   logic [1:0]  order_second_valid;
   logic [17:0] order_second_stream;
   logic [1:0]  acc_counted;
@@ -127,28 +135,40 @@ module ure_top_pair (
       .purge_valid           (purge_valid),
       .purge_stream          (purge_stream),
       .purge_found_start     (found_start[leg]),
+      .purge_start_ahead     (start_ahead[leg]),
+      .partner_purge_start_ahead (start_ahead[1-leg]),
       .purge_found_end       (found_end[leg]),
       .partner_out_valid     (order_out_valid[1-leg]),
-      .partner_out_stream    (out_stream[9*(1-leg) +: 9]),
+      .partner_out_stream    (order_out_stream[9*(1-leg) +: 9]),
       .partner_second_valid  (order_second_valid[1-leg]),
       .partner_second_stream (order_second_stream[9*(1-leg) +: 9]),
       .partner_acc_counted   (acc_counted[1-leg]),
       .partner_acc_stream    (acc_stream[9*(1-leg) +: 9]),
       .partner_queue_count   (queue_count[2*(1-leg) +: 2]),
       .partner_out_leave     (out_leave[1-leg]),
+      .partner_kept_valid    (kept_valid[1-leg]),
+      .partner_kept_stream   (kept_stream[9*(1-leg) +: 9]),
+      .partner_kept_leave    (kept_leave[1-leg]),
       .order_out_valid       (order_out_valid[leg]),
+      .order_out_stream      (order_out_stream[9*leg +: 9]),
       .order_second_valid    (order_second_valid[leg]),
       .order_second_stream   (order_second_stream[9*leg +: 9]),
       .acc_counted           (acc_counted[leg]),
       .acc_stream            (acc_stream[9*leg +: 9]),
       .queue_count           (queue_count[2*leg +: 2]),
       .out_leave             (out_leave[leg]),
+      .kept_valid            (kept_valid[leg]),
+      .kept_stream           (kept_stream[9*leg +: 9]),
+      .kept_leave            (kept_leave[leg]),
       .request               (request[leg]),
       .purging               (purging[leg]),
       .urgent                (own_urgent[leg]),
       .critical              (own_critical[leg]),
       .waiting               (waiting[leg]),
       .take                  (take[leg]),
+      .kept_request          (kept_request[leg]),
+      .kept_purging          (kept_purging[leg]),
+      .take_kept             (take_kept[leg]),
       .out_valid             (out_valid[leg]),
       .out_data              (out_data[128*leg +: 128]),
       .out_count             (out_count[5*leg +: 5]),
