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

  // the FIFO uses rows 0 to 127 of its SRAMs; it only absorbs pbm_ready stalls,
  // since the arbiter and not the FIFO limits the rate of offset legs
  localparam int DEPTH = 128;
  localparam int RESERVE = 16;

  // side entry: {stream[11:0], start, end, abort, full}
  localparam int SIDE_WIDTH = 16;

  logic [7:0] fifo_count;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       fifo_empty;
  logic       normal_room;

  assign fifo_empty = (fifo_count == 8'd0);
  assign normal_room = (fifo_count < 8'(DEPTH - RESERVE));

  // read pipeline: macro output, read register, east register
  logic         macro_valid;
  logic         read_valid;
  logic         east_free;
  logic         read_to_east;
  logic         read_free;
  logic         macro_to_read;
  logic         read_issue_held;
  logic         read_issue;
  logic         pipeline_empty;
  logic         bypass_open;

  // pbm_ready comes late, so each decision is also prepared for a held east
  // word and pbm_ready only chooses
  assign east_free = !pbm_valid || pbm_ready;
  assign read_to_east = read_valid && east_free;
  assign read_free = !read_valid || east_free;
  assign macro_to_read = macro_valid && read_free;
  assign read_issue_held = !fifo_empty && (!macro_valid || !read_valid);
  assign read_issue = east_free ? !fifo_empty : read_issue_held;
  assign pipeline_empty = fifo_empty && !macro_valid && !read_valid;
  assign bypass_open = pipeline_empty && east_free;

  // the arbiter grants one cycle ahead, so that the take that packers see
  // comes from a register; a granted word is written in the next cycle, when
  // at most one more row has been filled
  logic [15:0] eligible;
  logic        grant_valid;
  logic [3:0]  grant_port;
  logic [15:0] grant_onehot;
  logic        granted;

  // a packer purging the granted word drops it on its own
  assign take = grant_onehot;
  assign granted = grant_valid && !purging[grant_port];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      eligible[p] = request[p] && !purging[p] && !grant_onehot[p] && !hold_grants[p / 4]
                    && (word_start[p] || (fifo_count < 8'(DEPTH - 1)));
    end
  end

  // round robin, first among packers whose accumulator needs the output
  // word now, then among those close to it, so that a port does not cut its
  // own frame while it waits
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

  always_comb begin
    select_valid = 1'b0;
    select_port = 4'd0;
    for (int k = 16; k >= 1; k--) begin
      logic [3:0] candidate;
      candidate = last_grant + 4'(k);
      if (competing[candidate]) begin
        select_valid = 1'b1;
        select_port = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_onehot <= 16'd0;
      last_grant <= 4'd15;
    end else begin
      grant_valid <= select_valid;
      grant_onehot <= select_valid ? (16'd1 << select_port) : 16'd0;
      if (select_valid) begin
        last_grant <= select_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_port <= select_port;
  end

  // granted word
  logic [127:0] grant_data;
  logic [4:0]   grant_count;
  logic [8:0]   grant_stream;
  logic         grant_start;
  logic         grant_end;
  logic         grant_abort;

  always_comb begin
    grant_data = '0;
    grant_count = '0;
    grant_stream = '0;
    grant_start = 1'b0;
    grant_end = 1'b0;
    grant_abort = 1'b0;
    for (int p = 0; p < 16; p++) begin
      grant_data = grant_data | ({128{grant_onehot[p]}} & word_data[128*p +: 128]);
      grant_count = grant_count | ({5{grant_onehot[p]}} & word_count[5*p +: 5]);
      grant_stream = grant_stream | ({9{grant_onehot[p]}} & word_stream[9*p +: 9]);
      grant_start = grant_start | (grant_onehot[p] & word_start[p]);
      grant_end = grant_end | (grant_onehot[p] & word_end[p]);
      grant_abort = grant_abort | (grant_onehot[p] & word_abort[p]);
    end
  end

  // what becomes of it
  logic        reserve_mode;
  logic        row_write;
  logic        store_word;
  logic        write_word;
  logic        bypass_word;
  logic        sent_end;
  logic        sent_abort;
  logic [4:0]  sent_count;

  assign reserve_mode = !normal_room;
  // Every granted word is written at the write pointer, so that the rows'
  // and macros' write enables come from registers. Only the pointer follows
  // the purge, reserve and bypass decisions, and a row that is not kept is
  // written again by the next word. That row is free unless the FIFO is
  // full. The bypass needs an empty FIFO, so it never meets the reserve.
  assign row_write = grant_valid && (fifo_count != 8'(DEPTH));
  assign store_word = granted && (!reserve_mode || !grant_start);
  assign bypass_word = granted && bypass_open;
  assign write_word = store_word && !bypass_open;
  assign sent_end = grant_end || reserve_mode;
  assign sent_abort = grant_abort || (reserve_mode && !grant_end);
  assign sent_count = (reserve_mode && !grant_end) ? 5'd0 : grant_count;

  // a frame cut here has its later words purged and the engine told
  assign cut_valid = granted && reserve_mode && !grant_end;
  assign cut_port = grant_port;
  assign cut_stream = grant_stream;

  assign event_delivered = store_word && sent_end && !sent_abort;
  assign event_aborted = store_word && sent_end && sent_abort;
  assign event_fifo_full_abort = granted && reserve_mode && !(grant_end && !grant_start);

  logic [11:0] grant_full_stream;
  assign grant_full_stream = {grant_port[3:1], grant_stream};

  // FIFO rows: a short word keeps its byte count in lane 15
  logic                  full_word;
  logic [127:0]          row_data;
  logic [SIDE_WIDTH-1:0] row_side;

  assign full_word = sent_count[4];
  assign row_data = {full_word ? grant_data[127:120] : {4'd0, sent_count[3:0]}, grant_data[119:0]};
  assign row_side = {grant_full_stream, grant_start, sent_end, sent_abort, full_word};

  logic [127:0] macro_data;

  for (genvar i = 0; i < 4; i++) begin : g_macro
    ure_sram_tp_256x32 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (row_write),
      .write_address ({1'b0, write_pointer}),
      .write_data    (row_data[32*i +: 32]),
      .read_enable   (read_issue),
      .read_address  ({1'b0, read_pointer}),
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
    case ({store_word, read_issue_held})
      2'b10:   count_held = count_up;
      2'b01:   count_held = count_down;
      default: count_held = fifo_count;
    endcase
    case ({store_word && !pipeline_empty, !fifo_empty})
      2'b10:   count_free = count_up;
      2'b01:   count_free = count_down;
      default: count_free = fifo_count;
    endcase
    count_not_ready = pbm_valid ? count_held : count_free;
    count_next = pbm_ready ? count_free : count_not_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      fifo_count <= count_next;
      if (write_word) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      macro_valid <= read_issue || (macro_valid && !macro_to_read);
      read_valid <= macro_to_read || (read_valid && !read_to_east);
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

  // east register
  logic       east_load;
  logic [4:0] read_count;
  logic [4:0] east_count;
  logic [4:0] pbm_count;

  // the source is known from registers, and the east handshake only loads
  assign east_load = read_to_east || bypass_word;
  assign read_count = read_side[0] ? 5'd16 : {1'b0, read_data[123:120]};
  assign east_count = read_valid ? read_count : sent_count;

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
      pbm_stream <= read_side[15:4];
      pbm_start <= read_side[3];
      pbm_end <= read_side[2];
      pbm_abort <= read_side[1];
    end else begin
      pbm_count <= east_count;
      pbm_stream <= grant_full_stream;
      pbm_start <= grant_start;
      pbm_end <= sent_end;
      pbm_abort <= sent_abort;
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
  always_ff @(posedge clk) begin
    if (rst_n && write_word && !row_write) begin
      $error("output FIFO: a kept word found no free row");
    end
    if (rst_n && east_load && pbm_valid && !pbm_ready) begin
      $error("output FIFO: the east word changed while pbm_ready was low");
    end
  end
  // synthesis translate_on

endmodule
