module ure_part_check (
  input  logic        clk,
  input  logic        rst_n,

  // delineated words from the header stage
  input  logic        word_valid,
  input  logic [1:0]  word_port,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_first_lane,
  input  logic [1:0]  word_last_lane,
  input  logic        word_payload,
  input  logic        word_frag_first,
  input  logic        word_frag_last,
  input  logic        word_cut,
  input  logic        word_fault,
  input  logic        word_frame_last,
  input  logic [3:0]  port_enable,

  // context of the word in the first cycle
  input  logic [7:0]  context_index,
  input  logic        context_window_hit,
  input  logic [57:0] context_own_state,
  input  logic        context_own_open,
  input  logic        context_hold,
  input  logic [31:0] context_partner_crc,
  input  logic [13:0] context_partner_count,
  input  logic        context_partner_valid,

  // running state, write-back posts and faults to the context stage
  output logic [57:0] running_state [4],
  output logic        post_valid,
  output logic [1:0]  post_port,
  output logic [7:0]  post_index,
  output logic        fault_valid,
  output logic [1:0]  fault_port,

  // fragment words to the output skid
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [ure_pkg::DESC_WIDTH-1:0] out_desc,

  output logic [3:0]  event_window_miss,
  output logic [3:0]  event_fcs_error
);

  import ure_pkg::*;

  // running state fields
  localparam int TAG_LSB = 55;
  localparam int VLAN = 54;
  localparam int LAST_BYTE_LSB = 46;
  localparam int COUNT_LSB = 32;

  localparam logic [1:0] TAG_SEARCH = 2'd0;
  localparam logic [1:0] TAG_FOUND = 2'd1;
  localparam logic [1:0] TAG_DONE = 2'd2;
  localparam logic [1:0] TAG_ABSENT = 2'd3;

  localparam logic [57:0] FRESH_STATE = {1'b1, TAG_SEARCH, 1'b0, 8'd0, 14'd0, 32'hFFFFFFFF};
  localparam logic [57:0] CLOSED_STATE = '0;
  // a frame cut short stays open with a count of zero, and its later
  // fragments are dropped up to the one that ends it
  localparam logic [57:0] DROPPING_STATE = {1'b1, 57'd0};

  // delay to meet the context read
  logic        access_valid;
  logic [1:0]  access_port;
  logic [31:0] access_data;
  logic [1:0]  access_first_lane;
  logic [1:0]  access_last_lane;
  logic        access_payload;
  logic        access_frag_first;
  logic        access_frag_last;
  logic        access_cut;
  logic        access_fault;
  logic        access_frame_last;

  logic        check_valid;
  logic [1:0]  check_port;
  logic [31:0] check_data;
  logic [1:0]  check_first_lane;
  logic [1:0]  check_last_lane;
  logic        check_payload;
  logic        check_frag_first;
  logic        check_frag_last;
  logic        check_cut;
  logic        check_fault;
  logic        check_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_port <= '0;
      access_data <= '0;
      access_first_lane <= '0;
      access_last_lane <= '0;
      access_payload <= 1'b0;
      access_frag_first <= 1'b0;
      access_frag_last <= 1'b0;
      access_cut <= 1'b0;
      access_fault <= 1'b0;
      access_frame_last <= 1'b0;
      check_valid <= 1'b0;
      check_port <= '0;
      check_data <= '0;
      check_first_lane <= '0;
      check_last_lane <= '0;
      check_payload <= 1'b0;
      check_frag_first <= 1'b0;
      check_frag_last <= 1'b0;
      check_cut <= 1'b0;
      check_fault <= 1'b0;
      check_frame_last <= 1'b0;
    end else begin
      access_valid <= word_valid;
      access_port <= word_port;
      access_data <= word_data;
      access_first_lane <= word_first_lane;
      access_last_lane <= word_last_lane;
      access_payload <= word_payload;
      access_frag_first <= word_frag_first;
      access_frag_last <= word_frag_last;
      access_cut <= word_cut;
      access_fault <= word_fault;
      access_frame_last <= word_frame_last;
      check_valid <= access_valid;
      check_port <= access_port;
      check_data <= access_data;
      check_first_lane <= access_first_lane;
      check_last_lane <= access_last_lane;
      check_payload <= access_payload;
      check_frag_first <= access_frag_first;
      check_frag_last <= access_frag_last;
      check_cut <= access_cut;
      check_fault <= access_fault;
      check_frame_last <= access_frame_last;
    end
  end

  // per-port fragment state, written in the second cycle
  logic [7:0] frag_index [4];
  logic [3:0] frag_discard;
  logic [3:0] frag_bad;

  // first cycle: context selection and the first two bytes of CRC
  logic [57:0] base_state;
  logic [7:0]  base_index;
  logic        base_discard;
  logic        base_bad;
  logic        base_new_frame;
  logic [2:0]  byte_count;
  logic [31:0] aligned;
  logic [3:0]  lane_mask;
  logic [31:0] crc_middle;
  logic [13:0] base_count;
  logic [14:0] base_sum;
  logic [3:0]  at_13;
  logic [3:0]  at_17;
  logic [3:0]  at_21;

  always_comb begin
    if (check_frag_first) begin
      base_discard = ~context_window_hit | context_hold;
      base_new_frame = ~context_own_open;
      base_bad = context_own_open & (context_own_state[COUNT_LSB +: 14] == '0);
      base_state = context_own_open ? context_own_state : FRESH_STATE;
      base_index = context_index;
    end else begin
      base_discard = frag_discard[check_port];
      base_new_frame = 1'b0;
      base_bad = frag_bad[check_port];
      base_state = running_state[check_port];
      base_index = frag_index[check_port];
    end

    byte_count = check_payload ? 3'(check_last_lane - check_first_lane) + 3'd1 : 3'd0;
    aligned = check_data >> (8 * check_first_lane);
    lane_mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_mask[lane] = check_payload && 2'(lane) >= check_first_lane && 2'(lane) <= check_last_lane;
    end

    // frame offsets of the R-TAG's decision bytes in this word
    base_count = base_state[COUNT_LSB +: 14];
    base_sum = {1'b0, base_count} + 15'(byte_count);
    for (int position = 0; position < 4; position++) begin
      at_13[position] = 3'(position) < byte_count && base_count == 14'(13 - position);
      at_17[position] = 3'(position) < byte_count && base_count == 14'(17 - position);
      at_21[position] = 3'(position) < byte_count && base_count == 14'(21 - position);
    end
  end

  ure_part_crc32 u_crc_first (
    .crc_in  (base_state[31:0]),
    .data    (aligned[15:0]),
    .bytes   ((byte_count > 3'd2) ? 2'd2 : byte_count[1:0]),
    .crc_out (crc_middle)
  );

  logic        post;

  logic        second_valid;
  logic [1:0]  second_port;
  logic [31:0] second_data;
  logic [31:0] second_aligned;
  logic [3:0]  second_lanes;
  logic [2:0]  second_bytes;
  logic [31:0] second_crc;
  logic [57:0] second_state;
  logic [7:0]  second_index;
  logic        second_discard;
  logic        second_bad;
  logic        second_new_frame;
  logic        second_frag_first;
  logic        second_frag_last;
  logic        second_cut;
  logic        second_fault;
  logic        second_frame_last;
  logic        second_window_miss;
  logic [31:0] second_partner_crc;
  logic [13:0] second_partner_count;
  logic        second_partner_valid;
  logic [14:0] second_sum;
  logic [3:0]  second_at_13;
  logic [3:0]  second_at_17;
  logic [3:0]  second_at_21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_port <= '0;
      second_data <= '0;
      second_aligned <= '0;
      second_lanes <= '0;
      second_bytes <= '0;
      second_crc <= '0;
      second_state <= '0;
      second_index <= '0;
      second_discard <= 1'b0;
      second_bad <= 1'b0;
      second_new_frame <= 1'b0;
      second_frag_first <= 1'b0;
      second_frag_last <= 1'b0;
      second_cut <= 1'b0;
      second_fault <= 1'b0;
      second_frame_last <= 1'b0;
      second_window_miss <= 1'b0;
      second_partner_crc <= '0;
      second_partner_count <= '0;
      second_partner_valid <= 1'b0;
      second_sum <= '0;
      second_at_13 <= '0;
      second_at_17 <= '0;
      second_at_21 <= '0;
    end else begin
      second_valid <= check_valid;
      second_port <= check_port;
      second_data <= check_data;
      second_aligned <= aligned;
      second_lanes <= lane_mask;
      second_bytes <= byte_count;
      second_crc <= crc_middle;
      second_state <= base_state;
      second_index <= base_index;
      second_discard <= base_discard;
      second_bad <= base_bad;
      second_new_frame <= base_new_frame;
      second_frag_first <= check_frag_first;
      second_frag_last <= check_frag_last;
      second_cut <= check_cut;
      second_fault <= check_fault;
      second_frame_last <= check_frame_last;
      second_window_miss <= check_valid & check_frag_first & ~context_window_hit;
      second_partner_crc <= check_frag_first ? context_partner_crc : '0;
      second_partner_count <= check_frag_first ? context_partner_count : '0;
      second_partner_valid <= check_frag_first & context_partner_valid
                            & ~(post && post_port == (check_port ^ 2'd1) && post_index == context_index);
      second_sum <= base_sum;
      second_at_13 <= at_13;
      second_at_17 <= at_17;
      second_at_21 <= at_21;
    end
  end

  // second cycle: last two bytes of CRC, FCS, R-TAG and count
  logic [31:0] crc_final;

  ure_part_crc32 u_crc_second (
    .crc_in  (second_crc),
    .data    (second_aligned[31:16]),
    .bytes   ((second_bytes > 3'd2) ? 2'(second_bytes - 3'd2) : 2'd0),
    .crc_out (crc_final)
  );

  logic [13:0] offset;
  logic [14:0] count_sum;
  logic        suppress;
  logic        oversize;
  logic        frag_end;
  logic        frame_end;
  logic        fcs_good;

  assign offset = second_state[COUNT_LSB +: 14];
  assign count_sum = second_sum;
  assign suppress = second_discard | second_bad;
  // the frame's 16,384th byte cuts it
  assign oversize = second_valid & ~second_fault & ~suppress & count_sum[14];
  assign frag_end = second_frag_last | second_cut;
  assign frame_end = second_frag_last & second_frame_last & ~suppress & ~oversize;
  assign fcs_good = crc_final == CRC32_RESIDUE;

  // R-TAG parse at offset 12, or at 16 after one VLAN tag
  logic [1:0]  tag_mode;
  logic        vlan;
  logic [7:0]  last_byte;
  logic [15:0] sequence_number;
  logic        sequence_valid;
  logic        untagged;

  always_comb begin
    tag_mode = second_state[TAG_LSB +: 2];
    vlan = second_state[VLAN];
    sequence_number = '0;
    sequence_valid = 1'b0;
    untagged = 1'b0;

    for (int position = 0; position < 4; position++) begin
      logic [15:0] pair;
      if (position == 0) begin
        pair = {second_state[LAST_BYTE_LSB +: 8], second_aligned[7:0]};
      end else begin
        pair = {second_aligned[8 * position - 8 +: 8], second_aligned[8 * position +: 8]};
      end

      if (second_at_13[position] && tag_mode == TAG_SEARCH) begin
        if (pair == VLAN_ETHERTYPE) begin
          vlan = 1'b1;
        end else if (pair == RTAG_ETHERTYPE) begin
          tag_mode = TAG_FOUND;
        end else begin
          tag_mode = TAG_ABSENT;
          untagged = 1'b1;
        end
      end
      if (second_at_17[position]) begin
        if (tag_mode == TAG_SEARCH && vlan) begin
          if (pair == RTAG_ETHERTYPE) begin
            tag_mode = TAG_FOUND;
          end else begin
            tag_mode = TAG_ABSENT;
            untagged = 1'b1;
          end
        end else if (tag_mode == TAG_FOUND && !vlan) begin
          sequence_number = pair;
          sequence_valid = 1'b1;
          tag_mode = TAG_DONE;
        end
      end
      if (second_at_21[position] && tag_mode == TAG_FOUND && vlan) begin
        sequence_number = pair;
        sequence_valid = 1'b1;
        tag_mode = TAG_DONE;
      end
    end

    // a frame that ends before its R-TAG is complete has none
    if (frame_end && (tag_mode == TAG_SEARCH || tag_mode == TAG_FOUND)) begin
      tag_mode = TAG_ABSENT;
      untagged = 1'b1;
    end

    case (second_bytes)
      3'd1:    last_byte = second_aligned[7:0];
      3'd2:    last_byte = second_aligned[15:8];
      3'd3:    last_byte = second_aligned[23:16];
      3'd4:    last_byte = second_aligned[31:24];
      default: last_byte = second_state[LAST_BYTE_LSB +: 8];
    endcase
  end

  // next running state
  logic [57:0] next_state;
  logic        update;

  always_comb begin
    if (frag_end && second_frame_last) begin
      next_state = CLOSED_STATE;
    end else if (suppress || second_cut || oversize) begin
      next_state = DROPPING_STATE;
    end else begin
      next_state = {1'b1, tag_mode, vlan, last_byte, count_sum[13:0], crc_final};
    end
  end

  assign update = second_valid & ~second_fault & ~second_discard
                & (~second_bad | frag_end);
  assign post = second_valid & ~second_fault & ~second_discard & frag_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < 4; port++) begin
        running_state[port] <= CLOSED_STATE;
        frag_index[port] <= '0;
      end
      frag_discard <= '0;
      frag_bad <= '0;
    end else begin
      if (update) begin
        running_state[second_port] <= next_state;
      end
      if (second_valid && second_frag_first) begin
        frag_index[second_port] <= second_index;
        frag_discard[second_port] <= second_discard;
        frag_bad[second_port] <= second_bad | oversize;
      end else if (oversize) begin
        frag_bad[second_port] <= 1'b1;
      end
    end
  end

  assign post_valid = post;
  assign post_port = second_port;
  assign post_index = second_index;
  assign fault_valid = second_valid & second_fault;
  assign fault_port = second_port;

  // fragment cut after its header in a frame that the top has not seen
  logic unseen;

  assign unseen = second_new_frame & (second_bytes == 3'd0);

  // descriptor
  // A disabled port's fault word only ends its contexts. The top sees none and
  // ends the port's open frames at its age limit.
  always_comb begin
    out_valid = second_valid & ((second_fault & port_enable[second_port])
                                | (~suppress & ~unseen & ((second_bytes != 3'd0) | second_cut)));
    out_data = second_data;
    out_desc = '0;
    out_desc[DESC_PORT_LSB +: 2] = second_port;
    out_desc[DESC_INDEX_LSB +: 8] = second_index;
    out_desc[DESC_LANES_LSB +: 4] = second_lanes;
    out_desc[DESC_OFFSET_LSB +: 14] = offset;
    out_desc[DESC_FRAME_START] = second_new_frame & ~unseen;
    out_desc[DESC_FRAME_END] = frame_end;
    out_desc[DESC_FRAG_START] = second_frag_first & ~second_fault;
    out_desc[DESC_FRAG_END] = ~suppress & ~unseen & (frag_end | oversize);
    out_desc[DESC_SEQ_LSB +: 16] = sequence_number;
    out_desc[DESC_SEQ_VALID] = sequence_valid;
    out_desc[DESC_UNTAGGED] = untagged;
    out_desc[DESC_FCS_GOOD] = frame_end & fcs_good;
    out_desc[DESC_FAULT] = second_fault;
    out_desc[DESC_ERROR] = ~suppress & ~unseen & (second_cut | oversize);
    out_desc[DESC_PARTNER_CRC_LSB +: 32] = second_partner_crc;
    out_desc[DESC_PARTNER_COUNT_LSB +: 14] = second_partner_count;
    out_desc[DESC_PARTNER_VALID] = second_partner_valid;
  end

  assign event_window_miss = {3'd0, second_window_miss} << second_port;
  assign event_fcs_error = {3'd0, second_valid & frame_end & ~fcs_good} << second_port;

endmodule
