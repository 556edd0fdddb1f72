package ure_partition_tb_pkg;

  localparam int PORTS = 4;
  localparam int INDEXES = 256;
  localparam int INGRESS_DEPTH = 12;
  // cycles after a line-rate window by which its last word leaves: three bytes to complete the word that straddles
  // its end, one to close it and nine to frag_* (specification, Latency), and six of the round robin, which grants
  // a waiting port at least once in six cycles (tb/README.rst, Skid FIFO bound)
  localparam int WINDOW_DEADLINE = 19;
  localparam logic [11:0] HEC_POLY = 12'h539;
  localparam logic [39:0] HEADER_XOR = 40'hB6AB31E055;

  // byte kinds on a framer port
  localparam int KIND_NONE = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_PAYLOAD = 2;
  localparam int KIND_HUNT = 3;

  // events counted per port
  localparam int EVENT_CORRECTED = 0;
  localparam int EVENT_UNCORRECTABLE = 1;
  localparam int EVENT_WINDOW_MISS = 2;
  localparam int EVENT_FCS_ERROR = 3;
  localparam int EVENT_TRUNCATED = 4;
  localparam int EVENT_OVERFLOW = 5;
  localparam int EVENTS = 6;

  // partner field rules
  localparam int PARTNER_NONE = 0;
  localparam int PARTNER_EXACT = 1;
  localparam int PARTNER_IF_VALID = 2;

  // entry states of the bench's copy of a context
  localparam int ENTRY_IDLE = 0;
  localparam int ENTRY_OPEN = 1;
  localparam int ENTRY_UNKNOWN = 2;

  // burst ends
  localparam int END_NORMAL = 0;
  localparam int END_CUT = 1;
  localparam int END_FAULT = 2;

  typedef struct {
    bit         valid;
    bit         burst_start;
    bit         burst_end;
    bit         los;
    bit         lof;
    logic [7:0] data;
    int         kind;
    int         fragment;
    int         offset;
    int         cut_fragment;
  } line_item_t;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [39:0] gem_header_line(int pli, int port_id, int pti);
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
    return {codeword, ^codeword} ^ HEADER_XOR;
  endfunction

  class frame_rec;
    int id;
    int port;
    int index;
    logic [7:0] bytes[];
    longint arrival[];
    int sent;
    bit cut;
    bit fcs_good;
    int seq_byte;
    logic [15:0] seq;
    int untagged_byte;

    function int length();
      return bytes.size();
    endfunction

    function logic [31:0] crc_upto(int count);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int i = 0; i < count; i++) crc = crc32_byte(crc, bytes[i]);
      return crc;
    endfunction

    // where the sequence completes or the frame is known to be untagged
    function void classify();
      int count;
      count = bytes.size();
      seq_byte = -1;
      untagged_byte = -1;
      seq = '0;
      fcs_good = crc_upto(count) == ure_pkg::CRC32_RESIDUE;
      if (count <= 13) begin
        untagged_byte = count - 1;
      end else if ({bytes[12], bytes[13]} == ure_pkg::RTAG_ETHERTYPE) begin
        if (count >= 18) begin
          seq_byte = 17;
          seq = {bytes[16], bytes[17]};
        end else begin
          untagged_byte = count - 1;
        end
      end else if ({bytes[12], bytes[13]} == ure_pkg::VLAN_ETHERTYPE) begin
        if (count <= 17) begin
          untagged_byte = count - 1;
        end else if ({bytes[16], bytes[17]} == ure_pkg::RTAG_ETHERTYPE) begin
          if (count >= 22) begin
            seq_byte = 21;
            seq = {bytes[20], bytes[21]};
          end else begin
            untagged_byte = count - 1;
          end
        end else begin
          untagged_byte = 17;
        end
      end else begin
        untagged_byte = 13;
      end
    endfunction
  endclass

  class frag_rec;
    int id;
    int port;
    int index;
    int frame;
    int first_offset;
    int length;
    bit ends_frame;
    bit cut;
    bit fault_cut;
    bit dropped;
    bit may_drop;
    longint header_cycle;
    longint first_cycle;
    longint last_cycle;
    int partner_rule;
    bit partner_valid;
    int partner_count;
    logic [31:0] partner_crc;
  endclass

  // one expected word on frag_*, or the fault word that closes a port's copies
  class expect_rec;
    bit is_fault;
    bit close_only;
    bit header_cut;
    bit optional;
    bit overflow;
    int fault_index;
    int fragment;
    int index;
    logic [3:0] lanes;
    logic [31:0] data;
    int offset;
    bit frame_start;
    bit frame_end;
    bit frag_start;
    bit frag_end;
    bit error;
    bit seq_valid;
    logic [15:0] seq;
    bit untagged;
    bit fcs_good;
  endclass

  class partition_env;
    int unsigned rng_state = 32'h1234_5678;
    longint cycle;
    int errors;
    int checks;
    int words_checked;
    int partner_exact;
    int partner_if_valid;
    int partner_seen_valid;
    int faults_checked;
    int closes_seen;
    int header_closes;
    int held_cycles;
    bit trace;

    // configuration as driven
    logic [11:0] window_base[PORTS];
    bit port_enable[PORTS];

    // the phase being built, then the queues being driven
    line_item_t plan[PORTS][$];
    bit ready_plan[$];
    line_item_t drive[PORTS][$];
    bit ready_queue[$];
    bit ready_default = 1'b1;
    bit ingress_closed;
    longint lossy_from;
    longint lossy_to;
    bit lossy_port[PORTS];
    bit exact_overflow;
    int optional_taken[PORTS];
    int optional_skipped[PORTS];

    // line-rate window: bursts of in-window fragments only, and what left on frag_* of the window's bytes
    bit payload_only;
    longint popped;
    longint window_first_pop = -1;
    longint window_from = -1;
    longint window_to = -1;
    longint window_deadline = -1;
    int window_length;
    int throttle;
    longint window_offered;
    longint window_payload;
    longint window_headers;
    longint window_late;
    int window_max_latency;

    frame_rec frames[$];
    frag_rec frags[$];
    // words expected and words seen of each fragment
    int frag_words_expected[int];
    int frag_words_seen[int];
    int frag_words_good[int];
    expect_rec expect_queue[PORTS][$];

    // frames between fragments on each port, cut ones among them until their end is sent
    int open_frames[PORTS][$];

    // bench copy of each context at the start of the phase
    int entry_state[PORTS][INDEXES];
    int entry_count[PORTS][INDEXES];
    logic [31:0] entry_crc[PORTS][INDEXES];
    int phase_fragments[PORTS][$];
    longint phase_faults[PORTS][$];

    int event_min[EVENTS][PORTS];
    int event_max[EVENTS][PORTS];
    int event_seen[EVENTS][PORTS];

    // checker state per port
    bit visible_open[PORTS];
    int visible_index[PORTS];
    bit pending_close[PORTS];
    bit extra_fault_ok[PORTS];

    function new();
      foreach (port_enable[port]) begin
        port_enable[port] = 1'b1;
        lossy_port[port] = 1'b1;
        window_base[port] = '0;
        for (int index = 0; index < INDEXES; index++) entry_state[port][index] = ENTRY_IDLE;
      end
      clear_events();
    endfunction

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int rand_range(int low, int high);
      return low + int'(rand32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30 || trace) $display("ure_partition_tb: cycle %0d: %s", cycle, message);
      if (errors == 30) $display("ure_partition_tb: further errors not printed");
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition) fail(message);
    endfunction

    function void clear_events();
      for (int kind = 0; kind < EVENTS; kind++) begin
        for (int port = 0; port < PORTS; port++) begin
          event_min[kind][port] = 0;
          event_max[kind][port] = 0;
          event_seen[kind][port] = 0;
        end
      end
    endfunction

    function void expect_event(int kind, int port, int count);
      event_min[kind][port] += count;
      event_max[kind][port] += count;
    endfunction

    function void check_events(string phase);
      string names[EVENTS] = '{"hec_corrected", "hec_uncorrectable", "window_miss", "fcs_error", "truncated", "overflow"};
      for (int kind = 0; kind < EVENTS; kind++) begin
        for (int port = 0; port < PORTS; port++) begin
          string bound;
          bound = event_max[kind][port] > event_min[kind][port] ? "at least" : "exactly";
          check(event_seen[kind][port] >= event_min[kind][port] && event_seen[kind][port] <= event_max[kind][port],
                $sformatf("%s: port %0d gave %0d event_%s strobes, expected %s %0d", phase, port,
                          event_seen[kind][port], names[kind], bound, event_min[kind][port]));
        end
      end
      clear_events();
    endfunction

    // frames

    function int new_frame(int port, int index, int length, int tag, bit good);
      frame_rec f;
      logic [31:0] crc;
      logic [7:0] head[$];
      logic [7:0] first_random;
      logic [7:0] second_random;
      logic [7:0] third_random;
      f = new();
      f.id = frames.size();
      f.port = port;
      f.index = index;
      f.bytes = new[length];
      f.arrival = new[length];
      foreach (f.arrival[i]) f.arrival[i] = -1;
      for (int i = 0; i < length; i++) f.bytes[i] = 8'(rand32());
      first_random = 8'(rand32());
      second_random = 8'(rand32());
      third_random = 8'(rand32());
      case (tag)
        0: head = '{8'h08, 8'h00};
        1: head = '{8'hF1, 8'hC1, 8'h00, 8'h00, first_random, second_random};
        2: head = '{8'h81, 8'h00, 8'h20, third_random, 8'hF1, 8'hC1, 8'h00, 8'h00, first_random, second_random};
        3: head = '{8'h81, 8'h00, 8'h20, third_random, 8'h86, 8'hDD};
        default: head = '{8'h81, 8'h00, 8'h20, 8'h01, 8'h81, 8'h00, 8'h30, 8'h02, 8'hF1, 8'hC1, 8'h00, 8'h00,
                          first_random, second_random};
      endcase
      foreach (head[i]) if (12 + i < length) f.bytes[12 + i] = head[i];
      if (length > 4) begin
        crc = ~f.crc_upto(length - 4);
        for (int i = 0; i < 4; i++) f.bytes[length - 4 + i] = crc[8*i +: 8];
      end
      if (!good) begin
        int position;
        position = rand_range(0, length - 1);
        f.bytes[position] ^= 8'(1 << rand_range(0, 7));
      end
      f.classify();
      frames.push_back(f);
      return f.id;
    endfunction

    function int random_length();
      int pick;
      pick = rand_range(0, 99);
      if (pick < 15) return rand_range(8, 26);
      if (pick < 85) return rand_range(27, 200);
      return rand_range(201, 700);
    endfunction

    function int random_tag();
      int pick;
      pick = rand_range(0, 99);
      if (pick < 45) return 1;
      if (pick < 70) return 2;
      if (pick < 82) return 0;
      if (pick < 92) return 3;
      return 4;
    endfunction

    function bit index_open(int port, int index);
      for (int i = 0; i < open_frames[port].size(); i++) if (frames[open_frames[port][i]].index == index) return 1'b1;
      return 1'b0;
    endfunction

    // an index free on this port, often from a small pool shared by both legs
    function int free_index(int port);
      int index;
      for (int attempt = 0; attempt < 64; attempt++) begin
        if (chance(50)) index = rand_range(0, 7);
        else index = rand_range(0, INDEXES - 1);
        if (!index_open(port, index)) return index;
      end
      return -1;
    endfunction

    // framer bytes

    function void push_item(int port, bit valid, logic [7:0] data, bit burst_start, int kind, int fragment, int offset);
      line_item_t item;
      item.valid = valid;
      item.burst_start = burst_start;
      item.burst_end = 1'b0;
      item.los = 1'b0;
      item.lof = 1'b0;
      item.data = data;
      item.kind = kind;
      item.fragment = fragment;
      item.offset = offset;
      item.cut_fragment = -1;
      plan[port].push_back(item);
    endfunction

    function void push_idle(int port, int cycles);
      for (int i = 0; i < cycles; i++) push_item(port, 1'b0, 8'h00, 1'b0, KIND_NONE, -1, -1);
    endfunction

    // valid bytes outside any burst
    function void push_hunt(int port, int count);
      for (int i = 0; i < count; i++) push_item(port, 1'b1, 8'(rand32()), 1'b0, KIND_HUNT, -1, -1);
    endfunction

    // loss of signal or frame, with random bytes presented meanwhile
    function void push_fault(int port, int cycles, bit loss_of_frame, int cut_fragment);
      for (int i = 0; i < cycles; i++) begin
        bit valid;
        valid = chance(50);
        push_item(port, valid, 8'(rand32()), 1'b0, KIND_NONE, -1, -1);
        plan[port][plan[port].size() - 1].los = !loss_of_frame;
        plan[port][plan[port].size() - 1].lof = loss_of_frame;
        if (i == 0) plan[port][plan[port].size() - 1].cut_fragment = cut_fragment;
      end
      phase_faults[port].push_back(longint'(plan[port].size() - cycles));
      open_frames[port].delete();
    endfunction

    function void push_header(int port, int pli, int port_id, int pti, bit burst_start);
      logic [39:0] header;
      int first_bit;
      int second_bit;
      header = gem_header_line(pli, port_id, pti);
      if (chance(6)) begin
        first_bit = rand_range(0, 39);
        second_bit = (first_bit + rand_range(1, 39)) % 40;
        header[first_bit] = ~header[first_bit];
        if (chance(50)) header[second_bit] = ~header[second_bit];
        expect_event(EVENT_CORRECTED, port, 1);
      end
      for (int i = 0; i < 5; i++) begin
        push_item(port, 1'b1, header[39 - 8*i -: 8], burst_start && i == 0, KIND_HEADER, -1, -1);
      end
    endfunction

    // header error patterns: the syndrome and parity that a pattern leaves
    function int hec_key(logic [39:0] flip);
      logic [11:0] column;
      logic [11:0] syndrome;
      column = 12'd1;
      syndrome = '0;
      for (int position = 1; position < 40; position++) begin
        if (flip[position]) syndrome ^= column;
        column = column[11] ? ({column[10:0], 1'b0} ^ HEC_POLY) : {column[10:0], 1'b0};
      end
      return {19'd0, ^flip, syndrome};
    endfunction

    function void push_flipped_header(int port, logic [39:0] flip, bit burst_start, bit burst_end);
      logic [39:0] header;
      header = gem_header_line(0, rand_range(0, 4095), 0) ^ flip;
      for (int i = 0; i < 5; i++) push_item(port, 1'b1, header[39 - 8*i -: 8], burst_start && i == 0, KIND_HEADER, -1, -1);
      plan[port][plan[port].size() - 1].burst_end = burst_end;
    endfunction

    // idle headers with every pattern of one and two bit errors, 40 to a burst, which must be corrected, then
    // patterns of three and four bits that no pattern of two bits or fewer explains, one to a burst, which must not
    function void hec_sweep(int wrong_count);
      bit explained[int];
      logic [39:0] flips[PORTS][$];
      logic [39:0] flip;
      int count;
      int placed;
      int bits[4];
      count = 0;
      explained[hec_key('0)] = 1'b1;
      for (int a = 0; a < 40; a++) begin
        for (int b = a; b < 40; b++) begin
          flip = '0;
          flip[a] = 1'b1;
          flip[b] = 1'b1;
          explained[hec_key(flip)] = 1'b1;
          flips[count % PORTS].push_back(flip);
          expect_event(EVENT_CORRECTED, count % PORTS, 1);
          count++;
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        foreach (flips[port][n]) push_flipped_header(port, flips[port][n], n % 40 == 0, n % 40 == 39 || n == flips[port].size() - 1);
        push_idle(port, 4);
      end
      placed = 0;
      for (int tries = 0; placed < wrong_count && tries < 100000; tries++) begin
        for (int i = 0; i < 4; i++) bits[i] = rand_range(0, 39);
        if (placed % 2 == 0) bits[3] = bits[0];
        if (bits[0] == bits[1] || bits[0] == bits[2] || bits[1] == bits[2] || placed % 2 == 1 && (bits[3] == bits[0] || bits[3] == bits[1] || bits[3] == bits[2])) continue;
        flip = '0;
        foreach (bits[i]) flip[bits[i]] = 1'b1;
        if (explained.exists(hec_key(flip))) continue;
        push_flipped_header(placed % PORTS, flip, 1'b1, 1'b1);
        push_idle(placed % PORTS, 4);
        expect_event(EVENT_UNCORRECTABLE, placed % PORTS, 1);
        placed++;
      end
      check(placed == wrong_count, $sformatf("bench: found %0d uncorrectable header patterns, meant %0d", placed, wrong_count));
    endfunction

    // a GEM frame carrying the next pli bytes of a frame, of which only the first sent_count reach the line
    function int push_fragment(int port, int frame, int pli, bit burst_start, int sent_count);
      frame_rec f;
      frag_rec g;
      f = frames[frame];
      g = new();
      g.id = frags.size();
      g.port = port;
      g.index = f.index;
      g.frame = frame;
      g.first_offset = f.sent;
      g.length = sent_count;
      g.ends_frame = f.sent + pli == f.length();
      g.dropped = f.cut;
      g.header_cycle = plan[port].size();
      push_header(port, pli, (int'(window_base[port]) + f.index) % 4096, g.ends_frame ? 1 : 0, burst_start);
      g.first_cycle = plan[port].size();
      for (int i = 0; i < sent_count; i++) begin
        push_item(port, 1'b1, f.bytes[f.sent + i], 1'b0, KIND_PAYLOAD, g.id, f.sent + i);
      end
      g.last_cycle = plan[port].size() - 1;
      f.sent += pli;
      frags.push_back(g);
      phase_fragments[port].push_back(g.id);
      if (g.ends_frame && !f.cut && sent_count == pli && !f.fcs_good) expect_event(EVENT_FCS_ERROR, port, 1);
      return g.id;
    endfunction

    function void push_window_miss(int port, int pli, bit burst_start);
      int port_id;
      if (chance(50)) port_id = int'(window_base[port]) - rand_range(1, 40);
      else port_id = int'(window_base[port]) + INDEXES + rand_range(0, 40);
      push_header(port, pli, port_id, rand_range(0, 1), burst_start);
      for (int i = 0; i < pli; i++) push_item(port, 1'b1, 8'(rand32()), 1'b0, KIND_HUNT, -1, -1);
      expect_event(EVENT_WINDOW_MISS, port, 1);
    endfunction

    // one allocation's burst of GEM frames from the port's open and new frames
    function void random_burst(int port, int space, int end_mode);
      bit first;
      int last_fragment;
      int pick;
      int frame;
      int remaining;
      int pli;
      int sent_count;
      int index;
      int length;
      int tag;
      int cycles;
      first = 1'b1;
      last_fragment = -1;
      while (space >= 6) begin
        pick = rand_range(0, 99);
        if (pick < 6 && !payload_only) begin
          push_header(port, 0, rand_range(0, 4095), 0, first);
          space -= 5;
          last_fragment = -1;
        end else if (pick < 10 && !payload_only) begin
          pli = rand_range(1, space - 5 < 30 ? space - 5 : 30);
          push_window_miss(port, pli, first);
          space -= 5 + pli;
          last_fragment = -1;
        end else begin
          if (open_frames[port].size() > 0 && (chance(55) || open_frames[port].size() >= 3)) begin
            pick = rand_range(0, open_frames[port].size() - 1);
            frame = open_frames[port][pick];
            open_frames[port].delete(pick);
          end else begin
            index = free_index(port);
            if (index < 0) break;
            length = random_length();
            tag = random_tag();
            frame = new_frame(port, index, length, tag, !chance(8));
          end
          remaining = frames[frame].length() - frames[frame].sent;
          pli = remaining < space - 5 ? remaining : space - 5;
          sent_count = pli;
          // the burst's last GEM frame may be cut by its end or a fault
          if (end_mode != END_NORMAL && !frames[frame].cut && pli >= 2 && space - 5 - pli < 6) sent_count = rand_range(1, pli - 1);
          last_fragment = push_fragment(port, frame, pli, first, sent_count);
          space -= 5 + pli;
          if (sent_count < pli) begin
            frags[last_fragment].cut = 1'b1;
            frags[last_fragment].fault_cut = end_mode == END_FAULT;
            expect_event(EVENT_TRUNCATED, port, 1);
            frames[frame].cut = 1'b1;
            if (frames[frame].sent < frames[frame].length()) open_frames[port].push_back(frame);
            break;
          end
          if (frames[frame].sent < frames[frame].length()) open_frames[port].push_back(frame);
          last_fragment = -1;
        end
        first = 1'b0;
      end
      if (end_mode == END_FAULT) begin
        cycles = rand_range(1, 12);
        push_fault(port, cycles, chance(50), last_fragment);
      end else if (!first) begin
        plan[port][plan[port].size() - 1].burst_end = 1'b1;
        if (chance(end_mode == END_CUT ? 50 : 5) && !payload_only) push_hunt(port, rand_range(1, 3));
      end
    endfunction

    // four ports of bursts for a number of cycles, busy for about busy percent of the time
    function void random_traffic(int cycles, int busy, int cut_percent, int fault_percent);
      int gap;
      int space;
      int end_mode;
      int fault_cycles;
      for (int port = 0; port < PORTS; port++) begin
        while (plan[port].size() < cycles) begin
          space = rand_range(20, 260);
          end_mode = END_NORMAL;
          if (chance(cut_percent)) end_mode = END_CUT;
          else if (chance(fault_percent)) end_mode = END_FAULT;
          random_burst(port, space, end_mode);
          if (busy >= 100) gap = rand_range(0, 3);
          else gap = rand_range(0, 2 * space * (100 - busy) / busy);
          push_idle(port, gap);
          if (chance(fault_percent / 2)) begin
            push_idle(port, 2);
            fault_cycles = rand_range(1, 6);
            push_fault(port, fault_cycles, chance(50), -1);
            push_idle(port, rand_range(2, 5));
          end
        end
      end
    endfunction

    // send the rest of every open frame, so that each port ends the phase with none
    function void finish_frames();
      int frame;
      int remaining;
      for (int port = 0; port < PORTS; port++) begin
        while (open_frames[port].size() > 0) begin
          frame = open_frames[port].pop_front();
          remaining = frames[frame].length() - frames[frame].sent;
          while (remaining > 0) begin
            int pli;
            pli = remaining < 200 ? remaining : 200;
            void'(push_fragment(port, frame, pli, 1'b1, pli));
            plan[port][plan[port].size() - 1].burst_end = 1'b1;
            push_idle(port, rand_range(0, 3));
            remaining -= pli;
          end
        end
      end
    endfunction

    // leg a leaves a first fragment of count bytes open, then leg b starts the same index
    function void partner_case(int port_a, int count, int longest = 80, int extra = 60);
      int port_b;
      int index;
      int frame_a;
      int frame_b;
      int start;
      int length;
      port_b = port_a ^ 1;
      index = rand_range(0, INDEXES - 1);
      while (index_open(port_a, index) || index_open(port_b, index)) index = rand_range(0, INDEXES - 1);
      frame_a = new_frame(port_a, index, count + rand_range(20, extra), 1, 1'b1);
      void'(push_fragment(port_a, frame_a, count, 1'b1, count));
      plan[port_a][plan[port_a].size() - 1].burst_end = 1'b1;
      start = plan[port_a].size() + 48;
      while (plan[port_b].size() < start) push_idle(port_b, 1);
      length = rand_range(30, longest);
      frame_b = new_frame(port_b, index, length, random_tag(), 1'b1);
      void'(push_fragment(port_b, frame_b, frames[frame_b].length(), 1'b1, frames[frame_b].length()));
      plan[port_b][plan[port_b].size() - 1].burst_end = 1'b1;
      push_idle(port_b, 48);
      while (plan[port_a].size() < plan[port_b].size()) push_idle(port_a, 1);
      open_frames[port_a].push_back(frame_a);
      finish_frames();
      pad_programs(48);
      // leg b again, with leg a's frame ended
      frame_b = new_frame(port_b, index, rand_range(30, longest), 1, 1'b1);
      void'(push_fragment(port_b, frame_b, frames[frame_b].length(), 1'b1, frames[frame_b].length()));
      plan[port_b][plan[port_b].size() - 1].burst_end = 1'b1;
      pad_programs(16);
    endfunction

    // frag_ready for the built phase, low only in cycles in which every port is idle
    function void ready_while_idle(int low_percent, int long_percent);
      int longest;
      bit active;
      bit window_long;
      bit was_active;
      longest = 0;
      for (int port = 0; port < PORTS; port++) if (plan[port].size() > longest) longest = plan[port].size();
      was_active = 1'b1;
      window_long = 1'b0;
      for (int cycle = 0; cycle < longest; cycle++) begin
        active = 1'b0;
        for (int port = 0; port < PORTS; port++) begin
          if (cycle < plan[port].size() && (plan[port][cycle].valid || plan[port][cycle].los || plan[port][cycle].lof)) active = 1'b1;
        end
        if (was_active && !active) window_long = chance(long_percent);
        was_active = active;
        if (active) ready_plan.push_back(1'b1);
        else if (window_long) ready_plan.push_back(1'b0);
        else ready_plan.push_back(!chance(low_percent));
      end
    endfunction

    // blocks of traffic on all ports, each followed by a window in which every port is idle
    function void traffic_with_quiet_windows(int blocks, int busy, int cut_percent);
      int longest;
      for (int block = 0; block < blocks; block++) begin
        longest = 0;
        for (int port = 0; port < PORTS; port++) if (plan[port].size() > longest) longest = plan[port].size();
        random_traffic(longest + rand_range(40, 240), busy, cut_percent, 0);
        if (chance(50)) finish_frames();
        pad_programs(rand_range(20, 70));
      end
      finish_frames();
    endfunction

    // single short fragments, each at most two words, with frag_ready low after its last byte
    function void skid_episodes(int episodes);
      int port;
      int frame;
      int pli;
      int remaining;
      int low_start;
      int low_cycles;
      int index;
      int length;
      int tag;
      for (int episode = 0; episode < episodes; episode++) begin
        port = rand_range(0, PORTS - 1);
        if (open_frames[port].size() > 0) begin
          frame = open_frames[port].pop_front();
        end else begin
          index = free_index(port);
          length = rand_range(8, 40);
          tag = random_tag();
          frame = new_frame(port, index, length, tag, !chance(10));
        end
        remaining = frames[frame].length() - frames[frame].sent;
        pli = rand_range(1, 5);
        if (pli > remaining) pli = remaining;
        void'(push_fragment(port, frame, pli, 1'b1, pli));
        plan[port][plan[port].size() - 1].burst_end = 1'b1;
        if (frames[frame].sent < frames[frame].length()) open_frames[port].push_back(frame);
        while (ready_plan.size() < plan[port].size()) ready_plan.push_back(1'b1);
        low_start = rand_range(0, 16);
        low_cycles = rand_range(1, 40);
        for (int i = 0; i < low_start; i++) ready_plan.push_back(1'b1);
        for (int i = 0; i < low_cycles; i++) ready_plan.push_back(1'b0);
        for (int i = 0; i < 24; i++) ready_plan.push_back(1'b1);
        pad_to(ready_plan.size());
      end
    endfunction

    function void pad_to(int cycles);
      for (int port = 0; port < PORTS; port++) if (plan[port].size() < cycles) push_idle(port, cycles - plan[port].size());
    endfunction

    function void pad_programs(int idle);
      int longest;
      longest = 0;
      for (int port = 0; port < PORTS; port++) if (plan[port].size() > longest) longest = plan[port].size();
      for (int port = 0; port < PORTS; port++) push_idle(port, longest + idle - plan[port].size());
    endfunction

    // Words that the port's skid FIFO may hold in the built phase. The packer's pushes are counted as it closes
    // words, and the count restarts once the port has pushed nothing for 6 * words + 4 cycles with frag_ready
    // high, by which the FIFO is empty (tb/README.rst, Partition testbench).
    function int skid_bound(int port);
      int fill;
      int idle;
      int words;
      int highs;
      int most;
      bit fault;
      bit fault_last;
      bit pending;
      bit valid;
      bit push;
      fill = 0;
      idle = 0;
      words = 0;
      highs = 0;
      most = 0;
      fault_last = 1'b0;
      pending = 1'b0;
      for (int cycle = 0; cycle < plan[port].size(); cycle++) begin
        fault = (plan[port][cycle].los || plan[port][cycle].lof) && port_enable[port];
        valid = plan[port][cycle].valid && port_enable[port] && !fault;
        push = pending;
        pending = 1'b0;
        if (fault && !fault_last) begin
          pending = fill != 0;
          push = 1'b1;
          fill = 0;
          idle = 0;
        end else if (valid) begin
          if (fill == 3) push = 1'b1;
          fill = (fill + 1) % 4;
          idle = 0;
        end else if (fill != 0) begin
          if (idle + fill == 3) begin
            push = 1'b1;
            fill = 0;
            idle = 0;
          end else begin
            idle++;
          end
        end
        fault_last = fault;

        if (push) begin
          words++;
          highs = 0;
        end else if (fill == 0 && !pending && words > 0 && (cycle >= ready_plan.size() || ready_plan[cycle])) begin
          highs++;
          if (highs >= 6 * words + 4) begin
            words = 0;
            highs = 0;
          end
        end
        if (words > most) most = words;
      end
      return most;
    endfunction

    // a phase that claims no loss offers no port more words than its skid FIFO holds
    function void check_skid_bound(string phase);
      int words[PORTS];
      for (int port = 0; port < PORTS; port++) begin
        words[port] = -1;
        if (lossy_port[port] && lossy_to > lossy_from) continue;
        words[port] = skid_bound(port);
        check(words[port] <= INGRESS_DEPTH, $sformatf("bench: %s offers port %0d up to %0d words between drains, more than the %0d of a skid FIFO",
                                                      phase, port, words[port], INGRESS_DEPTH));
      end
      $display("ure_partition_tb: %s: at most %0d, %0d, %0d and %0d words between drains (-1 for the port beyond)",
               phase, words[0], words[1], words[2], words[3]);
    endfunction

    // expected words

    function void emit_word(int port, line_item_t items[$], int lanes[$], bit optional);
      expect_rec e;
      frag_rec g;
      frame_rec f;
      int fragment;
      int offset;
      fragment = -1;
      foreach (items[i]) begin
        if (items[i].kind != KIND_PAYLOAD) continue;
        if (frags[items[i].fragment].dropped) continue;
        if (fragment >= 0 && fragment != items[i].fragment) fail("bench: two fragments in one ingress word");
        fragment = items[i].fragment;
      end
      if (fragment < 0) return;
      g = frags[fragment];
      f = frames[g.frame];
      e = new();
      e.optional = optional || g.may_drop;
      e.fragment = fragment;
      if (frag_words_expected.exists(fragment)) frag_words_expected[fragment]++;
      else frag_words_expected[fragment] = 1;
      e.index = g.index;
      e.lanes = '0;
      e.data = '0;
      e.seq = '0;
      e.offset = -1;
      foreach (items[i]) begin
        if (items[i].kind != KIND_PAYLOAD || items[i].fragment != fragment) continue;
        offset = items[i].offset;
        e.lanes[lanes[i]] = 1'b1;
        e.data[8*lanes[i] +: 8] = items[i].data;
        if (e.offset < 0) e.offset = offset;
        if (offset == 0) e.frame_start = 1'b1;
        if (offset == g.first_offset) e.frag_start = 1'b1;
        if (offset == g.first_offset + g.length - 1 && !g.fault_cut) begin
          e.frag_end = 1'b1;
          e.error = g.cut;
        end
        if (offset == f.length() - 1 && !g.cut) e.frame_end = 1'b1;
        if (offset == f.seq_byte) begin
          e.seq_valid = 1'b1;
          e.seq = f.seq;
        end
        if (offset == f.untagged_byte) e.untagged = 1'b1;
      end
      e.fcs_good = f.fcs_good;
      expect_queue[port].push_back(e);
    endfunction

    function void emit_fault(int port, int cut_fragment, bit overflow);
      expect_rec e;
      e = new();
      e.is_fault = 1'b1;
      e.overflow = overflow;
      e.fault_index = cut_fragment >= 0 ? frags[cut_fragment].index : -1;
      e.header_cut = cut_fragment >= 0 && frags[cut_fragment].length == 0;
      expect_queue[port].push_back(e);
    endfunction

    // a fragment cut before its first payload byte has no word of its own, so one without lanes closes it
    function void emit_close(int port, int cut_fragment);
      expect_rec e;
      e = new();
      e.close_only = 1'b1;
      e.fragment = cut_fragment;
      e.index = frags[cut_fragment].index;
      expect_queue[port].push_back(e);
    endfunction

    // the ingress packer as described: lanes in arrival order, a short word closed after its missing cycles
    function void pack_port(int port);
      line_item_t items[$];
      int lanes[$];
      int lane;
      int idle;
      bit fault;
      bit was_fault;
      bit overflow_marked;
      bit lossy;
      lossy = lossy_to > lossy_from && lossy_port[port];
      lane = 0;
      idle = 0;
      was_fault = 1'b0;
      overflow_marked = 1'b0;
      for (int cycle = 0; cycle < plan[port].size(); cycle++) begin
        line_item_t item;
        item = plan[port][cycle];
        if (lossy && !overflow_marked && longint'(cycle) >= lossy_to) begin
          if (items.size() > 0) begin
            emit_word(port, items, lanes, 1'b1);
            items.delete();
            lanes.delete();
            lane = 0;
          end
          emit_fault(port, -1, 1'b1);
          overflow_marked = 1'b1;
        end
        fault = item.los || item.lof;
        if (fault && !was_fault) begin
          if (items.size() > 0) emit_word(port, items, lanes, 1'b1);
          items.delete();
          lanes.delete();
          lane = 0;
          emit_fault(port, item.cut_fragment, 1'b0);
        end
        was_fault = fault;
        if (fault) continue;
        if (item.cut_fragment >= 0 && port_enable[port] && !ingress_closed) emit_close(port, item.cut_fragment);
        if (item.valid && port_enable[port] && !ingress_closed) begin
          items.push_back(item);
          lanes.push_back(lane);
          lane++;
          idle = 0;
          if (lane == 4) begin
            emit_word(port, items, lanes, lossy && longint'(cycle) >= lossy_from && longint'(cycle) < lossy_to);
            items.delete();
            lanes.delete();
            lane = 0;
          end
        end else if (items.size() > 0) begin
          idle++;
          if (idle >= 4 - lane) begin
            emit_word(port, items, lanes, lossy && longint'(cycle) >= lossy_from && longint'(cycle) < lossy_to);
            items.delete();
            lanes.delete();
            lane = 0;
          end
        end
      end
      if (items.size() > 0) fail("bench: a phase ends with a partial ingress word");
    endfunction

    // the other leg's entry as its fragment ends and faults before a cycle left it
    function void entry_at(int port, int index, longint before_cycle, output int state, output int count, output logic [31:0] crc);
      int fault_at;
      state = entry_state[port][index];
      count = entry_count[port][index];
      crc = entry_crc[port][index];
      fault_at = 0;
      for (int k = 0; k < phase_fragments[port].size(); k++) begin
        frag_rec h;
        h = frags[phase_fragments[port][k]];
        if (h.last_cycle >= before_cycle) break;
        while (fault_at < phase_faults[port].size() && phase_faults[port][fault_at] < h.last_cycle) begin
          state = ENTRY_IDLE;
          fault_at++;
        end
        if (h.index == index) entry_after(h, state, count, crc);
      end
      while (fault_at < phase_faults[port].size() && phase_faults[port][fault_at] < before_cycle) begin
        state = ENTRY_IDLE;
        fault_at++;
      end
    endfunction

    // partner fields: the other leg's context for the same index, where no access of it is near
    function void partner_rules(int margin);
      for (int port = 0; port < PORTS; port++) begin
        for (int n = 0; n < phase_fragments[port].size(); n++) begin
          frag_rec g;
          int other;
          longint start;
          bit conflict;
          bit busy;
          int state;
          int count;
          logic [31:0] crc;
          g = frags[phase_fragments[port][n]];
          g.partner_rule = PARTNER_NONE;
          other = port ^ 1;
          if (g.dropped || !port_enable[port] || !port_enable[other]) continue;
          start = g.first_cycle;
          conflict = 1'b0;
          for (int k = 0; k < phase_fragments[other].size(); k++) begin
            frag_rec h;
            h = frags[phase_fragments[other][k]];
            if (h.index == g.index && start >= h.header_cycle - margin && start <= h.last_cycle + margin) conflict = 1'b1;
          end
          for (int k = 0; k < phase_faults[other].size(); k++) begin
            if (phase_faults[other][k] >= start - margin && phase_faults[other][k] <= start + margin) conflict = 1'b1;
          end
          if (conflict) continue;
          entry_at(other, g.index, start, state, count, crc);
          if (state == ENTRY_UNKNOWN) continue;
          busy = 1'b0;
          for (int cycle = 0; cycle < plan[other].size(); cycle++) begin
            if (longint'(cycle) >= start - margin && longint'(cycle) <= start + margin && plan[other][cycle].valid) busy = 1'b1;
          end
          g.partner_rule = busy ? PARTNER_IF_VALID : PARTNER_EXACT;
          g.partner_valid = state == ENTRY_OPEN;
          g.partner_count = count;
          g.partner_crc = crc;
        end
      end
    endfunction

    function void entry_after(frag_rec h, inout int state, inout int count, inout logic [31:0] crc);
      if (h.dropped || h.cut) begin
        state = ENTRY_UNKNOWN;
      end else if (h.ends_frame) begin
        state = ENTRY_IDLE;
      end else begin
        state = ENTRY_OPEN;
        count = h.first_offset + h.length;
        crc = frames[h.frame].crc_upto(count);
      end
    endfunction

    // contexts as the phase leaves them
    function void update_entries();
      longint phase_end;
      for (int port = 0; port < PORTS; port++) begin
        int state;
        int count;
        logic [31:0] crc;
        if (!port_enable[port]) continue;
        phase_end = plan[port].size();
        for (int index = 0; index < INDEXES; index++) begin
          entry_at(port, index, phase_end, state, count, crc);
          if (lossy_to > lossy_from && lossy_port[port]) state = ENTRY_IDLE;
          entry_state[port][index] = state;
          entry_count[port][index] = count;
          entry_crc[port][index] = crc;
        end
      end
    endfunction

    // turn the built phase into driven queues and expected words
    function void load_phase(int partner_margin);
      pad_programs(8);
      partner_rules(partner_margin);
      for (int port = 0; port < PORTS; port++) pack_port(port);
      update_entries();
      for (int port = 0; port < PORTS; port++) begin
        for (int cycle = 0; cycle < plan[port].size(); cycle++) drive[port].push_back(plan[port][cycle]);
        plan[port].delete();
        phase_fragments[port].delete();
        phase_faults[port].delete();
      end
      foreach (ready_plan[cycle]) ready_queue.push_back(ready_plan[cycle]);
      ready_plan.delete();
      lossy_from = 0;
      lossy_to = 0;
      foreach (lossy_port[port]) lossy_port[port] = 1'b1;
    endfunction

    function bit drive_empty();
      for (int port = 0; port < PORTS; port++) if (drive[port].size() > 0) return 1'b0;
      return ready_queue.size() == 0;
    endfunction

    function bit expect_empty();
      for (int port = 0; port < PORTS; port++) if (expect_queue[port].size() > 0) return 1'b0;
      return 1'b1;
    endfunction

    function string describe(expect_rec e);
      if (e.is_fault) return $sformatf("fault word%s", e.overflow ? " after an overflow" : "");
      if (e.close_only) return $sformatf("closing word without lanes of the fragment of index %0d cut after its header", e.index);
      return $sformatf("index %0d offset %0d lanes %b data %08h frame_start %0d frame_end %0d frag_start %0d frag_end %0d error %0d seq_valid %0d seq %04h untagged %0d fcs_good %0d",
                       e.index, e.offset, e.lanes, e.data, e.frame_start, e.frame_end, e.frag_start, e.frag_end,
                       e.error, e.seq_valid, e.seq, e.untagged, e.frame_end ? e.fcs_good : 1'b0);
    endfunction

    function void report_missing(string phase);
      for (int port = 0; port < PORTS; port++) begin
        if (expect_queue[port].size() > 0) begin
          fail($sformatf("%s: port %0d still waits for %0d words, first %s", phase, port,
                         expect_queue[port].size(), describe(expect_queue[port][0])));
          expect_queue[port].delete();
        end
      end
    endfunction

    // the checker

    function void frag_word(logic [31:0] data, logic [99:0] desc);
      int port;
      int index;
      logic [3:0] lanes;
      int offset;
      bit frame_start, frame_end, frag_start, frag_end, seq_valid, untagged, fcs_good, fault, error, partner_valid;
      logic [15:0] seq;
      logic [31:0] partner_crc;
      int partner_count;
      string seen;
      bit described;
      expect_rec e;
      port = int'(desc[1:0]);
      index = int'(desc[9:2]);
      lanes = desc[13:10];
      offset = int'(desc[27:14]);
      frame_start = desc[28];
      frame_end = desc[29];
      frag_start = desc[30];
      frag_end = desc[31];
      seq = desc[47:32];
      seq_valid = desc[48];
      untagged = desc[49];
      fcs_good = desc[50];
      fault = desc[51];
      error = desc[52];
      partner_crc = desc[84:53];
      partner_count = int'(desc[98:85]);
      partner_valid = desc[99];
      words_checked++;
      seen = $sformatf("index %0d offset %0d lanes %b data %08h frame_start %0d frame_end %0d frag_start %0d frag_end %0d error %0d seq_valid %0d seq %04h untagged %0d fcs_good %0d fault %0d",
                       index, offset, lanes, data, frame_start, frame_end, frag_start, frag_end, error, seq_valid,
                       seq, untagged, fcs_good, fault);

      if (trace) $display("- cycle %0d port %0d: %s", cycle, port, seen);
      // fault word: drops what the fault may lose, closes the cut fragment
      if (fault) begin
        int skipped;
        faults_checked++;
        check(lanes == 0, $sformatf("port %0d fault word with lanes %b", port, lanes));
        skipped = 0;
        while (expect_queue[port].size() > 0 && !expect_queue[port][0].is_fault) begin
          e = expect_queue[port].pop_front();
          if (!e.optional) fail($sformatf("port %0d fault word ahead of the word %s", port, describe(e)));
          else skipped++;
        end
        optional_skipped[port] += skipped;
        if (expect_queue[port].size() == 0) begin
          check(extra_fault_ok[port], $sformatf("port %0d unexpected fault word: %s", port, seen));
          check(!frag_end && !error, $sformatf("port %0d repeated fault word closes a fragment: %s", port, seen));
          return;
        end
        e = expect_queue[port].pop_front();
        // every word lost behind a full skid FIFO is a payload word here, so each one is a strobe
        if (e.overflow && exact_overflow) expect_event(EVENT_OVERFLOW, port, skipped);
        if (e.header_cut) begin
          if (frag_end && error && index == e.fault_index) header_closes++;
          check(frag_end && error && index == e.fault_index,
                $sformatf("port %0d fault word does not close the fragment of index %0d cut after its header: %s", port, e.fault_index, seen));
        end else if (visible_open[port]) begin
          check(frag_end && error && index == visible_index[port],
                $sformatf("port %0d fault word does not close the cut fragment of index %0d: %s", port, visible_index[port], seen));
        end else if (e.overflow) begin
          check(frag_end == error, $sformatf("port %0d fault word after an overflow with frag_end and error apart: %s", port, seen));
        end else if (e.fault_index >= 0) begin
          check(frag_end == error && (!frag_end || index == e.fault_index),
                $sformatf("port %0d fault word closes another fragment than index %0d: %s", port, e.fault_index, seen));
        end else begin
          check(!frag_end && !error, $sformatf("port %0d fault word closes a fragment where none was open: %s", port, seen));
        end
        visible_open[port] = 1'b0;
        pending_close[port] = 1'b0;
        extra_fault_ok[port] = e.overflow;
        return;
      end
      extra_fault_ok[port] = 1'b0;

      // word that only closes a cut fragment
      if (lanes == 0 && !pending_close[port] && expect_queue[port].size() > 0 && expect_queue[port][0].close_only) begin
        e = expect_queue[port].pop_front();
        closes_seen++;
        if (frag_end && error && index == e.index) header_closes++;
        check(frag_end && error && index == e.index,
              $sformatf("port %0d word without bytes does not close the fragment of index %0d cut after its header: %s", port, e.index, seen));
        visible_open[port] = 1'b0;
        return;
      end
      if (lanes == 0) begin
        closes_seen++;
        check(pending_close[port] && frag_end && error && index == visible_index[port] && !frag_start,
              $sformatf("port %0d word without bytes where no cut fragment waits to close: %s", port, seen));
        pending_close[port] = 1'b0;
        visible_open[port] = 1'b0;
        return;
      end
      if (pending_close[port]) begin
        fail($sformatf("port %0d cut fragment of index %0d left without its closing word", port, visible_index[port]));
        pending_close[port] = 1'b0;
        visible_open[port] = 1'b0;
      end

      while (expect_queue[port].size() > 0 && expect_queue[port][0].close_only) begin
        e = expect_queue[port].pop_front();
        fail($sformatf("port %0d fragment of index %0d cut after its header left without its closing word, next word %s", port, e.index, seen));
      end
      if (expect_queue[port].size() == 0) begin
        fail($sformatf("port %0d unexpected word: %s", port, seen));
        return;
      end
      e = expect_queue[port][0];
      if (e.is_fault) begin
        fail($sformatf("port %0d word where a fault word was expected: %s", port, seen));
        return;
      end
      void'(expect_queue[port].pop_front());
      if (e.optional) optional_taken[port]++;
      if (frag_words_seen.exists(e.fragment)) frag_words_seen[e.fragment]++;
      else frag_words_seen[e.fragment] = 1;

      described = index == e.index && lanes == e.lanes && offset == e.offset && frame_start == e.frame_start &&
                  frame_end == e.frame_end && frag_start == e.frag_start && seq_valid == e.seq_valid &&
                  (!seq_valid || seq == e.seq) && untagged == e.untagged && (!frame_end || fcs_good == e.fcs_good) &&
                  (frag_end == e.frag_end && error == e.error || e.error && !frag_end && !error);
      check(described, $sformatf("port %0d word\n    seen     %s\n    expected %s", port, seen, describe(e)));
      check((data & lane_mask(e.lanes)) === e.data,
            $sformatf("port %0d index %0d offset %0d lanes %b: data %08h, sent %08h", port, e.index, e.offset, e.lanes,
                      data & lane_mask(e.lanes), e.data));
      if (described && (data & lane_mask(e.lanes)) === e.data) begin
        if (frag_words_good.exists(e.fragment)) frag_words_good[e.fragment]++;
        else frag_words_good[e.fragment] = 1;
      end
      if (frag_start) partner_check(port, e, partner_valid, partner_count, partner_crc);
      if (window_to > window_from) account_word(e);
      if (e.error && !frag_end && !error) pending_close[port] = 1'b1;
      visible_open[port] = !frag_end;
      visible_index[port] = index;
    endfunction

    // the window's line bytes that this word accounts for: its payload, and on a fragment's first word the five
    // header bytes before it, counted where the word leaves by the deadline
    function void account_word(expect_rec e);
      frame_rec f;
      longint last;
      longint first;
      int count;
      f = frames[frags[e.fragment].frame];
      count = $countones(e.lanes);
      first = f.arrival[e.offset];
      last = f.arrival[e.offset + count - 1];
      if (first - (e.frag_start ? 5 : 0) >= window_to || last < window_from) return;
      if (cycle - last > window_max_latency) window_max_latency = int'(cycle - last);
      if (cycle > window_deadline) begin
        window_late++;
        return;
      end
      for (int i = 0; i < count; i++) begin
        if (f.arrival[e.offset + i] >= window_from && f.arrival[e.offset + i] < window_to) window_payload++;
      end
      if (e.frag_start) begin
        for (longint c = first - 5; c < first; c++) if (c >= window_from && c < window_to) window_headers++;
      end
    endfunction

    function logic [31:0] lane_mask(logic [3:0] lanes);
      return {{8{lanes[3]}}, {8{lanes[2]}}, {8{lanes[1]}}, {8{lanes[0]}}};
    endfunction

    function void partner_check(int port, expect_rec e, bit partner_valid, int partner_count, logic [31:0] partner_crc);
      frag_rec g;
      g = frags[e.fragment];
      if (partner_valid) partner_seen_valid++;
      case (g.partner_rule)
        PARTNER_EXACT: begin
          partner_exact++;
          check(partner_valid == g.partner_valid && (!partner_valid || partner_count == g.partner_count && partner_crc == g.partner_crc),
                $sformatf("port %0d index %0d partner fields valid %0d count %0d crc %08h, the other leg's context holds %s",
                          port, e.index, partner_valid, partner_count, partner_crc,
                          g.partner_valid ? $sformatf("an open frame of %0d bytes, crc %08h", g.partner_count, g.partner_crc) : "no open frame"));
        end
        PARTNER_IF_VALID: begin
          partner_if_valid++;
          check(!partner_valid || g.partner_valid && partner_count == g.partner_count && partner_crc == g.partner_crc,
                $sformatf("port %0d index %0d partner fields valid %0d count %0d crc %08h, the other leg's context holds %s",
                          port, e.index, partner_valid, partner_count, partner_crc,
                          g.partner_valid ? $sformatf("an open frame of %0d bytes, crc %08h", g.partner_count, g.partner_crc) : "no open frame"));
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage

module ure_partition_tb;

  import ure_partition_tb_pkg::*;

  logic        clk_line;
  logic        rst_line_n;
  logic [31:0] framer_data;
  logic [3:0]  framer_valid;
  logic [3:0]  framer_burst_start;
  logic [3:0]  framer_burst_end;
  logic [3:0]  framer_los;
  logic [3:0]  framer_lof;
  logic        frag_valid;
  logic        frag_ready;
  logic [31:0] frag_data;
  logic [99:0] frag_desc;
  logic [3:0]  cfg_port_enable;
  logic [47:0] cfg_window_base;
  logic        sweep_busy;
  logic [3:0]  event_hec_corrected;
  logic [3:0]  event_hec_uncorrectable;
  logic [3:0]  event_window_miss;
  logic [3:0]  event_fcs_error;
  logic [3:0]  event_truncated;
  logic [3:0]  event_overflow;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  ure_partition dut (
    .clk_line                (clk_line),
    .rst_line_n              (rst_line_n),
    .framer_data             (framer_data),
    .framer_valid            (framer_valid),
    .framer_burst_start      (framer_burst_start),
    .framer_burst_end        (framer_burst_end),
    .framer_los              (framer_los),
    .framer_lof              (framer_lof),
    .frag_valid              (frag_valid),
    .frag_ready              (frag_ready),
    .frag_data               (frag_data),
    .frag_desc               (frag_desc),
    .cfg_port_enable         (cfg_port_enable),
    .cfg_window_base         (cfg_window_base),
    .sweep_busy              (sweep_busy),
    .event_hec_corrected     (event_hec_corrected),
    .event_hec_uncorrectable (event_hec_uncorrectable),
    .event_window_miss       (event_window_miss),
    .event_fcs_error         (event_fcs_error),
    .event_truncated         (event_truncated),
    .event_overflow          (event_overflow),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out)
  );

  partition_env env = new();

  string test_name;
  real period_ns;
  int seed;
  longint watchdog_cycles;
  longint reset_release_cycle;
  longint sweep_end_cycle;
  bit monitor_on;
  bit held_valid;
  logic [31:0] noise = 32'h2545_F491;
  logic [31:0] held_data;
  logic [99:0] held_desc;

  initial begin
    period_ns = 6.43;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_line = 1'b0;
    forever #(period_ns / 2.0) clk_line = ~clk_line;
  end

  // framers and ready, changed away from the sampling edge
  always @(negedge clk_line) begin
    line_item_t item;
    longint sample;
    // the cycle in which the design registers what is driven now
    sample = env.cycle + 1;
    if (env.drive[0].size() > 0) begin
      env.popped++;
      if (env.popped == env.window_first_pop) begin
        env.window_from = sample;
        env.window_to = sample + env.window_length;
        env.window_deadline = env.window_to + WINDOW_DEADLINE;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (env.drive[port].size() > 0) begin
        item = env.drive[port].pop_front();
        if (item.valid && item.kind == KIND_PAYLOAD) env.frames[env.frags[item.fragment].frame].arrival[item.offset] = sample;
        if (item.valid && sample >= env.window_from && sample < env.window_to) env.window_offered++;
      end else begin
        item.valid = 1'b0;
        item.burst_start = 1'b0;
        item.burst_end = 1'b0;
        item.los = 1'b0;
        item.lof = 1'b0;
        item.data = 8'h00;
      end
      framer_valid[port] <= item.valid;
      framer_burst_start[port] <= item.valid && item.burst_start;
      framer_burst_end[port] <= item.valid && item.burst_end;
      framer_los[port] <= item.los;
      framer_lof[port] <= item.lof;
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      framer_data[8*port +: 8] <= item.valid ? item.data : noise[7:0];
    end
    if (env.ready_queue.size() > 0) frag_ready <= env.ready_queue.pop_front();
    else if (env.throttle > 0 && sample >= env.window_from && sample < env.window_to && (sample - env.window_from) % env.throttle == env.throttle - 1) frag_ready <= 1'b0;
    else frag_ready <= env.ready_default;
  end

  // frag_* and the event strobes
  always @(posedge clk_line) begin
    env.cycle++;
    if (monitor_on) begin
      if (!rst_line_n || sweep_busy === 1'b1) begin
        env.check(frag_valid === 1'b0, "frag_valid during reset or the sweep");
      end else begin
        env.check(!$isunknown(frag_valid), "frag_valid unknown");
        if (held_valid) begin
          env.held_cycles++;
          env.check(frag_valid === 1'b1 && frag_data === held_data && frag_desc === held_desc,
                    $sformatf("frag word changed while frag_ready was low: %08h %025h became valid %0d %08h %025h",
                              held_data, held_desc, frag_valid, frag_data, frag_desc));
        end
        if (frag_valid === 1'b1) begin
          env.check(!$isunknown(frag_desc[52:0]), $sformatf("frag_desc with unknown bits %025h", frag_desc));
          if (frag_ready === 1'b1) env.frag_word(frag_data, frag_desc);
        end
        held_valid = frag_valid === 1'b1 && frag_ready !== 1'b1;
        held_data = frag_data;
        held_desc = frag_desc;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (event_hec_corrected[port] === 1'b1) env.event_seen[EVENT_CORRECTED][port]++;
        if (event_hec_uncorrectable[port] === 1'b1) env.event_seen[EVENT_UNCORRECTABLE][port]++;
        if (event_window_miss[port] === 1'b1) env.event_seen[EVENT_WINDOW_MISS][port]++;
        if (event_fcs_error[port] === 1'b1) env.event_seen[EVENT_FCS_ERROR][port]++;
        if (event_truncated[port] === 1'b1) env.event_seen[EVENT_TRUNCATED][port]++;
        if (event_overflow[port] === 1'b1) env.event_seen[EVENT_OVERFLOW][port]++;
      end
    end
  end

  // watchdog
  initial begin
    watchdog_cycles = 200000;
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    repeat (watchdog_cycles) @(posedge clk_line);
    $display("ure_partition_tb: watchdog after %0d cycles", watchdog_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  always @(posedge clk_line) begin
    if (sweep_busy === 1'b1 && rst_line_n === 1'b1) sweep_end_cycle = env.cycle + 1;
  end

  function automatic logic [47:0] window_bases();
    logic [47:0] value;
    for (int port = 0; port < PORTS; port++) value[12*port +: 12] = env.window_base[port];
    return value;
  endfunction

  function automatic logic [3:0] port_enables();
    logic [3:0] value;
    for (int port = 0; port < PORTS; port++) value[port] = env.port_enable[port];
    return value;
  endfunction

  // reset, with whole bursts on every port during the sweep, which no port may take
  task automatic line_reset();
    longint release_cycle;
    monitor_on = 1'b0;
    @(negedge clk_line);
    rst_line_n = 1'b0;
    repeat (20) @(negedge clk_line);
    env.check(sweep_busy === 1'b1, "sweep_busy low in reset");
    for (int port = 0; port < PORTS; port++) begin
      env.drive[port].delete();
      env.expect_queue[port].delete();
      env.open_frames[port].delete();
      env.visible_open[port] = 1'b0;
      env.pending_close[port] = 1'b0;
      env.extra_fault_ok[port] = 1'b0;
      for (int index = 0; index < INDEXES; index++) env.entry_state[port][index] = ENTRY_IDLE;
    end
    env.ready_queue.delete();
    rst_line_n = 1'b1;
    release_cycle = env.cycle;
    monitor_on = 1'b1;
    held_valid = 1'b0;
    env.ready_default = 1'b1;
    for (int cycle = 0; cycle < 256; cycle++) env.ready_plan.push_back(env.chance(50));

    // bytes in the sweep are lost
    env.ingress_closed = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      env.push_idle(port, 12 + port);
      while (env.plan[port].size() < 150) begin
        env.random_burst(port, env.rand_range(20, 60), END_NORMAL);
        env.push_idle(port, env.rand_range(0, 3));
      end
      env.open_frames[port].delete();
    end
    env.clear_events();
    env.load_phase(24);
    env.ingress_closed = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < INDEXES; index++) env.entry_state[port][index] = ENTRY_IDLE;
    end
    while (sweep_busy === 1'b1) @(negedge clk_line);
    env.check(sweep_end_cycle - release_cycle >= 256 && sweep_end_cycle - release_cycle <= 264,
              $sformatf("sweep_busy fell %0d cycles after the reset, expected 256", sweep_end_cycle - release_cycle));
    while (!env.drive_empty()) @(negedge clk_line);
    repeat (40) @(negedge clk_line);
    env.report_missing("sweep");
    env.check_events("sweep");
  endtask

  // drive the loaded phase and wait until every expected word has come
  task automatic run_phase(string phase, int settle);
    int waited;
    while (!env.drive_empty()) @(negedge clk_line);
    waited = 0;
    while (!env.expect_empty() && waited < settle) begin
      @(negedge clk_line);
      waited++;
    end
    repeat (40) @(negedge clk_line);
    env.report_missing(phase);
    env.check_events(phase);
    $display("ure_partition_tb: %s done at cycle %0d, %0d words checked, %0d errors", phase, env.cycle,
             env.words_checked, env.errors);
  endtask

  // frag_ready low for a share of cycles in runs of up to max_run, and long lows now and then
  task automatic ready_pattern(int cycles, int low_percent, int max_run, int long_every, int long_low);
    int cycle;
    int next_long;
    cycle = 0;
    next_long = long_every;
    while (cycle < cycles) begin
      if (long_every > 0 && cycle >= next_long) begin
        for (int i = 0; i < long_low; i++) env.ready_plan.push_back(1'b0);
        cycle += long_low;
        next_long += long_every;
      end else if (env.chance(low_percent)) begin
        int run;
        run = env.rand_range(1, max_run);
        for (int i = 0; i < run; i++) env.ready_plan.push_back(1'b0);
        cycle += run;
      end else begin
        env.ready_plan.push_back(1'b1);
        cycle++;
      end
    end
  endtask

  task automatic configure();
    for (int port = 0; port < PORTS; port++) env.window_base[port] = 12'(env.rand_range(64, 3700));
    cfg_window_base = window_bases();
    cfg_port_enable = port_enables();
    repeat (4) @(negedge clk_line);
  endtask

  // runs

  task automatic run_traffic();
    // mixed traffic at line rate on all four ports
    env.random_traffic(3000, 100, 8, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("line rate", 3000);

    // partner context of the other leg after first fragments of 1 to 25 bytes
    for (int count = 1; count <= 25; count++) begin
      env.partner_case(count % 4, count);
      if (count % 4 == 3) begin
        env.load_phase(24);
        run_phase($sformatf("partner fields to %0d bytes", count), 3000);
      end
    end
    env.load_phase(24);
    run_phase("partner fields", 3000);

    // loss of signal and frame inside fragments, between bursts and while idle
    env.random_traffic(3000, 100, 6, 30);
    env.finish_frames();
    env.load_phase(24);
    run_phase("faults", 3000);

    // a disabled port's bytes are dropped at the input
    for (int disabled = 0; disabled < PORTS; disabled++) begin
      env.port_enable[disabled] = 1'b0;
      cfg_port_enable = port_enables();
      repeat (4) @(negedge clk_line);
      env.random_traffic(400, 100, 5, 0);
      env.finish_frames();
      // a disabled port ends with no context change, so its frames and events are not expected
      for (int kind = 0; kind < EVENTS; kind++) begin
        env.event_min[kind][disabled] = 0;
        env.event_max[kind][disabled] = 0;
      end
      env.load_phase(24);
      run_phase($sformatf("port %0d disabled", disabled), 3000);
      env.port_enable[disabled] = 1'b1;
      cfg_port_enable = port_enables();
      repeat (4) @(negedge clk_line);
    end

    env.random_traffic(1500, 100, 8, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("line rate again", 3000);
  endtask

  // idle on every port with frag_ready high, long enough to empty a full skid FIFO
  localparam int DRAIN_CYCLES = 6 * INGRESS_DEPTH + 12;

  task automatic ready_until_aligned();
    while (env.ready_plan.size() < env.plan[0].size()) env.ready_plan.push_back(1'b1);
  endtask

  // frag_ready over the cycles built since start, with a long low somewhere in them
  task automatic epoch_ready(int start, int low_percent, int max_run, int long_low);
    int span;
    int position;
    span = env.plan[0].size() - start;
    ready_pattern(span, low_percent, max_run, 0, 0);
    while (env.ready_plan.size() > env.plan[0].size()) void'(env.ready_plan.pop_back());
    ready_until_aligned();
    if (long_low > 0 && span > long_low) begin
      position = start + env.rand_range(0, span - long_low);
      for (int cycle = 0; cycle < long_low; cycle++) env.ready_plan[position + cycle] = 1'b0;
    end
    env.pad_programs(DRAIN_CYCLES);
    ready_until_aligned();
  endtask

  // epochs of one or two bursts per port within a byte budget, each epoch followed by a drain
  task automatic bounded_epochs(int epochs, int budget, int cut_percent, int fault_percent, int low_percent, int max_run, int long_low);
    int start;
    int remaining;
    int space;
    int end_mode;
    bit faulted;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      env.pad_programs(0);
      ready_until_aligned();
      start = env.plan[0].size();
      for (int port = 0; port < PORTS; port++) begin
        env.push_idle(port, env.rand_range(0, 24));
        remaining = budget;
        faulted = 1'b0;
        for (int burst = 0; burst < 2 && remaining >= 20; burst++) begin
          space = env.rand_range(14, remaining - 3 < 40 ? remaining - 3 : 40);
          end_mode = END_NORMAL;
          if (env.chance(cut_percent)) begin
            end_mode = END_CUT;
          end else if (!faulted && env.chance(fault_percent)) begin
            end_mode = END_FAULT;
            faulted = 1'b1;
          end
          env.random_burst(port, space, end_mode);
          remaining -= space + 3;
          env.push_idle(port, env.rand_range(0, 12));
        end
      end
      env.pad_programs(0);
      epoch_ready(start, low_percent, max_run, long_low);
    end
  endtask

  // the rest of every open frame, at most 30 bytes a port in each epoch
  task automatic bounded_finish(int low_percent, int max_run);
    int start;
    int frame;
    int pli;
    bit open;
    open = 1'b1;
    while (open) begin
      open = 1'b0;
      env.pad_programs(0);
      ready_until_aligned();
      start = env.plan[0].size();
      for (int port = 0; port < PORTS; port++) begin
        if (env.open_frames[port].size() == 0) continue;
        frame = env.open_frames[port].pop_front();
        pli = env.frames[frame].length() - env.frames[frame].sent;
        if (pli > 30) pli = 30;
        env.push_idle(port, env.rand_range(0, 16));
        void'(env.push_fragment(port, frame, pli, 1'b1, pli));
        env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
        if (env.frames[frame].sent < env.frames[frame].length()) env.open_frames[port].push_back(frame);
        if (env.open_frames[port].size() > 0) open = 1'b1;
      end
      env.pad_programs(0);
      epoch_ready(start, low_percent, max_run, 0);
    end
  endtask

  // one port's frame in a single burst far beyond its skid FIFO, behind a frag_ready held low until the burst
  // has ended, with short whole frames on the other ports
  task automatic lossy_burst();
    int port;
    int frame;
    int length;
    int lossy_length;
    env.pad_programs(0);
    port = env.rand_range(0, PORTS - 1);
    env.push_idle(port, 8);
    lossy_length = env.rand_range(200, 300);
    frame = env.new_frame(port, env.free_index(port), lossy_length, env.random_tag(), 1'b1);
    void'(env.push_fragment(port, frame, lossy_length, 1'b1, lossy_length));
    env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
    env.expect_event(EVENT_TRUNCATED, port, 1);
    env.push_idle(port, 8);
    for (int other = 0; other < PORTS; other++) begin
      if (other == port) continue;
      env.push_idle(other, env.rand_range(120, 160));
      length = env.rand_range(8, 30);
      frame = env.new_frame(other, env.free_index(other), length, env.random_tag(), !env.chance(10));
      void'(env.push_fragment(other, frame, length, 1'b1, length));
      env.plan[other][env.plan[other].size() - 1].burst_end = 1'b1;
    end
    env.lossy_from = 0;
    env.lossy_to = env.plan[port].size();
    foreach (env.lossy_port[other]) env.lossy_port[other] = other == port;
    env.pad_programs(8);
    for (int cycle = 0; cycle < env.lossy_to + 16; cycle++) env.ready_plan.push_back(1'b0);
    env.pad_programs(DRAIN_CYCLES);
    ready_until_aligned();
    $display("ure_partition_tb: port %0d sends %0d bytes in one burst behind frag_ready low for %0d cycles",
             port, lossy_length, env.lossy_to + 16);
  endtask

  // frag_ready low at random, within a load that the skid FIFOs provably absorb, then one port beyond it
  task automatic run_backpressure();
    int lossy;
    bounded_epochs(24, 40, 6, 0, 40, 6, 0);
    bounded_finish(40, 6);
    env.check_skid_bound("random frag_ready");
    env.load_phase(96);
    run_phase("random frag_ready", 4000);

    bounded_epochs(16, 32, 6, 8, 15, 3, 40);
    bounded_finish(15, 3);
    env.check_skid_bound("long frag_ready lows");
    env.load_phase(96);
    run_phase("long frag_ready lows", 4000);

    for (int count = 1; count <= 8; count++) begin
      env.partner_case(count % 4, count, 30, 24);
      env.pad_programs(DRAIN_CYCLES * 2);
    end
    while (env.ready_plan.size() < env.plan[0].size()) env.ready_plan.push_back(env.ready_plan.size() % 7 < 3 ? 1'b0 : 1'b1);
    env.check_skid_bound("partner fields under frag_ready lows");
    env.load_phase(96);
    run_phase("partner fields under frag_ready lows", 4000);

    // every kept word in order, the loss counted word for word, and a fault word that closes the cut fragment
    lossy_burst();
    for (int port = 0; port < PORTS; port++) begin
      if (env.lossy_port[port]) lossy = port;
      env.optional_taken[port] = 0;
      env.optional_skipped[port] = 0;
    end
    env.check_skid_bound("beyond the skid FIFO");
    env.exact_overflow = 1'b1;
    env.load_phase(96);
    run_phase("beyond the skid FIFO", 4000);
    env.exact_overflow = 1'b0;
    // alone behind the low, the port keeps its skid FIFO's words and the output buffer's five
    env.check(env.optional_taken[lossy] == INGRESS_DEPTH + 5,
              $sformatf("beyond the skid FIFO: port %0d kept %0d words of its burst, expected %0d",
                        lossy, env.optional_taken[lossy], INGRESS_DEPTH + 5));
    env.check(env.optional_skipped[lossy] > 0, $sformatf("beyond the skid FIFO: port %0d lost no word", lossy));
    $display("ure_partition_tb: port %0d kept %0d words and lost %0d", lossy, env.optional_taken[lossy],
             env.optional_skipped[lossy]);

    bounded_epochs(8, 40, 6, 0, 40, 6, 0);
    bounded_finish(40, 6);
    env.check_skid_bound("after the loss");
    env.load_phase(96);
    run_phase("after the loss", 4000);

    env.random_traffic(1500, 100, 8, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("line rate", 3000);
  endtask

  // frag_ready low only while the framers are idle, so that words in flight wait in the output skid
  task automatic run_drain();
    env.traffic_with_quiet_windows(24, 100, 8);
    env.ready_while_idle(50, 40);
    env.load_phase(96);
    run_phase("frag_ready low behind line-rate blocks", 4000);

    env.traffic_with_quiet_windows(24, 60, 8);
    env.ready_while_idle(30, 60);
    env.load_phase(96);
    run_phase("frag_ready low behind lighter blocks", 4000);

    for (int count = 1; count <= 8; count++) env.partner_case(count % 4, count);
    env.ready_while_idle(50, 50);
    env.load_phase(96);
    run_phase("partner fields with frag_ready low while idle", 4000);
  endtask

  // at most two words in flight while frag_ready is low, which the output skid holds
  task automatic run_skid();
    env.skid_episodes(320);
    env.load_phase(96);
    run_phase("short fragments held in the output skid", 4000);
  endtask

  // frag_ready held low until every skid FIFO overflows, then traffic again
  task automatic run_overflow();
    env.random_traffic(300, 100, 0, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("before the overflow", 3000);

    env.random_traffic(110, 100, 0, 0);
    for (int port = 0; port < PORTS; port++) env.open_frames[port].delete();
    env.pad_programs(8);
    for (int cycle = 0; cycle < 160; cycle++) env.ready_plan.push_back(1'b0);
    env.lossy_from = 0;
    env.lossy_to = env.plan[0].size();
    for (int port = 0; port < PORTS; port++) begin
      for (int kind = 0; kind < EVENTS; kind++) begin
        env.event_min[kind][port] = 0;
        env.event_max[kind][port] += 1000;
      end
      env.event_min[EVENT_OVERFLOW][port] = 1;
    end
    env.load_phase(24);
    run_phase("overflow", 3000);

    env.random_traffic(1500, 100, 8, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("after the overflow", 3000);
  endtask

  // all four ports at one byte per cycle in back-to-back bursts of in-window fragments, frag_ready high; the window's
  // line bytes that leave on frag_* by the deadline, over the window's cycles
  task automatic run_throughput();
    int warm;
    real figure;
    warm = 500;
    env.window_length = 10000;
    if ($value$plusargs("window=%d", env.window_length)) begin
    end
    if ($value$plusargs("throttle=%d", env.throttle)) begin
    end
    env.payload_only = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      while (env.plan[port].size() < warm + env.window_length + 200) env.random_burst(port, env.rand_range(40, 600), END_NORMAL);
    end
    env.payload_only = 1'b0;
    env.finish_frames();
    env.window_first_pop = env.popped + warm + 1;
    env.load_phase(24);
    run_phase("line-rate window", 3000);

    figure = real'(env.window_payload + env.window_headers) / real'(env.window_length);
    $display("ure_partition_tb: window of %0d cycles from cycle %0d: %0d line bytes offered, %0d payload and %0d header bytes accounted on frag_* by cycle %0d, %0d words late, longest latency %0d cycles",
             env.window_length, env.window_from, env.window_offered, env.window_payload, env.window_headers,
             env.window_deadline, env.window_late, env.window_max_latency);
    $display("ure_partition_tb: payload %0.3f bytes per cycle on frag_*", real'(env.window_payload) / real'(env.window_length));
    $display("FIGURE partition_bytes_per_cycle %0.3f", figure);
    $display("FIGURE cycles %0d", env.window_length);
    env.check(env.window_offered == longint'(PORTS) * env.window_length,
              $sformatf("bench: %0d bytes offered in the window, not one per port and cycle", env.window_offered));
    env.check(figure >= 4.0, $sformatf("partition throughput %0.3f bytes per cycle, below the specification's 4", figure));
  endtask

  // every header error pattern of one and two bits, and uncorrectable ones, between line-rate traffic
  task automatic run_hec();
    env.random_traffic(600, 100, 8, 0);
    env.finish_frames();
    env.pad_programs(8);
    env.hec_sweep(24);
    env.pad_programs(8);
    env.random_traffic(env.plan[0].size() + 1500, 100, 8, 0);
    env.finish_frames();
    env.load_phase(24);
    run_phase("header error patterns", 3000);
  endtask

  // Generation and scrub (specification, Partition). Step counts are from the generation that the last two
  // scrub passes left as the floor, which a quiet of GENERATION_QUIET cycles (three passes of 256 entries at
  // three cycles an entry) makes the current one.
  localparam int GENERATION_QUIET = 2400;
  localparam int GENERATION_STEPS = 72;
  localparam int STAGGER_A = 800;
  localparam int STAGGER_B = 1200;

  // two whole frames on every port, which must be delivered, from index first_index on the ports of low_parity
  // and 128 above on the others
  task automatic generation_frames(int first_index, int low_parity);
    int frame;
    for (int port = 0; port < PORTS; port++) begin
      for (int n = 0; n < 2; n++) begin
        frame = env.new_frame(port, 128 * (port % 2 != low_parity) + first_index + n, env.rand_range(30, 80), env.random_tag(), 1'b1);
        void'(env.push_fragment(port, frame, env.frames[frame].length(), 1'b1, env.frames[frame].length()));
        env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
        env.push_idle(port, env.rand_range(2, 6));
      end
    end
  endtask

  // GENERATION_STEPS faults, each after a fragment start, on two ports and then on the other two, which start
  // stagger cycles later, each step on its own index from 0 on the ports of low_parity and from 128 on the others: a first fragment of 3 bytes of a frame left open (a stale entry after the fault), a
  // fault of one cycle and an idle cycle, 10 cycles a step. The 64th fault finds the next generation at the floor
  // and holds the port, whose fragments are then dropped until the scrub's pass ends. The words of each step's
  // fragment may be dropped, all or none.
  task automatic generation_round(string phase, int late_parity, int stagger, int low_parity);
    int steps[PORTS][$];
    int frame;
    int step_fragment;
    int delivered;
    int dropped;
    int first_drop;
    int resumed;
    bit whole;
    env.pad_programs(GENERATION_QUIET);
    for (int port = 0; port < PORTS; port++) if (port % 2 == late_parity) env.push_idle(port, stagger);
    for (int port = 0; port < PORTS; port++) begin
      for (int step = 0; step < GENERATION_STEPS; step++) begin
        frame = env.new_frame(port, 128 * (port % 2 != low_parity) + step, 24, 1, 1'b1);
        step_fragment = env.push_fragment(port, frame, 3, 1'b1, 3);
        env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
        env.frags[step_fragment].may_drop = 1'b1;
        steps[port].push_back(step_fragment);
        env.push_fault(port, 1, step[0], -1);
        env.push_idle(port, 1);
      end
    end
    // quiet for passes that end the hold, then frames on indexes that the steps left stale: steps 0 and 1, in
    // generations that the scrub must have cleared before the port steps past the hold into the first of them,
    // and steps 62 and 63, whose generations the scrub may leave until the hold ends; and on others
    env.pad_programs(GENERATION_QUIET);
    generation_frames(0, low_parity);
    generation_frames(62, low_parity);
    generation_frames(100, low_parity);
    env.load_phase(24);
    run_phase(phase, 4000);

    // each step's fragment whole or dropped; the first 64 delivered, the 65th dropped, and once delivery
    // resumes, the rest delivered
    for (int port = 0; port < PORTS; port++) begin
      delivered = 0;
      dropped = 0;
      first_drop = -1;
      resumed = -1;
      foreach (steps[port][step]) begin
        int expected;
        int seen;
        expected = env.frag_words_expected.exists(steps[port][step]) ? env.frag_words_expected[steps[port][step]] : 0;
        seen = env.frag_words_seen.exists(steps[port][step]) ? env.frag_words_seen[steps[port][step]] : 0;
        env.check(expected > 0, $sformatf("bench: step %0d of port %0d expects no word", step, port));
        env.check(seen == 0 || seen == expected,
                  $sformatf("%s: port %0d step %0d delivered %0d of its fragment's %0d words", phase, port, step, seen, expected));
        whole = seen == expected;
        if (whole) delivered++;
        else dropped++;
        if (!whole && first_drop < 0) first_drop = step;
        if (whole && first_drop >= 0 && resumed < 0) resumed = step;
        if (!whole && resumed >= 0) env.fail($sformatf("%s: port %0d dropped step %0d after delivery resumed at step %0d", phase, port, step, resumed));
      end
      env.check(first_drop == 64, $sformatf("%s: port %0d dropped its first step fragment at step %0d, expected 64 (after the 64th fault)", phase, port, first_drop));
      $display("ure_partition_tb: %s: port %0d delivered %0d step fragments and dropped %0d, from step %0d, delivery resumed at step %0d",
               phase, port, delivered, dropped, first_drop, resumed);
    end
  endtask

  task automatic run_generation();
    // 80 fault pulses on every port with no fragment between them cost one step, so frames sent at once after
    // them are delivered
    env.pad_programs(GENERATION_QUIET);
    for (int port = 0; port < PORTS; port++) begin
      for (int pulse = 0; pulse < 80; pulse++) begin
        env.push_fault(port, 2, pulse[0], -1);
        env.push_idle(port, 3);
      end
      env.push_idle(port, 20);
    end
    generation_frames(60, 0);
    env.load_phase(24);
    run_phase("fault pulses", 4000);

    // two rounds, with the scrub's passes at other points of the steps and the stale entries at other points of
    // its pass
    generation_round("generation hold", 1, STAGGER_A, 0);
    generation_round("generation hold again", 0, STAGGER_B, 1);
  endtask

  // GEM frames cut after their header and before their first payload byte
  localparam int CUT_AT_BURST_END = 0;
  localparam int CUT_AT_BURST_START = 1;
  localparam int CUT_BY_FAULT = 2;
  localparam int HEADER_CUT_ROUNDS = 48;

  // On every port, a frame of 100 to 140 bytes in GEM frames of 40, 30 and the rest. The second one's burst
  // ends on its last header byte, or a new burst starts right after that byte or up to 3 cycles later, or LOS
  // or LOF comes 1 to 4 cycles after it. The rest of the frame follows in its own burst, except after a fault,
  // and then a whole frame on the same index, which must start at offset 0 with a good FCS.
  task automatic run_header_cut();
    int only_mode;
    int mode;
    int frame;
    int next_frame;
    int cut;
    int rest;
    int first;
    int idle_headers;
    int cases[3];
    int next_whole[3];
    int next_frames[3];
    int next_fragment[PORTS][$];
    int next_mode[PORTS][$];
    string names[3] = '{"a burst end", "a burst start", "a fault"};
    only_mode = -1;
    if ($value$plusargs("cut_mode=%d", only_mode)) begin
    end
    foreach (cases[m]) begin
      cases[m] = 0;
      next_whole[m] = 0;
      next_frames[m] = 0;
    end
    env.header_closes = 0;

    for (int port = 0; port < PORTS; port++) begin
      env.push_idle(port, env.rand_range(0, 40));
      for (int round = 0; round < HEADER_CUT_ROUNDS; round++) begin
        int index;
        mode = only_mode >= 0 ? only_mode : (round + port) % 3;
        index = 64 * port + round % 32;
        frame = env.new_frame(port, index, env.rand_range(100, 140), env.random_tag(), 1'b1);
        void'(env.push_fragment(port, frame, 40, 1'b1, 40));
        env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
        env.push_idle(port, 10);

        // idle headers ahead of the cut one move its last byte through the lanes
        idle_headers = env.rand_range(0, 3);
        for (int n = 0; n < idle_headers; n++) env.push_header(port, 0, env.rand_range(0, 4095), 0, n == 0);
        cut = env.push_fragment(port, frame, 30, idle_headers == 0, 0);
        env.frags[cut].cut = 1'b1;
        env.frames[frame].cut = 1'b1;
        env.expect_event(EVENT_TRUNCATED, port, 1);
        rest = env.frames[frame].length() - env.frames[frame].sent;
        case (mode)
          CUT_AT_BURST_END: begin
            env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
            env.plan[port][env.plan[port].size() - 1].cut_fragment = cut;
            env.push_idle(port, env.rand_range(1, 12));
            void'(env.push_fragment(port, frame, rest, 1'b1, rest));
            env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
          end
          CUT_AT_BURST_START: begin
            env.push_idle(port, env.rand_range(0, 3));
            first = env.plan[port].size();
            void'(env.push_fragment(port, frame, rest, 1'b1, rest));
            env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
            env.plan[port][first].cut_fragment = cut;
          end
          default: begin
            env.push_idle(port, env.rand_range(0, 3));
            env.push_fault(port, env.rand_range(1, 6), env.chance(50), cut);
            env.push_idle(port, env.rand_range(2, 5));
          end
        endcase
        cases[mode]++;

        env.push_idle(port, env.rand_range(2, 8));
        next_frame = env.new_frame(port, index, env.rand_range(40, 100), env.random_tag(), 1'b1);
        next_fragment[port].push_back(env.push_fragment(port, next_frame, env.frames[next_frame].length(), 1'b1,
                                                        env.frames[next_frame].length()));
        env.plan[port][env.plan[port].size() - 1].burst_end = 1'b1;
        next_mode[port].push_back(mode);
        env.push_idle(port, env.rand_range(5, 20));
      end
    end
    env.load_phase(24);
    run_phase("cuts after a GEM header", 3000);

    // each next frame whole, as the word checks have judged it
    for (int port = 0; port < PORTS; port++) begin
      foreach (next_fragment[port][n]) begin
        int expected;
        int seen;
        expected = env.frag_words_expected.exists(next_fragment[port][n]) ? env.frag_words_expected[next_fragment[port][n]] : 0;
        seen = env.frag_words_good.exists(next_fragment[port][n]) ? env.frag_words_good[next_fragment[port][n]] : 0;
        next_frames[next_mode[port][n]]++;
        if (expected > 0 && seen == expected) next_whole[next_mode[port][n]]++;
      end
    end
    for (int m = 0; m < 3; m++) begin
      if (only_mode >= 0 && m != only_mode) continue;
      $display("ure_partition_tb: %0d cuts after the header by %s, %0d of %0d next frames on the index whole",
               cases[m], names[m], next_whole[m], next_frames[m]);
      env.check(cases[m] > 0, $sformatf("no cut after the header by %s was reached", names[m]));
      env.check(next_whole[m] == next_frames[m],
                $sformatf("%0d of %0d frames after a cut after the header by %s came whole", next_whole[m], next_frames[m], names[m]));
    end
    $display("ure_partition_tb: %0d fault words and words without lanes closed a fragment cut after its header",
             env.header_closes);
    env.check(env.header_closes == cases[0] + cases[1] + cases[2],
              $sformatf("%0d of %0d fragments cut after their header were closed", env.header_closes, cases[0] + cases[1] + cases[2]));
  endtask

  initial begin
    rst_line_n = 1'b0;
    frag_ready = 1'b0;
    framer_valid = '0;
    framer_burst_start = '0;
    framer_burst_end = '0;
    framer_los = '0;
    framer_lof = '0;
    framer_data = '0;
    cfg_port_enable = '0;
    cfg_window_base = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    monitor_on = 1'b0;
    held_valid = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    env.trace = $test$plusargs("trace");
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    env.rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    repeat (4) @(negedge clk_line);
    configure();
    line_reset();

    case (test_name)
      "traffic": run_traffic();
      "skid": run_skid();
      "drain": run_drain();
      "backpressure": run_backpressure();
      "overflow": run_overflow();
      "throughput": run_throughput();
      "hec": run_hec();
      "generation": run_generation();
      "header_cut": run_header_cut();
      default: env.fail($sformatf("no run named %s", test_name));
    endcase

    $display("ure_partition_tb: %0d words checked, %0d fault words, %0d closing words, %0d cycles held with frag_ready low",
             env.words_checked, env.faults_checked, env.closes_seen, env.held_cycles);
    $display("ure_partition_tb: partner fields checked exactly %0d times and where valid %0d times, valid in %0d words",
             env.partner_exact, env.partner_if_valid, env.partner_seen_valid);
    if (env.errors == 0) $display("BENCH PASS");
    else begin
      $display("ure_partition_tb: %0d errors", env.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
