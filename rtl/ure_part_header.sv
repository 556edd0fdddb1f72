module ure_part_header (
  input  logic        clk,
  input  logic        rst_n,

  // ingress words from the round robin
  input  logic        in_valid,
  input  logic [1:0]  in_port,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_last_lane,
  input  logic [3:0]  in_start,
  input  logic [3:0]  in_end,
  input  logic        in_fault,

  // delineated words: payload lanes of at most one fragment
  output logic        out_valid,
  output logic [1:0]  out_port,
  output logic [31:0] out_data,
  output logic [1:0]  out_first_lane,
  output logic [1:0]  out_last_lane,
  output logic        out_payload,
  output logic        out_frag_first,
  output logic        out_frag_last,
  output logic        out_cut,
  output logic        out_fault,
  output logic [11:0] out_port_id,
  output logic        out_frame_last,

  output logic [3:0]  event_hec_corrected,
  output logic [3:0]  event_hec_uncorrectable,
  output logic [3:0]  event_truncated
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] HEADER = 2'd1;
  localparam logic [1:0] PAYLOAD = 2'd2;

  // per-port delineation state, written once per word in the third cycle
  logic [1:0]  mode [4];
  logic [2:0]  header_count [4];
  logic [7:0]  header_bytes [4][4];
  logic [11:0] remaining [4];
  logic        started [4];
  logic [11:0] frag_port_id [4];
  logic        frag_frame_last [4];

  // First cycle: header assembly and syndrome. The header is assembled on
  // every word as if it continued from lane 0; the third cycle uses the
  // decode only where its lane walk completes a header, which is exactly
  // that case.
  logic [2:0]  collected;
  logic [7:0]  assembled [5];
  logic [39:0] header;
  logic [11:0] syndrome;
  logic        parity;

  assign collected = header_count[in_port];

  always_comb begin
    for (int position = 0; position < 5; position++) begin
      if (3'(position) < collected) begin
        assembled[position] = header_bytes[in_port][position[1:0]];
      end else begin
        assembled[position] = in_data[8 * (position - int'(collected)) +: 8];
      end
    end
    header = {assembled[0], assembled[1], assembled[2], assembled[3], assembled[4]}
           ^ ure_pkg::GEM_HEADER_XOR;
  end

  logic [26:0] corrected_fields;
  logic        corrected;
  logic        uncorrectable;
  logic [11:0] check_syndrome;
  logic        check_parity;
  logic [26:0] check_fields;

  ure_part_hec u_hec (
    .header           (header),
    .syndrome         (syndrome),
    .parity           (parity),
    .check_syndrome   (check_syndrome),
    .check_parity     (check_parity),
    .check_fields     (check_fields),
    .corrected_fields (corrected_fields),
    .corrected        (corrected),
    .uncorrectable    (uncorrectable)
  );

  logic        first_valid;
  logic [1:0]  first_port;
  logic [31:0] first_data;
  logic [1:0]  first_last_lane;
  logic [3:0]  first_start;
  logic [3:0]  first_end;
  logic        first_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_port <= '0;
      first_data <= '0;
      first_last_lane <= '0;
      first_start <= '0;
      first_end <= '0;
      first_fault <= 1'b0;
      check_syndrome <= '0;
      check_parity <= 1'b0;
      check_fields <= '0;
    end else begin
      first_valid <= in_valid;
      first_port <= in_port;
      first_data <= in_data;
      first_last_lane <= in_last_lane;
      first_start <= in_start;
      first_end <= in_end;
      first_fault <= in_fault;
      check_syndrome <= syndrome;
      check_parity <= parity;
      check_fields <= header[39:13];
    end
  end

  // second cycle: error decode
  logic        second_valid;
  logic [1:0]  second_port;
  logic [31:0] second_data;
  logic [1:0]  second_last_lane;
  logic [3:0]  second_start;
  logic [3:0]  second_end;
  logic        second_fault;
  logic [11:0] second_length;
  logic [11:0] second_port_id;
  logic        second_frame_last;
  logic        second_corrected;
  logic        second_uncorrectable;

  // The third cycle takes its port's state from a copy made here, a cycle
  // early. No other word of the port writes the state in between.
  logic [1:0]  snapshot_mode;
  logic [2:0]  snapshot_count;
  logic [7:0]  snapshot_bytes [4];
  logic        snapshot_started;
  logic [11:0] snapshot_port_id;
  logic        snapshot_frame_last;
  logic [4:0]  remaining_is;
  logic [11:0] remaining_less [5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_mode <= HUNT;
      snapshot_count <= '0;
      snapshot_bytes <= '{default: '0};
      snapshot_started <= 1'b0;
      snapshot_port_id <= '0;
      snapshot_frame_last <= 1'b0;
      remaining_is <= '0;
      remaining_less <= '{default: '0};
    end else begin
      snapshot_mode <= mode[first_port];
      snapshot_count <= header_count[first_port];
      snapshot_bytes <= header_bytes[first_port];
      snapshot_started <= started[first_port];
      snapshot_port_id <= frag_port_id[first_port];
      snapshot_frame_last <= frag_frame_last[first_port];
      for (int lanes = 0; lanes < 5; lanes++) begin
        remaining_is[lanes] <= remaining[first_port] == 12'(lanes);
        remaining_less[lanes] <= remaining[first_port] - 12'(lanes);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_port <= '0;
      second_data <= '0;
      second_last_lane <= '0;
      second_start <= '0;
      second_end <= '0;
      second_fault <= 1'b0;
      second_length <= '0;
      second_port_id <= '0;
      second_frame_last <= 1'b0;
      second_corrected <= 1'b0;
      second_uncorrectable <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_port <= first_port;
      second_data <= first_data;
      second_last_lane <= first_last_lane;
      second_start <= first_start;
      second_end <= first_end;
      second_fault <= first_fault;
      second_length <= corrected_fields[26:15];
      second_port_id <= corrected_fields[14:3];
      second_frame_last <= corrected_fields[0];
      second_corrected <= corrected;
      second_uncorrectable <= uncorrectable;
    end
  end

  // third cycle: lane by lane delineation with the corrected header
  logic [11:0] length;
  logic [11:0] port_id;
  logic        frame_last;

  assign length = second_length;
  assign port_id = second_port_id;
  assign frame_last = second_frame_last;

  logic [1:0]  next_mode;
  logic [2:0]  next_count;
  logic [7:0]  next_bytes [4];
  logic [11:0] next_remaining;
  logic        next_started;
  logic [11:0] next_port_id;
  logic        next_frame_last;
  logic        from_length;
  logic [2:0]  used;
  logic [3:0]  length_is;
  logic [11:0] length_less [4];
  logic        payload_seen;
  logic [1:0]  payload_first;
  logic [1:0]  payload_last;
  logic        frag_first;
  logic        frag_last;
  logic        cut;
  logic        truncated;
  logic        hec_corrected;
  logic        hec_uncorrectable;

  // payload counts for every lane position, ahead of the walk
  always_comb begin
    for (int lanes = 0; lanes < 4; lanes++) begin
      length_is[lanes] = length == 12'(lanes);
      length_less[lanes] = length - 12'(lanes);
    end
  end

  always_comb begin
    next_mode = snapshot_mode;
    next_count = snapshot_count;
    next_bytes = snapshot_bytes;
    next_started = snapshot_started;
    next_port_id = snapshot_port_id;
    next_frame_last = snapshot_frame_last;
    from_length = 1'b0;
    used = 3'd0;
    payload_seen = 1'b0;
    payload_first = 2'd0;
    payload_last = 2'd0;
    frag_first = 1'b0;
    frag_last = 1'b0;
    cut = 1'b0;
    truncated = 1'b0;
    hec_corrected = 1'b0;
    hec_uncorrectable = 1'b0;

    // A fragment cut after its header and before its first payload byte is
    // also marked first, so that the context stage finds its frame by the
    // Port-ID. A burst mark then sends a word without payload.
    if (second_fault) begin
      truncated = (next_mode == PAYLOAD) | ((next_mode == HEADER) & (next_count != 3'd0));
      cut = next_mode == PAYLOAD;
      frag_first = (next_mode == PAYLOAD) & ~next_started;
      next_mode = HUNT;
      next_count = 3'd0;
      next_started = 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (2'(lane) <= second_last_lane) begin
          // a burst start opens a header wherever the previous burst stood
          if (second_start[lane]) begin
            if (next_mode == PAYLOAD) begin
              truncated = 1'b1;
              cut = 1'b1;
              frag_first = frag_first | ~next_started;
            end
            if (next_mode == HEADER && next_count != 3'd0) begin
              truncated = 1'b1;
            end
            next_mode = HEADER;
            next_count = 3'd0;
            next_started = 1'b0;
          end

          if (next_mode == HEADER) begin
            if (next_count == 3'd4) begin
              next_count = 3'd0;
              if (second_uncorrectable) begin
                hec_uncorrectable = 1'b1;
                next_mode = HUNT;
              end else begin
                hec_corrected = second_corrected;
                if (length != '0) begin
                  next_mode = PAYLOAD;
                  from_length = 1'b1;
                  used = 3'd0;
                  next_port_id = port_id;
                  next_frame_last = frame_last;
                  next_started = 1'b0;
                end
              end
            end else begin
              next_bytes[next_count[1:0]] = second_data[8 * lane +: 8];
              next_count = next_count + 3'd1;
            end
          end else if (next_mode == PAYLOAD) begin
            if (!payload_seen) begin
              payload_first = 2'(lane);
            end
            payload_seen = 1'b1;
            payload_last = 2'(lane);
            frag_first = frag_first | ~next_started;
            next_started = 1'b1;
            used = used + 3'd1;
            if (from_length ? length_is[used[1:0]] : remaining_is[used]) begin
              frag_last = 1'b1;
              next_mode = HEADER;
              next_count = 3'd0;
              next_started = 1'b0;
            end
          end

          if (second_end[lane]) begin
            if (next_mode == PAYLOAD) begin
              truncated = 1'b1;
              cut = 1'b1;
              frag_first = frag_first | ~next_started;
            end
            if (next_mode == HEADER && next_count != 3'd0) begin
              truncated = 1'b1;
            end
            next_mode = HUNT;
            next_count = 3'd0;
            next_started = 1'b0;
          end
        end
      end
    end

    next_remaining = from_length ? length_less[used[1:0]] : remaining_less[used];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        mode[port] <= HUNT;
        header_count[port] <= '0;
        header_bytes[port] <= '{default: '0};
        remaining[port] <= '0;
        started[port] <= 1'b0;
        frag_port_id[port] <= '0;
        frag_frame_last[port] <= 1'b0;
      end
    end else if (second_valid) begin
      mode[second_port] <= next_mode;
      header_count[second_port] <= next_count;
      header_bytes[second_port] <= next_bytes;
      remaining[second_port] <= next_remaining;
      started[second_port] <= next_started;
      frag_port_id[second_port] <= next_port_id;
      frag_frame_last[second_port] <= next_frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_port <= '0;
      out_data <= '0;
      out_first_lane <= '0;
      out_last_lane <= '0;
      out_payload <= 1'b0;
      out_frag_first <= 1'b0;
      out_frag_last <= 1'b0;
      out_cut <= 1'b0;
      out_fault <= 1'b0;
      out_port_id <= '0;
      out_frame_last <= 1'b0;
      event_hec_corrected <= '0;
      event_hec_uncorrectable <= '0;
      event_truncated <= '0;
    end else begin
      out_valid <= second_valid & (payload_seen | cut | second_fault);
      out_port <= second_port;
      out_data <= second_data;
      out_first_lane <= payload_first;
      out_last_lane <= payload_last;
      out_payload <= payload_seen;
      out_frag_first <= frag_first;
      out_frag_last <= frag_last;
      out_cut <= cut;
      out_fault <= second_fault;
      out_port_id <= next_port_id;
      out_frame_last <= next_frame_last;
      event_hec_corrected <= {3'd0, second_valid & hec_corrected} << second_port;
      event_hec_uncorrectable <= {3'd0, second_valid & hec_uncorrectable} << second_port;
      event_truncated <= {3'd0, second_valid & truncated} << second_port;
    end
  end

endmodule
