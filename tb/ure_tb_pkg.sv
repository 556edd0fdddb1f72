package ure_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_PORT_ENABLE   = 12'h008;
  localparam logic [11:0] REG_PAIR_MODE     = 12'h00C;
  localparam logic [11:0] REG_ACTIVE_LEG    = 12'h010;
  localparam logic [11:0] REG_UNTAGGED      = 12'h014;
  localparam logic [11:0] REG_AGE_TICK      = 12'h018;
  localparam logic [11:0] REG_AGE_LIMIT     = 12'h01C;
  localparam logic [11:0] REG_HISTORY_CLEAR = 12'h020;
  localparam logic [11:0] REG_WINDOW_BASE   = 12'h040;
  localparam logic [11:0] REG_IRQ_STATUS    = 12'h080;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h084;
  localparam logic [11:0] REG_COUNTERS      = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5552_4501;
  localparam logic [31:0] AGE_TICK_RESET = 32'd155520;
  localparam logic [31:0] AGE_LIMIT_RESET = 32'h0000_0F0F;

  // counter numbers, offset 0x100 + 4n
  localparam int CNT_FRAMES_DELIVERED   = 0;
  localparam int CNT_FRAMES_ABORTED     = 1;
  localparam int CNT_DUPLICATES         = 2;
  localparam int CNT_ROGUE              = 3;
  localparam int CNT_FCS_ERRORS         = 4;
  localparam int CNT_HEC_CORRECTED      = 5;
  localparam int CNT_HEC_UNCORRECTABLE  = 6;
  localparam int CNT_WINDOW_MISS        = 7;
  localparam int CNT_TRUNCATED          = 8;
  localparam int CNT_OVERSIZE           = 9;
  localparam int CNT_AGE_EXPIRED        = 10;
  localparam int CNT_UNTAGGED_DISCARDED = 11;
  localparam int CNT_FIFO_FULL_ABORTS   = 12;
  localparam int CNT_LEG_FAULTS         = 13;
  localparam int CNT_TYPEB_SWITCHES     = 14;
  localparam int CNT_INGRESS_OVERFLOW   = 15;
  localparam int COUNTERS               = 16;

  localparam int IRQ_FIFO_FULL   = 0;
  localparam int IRQ_OVERFLOW    = 1;
  localparam int IRQ_LEG_FAULT   = 2;
  localparam int IRQ_TYPEB       = 3;
  localparam int IRQ_AGE         = 4;

  localparam int ETHERTYPE_PAYLOAD = 16'h88B5;
  localparam logic [11:0] HEC_POLY = 12'h539;

  function automatic string counter_name(int n);
    case (n)
      CNT_FRAMES_DELIVERED:   return "FRAMES_DELIVERED";
      CNT_FRAMES_ABORTED:     return "FRAMES_ABORTED";
      CNT_DUPLICATES:         return "DUPLICATES";
      CNT_ROGUE:              return "ROGUE";
      CNT_FCS_ERRORS:         return "FCS_ERRORS";
      CNT_HEC_CORRECTED:      return "HEC_CORRECTED";
      CNT_HEC_UNCORRECTABLE:  return "HEC_UNCORRECTABLE";
      CNT_WINDOW_MISS:        return "WINDOW_MISS";
      CNT_TRUNCATED:          return "TRUNCATED";
      CNT_OVERSIZE:           return "OVERSIZE";
      CNT_AGE_EXPIRED:        return "AGE_EXPIRED";
      CNT_UNTAGGED_DISCARDED: return "UNTAGGED_DISCARDED";
      CNT_FIFO_FULL_ABORTS:   return "FIFO_FULL_ABORTS";
      CNT_LEG_FAULTS:         return "LEG_FAULTS";
      CNT_TYPEB_SWITCHES:     return "TYPEB_SWITCHES";
      default:                return "INGRESS_OVERFLOW";
    endcase
  endfunction

  // ethernet crc, reflected, register starts at all ones
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  // bch(39,12) remainder over pli, port-id and pti, then even parity over all 40 bits
  function automatic logic [39:0] gem_header_plain(int pli, int port_id, int pti);
    logic [26:0] info;
    logic [11:0] remainder;
    logic feedback;
    logic [38:0] codeword;
    info = {pli[11:0], port_id[11:0], pti[2:0]};
    remainder = '0;
    for (int bit_index = 26; bit_index >= 0; bit_index--) begin
      feedback = remainder[11] ^ info[bit_index];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) remainder = remainder ^ HEC_POLY;
    end
    codeword = {info, remainder};
    return {codeword, ^codeword};
  endfunction

  function automatic logic [39:0] gem_header_line(int pli, int port_id, int pti);
    return gem_header_plain(pli, port_id, pti) ^ ure_pkg::GEM_HEADER_XOR;
  endfunction

  // one framer cycle of one port
  typedef struct {
    bit valid;
    bit burst_start;
    bit burst_end;
    bit los;
    bit lof;
    logic [7:0] data;
    int frame;
    int offset;
  } line_item_t;

  // one gem frame inside a burst; frame < 0 is an idle header
  typedef struct {
    int frame;
    int offset;
    int length;
    bit last;
    logic [39:0] header_flip;
    int corrupt_at;
    logic [7:0] corrupt_mask;
    int port_id_shift;
  } gem_piece_t;

  function automatic gem_piece_t piece(int frame, int offset, int length, bit last);
    gem_piece_t result;
    result.frame = frame;
    result.offset = offset;
    result.length = length;
    result.last = last;
    result.header_flip = '0;
    result.corrupt_at = -1;
    result.corrupt_mask = 8'h5A;
    result.port_id_shift = 0;
    return result;
  endfunction

  function automatic gem_piece_t idle_piece();
    return piece(-1, 0, 0, 1'b0);
  endfunction

  // one user frame and what became of each leg's copy
  class tb_frame;
    int id;
    int pair;
    int index;
    int order;
    int seq;
    bit has_rtag;
    bit vlan;
    logic [7:0] data[];
    bit never;
    bit relaxed;
    bit unordered;
    int eligible;
    int leg_bytes[2];
    bit broken[2];
    bit corrupt[2];
    bit sent[2];
    longint first_cycle[2];
    longint last_cycle[2];
    longint seq_cycle[2];
    int delivered;
    int delivered_leg;
    longint delivered_cycle;
    longint east_start;
    int window_bytes;
    int pieces[2];
    int east_words;
    longint arrival[];

    function new(int id_value, int pair_value, int index_value, int length, bit rtag_value,
                 bit vlan_value, int seq_value, int unsigned salt);
      int position;
      int unsigned state;
      logic [31:0] crc;
      id = id_value;
      pair = pair_value;
      index = index_value;
      seq = seq_value;
      has_rtag = rtag_value;
      vlan = vlan_value;
      never = 0;
      relaxed = 0;
      unordered = 0;
      eligible = 3;
      delivered = 0;
      delivered_leg = -1;
      delivered_cycle = 0;
      east_start = -1;
      window_bytes = 0;
      east_words = 0;
      pieces[0] = 0;
      pieces[1] = 0;
      order = 0;
      for (int leg = 0; leg < 2; leg++) begin
        leg_bytes[leg] = 0;
        broken[leg] = 0;
        corrupt[leg] = 0;
        sent[leg] = 0;
        first_cycle[leg] = -1;
        last_cycle[leg] = -1;
        seq_cycle[leg] = -1;
      end
      if (length < 24) length = 24;
      data = new[length];
      arrival = new[length];
      foreach (arrival[i]) arrival[i] = -1;

      // addresses, with the frame id in the low source bytes
      data[0] = 8'h02;
      data[1] = 8'h55;
      data[2] = 8'h52;
      data[3] = 8'h45;
      data[4] = pair_value[7:0];
      data[5] = index_value[7:0];
      data[6] = 8'h02;
      data[7] = 8'h00;
      data[8] = id_value[31:24];
      data[9] = id_value[23:16];
      data[10] = id_value[15:8];
      data[11] = id_value[7:0];
      position = 12;

      // optional vlan tag, then the r-tag
      if (vlan_value) begin
        data[12] = 8'h81;
        data[13] = 8'h00;
        data[14] = {4'h0, index_value[3:0]};
        data[15] = index_value[7:0];
        position = 16;
      end
      if (rtag_value) begin
        data[position] = 8'hF1;
        data[position + 1] = 8'hC1;
        data[position + 2] = 8'h00;
        data[position + 3] = 8'h00;
        data[position + 4] = seq_value[15:8];
        data[position + 5] = seq_value[7:0];
        position += 6;
      end
      data[position] = 8'h88;
      data[position + 1] = 8'hB5;
      position += 2;

      // payload
      state = salt ^ (id_value * 32'h9E37_79B9);
      for (int i = position; i < length - 4; i++) begin
        state = state * 32'd1664525 + 32'd1013904223;
        data[i] = state[31:24];
      end

      // fcs, least significant byte first
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < length - 4; i++) crc = crc32_byte(crc, data[i]);
      crc = ~crc;
      data[length - 4] = crc[7:0];
      data[length - 3] = crc[15:8];
      data[length - 2] = crc[23:16];
      data[length - 1] = crc[31:24];
    endfunction

    function int length();
      return data.size();
    endfunction

    // offset of the byte that completes the r-tag sequence
    function int seq_offset();
      if (!has_rtag) return -1;
      return vlan ? 21 : 17;
    endfunction

    function bit good_copy(int leg);
      return leg_bytes[leg] == data.size() && !broken[leg] && !corrupt[leg];
    endfunction

    function bit any_good_copy();
      return good_copy(0) || good_copy(1);
    endfunction

    function bit must_deliver();
      bit eligible_copy;
      eligible_copy = (eligible[0] && good_copy(0)) || (eligible[1] && good_copy(1));
      return eligible_copy && !never && !relaxed;
    endfunction
  endclass

  localparam int MAX_ONUS = 64;
  localparam int SPLIT_COPY_CYCLES = 5 + 5 + 64 + 20 + 5 + 120;

  class east_frame;
    int stream;
    logic [7:0] bytes[$];
    longint present[$];
    longint start_cycle;
    int words;
    longint end_cycle;
    int end_lanes;
    bit abort;
  endclass

  // one east word of a followed stream
  class east_word_record;
    longint cycle;
    bit start;
    bit last;
    bit abort;
    bit was_open;
    logic [7:0] bytes[$];
  endclass

  class bench_env;

    int unsigned seed;
    longint unsigned prng_state;
    int error_count;
    int print_limit = 60;
    int check_count;
    logic [15:0] cfg_port_enable;
    logic [15:0] cfg_pair_mode;
    logic [7:0]  cfg_active_leg;
    logic [15:0] cfg_untagged;
    logic [11:0] cfg_window_base [16];
    logic [23:0] cfg_age_tick;
    logic [11:0] cfg_age_limit;
    tb_frame frames[$];
    int stream_order[int];
    line_item_t port_queue[16][$];
    bit port_fault[16];
    int in_progress[16][int];
    longint line_cycle;
    longint window_start;
    longint window_end;
    bit line_blocked;
    int leg_fault_edges;
    longint fault_rises[16][$];
    east_frame east_open[int];
    east_frame replay_seen[int][$];
    int aborts_by_stream[int];
    longint last_abort_cycle[int];
    int last_order[int];
    bit monitor_on;
    bit replay_mode;
    bit held_valid;
    logic [127:0] held_data;
    logic [15:0] held_enable;
    logic [11:0] held_stream;
    logic [2:0] held_flags;
    longint word_present_cycle;
    longint quiet_until;
    int delivered_count;
    int aborted_count;
    longint east_words;
    longint last_east_cycle;
    int max_latency;
    int max_latency_pair[8];
    int onu_count[8];
    int onu_index[8][MAX_ONUS];
    int next_seq[int];
    int onu_frame[8][MAX_ONUS];
    int onu_offset[8][MAX_ONUS];
    int frame_length_min;
    int frame_length_max;
    int vlan_percent;
    int untagged_percent;
    int burst_residues[16][4];
    int allocation_min;
    int allocation_max;
    gem_piece_t plan_pieces[$];
    int plan_first[$];
    int plan_count[$];
    int plan_length[$];
    int plan_gtc[$];
    int filler_seq[16];
    int heads_expected_aborts[int];
    int heads_expected_duplicates[int];
    int heads_expected_rogue[int];
    int followed[int];
    east_word_record followed_words[int][$];
    east_frame last_aborted[int];

    // random numbers, independent of the simulator's own generator
    function int unsigned rand32();
      prng_state ^= prng_state >> 12;
      prng_state ^= prng_state << 25;
      prng_state ^= prng_state >> 27;
      return 32'((prng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count <= print_limit) $display("ERROR %0t ns line cycle %0d: %s", $time, line_cycle, message);
    endfunction

    function void check(bit condition, string message);
      check_count++;
      if (!condition) fail(message);
    endfunction

    function void config_defaults();
      cfg_port_enable = '0;
      cfg_pair_mode = '0;
      cfg_active_leg = '0;
      cfg_untagged = '0;
      foreach (cfg_window_base[p]) cfg_window_base[p] = '0;
      cfg_age_tick = 24'd155520;
      cfg_age_limit = 12'hF0F;
    endfunction

    function void break_in_progress(int port);
      int leg;
      int open_frames[int];
      leg = port % 2;
      open_frames = in_progress[port];
      foreach (open_frames[id]) frames[id].broken[leg] = 1'b1;
      in_progress[port].delete();
    endfunction

    function int new_frame(int pair, int index, int length, bit has_rtag, bit vlan, int seq);
      tb_frame f;
      int key;
      f = new(frames.size(), pair, index, length, has_rtag, vlan, seq, seed);
      key = pair * 256 + index;
      if (!stream_order.exists(key)) stream_order[key] = 0;
      stream_order[key] = stream_order[key] + 1;
      f.order = stream_order[key];
      if (has_rtag) begin
        f.eligible = cfg_pair_mode[pair] ? 3 : (1 << cfg_active_leg[pair]);
      end else begin
        f.eligible = cfg_untagged[pair] ? (1 << cfg_untagged[8 + pair]) : 0;
        if (!cfg_untagged[pair]) f.never = 1'b1;
      end
      frames.push_back(f);
      stream_frames[key].push_back(f.id);
      return f.id;
    endfunction

    function void push_idle(int port, int cycles);
      line_item_t item;
      item.valid = 1'b0;
      item.burst_start = 1'b0;
      item.burst_end = 1'b0;
      item.los = 1'b0;
      item.lof = 1'b0;
      item.data = 8'h00;
      item.frame = -1;
      item.offset = -1;
      for (int i = 0; i < cycles; i++) port_queue[port].push_back(item);
    endfunction

    function void push_fault(int port, int cycles, bit loss_of_frame);
      line_item_t item;
      item.valid = 1'b0;
      item.burst_start = 1'b0;
      item.burst_end = 1'b0;
      item.los = !loss_of_frame;
      item.lof = loss_of_frame;
      item.data = 8'h00;
      item.frame = -1;
      item.offset = -1;
      for (int i = 0; i < cycles; i++) port_queue[port].push_back(item);
    endfunction

    // gem frames of one burst; cut_at >= 0 stops the burst after that many bytes,
    // with a burst end mark when cut_mark is set (truncation) or none (a fault follows)
    function int push_burst(int port, gem_piece_t pieces[$], int cut_at = -1, bit cut_mark = 1'b1);
      line_item_t items[$];
      line_item_t item;
      logic [39:0] header;
      int port_id;
      int index;
      int leg;
      int kept;
      bit dropped;
      leg = port % 2;
      dropped = 1'b0;
      foreach (pieces[n]) begin
        gem_piece_t gem;
        int piece_start;
        gem = pieces[n];
        piece_start = items.size();
        if (gem.frame < 0) begin
          header = gem_header_line(0, 0, 0);
        end else begin
          index = frames[gem.frame].index;
          port_id = (int'(cfg_window_base[port]) + index + gem.port_id_shift) & 12'hFFF;
          header = gem_header_line(gem.length, port_id, gem.last ? 1 : 0);
          if (gem.port_id_shift != 0) frames[gem.frame].broken[leg] = 1'b1;
          frames[gem.frame].pieces[leg]++;
          if (dropped) frames[gem.frame].broken[leg] = 1'b1;
        end
        header ^= gem.header_flip;
        if ($countones(gem.header_flip[39:1]) >= 3) begin
          dropped = 1'b1;
          if (gem.frame >= 0) frames[gem.frame].broken[leg] = 1'b1;
        end
        for (int b = 0; b < 5; b++) begin
          item.valid = 1'b1;
          item.burst_start = 1'b0;
          item.burst_end = 1'b0;
          item.los = 1'b0;
          item.lof = 1'b0;
          item.data = header[39 - 8*b -: 8];
          item.frame = gem.frame;
          item.offset = -1;
          items.push_back(item);
        end
        for (int o = gem.offset; o < gem.offset + gem.length; o++) begin
          item.data = frames[gem.frame].data[o];
          if (o == gem.corrupt_at) item.data = item.data ^ gem.corrupt_mask;
          item.offset = (gem.port_id_shift != 0 || dropped) ? -1 : o;
          items.push_back(item);
        end
      end

      // a cut copy is bad from the cut on
      kept = items.size();
      if (cut_at >= 0 && cut_at < items.size()) begin
        kept = cut_at;
        for (int i = cut_at; i < items.size(); i++) begin
          if (items[i].frame >= 0) frames[items[i].frame].broken[leg] = 1'b1;
        end
      end
      if (kept > 0) begin
        items[0].burst_start = 1'b1;
        if (cut_at < 0 || cut_at >= items.size() || cut_mark) items[kept - 1].burst_end = 1'b1;
      end
      for (int i = 0; i < kept; i++) port_queue[port].push_back(items[i]);
      if (kept > 0) burst_residues[port][kept % 4]++;
      return kept;
    endfunction

    // a frame in one gem frame
    function gem_piece_t whole(int frame);
      return piece(frame, 0, frames[frame].length(), 1'b1);
    endfunction

    // a fault planted in what the scoreboard sees, to show that it is caught
    string plant;
    int plant_count;

    function void east_close(east_frame record);
      if (plant != "" && !record.abort) begin
        plant_count++;
        if (plant_count == 3) begin
          case (plant)
            "corrupt": record.bytes[record.bytes.size() / 2] ^= 8'h01;
            "drop": return;
            "repeat": east_take(record);
            "abort": record.abort = 1'b1;
            "late", "unended", "beyond", "uncounted", "undropped": ;
            default: fail({"no planted fault named ", plant});
          endcase
        end
      end
      east_take(record);
    endfunction

    function void east_take(east_frame record);
      tb_frame f;
      int id;
      int pair;
      int leg;
      int index;
      int key;
      bit same;
      pair = record.stream >> 9;
      leg = (record.stream >> 8) & 1;
      index = record.stream & 8'hFF;
      if (replay_mode) begin
        replay_seen[record.stream].push_back(record);
        if (record.abort) aborted_count++;
        else delivered_count++;
        return;
      end
      if (record.abort) begin
        aborted_count++;
        if (!aborts_by_stream.exists(record.stream)) aborts_by_stream[record.stream] = 0;
        aborts_by_stream[record.stream] = aborts_by_stream[record.stream] + 1;
        last_abort_cycle[record.stream] = line_cycle;
        last_aborted[record.stream] = record;

        // an aborted frame that carries the identifier is still on its own pair, index and opening leg
        if (record.bytes.size() >= 12) begin
          id = {record.bytes[8], record.bytes[9], record.bytes[10], record.bytes[11]};
          if (id < 0 || id >= frames.size()) begin
            fail($sformatf("stream %03h ended with abort a frame that was never sent (id field %08h)", record.stream, id));
          end else begin
            f = frames[id];
            check(f.pair == pair && f.index == index && f.sent[leg],
                  $sformatf("frame %0d (pair %0d index %0d seq %0d) ended with abort on stream %03h, whose leg took none of its bytes",
                            id, f.pair, f.index, f.seq, record.stream));
          end
        end
        return;
      end
      delivered_count++;
      if (record.bytes.size() < 24) begin
        fail($sformatf("stream %03h delivered a %0d-byte frame, shorter than any sent", record.stream, record.bytes.size()));
        return;
      end
      id = {record.bytes[8], record.bytes[9], record.bytes[10], record.bytes[11]};
      if (id < 0 || id >= frames.size()) begin
        fail($sformatf("stream %03h delivered a frame that was never sent (id field %08h)", record.stream, id));
        return;
      end
      f = frames[id];
      check(f.pair == pair && f.index == index,
            $sformatf("frame %0d of pair %0d index %0d delivered on stream %03h", id, f.pair, f.index, record.stream));
      same = record.bytes.size() == f.length();
      if (same) begin
        foreach (record.bytes[i]) if (record.bytes[i] !== f.data[i]) same = 1'b0;
      end
      check(same, $sformatf("frame %0d (pair %0d index %0d seq %0d) delivered with %0d bytes that differ from the sent frame of %0d",
                            id, f.pair, f.index, f.seq, record.bytes.size(), f.length()));
      check(f.delivered == 0, $sformatf("frame %0d (pair %0d index %0d seq %0d) delivered twice", id, pair, index, f.seq));
      check(!f.never, $sformatf("frame %0d (pair %0d index %0d seq %0d) delivered but must be discarded", id, pair, index, f.seq));
      check(f.any_good_copy() || f.relaxed,
            $sformatf("frame %0d (pair %0d index %0d seq %0d) delivered but no leg sent it whole with a good FCS", id, pair, index, f.seq));
      check(f.sent[leg] && f.eligible[leg],
            $sformatf("frame %0d (pair %0d index %0d seq %0d) opened by leg %0d, which may not carry it", id, pair, index, f.seq, leg));
      // a hold lifted by the other leg's fault may let a frame pass a later one
      if (f.has_rtag) begin
        key = pair * 256 + index;
        if (last_order.exists(key) && !f.unordered) begin
          check(f.order > last_order[key],
                $sformatf("frame %0d (pair %0d index %0d seq %0d) delivered after a later frame of its stream", id, pair, index, f.seq));
        end
        if (!last_order.exists(key) || f.order > last_order[key]) last_order[key] = f.order;
      end
      f.delivered++;
      f.delivered_leg = leg;
      f.delivered_cycle = line_cycle;
      f.east_start = record.start_cycle;
      f.east_words = record.words;
      for (int i = 0; i < record.present.size() && i < f.length(); i++) begin
        if (f.arrival[i] >= 0 && int'(record.present[i] - f.arrival[i]) > max_latency) begin
          max_latency = int'(record.present[i] - f.arrival[i]);
        end
        if (f.arrival[i] >= 0 && int'(record.present[i] - f.arrival[i]) > max_latency_pair[pair]) begin
          max_latency_pair[pair] = int'(record.present[i] - f.arrival[i]);
        end
      end
    endfunction

    function void east_word(logic [127:0] pbm_data, logic [15:0] pbm_byte_enable, logic [11:0] pbm_stream,
                           logic pbm_start, logic pbm_end, logic pbm_abort);
      east_frame record;
      int lanes;
      int stream;
      lanes = $countones(pbm_byte_enable);
      stream = pbm_stream;
      check(pbm_byte_enable == 16'((32'd1 << lanes) - 1),
            $sformatf("byte enables %04h not contiguous from lane 0", pbm_byte_enable));
      check(lanes > 0 || pbm_end, "word without bytes that does not end its frame");
      check(!pbm_abort || pbm_end, "abort without end");
      east_words++;
      last_east_cycle = line_cycle;
      if (followed.exists(stream)) follow_word(stream, pbm_data, lanes, pbm_start, pbm_end, pbm_abort);
      if (pbm_start) begin
        if (east_open.exists(stream)) fail($sformatf("stream %03h started a frame while one was open", stream));
        record = new();
        record.stream = stream;
        record.start_cycle = line_cycle;
        record.abort = 1'b0;
        record.words = 0;
        east_open[stream] = record;
      end else if (!east_open.exists(stream)) begin
        fail($sformatf("stream %03h sent a word with no open frame", stream));
        record = new();
        record.stream = stream;
        record.start_cycle = line_cycle;
        record.abort = 1'b0;
        record.words = 0;
        east_open[stream] = record;
      end
      record = east_open[stream];
      record.words++;
      for (int lane = 0; lane < lanes; lane++) begin
        record.bytes.push_back(pbm_data[8*lane +: 8]);
        record.present.push_back(word_present_cycle);
      end
      if (pbm_end) begin
        record.abort = pbm_abort;
        record.end_cycle = line_cycle;
        record.end_lanes = lanes;
        east_open.delete(stream);
        east_close(record);
      end
    endfunction

    // offset of a run of bytes in a sent frame, or -1
    function int offset_in(int id, logic [7:0] bytes[$]);
      for (int offset = 0; offset + bytes.size() <= frames[id].length(); offset++) begin
        bit same;
        same = 1'b1;
        foreach (bytes[i]) if (bytes[i] !== frames[id].data[offset + i]) same = 1'b0;
        if (same) return offset;
      end
      return -1;
    endfunction

    // A followed stream's starts, ends and words without an open frame are printed as they
    // come, so that a run stopped by the design's assertion still shows them.
    function void follow_word(int stream, logic [127:0] pbm_data, int lanes, logic pbm_start, logic pbm_end,
                              logic pbm_abort);
      east_word_record word;
      int id;
      int offset;
      id = followed[stream];
      word = new();
      word.cycle = line_cycle;
      word.start = pbm_start;
      word.last = pbm_end;
      word.abort = pbm_abort;
      word.was_open = east_open.exists(stream);
      for (int lane = 0; lane < lanes; lane++) word.bytes.push_back(pbm_data[8*lane +: 8]);
      followed_words[stream].push_back(word);
      offset = offset_in(id, word.bytes);
      if (!pbm_start && !word.was_open) begin
        if (offset >= 0) begin
          $display("ure_tb: line cycle %0d: stream %03h, word with no open frame, bytes %0d to %0d of frame %0d",
                   line_cycle, stream, offset, offset + lanes - 1, id);
        end else begin
          $display("ure_tb: line cycle %0d: stream %03h, word with no open frame, %0d bytes not of frame %0d",
                   line_cycle, stream, lanes, id);
        end
      end else if (pbm_start) begin
        $display("ure_tb: line cycle %0d: stream %03h, start of frame %0d", line_cycle, stream, id);
      end else if (pbm_end) begin
        $display("ure_tb: line cycle %0d: stream %03h, %s, %0d bytes", line_cycle, stream,
                 pbm_abort ? "end with abort" : "end", lanes);
      end
    endfunction

    function void line_reset_begin();
      foreach (frames[id]) if (frames[id].delivered == 0) frames[id].relaxed = 1'b1;
      for (int port = 0; port < 16; port++) begin
        port_queue[port].delete();
        in_progress[port].delete();
      end
      east_open.delete();
      held_valid = 1'b0;
      line_blocked = 1'b1;
      config_defaults();
    endfunction

    function bit queues_empty();
      for (int port = 0; port < 16; port++) if (port_queue[port].size() > 0) return 1'b0;
      return 1'b1;
    endfunction

    function void onus_init(int pair, int count, int index_base);
      onu_count[pair] = count;
      for (int onu = 0; onu < count; onu++) begin
        onu_index[pair][onu] = (index_base + onu * 5) & 8'hFF;
        if (!next_seq.exists(pair * 256 + onu_index[pair][onu])) next_seq[pair * 256 + onu_index[pair][onu]] = rand_range(0, 65535);
        onu_frame[pair][onu] = -1;
        onu_offset[pair][onu] = 0;
      end
    endfunction

    // one allocation of an onu; the burst ends early when fewer than six bytes are left
    function void plan_allocation(int pair, int onu, int size, int gtc);
      int remaining;
      int chunk;
      int frame;
      int rest;
      int first;
      int used;
      int length;
      bit has_rtag;
      bit vlan;
      first = plan_pieces.size();
      remaining = size;
      used = 0;
      while (remaining >= 6) begin
        if (onu_frame[pair][onu] < 0) begin
          // draw one at a time, since simulators evaluate call arguments in different orders
          length = rand_range(frame_length_min, frame_length_max);
          has_rtag = rand_range(0, 99) >= untagged_percent;
          vlan = rand_range(0, 99) < vlan_percent;
          onu_frame[pair][onu] = new_frame(pair, onu_index[pair][onu], length, has_rtag, vlan,
                                           next_seq[pair * 256 + onu_index[pair][onu]]);
          if (frames[onu_frame[pair][onu]].has_rtag) begin
            next_seq[pair * 256 + onu_index[pair][onu]] = (frames[onu_frame[pair][onu]].seq + 1) & 16'hFFFF;
          end
          onu_offset[pair][onu] = 0;
        end
        frame = onu_frame[pair][onu];
        rest = frames[frame].length() - onu_offset[pair][onu];
        chunk = rest;
        if (chunk > remaining - 5) chunk = remaining - 5;
        if (chunk > 4095) chunk = 4095;
        plan_pieces.push_back(piece(frame, onu_offset[pair][onu], chunk, chunk == rest));
        onu_offset[pair][onu] += chunk;
        if (chunk == rest) onu_frame[pair][onu] = -1;
        remaining -= 5 + chunk;
        used += 5 + chunk;
      end
      if (plan_pieces.size() > first) begin
        plan_first.push_back(first);
        plan_count.push_back(plan_pieces.size() - first);
        plan_length.push_back(used);
        plan_gtc.push_back(gtc);
      end
    endfunction

    function void plan_clear();
      plan_pieces.delete();
      plan_first.delete();
      plan_count.delete();
      plan_length.delete();
      plan_gtc.delete();
    endfunction

    // offset_kind 0: leg 1 runs offset cycles behind; 1: blocks of about offset cycles swap between the legs
    function void schedule_pair(int pair, int cycles, int offset_kind, int offset, bit both_legs = 1'b1);
      int total;
      int gtc;
      int order[$];
      int block_length;
      gem_piece_t pieces[$];
      plan_clear();
      total = 0;
      gtc = 0;
      while (total < cycles) begin
        for (int onu = 0; onu < onu_count[pair] && total < cycles; onu++) begin
          plan_allocation(pair, onu, rand_range(allocation_min, allocation_max), gtc);
          total += plan_length[plan_length.size() - 1];
        end
        gtc++;
      end

      // finish every onu's open frame
      for (int onu = 0; onu < onu_count[pair]; onu++) begin
        while (onu_frame[pair][onu] >= 0) begin
          int rest;
          rest = frames[onu_frame[pair][onu]].length() - onu_offset[pair][onu];
          plan_allocation(pair, onu, (rest > 4095 ? 4095 : rest) + 5, gtc);
        end
      end

      // leg 0 in plan order
      for (int b = 0; b < plan_first.size(); b++) begin
        pieces.delete();
        for (int n = 0; n < plan_count[b]; n++) pieces.push_back(plan_pieces[plan_first[b] + n]);
        void'(push_burst(2 * pair, pieces));
      end
      if (!both_legs) return;

      // leg 1 order: a block is a run of bursts of at most offset cycles, and neighbouring blocks
      // of one gtc frame change places, so that no copy moves by more than offset cycles
      if (offset_kind == 0) begin
        for (int b = 0; b < plan_first.size(); b++) order.push_back(b);
        push_idle(2 * pair + 1, offset);
      end else begin
        int block_first[$];
        int block_last[$];
        block_length = 0;
        for (int b = 0; b < plan_first.size(); b++) begin
          if (block_first.size() == 0 || plan_gtc[b] != plan_gtc[block_first[block_first.size() - 1]] ||
              block_length + plan_length[b] > offset || plan_length[b] > offset) begin
            block_first.push_back(b);
            block_last.push_back(b);
            block_length = plan_length[b];
          end else begin
            block_last[block_last.size() - 1] = b;
            block_length += plan_length[b];
          end
        end
        for (int k = 0; k < block_first.size(); k++) begin
          bit swap;
          swap = k + 1 < block_first.size() &&
                 plan_gtc[block_first[k]] == plan_gtc[block_first[k + 1]] &&
                 !(block_first[k] == block_last[k] && plan_length[block_first[k]] > offset) &&
                 !(block_first[k + 1] == block_last[k + 1] && plan_length[block_first[k + 1]] > offset);
          if (swap) begin
            for (int b = block_first[k + 1]; b <= block_last[k + 1]; b++) order.push_back(b);
            for (int b = block_first[k]; b <= block_last[k]; b++) order.push_back(b);
            k++;
          end else begin
            for (int b = block_first[k]; b <= block_last[k]; b++) order.push_back(b);
          end
        end
      end
      foreach (order[i]) begin
        int b;
        b = order[i];
        pieces.delete();
        for (int n = 0; n < plan_count[b]; n++) pieces.push_back(plan_pieces[plan_first[b] + n]);
        void'(push_burst(2 * pair + 1, pieces));
      end
    endfunction

    function void traffic_defaults();
      frame_length_min = 64;
      frame_length_max = 700;
      vlan_percent = 50;
      untagged_percent = 0;
      allocation_min = 40;
      allocation_max = 320;
    endfunction

    // Specification, Limits: one open frame per stream. A copy of any other sequence, newer or older, that
    // arrives while its stream has an open frame is discarded unmarked. A newer one relies on the other leg,
    // and an older one that is not yet marked is lost when its other copy has already ended. The open span
    // of a delivered frame runs from its opener's sequence byte to the first arrival of its last byte. An
    // aborted frame gives no span, since its close is not seen here.
    //
    // The bench sees the ports, not the engine, so two events on the two legs of a pair may reach the engine
    // in either order when they are less than OPEN_FRAME_GUARD cycles apart: up to 3 cycles for the ingress
    // word that a byte completes in the worst lane, up to 3 for the partition's round robin under contention,
    // and 2 of margin, as in the latency budget. Each good copy on a leg that may carry a lost frame is
    // therefore judged three ways against the spans of the other frames of its stream. Its sequence is well
    // inside a span (at least the guard from both ends), within the guard of an end, or well outside. For an
    // older frame under a newer span, every other copy that reached the block must also have ended, and its
    // last byte is judged the same way against the sequence cycle. A loss is allowed when every good copy is
    // well inside, tolerated and listed when every good copy is inside or within the guard, and fails when
    // any good copy is well outside.
    localparam int OPEN_FRAME_GUARD = 8;

    typedef enum int {LOSS_FAILS = 0, LOSS_IN_GUARD = 1, LOSS_ALLOWED = 2} loss_class_t;

    int stream_frames[int][$];
    bit open_frame_lost[int];
    bit guard_lost[int];
    bit guard_delivered[int];

    function loss_class_t span_class(longint cycle, longint open_from, longint open_to);
      if (cycle >= open_from + OPEN_FRAME_GUARD && cycle + OPEN_FRAME_GUARD <= open_to) return LOSS_ALLOWED;
      if (cycle > open_from - OPEN_FRAME_GUARD && cycle < open_to + OPEN_FRAME_GUARD) return LOSS_IN_GUARD;
      return LOSS_FAILS;
    endfunction

    // every copy but the good ones that may carry the frame ended before the cycle
    function loss_class_t others_ended(tb_frame f, longint cycle);
      loss_class_t result;
      result = LOSS_ALLOWED;
      for (int leg = 0; leg < 2; leg++) begin
        longint last;
        if (f.eligible[leg] && f.good_copy(leg)) continue;
        if (f.first_cycle[leg] < 0) continue;
        last = f.last_cycle[leg];
        if (plant == "unended") last += 2000;
        if (last >= cycle + OPEN_FRAME_GUARD) return LOSS_FAILS;
        if (last + OPEN_FRAME_GUARD > cycle) result = LOSS_IN_GUARD;
      end
      return result;
    endfunction

    // the best that any other frame's span gives one copy's sequence cycle
    function loss_class_t copy_class(tb_frame f, longint cycle);
      loss_class_t best;
      int same_stream[$];
      best = LOSS_FAILS;
      same_stream = stream_frames[f.pair * 256 + f.index];
      foreach (same_stream[n]) begin
        tb_frame other;
        loss_class_t here;
        int newer;
        int older;
        longint open_from;
        longint open_to;
        other = frames[same_stream[n]];
        if (other == f || !other.has_rtag || other.delivered == 0) continue;
        open_from = other.seq_cycle[other.delivered_leg];
        open_to = other.arrival[other.length() - 1];
        if (open_from < 0 || open_to < 0) continue;
        older = (f.seq - other.seq) & 16'hFFFF;
        newer = (other.seq - f.seq) & 16'hFFFF;
        if (older >= 1 && older <= 32767) begin
          here = span_class(cycle, open_from, open_to);
        end else if (newer >= 1 && newer <= 32767) begin
          here = span_class(cycle, open_from, open_to);
          if (here != LOSS_FAILS) begin
            loss_class_t ended;
            ended = others_ended(f, cycle);
            if (ended < here) here = ended;
          end
        end else begin
          continue;
        end
        if (here > best) best = here;
      end
      return best;
    endfunction

    // the worst class over the good copies on legs that may carry the frame
    function loss_class_t loss_class(tb_frame f);
      loss_class_t worst;
      bit any;
      longint cycle;
      loss_class_t here;
      worst = LOSS_ALLOWED;
      any = 1'b0;
      if (!f.has_rtag) return LOSS_FAILS;
      for (int leg = 0; leg < 2; leg++) begin
        if (!f.eligible[leg] || !f.good_copy(leg)) continue;
        if (f.seq_cycle[leg] < 0) return LOSS_FAILS;
        cycle = f.seq_cycle[leg];
        if (plant == "late") cycle += 2000;
        if (plant == "beyond") cycle += 2 * OPEN_FRAME_GUARD;
        here = copy_class(f, cycle);
        if (here < worst) worst = here;
        any = 1'b1;
      end
      return any ? worst : LOSS_FAILS;
    endfunction

    // what a frame's copies met, for the message
    function string open_note(tb_frame f);
      string note;
      int same_stream[$];
      note = "";
      same_stream = stream_frames[f.pair * 256 + f.index];
      for (int leg = 0; leg < 2; leg++) begin
        if (f.seq_cycle[leg] < 0) continue;
        note = {note, $sformatf(", leg %0d's sequence at cycle %0d", leg, f.seq_cycle[leg])};
        if (!(f.eligible[leg] && f.good_copy(leg))) note = {note, $sformatf(" (not good, last byte at %0d)", f.last_cycle[leg])};
        foreach (same_stream[n]) begin
          tb_frame other;
          longint open_from;
          longint open_to;
          other = frames[same_stream[n]];
          if (other == f || other.delivered == 0) continue;
          open_from = other.seq_cycle[other.delivered_leg];
          open_to = other.arrival[other.length() - 1];
          if (open_from < 0) continue;
          if (f.seq_cycle[leg] >= open_from && f.seq_cycle[leg] <= open_to) begin
            note = {note, $sformatf(" while seq %0d was open (cycles %0d to %0d)", other.seq, open_from, open_to)};
          end else if (f.seq_cycle[leg] > open_from - OPEN_FRAME_GUARD && f.seq_cycle[leg] < open_to + OPEN_FRAME_GUARD) begin
            note = {note, $sformatf(" beside seq %0d's open span (cycles %0d to %0d)", other.seq, open_from, open_to)};
          end
        end
      end
      return note;
    endfunction

    // a lost frame is reported once, though several phases of a run end with this check
    bit lost_reported[int];

    function void check_all_delivered();
      int lost;
      lost = 0;
      foreach (frames[id]) begin
        tb_frame f;
        loss_class_t judged;
        f = frames[id];
        if (!f.must_deliver()) continue;
        if (open_frame_lost.exists(id) || guard_lost.exists(id) || guard_delivered.exists(id)) continue;

        // a delivered frame is listed only when its copies fall within a guard
        if (f.delivered > 0) begin
          if (!f.has_rtag || loss_class(f) != LOSS_IN_GUARD) continue;
          guard_delivered[id] = 1'b1;
          $display("ure_tb: frame %0d (pair %0d index %0d seq %0d, %0d bytes) lost or delivered within the guard of an open span: delivered%s",
                   id, f.pair, f.index, f.seq, f.length(), open_note(f));
          continue;
        end

        judged = loss_class(f);
        if (judged == LOSS_ALLOWED) begin
          open_frame_lost[id] = 1'b1;
          $display("ure_tb: frame %0d (pair %0d index %0d seq %0d) lost under the limit of one open frame per stream: every good copy came while another frame was open",
                   id, f.pair, f.index, f.seq);
          continue;
        end
        if (judged == LOSS_IN_GUARD) begin
          guard_lost[id] = 1'b1;
          $display("ure_tb: frame %0d (pair %0d index %0d seq %0d, %0d bytes) lost or delivered within the guard of an open span: lost, leg bytes %0d/%0d%s",
                   id, f.pair, f.index, f.seq, f.length(), f.leg_bytes[0], f.leg_bytes[1], open_note(f));
          continue;
        end
        if (lost_reported.exists(id)) continue;
        lost_reported[id] = 1'b1;
        lost++;
        if (lost <= 20) fail($sformatf("frame %0d (pair %0d index %0d seq %0d, %0d bytes) lost: leg bytes %0d/%0d%s",
                                       id, f.pair, f.index, f.seq, f.length(), f.leg_bytes[0], f.leg_bytes[1], open_note(f)));
      end
      if (lost > 20) fail($sformatf("%0d frames lost in all", lost));
    endfunction

    // printed at the end of every run, so that no tolerated loss passes unseen
    function void report_open_frames();
      $display("ure_tb: %0d frames lost under the limit of one open frame per stream, %0d lost or delivered within the guard of an open span (%0d lost, %0d delivered)",
               open_frame_lost.size(), guard_lost.size() + guard_delivered.size(), guard_lost.size(), guard_delivered.size());
    endfunction

    function void check_closed();
      foreach (east_open[stream]) fail($sformatf("stream %03h left a frame open", stream));
    endfunction

    function void relax_between(int pair, longint from_cycle, longint to_cycle);
      foreach (frames[id]) begin
        tb_frame f;
        f = frames[id];
        if (f.pair != pair) continue;
        for (int leg = 0; leg < 2; leg++) begin
          if (f.first_cycle[leg] >= 0 && f.first_cycle[leg] <= to_cycle && f.last_cycle[leg] >= from_cycle) f.relaxed = 1'b1;
        end
      end
    endfunction

    function void relax_all_between(longint from_cycle, longint to_cycle);
      for (int pair = 0; pair < 8; pair++) relax_between(pair, from_cycle, to_cycle);
    endfunction

    // a new measuring window counts only the bytes presented inside it
    function void open_window(longint start, longint length);
      window_start = start;
      window_end = start + length;
      foreach (frames[id]) frames[id].window_bytes = 0;
    endfunction

    function int frames_in_window(int first_pair, int last_pair);
      longint total;
      total = 0;
      foreach (frames[id]) begin
        if (frames[id].delivered > 0 && frames[id].pair >= first_pair && frames[id].pair <= last_pair) begin
          total += frames[id].window_bytes;
        end
      end
      return int'(total);
    endfunction

    // burst with a fault inside it; the framer loses the rest of the burst and the schedule keeps its time
    function void push_faulted_burst(int port, gem_piece_t pieces[$], int cut_at, int fault_cycles, bit lof,
                                               bit keep_time);
      int length;
      int kept;
      length = 0;
      foreach (pieces[n]) length += 5 + pieces[n].length;
      kept = push_burst(port, pieces, cut_at, 1'b0);
      push_fault(port, fault_cycles, lof);
      if (keep_time && length > kept + fault_cycles) push_idle(port, length - kept - fault_cycles);
    endfunction

    function void align_ports(int first_port, int last_port, int gap);
      int longest;
      longest = 0;
      for (int port = first_port; port <= last_port; port++) begin
        if (port_queue[port].size() > longest) longest = port_queue[port].size();
      end
      for (int port = first_port; port <= last_port; port++) push_idle(port, longest - port_queue[port].size() + gap);
    endfunction

    function void make_frames(int pair, int index, int count, int length, bit vlan, int seq_start,
                                        ref int ids[$]);
      ids.delete();
      for (int n = 0; n < count; n++) ids.push_back(new_frame(pair, index, length, 1'b1, vlan, (seq_start + n) & 16'hFFFF));
    endfunction

    function void pieces_of(int ids[$], int first, int last, ref gem_piece_t pieces[$]);
      pieces.delete();
      for (int n = first; n <= last; n++) pieces.push_back(whole(ids[n]));
    endfunction

    // a fault cuts a frame on the leading leg while the other leg is at the given lag
    function int fault_case(int pair, int index, int fault_leg, int lag, bit lof, bit both);
      int ids[$];
      gem_piece_t pieces[$];
      int lead;
      int other;
      lead = 2 * pair + fault_leg;
      other = 2 * pair + 1 - fault_leg;
      make_frames(pair, index, 6, 300, index[0], rand_range(0, 65535), ids);
      if (both) foreach (ids[n]) frames[ids[n]].unordered = 1'b1;
      pieces_of(ids, 0, 2, pieces);
      align_ports(2 * pair, 2 * pair + 1, 20);
      push_idle(other, lag);
      push_faulted_burst(lead, pieces, 305 + 5 + 150, 8, lof, 1'b1);
      if (both) begin
        push_idle(lead, 30);
        push_faulted_burst(other, pieces, 305 + 5 + 170, 8, !lof, 1'b1);
      end else begin
        void'(push_burst(other, pieces));
      end
      push_idle(lead, 40);
      push_idle(other, 40);
      pieces_of(ids, 3, 5, pieces);
      void'(push_burst(lead, pieces));
      void'(push_burst(other, pieces));
      return both ? 2 : 1;
    endfunction

    // traffic on one type-b pair, both legs carrying copies
    function void typeb_traffic(int pair, int cycles, int lag);
      onus_init(pair, 8, 7);
      schedule_pair(pair, cycles, 0, lag);
    endfunction

    function void split_copy(int port, int id, int split);
      gem_piece_t pieces[$];
      int filler;
      int pair;
      pair = port / 2;
      filler = new_frame(pair, 240 + port % 2, 64, 1'b1, 1'b0, filler_seq[port]);
      filler_seq[port] = (filler_seq[port] + 1) & 16'hFFFF;
      frames[filler].eligible = 1 << (port % 2);
      pieces.push_back(piece(id, 0, split, 1'b0));
      pieces.push_back(whole(filler));
      void'(push_burst(port, pieces));
      push_idle(port, 20);
      pieces.delete();
      pieces.push_back(piece(id, split, frames[id].length() - split, 1'b1));
      void'(push_burst(port, pieces));
    endfunction

    // kind 0: split copy first, whole copy later on the other leg; 1: whole first, split later;
    // 2: both split, leg 1 seven cycles behind; 3: both split, leg 1 after leg 0 has finished.
    // the later copy of kinds 0, 1 and 3 is decided after its frame has ended and counts as a duplicate
    function void heads_case(int pair, int split, int kind, bit vlan);
      int index;
      int id;
      bit undecided;
      index = split * 8 + kind * 2 + vlan;
      id = new_frame(pair, index, 120, 1'b1, vlan, rand_range(0, 65535));
      undecided = split <= (vlan ? 21 : 17);
      align_ports(2 * pair, 2 * pair + 1, 40);
      case (kind)
        0: begin
          split_copy(2 * pair, id, split);
          push_idle(2 * pair + 1, SPLIT_COPY_CYCLES + 80);
          void'(push_burst(2 * pair + 1, '{whole(id)}));
          heads_expected_aborts[pair * 256 + index] = 0;
          heads_expected_duplicates[pair * 256 + index] = 1;
        end
        1: begin
          void'(push_burst(2 * pair + 1, '{whole(id)}));
          push_idle(2 * pair, 125 + 80);
          split_copy(2 * pair, id, split);
          heads_expected_aborts[pair * 256 + index] = undecided ? 1 : 0;
          heads_expected_duplicates[pair * 256 + index] = 1;
        end
        2: begin
          split_copy(2 * pair, id, split);
          push_idle(2 * pair + 1, 7);
          split_copy(2 * pair + 1, id, split);
          heads_expected_aborts[pair * 256 + index] = undecided ? 1 : 0;
          heads_expected_duplicates[pair * 256 + index] = 0;
        end
        default: begin
          split_copy(2 * pair, id, split);
          push_idle(2 * pair + 1, SPLIT_COPY_CYCLES + 80);
          split_copy(2 * pair + 1, id, split);
          heads_expected_aborts[pair * 256 + index] = undecided ? 1 : 0;
          heads_expected_duplicates[pair * 256 + index] = 1;
        end
      endcase
    endfunction

    // A frame whole on one leg, and 200 cycles after its end a copy on the other leg whose sequence lies
    // 1,000 behind. The copy's head ends before its sequence, in a burst of its own, so it goes east
    // undecided and must end with abort once the rogue sequence arrives.
    localparam int ROGUE_INDEX = 176;

    function void rogue_case(int pair, int split, bit vlan);
      int index;
      int whole_leg;
      int copy_port;
      int delivered;
      int copy;
      index = ROGUE_INDEX + 2 * (split - 1) + vlan;
      whole_leg = (split + vlan) % 2;
      copy_port = 2 * pair + 1 - whole_leg;
      delivered = new_frame(pair, index, 120, 1'b1, vlan, rand_range(0, 65535));
      copy = new_frame(pair, index, 120, 1'b1, vlan, (frames[delivered].seq - 1000) & 16'hFFFF);
      frames[copy].never = 1'b1;
      align_ports(2 * pair, 2 * pair + 1, 40);
      void'(push_burst(2 * pair + whole_leg, '{whole(delivered)}));
      push_idle(copy_port, 125 + 200);
      void'(push_burst(copy_port, '{piece(copy, 0, split, 1'b0)}));
      push_idle(copy_port, 40);
      void'(push_burst(copy_port, '{piece(copy, split, frames[copy].length() - split, 1'b1)}));
      heads_expected_aborts[pair * 256 + index] = 1;
      heads_expected_duplicates[pair * 256 + index] = 0;
      heads_expected_rogue[pair * 256 + index] = 1;
    endfunction

    function string heads_note(int index);
      if (index >= ROGUE_INDEX) return $sformatf("rogue copy, head of %0d bytes", (index - ROGUE_INDEX) / 2 + 1);
      return $sformatf("split %0d, case %0d", index / 8, (index / 2) % 4);
    endfunction

    // leg 1 well after leg 0, so that every second copy is decided after the first has ended
    function void late_copy(int pair, gem_piece_t leg0[$], gem_piece_t leg1[$]);
      align_ports(2 * pair, 2 * pair + 1, 40);
      void'(push_burst(2 * pair, leg0));
      push_idle(2 * pair + 1, 600);
      if (leg1.size() > 0) void'(push_burst(2 * pair + 1, leg1));
    endfunction

    // Leg 0 opens f1 and leg 1, lag cycles behind, brings its tail, then leg 0 brings the next frame
    // f2. With cut set, leg 0's burst ends inside f1 after head bytes and f2 comes in leg 0's next
    // burst, its sequence byte margin cycles after leg 1's last byte of f1. Otherwise leg 0's fragment
    // ends after head bytes, leg 1 takes over, and leg 0 sends the tail and f2 margin cycles behind it.
    function void source_move_case(int pair, int index, int head, int tail, bit vlan, bit cut, int margin,
                                   int lag, ref int f1, ref int f2);
      int leg0;
      int leg1;
      int seq;
      int gap;
      leg0 = 2 * pair;
      leg1 = 2 * pair + 1;
      seq = rand_range(0, 65535);
      f1 = new_frame(pair, index, head + tail, 1'b1, vlan, seq);
      f2 = new_frame(pair, index, 64, 1'b1, vlan, (seq + 1) & 16'hFFFF);

      // leg 0
      if (cut) begin
        void'(push_burst(leg0, '{whole(f1)}, 5 + head, 1'b1));
        gap = margin + lag + tail - 6 - frames[f2].seq_offset();
        check(gap >= 0, $sformatf("pair %0d index %0d: no room for f2 %0d cycles after the tail", pair, index, margin));
        push_idle(leg0, gap);
        void'(push_burst(leg0, '{whole(f2)}));
      end else begin
        void'(push_burst(leg0, '{piece(f1, 0, head, 1'b0)}));
        push_idle(leg0, margin + lag - 5);
        void'(push_burst(leg0, '{piece(f1, head, tail, 1'b1), whole(f2)}));
      end

      // leg 1, with f2 well after leg 0's copy
      push_idle(leg1, lag);
      void'(push_burst(leg1, '{whole(f1)}));
      push_idle(leg1, margin + 30);
      void'(push_burst(leg1, '{whole(f2)}));
    endfunction

    // A frame of 24 + count bytes in a 24-byte gem frame that holds the sequence and then one gem
    // frame for each further byte. Each byte closes the packer's accumulator, so a port that waits
    // for the arbiter is among those served first.
    function int byte_pieces(int port, int index, int count, ref gem_piece_t pieces[$]);
      int id;
      id = new_frame(port / 2, index, 24 + count, 1'b1, 1'b0, rand_range(0, 65535));
      pieces.push_back(piece(id, 0, 24, 1'b0));
      for (int n = 0; n < count; n++) pieces.push_back(piece(id, 24 + n, 1, n == count - 1));
      return id;
    endfunction

    // Leg 0's burst is cut inside f1 after head bytes, and leg 1, lag cycles behind, ends its first
    // fragment of f1 there, sends a filler frame g of its own, then f1's tail. Leg 0's next burst brings
    // f2 with its sequence byte margin cycles after the tail's last byte.
    function void move_cut_case(int pair, int index, int head, int tail, int filler, int margin, int lag,
                                ref int f1, ref int f2, ref int g);
      int leg0;
      int leg1;
      int seq;
      int gap;
      leg0 = 2 * pair;
      leg1 = 2 * pair + 1;
      seq = rand_range(0, 65535);
      f1 = new_frame(pair, index, head + tail, 1'b1, 1'b0, seq);
      f2 = new_frame(pair, index, 64, 1'b1, 1'b0, (seq + 1) & 16'hFFFF);
      g = new_frame(pair, index + 128, filler, 1'b1, 1'b1, rand_range(0, 65535));

      // leg 0
      void'(push_burst(leg0, '{whole(f1)}, 5 + head, 1'b1));
      gap = lag + filler + tail + margin + 4 - frames[f2].seq_offset();
      push_idle(leg0, gap);
      void'(push_burst(leg0, '{whole(f2)}));

      // leg 1, with f2 well after leg 0's copy
      push_idle(leg1, lag);
      void'(push_burst(leg1, '{piece(f1, 0, head, 1'b0), whole(g), piece(f1, head, tail, 1'b1)}));
      push_idle(leg1, margin + 40);
      void'(push_burst(leg1, '{whole(f2)}));
    endfunction

    // Frame f0 moves from leg 0 to leg 1 at leg 0's fragment end, and leg 1 brings its last word. Leg 0
    // then opens f1, the stream's next frame, ends its fragment after head1 bytes and sends f1's rest
    // only much later, while leg 1 sends its copy of f1's head, a frame g of its own and then f1's rest.
    // Cycles count from the case's start on both ports.
    function void move_twice_case(int pair, int index, int head0, int tail0, int head1, int filler, int lag,
                                  ref int f0, ref int f1, ref int g);
      int leg0;
      int leg1;
      int seq;
      int move_gap;
      leg0 = 2 * pair;
      leg1 = 2 * pair + 1;
      seq = rand_range(0, 65535);
      f0 = new_frame(pair, index, head0 + tail0, 1'b1, 1'b0, seq);
      f1 = new_frame(pair, index, head1 + 40, 1'b1, 1'b0, (seq + 1) & 16'hFFFF);
      g = new_frame(pair, index + 128, filler, 1'b1, 1'b1, rand_range(0, 65535));

      // leg 0 sends f0's tail after leg 1's copy of it, then f1's head at once
      move_gap = lag + tail0 + 8;
      void'(push_burst(leg0, '{piece(f0, 0, head0, 1'b0)}));
      push_idle(leg0, move_gap);
      void'(push_burst(leg0, '{piece(f0, head0, tail0, 1'b1), piece(f1, 0, head1, 1'b0)}));
      push_idle(leg0, lag + filler + 80);
      void'(push_burst(leg0, '{piece(f1, head1, 40, 1'b1)}));

      // leg 1 lag cycles behind leg 0 on both frames
      push_idle(leg1, lag);
      void'(push_burst(leg1, '{whole(f0)}));
      push_idle(leg1, move_gap + 5);
      void'(push_burst(leg1, '{piece(f1, 0, head1, 1'b0), whole(g), piece(f1, head1, 40, 1'b1)}));
    endfunction

    // one frame of a port alone, a first fragment and then count fragments of size bytes, after delay idle cycles
    function int fragmented_frame(int port, int index, int seq, int first, int size, int count, int delay);
      gem_piece_t pieces[$];
      int id;
      id = new_frame(port / 2, index, first + count * size, 1'b1, 1'b0, seq);
      pieces.push_back(piece(id, 0, first, count == 0));
      for (int n = 0; n < count; n++) pieces.push_back(piece(id, first + n * size, size, n == count - 1));
      push_idle(port, delay);
      void'(push_burst(port, pieces));
      return id;
    endfunction

    // bch syndrome of an error pattern; header bit j (1 to 39) weighs x^(j-1), bit 0 is the parity bit
    function logic [11:0] hec_syndrome(logic [39:0] flip);
      logic [11:0] column;
      logic [11:0] syndrome;
      column = 12'd1;
      syndrome = '0;
      for (int position = 1; position < 40; position++) begin
        if (flip[position]) syndrome ^= column;
        column = column[11] ? ({column[10:0], 1'b0} ^ HEC_POLY) : {column[10:0], 1'b0};
      end
      return syndrome;
    endfunction

    function int hec_key(logic [39:0] flip);
      return {19'd0, ^flip, hec_syndrome(flip)};
    endfunction

    // Idle headers with every error pattern of one and two bits, which must be corrected, and
    // patterns of three and four bits that no pattern of two bits or fewer explains, which must
    // not. Returns the counts that HEC_CORRECTED and HEC_UNCORRECTABLE must rise by.
    function void hec_sweep(int first_port, int ports, int wrong_count, ref int corrected, ref int uncorrectable);
      bit explained[int];
      logic [39:0] flip;
      gem_piece_t bursts[16][$];
      gem_piece_t gem;
      int port;
      int placed;
      int first;
      int second;
      int third;
      int fourth;
      int tries;
      corrected = 0;
      uncorrectable = 0;
      explained[hec_key('0)] = 1'b1;
      for (int a = 0; a < 40; a++) begin
        for (int b = a; b < 40; b++) begin
          flip = '0;
          flip[a] = 1'b1;
          flip[b] = 1'b1;
          explained[hec_key(flip)] = 1'b1;
          gem = idle_piece();
          gem.header_flip = flip;
          port = first_port + corrected % ports;
          bursts[port].push_back(gem);
          corrected++;
        end
      end
      for (int p = first_port; p < first_port + ports; p++) begin
        for (int n = 0; n < bursts[p].size(); n += 40) begin
          gem_piece_t pieces[$];
          for (int k = n; k < n + 40 && k < bursts[p].size(); k++) pieces.push_back(bursts[p][k]);
          void'(push_burst(p, pieces));
          push_idle(p, 4);
        end
      end

      // an uncorrectable header drops the rest of its burst, so each stands alone
      placed = 0;
      tries = 0;
      while (placed < wrong_count && tries < 100000) begin
        tries++;
        first = rand_range(0, 39);
        second = rand_range(0, 39);
        third = rand_range(0, 39);
        fourth = (placed % 2 == 0) ? -1 : rand_range(0, 39);
        if (first == second || first == third || second == third || fourth == first || fourth == second || fourth == third) continue;
        flip = '0;
        flip[first] = 1'b1;
        flip[second] = 1'b1;
        flip[third] = 1'b1;
        if (fourth >= 0) flip[fourth] = 1'b1;
        if (explained.exists(hec_key(flip))) continue;
        gem = idle_piece();
        gem.header_flip = flip;
        port = first_port + placed % ports;
        void'(push_burst(port, '{gem}));
        push_idle(port, 4);
        placed++;
      end
      check(placed == wrong_count, $sformatf("found %0d uncorrectable header patterns, meant %0d", placed, wrong_count));
      uncorrectable = placed;
    endfunction

    // The same one- and two-bit patterns on the headers of frames, one pattern to a gem frame of 8
    // payload bytes after a 24-byte head, so that a wrong correction of the port-id, pti or pli
    // spoils a frame that must be delivered. Two frames of different streams alternate their gem
    // frames in each burst, so that every write-back goes to another entry than the next read.
    // Takes the patterns from first to last and returns their number.
    function int hec_frame_sweep(int ports[$], int index, int first, int last);
      logic [39:0] flips[$];
      logic [39:0] flip;
      int pattern;
      int turn;
      for (int a = 0; a < 40; a++) begin
        for (int b = a; b < 40; b++) begin
          flip = '0;
          flip[a] = 1'b1;
          flip[b] = 1'b1;
          if (flips.size() < last + 1) flips.push_back(flip);
        end
      end
      flips = flips[first:last];
      pattern = 0;
      turn = 0;
      while (pattern < flips.size()) begin
        gem_piece_t pieces[$];
        int port;
        port = ports[turn % ports.size()];
        alternate_streams(port, index, pieces);
        foreach (pieces[n]) begin
          if (pattern < flips.size()) pieces[n].header_flip = flips[pattern];
          pattern++;
        end
        void'(push_burst(port, pieces));
        push_idle(port, 4);
        turn++;
      end
      return flips.size();
    endfunction

    // Two 136-byte frames of the port's own streams, index + port % 2 and index + 2 + port % 2, each
    // in a 24-byte head and then 8-byte gem frames taken in turn, ready for one burst
    function void alternate_streams(int port, int index, ref gem_piece_t pieces[$]);
      int ids[2];
      pieces.delete();
      for (int k = 0; k < 2; k++) begin
        int key;
        key = (port / 2) * 256 + index + 2 * k + port % 2;
        if (!next_seq.exists(key)) next_seq[key] = rand_range(0, 65535);
        ids[k] = new_frame(port / 2, index + 2 * k + port % 2, 136, 1'b1, 1'b0, next_seq[key]);
        next_seq[key] = (next_seq[key] + 1) & 16'hFFFF;
        pieces.push_back(piece(ids[k], 0, 24, 1'b0));
      end
      for (int offset = 24; offset < 136; offset += 8) begin
        for (int k = 0; k < 2; k++) pieces.push_back(piece(ids[k], offset, 8, offset + 8 == 136));
      end
    endfunction

    // a burst whose byte at fault_at is presented with los high, then los for fault_cycles in all
    function void burst_fault_at(int port, gem_piece_t pieces[$], int fault_at, int fault_cycles);
      line_item_t item;
      void'(push_burst(port, pieces, fault_at + 1, 1'b0));
      item = port_queue[port].pop_back();
      item.los = 1'b1;
      port_queue[port].push_back(item);
      push_fault(port, fault_cycles - 1, 1'b0);
    endfunction

    // one-cycle faults, each after a burst cut at its first byte: two ingress words a pulse
    function void fault_storm(int port, int pulses);
      line_item_t item;
      item.valid = 1'b1;
      item.burst_start = 1'b1;
      item.burst_end = 1'b0;
      item.los = 1'b0;
      item.lof = 1'b0;
      item.data = 8'h00;
      item.frame = -1;
      item.offset = -1;
      for (int n = 0; n < pulses; n++) begin
        port_queue[port].push_back(item);
        push_fault(port, 1, n[0]);
      end
    endfunction

  endclass

endpackage
