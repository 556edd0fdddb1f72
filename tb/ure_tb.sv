module ure_tb;

  import ure_tb_pkg::*;

  // dut signals
  logic         clk_line;
  logic         clk_fabric;
  logic         rst_line_n;
  logic         rst_fabric_n;
  logic [127:0] framer_data;
  logic [15:0]  framer_valid;
  logic [15:0]  framer_burst_start;
  logic [15:0]  framer_burst_end;
  logic [15:0]  framer_los;
  logic [15:0]  framer_lof;
  logic         pbm_valid;
  logic         pbm_ready;
  logic [127:0] pbm_data;
  logic [15:0]  pbm_byte_enable;
  logic [11:0]  pbm_stream;
  logic         pbm_start;
  logic         pbm_end;
  logic         pbm_abort;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  ure_top dut (
    .clk_line           (clk_line),
    .clk_fabric         (clk_fabric),
    .rst_line_n         (rst_line_n),
    .rst_fabric_n       (rst_fabric_n),
    .framer_data        (framer_data),
    .framer_valid       (framer_valid),
    .framer_burst_start (framer_burst_start),
    .framer_burst_end   (framer_burst_end),
    .framer_los         (framer_los),
    .framer_lof         (framer_lof),
    .pbm_valid          (pbm_valid),
    .pbm_ready          (pbm_ready),
    .pbm_data           (pbm_data),
    .pbm_byte_enable    (pbm_byte_enable),
    .pbm_stream         (pbm_stream),
    .pbm_start          (pbm_start),
    .pbm_end            (pbm_end),
    .pbm_abort          (pbm_abort),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // The bus ready is the slave's own unless a run sets bus_shared. Then it follows the
  // subordinate whose data phase runs, and another subordinate's outside this slave's.
  bit bus_shared;
  logic other_ready;
  logic slave_data_phase;

  always @(posedge clk_fabric) if (ahb_hready === 1'b1) slave_data_phase <= ahb_hsel;

  assign ahb_hready = (!bus_shared || slave_data_phase) ? ahb_hreadyout : other_ready;

  // Only the first three misses of a kind are errors, and the rest are counted once, so that a
  // failing run still reaches its end.
  int kind_misses[string];

  function automatic void trial_check(bit condition, string kind, string message);
    env.check_count++;
    if (condition) return;
    if (!kind_misses.exists(kind)) kind_misses[kind] = 0;
    kind_misses[kind] = kind_misses[kind] + 1;
    if (kind_misses[kind] <= 3) env.fail(message);
  endfunction

  function automatic void trial_summary();
    foreach (kind_misses[kind]) begin
      if (kind_misses[kind] > 3) env.fail($sformatf("%0d misses in all: %s", kind_misses[kind], kind));
    end
  endfunction

  // hreadyout edges: with hready_watch set, a change between two clk_fabric edges fails,
  // unless rst_fabric_n is low, whose assertion is asynchronous
  bit hready_watch;
  realtime fabric_edge_time;
  realtime hready_change_time;

  always @(ahb_hreadyout) if (rst_fabric_n !== 1'b0) hready_change_time = $realtime;

  always @(clk_fabric) begin
    if (hready_watch) begin
      trial_check(!(hready_change_time > fabric_edge_time && hready_change_time < $realtime), "ahb_hreadyout changed between clk_fabric edges",
                  $sformatf("ahb_hreadyout changed at %0.3f ns, between the clk_fabric edges at %0.3f and %0.3f ns",
                            hready_change_time, fabric_edge_time, $realtime));
    end
    fabric_edge_time = $realtime;
  end

  // bench state and every untimed helper, kept out of line
  bench_env env = new();

  // run settings
  string test_name;
  logic run_started = 1'b0;
  logic run_finished = 1'b0;
  real line_period_ns;
  real fabric_period_ns;
  int leg_offset_cycles;

  // clocks
  initial begin
    line_period_ns = 6.43;
    if ($value$plusargs("period_ns=%f", line_period_ns)) begin
    end
    clk_line = 1'b0;
    forever #(line_period_ns / 2.0) clk_line = ~clk_line;
  end

  initial begin
    fabric_period_ns = 10.0;
    clk_fabric = 1'b0;
    #1.7;
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  // east ready
  bit ready_random;
  int ready_percent;
  bit ready_hold_low;

  // framer side
  always @(negedge clk_line) begin
    line_item_t item;
    longint sample_cycle;
    bit fault;
    bit lost;
    int leg;
    tb_frame f;
    sample_cycle = env.line_cycle + 1;
    for (int port = 0; port < 16; port++) begin
      if (env.port_queue[port].size() > 0) begin
        item = env.port_queue[port].pop_front();
      end else begin
        item.valid = 1'b0;
        item.burst_start = 1'b0;
        item.burst_end = 1'b0;
        item.los = 1'b0;
        item.lof = 1'b0;
        item.data = 8'h00;
        item.frame = -1;
        item.offset = -1;
      end
      framer_valid[port] <= item.valid;
      framer_burst_start[port] <= item.burst_start;
      framer_burst_end[port] <= item.burst_end;
      framer_los[port] <= item.los;
      framer_lof[port] <= item.lof;
      framer_data[8*port +: 8] <= item.data;

      // bookkeeping of what each leg's copy received
      fault = item.los || item.lof;
      if (fault && !env.port_fault[port]) begin
        env.leg_fault_edges++;
        env.fault_rises[port].push_back(sample_cycle);
        env.break_in_progress(port);
      end
      env.port_fault[port] = fault;
      lost = fault || !env.cfg_port_enable[port] || env.line_blocked;
      leg = port % 2;
      if (item.valid && item.frame >= 0) begin
        f = env.frames[item.frame];
        if (sample_cycle >= env.window_start && sample_cycle < env.window_end) f.window_bytes++;
        if (item.offset >= 0) begin
          if (lost) begin
            f.broken[leg] = 1'b1;
          end else begin
            if (item.data !== f.data[item.offset]) f.corrupt[leg] = 1'b1;
            f.leg_bytes[leg]++;
            f.sent[leg] = 1'b1;
            if (f.first_cycle[leg] < 0) f.first_cycle[leg] = sample_cycle;
            f.last_cycle[leg] = sample_cycle;
            if (f.arrival[item.offset] < 0) f.arrival[item.offset] = sample_cycle;
            if (item.offset == f.seq_offset()) f.seq_cycle[leg] = sample_cycle;
            if (f.leg_bytes[leg] >= f.length()) env.in_progress[port].delete(item.frame);
            else env.in_progress[port][item.frame] = 1;
          end
        end
      end
    end
  end

  // east side
  always @(posedge clk_line) begin
    env.line_cycle++;
    if (env.monitor_on) begin
      if (!rst_line_n || env.line_cycle < env.quiet_until) begin
        env.check(pbm_valid === 1'b0, "east word during line reset or sweep");
      end else begin
        env.check(!$isunknown(pbm_valid), "pbm_valid unknown");
        if (env.held_valid) begin
          env.check(pbm_valid === 1'b1 && pbm_data === env.held_data && pbm_byte_enable === env.held_enable &&
                pbm_stream === env.held_stream && {pbm_start, pbm_end, pbm_abort} === env.held_flags,
                "east word changed while pbm_ready was low");
        end
        if (pbm_valid === 1'b1) begin
          if (!env.held_valid) env.word_present_cycle = env.line_cycle;
          env.check(!$isunknown({pbm_data & {{8{pbm_byte_enable[15]}}, {8{pbm_byte_enable[14]}}, {8{pbm_byte_enable[13]}},
                             {8{pbm_byte_enable[12]}}, {8{pbm_byte_enable[11]}}, {8{pbm_byte_enable[10]}},
                             {8{pbm_byte_enable[9]}}, {8{pbm_byte_enable[8]}}, {8{pbm_byte_enable[7]}},
                             {8{pbm_byte_enable[6]}}, {8{pbm_byte_enable[5]}}, {8{pbm_byte_enable[4]}},
                             {8{pbm_byte_enable[3]}}, {8{pbm_byte_enable[2]}}, {8{pbm_byte_enable[1]}},
                             {8{pbm_byte_enable[0]}}},
                             pbm_byte_enable, pbm_stream, pbm_start, pbm_end, pbm_abort}),
                "east word with unknown bits");
          if (pbm_ready === 1'b1) env.east_word(pbm_data, pbm_byte_enable, pbm_stream, pbm_start, pbm_end, pbm_abort);
        end
        env.held_valid = pbm_valid === 1'b1 && pbm_ready !== 1'b1;
        env.held_data = pbm_data;
        env.held_enable = pbm_byte_enable;
        env.held_stream = pbm_stream;
        env.held_flags = {pbm_start, pbm_end, pbm_abort};
      end
    end
  end

  // ready random or held low by a test
  always @(negedge clk_line) begin
    if (ready_hold_low) pbm_ready <= 1'b0;
    else if (ready_random) pbm_ready <= (env.rand32() % 100) < ready_percent;
    else pbm_ready <= 1'b1;
  end

  // ahb master
  localparam int AHB_TIMEOUT = 2000;

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    int waits;
    bit first_error_cycle;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < AHB_TIMEOUT);
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    first_error_cycle = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hreadyout === 1'b1) break;
      first_error_cycle = ahb_hresp === 1'b1;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        env.fail($sformatf("AHB access to %03h never completed", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error) env.check(first_error_cycle, $sformatf("ERROR response to %03h not preceded by its first cycle", address));
    else env.check(ahb_hresp === 1'b0, $sformatf("unknown response to %03h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, address, value, 3'b010, unused, error);
    env.check(!error, $sformatf("write of %08h to %03h got ERROR", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_access(1'b0, address, 32'd0, 3'b010, value, error);
    env.check(!error, $sformatf("read of %03h got ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    env.check((value & mask) === (expected & mask),
          $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic read_counter(input int number, output int value);
    logic [31:0] raw;
    reg_read(REG_COUNTERS + 12'(4 * number), raw);
    value = int'(raw);
  endtask

  int counter_base[COUNTERS];

  task automatic counter_snapshot();
    env.delivered_count = 0;
    env.aborted_count = 0;
    for (int n = 0; n < COUNTERS; n++) read_counter(n, counter_base[n]);
  endtask

  task automatic counter_delta(input int number, output int delta);
    int value;
    read_counter(number, value);
    delta = value - counter_base[number];
  endtask

  task automatic expect_delta(input int number, input int expected);
    int delta;
    counter_delta(number, delta);
    env.check(delta == expected, $sformatf("%s went up by %0d, expected %0d", counter_name(number), delta, expected));
  endtask

  task automatic expect_delta_at_least(input int number, input int expected);
    int delta;
    counter_delta(number, delta);
    env.check(delta >= expected, $sformatf("%s went up by %0d, expected at least %0d", counter_name(number), delta, expected));
  endtask

  // resets and configuration
  task automatic wait_line_ready();
    logic [31:0] value;
    bit error;
    int polls;
    polls = 0;
    forever begin
      ahb_access(1'b0, REG_STATUS, 32'd0, 3'b010, value, error);
      if (!error && value[0] === 1'b1) break;
      polls++;
      if (polls > 400) begin
        env.fail("STATUS.line_ready never came up");
        break;
      end
    end
  endtask

  task automatic reset_both(input int line_cycles);
    @(negedge clk_line);
    rst_line_n = 1'b0;
    rst_fabric_n = 1'b0;
    env.line_reset_begin();
    repeat (line_cycles) @(negedge clk_line);
    rst_line_n = 1'b1;
    rst_fabric_n = 1'b1;
    env.quiet_until = env.line_cycle + 257;
  endtask

  task automatic reset_line(input int line_cycles);
    @(negedge clk_line);
    rst_line_n = 1'b0;
    env.line_reset_begin();
    repeat (line_cycles) @(negedge clk_line);
    rst_line_n = 1'b1;
    env.quiet_until = env.line_cycle + 257;
  endtask

  task automatic reset_fabric(input int fabric_cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (fabric_cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  task automatic program_config();
    reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    reg_write(REG_UNTAGGED, {16'd0, env.cfg_untagged});
    reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
    reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});
    for (int port = 0; port < 16; port++) reg_write(REG_WINDOW_BASE + 12'(4 * port), {20'd0, env.cfg_window_base[port]});
    reg_write(REG_PORT_ENABLE, {16'd0, env.cfg_port_enable});
    env.line_blocked = 1'b0;
  endtask

  task automatic standard_config(input logic [7:0] type_c_pairs);
    env.cfg_port_enable = 16'hFFFF;
    env.cfg_pair_mode = {8'd0, type_c_pairs};
    for (int port = 0; port < 16; port++) env.cfg_window_base[port] = 12'(12'h100 + 16 * port);
    program_config();
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_line);
  endtask

  // wait until every port has sent its program and the east side has gone quiet
  task automatic drain(input int quiet_cycles = 400, input int limit = 400000);
    longint deadline;
    deadline = env.line_cycle + limit;
    while (!env.queues_empty() && env.line_cycle < deadline) @(posedge clk_line);
    while (env.line_cycle < deadline &&
           (env.line_cycle - env.last_east_cycle < quiet_cycles || pbm_valid === 1'b1)) @(posedge clk_line);
    if (env.line_cycle >= deadline) env.fail("traffic did not drain");
  endtask

  // end-of-run checks
  task automatic check_counters_match();
    int value;
    read_counter(CNT_FRAMES_DELIVERED, value);
    env.check(value - counter_base[CNT_FRAMES_DELIVERED] == env.delivered_count,
          $sformatf("FRAMES_DELIVERED counted %0d, the east side took %0d", value - counter_base[CNT_FRAMES_DELIVERED], env.delivered_count));
    read_counter(CNT_FRAMES_ABORTED, value);
    env.check(value - counter_base[CNT_FRAMES_ABORTED] == env.aborted_count,
          $sformatf("FRAMES_ABORTED counted %0d, the east side took %0d", value - counter_base[CNT_FRAMES_ABORTED], env.aborted_count));
  endtask

  // tests
  task automatic finish_traffic();
    drain();
    env.check_all_delivered();
    env.check_closed();
    check_counters_match();
  endtask

  task automatic expect_quiet_counters(input int numbers[$]);
    foreach (numbers[i]) expect_delta(numbers[i], 0);
  endtask

  // a line reset between two parts of a run: the design starts again from its reset state, and
  // the next part programs its configuration and reads the counters' base values
  task automatic restart_line(input string part);
    $display("ure_tb: line reset before %s at line cycle %0d", part, env.line_cycle);
    reset_line(16);
    wait_line_ready();
    expect_reset_values();
    env.aborts_by_stream.delete();
    env.last_abort_cycle.delete();
  endtask

  // all 16 ports at one byte per cycle
  task automatic test_workload();
    int window;
    int warm;
    real line_figure;
    real partition_figure;
    real figure;
    window = 10000;
    if ($value$plusargs("window=%d", window)) begin
    end
    warm = 1500;
    env.cfg_untagged = 16'h0010;

    // a short age tick, so that the scrub's passes run beside the load
    env.cfg_age_tick = 24'd4096;
    standard_config(8'h3F);
    env.cfg_active_leg = 8'h80;
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    counter_snapshot();
    env.open_window(env.line_cycle + warm, window);
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 32 + pair, 3 * pair);
    for (int pair = 0; pair < 4; pair++) env.schedule_pair(pair, warm + window + 600, 1, leg_offset_cycles);
    env.untagged_percent = 10;
    env.schedule_pair(4, warm + window + 600, 0, 37);
    env.untagged_percent = 0;
    env.schedule_pair(5, warm + window + 600, 0, 2);
    env.schedule_pair(6, warm + window + 600, 0, 11);
    env.schedule_pair(7, warm + window + 600, 0, 5);
    for (int port = 0; port < 16; port++) begin
      for (int residue = 0; residue < 4; residue++) begin
        env.check(env.burst_residues[port][residue] > 0,
                  $sformatf("port %0d got no burst of length %0d modulo 4", port, residue));
      end
    end
    finish_traffic();

    line_figure = real'(env.frames_in_window(0, 7)) / real'(window);
    partition_figure = 1.0e9;
    for (int partition = 0; partition < 4; partition++) begin
      figure = real'(env.frames_in_window(2 * partition, 2 * partition + 1)) / real'(window);
      $display("ure_tb: partition %0d accounted for %0.3f bytes per cycle", partition, figure);
      if (figure < partition_figure) partition_figure = figure;
    end
    $display("FIGURE line_bytes_per_cycle %0.3f", line_figure);
    $display("FIGURE partition_bytes_per_cycle %0.3f", partition_figure);
    $display("FIGURE cycles %0d", window);
    env.check(line_figure >= 15.999, $sformatf("line throughput %0.3f bytes per cycle, below 16", line_figure));
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS, CNT_TRUNCATED,
                            CNT_OVERSIZE, CNT_AGE_EXPIRED, CNT_FIFO_FULL_ABORTS, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW,
                            CNT_ROGUE, CNT_TYPEB_SWITCHES});
    offset_phases();
  endtask

  // one frame in flight at a time, every lane alignment, with and without a vlan tag
  task automatic test_latency();
    int pair;
    int leg;
    int port;
    int id;
    int second;
    int length;
    int steps;
    int step_ids[$];
    longint deadline;
    gem_piece_t pieces[$];
    standard_config(8'h55);
    counter_snapshot();
    steps = 0;
    for (int vlan = 0; vlan < 2; vlan++) begin
      for (int step = 0; step < 32; step++) begin
        pair = (step % 8);
        leg = env.cfg_pair_mode[pair] ? (step / 8) % 2 : 0;
        port = 2 * pair + leg;
        length = 64 + env.rand_range(0, 63);
        pieces.delete();
        for (int idle = 0; idle < (step + step / 8) % 4; idle++) pieces.push_back(idle_piece());
        id = env.new_frame(pair, 16 + step + 32 * vlan, length, 1'b1, vlan[0], env.rand_range(0, 65535));
        pieces.push_back(env.whole(id));
        step_ids = '{id};
        if (step >= 16) begin
          length = 64 + env.rand_range(0, 7);
          second = env.new_frame(pair, 128 + step + 32 * vlan, length, 1'b1, vlan[0], env.rand_range(0, 65535));
          pieces.push_back(env.whole(second));
          step_ids.push_back(second);
        end
        void'(env.push_burst(port, pieces));
        env.push_idle(port, 4);

        // the next step starts once this step's frames are out east
        deadline = env.line_cycle + 2000;
        while (env.line_cycle < deadline && (env.frames[step_ids[0]].delivered == 0 ||
               env.frames[step_ids[step_ids.size() - 1]].delivered == 0)) @(posedge clk_line);
        drain(8);
        steps++;
      end
    end
    finish_traffic();
    for (int pair = 0; pair < 8; pair++) $display("ure_tb: pair %0d's worst byte took %0d cycles", pair, env.max_latency_pair[pair]);
    $display("FIGURE max_latency_cycles %0d", env.max_latency);
    env.check(env.max_latency <= 44, $sformatf("a payload byte took %0d cycles, the specification allows 44", env.max_latency));
    env.check(env.max_latency > 0, "no latency measured");

    // every pair's words pass through the same stages without a stall, so every pair's worst byte
    // takes the same number of cycles
    for (int pair = 1; pair < 8; pair++) begin
      env.check(env.max_latency_pair[pair] == env.max_latency_pair[0],
                $sformatf("pair %0d's worst byte took %0d cycles, pair 0's %0d", pair, env.max_latency_pair[pair],
                          env.max_latency_pair[0]));
    end
  endtask

  task automatic test_faults();
    int ids[$];
    int truncated;
    int fault_edges;
    int port;
    int id;
    longint los_start;
    gem_piece_t pieces[$];
    logic [31:0] value;
    standard_config(8'hFF);
    for (int pair = 4; pair < 8; pair++) env.onus_init(pair, 8, 40 + pair);
    counter_snapshot();
    fault_edges = env.leg_fault_edges;
    truncated = 0;

    // mid-frame faults on each leg and both, with the other copy in flight or still to come
    truncated += env.fault_case(0, 10, 0, 30, 1'b0, 1'b0);
    truncated += env.fault_case(0, 11, 1, 30, 1'b1, 1'b0);
    truncated += env.fault_case(0, 12, 0, 200, 1'b0, 1'b0);
    truncated += env.fault_case(0, 14, 0, 30, 1'b0, 1'b1);

    // los and lof of 1 to 20 cycles, then a burst at once, while pairs 4 to 7 run at line rate
    for (int pair = 4; pair < 8; pair++) env.schedule_pair(pair, 5000, 0, 20);
    for (int length = 1; length <= 20; length++) begin
      port = 2 + (length % 2);
      env.make_frames(1, 20 + (length % 2), 4, 80, 1'b0, 1000 + 4 * length, ids);
      env.pieces_of(ids, 0, 1, pieces);
      void'(env.push_burst(port, pieces));
      env.push_fault(port, length, length % 3 == 0);
      env.pieces_of(ids, 2, 3, pieces);
      void'(env.push_burst(port, pieces));
    end
    truncated += env.fault_case(1, 13, 1, 200, 1'b0, 1'b0);
    truncated += env.fault_case(1, 15, 1, 60, 1'b1, 1'b1);

    // short los on the leading leg, the other leg 30 cycles, one frame and two frames behind
    for (int n = 0; n < 3; n++) begin
      int lag;
      lag = (n == 0) ? 30 : (n == 1) ? 205 : 410;
      env.align_ports(4, 5, 60);
      env.make_frames(2, 30 + n, 12, 200, 1'b0, env.rand_range(0, 65535), ids);
      env.push_idle(5, lag);
      env.pieces_of(ids, 0, 5, pieces);
      env.push_faulted_burst(4, pieces, 3 * 205 + 120, 5 + 5 * n, 1'b0, 1'b1);
      void'(env.push_burst(5, pieces));
      env.pieces_of(ids, 6, 11, pieces);
      void'(env.push_burst(4, pieces));
      void'(env.push_burst(5, pieces));
      truncated++;
    end

    // leg 0 delivers a first part with a corrupted byte, its copy is closed between fragments,
    // then leg 1 brings the frame: it must not come out whole with the bad byte
    id = env.new_frame(3, 40, 1000, 1'b1, 1'b0, env.rand_range(0, 65535));
    env.frames[id].relaxed = 1'b1;
    pieces.delete();
    pieces.push_back(piece(id, 0, 500, 1'b0));
    pieces[0].corrupt_at = 310;
    void'(env.push_burst(6, pieces));
    env.push_idle(6, 100);
    env.push_fault(6, 20, 1'b0);
    env.push_idle(7, 505 + 150);
    void'(env.push_burst(7, '{env.whole(id)}));

    // the same with the fault inside the corrupted copy while leg 1 is 50 cycles behind
    id = env.new_frame(3, 41, 1000, 1'b1, 1'b0, env.rand_range(0, 65535));
    env.frames[id].relaxed = 1'b1;
    env.align_ports(6, 7, 200);
    pieces.delete();
    pieces.push_back(env.whole(id));
    pieces[0].corrupt_at = 305;
    env.push_idle(7, 50);
    env.push_faulted_burst(6, pieces, 405, 12, 1'b0, 1'b1);
    void'(env.push_burst(7, '{env.whole(id)}));
    truncated++;
    finish_traffic();

    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - fault_edges);
    expect_delta(CNT_TRUNCATED, truncated);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS, CNT_OVERSIZE,
                            CNT_INGRESS_OVERFLOW, CNT_FIFO_FULL_ABORTS});
    reg_read(REG_IRQ_STATUS, value);
    env.check(value[IRQ_LEG_FAULT] === 1'b1, "IRQ_STATUS.leg_fault not set after faults");
    fault_pulses();
    fault_between_fragments();
    stale_entry_scrub();
    generation_wrap();
    ingress_overflow();
    restart_line("fault_restart");
    fault_restart();
  endtask

  // On each port of partition 0, a fault leaves a frame's entry at index 26 + port open in an old
  // generation, which the scrub must clear. Meanwhile a frame of index 90 + port waits between its
  // fragments for two scrub passes, with a frame of another index in the middle, so that its next
  // fragment reads its entry from the memory. It must be delivered whole. The leg 1 ports start 1,200
  // cycles later: with both legs of a pair faulting in the same cycle, the frames that leg 1 opened
  // after its fault were lost.
  task automatic stale_entry_scrub();
    int stale;
    int waiting;
    counter_snapshot();
    env.align_ports(0, 3, 40);
    env.push_idle(1, 1200);
    env.push_idle(3, 1200);
    for (int port = 0; port < 4; port++) begin
      stale = env.new_frame(port / 2, 26 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{piece(stale, 0, 40, 1'b0)}));
      env.push_idle(port, 20);
      env.push_fault(port, 4, 1'b0);
      env.push_idle(port, 20);
      waiting = env.new_frame(port / 2, 90 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{piece(waiting, 0, 40, 1'b0)}));
      env.push_idle(port, 1000);
      void'(env.push_burst(port, '{env.whole(env.new_frame(port / 2, 154 + port, 100, 1'b1, 1'b0, env.rand_range(0, 65535)))}));
      env.push_idle(port, 900);
      void'(env.push_burst(port, '{piece(waiting, 40, 160, 1'b1)}));
    end
    finish_traffic();
    expect_delta(CNT_LEG_FAULTS, 4);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_INGRESS_OVERFLOW});
  endtask

  // fault storms on all four ports of partition 0 at once overflow their skid fifos; an overflow
  // closes the port's copies as a fault does, and each port must then deliver a frame
  task automatic ingress_overflow();
    int id;
    int value;
    logic [31:0] status;
    counter_snapshot();
    reg_write(REG_IRQ_STATUS, 32'h1F);
    env.align_ports(0, 3, 40);
    for (int port = 0; port < 4; port++) begin
      env.fault_storm(port, 20);
      env.push_idle(port, 100);
      id = env.new_frame(port / 2, 68 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{env.whole(id)}));
    end
    finish_traffic();
    counter_delta(CNT_INGRESS_OVERFLOW, value);
    env.check(value > 0, "INGRESS_OVERFLOW did not count the fault storms on four ports");
    reg_read(REG_IRQ_STATUS, status);
    env.check(status[IRQ_OVERFLOW] === 1'b1, "IRQ_STATUS.ingress_overflow not set after an overflow");
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_FIFO_FULL_ABORTS});
  endtask

  // 70 faults, each after a fragment start, on every port of partition 0: within one scrub pass
  // the ports reach a generation that a stale entry may hold and drop their fragments until the
  // pass ends. Two passes later each port must deliver a frame again. A step makes three ingress
  // words, so it takes 10 cycles, above a port's share of the round robin, and ports 1 and 3
  // start when ports 0 and 2 are done.
  task automatic generation_wrap();
    int id;
    int fault_edges;
    counter_snapshot();
    fault_edges = env.leg_fault_edges;
    env.align_ports(0, 3, 40);
    env.push_idle(1, 700);
    env.push_idle(3, 700);
    for (int step = 0; step < 70; step++) begin
      for (int port = 0; port < 4; port++) begin
        id = env.new_frame(port / 2, 60 + port, 100, 1'b1, 1'b0, 0);
        env.frames[id].never = 1'b1;
        void'(env.push_burst(port, '{env.whole(id)}, 6, 1'b0));
        env.push_fault(port, 1, step[0]);
        env.push_idle(port, 3);

        // The fault of stale_entry_scrub and these 63 steps bring the port back to the generation
        // that the stale entry at 26 + port was left in, whose pass has long ended. A frame on that
        // index is new and must be delivered.
        if (step == 62) begin
          id = env.new_frame(port / 2, 26 + port, 64, 1'b1, 1'b0, env.rand_range(0, 65535));
          void'(env.push_burst(port, '{env.whole(id)}));
        end
      end
    end
    // The leg 1 faults came last and hold leg 1 on the step indexes, which leg 0 does not carry.
    // A fault of leg 0 lifts that hold.
    env.align_ports(0, 3, 100);
    env.push_fault(0, 2, 1'b0);
    env.push_fault(2, 2, 1'b0);
    env.align_ports(0, 3, 2000);

    // a frame of another index, and one of the index that the last faults cut, whose entry must
    // read as idle once the port steps past the hold
    for (int port = 0; port < 4; port++) begin
      id = env.new_frame(port / 2, 64 + port, 150, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{env.whole(id)}));
      id = env.new_frame(port / 2, 60 + port, 150, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{env.whole(id)}));
    end
    finish_traffic();
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - fault_edges);
    expect_delta(CNT_TRUNCATED, 280);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_INGRESS_OVERFLOW});
  endtask

  // 80 fault pulses on one port, faster than its contexts can be scrubbed, then frames on that port alone
  task automatic fault_pulses();
    int ids[$];
    int fault_edges;
    gem_piece_t pieces[$];
    counter_snapshot();
    fault_edges = env.leg_fault_edges;
    env.align_ports(2, 3, 40);
    for (int n = 0; n < 80; n++) begin
      env.push_fault(2, 2, n[0]);
      env.push_idle(2, 2);
    end
    env.push_idle(2, 20);
    env.make_frames(1, 50, 6, 120, 1'b1, env.rand_range(0, 65535), ids);
    env.pieces_of(ids, 0, 5, pieces);
    void'(env.push_burst(2, pieces));
    finish_traffic();
    env.check(env.leg_fault_edges - fault_edges == 80,
              $sformatf("the bench drove %0d fault edges, meant 80", env.leg_fault_edges - fault_edges));
    expect_delta(CNT_LEG_FAULTS, 80);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_INGRESS_OVERFLOW});
  endtask

  // leg 0 faults between fragments of an open frame (index 51) and of an undecided head (index 52),
  // and at once starts the stream's next frame; leg 1 brings both frames later
  task automatic fault_between_fragments();
    int ids[$];
    int stream;
    int aborts;
    gem_piece_t pieces[$];
    counter_snapshot();
    for (int n = 0; n < 2; n++) begin
      env.align_ports(2, 3, 60);
      env.make_frames(1, 51 + n, 2, 300, 1'b1, env.rand_range(0, 65535), ids);
      void'(env.push_burst(2, '{piece(ids[0], 0, n == 0 ? 100 : 10, 1'b0)}));
      env.push_idle(2, 10);
      env.push_fault(2, 3, 1'b0);
      env.push_idle(2, 3);
      void'(env.push_burst(2, '{env.whole(ids[1])}));
      env.push_idle(3, 700);
      env.pieces_of(ids, 0, 1, pieces);
      void'(env.push_burst(3, pieces));
    end
    finish_traffic();
    for (int n = 0; n < 2; n++) begin
      stream = (1 << 9) | (51 + n);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      env.check(aborts == 1, $sformatf("stream %03h ended %0d frames with abort after its leg's fault, expected 1", stream, aborts));
    end
    expect_delta(CNT_LEG_FAULTS, 2);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_INGRESS_OVERFLOW});
  endtask

  // Partition 0's four ports fault in the same cycle between a frame's fragments, and 20 cycles later
  // each starts a frame of a stream that the port has not carried, whose rest comes 2,000 cycles later.
  // The fault closes the open copies only, so each old frame ends with one abort and each new frame
  // must be delivered.
  task automatic fault_restart();
    int closed[4];
    int restarted[4];
    int stream;
    int aborts;
    standard_config(8'hFF);
    counter_snapshot();
    env.align_ports(0, 3, 40);
    for (int port = 0; port < 4; port++) begin
      closed[port] = env.new_frame(port / 2, 218 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{piece(closed[port], 0, 40, 1'b0)}));
      env.push_idle(port, 20);
      env.push_fault(port, 4, 1'b0);
      env.push_idle(port, 20);
      restarted[port] = env.new_frame(port / 2, 90 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{piece(restarted[port], 0, 40, 1'b0)}));
      env.push_idle(port, 2000);
      void'(env.push_burst(port, '{piece(restarted[port], 40, 160, 1'b1)}));
    end
    finish_traffic();
    for (int port = 0; port < 4; port++) begin
      stream = ((port / 2) << 9) | ((port % 2) << 8) | (218 + port);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      env.check(aborts == 1, $sformatf("stream %03h ended %0d frames with abort after the fault, expected 1", stream, aborts));
      env.check(env.frames[restarted[port]].delivered == 1,
                $sformatf("port %0d's frame started after the fault was not delivered", port));
    end
    expect_delta(CNT_LEG_FAULTS, 4);
    expect_delta(CNT_FRAMES_ABORTED, 4);
    expect_delta(CNT_FRAMES_DELIVERED, 4);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE, CNT_AGE_EXPIRED,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  task automatic test_typeb();
    logic [31:0] value;
    longint fault_start;
    longint fault_end;
    int switches;
    env.cfg_active_leg = 8'h00;
    standard_config(8'h00);
    counter_snapshot();
    env.frame_length_max = 300;

    // active leg 0, then leg 1 by hand
    env.typeb_traffic(0, 1000, 40);
    env.typeb_traffic(1, 1000, 40);
    drain();
    env.cfg_active_leg = 8'h03;
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    env.typeb_traffic(0, 1000, 40);
    env.typeb_traffic(1, 1000, 40);
    drain();
    foreach (env.frames[id]) begin
      if (env.frames[id].delivered > 0) begin
        env.check(env.frames[id].delivered_leg == ((env.frames[id].eligible == 2) ? 1 : 0),
              $sformatf("type-b frame %0d delivered from leg %0d", id, env.frames[id].delivered_leg));
      end
    end

    // automatic switching: the active leg 1 of pair 2 loses signal mid-traffic
    env.cfg_pair_mode = 16'h0400;
    env.cfg_active_leg = 8'h04;
    reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    env.onus_init(2, 8, 9);
    env.schedule_pair(2, 2000, 0, 30);
    foreach (env.frames[id]) if (env.frames[id].pair == 2) env.frames[id].eligible = 3;
    wait_cycles(1200);
    fault_start = env.line_cycle;
    env.port_queue[5].delete();
    env.in_progress[5].delete();
    env.push_fault(5, 1500, 1'b0);
    drain();
    fault_end = env.line_cycle;
    env.relax_between(2, fault_start - 600, fault_start + 600);
    reg_read(REG_ACTIVE_LEG, value);
    env.check(value[2] === 1'b0, "pair 2 did not switch to leg 0 when leg 1 lost signal");
    foreach (env.frames[id]) begin
      tb_frame f;
      f = env.frames[id];
      if (f.pair == 2 && f.delivered > 0 && f.first_cycle[0] > fault_start + 600) begin
        env.check(f.delivered_leg == 0, $sformatf("frame %0d delivered from the failed leg", id));
      end
      if (f.pair == 2 && f.delivered > 0 && f.last_cycle[1] >= 0 && f.last_cycle[1] < fault_start - 600) begin
        env.check(f.delivered_leg == 1, $sformatf("frame %0d delivered from the standby leg", id));
      end
    end

    // both legs of pair 3 down, leg 1 recovers while leg 0 stays down
    env.cfg_pair_mode = 16'h0800;
    env.cfg_active_leg = 8'h00;
    reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    env.push_fault(7, 600, 1'b1);
    env.push_idle(6, 100);
    env.push_fault(6, 1100, 1'b0);
    wait_cycles(900);
    reg_read(REG_ACTIVE_LEG, value);
    env.check(value[3] === 1'b1, "pair 3 stayed on leg 0 after leg 1 recovered with leg 0 still down");
    env.cfg_active_leg = {4'd0, value[3], 3'd0};
    wait_cycles(600);
    env.onus_init(3, 8, 11);
    env.schedule_pair(3, 1000, 0, 0);
    drain();
    env.cfg_pair_mode = 16'h0000;
    foreach (env.frames[id]) begin
      if (env.frames[id].pair == 3 && env.frames[id].delivered > 0) begin
        env.check(env.frames[id].delivered_leg == 1, $sformatf("frame %0d of pair 3 delivered from leg 0 after the switch", id));
      end
    end
    finish_traffic();
    counter_delta(CNT_TYPEB_SWITCHES, switches);
    env.check(switches == 2, $sformatf("TYPEB_SWITCHES went up by %0d, expected 2", switches));
    reg_read(REG_IRQ_STATUS, value);
    env.check(value[IRQ_TYPEB] === 1'b1, "IRQ_STATUS.typeb_switch not set");
  endtask

  // first fragment of split bytes, another onu's frame, then the rest in the next allocation
  task automatic test_heads();
    int scenario;
    int aborts;
    int stream;
    int duplicates;
    int rogue;
    standard_config(8'hFF);
    counter_snapshot();
    foreach (env.filler_seq[port]) env.filler_seq[port] = env.rand_range(0, 65535);
    scenario = 0;
    for (int split = 1; split <= 21; split++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int vlan = 0; vlan < 2; vlan++) begin
          env.heads_case(scenario % 8, split, kind, vlan[0]);
          scenario++;
        end
      end
    end
    for (int split = 1; split <= 16; split++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        env.rogue_case(scenario % 8, split, vlan[0]);
        scenario++;
      end
    end
    finish_traffic();
    foreach (env.heads_expected_aborts[key]) begin
      stream = ((key / 256) << 9) | (key % 256);
      aborts = 0;
      if (env.aborts_by_stream.exists(stream)) aborts += env.aborts_by_stream[stream];
      if (env.aborts_by_stream.exists(stream | 256)) aborts += env.aborts_by_stream[stream | 256];
      env.check(aborts == env.heads_expected_aborts[key],
            $sformatf("pair %0d index %0d (%s) ended %0d frames with abort, expected %0d",
                      key / 256, key % 256, env.heads_note(key % 256), aborts, env.heads_expected_aborts[key]));
    end
    duplicates = 0;
    foreach (env.heads_expected_duplicates[key]) duplicates += env.heads_expected_duplicates[key];
    expect_delta(CNT_DUPLICATES, duplicates);
    rogue = 0;
    foreach (env.heads_expected_rogue[key]) rogue += env.heads_expected_rogue[key];
    expect_delta(CNT_ROGUE, rogue);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS, CNT_TRUNCATED,
                            CNT_INGRESS_OVERFLOW, CNT_FIFO_FULL_ABORTS});
  endtask

  task automatic test_errors();
    int ids[$];
    int id;
    int value;
    int hec_corrected;
    int hec_uncorrectable;
    gem_piece_t pieces[$];
    gem_piece_t other[$];
    int seqs[$];
    env.cfg_untagged = 16'h0808;
    env.cfg_active_leg = 8'h00;
    standard_config(8'h7F);
    counter_snapshot();

    // every header error of one and two bits, and some of three and four, on each partition's ports
    hec_corrected = 0;
    hec_uncorrectable = 0;
    for (int partition = 0; partition < 4; partition++) begin
      int corrected;
      int uncorrectable;
      env.hec_sweep(4 * partition, 4, 24, corrected, uncorrectable);
      hec_corrected += corrected;
      hec_uncorrectable += uncorrectable;
    end
    env.align_ports(0, 15, 40);

    // The same patterns on the headers of frames, in each partition half on the leg 0 ports and
    // then half on the leg 1 ports; port 15 is the standby leg of type-b pair 7. With both legs of
    // a pair alternating two streams each at once, frames of partition 1 were lost.
    for (int leg = 0; leg < 2; leg++) begin
      for (int partition = 0; partition < 4; partition++) begin
        int ports[$];
        for (int port = 4 * partition + leg; port < 4 * partition + 4; port += 2) if (port != 15) ports.push_back(port);
        hec_corrected += env.hec_frame_sweep(ports, 100, leg == 0 ? 0 : 410, leg == 0 ? 409 : 819);
      end
      env.align_ports(0, 15, 40);
    end

    // header errors on leg 0: one bit, two bits, the parity bit, three bits
    env.make_frames(0, 1, 5, 100, 1'b0, env.rand_range(0, 65535), ids);
    pieces = '{env.whole(ids[0])};
    pieces[0].header_flip = 40'h00_0010_0000;
    env.late_copy(0, pieces, '{env.whole(ids[0])});
    pieces = '{env.whole(ids[1])};
    pieces[0].header_flip = 40'h02_0000_0400;
    env.late_copy(0, pieces, '{env.whole(ids[1])});
    pieces = '{env.whole(ids[2])};
    pieces[0].header_flip = 40'h00_0000_0001;
    env.late_copy(0, pieces, '{env.whole(ids[2])});
    pieces = '{env.whole(ids[3]), env.whole(ids[4])};
    pieces[0].header_flip = 40'h40_0800_0100;
    env.late_copy(0, pieces, '{env.whole(ids[3]), env.whole(ids[4])});

    // fcs: bad copy on leg 0, good copy later on leg 1; then bad on both
    env.make_frames(1, 2, 2, 150, 1'b1, env.rand_range(0, 65535), ids);
    pieces = '{env.whole(ids[0])};
    pieces[0].corrupt_at = 50;
    env.late_copy(1, pieces, '{env.whole(ids[0])});
    pieces = '{env.whole(ids[1])};
    pieces[0].corrupt_at = 90;
    other = '{env.whole(ids[1])};
    other[0].corrupt_at = 140;
    env.late_copy(1, pieces, other);

    // bad fcs on leg 0 with leg 1 in step, one frame and two frames behind; in step, the good copy is
    // joined and in flight when the bad one ends it, which the specification lists as a loss
    for (int n = 0; n < 3; n++) begin
      id = env.new_frame(1, 20 + n, 150, 1'b1, 1'b0, env.rand_range(0, 65535));
      if (n == 0) env.frames[id].relaxed = 1'b1;
      env.align_ports(2, 3, 40);
      pieces = '{env.whole(id)};
      pieces[0].corrupt_at = 120;
      void'(env.push_burst(2, pieces));
      env.push_idle(3, 155 * n);
      void'(env.push_burst(3, '{env.whole(id)}));
    end

    // port-id windows: below and above on leg 0, then outside on both legs
    env.make_frames(2, 3, 3, 100, 1'b0, env.rand_range(0, 65535), ids);
    pieces = '{env.whole(ids[0])};
    pieces[0].port_id_shift = -4;
    env.late_copy(2, pieces, '{env.whole(ids[0])});
    pieces = '{env.whole(ids[1])};
    pieces[0].port_id_shift = 256 - 3;
    env.late_copy(2, pieces, '{env.whole(ids[1])});
    pieces = '{env.whole(ids[2])};
    pieces[0].port_id_shift = 300;
    other = '{env.whole(ids[2])};
    other[0].port_id_shift = -10;
    env.late_copy(2, pieces, other);

    // untagged frames: pair 3 passes them from leg 1, pair 4 discards them
    for (int n = 0; n < 2; n++) begin
      id = env.new_frame(3, 5, 90 + n, 1'b0, n[0], 0);
      env.late_copy(3, '{env.whole(id)}, '{env.whole(id)});
      id = env.new_frame(4, 5, 90 + n, 1'b0, n[0], 0);
      env.late_copy(4, '{env.whole(id)}, '{env.whole(id)});
    end

    // a 16,400-byte frame on leg 0, then a normal one on the same stream
    id = env.new_frame(5, 6, 16400, 1'b1, 1'b0, 500);
    env.frames[id].never = 1'b1;
    pieces.delete();
    for (int offset = 0; offset < 16400; offset += 4095) begin
      pieces.push_back(piece(id, offset, (16400 - offset > 4095) ? 4095 : 16400 - offset, 16400 - offset <= 4095));
    end
    void'(env.push_burst(10, pieces));
    env.push_idle(11, 200);
    void'(env.push_burst(11, pieces));
    env.make_frames(5, 6, 2, 100, 1'b0, 501, ids);
    env.pieces_of(ids, 0, 1, pieces);
    void'(env.push_burst(10, pieces));
    void'(env.push_burst(11, pieces));

    // wrapping sequences, then duplicates and rogues on one leg
    seqs = '{65533, 65534, 65535, 0, 1, 2};
    pieces.delete();
    foreach (seqs[n]) pieces.push_back(env.whole(env.new_frame(6, 60, 70, 1'b1, 1'b0, seqs[n])));
    void'(env.push_burst(12, pieces));
    seqs = '{100, 101, 102, 103, 104, 102, 80, 90, 88, 105};
    pieces.delete();
    foreach (seqs[n]) begin
      id = env.new_frame(6, 61, 70, 1'b1, 1'b0, seqs[n]);
      if (n == 5 || n == 6 || n == 8) env.frames[id].never = 1'b1;
      pieces.push_back(env.whole(id));
    end
    void'(env.push_burst(12, pieces));

    // jumps of more than 15 ahead on one leg of each engine's first pair, each followed by older
    // sequences that the history still holds, a duplicate and a rogue
    seqs = '{100, 101, 130, 125, 125, 131, 114, 116, 20000, 19990, 19990, 20001};
    for (int pair = 0; pair < 8; pair += 2) begin
      pieces.delete();
      foreach (seqs[n]) begin
        id = env.new_frame(pair, 62, 70, 1'b1, 1'b0, seqs[n]);
        if (n == 4 || n == 6 || n == 10) env.frames[id].never = 1'b1;
        pieces.push_back(env.whole(id));
      end
      void'(env.push_burst(2 * pair, pieces));
    end

    // frames that end in the same cycle on all ports, every other one with a bad fcs, so that the
    // aborts wait in the packers behind the last words of the other ports' frames
    env.align_ports(0, 15, 40);
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < 16; port++) begin
        id = env.new_frame(port / 2, 64 + 2 * round + port % 2, 150 + 11 * round, 1'b1, 1'b0,
                           env.rand_range(0, 65535));
        pieces = '{env.whole(id)};
        if ((port + round) % 2 == 0) pieces[0].corrupt_at = 100;
        void'(env.push_burst(port, pieces));
        env.push_idle(port, 30);
      end
    end

    // a burst that ends inside a gem frame on the active leg of type-b pair 7
    env.make_frames(7, 8, 2, 100, 1'b0, env.rand_range(0, 65535), ids);
    pieces = '{env.whole(ids[0]), env.whole(ids[1])};
    void'(env.push_burst(14, pieces, 105 + 5 + 80, 1'b1));
    finish_traffic();

    expect_delta(CNT_HEC_CORRECTED, 3 + hec_corrected);
    expect_delta(CNT_HEC_UNCORRECTABLE, 1 + hec_uncorrectable);
    expect_delta(CNT_FCS_ERRORS, 6 + 24);
    expect_delta(CNT_WINDOW_MISS, 4);
    expect_delta(CNT_OVERSIZE, 1);
    expect_delta(CNT_TRUNCATED, 1);
    expect_delta(CNT_ROGUE, 6);
    counter_delta(CNT_DUPLICATES, value);
    env.check(value >= 12 && value <= 14, $sformatf("DUPLICATES went up by %0d, expected 12 to 14", value));
    counter_delta(CNT_UNTAGGED_DISCARDED, value);
    env.check(value >= 4 && value <= 6, $sformatf("UNTAGGED_DISCARDED went up by %0d, expected 4 to 6", value));
    expect_quiet_counters('{CNT_INGRESS_OVERFLOW, CNT_FIFO_FULL_ABORTS, CNT_LEG_FAULTS});
    burst_ends();
  endtask

  // Partition 0's ports: bursts that end inside a gem frame with the end mark in each lane, frames
  // whose last byte comes with los high or a cycle before it, and a fault storm that backs up a
  // port's ingress words ahead of a frame. A burst starts in lane 0, since the idle before it
  // closes the last short word.
  task automatic burst_ends();
    int id;
    int length;
    int truncated;
    int fault_edges;
    int faults;
    counter_snapshot();
    fault_edges = env.leg_fault_edges;
    truncated = 0;
    for (int lane = 0; lane < 4; lane++) begin
      env.align_ports(0, 3, 40);
      for (int port = 0; port < 4; port++) begin
        id = env.new_frame(port / 2, 200 + 4 * lane + port, 100, 1'b1, 1'b0, env.rand_range(0, 65535));
        void'(env.push_burst(port, '{env.whole(id)}, 5 + 40 + lane, 1'b1));
        truncated++;
      end

      // nothing follows on the port, so only the end mark can close the fragment
      drain(100);
      expect_delta(CNT_TRUNCATED, truncated);
    end

    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 4; port++) begin
        length = 100 + lane;
        env.align_ports(port, port, 40);
        id = env.new_frame(port / 2, 216 + 4 * lane + port, length, 1'b1, 1'b0, env.rand_range(0, 65535));
        env.burst_fault_at(port, '{env.whole(id)}, 5 + length - 1, 8);
        truncated++;
        env.push_idle(port, 40);
        id = env.new_frame(port / 2, 232 + 4 * lane + port, length, 1'b1, 1'b0, env.rand_range(0, 65535));
        void'(env.push_burst(port, '{env.whole(id)}));
        env.push_fault(port, 8, 1'b1);
      end
    end

    // untagged frames with and without a vlan tag in every lane alignment: pair 0 passes them from
    // leg 0, pair 1 discards them on both legs
    env.cfg_untagged = 16'h0001;
    reg_write(REG_UNTAGGED, {16'd0, env.cfg_untagged});
    for (int align = 0; align < 4; align++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int port = 0; port < 4; port++) begin
          gem_piece_t pieces[$];
          if (port == 1) continue;
          env.align_ports(port, port, 20);
          for (int idle = 0; idle < align; idle++) pieces.push_back(idle_piece());
          id = env.new_frame(port / 2, 180 + 8 * (port % 2) + 2 * align + vlan, 90 + align, 1'b0, vlan[0], 0);
          pieces.push_back(env.whole(id));
          void'(env.push_burst(port, pieces));
        end
      end
    end

    for (int port = 0; port < 4; port++) begin
      env.align_ports(0, 3, 40);
      env.fault_storm(port, 6);
      truncated += 6;
      id = env.new_frame(port / 2, 248 + port, 200, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{env.whole(id)}));
    end
    finish_traffic();
    faults = env.leg_fault_edges - fault_edges;
    env.check(faults == 32 + 24, $sformatf("the bench drove %0d fault edges, meant 56", faults));
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_delta(CNT_TRUNCATED, truncated);
    expect_delta(CNT_UNTAGGED_DISCARDED, 16);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS, CNT_OVERSIZE,
                            CNT_INGRESS_OVERFLOW, CNT_FIFO_FULL_ABORTS});
    window_miss_faults();
  endtask

  // WINDOW_MISS counts fragments, so a fault counts none. On partition 0's ports, a whole frame outside
  // the window followed by a fault on the idle port counts one miss, and a header outside the window
  // cut by a fault before its first payload byte counts one miss and one cut. The two cases are
  // checked apart, because an error in the fault's treatment can move a miss from one to the other.
  task automatic window_miss_faults();
    int id;
    int fault_edges;
    counter_snapshot();
    fault_edges = env.leg_fault_edges;

    // fault after a whole fragment outside the window
    env.align_ports(0, 3, 40);
    for (int port = 0; port < 4; port++) begin
      gem_piece_t pieces[$];
      id = env.new_frame(port / 2, 40 + port, 80, 1'b1, 1'b0, env.rand_range(0, 65535));
      env.frames[id].never = 1'b1;
      pieces = '{env.whole(id)};
      pieces[0].port_id_shift = 256 + 16 * port;
      void'(env.push_burst(port, pieces));
      env.push_idle(port, 2 + 3 * port);
      env.push_fault(port, 4, port[0]);
    end
    drain(100);
    expect_delta(CNT_WINDOW_MISS, 4);
    expect_delta(CNT_TRUNCATED, 0);
    expect_delta(CNT_LEG_FAULTS, 4);

    // header outside the window, then a fault
    counter_snapshot();
    env.align_ports(0, 3, 40);
    for (int port = 0; port < 4; port++) begin
      gem_piece_t pieces[$];
      id = env.new_frame(port / 2, 44 + port, 80, 1'b1, 1'b0, env.rand_range(0, 65535));
      env.frames[id].never = 1'b1;
      pieces = '{env.whole(id)};
      pieces[0].port_id_shift = -60 - 16 * port;
      void'(env.push_burst(port, pieces, 5, 1'b0));
      env.push_idle(port, port);
      env.push_fault(port, 4, !port[0]);
    end
    finish_traffic();
    expect_delta(CNT_WINDOW_MISS, 4);
    expect_delta(CNT_TRUNCATED, 4);
    expect_delta(CNT_LEG_FAULTS, 4);
    env.check(env.leg_fault_edges - fault_edges == 8,
              $sformatf("the bench drove %0d fault edges, meant 8", env.leg_fault_edges - fault_edges));
    expect_quiet_counters('{CNT_FRAMES_DELIVERED, CNT_FRAMES_ABORTED, CNT_FCS_ERRORS, CNT_HEC_CORRECTED,
                            CNT_HEC_UNCORRECTABLE, CNT_OVERSIZE, CNT_INGRESS_OVERFLOW, CNT_FIFO_FULL_ABORTS});
  endtask

  // Each leg alternates two streams in 8-byte gem frames, so that a port makes one east word per 13
  // cycles. On all 16 ports with streams of their own that is 1.2 words a cycle, above the one word a
  // cycle that the arbiter sends, so the packers may cut frames as beyond the offset D (specification,
  // Limits). A cut releases a frame that has no other copy and holds its leg, and the stream's later
  // frames are then refused until the recovery timeout, which the recovery chapter lists as a limit.
  // So a stream's frames must be delivered up to its first loss, and every first loss is a cut and
  // is counted. Twelve ports with streams of their own, and all 16 ports with both legs carrying the
  // same streams, stay within the arbiter's rate and must deliver every frame.
  localparam int SHORT_ROUNDS = 3;

  task automatic short_frames();
    gem_piece_t pieces[$];
    int first;
    int cut_streams;
    int lost;
    int value;
    bit stream_lost[int];
    standard_config(8'hFF);

    // streams of their own on all 16 ports
    counter_snapshot();
    first = env.frames.size();
    env.align_ports(0, 15, 40);
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      for (int port = 0; port < 16; port++) begin
        env.alternate_streams(port, 140, pieces);
        void'(env.push_burst(port, pieces));
        env.push_idle(port, 4);
      end
    end
    drain();
    cut_streams = 0;
    lost = 0;
    for (int id = first; id < env.frames.size(); id++) begin
      int key;
      key = env.frames[id].pair * 256 + env.frames[id].index;
      if (env.frames[id].delivered == 0 && !stream_lost.exists(key)) begin
        stream_lost[key] = 1'b1;
        cut_streams++;
      end
      if (stream_lost.exists(key)) env.frames[id].relaxed = 1'b1;
      if (env.frames[id].delivered == 0) lost++;
    end
    env.check_all_delivered();
    env.check_closed();
    check_counters_match();
    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    $display("ure_tb: all 16 ports, %0d of %0d frames delivered, %0d streams cut, %0d frames ended with abort east, FIFO_FULL_ABORTS %0d",
             env.frames.size() - first - lost, env.frames.size() - first, cut_streams, env.aborted_count, value);
    env.check(value >= cut_streams,
              $sformatf("FIFO_FULL_ABORTS counted %0d, fewer than the %0d streams whose first lost frame was cut", value, cut_streams));
    env.check(value >= env.aborted_count,
              $sformatf("FIFO_FULL_ABORTS counted %0d, fewer than the %0d frames that ended with abort east", value, env.aborted_count));
    env.check(value <= lost, $sformatf("FIFO_FULL_ABORTS counted %0d, more than the %0d frames lost", value, lost));
    expect_quiet_counters('{CNT_DUPLICATES, CNT_ROGUE, CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_INGRESS_OVERFLOW});

    // streams of their own on twelve ports, partitions 0 to 2 and then 1 to 3
    for (int part = 0; part < 2; part++) begin
      counter_snapshot();
      first = env.frames.size();
      env.align_ports(0, 15, 40);
      for (int round = 0; round < SHORT_ROUNDS; round++) begin
        for (int port = 4 * part; port < 4 * part + 12; port++) begin
          env.alternate_streams(port, 150 + 4 * part, pieces);
          void'(env.push_burst(port, pieces));
          env.push_idle(port, 4);
        end
      end
      finish_traffic();
      expect_delta(CNT_FRAMES_DELIVERED, env.frames.size() - first);
      expect_quiet_counters('{CNT_FRAMES_ABORTED, CNT_DUPLICATES, CNT_ROGUE, CNT_FCS_ERRORS, CNT_TRUNCATED,
                              CNT_AGE_EXPIRED, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
    end

    // both legs carry the same two streams, leg 1 seven cycles behind, so that each copy joins
    counter_snapshot();
    first = env.frames.size();
    env.align_ports(0, 15, 40);
    for (int pair = 0; pair < 8; pair++) env.push_idle(2 * pair + 1, 7);
    for (int round = 0; round < SHORT_ROUNDS; round++) begin
      for (int pair = 0; pair < 8; pair++) begin
        env.alternate_streams(2 * pair, 170, pieces);
        void'(env.push_burst(2 * pair, pieces));
        void'(env.push_burst(2 * pair + 1, pieces));
        env.push_idle(2 * pair, 4);
        env.push_idle(2 * pair + 1, 4);
      end
    end
    finish_traffic();
    expect_delta(CNT_FRAMES_DELIVERED, env.frames.size() - first);
    expect_quiet_counters('{CNT_FRAMES_ABORTED, CNT_DUPLICATES, CNT_ROGUE, CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_AGE_EXPIRED,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // A fault of leg 1 starts a closing pass on every pair while leg 0, which alone carries the stream,
  // ends a frame with a bad FCS. The release holds leg 0 and the pass lifts that hold, in whichever
  // order the two reach the entry (recovery chapter, Ordering and holds), so the stream's next frame on
  // leg 0, sent once the pass is over and before the next pass, must be delivered. Twenty steps move
  // the end through the cycles around the pass's visit of the entry, 4 cycles a step against a visit
  // that comes 2 cycles later for each index. A pass serves four steps on each pair, on indexes 64
  // apart, whose visits come 128 cycles apart, so that each bad frame ends against its own entry's
  // visit. Pair 2k + 1 is visited a cycle after pair 2k and ends 2 cycles after it, so that the two
  // pairs of an engine take the odd and even steps. The frame's length changes in whole ingress words
  // only, since the end word leaves the partition on a word boundary. Each pair also has a frame of
  // leg 0 open between its fragments over the pass, which leg 1's pass must leave alone (recovery
  // chapter, Faults and Type-B), so its rest, sent after the pass, must be delivered.
  task automatic closing_pass();
    localparam int PASSES = 5;
    localparam int STREAMS = 4;
    int first_offset;
    int fault_edges;
    int opened[$];
    int ended[$];
    int next[$];
    int step[$];
    int waiting[$];
    // the first bad frame ends 4 cycles before leg 1's fault. Ends that start 14 or more cycles before
    // it met no visit on the present RTL, and from 2 cycles before it the longest frames do not fit
    first_offset = -4;
    if ($value$plusargs("closing_offset=%d", first_offset)) begin
    end
    standard_config(8'hFF);
    counter_snapshot();
    fault_edges = env.leg_fault_edges;
    for (int pass = 0; pass < PASSES; pass++) begin
      int first;
      first = opened.size();
      env.align_ports(0, 15, 40);
      for (int pair = 0; pair < 8; pair++) begin
        // leg 0's frame open between its fragments over leg 1's pass
        waiting.push_back(env.new_frame(pair, 36 + pass, 64, 1'b1, 1'b0, 1000 * pass + pair));
        void'(env.push_burst(2 * pair, '{piece(waiting[$], 0, 24, 1'b0)}));
        env.align_ports(2 * pair, 2 * pair + 1, 0);

        for (int stream = 0; stream < STREAMS; stream++) begin
          int seq;
          int round;
          round = pass + PASSES * stream;
          seq = env.rand_range(0, 65535);
          opened.push_back(env.new_frame(pair, 4 + pass + 64 * stream, 64, 1'b1, 1'b0, seq));
          ended.push_back(env.new_frame(pair, 4 + pass + 64 * stream, 60 + first_offset + 4 * round, 1'b1, 1'b0,
                                        (seq + 1) & 16'hFFFF));
          next.push_back(env.new_frame(pair, 4 + pass + 64 * stream, 64, 1'b1, 1'b0, (seq + 2) & 16'hFFFF));
          step.push_back(first_offset + 4 * round + 2 * (pair % 2) + 118 * stream);
          void'(env.push_burst(2 * pair, '{env.whole(opened[$])}));
        end

        // the first bad frame starts 64 cycles before leg 1's loss of signal, 62 on odd pairs, and
        // each later one 118 cycles after the one before
        env.push_idle(2 * pair, 100 + 2 * (pair % 2));
        for (int stream = 0; stream < STREAMS; stream++) begin
          gem_piece_t gem;
          int length;
          length = env.frames[ended[first + STREAMS * pair + stream]].length();
          gem = env.whole(ended[first + STREAMS * pair + stream]);
          gem.corrupt_at = length - 6;
          void'(env.push_burst(2 * pair, '{gem}));
          if (stream < STREAMS - 1) begin
            env.check(5 + length <= 118, $sformatf("a bad frame of %0d bytes does not fit between two visits", length));
            env.push_idle(2 * pair, 118 - 5 - length);
          end
        end
        env.push_idle(2 * pair + 1, 69 * STREAMS + 100 + 64);
        env.push_fault(2 * pair + 1, 8, 1'b0);
      end

      // the pass visits 512 entries; the next frames come after it and well before the next pass
      env.align_ports(0, 15, 300);
      for (int pair = 0; pair < 8; pair++) begin
        void'(env.push_burst(2 * pair, '{piece(waiting[8 * pass + pair], 24, 40, 1'b1)}));
        for (int stream = 0; stream < STREAMS; stream++) begin
          void'(env.push_burst(2 * pair, '{env.whole(next[first + STREAMS * pair + stream])}));
        end
      end
    end
    finish_traffic();
    foreach (next[n]) begin
      env.check(env.frames[next[n]].delivered == 1,
                $sformatf("frame %0d (pair %0d index %0d), after a bad end %0d cycles from leg 1's fault, not delivered",
                          next[n], env.frames[next[n]].pair, env.frames[next[n]].index, step[n]));
    end
    foreach (waiting[n]) begin
      env.check(env.frames[waiting[n]].delivered == 1,
                $sformatf("frame %0d (pair %0d index %0d), open on leg 0 over leg 1's closing pass, not delivered",
                          waiting[n], env.frames[waiting[n]].pair, env.frames[waiting[n]].index));
    end
    expect_delta(CNT_FRAMES_DELIVERED, 2 * next.size() + waiting.size());
    expect_delta(CNT_FRAMES_ABORTED, next.size());
    expect_delta(CNT_FCS_ERRORS, next.size());
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - fault_edges);
    env.check(env.leg_fault_edges - fault_edges == 8 * PASSES,
              $sformatf("the bench drove %0d fault edges, meant %0d", env.leg_fault_edges - fault_edges, 8 * PASSES));
    expect_quiet_counters('{CNT_DUPLICATES, CNT_ROGUE, CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_FIFO_FULL_ABORTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Each port sends frames of a stream of its own in short gem frames after a 24-byte head, and each
  // burst is cut by its end mark 0 to 3 bytes into a later gem frame. The cut frame's abort then
  // follows at once the short word that the stream's previous fragment end left in the packer, with
  // no bytes of its own where the cut comes right after the gem header, while
  // the 16 ports ask for more east words than the arbiter sends, so that the packers' queues are
  // mostly full. Any frame may be lost, but every east frame must be closed once, with its words in
  // order.
  task automatic packer_ends();
    gem_piece_t pieces[$];
    int first;
    int cuts;
    standard_config(8'hFF);
    counter_snapshot();
    first = env.frames.size();
    cuts = 0;
    env.align_ports(0, 15, 40);
    for (int round = 0; round < 12; round++) begin
      for (int port = 0; port < 16; port++) begin
        int id;
        int cut_piece;
        int cut_at;
        id = env.new_frame(port / 2, 16 * round + 2 * (port % 2) + port / 2 % 2, 120, 1'b1, 1'b0, env.rand_range(0, 65535));
        pieces.delete();
        pieces.push_back(piece(id, 0, 24, 1'b0));
        for (int offset = 24; offset < 120; offset += 8) pieces.push_back(piece(id, offset, 8, offset == 112));
        cut_piece = 3 + (round * 7 + port * 3) % 9;
        cut_at = 5 + (round + port) % 4;
        for (int n = 0; n < cut_piece; n++) cut_at += 5 + pieces[n].length;
        void'(env.push_burst(port, pieces, cut_at, 1'b1));
        cuts++;
        env.push_idle(port, 4);
      end
    end
    for (int id = first; id < env.frames.size(); id++) env.frames[id].relaxed = 1'b1;
    finish_traffic();
    expect_delta(CNT_TRUNCATED, cuts);
    expect_quiet_counters('{CNT_DUPLICATES, CNT_ROGUE, CNT_FCS_ERRORS, CNT_AGE_EXPIRED, CNT_INGRESS_OVERFLOW});
  endtask

  // east stalls under full load
  task automatic test_backpressure();
    longint stall_start;
    int value;
    logic [31:0] status;
    standard_config(8'h3F);
    counter_snapshot();
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 32, 2 * pair);
    for (int pair = 0; pair < 8; pair++) env.schedule_pair(pair, 14000, 0, pair < 6 ? 24 : 4);

    wait_cycles(1500);
    stall_start = env.line_cycle;
    ready_hold_low = 1'b1;
    wait_cycles(300);
    ready_hold_low = 1'b0;
    env.relax_all_between(stall_start - 200, env.line_cycle + 2500);

    wait_cycles(3500);
    stall_start = env.line_cycle;
    ready_hold_low = 1'b1;
    wait_cycles(3000);
    ready_hold_low = 1'b0;
    env.relax_all_between(stall_start - 200, env.line_cycle + 3000);

    wait_cycles(3500);
    stall_start = env.line_cycle;
    ready_random = 1'b1;
    ready_percent = 60;
    wait_cycles(2000);
    ready_random = 1'b0;
    env.relax_all_between(stall_start - 200, env.line_cycle + 3000);
    finish_traffic();

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    env.check(value >= 1, "a 3000-cycle stall under full load cut no frame");
    check_cut_count(0, value);
    expect_quiet_counters('{CNT_INGRESS_OVERFLOW, CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_LEG_FAULTS});
    reg_read(REG_IRQ_STATUS, status);
    env.check(status[IRQ_FIFO_FULL] === 1'b1, "IRQ_STATUS.fifo_full not set");
    env.check(status[IRQ_OVERFLOW] === 1'b0, "IRQ_STATUS.ingress_overflow set");
    restart_line("short_frames");
    short_frames();
    restart_line("packer_ends");
    packer_ends();
    restart_line("lost_abort");
    test_lost_abort();
  endtask

  // Frames of one stream back to back on every port, each a 24-byte head and GEM frames of a few
  // bytes, so that the ports ask for more east words than the arbiter sends and a frame's end word
  // can wait in a full packer when the stream's next frame arrives.
  task automatic stream_ends();
    int first;
    int piece_length;
    int count;
    piece_length = 4;
    count = 10;
    void'($value$plusargs("ends_piece=%d", piece_length));
    void'($value$plusargs("ends_frames=%d", count));
    standard_config(8'hFF);
    counter_snapshot();
    first = env.frames.size();
    env.align_ports(0, 15, 40);
    for (int port = 0; port < 16; port++) begin
      gem_piece_t pieces[$];
      int seq;
      seq = env.rand_range(0, 65535);
      pieces.delete();
      for (int n = 0; n < count; n++) begin
        int id;
        int length;
        length = 30 + (5 * n + 3 * port) % 23;
        id = env.new_frame(port / 2, 210 + port % 2, length, 1'b1, 1'b0, (seq + n) & 16'hFFFF);
        pieces.push_back(piece(id, 0, 24, 1'b0));
        for (int offset = 24; offset < length; offset += piece_length) begin
          pieces.push_back(piece(id, offset, offset + piece_length < length ? piece_length : length - offset,
                                 offset + piece_length >= length));
        end
      end
      void'(env.push_burst(port, pieces));
    end
    for (int id = first; id < env.frames.size(); id++) env.frames[id].relaxed = 1'b1;
    finish_traffic();
    $display("ure_tb: stream ends, %0d of %0d frames delivered, %0d ended with abort east",
             env.delivered_count, env.frames.size() - first, env.aborted_count);
    expect_quiet_counters('{CNT_DUPLICATES, CNT_ROGUE, CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_INGRESS_OVERFLOW});
  endtask

  // the age limit and the recovery timeout, with a 512-cycle tick
  task automatic test_age();
    int id;
    int stream;
    int ids[$];
    gem_piece_t pieces[$];
    longint limit_low;
    longint limit_high;
    logic [31:0] status;
    env.cfg_age_tick = 24'd512;
    env.cfg_age_limit = 12'h302;
    standard_config(8'hFF);
    reg_expect(REG_AGE_TICK, 32'hFF_FFFF, 32'd512);
    reg_expect(REG_AGE_LIMIT, 32'h0F0F, 32'h0302);
    counter_snapshot();

    // a decided first fragment and an undecided one, then the onus fall silent
    id = env.new_frame(0, 5, 300, 1'b1, 1'b1, 7);
    env.frames[id].relaxed = 1'b1;
    void'(env.push_burst(0, '{piece(id, 0, 60, 1'b0)}));
    id = env.new_frame(0, 6, 300, 1'b1, 1'b1, 9);
    env.frames[id].relaxed = 1'b1;
    void'(env.push_burst(0, '{piece(id, 0, 10, 1'b0)}));
    void'(env.push_burst(1, '{piece(id, 0, 10, 1'b0)}));

    // stream 7 stops after 30004; stream 8 restarts at 0 at once and meets its history
    env.make_frames(1, 7, 5, 80, 1'b0, 30000, ids);
    env.pieces_of(ids, 0, 4, pieces);
    void'(env.push_burst(2, pieces));
    env.make_frames(1, 8, 5, 80, 1'b0, 30000, ids);
    env.pieces_of(ids, 0, 4, pieces);
    void'(env.push_burst(3, pieces));
    id = env.new_frame(1, 8, 80, 1'b1, 1'b0, 0);
    env.frames[id].never = 1'b1;
    void'(env.push_burst(3, '{env.whole(id)}));

    // On ports 4 to 15, a decided head left open on its own leg ages out while the port and its
    // neighbours carry whole frames of other streams, so that its abort meets words in flight. The
    // ports idle about a third of the time, because an abort of the scrub waits for a cycle in
    // which the engine sends no word.
    for (int port = 4; port < 16; port++) begin
      int seq;
      id = env.new_frame(port / 2, 30 + port % 2, 300, 1'b1, 1'b1, env.rand_range(0, 65535));
      env.frames[id].relaxed = 1'b1;
      void'(env.push_burst(port, '{piece(id, 0, 60, 1'b0)}));
      env.push_idle(port, 100);
      seq = env.rand_range(0, 65535);
      for (int n = 0; env.port_queue[port].size() < 3200; n++) begin
        id = env.new_frame(port / 2, 40 + port % 2, env.rand_range(64, 300), 1'b1, 1'b0, (seq + n) & 16'hFFFF);
        void'(env.push_burst(port, '{env.whole(id)}));
        env.push_idle(port, env.rand_range(20, 140));
      end
    end
    drain(3 * 512);
    for (int port = 4; port < 16; port++) begin
      stream = ((port / 2) << 9) | ((port % 2) << 8) | (30 + port % 2);
      env.check(env.aborts_by_stream.exists(stream) && env.aborts_by_stream[stream] == 1,
                $sformatf("the open head of stream %03h did not end with exactly one abort", stream));
    end

    limit_low = 1 * 512;
    limit_high = 4 * 512 + 1024;
    foreach (env.frames[n]) begin
      if (env.frames[n].pair == 0 && (env.frames[n].index == 5 || env.frames[n].index == 6)) begin
        stream = env.frames[n].index;
        env.check(env.last_abort_cycle.exists(stream) || env.last_abort_cycle.exists(stream | 256),
              $sformatf("open frame of stream index %0d never aged out", stream));
        if (env.last_abort_cycle.exists(stream)) begin
          env.check(env.last_abort_cycle[stream] - env.frames[n].last_cycle[0] >= limit_low &&
                env.last_abort_cycle[stream] - env.frames[n].last_cycle[0] <= limit_high,
                $sformatf("stream index %0d aged out %0d cycles after its last byte", stream,
                          env.last_abort_cycle[stream] - env.frames[n].last_cycle[0]));
        end
      end
    end

    // after the recovery timeout, stream 7 restarts from 0
    wait_cycles(5 * 512);
    env.make_frames(1, 7, 3, 80, 1'b0, 0, ids);
    env.pieces_of(ids, 0, 2, pieces);
    void'(env.push_burst(2, pieces));
    finish_traffic();

    expect_delta_at_least(CNT_AGE_EXPIRED, 14);
    expect_delta(CNT_ROGUE, 1);
    reg_read(REG_IRQ_STATUS, status);
    env.check(status[IRQ_AGE] === 1'b1, "IRQ_STATUS.age_expiry not set");
    long_frames_age();
  endtask

  // With AGE_TICK 1,024 and a limit of one tick, every pair brings a 3,600-byte frame on both legs,
  // leg 1 10 cycles behind, the pairs 128 cycles apart. Its words reach the engine while the scrub
  // visits its entry, and the frame must still end with one abort at the second visit after its
  // sequence, which comes no later than two ticks after it. The bound allows 256 cycles for the
  // pass's own time and the abort's way east.
  localparam int LONG_AGE_TICK = 1024;
  localparam int LONG_AGE_LIMIT = 1;
  localparam int LONG_LENGTH = 2600;

  task automatic long_frames_age();
    int ids[8];
    int stream;
    longint span;
    longint bound;
    env.cfg_age_tick = 24'(LONG_AGE_TICK);
    env.cfg_age_limit = 12'h300 | 12'(LONG_AGE_LIMIT);
    reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
    reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});
    counter_snapshot();

    env.align_ports(0, 15, 40);
    for (int pair = 0; pair < 8; pair++) begin
      ids[pair] = env.new_frame(pair, 50, LONG_LENGTH, 1'b1, 1'b0, env.rand_range(0, 65535));
      env.frames[ids[pair]].relaxed = 1'b1;
      env.push_idle(2 * pair, 128 * pair);
      env.push_idle(2 * pair + 1, 128 * pair + 10);
      void'(env.push_burst(2 * pair, '{env.whole(ids[pair])}));
      void'(env.push_burst(2 * pair + 1, '{env.whole(ids[pair])}));
    end
    finish_traffic();

    bound = (LONG_AGE_LIMIT + 1) * LONG_AGE_TICK + 256;
    foreach (ids[pair]) begin
      tb_frame f;
      f = env.frames[ids[pair]];
      stream = (pair << 9) | 50;
      env.check(env.aborts_by_stream.exists(stream) && env.aborts_by_stream[stream] == 1,
                $sformatf("the %0d-byte frame of stream %03h did not end with exactly one abort", LONG_LENGTH, stream));
      if (env.last_abort_cycle.exists(stream)) begin
        span = env.last_abort_cycle[stream] - f.seq_cycle[0];
        env.check(span > LONG_AGE_LIMIT * LONG_AGE_TICK - 600 && span <= bound,
                  $sformatf("the %0d-byte frame of stream %03h ended with abort %0d cycles after its sequence, outside %0d to %0d",
                            LONG_LENGTH, stream, span, LONG_AGE_LIMIT * LONG_AGE_TICK - 600, bound));
      end
    end
    expect_delta(CNT_AGE_EXPIRED, 8);
    expect_quiet_counters('{CNT_FRAMES_DELIVERED, CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_OVERSIZE, CNT_LEG_FAULTS});
  endtask

  // every register, reset values, counters while counting
  task automatic test_registers();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] unused;
    bit error;
    int count_before;
    int count_after;
    int cleared;
    int final_value;
    int previous;
    int ids[$];
    gem_piece_t pieces[$];
    logic [11:0] rw_address[$];
    logic [31:0] rw_mask[$];
    logic [31:0] rw_reset[$];
    logic [11:0] unmapped[$];

    // reset values
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    rw_address = '{REG_PORT_ENABLE, REG_PAIR_MODE, REG_ACTIVE_LEG, REG_UNTAGGED, REG_AGE_TICK, REG_AGE_LIMIT, REG_IRQ_ENABLE};
    rw_mask = '{32'hFFFF, 32'hFFFF, 32'hFF, 32'hFFFF, 32'hFF_FFFF, 32'h0F0F, 32'h1F};
    rw_reset = '{32'h0, 32'h0, 32'h0, 32'h0, AGE_TICK_RESET, AGE_LIMIT_RESET, 32'h0};
    for (int port = 0; port < 16; port++) begin
      rw_address.push_back(REG_WINDOW_BASE + 12'(4 * port));
      rw_mask.push_back(32'hFFF);
      rw_reset.push_back(32'h0);
    end
    foreach (rw_address[i]) reg_expect(rw_address[i], rw_mask[i], rw_reset[i]);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h0);
    for (int n = 0; n < COUNTERS; n++) reg_expect(REG_COUNTERS + 12'(4 * n), 32'hFFFF_FFFF, 32'h0);
    env.check(irq === 1'b0, "irq high after reset");

    // each field takes both patterns and all ones, then its reset value
    foreach (rw_address[i]) begin
      for (int k = 0; k < 3; k++) begin
        logic [31:0] pattern;
        pattern = (k == 0) ? 32'hA5A5_A5A5 : (k == 1) ? 32'h5A5A_5A5A : 32'hFFFF_FFFF;
        if (rw_address[i] == REG_AGE_TICK) pattern = pattern | 32'h200;
        reg_write(rw_address[i], pattern);
        reg_expect(rw_address[i], rw_mask[i], pattern);
      end
      reg_write(rw_address[i], rw_reset[i]);
    end

    // neighbours keep their values: give each a distinct one, then read all back
    foreach (rw_address[i]) reg_write(rw_address[i], (32'h0000_0203 + 32'(i) * 32'h0001_0101) & rw_mask[i]);
    foreach (rw_address[i]) reg_expect(rw_address[i], rw_mask[i], (32'h0000_0203 + 32'(i) * 32'h0001_0101) & rw_mask[i]);

    // read-only, unmapped and wrong-size accesses
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_write(REG_COUNTERS + 12'h40, 32'hFFFF_FFFF);
    unmapped = '{12'h024, 12'h03C, 12'h088, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    end
    ahb_access(1'b1, REG_PORT_ENABLE, 32'hFFFF_FFFF, 3'b000, unused, error);
    env.check(error, "byte write completed without ERROR");
    ahb_access(1'b1, REG_PORT_ENABLE, 32'hFFFF_FFFF, 3'b001, unused, error);
    env.check(error, "halfword write completed without ERROR");
    ahb_access(1'b0, REG_PORT_ENABLE, 32'h0, 3'b001, unused, error);
    env.check(error, "halfword read completed without ERROR");
    foreach (rw_address[i]) reg_expect(rw_address[i], rw_mask[i], (32'h0000_0203 + 32'(i) * 32'h0001_0101) & rw_mask[i]);
    foreach (rw_address[i]) reg_write(rw_address[i], rw_reset[i]);

    // counters read and cleared while frames are delivered
    standard_config(8'hFF);
    counter_snapshot();
    for (int pair = 0; pair < 4; pair++) begin
      env.make_frames(pair, 9, 60, 64, 1'b0, env.rand_range(0, 65535), ids);
      env.pieces_of(ids, 0, 59, pieces);
      void'(env.push_burst(2 * pair, pieces));
    end
    previous = 0;
    for (int n = 0; n < 12; n++) begin
      count_before = env.delivered_count;
      read_counter(CNT_FRAMES_DELIVERED, value);
      count_after = env.delivered_count;
      env.check(int'(value) >= previous, "FRAMES_DELIVERED went down while counting");
      env.check(int'(value) >= count_before && int'(value) <= count_after + 8,
            $sformatf("FRAMES_DELIVERED read %0d while the east side went from %0d to %0d", value, count_before, count_after));
      previous = int'(value);
      wait_cycles(97);
    end
    count_before = env.delivered_count;
    reg_write(REG_COUNTERS + 12'(4 * CNT_FRAMES_DELIVERED), 32'h0);
    count_after = env.delivered_count;
    drain();
    read_counter(CNT_FRAMES_DELIVERED, final_value);
    cleared = env.delivered_count - final_value;
    env.check(cleared >= count_before && cleared <= count_after + 8,
          $sformatf("FRAMES_DELIVERED was cleared at %0d, between %0d and %0d frames", cleared, count_before, count_after));
    counter_base[CNT_FRAMES_DELIVERED] = -cleared;

    // history clear on every pair: stream 7 forgets its sequence, stream 8 does not
    for (int pair = 0; pair < 8; pair++) begin
      env.make_frames(pair, 7, 1, 80, 1'b0, 1000, ids);
      void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
      env.make_frames(pair, 8, 1, 80, 1'b0, 1000, ids);
      void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
    end
    drain();
    for (int pair = 0; pair < 8; pair++) begin
      reg_write(REG_HISTORY_CLEAR, {21'd0, 3'(pair), 8'd7});
      env.make_frames(pair, 7, 1, 80, 1'b0, 10, ids);
      void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
      env.make_frames(pair, 8, 1, 80, 1'b0, 10, ids);
      env.frames[ids[0]].never = 1'b1;
      void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
    end
    drain();
    expect_delta(CNT_ROGUE, 8);

    // interrupt: status without enable, then enable, then clear
    reg_write(REG_IRQ_STATUS, 32'h1F);
    env.push_fault(15, 10, 1'b0);
    drain(200);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h04);
    env.check(irq === 1'b0, "irq high with IRQ_ENABLE clear");
    reg_write(REG_IRQ_ENABLE, 32'h04);
    repeat (8) @(posedge clk_fabric);
    env.check(irq === 1'b1, "irq low with a leg fault pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h04);
    repeat (8) @(posedge clk_fabric);
    reg_expect(REG_IRQ_STATUS, 32'h1F, 32'h00);
    env.check(irq === 1'b0, "irq still high after IRQ_STATUS was cleared");
    expect_delta(CNT_LEG_FAULTS, 1);
    finish_traffic();
    clear_meets_start();

    // every counter clears on write
    for (int n = 0; n < COUNTERS; n++) reg_write(REG_COUNTERS + 12'(4 * n), 32'h0);
    for (int n = 0; n < COUNTERS; n++) reg_expect(REG_COUNTERS + 12'(4 * n), 32'hFFFF_FFFF, 32'h0);
    counter_snapshot();
    env.delivered_count = 0;
    env.aborted_count = 0;
  endtask

  // A history clear that meets a fragment start of its stream. Each stream first takes a frame, then
  // a 4-byte head of a frame whose sequence lies 1,000 behind, and the stream's clear is written 0 to
  // 23 cycles after the head, so that the clear reaches the engine in each cycle around the head's
  // start. The rest of each frame follows once every clear is done. Whatever the order of the clear
  // and the head, the stream has no valid history at its decision, so the frame is new and must be
  // delivered.
  task automatic clear_meets_start();
    int first[$];
    int heads[$];
    counter_snapshot();
    for (int trial = 0; trial < 24; trial++) begin
      first.push_back(env.new_frame(6, 100 + trial, 24, 1'b1, 1'b0, env.rand_range(0, 65535)));
      void'(env.push_burst(12, '{env.whole(first[trial])}));
    end
    drain(30);
    for (int trial = 0; trial < 24; trial++) begin
      heads.push_back(env.new_frame(6, 100 + trial, 24, 1'b1, 1'b0, (env.frames[first[trial]].seq - 1000) & 16'hFFFF));
      void'(env.push_burst(12, '{piece(heads[trial], 0, 4, 1'b0)}));
      wait_cycles(trial);
      reg_write(REG_HISTORY_CLEAR, {21'd0, 3'd6, 8'(100 + trial)});
      wait_cycles(10);
    end
    foreach (heads[n]) begin
      void'(env.push_burst(12, '{piece(heads[n], 4, 20, 1'b1)}));
      env.push_idle(12, 4);
    end
    finish_traffic();
    expect_quiet_counters('{CNT_ROGUE, CNT_DUPLICATES, CNT_FRAMES_ABORTED});
  endtask

  task automatic start_load(input int cycles);
    env.frame_length_max = 300;
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 8, 5 * pair + 1);
    for (int pair = 0; pair < 8; pair++) env.schedule_pair(pair, cycles, 0, pair < 6 ? 16 : 3);
  endtask

  // first access after a reset, started in the first fabric cycle
  task automatic first_access(input bit expect_error);
    logic [31:0] value;
    bit error;
    ahb_access(1'b0, REG_ID, 32'd0, 3'b010, value, error);
    if (expect_error) env.check(error, "access in the first cycle after a line reset completed without ERROR");
    else env.check(!error && value === ID_VALUE, $sformatf("access in the first cycle after a fabric reset read %08h (error %0d)",
                                                     value, error));
  endtask

  task automatic expect_reset_values();
    reg_expect(REG_PORT_ENABLE, 32'hFFFF, 32'h0);
    reg_expect(REG_PAIR_MODE, 32'hFFFF, 32'h0);
    reg_expect(REG_AGE_TICK, 32'hFF_FFFF, AGE_TICK_RESET);
    reg_expect(REG_WINDOW_BASE + 12'h3C, 32'hFFF, 32'h0);
    reg_expect(REG_COUNTERS + 12'(4 * CNT_FRAMES_DELIVERED), 32'hFFFF_FFFF, 32'h0);
    reg_expect(REG_COUNTERS + 12'(4 * CNT_LEG_FAULTS), 32'hFFFF_FFFF, 32'h0);
  endtask

  int first_access_errors;

  // age tick write with a fabric reset k cycles into its handshake; the register ends old or new, never mixed
  task automatic write_with_fabric_reset(input int k, input logic [23:0] old_value, input logic [23:0] new_value,
                                         output logic [23:0] result);
    logic [31:0] first;
    logic [31:0] second;
    bit error;
    @(negedge clk_fabric);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_AGE_TICK;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = {8'd0, new_value};
    repeat (k) @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    ahb_hwdata = 32'hDEAD_BEEF;
    repeat (4) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    ahb_access(1'b0, REG_AGE_TICK, 32'd0, 3'b010, first, error);
    if (error) first_access_errors++;
    repeat (20) @(negedge clk_fabric);
    reg_read(REG_AGE_TICK, second);
    if (!error) begin
      env.check(first[23:0] === old_value || first[23:0] === new_value,
                $sformatf("fabric reset at handshake cycle %0d left AGE_TICK %06h, neither %06h nor %06h", k, first[23:0],
                          old_value, new_value));
      env.check(second[23:0] === first[23:0] || second[23:0] === new_value,
                $sformatf("AGE_TICK changed from %06h to %06h after the fabric reset", first[23:0], second[23:0]));
    end
    env.check(second[23:0] === old_value || second[23:0] === new_value,
              $sformatf("fabric reset at handshake cycle %0d left AGE_TICK %06h, neither %06h nor %06h", k, second[23:0],
                        old_value, new_value));
    result = second[23:0];
  endtask

  task automatic test_resets();
    logic [23:0] current;
    logic [23:0] next_value;
    logic [31:0] value;
    bit error;

    // line reset alone in mid-traffic, at its minimum length
    standard_config(8'h3F);
    start_load(1200);
    wait_cycles(600);
    reset_line(16);
    first_access(1'b1);
    wait_line_ready();
    expect_reset_values();
    env.delivered_count = 0;
    env.aborted_count = 0;
    counter_snapshot();
    standard_config(8'h3F);

    // fabric reset alone in the traffic that follows: traffic and configuration carry on
    start_load(1200);
    wait_cycles(600);
    reset_fabric(4);
    first_access(1'b0);
    reg_expect(REG_PORT_ENABLE, 32'hFFFF, 32'hFFFF);
    reg_expect(REG_PAIR_MODE, 32'hFFFF, 32'h3F);
    finish_traffic();

    // both together at the longer minimum
    start_load(1200);
    wait_cycles(600);
    reset_both(16);
    first_access(1'b1);
    wait_line_ready();
    expect_reset_values();
    env.delivered_count = 0;
    env.aborted_count = 0;
    standard_config(8'h3F);
    counter_snapshot();

    // fabric reset in each cycle of a register write's handshake
    current = AGE_TICK_RESET[23:0];
    first_access_errors = 0;
    for (int k = 0; k < 16; k++) begin
      next_value = (k % 2 == 0) ? 24'hA5_5A00 + 24'(k) : 24'h5A_A5FF - 24'(k);
      write_with_fabric_reset(k, current, next_value, current);
    end
    env.check(first_access_errors == 0,
              $sformatf("%0d of 16 reads in the first cycle after a fabric reset got ERROR with the line side ready",
                        first_access_errors));

    // line reset in each line cycle of a register write's handshake
    for (int k = 0; k < 30; k += 2) begin
      logic [31:0] unused;
      fork
        ahb_access(1'b1, REG_AGE_TICK, 32'h00C0_FFEE, 3'b010, unused, error);
        begin
          @(posedge clk_fabric);
          repeat (k) @(posedge clk_line);
          reset_line(16);
        end
      join
      wait_line_ready();
      reg_expect(REG_AGE_TICK, 32'hFF_FFFF, AGE_TICK_RESET);
      reg_write(REG_AGE_TICK, 32'h0000_0400);
      reg_expect(REG_AGE_TICK, 32'hFF_FFFF, 32'h400);
    end

    // traffic once more after all of it
    env.delivered_count = 0;
    env.aborted_count = 0;
    standard_config(8'h3F);
    counter_snapshot();
    start_load(1200);
    finish_traffic();

    // test mode, in which the reset ports drive the flops directly; the interface gives no traffic
    // function there, so only the reset and the registers are checked
    test_mode = 1'b1;
    reset_both(16);
    wait_line_ready();
    expect_reset_values();
    reg_write(REG_PORT_ENABLE, 32'h0000_A5A5);
    reg_expect(REG_PORT_ENABLE, 32'hFFFF, 32'hA5A5);
    reset_both(16);
    wait_line_ready();
    expect_reset_values();
    test_mode = 1'b0;
    reset_both(16);
    wait_line_ready();
    expect_reset_values();
  endtask

  // FIFO_FULL_ABORTS against the east side, on traffic with no other cause of abort or loss.
  // Every frame that ends with abort east was cut and is counted once. A frame with no
  // east word at all was dropped whole and is counted too, except behind two lost frames
  // of its stream, whose cuts hold the stream on both legs (specification, Open points).
  // With first fragments that can end before the sequence, an undecided copy of a frame that
  // the other leg delivers also ends with abort east, uncounted (specification, Special
  // cases), so only the bound on frames not delivered holds there.
  task automatic check_cut_count(input int first, input int value, input bit undecided = 1'b0);
    int lost;
    int held;
    int previous[int];
    int before_previous[int];
    // planted counts, to show that each bound is caught
    if (env.plant == "uncounted") value = env.aborted_count - 1;
    if (env.plant == "undropped") value = env.aborted_count;
    lost = 0;
    held = 0;
    for (int id = 0; id < env.frames.size(); id++) begin
      tb_frame f;
      int key;
      bit missing;
      f = env.frames[id];
      key = f.pair * 256 + f.index;
      missing = f.delivered == 0 && !f.never;
      if (id >= first && missing) begin
        if (previous.exists(key) && before_previous.exists(key) && previous[key] == 1 && before_previous[key] == 1) held++;
        else lost++;
      end
      before_previous[key] = previous.exists(key) ? previous[key] : 0;
      previous[key] = (id >= first && missing) ? 1 : 0;
    end
    $display("ure_tb: FIFO_FULL_ABORTS %0d, %0d frames ended with abort east, %0d not delivered, %0d of them behind two lost frames of their stream",
             value, env.aborted_count, lost + held, held);
    if (!undecided) begin
      env.check(value >= env.aborted_count,
                $sformatf("FIFO_FULL_ABORTS counted %0d, fewer than the %0d frames that ended with abort east", value, env.aborted_count));
    end
    env.check(value >= lost,
              $sformatf("FIFO_FULL_ABORTS counted %0d, fewer than the %0d frames that were not delivered", value, lost));
  endtask

  // type-c legs at the schedule offset with 65-byte frames, then legs two cycles apart
  task automatic offset_phases();
    int window;
    real figure;
    int value;
    int first;
    // ticks of 512 cycles while the frames are whole in their allocations, 4096 while they are
    // fragmented and stay open longer
    env.cfg_age_tick = 24'd512;
    standard_config(8'hFF);
    counter_snapshot();
    window = 5000;
    env.frame_length_min = 65;
    env.frame_length_max = 65;
    env.vlan_percent = 0;
    env.allocation_min = 70;
    env.allocation_max = 70;
    env.open_window(env.line_cycle + 1000, window);
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 32, 7 * pair);
    for (int pair = 0; pair < 8; pair++) env.schedule_pair(pair, window + 1600, 1, leg_offset_cycles);
    finish_traffic();
    figure = real'(env.frames_in_window(0, 7)) / real'(window);
    $display("FIGURE offset_line_bytes_per_cycle %0.3f", figure);
    env.check(figure >= 15.999, $sformatf("65-byte frames at the schedule offset gave %0.3f bytes per cycle", figure));
    expect_quiet_counters('{CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});

    // legs 0 to 7 cycles apart: a frame takes no more east words than one copy of it would,
    // a short word at each fragment end at most
    env.traffic_defaults();
    env.cfg_age_tick = 24'd4096;
    reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
    first = env.frames.size();
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 32, 7 * pair + 3);
    for (int pair = 0; pair < 8; pair++) env.schedule_pair(pair, 1000, 0, pair);
    finish_traffic();
    for (int id = first; id < env.frames.size(); id++) begin
      tb_frame f;
      f = env.frames[id];
      if (f.delivered > 0) begin
        env.check(f.east_words <= (f.length() + 15) / 16 + f.pieces[f.delivered_leg] - 1,
                  $sformatf("frame %0d of %0d bytes in %0d fragments took %0d east words with legs %0d cycles apart",
                            id, f.length(), f.pieces[f.delivered_leg], f.east_words, f.pair));
      end
    end

    // twice the offset: frames may be cut and are counted, never corrupted
    counter_snapshot();
    env.frame_length_min = 65;
    env.frame_length_max = 65;
    env.vlan_percent = 0;
    env.allocation_min = 70;
    env.allocation_max = 70;
    env.cfg_age_tick = 24'd512;
    reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
    first = env.frames.size();
    for (int pair = 0; pair < 8; pair++) env.onus_init(pair, 32, 7 * pair + 5);
    for (int pair = 0; pair < 8; pair++) env.schedule_pair(pair, 1500, 1, 2 * leg_offset_cycles);
    for (int id = first; id < env.frames.size(); id++) env.frames[id].relaxed = 1'b1;
    finish_traffic();
    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    $display("ure_tb: at twice the offset, %0d frames cut at a full packer or FIFO", value);
    check_cut_count(first, value);

    env.traffic_defaults();
  endtask

  // recovery test plan, one stream per case
  int recovery_aborts[int];

  function automatic int vlan_frames(int pair, int index, int count, int length, ref int ids[$]);
    env.make_frames(pair, index, count, length, 1'b1, env.rand_range(0, 65535), ids);
    return ids[0];
  endfunction

  function automatic void head_then_rest(int port, int id, int split, int gap);
    gem_piece_t pieces[$];
    pieces.push_back(piece(id, 0, split, 1'b0));
    void'(env.push_burst(port, pieces));
    env.push_idle(port, gap);
    pieces.delete();
    pieces.push_back(piece(id, split, env.frames[id].length() - split, 1'b1));
    void'(env.push_burst(port, pieces));
  endfunction

  function automatic void recovery_case(int pair, int number);
    int ids[$];
    int id;
    int leg0;
    int leg1;
    gem_piece_t pieces[$];
    gem_piece_t other[$];
    leg0 = 2 * pair;
    leg1 = 2 * pair + 1;
    env.align_ports(leg0, leg1, 100);
    case (number)
      0: begin
        // partner_seed_source: corrupted 10-byte head on leg 0, good copy on leg 1 after it
        id = vlan_frames(pair, 100, 1, 120, ids);
        pieces.push_back(piece(id, 0, 10, 1'b0));
        pieces[0].corrupt_at = 0;
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg0, 60);
        void'(env.push_burst(leg0, '{piece(id, 10, 110, 1'b1)}));
        env.push_idle(leg1, 30);
        void'(env.push_burst(leg1, '{env.whole(id)}));
        recovery_aborts[(pair << 9) | 100] = 1;
      end
      1: begin
        // fault_before_decision: leg 0 two frames ahead faults in frame N's first 10 bytes
        void'(vlan_frames(pair, 101, 6, 200, ids));
        env.pieces_of(ids, 0, 2, pieces);
        env.push_faulted_burst(leg0, pieces, 2 * 205 + 5 + 10, 20, 1'b0, 1'b0);
        env.pieces_of(ids, 4, 5, pieces);
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg1, 2 * 205);
        env.pieces_of(ids, 0, 5, pieces);
        void'(env.push_burst(leg1, pieces));
      end
      2: begin
        // refused_copy_hold: leg 1 brings N+1 and N+2 while leg 0 supplies a long N
        ids.delete();
        ids.push_back(env.new_frame(pair, 102, 1500, 1'b1, 1'b1, 700));
        ids.push_back(env.new_frame(pair, 102, 100, 1'b1, 1'b1, 701));
        ids.push_back(env.new_frame(pair, 102, 100, 1'b1, 1'b1, 702));
        env.pieces_of(ids, 0, 2, pieces);
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg1, 200);
        env.pieces_of(ids, 1, 2, pieces);
        void'(env.push_burst(leg1, pieces));
      end
      3: begin
        // takeover_without_crc: leg 1 opens with a 4-byte head and a second fragment, then stops;
        // leg 0 brings the frame complete; leg 1's last fragment comes later
        id = vlan_frames(pair, 103, 1, 300, ids);
        void'(env.push_burst(leg1, '{piece(id, 0, 4, 1'b0)}));
        env.push_idle(leg1, 20);
        void'(env.push_burst(leg1, '{piece(id, 4, 56, 1'b0)}));
        env.push_idle(leg0, 100);
        void'(env.push_burst(leg0, '{env.whole(id)}));
        env.push_idle(leg1, 500);
        void'(env.push_burst(leg1, '{piece(id, 60, 240, 1'b1)}));
      end
      4: begin
        // stale_partner_seed: N and N+1 split at the same offset on leg 0, leg 1 starts N+1 while N is open
        void'(vlan_frames(pair, 104, 2, 200, ids));
        head_then_rest(leg0, ids[0], 50, 200);
        env.push_idle(leg1, 120);
        void'(env.push_burst(leg1, '{env.whole(ids[1])}));
        env.push_idle(leg0, 20);
        head_then_rest(leg0, ids[1], 50, 200);
      end
      5: begin
        // undecided_does_not_block: leg 1 two frames behind sends an old head, then faults
        void'(vlan_frames(pair, 105, 3, 200, ids));
        env.pieces_of(ids, 0, 2, pieces);
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg1, 2 * 205);
        void'(env.push_burst(leg1, '{piece(ids[0], 0, 10, 1'b0)}));
        env.push_idle(leg1, 30);
        env.push_fault(leg1, 20, 1'b0);
        recovery_aborts[(pair << 9) | 256 | 105] = 1;
      end
      6: begin
        // fault_with_copy_in_flight: los on the source at byte 400, leg 1 behind it
        id = vlan_frames(pair, 106, 1, 1000, ids);
        env.push_idle(leg1, 40);
        void'(env.push_burst(leg1, '{env.whole(id)}));
        env.push_faulted_burst(leg0, '{env.whole(id)}, 5 + 400, 12, 1'b0, 1'b1);
      end
      7: begin
        // corrupted_before_fault: as case 6 with leg 0's byte 310 corrupted
        id = vlan_frames(pair, 107, 1, 1000, ids);
        env.frames[id].never = 1'b1;
        env.push_idle(leg1, 40);
        void'(env.push_burst(leg1, '{env.whole(id)}));
        pieces = '{env.whole(id)};
        pieces[0].corrupt_at = 310;
        env.push_faulted_burst(leg0, pieces, 5 + 400, 12, 1'b0, 1'b1);
      end
      8: begin
        // release_and_hold: leg 0's N has a bad FCS and leg 0 then brings N+3; leg 1 lags with N to N+2
        void'(vlan_frames(pair, 108, 4, 150, ids));
        pieces = '{env.whole(ids[0]), env.whole(ids[3])};
        pieces[0].corrupt_at = 100;
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg1, 300);
        env.pieces_of(ids, 0, 3, pieces);
        void'(env.push_burst(leg1, pieces));
      end
      9: begin
        // clean_leg_miss: leg 0 supplies N, leg 1 brings N+1 and N+2 during it, leg 0 faults after N
        ids.delete();
        ids.push_back(env.new_frame(pair, 109, 1500, 1'b1, 1'b1, 900));
        ids.push_back(env.new_frame(pair, 109, 100, 1'b1, 1'b1, 901));
        ids.push_back(env.new_frame(pair, 109, 100, 1'b1, 1'b1, 902));
        void'(env.push_burst(leg0, '{env.whole(ids[0])}));
        env.push_fault(leg0, 50, 1'b0);
        env.push_idle(leg1, 200);
        env.pieces_of(ids, 1, 2, pieces);
        void'(env.push_burst(leg1, pieces));
      end
      10: begin
        // two_faults_order: leg 0's N aborted, leg 1 faults, leg 0 brings N+2, leg 1 returns with N
        void'(vlan_frames(pair, 110, 3, 150, ids));
        foreach (ids[n]) env.frames[ids[n]].unordered = 1'b1;
        pieces = '{env.whole(ids[0])};
        pieces[0].corrupt_at = 60;
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg0, 200);
        void'(env.push_burst(leg0, '{env.whole(ids[2])}));
        env.push_idle(leg1, 160);
        env.push_fault(leg1, 20, 1'b1);
        env.push_idle(leg1, 300);
        void'(env.push_burst(leg1, '{env.whole(ids[0])}));
      end
      12, 13: begin
        // two_faults_order with leg 1's n well inside a longer n+2 (12), or after it has ended (13).
        // Leg 1 faults 95 cycles after leg 0's n has ended, so that its closing pass lifts the hold
        // of that release. A pass still running from an earlier fault of leg 1 would not, and n+2
        // would then be dropped from the held leg.
        ids.delete();
        ids.push_back(env.new_frame(pair, number == 12 ? 112 : 113, 150, 1'b1, 1'b1, 1200));
        ids.push_back(env.new_frame(pair, number == 12 ? 112 : 113, 150, 1'b1, 1'b1, 1201));
        ids.push_back(env.new_frame(pair, number == 12 ? 112 : 113, 400, 1'b1, 1'b1, 1202));
        foreach (ids[n]) env.frames[ids[n]].unordered = 1'b1;
        pieces = '{env.whole(ids[0])};
        pieces[0].corrupt_at = 60;
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg0, 200);
        void'(env.push_burst(leg0, '{env.whole(ids[2])}));
        env.push_idle(leg1, 250);
        env.push_fault(leg1, 20, 1'b1);
        env.push_idle(leg1, number == 12 ? 250 : 600);
        void'(env.push_burst(leg1, '{env.whole(ids[0])}));
      end
      14: begin
        // partner_seed_while_busy: leg 1 opens N and ends its first fragment, leg 0 joins behind it;
        // leg 1 then carries another stream and never brings N's rest, so leg 0's next fragment
        // must take over from the partner seed that leg 1's context holds for N
        id = env.new_frame(pair, 114, 300, 1'b1, 1'b0, env.rand_range(0, 65535));
        void'(env.push_burst(leg1, '{piece(id, 0, 60, 1'b0)}));
        env.push_idle(leg1, 10);
        void'(env.push_burst(leg1, '{env.whole(env.new_frame(pair, 115, 300, 1'b1, 1'b0, env.rand_range(0, 65535)))}));
        env.push_idle(leg0, 8);
        void'(env.push_burst(leg0, '{piece(id, 0, 60, 1'b0)}));
        env.push_idle(leg0, 100);
        void'(env.push_burst(leg0, '{piece(id, 60, 240, 1'b1)}));
      end
      default: begin
        // write_back_pressure: 1-byte gem frames of eight streams on both legs at line rate
        for (int n = 0; n < 8; n++) ids.push_back(env.new_frame(pair, 120 + n, 64, 1'b1, 1'b1, env.rand_range(0, 65535)));
        for (int offset = 0; offset < 64; offset++) begin
          for (int n = 0; n < 8; n++) pieces.push_back(piece(ids[n], offset, 1, offset == 63));
        end
        void'(env.push_burst(leg0, pieces));
        env.push_idle(leg1, 2);
        void'(env.push_burst(leg1, pieces));
      end
    endcase
  endfunction

  task automatic test_recovery();
    int aborts;
    standard_config(8'hFF);
    counter_snapshot();
    for (int number = 0; number < 12; number++) recovery_case(number % 8, number);

    // pairs whose earlier cases have no fault, so that no closing pass is still running
    recovery_case(4, 12);
    recovery_case(0, 13);
    recovery_case(0, 14);
    recovery_case(1, 14);
    finish_traffic();
    foreach (recovery_aborts[stream]) begin
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      env.check(aborts == recovery_aborts[stream],
                $sformatf("stream %03h ended %0d frames with abort, expected %0d", stream, aborts, recovery_aborts[stream]));
    end
    foreach (env.frames[id]) begin
      if (env.frames[id].index == 107) begin
        env.check(env.aborts_by_stream.exists(env.frames[id].pair << 9 | 107),
                  "the frame with bytes corrupted before the fault did not end with abort");
      end
    end
    restart_line("closing_pass");
    closing_pass();
    restart_line("kept_sets");
    kept_sets();
  endtask

  // Frame f1's source moves to leg 1 for its tail, and leg 0 brings the stream's next frame f2 right
  // behind it, while pbm_ready stalls. Leg 0 either ends its fragment before the tail or has its burst
  // cut there. All eight pairs run a case in each round, a few cycles apart, so that the tails meet
  // in the arbiter.
  localparam int MOVE_ROUNDS = 24;
  localparam int MOVE_LAG = 20;
  localparam int MOVE_STALL_DELAY = 30;

  task automatic test_source_move();
    int stall_lengths[6];
    int first[$];
    int next[$];
    bit cut_form[$];
    int after[$];
    int tail_words[$];
    int cases[2][3];
    int on_leg0[2][3];
    int cuts;
    stall_lengths = '{100, 1, 100, 4, 100, 24};
    standard_config(8'hFF);
    counter_snapshot();
    cuts = 0;
    foreach (cases[form, words]) begin
      cases[form][words] = 0;
      on_leg0[form][words] = 0;
    end

    for (int round = 0; round < MOVE_ROUNDS; round++) begin
      longint base;
      longint tail_end;
      bit cut;
      int words;
      int stall;
      cut = round % 2;
      words = 1 + (round / 2) % 3;
      stall = stall_lengths[(round + round / 6) % 6];
      env.align_ports(0, 15, 40);
      base = env.line_cycle + 1 + env.port_queue[0].size();
      tail_end = -1;
      for (int pair = 0; pair < 8; pair++) begin
        int f1;
        int f2;
        int head;
        int tail;
        int margin;
        longint last_byte;
        head = 64 + (3 * pair + round) % 8;
        tail = 16 * (words - 1) + 8 + (pair + round) % 5;
        margin = cut ? (2 * pair + round / 2) % 16 : 8 + (pair + round / 2) % 8;
        env.push_idle(2 * pair, pair % 4);
        env.push_idle(2 * pair + 1, pair % 4);
        env.source_move_case(pair, 16 + round, head, tail, (pair + round / 2) % 2 == 1, cut, margin, MOVE_LAG, f1, f2);
        first.push_back(f1);
        next.push_back(f2);
        cut_form.push_back(cut);
        after.push_back(cut ? margin : margin + 6 + env.frames[f2].seq_offset());
        tail_words.push_back(words);
        last_byte = base + pair % 4 + MOVE_LAG + 4 + head + tail;
        if (tail_end < 0 || last_byte < tail_end) tail_end = last_byte;
      end
      if (cut) cuts += 8;

      // stall while the tails wait to leave
      while (env.line_cycle < tail_end + MOVE_STALL_DELAY) @(posedge clk_line);
      ready_hold_low = 1'b1;
      wait_cycles(stall);
      ready_hold_low = 1'b0;
    end
    finish_traffic();

    // f1 opened by leg 0, and f2 on leg 0's stream once decided after f1's end
    foreach (first[n]) begin
      tb_frame f1;
      tb_frame f2;
      f1 = env.frames[first[n]];
      f2 = env.frames[next[n]];
      cases[cut_form[n]][tail_words[n] - 1]++;
      if (f1.delivered > 0) begin
        env.check(f1.delivered_leg == 0, $sformatf("frame %0d (pair %0d index %0d) not delivered on leg 0's stream",
                                                   f1.id, f1.pair, f1.index));
      end
      if (f2.delivered > 0 && f2.delivered_leg == 0) on_leg0[cut_form[n]][tail_words[n] - 1]++;
      if (f2.delivered > 0 && after[n] >= bench_env::OPEN_FRAME_GUARD) begin
        env.check(f2.delivered_leg == 0,
                  $sformatf("frame %0d (pair %0d index %0d), its sequence %0d cycles after leg 1's end of the frame before it, not on leg 0's stream",
                            f2.id, f2.pair, f2.index, after[n]));
      end
    end
    for (int form = 0; form < 2; form++) begin
      string name;
      name = form ? "leg 0 cut" : "leg 0's fragment end";
      for (int words = 1; words <= 3; words++) begin
        $display("ure_tb: %s, %0d-word tails: %0d cases, the next frame on leg 0's stream in %0d",
                 name, words, cases[form][words - 1], on_leg0[form][words - 1]);
      end
    end
    expect_delta(CNT_FRAMES_DELIVERED, 2 * first.size());
    expect_delta(CNT_TRUNCATED, cuts);
    expect_quiet_counters('{CNT_FRAMES_ABORTED, CNT_ROGUE, CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE,
                            CNT_WINDOW_MISS, CNT_OVERSIZE, CNT_AGE_EXPIRED, CNT_FIFO_FULL_ABORTS, CNT_LEG_FAULTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Frame f1's source moves to leg 1 at a cut of leg 0's burst, and leg 1 sends a frame g of its own
  // between f1's head and its 1-byte tail, then leg 0 brings f2 1 to 4 cycles after the tail. One pair
  // runs the case in each round, while the other seven send frames in 4-byte fragments on both legs,
  // which keeps the arbiter busy with full packers so that port 1's packer can be full at the tail.
  localparam int MOVE_CUT_ROUNDS = 24;
  localparam int MOVE_CUT_STORM_DELAY = 60;
  localparam int MOVE_CUT_STORM_FRAGMENTS = 12;

  int move_first[$];
  int move_next[$];
  int move_filler[$];
  bit move_watch[int];
  longint move_early[int];
  longint move_bare_abort[int];
  longint move_start[int];

  // A start on a case's stream whose frame is still open east, and the abort without bytes that
  // follows it there. They are named at the falling edge, before the design's own check of the
  // rising edge can stop the run.
  task automatic watch_move_starts();
    forever begin
      @(negedge clk_line);
      if (pbm_valid !== 1'b1 || !move_watch.exists(pbm_stream)) continue;
      if (pbm_end === 1'b1 && pbm_abort === 1'b1 && pbm_byte_enable == 16'd0 && !move_bare_abort.exists(pbm_stream)) begin
        move_bare_abort[pbm_stream] = env.line_cycle;
      end
      if (pbm_start === 1'b1 && move_bare_abort.exists(pbm_stream) && !move_start.exists(pbm_stream)) begin
        move_start[pbm_stream] = env.line_cycle;
      end
      if (pbm_start === 1'b1 && env.east_open.exists(pbm_stream) && !move_early.exists(pbm_stream)) begin
        east_frame open;
        int open_id;
        int next_id;
        open = env.east_open[pbm_stream];
        open_id = open.bytes.size() >= 12 ? {open.bytes[8], open.bytes[9], open.bytes[10], open.bytes[11]} : -1;
        next_id = {pbm_data[71:64], pbm_data[79:72], pbm_data[87:80], pbm_data[95:88]};
        move_early[pbm_stream] = env.line_cycle;
        $display("ure_tb: line cycle %0d, stream %03h: frame %0d starts east while frame %0d is open with %0d bytes since cycle %0d",
                 env.line_cycle, pbm_stream, next_id, open_id, open.bytes.size(), open.start_cycle);
        foreach (move_first[n]) begin
          tb_frame f1;
          tb_frame f2;
          tb_frame g;
          f1 = env.frames[move_first[n]];
          f2 = env.frames[move_next[n]];
          g = env.frames[move_filler[n]];
          if (f1.id != open_id) continue;
          $display("ure_tb: frame %0d (pair %0d index %0d seq %0d, %0d bytes): leg 0's burst cut after byte %0d at cycle %0d, leg 1's tail (byte %0d) at cycle %0d on port %0d, behind frame %0d (index %0d, %0d bytes, cycles %0d to %0d) of leg 1",
                   f1.id, f1.pair, f1.index, f1.seq, f1.length(), f1.leg_bytes[0] - 1, f1.last_cycle[0], f1.length() - 1,
                   f1.last_cycle[1], 2 * f1.pair + 1, g.id, g.index, g.length(), g.first_cycle[1], g.last_cycle[1]);
          $display("ure_tb: frame %0d (seq %0d) completed its sequence on leg 0 (port %0d) at cycle %0d, %0d cycles after the tail",
                   f2.id, f2.seq, 2 * f2.pair, f2.seq_cycle[0], f2.seq_cycle[0] - f1.last_cycle[1]);
        end
      end else if (move_early.exists(pbm_stream) && pbm_end === 1'b1 && pbm_abort === 1'b1 && pbm_byte_enable == 16'd0) begin
        $display("ure_tb: line cycle %0d, stream %03h: an abort without bytes, %0d cycles after the early start",
                 env.line_cycle, pbm_stream, env.line_cycle - move_early[pbm_stream]);
        move_early.delete(pbm_stream);
      end
    end
  endtask

  task automatic test_move_cut();
    int value;
    int met;
    int storm_seq[8][2];
    standard_config(8'hFF);
    counter_snapshot();
    foreach (storm_seq[pair, leg]) storm_seq[pair][leg] = env.rand_range(0, 65535);
    fork
      watch_move_starts();
    join_none

    for (int round = 0; round < MOVE_CUT_ROUNDS; round++) begin
      int target;
      int f1;
      int f2;
      int g;
      target = round % 8;
      env.align_ports(0, 15, 40);

      // fragment storm on the other pairs
      for (int pair = 0; pair < 8; pair++) begin
        if (pair == target) continue;
        for (int leg = 0; leg < 2; leg++) begin
          int id;
          id = env.fragmented_frame(2 * pair + leg, 200 + leg, storm_seq[pair][leg], 33, 4, MOVE_CUT_STORM_FRAGMENTS,
                                    MOVE_CUT_STORM_DELAY + (pair + leg) % 4);
          env.frames[id].relaxed = 1'b1;
          storm_seq[pair][leg] = (storm_seq[pair][leg] + 1) & 16'hFFFF;
        end
      end

      // the case
      env.push_idle(2 * target, round % 4);
      env.push_idle(2 * target + 1, round % 4);
      env.move_cut_case(target, 16 + round, 56 + round % 8, 1, 33 + (3 * round) % 8, 1 + round % 4, MOVE_LAG, f1, f2, g);
      env.frames[f1].relaxed = 1'b1;
      env.frames[f2].relaxed = 1'b1;
      env.frames[g].relaxed = 1'b1;
      move_first.push_back(f1);
      move_next.push_back(f2);
      move_filler.push_back(g);
      move_watch[{3'(target), 1'b0, 8'(16 + round)}] = 1'b1;
    end
    finish_traffic();
    disable fork;

    // A case is met where f1's tail was cut at port 1's packer, so that f1 ended with an abort
    // without bytes, and f2's sequence reached leg 0 before that abort went east, so that f2 could
    // have been decided ahead of it.
    met = 0;
    foreach (move_first[n]) begin
      tb_frame f1;
      tb_frame f2;
      int stream;
      f1 = env.frames[move_first[n]];
      f2 = env.frames[move_next[n]];
      stream = {3'(f1.pair), 1'b0, 8'(f1.index)};
      if (!move_bare_abort.exists(stream) || f2.seq_cycle[0] < 0 || f2.seq_cycle[0] >= move_bare_abort[stream]) continue;
      met++;
      $display("ure_tb: frame %0d (pair %0d index %0d): tail cut, abort without bytes east at cycle %0d; frame %0d's sequence on leg 0 at cycle %0d, its first word east at cycle %s",
               f1.id, f1.pair, f1.index, move_bare_abort[stream], f2.id, f2.seq_cycle[0],
               move_start.exists(stream) ? $sformatf("%0d", move_start[stream]) : "none");
    end
    $display("ure_tb: %0d of %0d cases met a kept abort with the next frame decided before it left", met, move_first.size());
    env.check(met > 0, "no case met a kept abort with the next frame decided before it left, so the case was not reached");

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    check_cut_count(0, value);
    expect_delta(CNT_TRUNCATED, MOVE_CUT_ROUNDS);
    expect_quiet_counters('{CNT_ROGUE, CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS,
                            CNT_OVERSIZE, CNT_AGE_EXPIRED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW});
  endtask

  // East words of the streams that a directed case follows, sampled at the falling edge, before the
  // design's own framing check at the rising edge can stop the run. Cycles are the monitor's.
  bit case_watch[int];
  east_word_record case_words[int][$];

  task automatic watch_case_streams();
    forever begin
      east_word_record word;
      @(negedge clk_line);
      if (pbm_valid !== 1'b1 || pbm_ready !== 1'b1 || !case_watch.exists(pbm_stream)) continue;
      word = new();
      word.cycle = env.line_cycle + 1;
      word.start = pbm_start;
      word.last = pbm_end;
      word.abort = pbm_abort;
      word.was_open = env.east_open.exists(pbm_stream);
      for (int lane = 0; lane < $countones(pbm_byte_enable); lane++) word.bytes.push_back(pbm_data[8*lane +: 8]);
      case_words[pbm_stream].push_back(word);
    end
  endtask

  // the east frames of a followed stream, one line each
  function automatic string case_frames(int stream);
    string text;
    int bytes;
    longint first;
    text = "";
    bytes = 0;
    first = -1;
    if (!case_words.exists(stream)) return "nothing east";
    foreach (case_words[stream][n]) begin
      east_word_record word;
      word = case_words[stream][n];
      if (word.start || first < 0) begin
        first = word.cycle;
        bytes = 0;
        if (!word.start) text = {text, $sformatf("; a word with no open frame at cycle %0d", word.cycle)};
      end
      bytes += word.bytes.size();
      if (word.last) begin
        text = {text, $sformatf("; %0d bytes from cycle %0d to %0d%s", bytes, first, word.cycle,
                                word.abort ? (word.bytes.size() == 0 ? " ending with an abort without bytes" : " ending with abort") : "")};
        first = -1;
      end
    end
    if (first >= 0) text = {text, $sformatf("; %0d bytes from cycle %0d, left open", bytes, first)};
    return text.substr(2, text.len() - 1);
  endfunction

  // cycle of the n-th end word of a followed stream, or -1
  function automatic longint case_end(int stream, int n);
    int ends;
    ends = 0;
    if (!case_words.exists(stream)) return -1;
    foreach (case_words[stream][k]) begin
      if (!case_words[stream][k].last) continue;
      if (ends == n) return case_words[stream][k].cycle;
      ends++;
    end
    return -1;
  endfunction

  // Frame f0 moves to leg 1 for its last word, which waits in port 1's packer, and the stream's next
  // frame f1 opens on leg 0 behind it. f1 then moves to leg 1 as well, where g, a frame of leg 1's own,
  // has filled the packer, so f1's rest is cut with no word of f1 there. The other seven pairs send
  // frames in 4-byte fragments on both legs, so that port 1's packer is not served in the meantime.
  localparam int TWICE_ROUNDS = 16;
  localparam int TWICE_STORM_FRAGMENTS = 18;
  localparam int TWICE_HEAD = 24;

  // A word reaches its packer up to 15 cycles after its last byte reached the port, and a word that
  // is not yet granted then goes east 4 cycles later at the earliest.
  localparam int TWICE_QUEUED = 19;

  task automatic test_move_cut_twice();
    int storm_seq[8][2];
    int first[$];
    int next[$];
    int later[$];
    int met;
    int value;
    standard_config(8'hFF);
    counter_snapshot();
    foreach (storm_seq[pair, leg]) storm_seq[pair][leg] = env.rand_range(0, 65535);
    fork
      watch_case_streams();
    join_none

    for (int round = 0; round < TWICE_ROUNDS; round++) begin
      int target;
      int f0;
      int f1;
      int g;
      target = round % 8;
      env.align_ports(0, 15, 40);

      // fragment storm on the other pairs
      for (int pair = 0; pair < 8; pair++) begin
        if (pair == target) continue;
        for (int leg = 0; leg < 2; leg++) begin
          int id;
          id = env.fragmented_frame(2 * pair + leg, 200 + leg, storm_seq[pair][leg], 33, 4, TWICE_STORM_FRAGMENTS,
                                    (pair + leg) % 4);
          env.frames[id].relaxed = 1'b1;
          storm_seq[pair][leg] = (storm_seq[pair][leg] + 1) & 16'hFFFF;
        end
      end

      // the case
      env.move_twice_case(target, 16 + round, 40 + round % 8, 4 + round % 8, TWICE_HEAD, 24 + (round / 8) % 4,
                          MOVE_LAG, f0, f1, g);
      env.frames[f0].relaxed = 1'b1;
      env.frames[f1].relaxed = 1'b1;
      env.frames[g].relaxed = 1'b1;
      first.push_back(f0);
      next.push_back(f1);
      case_watch[{3'(target), 1'b0, 8'(16 + round)}] = 1'b1;
    end

    // later frames of every case's stream, and one of each leg 1 port's own, which must all be delivered
    env.align_ports(0, 15, 200);
    foreach (next[n]) begin
      tb_frame f1;
      f1 = env.frames[next[n]];
      void'(env.push_burst(2 * f1.pair, '{env.whole(env.new_frame(f1.pair, f1.index, 64, 1'b1, 1'b0, (f1.seq + 1) & 16'hFFFF))}));
      env.push_idle(2 * f1.pair, 20);
    end
    for (int pair = 0; pair < 8; pair++) begin
      later.push_back(env.new_frame(pair, 100, 64, 1'b1, 1'b0, env.rand_range(0, 65535)));
      void'(env.push_burst(2 * pair + 1, '{env.whole(later[pair])}));
    end
    finish_traffic();
    disable fork;

    // A case is met where f1's rest was cut in a packer that held no word of f1, so that f1 ended east
    // with an abort without bytes after its leg 0 fragment, while f0's last word was still queued
    // there, so that f0's end went east TWICE_QUEUED cycles or more after f1's rest reached leg 1, or
    // never did.
    met = 0;
    foreach (first[n]) begin
      tb_frame f0;
      tb_frame f1;
      int stream;
      longint moved;
      longint f0_end;
      bit kept;
      f0 = env.frames[first[n]];
      f1 = env.frames[next[n]];
      stream = {3'(f0.pair), 1'b0, 8'(f0.index)};
      moved = f1.arrival[TWICE_HEAD];
      f0_end = case_end(stream, 0);
      kept = env.last_aborted.exists(stream) && env.last_aborted[stream].bytes.size() == TWICE_HEAD &&
             env.last_aborted[stream].end_lanes == 0;
      $display("ure_tb: pair %0d stream %03h: frame %0d's last byte on leg 1 at cycle %0d, frame %0d's first byte on leg 0 at cycle %0d and its rest on leg 1 from cycle %0d; east: %s",
               f0.pair, stream, f0.id, f0.last_cycle[1], f1.id, f1.first_cycle[0], moved, case_frames(stream));
      if (f1.delivered == 0 && (f0_end < 0 || (kept && f0_end >= moved + TWICE_QUEUED))) met++;
    end
    $display("ure_tb: %0d of %0d cases met f1's rest cut while f0's last word waited", met, first.size());
    env.check(met > 0, "no case met f1's rest cut while f0's last word waited, so the case was not reached");

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    check_cut_count(0, value);
    expect_quiet_counters('{CNT_ROGUE, CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS,
                            CNT_OVERSIZE, CNT_AGE_EXPIRED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW, CNT_TRUNCATED});
  endtask

  // Pair 0 has three frames cut while a cut of pair 1 waits for a history line, so that the pair's
  // filter forgets the first one while its words still come. Frame q of pair 1 is cut between its
  // fragments after its history line went to the next fragment, and with both ports of pair 1
  // inside long fragments its cut task finds no line and fewer than two free ones. Cycles count
  // from the case's first byte.
  localparam int CUT_STALL_START = 150;
  localparam int CUT_STALL_END = 565;
  localparam int CUT_FILL_START = 160;
  localparam int CUT_FILL_LENGTH = 176;
  localparam int CUT_Q_MIDDLE = 400;
  localparam int CUT_Y_START = 408;
  localparam int CUT_A_REST = 430;
  localparam int CUT_B_START = 450;

  task automatic test_third_cut();
    int frame_a;
    int frame_b;
    int frame_c;
    int frame_q;
    int frame_x;
    int frame_y;
    int fill[$];
    int stream_a;
    longint base;
    longint abort_cycle;
    int bytes_before;
    int words_after;
    int bytes_after;
    int first_offset;
    int first_bytes;
    longint first_cycle;
    east_word_record words[$];
    int value;
    standard_config(8'hFF);
    counter_snapshot();

    // pair 0: a opens before the stall, b and c are new frames of leg 1
    frame_a = env.new_frame(0, 70, 700, 1'b1, 1'b0, env.rand_range(0, 65535));
    frame_b = env.new_frame(0, 71, 64, 1'b1, 1'b0, env.rand_range(0, 65535));
    frame_c = env.new_frame(0, 72, 64, 1'b1, 1'b0, env.rand_range(0, 65535));

    // pair 1: q between fragments, x and y the long fragments that hold the lines
    frame_q = env.new_frame(1, 80, 136, 1'b1, 1'b0, env.rand_range(0, 65535));
    frame_x = env.new_frame(1, 81, 600, 1'b1, 1'b0, env.rand_range(0, 65535));
    frame_y = env.new_frame(1, 82, 600, 1'b1, 1'b0, env.rand_range(0, 65535));

    // The FIFO, the east register and the two read registers take 131 words, so eleven frames
    // of 11 words and one of 10 fill them with nothing cut.
    for (int port = 4; port < 16; port++) begin
      fill.push_back(env.new_frame(port / 2, 90 + port % 2, port == 15 ? CUT_FILL_LENGTH - 16 : CUT_FILL_LENGTH,
                                   1'b1, 1'b0, env.rand_range(0, 65535)));
    end

    stream_a = 70;
    env.followed[stream_a] = frame_a;
    env.followed[256 + 71] = frame_b;
    env.followed[256 + 72] = frame_c;

    env.align_ports(0, 15, 40);
    base = env.line_cycle + 1 + env.port_queue[0].size();

    void'(env.push_burst(0, '{piece(frame_a, 0, 64, 1'b0)}));
    env.push_idle(0, CUT_A_REST - 69);
    void'(env.push_burst(0, '{piece(frame_a, 64, 636, 1'b1)}));

    env.push_idle(1, CUT_B_START);
    void'(env.push_burst(1, '{env.whole(frame_b), env.whole(frame_c)}));

    void'(env.push_burst(2, '{piece(frame_q, 0, 64, 1'b0)}));
    env.push_idle(2, CUT_Q_MIDDLE - 69);
    void'(env.push_burst(2, '{piece(frame_q, 64, 8, 1'b0), env.whole(frame_x)}));
    env.push_idle(2, 40);
    void'(env.push_burst(2, '{piece(frame_q, 72, 64, 1'b1)}));

    env.push_idle(3, CUT_Y_START);
    void'(env.push_burst(3, '{env.whole(frame_y)}));

    for (int port = 4; port < 16; port++) begin
      env.push_idle(port, CUT_FILL_START);
      void'(env.push_burst(port, '{env.whole(fill[port - 4])}));
    end

    // stall from before the fill until c has been refused
    while (env.line_cycle < base + CUT_STALL_START) @(posedge clk_line);
    ready_hold_low = 1'b1;
    while (env.line_cycle < base + CUT_STALL_END) @(posedge clk_line);
    ready_hold_low = 1'b0;
    $display("ure_tb: pbm_ready low from line cycle %0d to %0d", base + CUT_STALL_START, base + CUT_STALL_END);
    foreach (env.frames[id]) if (env.frames[id].pair < 2) env.frames[id].relaxed = 1'b1;
    finish_traffic();

    // a's stream: its bytes, its abort, and what came after it
    abort_cycle = -1;
    bytes_before = 0;
    words_after = 0;
    bytes_after = 0;
    first_offset = -1;
    first_bytes = 0;
    first_cycle = -1;
    if (env.followed_words.exists(stream_a)) words = env.followed_words[stream_a];
    foreach (words[n]) begin
      if (abort_cycle < 0) begin
        bytes_before += words[n].bytes.size();
        if (words[n].last && words[n].abort) abort_cycle = words[n].cycle;
      end else begin
        if (words_after == 0) begin
          first_cycle = words[n].cycle;
          first_offset = env.offset_in(frame_a, words[n].bytes);
          first_bytes = words[n].bytes.size();
        end
        words_after++;
        bytes_after += words[n].bytes.size();
      end
    end

    // the case needs a cut with its abort owed, then b and c dropped whole
    env.check(abort_cycle >= 0 && bytes_before < env.frames[frame_a].length(),
              $sformatf("frame %0d did not end with abort, so the case was not reached", frame_a));
    env.check(!env.followed_words.exists(256 + 71) && !env.followed_words.exists(256 + 72),
              $sformatf("frames %0d and %0d were not both dropped whole, so the case was not reached", frame_b, frame_c));
    $display("ure_tb: frame %0d (pair 0 index 70, leg 0) cut: %0d bytes east, then its abort without bytes at line cycle %0d",
             frame_a, bytes_before, abort_cycle);
    $display("ure_tb: frames %0d and %0d (pair 0 indexes 71 and 72, leg 1) cut and dropped whole, sequence bytes at line cycles %0d and %0d",
             frame_b, frame_c, env.frames[frame_b].seq_cycle[1], env.frames[frame_c].seq_cycle[1]);
    if (words_after > 0) begin
      $display("ure_tb: stream %03h then carried %0d words, %0d bytes, the first at line cycle %0d with bytes %0d to %0d of frame %0d",
               stream_a, words_after, bytes_after, first_cycle, first_offset, first_offset + first_bytes - 1, frame_a);
    end
    env.check(words_after == 0, $sformatf("stream %03h carried %0d words after the abort of frame %0d", stream_a, words_after, frame_a));

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    env.check(value >= 3, $sformatf("FIFO_FULL_ABORTS went up by %0d, fewer than the three frames of pair 0", value));
    check_cut_count(0, value);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_HEC_CORRECTED, CNT_HEC_UNCORRECTABLE, CNT_WINDOW_MISS,
                            CNT_OVERSIZE, CNT_AGE_EXPIRED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Every port opens three frames with a 40-byte first fragment, and brings their last bytes back to
  // back in the middle of a load on all 16 ports. A last byte cut at a full packer leaves its abort
  // waiting there, since no word of its frame is left, and a second cut before that abort has gone
  // finds the packer's kept abort taken, so its abort is owed. Each port meets the arbiter's round
  // robin at another place.
  localparam int LOST_FRAMES = 3;
  localparam int LOST_HEAD = 40;
  localparam int LOST_LOAD = 80;
  localparam int LOST_LEAD = 30;
  localparam int LOST_LATENCY = 44;

  task automatic test_lost_abort();
    int cut[16][LOST_FRAMES];
    int first;
    int value;
    int lost;
    standard_config(8'hFF);
    counter_snapshot();
    first = env.frames.size();

    // first fragments, east before the load
    env.align_ports(0, 15, 40);
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < LOST_FRAMES; k++) begin
        cut[port][k] = env.new_frame(port / 2, 16 + 24 * (port % 2) + k, LOST_HEAD + 1, 1'b1, 1'b0,
                                     env.rand_range(0, 65535));
        env.frames[cut[port][k]].relaxed = 1'b1;
        void'(env.push_burst(port, '{piece(cut[port][k], 0, LOST_HEAD, 1'b0)}));
        env.push_idle(port, 20);
      end
    end
    env.align_ports(0, 15, 200);

    // load, with the last bytes after load byte LOST_LEAD + 0 to 15
    for (int port = 0; port < 16; port++) begin
      gem_piece_t load[$];
      gem_piece_t pieces[$];
      int at;
      env.frames[env.byte_pieces(port, 64 + 16 * (port % 2), LOST_LOAD, load)].relaxed = 1'b1;
      at = LOST_LEAD + (7 * port) % 16;
      foreach (load[n]) begin
        pieces.push_back(load[n]);
        if (n == at) begin
          for (int k = 0; k < LOST_FRAMES; k++) pieces.push_back(piece(cut[port][k], LOST_HEAD, 1, 1'b1));
        end
      end
      void'(env.push_burst(port, pieces));
    end
    drain();

    // east outcome of each frame
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < LOST_FRAMES; k++) begin
        tb_frame f;
        f = env.frames[cut[port][k]];
        $display("ure_tb: port %0d frame %0d (stream %03h) last byte at cycle %0d, %s", port, f.id,
                 port_stream(port, f.index), f.last_cycle[port % 2], east_outcome(f, port_stream(port, f.index)));
      end
    end

    // A frame left open east lost its abort. An earlier frame of the port whose abort came without
    // bytes more than LOST_LATENCY cycles after the open frame's last byte still had that abort in
    // the packer when the byte was cut.
    lost = 0;
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < LOST_FRAMES; k++) begin
        tb_frame f;
        string waiting;
        f = env.frames[cut[port][k]];
        if (!env.east_open.exists(port_stream(port, f.index))) continue;
        lost++;
        env.fail($sformatf("frame %0d (stream %03h) still open east after the load", f.id, port_stream(port, f.index)));
        waiting = "";
        for (int j = 0; j < k; j++) begin
          tb_frame earlier;
          east_frame record;
          earlier = env.frames[cut[port][j]];
          if (!env.last_aborted.exists(port_stream(port, earlier.index))) continue;
          record = env.last_aborted[port_stream(port, earlier.index)];
          if (record.end_lanes == 0 && record.bytes.size() == LOST_HEAD &&
              record.end_cycle > f.last_cycle[port % 2] + LOST_LATENCY) begin
            waiting = {waiting, $sformatf(", frame %0d's abort east %0d cycles after it", earlier.id,
                                          record.end_cycle - f.last_cycle[port % 2])};
          end
        end
        $display("ure_tb: port %0d: frame %0d cut and left open east%s", port, f.id, waiting);
      end
    end
    $display("ure_tb: %0d frames left open east", lost);

    // the next frame of every stream
    env.align_ports(0, 15, 40);
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < LOST_FRAMES; k++) begin
        tb_frame f;
        f = env.frames[cut[port][k]];
        void'(env.push_burst(port, '{env.whole(env.new_frame(f.pair, f.index, 64, 1'b1, 1'b0, (f.seq + 1) & 16'hFFFF))}));
        env.push_idle(port, 40);
      end
    end
    finish_traffic();

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    check_cut_count(first, value);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW});
  endtask

  // east stream of a frame opened by the port: pair, leg and index
  function automatic int port_stream(int port, int index);
    return 256 * port + index;
  endfunction

  function automatic string east_outcome(tb_frame f, int stream);
    if (f.delivered > 0) return "delivered";
    if (env.east_open.exists(stream)) begin
      return $sformatf("open east with %0d bytes since cycle %0d", env.east_open[stream].bytes.size(),
                       env.east_open[stream].start_cycle);
    end
    if (env.last_aborted.exists(stream)) begin
      return $sformatf("ended with abort at cycle %0d after %0d bytes, %0d in its last word",
                       env.last_aborted[stream].end_cycle, env.last_aborted[stream].bytes.size(),
                       env.last_aborted[stream].end_lanes);
    end
    return "never seen east";
  endfunction

  // the first fault rise of a port after a cycle, or -1
  function automatic longint rise_after(int port, longint cycle);
    foreach (env.fault_rises[port][n]) if (env.fault_rises[port][n] > cycle) return env.fault_rises[port][n];
    return -1;
  endfunction

  // A frame whose last byte came 1 to 9 cycles before a fault on its leg is complete, and must be
  // delivered: Type-B without switching, Type-C with a short fault late in leg 0's copy while leg 1's
  // copy is behind, and Type-B with automatic switching, where the pair moves to the idle leg.
  localparam int LATE_ROUNDS = 40;
  localparam int LATE_COPY_ROUNDS = 14;
  localparam int LATE_SWITCH_ROUNDS = 6;
  localparam int LATE_SPACING = 300;

  task automatic test_late_fault();
    int cases[$];
    int case_leg[$];
    int reached[10];
    int lags[7];
    int switches;
    int faults;
    int value;
    logic [31:0] active;
    lags = '{8, 20, 40, 70, 100, 150, 300};

    // type-b without switching, leg 0 active on pairs 0 to 3 and leg 1 on pairs 4 to 7
    env.cfg_active_leg = 8'hF0;
    standard_config(8'h00);
    counter_snapshot();
    faults = env.leg_fault_edges;
    for (int round = 0; round < LATE_ROUNDS; round++) begin
      env.align_ports(0, 15, LATE_SPACING);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int leg;
        int port;
        int id;
        k = round * 8 + pair;
        leg = pair / 4;
        port = 2 * pair + leg;
        id = env.new_frame(pair, round, 64 + (7 * k) % 60, 1'b1, k[1], env.rand_range(0, 65535));
        void'(env.push_burst(port, '{env.whole(id)}));
        env.push_idle(port, k % 9);
        env.push_fault(port, 1 + (k / 9) % 4, k[0]);
        cases.push_back(id);
        case_leg.push_back(leg);
      end
    end
    finish_traffic();
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - faults);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_TYPEB_SWITCHES, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});
    foreach (reached[gap]) reached[gap] = 0;
    foreach (cases[n]) begin
      tb_frame f;
      longint rise;
      f = env.frames[cases[n]];
      rise = rise_after(2 * f.pair + case_leg[n], f.last_cycle[case_leg[n]]);
      if (f.good_copy(case_leg[n]) && rise > 0 && rise - f.last_cycle[case_leg[n]] <= 9) reached[rise - f.last_cycle[case_leg[n]]]++;
    end
    value = 0;
    for (int gap = 1; gap <= 9; gap++) value += reached[gap];
    $display("ure_tb: type-b, %0d of %0d whole frames followed by a fault 1 to 9 cycles after the last byte (%0d %0d %0d %0d %0d %0d %0d %0d %0d by gap), %0d aborted east",
             value, cases.size(), reached[1], reached[2], reached[3], reached[4], reached[5], reached[6], reached[7],
             reached[8], reached[9], env.aborted_count);
    env.check(value == cases.size(), "type-b: a frame was not followed by its fault 1 to 9 cycles after its last byte");

    // type-c, a fault late in leg 0's copy with leg 1's copy 8 to 300 cycles behind, from the
    // reset state as the type-b part
    restart_line("the type-c part");
    standard_config(8'hFF);
    counter_snapshot();
    faults = env.leg_fault_edges;
    cases.delete();
    for (int round = 0; round < LATE_COPY_ROUNDS; round++) begin
      env.align_ports(0, 15, LATE_SPACING);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int ids[$];
        int lag;
        int variant;
        gem_piece_t pieces[$];
        k = round * 8 + pair;
        lag = lags[k % 7];
        variant = (k / 7) % 4;
        env.make_frames(pair, round, 2, 101, 1'b0, env.rand_range(0, 65535), ids);
        env.burst_fault_at(2 * pair, '{env.whole(ids[0])}, variant == 0 ? 95 : variant == 1 ? 102 : variant == 2 ? 51 : 56,
                           variant < 2 ? 2 : 40);
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair + 1, '{env.whole(ids[0])}));
        env.align_ports(2 * pair, 2 * pair + 1, 40);
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair, '{env.whole(ids[1])}));
        void'(env.push_burst(2 * pair + 1, '{env.whole(ids[1])}));
        cases.push_back(ids[0]);
      end
    end
    finish_traffic();
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - faults);
    expect_delta(CNT_TRUNCATED, cases.size());
    value = 0;
    foreach (cases[n]) if (env.frames[cases[n]].delivered > 0) value++;
    $display("ure_tb: type-c, %0d of %0d frames cut by a fault on leg 0 delivered from leg 1, %0d aborted east",
             value, cases.size(), env.aborted_count);

    // type-b with automatic switching, the other leg healthy and idle; the two pairs of an engine
    // fault 60 cycles apart, so that their switches never share a cycle
    env.cfg_pair_mode = 16'hFF00;
    env.cfg_active_leg = 8'h00;
    reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
    reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});
    counter_snapshot();
    faults = env.leg_fault_edges;
    cases.delete();
    case_leg.delete();
    for (int round = 0; round < LATE_SWITCH_ROUNDS; round++) begin
      env.align_ports(0, 15, 40);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int leg;
        int port;
        int id;
        k = round * 8 + pair;
        leg = env.cfg_active_leg[pair];
        port = 2 * pair + leg;
        env.push_idle(port, (pair % 2) * 60);
        id = env.new_frame(pair, 96 + round, 64 + (11 * k) % 60, 1'b1, k[1], env.rand_range(0, 65535));
        void'(env.push_burst(port, '{env.whole(id)}));
        env.push_idle(port, k % 9);
        env.push_fault(port, 1 + (k / 9) % 4, k[0]);
        cases.push_back(id);
        case_leg.push_back(leg);
      end
      drain();
      reg_read(REG_ACTIVE_LEG, active);
      env.check(active[7:0] === ~env.cfg_active_leg,
                $sformatf("ACTIVE_LEG reads %02h after a fault on every active leg, expected %02h", active[7:0], ~env.cfg_active_leg));
      env.cfg_active_leg = ~env.cfg_active_leg;
    end
    finish_traffic();
    counter_delta(CNT_TYPEB_SWITCHES, switches);
    env.check(switches == cases.size(), $sformatf("TYPEB_SWITCHES went up by %0d, expected %0d", switches, cases.size()));
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - faults);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});
    value = 0;
    foreach (cases[n]) begin
      tb_frame f;
      longint rise;
      f = env.frames[cases[n]];
      rise = rise_after(2 * f.pair + case_leg[n], f.last_cycle[case_leg[n]]);
      if (f.good_copy(case_leg[n]) && rise > 0 && rise - f.last_cycle[case_leg[n]] <= 9) value++;
    end
    $display("ure_tb: automatic switching, %0d of %0d whole frames followed by a fault 1 to 9 cycles after the last byte, %0d aborted east",
             value, cases.size(), env.aborted_count);
    env.check(value == cases.size(), "automatic switching: a frame was not followed by its fault 1 to 9 cycles after its last byte");
  endtask

  // Type-C. The leading copy's burst ends inside the word that completes its R-TAG sequence, and the
  // other leg's whole copy comes 3 to 15 cycles behind, then three more frames of the stream on both
  // legs. The cut copy must not keep the stream's frame open. Where the whole copy's sequence comes
  // 8 cycles or more after the cut, the frame itself must be delivered.
  localparam int CUT_ROUNDS = 6;

  task automatic test_cut_decision();
    int cut_frames[$];
    int must;
    int delivered;
    standard_config(8'hFF);
    counter_snapshot();
    must = 0;
    for (int round = 0; round < CUT_ROUNDS; round++) begin
      env.align_ports(0, 15, 40);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int lead;
        int other;
        int lag;
        int kept;
        bit vlan;
        int ids[$];
        gem_piece_t pieces[$];
        k = round * 8 + pair;
        lead = 2 * pair + k % 2;
        other = 2 * pair + 1 - k % 2;
        vlan = (k / 2) % 2;
        lag = 3 + (5 * k) % 13;
        kept = (vlan ? 22 : 18) + (k / 4) % 3;
        env.make_frames(pair, 16 + round, 4, 100, vlan, env.rand_range(0, 65535), ids);
        void'(env.push_burst(lead, '{env.whole(ids[0])}, 5 + kept, 1'b1));
        env.push_idle(other, lag);
        void'(env.push_burst(other, '{env.whole(ids[0])}));
        env.align_ports(2 * pair, 2 * pair + 1, 20);
        env.push_idle(other, lag);
        env.pieces_of(ids, 1, 3, pieces);
        void'(env.push_burst(lead, pieces));
        void'(env.push_burst(other, pieces));

        // the whole copy's sequence within the guard of the cut may reach the engine first
        if (lag < bench_env::OPEN_FRAME_GUARD) env.frames[ids[0]].relaxed = 1'b1;
        else must++;
        cut_frames.push_back(ids[0]);
      end
    end
    finish_traffic();
    delivered = 0;
    foreach (cut_frames[n]) begin
      tb_frame f;
      int lead;
      f = env.frames[cut_frames[n]];
      lead = f.broken[0] ? 0 : 1;
      env.check(f.leg_bytes[lead] >= f.seq_offset() + 1 && f.leg_bytes[lead] <= (f.seq_offset() / 4) * 4 + 4,
                $sformatf("frame %0d: the cut after %0d bytes is not in the word of the sequence", f.id, f.leg_bytes[lead]));
      if (f.delivered > 0) delivered++;
    end
    $display("ure_tb: %0d copies cut in the word that completes the sequence, %0d with the whole copy 8 or more cycles behind; %0d of the cut frames delivered, %0d ended with abort east",
             cut_frames.size(), must, delivered, env.aborted_count);
    expect_delta(CNT_TRUNCATED, cut_frames.size());
    expect_quiet_counters('{CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_ROGUE, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // One bit of the sequence's high byte flipped in leg 0's copy of one frame, a jump of 256 to
  // 16,384 ahead with a bad FCS. The aborted frame leaves the history as it was, so every later
  // frame of the stream is new. Then jumps of 16 to 32,767 followed on leg 1 by the oldest and the
  // newest sequence of the new window, which are new, and the one below it, which is rogue.
  localparam int JUMP_ROUNDS = 7;
  localparam int JUMP_FRAMES = 12;
  localparam int JUMP_HIT = 4;

  int next_jump_seq[8];

  task automatic test_seq_jump();
    int jumps[8];
    int hits;
    int must;
    int id;
    jumps = '{16, 17, 20, 31, 100, 1000, 16384, 32767};
    standard_config(8'hFF);
    counter_snapshot();
    hits = 0;
    must = 0;
    for (int round = 0; round < JUMP_ROUNDS; round++) begin
      env.align_ports(0, 15, 40);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int bit_index;
        int lag;
        int seq;
        int ids[$];
        gem_piece_t pieces[$];
        gem_piece_t flipped[$];
        k = round * 8 + pair;
        bit_index = k % 7;
        lag = (11 * k) % 71;
        seq = env.rand_range(0, 65535) & ~(1 << (8 + bit_index));
        env.make_frames(pair, 16 + round, JUMP_FRAMES, 64, 1'b0, (seq - JUMP_HIT) & 16'hFFFF, ids);
        env.pieces_of(ids, 0, JUMP_FRAMES - 1, pieces);
        flipped = pieces;
        flipped[JUMP_HIT].corrupt_at = 16;
        flipped[JUMP_HIT].corrupt_mask = 8'(1 << bit_index);
        void'(env.push_burst(2 * pair, flipped));
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair + 1, pieces));
        hits++;

        // leg 1's copy of the hit frame is lost while the bad copy is open, and may be within the guard of its end
        if (lag + 17 - 63 < bench_env::OPEN_FRAME_GUARD) env.frames[ids[JUMP_HIT]].relaxed = 1'b1;
        else must++;
        for (int n = JUMP_HIT; n < JUMP_FRAMES; n++) env.frames[ids[n]].unordered = 1'b1;
      end
    end
    finish_traffic();
    $display("ure_tb: %0d copies with a jump of 256 to 16,384, %0d of the hit frames with leg 1's copy after the bad copy's end",
             hits, must);
    expect_delta(CNT_FCS_ERRORS, hits);
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});

    // each frame alone: S and S + jump on leg 0, then S + jump - 15, S + jump - 1 and S + jump - 16 on leg 1
    counter_snapshot();
    for (int step = 0; step < 5; step++) begin
      env.align_ports(0, 15, 200);
      for (int pair = 0; pair < 8; pair++) begin
        int key;
        int seq;
        key = pair * 256 + 200 + pair;
        if (step == 0) next_jump_seq[pair] = env.rand_range(0, 65535);
        seq = next_jump_seq[pair];
        case (step)
          0: ;
          1: seq += jumps[pair];
          2: seq += jumps[pair] - 15;
          3: seq += jumps[pair] - 1;
          default: seq += jumps[pair] - 16;
        endcase
        id = env.new_frame(pair, 200 + pair, 80, 1'b1, 1'b0, seq & 16'hFFFF);
        if (step >= 2) env.frames[id].unordered = 1'b1;
        if (step == 4) env.frames[id].never = 1'b1;
        void'(env.push_burst(2 * pair + (step >= 2), '{env.whole(id)}));
      end
    end
    finish_traffic();
    expect_delta(CNT_FRAMES_DELIVERED, 32);
    expect_delta(CNT_ROGUE, 8);
    expect_quiet_counters('{CNT_DUPLICATES, CNT_FRAMES_ABORTED});
  endtask


  // Every pair's leg 1 opens a 200-byte frame of index 7, 10 cycles ahead of leg 0, and a register
  // write makes leg 1 inactive 10 cycles before to 69 cycles after leg 1's first byte, first
  // PAIR_MODE (Type-C to Type-B on leg 0) and then ACTIVE_LEG (leg 1 to leg 0). 100 to 460 cycles
  // later the write is undone and two more frames follow on both legs. The case frames may be lost,
  // the next frames must be delivered, and every east frame must end.
  localparam int MODE_ROUNDS = 10;
  localparam int MODE_WRITE_AT = 100;

  task automatic test_mode_write();
    int seq[8];
    int cases[$];
    longint written[$];
    int near;
    int value;
    foreach (seq[pair]) seq[pair] = env.rand_range(0, 65535);
    for (int variant = 0; variant < 2; variant++) begin
      string name;
      name = variant == 0 ? "PAIR_MODE" : "ACTIVE_LEG";
      if (variant == 1) restart_line("the ACTIVE_LEG part");
      env.cfg_active_leg = variant == 0 ? 8'h00 : 8'hFF;
      standard_config(variant == 0 ? 8'hFF : 8'h00);
      counter_snapshot();
      cases.delete();
      written.delete();
      for (int round = 0; round < MODE_ROUNDS; round++) begin
        longint base;
        env.align_ports(0, 15, 40);
        base = env.line_cycle + 1 + env.port_queue[0].size();
        for (int pair = 0; pair < 8; pair++) begin
          int id;
          int start;
          start = MODE_WRITE_AT + 10 - round * 8 - pair;
          id = env.new_frame(pair, 7, 200, 1'b1, 1'b0, seq[pair]);
          seq[pair] = (seq[pair] + 1) & 16'hFFFF;
          env.frames[id].relaxed = 1'b1;
          env.push_idle(2 * pair + 1, start);
          void'(env.push_burst(2 * pair + 1, '{env.whole(id)}));
          env.push_idle(2 * pair, start + 10);
          void'(env.push_burst(2 * pair, '{env.whole(id)}));
          cases.push_back(id);
        end

        // leg 1 inactive, then back
        while (env.line_cycle < base + MODE_WRITE_AT) @(posedge clk_line);
        if (variant == 0) reg_write(REG_PAIR_MODE, 32'h0000_0000);
        else reg_write(REG_ACTIVE_LEG, 32'h0000_0000);
        for (int pair = 0; pair < 8; pair++) written.push_back(env.line_cycle);

        // Leg 0 is taken from its next first fragment once it is active, so its copy may carry a case
        // frame whose first byte came after the write. The write takes effect in the line domain before
        // the access completes, and a byte reaches the engine within the 44 cycles of the latency
        // budget, so copies that started up to 44 cycles before the completion may be taken too.
        if (variant == 1) begin
          for (int n = cases.size() - 8; n < cases.size(); n++) begin
            if (env.frames[cases[n]].first_cycle[0] < 0 || env.frames[cases[n]].first_cycle[0] >= env.line_cycle - 44)
              env.frames[cases[n]].eligible[0] = 1'b1;
          end
        end
        wait_cycles(100 + 40 * round);
        if (variant == 0) reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
        else reg_write(REG_ACTIVE_LEG, {24'd0, env.cfg_active_leg});

        // the stream's next two frames
        env.align_ports(0, 15, 20);
        for (int pair = 0; pair < 8; pair++) begin
          int ids[$];
          gem_piece_t pieces[$];
          env.make_frames(pair, 7, 2, 120, 1'b0, seq[pair], ids);
          seq[pair] = (seq[pair] + 2) & 16'hFFFF;
          env.pieces_of(ids, 0, 1, pieces);
          void'(env.push_burst(2 * pair + 1, pieces));
          env.push_idle(2 * pair, 10);
          void'(env.push_burst(2 * pair, pieces));
        end
        drain();
      end
      finish_traffic();

      // writes that came while leg 1's head waited for its sequence, with 20 cycles for the write to reach the line side
      near = 0;
      value = 0;
      foreach (cases[n]) begin
        tb_frame f;
        f = env.frames[cases[n]];
        if (written[n] >= f.first_cycle[1] && written[n] <= f.seq_cycle[1] + 20) near++;
        if (f.delivered > 0) value++;
      end
      $display("ure_tb: %s written in %0d cases, %0d while leg 1's head was before or just past its sequence; %0d case frames delivered, %0d ended with abort east",
               name, cases.size(), near, value, env.aborted_count);
      env.check(near > 0, $sformatf("%s: no write came while leg 1's head waited for its sequence", name));
      expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED,
                              CNT_TYPEB_SWITCHES});
    end
  endtask

  // On every pair, leg L (pair modulo 2) opens 40 frames with first fragments of 24 bytes and then
  // has a fault of 2 cycles, so that its closing pass sends an abort without bytes for each of them.
  // Meanwhile both legs bring 24-byte frames of four other streams, leg L 12 cycles behind, so that
  // leg L's packer holds a head waiting for its decision for about half of the time. Each such head
  // is dropped at its decision, since the other leg's copy came first, and must never go east.
  localparam int HELD_OPEN = 40;
  localparam int HELD_FRAMES = 200;
  localparam int HELD_MARGIN = 4;

  task automatic test_held_head();
    int opened[8][$];
    int others[8][$];
    int ahead[8];
    int hits;
    int aborts;
    int stream;
    longint first_abort;
    longint last_abort;
    longint last_head;
    standard_config(8'hFF);
    counter_snapshot();

    // frames opened by leg L and left open
    env.align_ports(0, 15, 40);
    for (int pair = 0; pair < 8; pair++) begin
      gem_piece_t pieces[$];
      for (int n = 0; n < HELD_OPEN; n++) begin
        int id;
        id = env.new_frame(pair, 64 + n, 64, 1'b1, 1'b0, env.rand_range(0, 65535));
        env.frames[id].relaxed = 1'b1;
        opened[pair].push_back(id);
        pieces.push_back(piece(id, 0, 24, 1'b0));
      end
      void'(env.push_burst(2 * pair + pair % 2, pieces));
    end

    // the fault, and heads of other streams on both legs
    env.align_ports(0, 15, 20);
    for (int pair = 0; pair < 8; pair++) begin
      gem_piece_t pieces[$];
      int seq[4];
      int leg;
      leg = pair % 2;
      foreach (seq[x]) seq[x] = env.rand_range(0, 65535);
      for (int n = 0; n < HELD_FRAMES; n++) begin
        int id;
        id = env.new_frame(pair, 16 + n % 4, 24, 1'b1, 1'b0, seq[n % 4]);
        seq[n % 4] = (seq[n % 4] + 1) & 16'hFFFF;
        others[pair].push_back(id);
        pieces.push_back(env.whole(id));
      end
      env.push_fault(2 * pair + leg, 2, pair[1]);
      env.push_idle(2 * pair + leg, 10);
      void'(env.push_burst(2 * pair + leg, pieces));
      void'(env.push_burst(2 * pair + 1 - leg, pieces));
    end
    finish_traffic();

    // Each abort of an opened frame is placed against leg L's heads, shifted by the latency that a
    // decided head of the other leg took from its sequence byte to its first word east, with a
    // margin of HELD_MARGIN cycles, so the count is an estimate.
    hits = 0;
    first_abort = -1;
    last_abort = -1;
    last_head = -1;
    for (int pair = 0; pair < 8; pair++) begin
      int leg;
      longint latency;
      leg = pair % 2;
      latency = -1;
      foreach (others[pair][n]) begin
        tb_frame f;
        f = env.frames[others[pair][n]];
        if (f.delivered > 0 && f.delivered_leg != leg && f.east_start >= 0 &&
            (latency < 0 || f.east_start - f.seq_cycle[1 - leg] < latency)) latency = f.east_start - f.seq_cycle[1 - leg];
        if (f.seq_cycle[leg] > last_head) last_head = f.seq_cycle[leg];
      end
      foreach (opened[pair][n]) begin
        tb_frame f;
        east_frame record;
        f = env.frames[opened[pair][n]];
        stream = port_stream(2 * pair + leg, f.index);
        aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
        env.check(aborts == 1 && f.delivered == 0,
                  $sformatf("frame %0d (stream %03h), left open by leg %0d's fault, ended %0d times with abort and was delivered %0d times",
                            f.id, stream, leg, aborts, f.delivered));
        if (!env.last_aborted.exists(stream)) continue;
        record = env.last_aborted[stream];
        if (first_abort < 0 || record.end_cycle < first_abort) first_abort = record.end_cycle;
        if (record.end_cycle > last_abort) last_abort = record.end_cycle;
        if (latency < 0) continue;
        foreach (others[pair][m]) begin
          tb_frame x;
          x = env.frames[others[pair][m]];
          if (record.end_cycle >= x.first_cycle[leg] + 3 + latency - HELD_MARGIN &&
              record.end_cycle <= x.seq_cycle[leg] + latency + HELD_MARGIN) begin
            hits++;
            break;
          end
        end
      end
    end
    $display("ure_tb: %0d aborts of the closing passes between line cycles %0d and %0d, the last head at %0d; %0d of them came east while the port held a head for its decision",
             8 * HELD_OPEN, first_abort, last_abort, last_head, hits);
    env.check(hits > 0, "no abort of a closing pass met a head held for its decision");
    env.check(last_abort < last_head, "the closing passes outlasted the heads");
    expect_delta(CNT_LEG_FAULTS, 8);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C, one stream per pair. Both legs bring a 124-byte frame whole, the leading leg 1 to 8 cycles
  // ahead, and LOS or LOF of 1 to 20 cycles on the leading leg starts where it would present payload byte
  // 8 to 116. Rounds 0 and 6 put the fault at payload byte 18, in the word that completes the leading
  // copy's sequence. The frame must go on from the other copy, and the stream's next two frames, whole on
  // both legs 40 cycles apart, must be delivered. The leading copy's part may end once with abort where the
  // other copy then delivers the frame whole.
  localparam int SHORT_FAULT_ROUNDS = 12;
  localparam int SHORT_FAULT_LENGTH = 124;
  localparam int SHORT_FAULT_SEQ_BYTE = 18;

  // the east frames that carry a frame's identifier, under either leg's stream of its index
  function automatic string frame_east(tb_frame f, output int aborts);
    string text;
    text = "";
    aborts = 0;
    for (int leg = 0; leg < 2; leg++) begin
      int stream;
      logic [7:0] bytes[$];
      longint first;
      stream = port_stream(2 * f.pair + leg, f.index);
      if (!case_words.exists(stream)) continue;
      first = -1;
      foreach (case_words[stream][n]) begin
        east_word_record word;
        word = case_words[stream][n];
        if (word.start) begin
          bytes.delete();
          first = word.cycle;
        end
        foreach (word.bytes[k]) bytes.push_back(word.bytes[k]);
        if (!word.last) continue;
        if (bytes.size() >= 12 && {bytes[8], bytes[9], bytes[10], bytes[11]} == 32'(f.id)) begin
          text = {text, $sformatf("; %0d bytes under leg %0d's stream from cycle %0d to %0d", bytes.size(), leg, first, word.cycle)};
          if (word.abort) begin
            aborts++;
            text = {text, " ending with abort"};
          end
        end
      end
    end
    if (text == "") return "nothing east";
    return text.substr(2, text.len() - 1);
  endfunction

  task automatic test_typec_short_fault();
    int cases[$];
    int case_port[$];
    int case_byte[$];
    int case_lag[$];
    int case_cycles[$];
    bit case_lof[$];
    int next_ids[$];
    int seq_start[8];
    int lost_by_lag[9];
    int lost_by_cycles[21];
    int completed;
    int seq_cases;
    int seq_completed;
    int next_delivered;
    int aborted_first;
    int aborts;
    int value;
    string outcome;
    string lags;
    string lengths;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();
    fork
      watch_case_streams();
    join_none

    // a whole frame first, so that each history is valid
    env.align_ports(0, 15, 20);
    for (int pair = 0; pair < 8; pair++) begin
      int ids[$];
      case_watch[port_stream(2 * pair, 100 + pair)] = 1'b1;
      case_watch[port_stream(2 * pair + 1, 100 + pair)] = 1'b1;
      seq_start[pair] = env.rand_range(0, 65535);
      env.make_frames(pair, 100 + pair, 1, SHORT_FAULT_LENGTH, 1'b0, seq_start[pair], ids);
      void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
      env.push_idle(2 * pair + 1, 4);
      void'(env.push_burst(2 * pair + 1, '{env.whole(ids[0])}));
    end

    for (int round = 0; round < SHORT_FAULT_ROUNDS; round++) begin
      env.align_ports(0, 15, 60);
      for (int pair = 0; pair < 8; pair++) begin
        int lead;
        int other;
        int lag;
        int cycles;
        int fault_byte;
        bit lof;
        int ids[$];
        lead = 2 * pair + env.rand_range(0, 1);
        other = lead ^ 1;
        lag = 1 + (round + pair) % 8;
        cycles = round == 0 ? 1 : env.rand_range(1, 20);
        fault_byte = round % 6 == 0 ? SHORT_FAULT_SEQ_BYTE : env.rand_range(8, 116);
        lof = env.rand_range(0, 1);
        env.make_frames(pair, 100 + pair, 3, SHORT_FAULT_LENGTH, 1'b0, (seq_start[pair] + 1 + 3 * round) & 16'hFFFF, ids);

        // the phase of the ingress words moves from pair to pair and round to round
        env.push_idle(2 * pair, (pair + round) % 4);
        env.push_idle(2 * pair + 1, (pair + round) % 4);

        // the leading copy cut by the fault
        env.push_idle(other, lag);
        env.push_faulted_burst(lead, '{env.whole(ids[0])}, 5 + fault_byte, cycles, lof, 1'b0);
        void'(env.push_burst(other, '{env.whole(ids[0])}));
        cases.push_back(ids[0]);
        case_port.push_back(lead);
        case_byte.push_back(fault_byte);
        case_lag.push_back(lag);
        case_cycles.push_back(cycles);
        case_lof.push_back(lof);

        // the stream's next frames
        env.align_ports(2 * pair, 2 * pair + 1, 40);
        env.push_idle(other, lag);
        void'(env.push_burst(lead, '{env.whole(ids[1])}));
        void'(env.push_burst(other, '{env.whole(ids[1])}));
        env.push_idle(lead, 40);
        env.push_idle(other, 40);
        void'(env.push_burst(lead, '{env.whole(ids[2])}));
        void'(env.push_burst(other, '{env.whole(ids[2])}));
        next_ids.push_back(ids[1]);
        next_ids.push_back(ids[2]);
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));
    finish_traffic();

    // every faulted frame completed from the other copy
    completed = 0;
    aborted_first = 0;
    seq_cases = 0;
    seq_completed = 0;
    foreach (lost_by_lag[n]) lost_by_lag[n] = 0;
    foreach (lost_by_cycles[n]) lost_by_cycles[n] = 0;
    foreach (cases[n]) begin
      tb_frame f;
      f = env.frames[cases[n]];
      outcome = frame_east(f, aborts);
      if (case_byte[n] == SHORT_FAULT_SEQ_BYTE) seq_cases++;
      if (f.delivered == 1) begin
        completed++;
        if (case_byte[n] == SHORT_FAULT_SEQ_BYTE) seq_completed++;
        if (aborts > 0) begin
          aborted_first++;
          $display("ure_tb: frame %0d, cut at payload byte %0d with the other copy %0d cycles behind, delivered after its leading copy ended with abort: %s",
                   f.id, case_byte[n], case_lag[n], outcome);
        end
      end else begin
        lost_by_lag[case_lag[n]]++;
        lost_by_cycles[case_cycles[n]]++;
      end
      trial_check(f.delivered == 1, "frame cut by a short fault on its leading leg not completed from the other copy",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), cut by %s of %0d cycles on port %0d at payload byte %0d with the other copy %0d cycles behind, was not completed from the other copy: %s",
                            f.id, f.pair, f.index, f.seq, case_lof[n] ? "LOF" : "LOS", case_cycles[n], case_port[n],
                            case_byte[n], case_lag[n], outcome));
      trial_check(aborts <= 1, "faulted frame ended with abort more than once",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d) ended with abort %0d times: %s",
                            f.id, f.pair, f.index, f.seq, aborts, outcome));
    end
    next_delivered = 0;
    foreach (next_ids[n]) begin
      tb_frame f;
      f = env.frames[next_ids[n]];
      if (f.delivered == 1) next_delivered++;
      trial_check(f.delivered == 1, "next frame after a short fault of the leading leg not delivered",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), whole on both legs after a short fault, was not delivered",
                            f.id, f.pair, f.index, f.seq));
    end
    lags = "";
    for (int lag = 1; lag <= 8; lag++) lags = {lags, $sformatf(" %0d", lost_by_lag[lag])};
    lengths = "";
    for (int cycles = 1; cycles <= 20; cycles++) lengths = {lengths, $sformatf(" %0d", lost_by_cycles[cycles])};
    $display("ure_tb: %0d of %0d faulted frames completed (%0d after the leading copy ended with abort), %0d of %0d with the fault at payload byte %0d; %0d of %0d next frames delivered",
             completed, cases.size(), aborted_first, seq_completed, seq_cases, SHORT_FAULT_SEQ_BYTE, next_delivered, next_ids.size());
    $display("ure_tb: faulted frames lost at lags of 1 to 8 cycles:%s", lags);
    $display("ure_tb: faulted frames lost with faults of 1 to 20 cycles:%s", lengths);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, 8 + 3 * cases.size());
    expect_delta(CNT_TRUNCATED, cases.size());
    expect_delta(CNT_LEG_FAULTS, cases.size());
    counter_delta(CNT_FRAMES_ABORTED, value);
    env.check(value <= cases.size(), $sformatf("FRAMES_ABORTED went up by %0d, more than the %0d faulted frames", value, cases.size()));
    expect_quiet_counters('{CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // LOS or LOF over a port's queued cycles from position at. The framer presents nothing more of a burst
  // that the fault cuts, so the burst's remaining cycles become idle.
  function automatic void fault_over(int port, int at, int cycles, bit lof);
    line_item_t fault;
    fault.valid = 1'b0;
    fault.burst_start = 1'b0;
    fault.burst_end = 1'b0;
    fault.los = !lof;
    fault.lof = lof;
    fault.data = 8'h00;
    fault.frame = -1;
    fault.offset = -1;
    if (env.port_queue[port].size() < at) env.push_idle(port, at - env.port_queue[port].size());
    for (int i = at; i < at + cycles; i++) begin
      if (i < env.port_queue[port].size()) env.port_queue[port][i] = fault;
      else env.port_queue[port].push_back(fault);
    end
    for (int i = at + cycles; i < env.port_queue[port].size(); i++) begin
      line_item_t item;
      item = env.port_queue[port][i];
      if (!item.valid || item.burst_start) break;
      item.valid = 1'b0;
      item.burst_end = 1'b0;
      item.data = 8'h00;
      item.frame = -1;
      item.offset = -1;
      env.port_queue[port][i] = item;
    end
  endfunction

  // What the case streams of a frame's index carried east: the ends of the frame under either leg's
  // stream, words that came with no frame open, and the first wrong byte of an end without abort.
  function automatic string index_east(tb_frame f, output int whole_ends, output int aborts, output int strays,
                                       output int wrong_at);
    string text;
    text = "";
    whole_ends = 0;
    aborts = 0;
    strays = 0;
    wrong_at = -1;
    for (int leg = 0; leg < 2; leg++) begin
      int stream;
      bit open;
      logic [7:0] bytes[$];
      longint first;
      stream = port_stream(2 * f.pair + leg, f.index);
      if (!case_words.exists(stream)) continue;
      open = 1'b0;
      first = -1;
      foreach (case_words[stream][n]) begin
        east_word_record word;
        word = case_words[stream][n];
        if (word.start) begin
          open = 1'b1;
          bytes.delete();
          first = word.cycle;
        end else if (!open) begin
          strays++;
          text = {text, $sformatf("; a %0d-byte word of stream %03h with no frame open at cycle %0d", word.bytes.size(),
                                  stream, word.cycle)};
          if (word.abort) text = {text, ", with end and abort"};
          else if (word.last) text = {text, ", with end"};
          continue;
        end
        foreach (word.bytes[k]) bytes.push_back(word.bytes[k]);
        if (!word.last) continue;
        open = 1'b0;
        if (bytes.size() < 12 || {bytes[8], bytes[9], bytes[10], bytes[11]} != 32'(f.id)) continue;
        if (word.abort) begin
          aborts++;
          text = {text, $sformatf("; %0d bytes on stream %03h from cycle %0d to %0d ending with abort",
                                  bytes.size(), stream, first, word.cycle)};
        end else begin
          int wrong;
          wrong = -1;
          foreach (bytes[k]) begin
            if (wrong < 0 && (k >= f.length() || bytes[k] !== f.data[k])) wrong = k;
          end
          if (wrong < 0 && bytes.size() != f.length()) wrong = bytes.size();
          if (wrong < 0) begin
            whole_ends++;
            text = {text, $sformatf("; whole on stream %03h from cycle %0d to %0d", stream, first, word.cycle)};
          end else begin
            if (wrong_at < 0) wrong_at = wrong;
            text = {text, $sformatf("; %0d bytes on stream %03h from cycle %0d to %0d, ending without abort, the first wrong byte %0d",
                                    bytes.size(), stream, first, word.cycle, wrong)};
          end
        end
      end
    end
    if (text == "") return "nothing east";
    return text.substr(2, text.len() - 1);
  endfunction

  function automatic string cycles_apart(int cycles, string later, string earlier, string same);
    if (cycles == 0) return same;
    if (cycles > 0) return $sformatf("%0d cycles %s", cycles, later);
    return $sformatf("%0d cycles %s", -cycles, earlier);
  endfunction

  // Type-C, one stream a pair in each round. A 64- to 103-byte frame comes whole on both legs, and 200
  // cycles later a 150- to 169-byte frame, whole on one leg and on the other as two GEM frames in bursts
  // of their own. Their second parts are up to 3 cycles apart, so that the copies' partition words cover
  // different bytes. LOS or LOF of 20 cycles then comes on both ports, in half of the cases each 6 cycles
  // before to 2 cycles after its copy's last byte, and in the other half in mid-frame within 2 cycles of
  // each other.
  // Three frames follow whole on both legs. A frame with a whole copy must be delivered whole, one with
  // both copies cut must end with abort after all its bytes, and the later frames must be delivered.
  localparam int BOTH_FAULT_ROUNDS = 6;
  localparam int BOTH_FAULT_CYCLES = 20;
  localparam int BOTH_FAULT_NEXT = 3;

  task automatic test_typec_both_fault();
    int cases[$];
    int case_whole[$];
    int case_first[$];
    int case_gap[$];
    int case_shift[$];
    int case_whole_place[$];
    int case_split_place[$];
    logic [1:0] case_lof[$];
    int next_ids[$];
    int with_copy;
    int delivered;
    int wrong_frames;
    int lost;
    int both_cut;
    int aborted;
    int stray_cases;
    int stray_words;
    int next_delivered;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();
    fork
      watch_case_streams();
    join_none

    for (int round = 0; round < BOTH_FAULT_ROUNDS; round++) begin
      env.align_ports(0, 15, 60);
      for (int pair = 0; pair < 8; pair++) begin
        int index;
        int seq;
        bit vlan;
        int ids[$];
        int whole_port;
        int split_port;
        int length;
        int first;
        int gap;
        int shift;
        int start;
        int whole_last;
        int split_last;
        int whole_at;
        int split_at;
        logic [1:0] lof;
        bit mid;
        index = 40 + 8 * round + pair;
        seq = env.rand_range(0, 65535);
        vlan = env.rand_range(0, 1);
        case_watch[port_stream(2 * pair, index)] = 1'b1;
        case_watch[port_stream(2 * pair + 1, index)] = 1'b1;
        ids.push_back(env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, seq));
        length = env.rand_range(150, 169);
        ids.push_back(env.new_frame(pair, index, length, 1'b1, vlan, (seq + 1) & 16'hFFFF));
        for (int n = 0; n < BOTH_FAULT_NEXT; n++) begin
          ids.push_back(env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, (seq + 2 + n) & 16'hFFFF));
        end

        // a whole frame, so that the history is valid
        env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
        void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
        void'(env.push_burst(2 * pair + 1, '{env.whole(ids[0])}));

        // the frame whole on one leg and in two GEM frames on the other
        whole_port = 2 * pair + env.rand_range(0, 1);
        split_port = whole_port ^ 1;
        first = env.rand_range(62, 70);
        gap = env.rand_range(0, 3);
        shift = env.rand_range(-3, 3);
        env.align_ports(2 * pair, 2 * pair + 1, 200);
        start = env.port_queue[whole_port].size() + 11;
        env.push_idle(whole_port, 11);
        void'(env.push_burst(whole_port, '{env.whole(ids[1])}));
        env.push_idle(split_port, 6 - gap + shift);
        void'(env.push_burst(split_port, '{piece(ids[1], 0, first, 1'b0)}));
        env.push_idle(split_port, gap);
        void'(env.push_burst(split_port, '{piece(ids[1], first, length - first, 1'b1)}));
        whole_last = start + 5 + length - 1;
        split_last = whole_last + shift;

        // faults on both ports nearly at once
        mid = (round + pair) % 2 == 0;
        if (mid) begin
          whole_at = start + 5 + env.rand_range(first + 2, length - 12);
          split_at = whole_at + env.rand_range(-2, 2);
        end else begin
          whole_at = whole_last + env.rand_range(-6, 2);
          split_at = split_last + env.rand_range(-6, 2);
        end
        lof[0] = env.rand_range(0, 1);
        lof[1] = env.rand_range(0, 1);
        fault_over(whole_port, whole_at, BOTH_FAULT_CYCLES, lof[0]);
        fault_over(split_port, split_at, BOTH_FAULT_CYCLES, lof[1]);
        cases.push_back(ids[1]);
        case_whole.push_back(whole_port);
        case_first.push_back(first);
        case_gap.push_back(gap);
        case_shift.push_back(shift);
        case_whole_place.push_back(whole_at - whole_last);
        case_split_place.push_back(split_at - split_last);
        case_lof.push_back(lof);

        // the stream's next frames
        for (int n = 0; n < BOTH_FAULT_NEXT; n++) begin
          env.align_ports(2 * pair, 2 * pair + 1, 40);
          env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
          void'(env.push_burst(2 * pair, '{env.whole(ids[2 + n])}));
          void'(env.push_burst(2 * pair + 1, '{env.whole(ids[2 + n])}));
          next_ids.push_back(ids[2 + n]);
        end
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));
    finish_traffic();

    // a whole copy delivered whole, two cut copies ended with abort, nothing after the end
    with_copy = 0;
    delivered = 0;
    wrong_frames = 0;
    lost = 0;
    both_cut = 0;
    aborted = 0;
    stray_cases = 0;
    stray_words = 0;
    foreach (cases[n]) begin
      tb_frame f;
      string outcome;
      string setting;
      int whole_ends;
      int aborts;
      int strays;
      int wrong_at;
      bit any_whole;
      f = env.frames[cases[n]];
      outcome = index_east(f, whole_ends, aborts, strays, wrong_at);
      setting = $sformatf("frame %0d (pair %0d index %0d seq %0d, %0d bytes) whole on port %0d and as %0d + %0d bytes with %0d idle cycles on port %0d, whose second part is %s, %s on port %0d %s and %s on port %0d %s",
                          f.id, f.pair, f.index, f.seq, f.length(), case_whole[n], case_first[n], f.length() - case_first[n],
                          case_gap[n], case_whole[n] ^ 1, cycles_apart(case_shift[n], "behind", "ahead", "in step"),
                          case_lof[n][0] ? "LOF" : "LOS", case_whole[n], cycles_apart(case_whole_place[n], "after its last byte", "before its last byte", "at its last byte"),
                          case_lof[n][1] ? "LOF" : "LOS", case_whole[n] ^ 1, cycles_apart(case_split_place[n], "after its last byte", "before its last byte", "at its last byte"));
      any_whole = f.any_good_copy();
      if (strays > 0) begin
        stray_cases++;
        stray_words += strays;
      end
      if (wrong_at >= 0) wrong_frames++;
      if (any_whole) begin
        with_copy++;
        if (whole_ends == 1 && wrong_at < 0) delivered++;
        if (whole_ends == 0 && wrong_at < 0) lost++;
      end else begin
        both_cut++;
        if (aborts > 0 && whole_ends == 0 && wrong_at < 0) aborted++;
      end
      trial_check(wrong_at < 0, "frame delivered without abort with its bytes out of order after faults on both legs",
                  $sformatf("%s: delivered without abort with wrong bytes from byte %0d: %s", setting, wrong_at, outcome));
      trial_check(strays == 0, "word of a stream after its frame's end at faults on both legs",
                  $sformatf("%s: %0d words with no frame open: %s", setting, strays, outcome));
      if (any_whole && wrong_at < 0) begin
        trial_check(whole_ends == 1, "frame with a whole copy not delivered whole once after faults on both legs",
                    $sformatf("%s: delivered whole %0d times: %s", setting, whole_ends, outcome));
      end else if (!any_whole) begin
        trial_check(aborts > 0 && whole_ends == 0, "frame with both copies cut not ended with abort",
                    $sformatf("%s: both copies cut, %0d ends with abort: %s", setting, aborts, outcome));
      end
    end
    next_delivered = 0;
    foreach (next_ids[n]) begin
      tb_frame f;
      f = env.frames[next_ids[n]];
      if (f.delivered == 1) next_delivered++;
      trial_check(f.delivered == 1, "next frame after faults on both legs not delivered",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), whole on both legs after faults on both legs, was not delivered",
                            f.id, f.pair, f.index, f.seq));
    end
    $display("ure_tb: %0d cases of faults on both legs, %0d with a whole copy (%0d delivered whole, %0d lost), %0d with both copies cut (%0d ended with abort)",
             cases.size(), with_copy, delivered, lost, both_cut, aborted);
    $display("ure_tb: %0d frames delivered without abort with wrong bytes, %0d words after the frame's end in %0d cases, %0d of %0d next frames delivered",
             wrong_frames, stray_words, stray_cases, next_delivered, next_ids.size());
    expect_delta(CNT_LEG_FAULTS, 2 * cases.size());
    expect_quiet_counters('{CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
    both_fault_streams();
    trial_summary();
  endtask

  // Three streams a pair on both legs, each copy in 1 to 3 GEM frames, the legs up to 30 cycles apart,
  // and LOS or LOF of 1 to 40 cycles on both ports of a pair 0 to 3 cycles apart. Losses are not judged,
  // because a frame of a leg left open between two such faults may hold its stream's next frames until
  // the age limit. The bytes and the framing east are, and a frame delivered whole must have had a whole
  // copy.
  localparam int BOTH_STREAM_FRAMES = 60;

  task automatic both_fault_streams();
    int ids[$];
    int streams[$];
    int faults;
    int with_copy;
    int delivered;
    int wrong_frames;
    int strays;
    counter_snapshot();
    env.align_ports(0, 15, 100);
    faults = 0;
    for (int pair = 0; pair < 8; pair++) begin
      int seq[3];
      bit vlan[3];
      int from;
      int at;
      from = env.port_queue[2 * pair].size();
      for (int s = 0; s < 3; s++) begin
        seq[s] = env.rand_range(0, 65535);
        vlan[s] = env.rand_range(0, 1);
        for (int leg = 0; leg < 2; leg++) begin
          case_watch[port_stream(2 * pair + leg, 200 + s)] = 1'b1;
          streams.push_back(port_stream(2 * pair + leg, 200 + s));
        end
      end
      for (int n = 0; n < BOTH_STREAM_FRAMES; n++) begin
        int s;
        int id;
        int length;
        int base;
        int sizes[2][$];
        int places[2][$];
        s = env.rand_range(0, 2);
        length = env.rand_range(64, 200);
        draw_copies(length, 9, 30, 30, 30, sizes, places);
        id = env.new_frame(pair, 200 + s, length, 1'b1, vlan[s], seq[s]);
        seq[s] = (seq[s] + 1) & 16'hFFFF;
        env.frames[id].unordered = 1'b1;
        base = env.port_queue[2 * pair].size();
        if (env.port_queue[2 * pair + 1].size() > base) base = env.port_queue[2 * pair + 1].size();
        place_copies(pair, id, 0, 0, base + env.rand_range(2, 20), sizes, places);
        ids.push_back(id);
      end

      // faults on both ports nearly at once
      at = from + env.rand_range(50, 300);
      while (at < env.port_queue[2 * pair].size()) begin
        int first;
        int cycles;
        first = 2 * pair + env.rand_range(0, 1);
        cycles = env.rand_range(1, 40);
        place_fault(first, at, cycles, env.rand_range(0, 1));
        place_fault(first ^ 1, at + env.rand_range(0, 3), env.rand_range(1, 40), env.rand_range(0, 1));
        faults += 2;
        at += cycles + env.rand_range(150, 500);
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));
    foreach (ids[n]) env.frames[ids[n]].relaxed = 1'b1;
    finish_traffic();

    with_copy = 0;
    delivered = 0;
    wrong_frames = 0;
    foreach (ids[n]) begin
      tb_frame f;
      int whole_ends;
      int aborts;
      int index_strays;
      int wrong_at;
      string outcome;
      f = env.frames[ids[n]];
      if (f.any_good_copy()) with_copy++;
      outcome = index_east(f, whole_ends, aborts, index_strays, wrong_at);
      if (whole_ends > 0) delivered++;
      if (wrong_at >= 0) wrong_frames++;
      trial_check(wrong_at < 0, "frame of three streams a pair delivered without abort with wrong bytes at faults on both legs",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d, %0d bytes, leg bytes %0d/%0d) delivered without abort with wrong bytes from byte %0d: %s",
                            f.id, f.pair, f.index, f.seq, f.length(), f.leg_bytes[0], f.leg_bytes[1], wrong_at, outcome));
    end
    strays = 0;
    foreach (streams[k]) begin
      bit open;
      open = 1'b0;
      if (!case_words.exists(streams[k])) continue;
      foreach (case_words[streams[k]][n]) begin
        east_word_record word;
        word = case_words[streams[k]][n];
        if (word.start) begin
          open = 1'b1;
        end else if (!open) begin
          strays++;
          trial_check(1'b0, "word of a stream of three a pair after its frame's end at faults on both legs",
                      $sformatf("stream %03h sent a %0d-byte word with no frame open at cycle %0d", streams[k],
                                word.bytes.size(), word.cycle));
          continue;
        end
        if (word.last) open = 1'b0;
      end
    end
    $display("ure_tb: three streams a pair: %0d frames, %0d with a whole copy, %0d delivered, %0d frames ended with abort east, %0d faults; %0d frames with wrong bytes, %0d words after a frame's end",
             ids.size(), with_copy, delivered, env.aborted_count, faults, wrong_frames, strays);
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_quiet_counters('{CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C copies cut into GEM frames in bursts of their own, one leg clean and LOS or LOF at random times
  // on the other. The fragments are kept in flat lists, three places a copy, and fragment_at is the queue
  // position of a fragment's first payload byte.
  localparam int FRAGMENT_ROUNDS = 8;
  localparam int FRAGMENT_FRAMES = 30;
  localparam int FRAGMENT_OFFSET = 70;

  // A GEM frame of a copy that a fault cut comes on an idle context and is taken as a new frame. At 24
  // bytes or more it is untagged and discarded, where a shorter one would go east as a head.
  localparam int FRAGMENT_REST = 24;

  int fragment_ids[$];
  int fragment_faulty[$];
  int fragment_shape[$];
  int fragment_size[$];
  int fragment_at[$];
  int fault_port[$];
  int fault_at[$];
  int fault_cycles[$];
  bit fault_lof[$];

  // both copies of a frame from the ports' common queue position base
  function automatic void place_copies(int pair, int id, int faulty_leg, int shape, int base, int sizes[2][$],
                                       int places[2][$]);
    fragment_ids.push_back(id);
    fragment_faulty.push_back(2 * pair + faulty_leg);
    fragment_shape.push_back(shape);
    for (int leg = 0; leg < 2; leg++) begin
      int port;
      int offset;
      port = 2 * pair + leg;
      offset = 0;
      for (int n = 0; n < 3; n++) begin
        if (n >= sizes[leg].size()) begin
          fragment_size.push_back(0);
          fragment_at.push_back(-1);
          continue;
        end
        env.check(env.port_queue[port].size() <= base + places[leg][n] - 5,
                  $sformatf("frame %0d: fragment %0d of port %0d overlaps the one before", id, n, port));
        env.push_idle(port, base + places[leg][n] - 5 - env.port_queue[port].size());
        void'(env.push_burst(port, '{piece(id, offset, sizes[leg][n], n == sizes[leg].size() - 1)}));
        fragment_size.push_back(sizes[leg][n]);
        fragment_at.push_back(base + places[leg][n]);
        offset += sizes[leg][n];
      end
    end
  endfunction

  function automatic void place_fault(int port, int at, int cycles, bit lof);
    fault_over(port, at, cycles, lof);
    fault_port.push_back(port);
    fault_at.push_back(at);
    fault_cycles.push_back(cycles);
    fault_lof.push_back(lof);
  endfunction

  // Random fragments of both copies. The copies start up to lead_most cycles apart and drift by at most
  // drift_most more, never more than apart_most apart. The last attempt sends each copy whole.
  function automatic void draw_copies(int length, int gap_most, int lead_most, int drift_most, int apart_most,
                                      ref int sizes[2][$], ref int places[2][$]);
    int late_leg;
    int lead;
    late_leg = env.rand_range(0, 1);
    lead = env.rand_range(0, lead_most);
    for (int attempt = 0; attempt < 50; attempt++) begin
      int arrival[2][];
      bit fits;
      for (int leg = 0; leg < 2; leg++) begin
        int pieces;
        int cuts[$];
        int at;
        sizes[leg].delete();
        places[leg].delete();
        pieces = attempt == 49 ? 1 : env.rand_range(1, 3);
        for (int n = 1; n < pieces; n++) begin
          int cut;
          bit clear;
          cut = env.rand_range(4, length - FRAGMENT_REST);
          clear = 1'b1;
          foreach (cuts[k]) if (cut > cuts[k] - FRAGMENT_REST && cut < cuts[k] + FRAGMENT_REST) clear = 1'b0;
          if (clear) cuts.push_back(cut);
        end
        cuts.sort();
        cuts.push_back(length);
        at = 5 + (leg == late_leg ? lead : 0);
        arrival[leg] = new[length];
        foreach (cuts[n]) begin
          int from;
          from = n == 0 ? 0 : cuts[n - 1];
          sizes[leg].push_back(cuts[n] - from);
          places[leg].push_back(at);
          for (int k = from; k < cuts[n]; k++) arrival[leg][k] = at + k - from;
          at += cuts[n] - from + 5 + (attempt == 49 ? 0 : env.rand_range(0, gap_most));
        end
      end
      fits = 1'b1;
      for (int k = 0; k < length; k++) begin
        int apart;
        int drift;
        apart = arrival[1][k] - arrival[0][k];
        drift = apart - (arrival[1][0] - arrival[0][0]);
        if (apart > apart_most || apart < -apart_most || drift > drift_most || drift < -drift_most) fits = 1'b0;
      end
      if (fits) break;
    end
  endfunction

  // Frames of fixed shape, each with its fault on faulty_leg. In shape 1 the source comes in three GEM
  // frames and the clean copy's decision word comes while the source waits between its first two. In
  // shape 2 the source is whole and the clean copy is between its fragments at the cut. In shape 3 the
  // clean copy's first GEM frame ends just before the source's fault word reaches the top.
  function automatic void shaped_copies(int shape, output int length, ref int sizes[2][$], ref int places[2][$],
                                        output int faulty_leg, output int fault_place, output int fault_length);
    case (shape)
      1: begin
        length = 243;
        sizes[0] = '{22, 47, 174};
        places[0] = '{5, 39, 106};
        sizes[1] = '{198, 45};
        places[1] = '{9, 236};
        faulty_leg = 0;
        fault_place = 125;
        fault_length = 18;
      end
      2: begin
        length = 149;
        sizes[0] = '{68, 70, 11};
        places[0] = '{8, 98, 196};
        sizes[1] = '{149};
        places[1] = '{5};
        faulty_leg = 1;
        fault_place = 84;
        fault_length = 13;
      end
      default: begin
        length = 102;
        sizes[0] = '{27, 75};
        places[0] = '{11, 60};
        sizes[1] = '{12, 27, 63};
        places[1] = '{5, 22, 68};
        faulty_leg = 1;
        fault_place = 33;
        fault_length = 8;
      end
    endcase
  endfunction

  // the fragments of a placed frame's copy, and where a fault of that port met it
  function automatic string copy_text(int number, int leg, longint cycle_offset);
    string sizes;
    string cycles;
    int port;
    int pieces;
    int first;
    int last;
    string text;
    port = 2 * env.frames[fragment_ids[number]].pair + leg;
    sizes = "";
    cycles = "";
    pieces = 0;
    for (int n = 0; n < 3; n++) begin
      int k;
      k = (2 * number + leg) * 3 + n;
      if (fragment_size[k] == 0) continue;
      if (pieces > 0) begin
        sizes = {sizes, ", "};
        cycles = {cycles, ", "};
      end
      sizes = {sizes, $sformatf("%0d", fragment_size[k])};
      cycles = {cycles, $sformatf("%0d", fragment_at[k] + cycle_offset)};
      if (pieces == 0) first = fragment_at[k];
      last = fragment_at[k] + fragment_size[k] - 1;
      pieces++;
    end
    text = $sformatf("port %0d as %s bytes from line cycles %s", port, sizes, cycles);
    foreach (fault_at[f]) begin
      int place;
      int offset;
      if (fault_port[f] != port || fault_at[f] + fault_cycles[f] < first - 5 || fault_at[f] > last) continue;
      place = -1;
      offset = 0;
      for (int n = 0; n < 3; n++) begin
        int k;
        k = (2 * number + leg) * 3 + n;
        if (fault_at[f] >= fragment_at[k] && fault_at[f] < fragment_at[k] + fragment_size[k]) place = offset + fault_at[f] - fragment_at[k];
        offset += fragment_size[k];
      end
      text = {text, $sformatf(", %s at %0d for %0d cycles", fault_lof[f] ? "LOF" : "LOS", fault_at[f] + cycle_offset, fault_cycles[f])};
      if (place >= 0) text = {text, $sformatf(" at its byte %0d", place)};
      else text = {text, " outside its fragments"};
    end
    return text;
  endfunction

  // Every pair Type-C, 30 frames of 64 to 300 bytes a round on 1 to 3 streams, each copy in 1 to 3 GEM
  // frames with 0 to 9 (odd rounds 0 to 25) idle cycles between them. The copies start 0 to 40 cycles apart
  // and drift by at most 28 more, or in rounds 2, 3, 6 and 7 0 to 8 apart and drift by at most 60, within
  // D. A frame starts when both copies of the one before have ended. One leg of each pair and round is
  // clean, and the other has LOS or LOF of 1 to 20 cycles (one in eight up to 300) every 60 to 500
  // cycles. The first three frames of each pair and round take the fixed shapes, each with its own fault.
  // Every frame must be delivered.
  task automatic test_typec_fragment_fault();
    int frames_by_shape[4];
    int lost_by_shape[4];
    int cut;
    int cut_lost;
    int delivered;
    longint cycle_offset;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();
    fork
      watch_case_streams();
    join_none

    for (int round = 0; round < FRAGMENT_ROUNDS; round++) begin
      int gap_most;
      int lead_most;
      int drift_most;
      gap_most = round % 2 == 0 ? 9 : 25;
      lead_most = round % 4 < 2 ? 40 : 8;
      drift_most = round % 4 < 2 ? 28 : 60;
      env.align_ports(0, 15, 100);
      for (int pair = 0; pair < 8; pair++) begin
        int streams;
        int index[3];
        int seq[3];
        bit vlan[3];
        int faulty_port;
        int from;
        int at;
        streams = env.rand_range(1, 3);
        faulty_port = 2 * pair + env.rand_range(0, 1);
        for (int s = 0; s < 3; s++) begin
          index[s] = 100 + 3 * round + s;
          seq[s] = env.rand_range(0, 65535);
          vlan[s] = env.rand_range(0, 1);
          case_watch[port_stream(2 * pair, index[s])] = 1'b1;
          case_watch[port_stream(2 * pair + 1, index[s])] = 1'b1;
        end
        from = 0;
        for (int n = 0; n < FRAGMENT_FRAMES; n++) begin
          int s;
          int id;
          int length;
          int base;
          int shape;
          int sizes[2][$];
          int places[2][$];
          int faulty_leg;
          int fault_place;
          int fault_length;
          s = env.rand_range(0, streams - 1);
          shape = n < 3 ? n + 1 : 0;
          base = env.port_queue[2 * pair].size();
          if (env.port_queue[2 * pair + 1].size() > base) base = env.port_queue[2 * pair + 1].size();
          base += shape != 0 ? 20 + (round + pair + n) % 4 : env.rand_range(2, 20);
          if (shape == 0) begin
            if (from == 0) from = base;
            length = env.rand_range(64, 300);
            draw_copies(length, gap_most, lead_most, drift_most, FRAGMENT_OFFSET, sizes, places);
            faulty_leg = faulty_port % 2;
          end else begin
            shaped_copies(shape, length, sizes, places, faulty_leg, fault_place, fault_length);
          end
          id = env.new_frame(pair, index[s], length, 1'b1, vlan[s], seq[s]);
          seq[s] = (seq[s] + 1) & 16'hFFFF;
          place_copies(pair, id, faulty_leg, shape, base, sizes, places);
          if (shape != 0) place_fault(2 * pair + faulty_leg, base + fault_place, fault_length, shape == 1 ? 1'b0 : env.rand_range(0, 1));
        end

        // faults at random times on one leg
        at = from + env.rand_range(0, 200);
        while (at < env.port_queue[faulty_port].size()) begin
          int cycles;
          cycles = env.rand_range(0, 7) == 0 ? env.rand_range(21, 300) : env.rand_range(1, 20);
          place_fault(faulty_port, at, cycles, env.rand_range(0, 1));
          at += cycles + env.rand_range(60, 500);
        end
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));
    finish_traffic();

    // every frame that the clean leg carried whole
    cycle_offset = 0;
    if (env.fault_rises[fault_port[0]].size() > 0) cycle_offset = env.fault_rises[fault_port[0]][0] - fault_at[0];
    foreach (frames_by_shape[k]) begin
      frames_by_shape[k] = 0;
      lost_by_shape[k] = 0;
    end
    cut = 0;
    cut_lost = 0;
    delivered = 0;
    foreach (fragment_ids[n]) begin
      tb_frame f;
      int faulty_leg;
      int whole_ends;
      int aborts;
      int strays;
      int wrong_at;
      string outcome;
      f = env.frames[fragment_ids[n]];
      faulty_leg = fragment_faulty[n] % 2;
      frames_by_shape[fragment_shape[n]]++;
      if (!f.good_copy(faulty_leg)) cut++;
      if (f.delivered == 1) begin
        delivered++;
      end else begin
        lost_by_shape[fragment_shape[n]]++;
        if (!f.good_copy(faulty_leg)) cut_lost++;
      end
      outcome = index_east(f, whole_ends, aborts, strays, wrong_at);
      trial_check(f.delivered == 1 || !f.good_copy(1 - faulty_leg), "frame whole on the clean leg lost at a fault of the other leg",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d, %0d bytes) on %s and %s was lost: %s",
                            f.id, f.pair, f.index, f.seq, f.length(), copy_text(n, 0, cycle_offset), copy_text(n, 1, cycle_offset), outcome));
    end
    $display("ure_tb: %0d frames, %0d with the copy of the faulty leg cut, %0d delivered, %0d lost (%0d of them with the faulty leg's copy cut), %0d faults",
             fragment_ids.size(), cut, delivered, fragment_ids.size() - delivered, cut_lost, fault_at.size());
    $display("ure_tb: lost by shape: %0d of %0d drawn at random, %0d of %0d joined between the source's fragments (shape 1), %0d of %0d between fragments at the cut (shape 2), %0d of %0d with the join held at the cut (shape 3)",
             lost_by_shape[0], frames_by_shape[0], lost_by_shape[1], frames_by_shape[1], lost_by_shape[2], frames_by_shape[2],
             lost_by_shape[3], frames_by_shape[3]);
    trial_summary();
    expect_delta(CNT_LEG_FAULTS, fault_at.size());
    expect_quiet_counters('{CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // One error for a frame with a whole copy that is not delivered whole exactly once, with what the
  // frame's streams carried east. The frame is then left out of the scoreboard's own loss check.
  function automatic void judge_whole_copy(tb_frame f, string setting);
    int whole_ends;
    int aborts;
    int strays;
    int wrong_at;
    string outcome;
    string verdict;
    f.relaxed = 1'b1;
    if (!f.any_good_copy()) return;
    outcome = index_east(f, whole_ends, aborts, strays, wrong_at);
    if (whole_ends == 1 && wrong_at < 0) return;
    if (wrong_at >= 0) verdict = $sformatf("delivered without abort with wrong bytes from byte %0d", wrong_at);
    else if (whole_ends > 1) verdict = $sformatf("delivered whole %0d times", whole_ends);
    else if (aborts > 0) verdict = "lost, ended with abort";
    else verdict = "lost";
    env.fail($sformatf("pair %0d index %0d: frame %0d (seq %0d, %0d bytes) %s was %s: %s", f.pair, f.index, f.id,
                       f.seq, f.length(), setting, verdict, outcome));
  endfunction

  function automatic string whole_legs(tb_frame f);
    if (f.good_copy(0) && f.good_copy(1)) return "whole on both legs";
    return $sformatf("whole on port %0d only", 2 * f.pair + (f.good_copy(0) ? 0 : 1));
  endfunction

  // Type-C, one stream a pair in each round, with the case of typec_both_fault on every pair and the
  // pairs' faults within about 40 cycles of each other. In even rounds each fault comes 1 or 2 cycles
  // after its copy's last byte, so both copies are whole, and the pairs start within 4 cycles of each
  // other in rounds 2, 6, 10 and so on. Odd rounds draw the faults as typec_both_fault does. Round 0
  // holds pair 2 at fixed cycles. Each round drains before FIFO_FULL_ABORTS is read. The line load stays
  // far below one east word a cycle, so no frame may be cut at a full packer.
  localparam int PAIRS_FAULT_ROUNDS = 40;
  localparam int PAIRS_FAULT_INDEXES = 30;

  task automatic test_typec_pairs_both_fault();
    int next_seq[int];
    int fifo_before;
    int fifo_after;
    int faults;
    int with_copy;
    int delivered;
    int rises;
    int rise_rounds;
    int lost_rounds;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();
    fork
      watch_case_streams();
    join_none

    faults = 0;
    with_copy = 0;
    delivered = 0;
    rises = 0;
    rise_rounds = 0;
    lost_rounds = 0;
    read_counter(CNT_FIFO_FULL_ABORTS, fifo_before);
    for (int round = 0; round < PAIRS_FAULT_ROUNDS; round++) begin
      int case_ids[8];
      int round_ids[$];
      string settings[8];
      int round_copies;
      int round_delivered;
      int errors_before;
      int first_port;
      int first_fault;
      for (int pair = 0; pair < 8; pair++) begin
        int index;
        int seq;
        bit vlan;
        int ids[$];
        int whole_leg;
        int whole_port;
        int split_port;
        int length;
        int first;
        int gap;
        int shift;
        int start;
        int spread;
        int whole_last;
        int split_last;
        int whole_at;
        int split_at;
        logic [1:0] lof;
        bit mid;
        index = 16 + 8 * (round % PAIRS_FAULT_INDEXES) + pair;
        seq = next_seq.exists(256 * pair + index) ? next_seq[256 * pair + index] : env.rand_range(0, 65535);
        vlan = env.rand_range(0, 1);
        case_watch[port_stream(2 * pair, index)] = 1'b1;
        case_watch[port_stream(2 * pair + 1, index)] = 1'b1;

        // the case frame's draw
        whole_leg = env.rand_range(0, 1);
        length = env.rand_range(150, 169);
        first = env.rand_range(62, 70);
        gap = env.rand_range(0, 3);
        shift = env.rand_range(-3, 3);
        mid = round % 2 == 1 && (round + pair) % 2 == 0;
        spread = round % 4 == 2 ? 4 : 18;
        start = (round == 0 ? 923 : 440) + env.rand_range(-spread, spread);
        if (round == 0 && pair == 2) begin
          whole_leg = 1;
          length = 159;
          first = 70;
          gap = 1;
          shift = 1;
          start = 923;
        end
        whole_port = 2 * pair + whole_leg;
        split_port = whole_port ^ 1;
        ids.push_back(env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, seq));
        ids.push_back(env.new_frame(pair, index, length, 1'b1, vlan, (seq + 1) & 16'hFFFF));
        for (int n = 0; n < BOTH_FAULT_NEXT; n++) begin
          ids.push_back(env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, (seq + 2 + n) & 16'hFFFF));
        end
        next_seq[256 * pair + index] = (seq + 2 + BOTH_FAULT_NEXT) & 16'hFFFF;

        // a whole frame 200 cycles ahead, so that the history is valid
        for (int leg = 0; leg < 2; leg++) begin
          env.push_idle(2 * pair + leg, start - 211 - 5 - env.frames[ids[0]].length() - env.port_queue[2 * pair + leg].size());
        end
        env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
        void'(env.push_burst(2 * pair, '{env.whole(ids[0])}));
        void'(env.push_burst(2 * pair + 1, '{env.whole(ids[0])}));

        // whole on one leg from cycle start, in two GEM frames on the other
        env.push_idle(whole_port, start - env.port_queue[whole_port].size());
        void'(env.push_burst(whole_port, '{env.whole(ids[1])}));
        env.push_idle(split_port, start - 5 - gap + shift - env.port_queue[split_port].size());
        void'(env.push_burst(split_port, '{piece(ids[1], 0, first, 1'b0)}));
        env.push_idle(split_port, gap);
        void'(env.push_burst(split_port, '{piece(ids[1], first, length - first, 1'b1)}));
        whole_last = start + 5 + length - 1;
        split_last = whole_last + shift;

        // faults on both ports nearly at once
        if (mid) begin
          whole_at = start + 5 + env.rand_range(first + 2, length - 12);
          split_at = whole_at + env.rand_range(-2, 2);
        end else if (round % 2 == 0) begin
          whole_at = whole_last + env.rand_range(1, 2);
          split_at = split_last + env.rand_range(1, 2);
        end else begin
          whole_at = whole_last + env.rand_range(-6, 2);
          split_at = split_last + env.rand_range(-6, 2);
        end
        if (round == 0 && pair == 2) begin
          whole_at = 1088;
          split_at = 1088;
        end
        lof[0] = env.rand_range(0, 1);
        lof[1] = env.rand_range(0, 1);
        fault_over(whole_port, whole_at, BOTH_FAULT_CYCLES, lof[0]);
        fault_over(split_port, split_at, BOTH_FAULT_CYCLES, lof[1]);
        faults += 2;
        if (pair == 0) begin
          first_port = whole_port;
          first_fault = whole_at;
        end
        settings[pair] = $sformatf("whole on port %0d with its last byte at %0d and %s from %0d, and as %0d + %0d bytes with %0d idle cycles on port %0d with its last byte at %0d and %s from %0d",
                                   whole_port, whole_last, lof[0] ? "LOF" : "LOS", whole_at, first, length - first, gap,
                                   split_port, split_last, lof[1] ? "LOF" : "LOS", split_at);
        case_ids[pair] = ids[1];

        // the stream's next frames
        for (int n = 0; n < BOTH_FAULT_NEXT; n++) begin
          env.align_ports(2 * pair, 2 * pair + 1, 40);
          env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
          void'(env.push_burst(2 * pair, '{env.whole(ids[2 + n])}));
          void'(env.push_burst(2 * pair + 1, '{env.whole(ids[2 + n])}));
        end
        foreach (ids[n]) round_ids.push_back(ids[n]);
      end
      drain();

      // every frame with a whole copy delivered whole, and no cut at a full packer
      $display("ure_tb: round %0d started at line cycle %0d, and its cycles below count from there", round,
               env.fault_rises[first_port][env.fault_rises[first_port].size() - 1] - first_fault);
      errors_before = env.error_count;
      round_copies = 0;
      round_delivered = 0;
      foreach (round_ids[n]) begin
        tb_frame f;
        f = env.frames[round_ids[n]];
        if (!f.any_good_copy()) continue;
        round_copies++;
        if (f.delivered == 1) round_delivered++;
      end
      for (int pair = 0; pair < 8; pair++) begin
        tb_frame f;
        int aborts;
        f = env.frames[case_ids[pair]];
        if (f.any_good_copy()) begin
          judge_whole_copy(f, settings[pair]);
        end else begin
          $display("ure_tb: round %0d pair %0d index %0d: frame %0d (%0d bytes) with both copies cut, %s: %s", round, pair,
                   f.index, f.id, f.length(), settings[pair], frame_east(f, aborts));
        end
      end
      foreach (round_ids[n]) begin
        if (n % (2 + BOTH_FAULT_NEXT) != 1) judge_whole_copy(env.frames[round_ids[n]], whole_legs(env.frames[round_ids[n]]));
      end
      if (env.error_count > errors_before) lost_rounds++;
      read_counter(CNT_FIFO_FULL_ABORTS, fifo_after);
      env.check(fifo_after == fifo_before,
                $sformatf("round %0d: FIFO_FULL_ABORTS rose by %0d, though the line load is far below one east word a cycle",
                          round, fifo_after - fifo_before));
      if (fifo_after != fifo_before) rise_rounds++;
      rises += fifo_after - fifo_before;
      with_copy += round_copies;
      delivered += round_delivered;
      $display("ure_tb: round %0d: %0d of %0d frames with a whole copy delivered, FIFO_FULL_ABORTS up by %0d",
               round, round_delivered, round_copies, fifo_after - fifo_before);
      fifo_before = fifo_after;
    end
    wait_cycles(10 * int'(env.cfg_age_tick));
    finish_traffic();
    $display("ure_tb: %0d rounds, %0d of %0d frames with a whole copy delivered, %0d rounds losing one, FIFO_FULL_ABORTS up by %0d in %0d rounds",
             PAIRS_FAULT_ROUNDS, delivered, with_copy, lost_rounds, rises, rise_rounds);
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_quiet_counters('{CNT_ROGUE, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C, one frame a pair and round in GEM frames in bursts of their own, with LOS or LOF on one leg
  // (shapes 0 and 1) or both (shape 2), and a whole copy on one leg that must be delivered. Round 0, and
  // round 1 of typec_joined_ahead, keep the shape's cycles on every pair from the same cycle. The other
  // rounds move the GEM frames and faults by a few cycles, draw the faults' lengths, the legs and the
  // index, and start the pairs up to 40 cycles apart (12 in shape 2). The stream's previous frame comes
  // ahead and its next frame after.
  localparam int JOINED_ROUNDS = 16;

  // Cycles are queue places, the first payload byte of a GEM frame 5 places after its header. Shape 0:
  // the faulty leg b joins behind the clean leg a and its fault comes while a waits between GEM frames.
  // Shape 1: a's copy runs ahead of b's after a's gap, and b's fault comes late in b's last GEM frame.
  // Shape 2: a carries the frame whole and b in two GEM frames, with LOS or LOF on a just after its last
  // byte and on b a few bytes before its end.
  function automatic void joined_shape(int shape, bit exact, int pair, int length, int a, ref int sizes[2][$],
                                       ref int places[2][$], ref int fault_legs[$], ref int fault_places[$],
                                       ref int fault_lengths[$]);
    int b;
    int shift;
    int fault;
    b = a ^ 1;
    sizes[0].delete();
    sizes[1].delete();
    places[0].delete();
    places[1].delete();
    fault_legs.delete();
    fault_places.delete();
    fault_lengths.delete();
    case (shape)
      0: begin
        shift = exact ? 0 : env.rand_range(-3, 3);
        fault = exact ? 0 : env.rand_range(-3, 3);
        sizes[a] = '{79, 14, 1};
        places[a] = '{6, 114 + shift, 137 + shift};
        sizes[b] = '{12, 8, 74};
        places[b] = '{5, 43, 65};
        fault_legs.push_back(b);
        fault_places.push_back(112 + fault);
        fault_lengths.push_back(exact ? 41 : env.rand_range(1, 60));
      end
      1: begin
        shift = exact ? 0 : env.rand_range(-3, 3);
        fault = exact ? 0 : env.rand_range(-10, 10);
        sizes[a] = '{3, 107, 184};
        places[a] = '{5, 16, 135 + shift};
        sizes[b] = '{160, 134};
        places[b] = '{27, 196 + (exact ? 0 : env.rand_range(-3, 3))};
        fault_legs.push_back(b);
        fault_places.push_back(302 + fault);
        fault_lengths.push_back(exact ? 9 : env.rand_range(1, 20));
      end
      default: begin
        int first;
        int gap;
        first = exact ? 68 : env.rand_range(62, 70);
        gap = exact ? pair % 4 : env.rand_range(0, 3);
        shift = exact ? 1 : env.rand_range(-3, 3);
        sizes[a] = '{length};
        places[a] = '{19};
        sizes[b] = '{first, length - first};
        places[b] = '{14 - gap + shift, 19 + shift + first};
        fault_legs.push_back(a);
        fault_places.push_back(19 + length - 1 + (exact ? 1 : env.rand_range(1, 2)));
        fault_lengths.push_back(BOTH_FAULT_CYCLES);
        fault_legs.push_back(b);
        fault_places.push_back(19 + shift + length - 1 - (exact ? 1 : env.rand_range(1, 5)));
        fault_lengths.push_back(BOTH_FAULT_CYCLES);
      end
    endcase
  endfunction

  // typec_joined_fault_word runs shape 0, typec_joined_ahead shapes 2 and 1 by turns
  task automatic test_typec_joined(input int kind);
    int case_numbers[$];
    int case_rounds[$];
    int other_ids[$];
    int with_copy;
    int delivered;
    longint cycle_offset;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();
    fork
      watch_case_streams();
    join_none

    for (int round = 0; round < JOINED_ROUNDS; round++) begin
      int shape;
      bit exact;
      int ids[8][3];
      int lengths[8];
      int clean[8];
      int start;
      shape = kind == 0 ? 0 : 2 - round % 2;
      exact = kind == 0 ? round == 0 : round < 2;

      // the stream's previous frame
      env.align_ports(0, 15, 60);
      for (int pair = 0; pair < 8; pair++) begin
        int index;
        int seq;
        bit vlan;
        index = exact ? (shape == 0 ? 2 : (shape == 1 ? 133 : 167)) : 168 + 5 * round + pair;
        seq = env.rand_range(0, 65535);
        vlan = exact ? pair % 2 : env.rand_range(0, 1);
        case_watch[port_stream(2 * pair, index)] = 1'b1;
        case_watch[port_stream(2 * pair + 1, index)] = 1'b1;
        ids[pair][0] = env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, seq);
        lengths[pair] = shape == 0 ? 94 : (shape == 1 ? 294 : (exact ? 159 : env.rand_range(150, 169)));
        ids[pair][1] = env.new_frame(pair, index, lengths[pair], 1'b1, vlan, (seq + 1) & 16'hFFFF);
        ids[pair][2] = env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, vlan, (seq + 2) & 16'hFFFF);
        clean[pair] = exact ? (shape == 2 ? 0 : 1) : env.rand_range(0, 1);

        // In shape 0 the faulty leg's copy of the previous frame leads by 40 cycles and a LOS cuts it
        // before the clean copy starts, so that the faulty leg is held when the case begins. Without the
        // hold no case of the shape lost its frame on the RTL of release 1.5.
        if (shape == 0) begin
          int from;
          from = env.port_queue[2 * pair].size();
          void'(env.push_burst(2 * pair + (clean[pair] ^ 1), '{env.whole(ids[pair][0])}));
          place_fault(2 * pair + (clean[pair] ^ 1), from + 35, 10, 1'b0);
          env.push_idle(2 * pair + clean[pair], 40);
          void'(env.push_burst(2 * pair + clean[pair], '{env.whole(ids[pair][0])}));
        end else begin
          env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
          void'(env.push_burst(2 * pair, '{env.whole(ids[pair][0])}));
          void'(env.push_burst(2 * pair + 1, '{env.whole(ids[pair][0])}));
        end
        other_ids.push_back(ids[pair][0]);
      end

      // the case frames
      env.align_ports(0, 15, 30);
      start = env.port_queue[0].size();
      for (int pair = 0; pair < 8; pair++) begin
        int sizes[2][$];
        int places[2][$];
        int fault_legs[$];
        int fault_places[$];
        int fault_lengths[$];
        int base;
        joined_shape(shape, exact, pair, lengths[pair], clean[pair], sizes, places, fault_legs, fault_places, fault_lengths);
        base = start + (exact ? 0 : env.rand_range(0, shape == 2 ? 12 : 40));
        place_copies(pair, ids[pair][1], fault_legs[fault_legs.size() - 1], shape, base, sizes, places);
        foreach (fault_legs[n]) place_fault(2 * pair + fault_legs[n], base + fault_places[n], fault_lengths[n], env.rand_range(0, 1));
        case_numbers.push_back(fragment_ids.size() - 1);
        case_rounds.push_back(round);

        // the stream's next frame
        env.align_ports(2 * pair, 2 * pair + 1, 40);
        env.push_idle(2 * pair + env.rand_range(0, 1), env.rand_range(0, 3));
        void'(env.push_burst(2 * pair, '{env.whole(ids[pair][2])}));
        void'(env.push_burst(2 * pair + 1, '{env.whole(ids[pair][2])}));
        other_ids.push_back(ids[pair][2]);
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));

    // every frame with a whole copy delivered whole
    cycle_offset = env.fault_rises[fault_port[0]][0] - fault_at[0];
    with_copy = 0;
    delivered = 0;
    foreach (case_numbers[n]) begin
      tb_frame f;
      f = env.frames[fragment_ids[case_numbers[n]]];
      if (f.any_good_copy()) with_copy++;
      if (f.any_good_copy() && f.delivered == 1) delivered++;
      judge_whole_copy(f, $sformatf("in round %0d on %s and %s", case_rounds[n], copy_text(case_numbers[n], 0, cycle_offset),
                                    copy_text(case_numbers[n], 1, cycle_offset)));
    end
    foreach (other_ids[n]) judge_whole_copy(env.frames[other_ids[n]], whole_legs(env.frames[other_ids[n]]));
    finish_traffic();
    $display("ure_tb: %0d case frames, %0d with a whole copy, %0d of them delivered whole, %0d faults",
             case_numbers.size(), with_copy, delivered, fault_at.size());
    expect_delta(CNT_LEG_FAULTS, fault_at.size());
    expect_quiet_counters('{CNT_ROGUE, CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-B with leg 0 active and no switching. On port 2p the first GEM frame (40 bytes) of a 120-byte
  // frame of stream A ends its burst, 5 to 25 cycles later the same of stream B, and 5 to 25 cycles later
  // LOS or LOF of 3 to 60 cycles. The rest of neither frame comes. 20 to 400 cycles after the fault the
  // next frames of A and B come whole in one burst, in random order. Each open frame must end with one
  // abort, and both next frames must be delivered.
  localparam int EARLIER_CASES = 4;
  localparam int EARLIER_SPACING = 1500;

  task automatic test_fault_earlier_fragment();
    int cut_ids[$];
    int next_ids[$];
    int next_delay[$];
    bit next_first[$];
    bit used[int];
    int delivered[2];
    int a_first;
    string place;
    env.cfg_active_leg = 8'h00;
    env.cfg_age_tick = 24'd4096;
    env.cfg_age_limit = 12'hF04;
    standard_config(8'h00);
    counter_snapshot();

    for (int pair = 0; pair < 8; pair++) begin
      int port;
      port = 2 * pair;
      env.push_idle(port, env.rand_range(0, 400));
      for (int n = 0; n < EARLIER_CASES; n++) begin
        int cut[2];
        int next[2];
        int delay;
        bit order;

        // streams A and B
        for (int k = 0; k < 2; k++) begin
          int index;
          int seq;
          bit vlan;
          index = env.rand_range(0, 255);
          while (used.exists(pair * 256 + index)) index = env.rand_range(0, 255);
          used[pair * 256 + index] = 1'b1;
          seq = env.rand_range(0, 65535);
          vlan = env.rand_range(0, 1);
          cut[k] = env.new_frame(pair, index, 120, 1'b1, vlan, seq);
          next[k] = env.new_frame(pair, index, env.rand_range(64, 120), 1'b1, vlan, (seq + 1) & 16'hFFFF);
        end

        void'(env.push_burst(port, '{piece(cut[0], 0, 40, 1'b0)}));
        env.push_idle(port, env.rand_range(5, 25));
        void'(env.push_burst(port, '{piece(cut[1], 0, 40, 1'b0)}));
        env.push_idle(port, env.rand_range(5, 25));
        env.push_fault(port, env.rand_range(3, 60), env.rand_range(0, 1));
        delay = env.rand_range(20, 400);
        env.push_idle(port, delay);
        order = env.rand_range(0, 1);
        if (order) void'(env.push_burst(port, '{env.whole(next[1]), env.whole(next[0])}));
        else void'(env.push_burst(port, '{env.whole(next[0]), env.whole(next[1])}));
        env.push_idle(port, EARLIER_SPACING - delay);
        for (int k = 0; k < 2; k++) begin
          cut_ids.push_back(cut[k]);
          next_ids.push_back(next[k]);
          next_delay.push_back(delay);
          next_first.push_back(order == k[0]);
        end
      end
    end
    finish_traffic();

    // one abort for each open frame, and both next frames delivered
    delivered = '{0, 0};
    a_first = 0;
    foreach (cut_ids[n]) begin
      tb_frame f;
      tb_frame next;
      int stream;
      int aborts;
      string name;
      f = env.frames[cut_ids[n]];
      next = env.frames[next_ids[n]];
      name = n % 2 == 0 ? "A" : "B";
      if (n % 2 == 0 && next_first[n]) a_first++;
      stream = port_stream(2 * f.pair, f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "frame left open between fragments at a fault not ended by one abort",
                  $sformatf("stream %s (%03h) ended %0d frames with abort after frame %0d was left open at a fault, expected 1",
                            name, stream, aborts, f.id));
      if (next.delivered == 1) delivered[n % 2]++;
      place = "behind the other stream's";
      if (next_first[n]) place = "ahead of the other stream's";
      trial_check(next.delivered == 1, {"next frame of stream ", name, " after a fault between fragments not delivered"},
                  $sformatf("frame %0d (pair %0d index %0d seq %0d) of stream %s, whole on leg 0 %0d cycles after the fault, %s, was not delivered",
                            next.id, next.pair, next.index, next.seq, name, next_delay[n], place));
    end
    $display("ure_tb: %0d faults after two frames left open, next frame of A delivered in %0d (first in the burst in %0d), of B in %0d",
             cut_ids.size() / 2, delivered[0], a_first, delivered[1]);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, next_ids.size());
    expect_delta(CNT_FRAMES_ABORTED, cut_ids.size());
    expect_delta(CNT_LEG_FAULTS, cut_ids.size() / 2);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C, one stream per pair on leg 0 alone. S0 to S4 come whole, then S5's first GEM frame (40 of 100
  // bytes) ends its burst and its rest never comes, so that the age limit ends S5 with abort. Eight ticks
  // after that abort the recovery timeout has made the history not valid, and LOS or LOF of 3 to 20 cycles
  // comes on leg 0's port, with S6 to S9 whole 300 cycles later. S6 to S9 must be delivered.
  localparam int SCRUB_FRAMES = 10;
  localparam int SCRUB_OPEN = 5;

  task automatic test_fault_after_scrub();
    int ids[$];
    int streams[8];
    int fault_cycles[8];
    longint deadline;
    longint first_abort;
    longint last_abort;
    int ended;
    int delivered;
    env.cfg_age_tick = 24'd1024;
    env.cfg_age_limit = 12'h403;
    standard_config(8'hFF);
    counter_snapshot();

    for (int pair = 0; pair < 8; pair++) begin
      int port;
      int index;
      int stream_ids[$];
      port = 2 * pair;
      index = env.rand_range(0, 255);
      streams[pair] = port_stream(port, index);
      env.push_idle(port, env.rand_range(0, 200));
      env.make_frames(pair, index, SCRUB_FRAMES, 100, pair[0], env.rand_range(0, 65535), stream_ids);
      foreach (stream_ids[n]) ids.push_back(stream_ids[n]);
      for (int n = 0; n < SCRUB_OPEN; n++) begin
        void'(env.push_burst(port, '{env.whole(stream_ids[n])}));
        env.push_idle(port, 20);
      end
      void'(env.push_burst(port, '{piece(stream_ids[SCRUB_OPEN], 0, 40, 1'b0)}));
    end

    // the age limit ends each S5
    deadline = env.line_cycle + 12 * int'(env.cfg_age_tick);
    ended = 0;
    while (ended < 8 && env.line_cycle < deadline) begin
      @(posedge clk_line);
      ended = 0;
      foreach (streams[pair]) if (env.last_abort_cycle.exists(streams[pair])) ended++;
    end
    env.check(ended == 8, $sformatf("case not reached: the age limit ended S5 on %0d of 8 pairs", ended));
    wait_cycles(8 * int'(env.cfg_age_tick));

    // the fault on the idle port, then the stream's next frames
    for (int pair = 0; pair < 8; pair++) begin
      int port;
      port = 2 * pair;
      fault_cycles[pair] = env.rand_range(3, 20);
      env.push_fault(port, fault_cycles[pair], pair[1]);
      env.push_idle(port, 300);
      for (int n = SCRUB_OPEN + 1; n < SCRUB_FRAMES; n++) begin
        void'(env.push_burst(port, '{env.whole(ids[pair * SCRUB_FRAMES + n])}));
        env.push_idle(port, 20);
      end
    end
    finish_traffic();

    // S5 ended once, before the fault, and every whole frame delivered
    first_abort = -1;
    last_abort = -1;
    delivered = 0;
    for (int pair = 0; pair < 8; pair++) begin
      tb_frame scrubbed;
      int aborts;
      longint span;
      scrubbed = env.frames[ids[pair * SCRUB_FRAMES + SCRUB_OPEN]];
      aborts = env.aborts_by_stream.exists(streams[pair]) ? env.aborts_by_stream[streams[pair]] : 0;
      env.check(aborts == 1, $sformatf("stream %03h ended %0d frames with abort, expected S5 alone", streams[pair], aborts));
      if (env.last_abort_cycle.exists(streams[pair])) begin
        span = env.last_abort_cycle[streams[pair]] - scrubbed.seq_cycle[0];
        if (first_abort < 0 || span < first_abort) first_abort = span;
        if (span > last_abort) last_abort = span;
      end
      for (int n = SCRUB_OPEN + 1; n < SCRUB_FRAMES; n++) begin
        tb_frame f;
        f = env.frames[ids[pair * SCRUB_FRAMES + n]];
        if (f.delivered == 1) delivered++;
        trial_check(f.delivered == 1, "frame after a fault on a stream whose frame the scrub ended not delivered",
                    $sformatf("frame %0d (pair %0d index %0d seq %0d, S%0d), whole on leg 0 after %s of %0d cycles on port %0d, was not delivered",
                              f.id, f.pair, f.index, f.seq, n, pair[1] ? "LOF" : "LOS", fault_cycles[pair], 2 * pair));
      end
    end
    $display("ure_tb: S5 ended with abort %0d to %0d cycles after its sequence; %0d of %0d frames after the fault delivered",
             first_abort, last_abort, delivered, 8 * (SCRUB_FRAMES - SCRUB_OPEN - 1));
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, 8 * (SCRUB_FRAMES - 1));
    expect_delta(CNT_FRAMES_ABORTED, 8);
    expect_delta(CNT_AGE_EXPIRED, 8);
    expect_delta(CNT_LEG_FAULTS, 8);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE, CNT_FIFO_FULL_ABORTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C. The leading leg opens a 124-byte frame that both legs bring whole, 1 to 7 cycles apart, and a
  // LOS of 258 cycles cuts the leading copy at frame byte 24 to 116. The frame must go on from the other
  // copy, and the stream's next frames, whole on both legs 200 to 400 cycles apart, must be delivered.
  // AGE_LIMIT is 8 ticks of 2,048 cycles. The run waits 10 ticks after the traffic, so that a frame left
  // open has ended at the age limit before the checks.
  localparam int SOURCE_FAULT_ROUNDS = 5;
  localparam int SOURCE_FAULT_NEXT = 3;
  localparam int SOURCE_FAULT_CYCLES = 258;

  task automatic test_typec_source_fault();
    int cases[$];
    int case_port[$];
    int case_byte[$];
    int case_lag[$];
    int next_ids[$];
    int next_case[$];
    int delivered;
    int from_faulted;
    int next_delivered;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF08;
    standard_config(8'hFF);
    counter_snapshot();

    for (int round = 0; round < SOURCE_FAULT_ROUNDS; round++) begin
      env.align_ports(0, 15, 60);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int lead;
        int other;
        int lag;
        int fault_byte;
        int ids[$];
        k = round * 8 + pair;
        lead = 2 * pair + (pair + round) % 2;
        other = 2 * pair + 1 - (pair + round) % 2;
        lag = 1 + k % 7;
        fault_byte = 24 + (23 * k) % 93;
        env.make_frames(pair, 60 + round, 2 + SOURCE_FAULT_NEXT, 124, k[2], env.rand_range(0, 65535), ids);

        // a whole frame first, so that the history is valid
        void'(env.push_burst(lead, '{env.whole(ids[0])}));
        env.push_idle(other, lag);
        void'(env.push_burst(other, '{env.whole(ids[0])}));
        env.align_ports(2 * pair, 2 * pair + 1, 100);

        // the leading copy cut by the fault
        env.push_idle(other, lag);
        env.burst_fault_at(lead, '{env.whole(ids[1])}, 5 + fault_byte, SOURCE_FAULT_CYCLES);
        void'(env.push_burst(other, '{env.whole(ids[1])}));
        cases.push_back(ids[1]);
        case_port.push_back(lead);
        case_byte.push_back(fault_byte);
        case_lag.push_back(lag);

        // the stream's next frames
        for (int n = 2; n < 2 + SOURCE_FAULT_NEXT; n++) begin
          env.align_ports(2 * pair, 2 * pair + 1, env.rand_range(71, 271));
          env.push_idle(other, lag);
          void'(env.push_burst(lead, '{env.whole(ids[n])}));
          void'(env.push_burst(other, '{env.whole(ids[n])}));
          next_ids.push_back(ids[n]);
          next_case.push_back(cases.size() - 1);
        end
      end
    end
    drain();
    wait_cycles(10 * int'(env.cfg_age_tick));
    finish_traffic();

    // the cut frame from the other copy, then the stream's next frames
    delivered = 0;
    from_faulted = 0;
    foreach (cases[n]) begin
      tb_frame f;
      f = env.frames[cases[n]];
      if (f.delivered == 1) begin
        delivered++;
        if (2 * f.pair + f.delivered_leg == case_port[n]) from_faulted++;
      end
      trial_check(f.delivered == 1, "frame cut on its leading leg not completed from the other copy",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), cut by LOS on port %0d at byte %0d with the other copy %0d cycles behind, was not completed from the other copy: %s",
                            f.id, f.pair, f.index, f.seq, case_port[n], case_byte[n], case_lag[n],
                            east_outcome(f, port_stream(case_port[n], f.index))));
    end
    next_delivered = 0;
    foreach (next_ids[n]) begin
      tb_frame f;
      f = env.frames[next_ids[n]];
      if (f.delivered == 1) next_delivered++;
      trial_check(f.delivered == 1, "next frame after a fault of the leading leg not delivered",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), whole on both legs after the fault on port %0d at byte %0d, was not delivered",
                            f.id, f.pair, f.index, f.seq, case_port[next_case[n]], case_byte[next_case[n]]));
    end
    $display("ure_tb: %0d frames cut on the leading leg, %0d delivered (%0d under the cut leg's stream), %0d of %0d next frames delivered",
             cases.size(), delivered, from_faulted, next_delivered, next_ids.size());
    env.check(from_faulted > 0, "case not reached: no cut frame was delivered under the stream of the leg that the fault cut");
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, cases.size() * (2 + SOURCE_FAULT_NEXT));
    expect_delta(CNT_TRUNCATED, cases.size());
    expect_delta(CNT_LEG_FAULTS, cases.size());
    expect_quiet_counters('{CNT_FRAMES_ABORTED, CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_ROGUE, CNT_FIFO_FULL_ABORTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Type-B with leg 0 active and no switching. A frame's first GEM frame of 40 bytes ends its burst, and
  // 5 to 25 cycles later LOS or LOF of 3 to 60 cycles comes before the frame's second GEM frame, which never
  // comes. 20 to 400 cycles after the fault the stream's next frame comes whole on the same leg, on a
  // random index. The open frame must end with one abort, and the next frame must be delivered. The cases
  // of a port are 1,500 cycles apart, so that each fault's closing pass has ended before the next fault.
  localparam int BETWEEN_CASES = 4;
  localparam int BETWEEN_SPACING = 1500;

  task automatic test_fault_between_fragments();
    int cut_ids[$];
    int next_ids[$];
    int next_delay[$];
    bit used[int];
    int stream;
    int aborts;
    int delivered;
    env.cfg_active_leg = 8'h00;
    env.cfg_age_tick = 24'd4096;
    env.cfg_age_limit = 12'hF04;
    standard_config(8'h00);
    counter_snapshot();

    for (int pair = 0; pair < 8; pair++) begin
      int port;
      port = 2 * pair;
      env.push_idle(port, env.rand_range(0, 400));
      for (int n = 0; n < BETWEEN_CASES; n++) begin
        int index;
        int seq;
        int delay;
        int cut;
        int next;
        bit vlan;
        index = env.rand_range(0, 255);
        while (used.exists(pair * 256 + index)) index = env.rand_range(0, 255);
        used[pair * 256 + index] = 1'b1;
        seq = env.rand_range(0, 65535);
        vlan = env.rand_range(0, 1);
        cut = env.new_frame(pair, index, 120, 1'b1, vlan, seq);
        next = env.new_frame(pair, index, env.rand_range(64, 120), 1'b1, vlan, (seq + 1) & 16'hFFFF);
        void'(env.push_burst(port, '{piece(cut, 0, 40, 1'b0)}));
        env.push_idle(port, env.rand_range(5, 25));
        env.push_fault(port, env.rand_range(3, 60), env.rand_range(0, 1));
        delay = env.rand_range(20, 400);
        env.push_idle(port, delay);
        void'(env.push_burst(port, '{env.whole(next)}));
        env.push_idle(port, BETWEEN_SPACING - delay);
        cut_ids.push_back(cut);
        next_ids.push_back(next);
        next_delay.push_back(delay);
      end
    end
    finish_traffic();

    // one abort for each open frame, and every next frame delivered
    delivered = 0;
    foreach (cut_ids[n]) begin
      tb_frame f;
      tb_frame next;
      f = env.frames[cut_ids[n]];
      next = env.frames[next_ids[n]];
      stream = port_stream(2 * f.pair, f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "frame open at a fault between its fragments not ended by one abort",
                  $sformatf("stream %03h ended %0d frames with abort after a fault between the fragments of frame %0d, expected 1",
                            stream, aborts, f.id));
      if (next.delivered == 1) delivered++;
      trial_check(next.delivered == 1, "next frame after a fault between fragments not delivered",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), whole on leg 0 %0d cycles after a fault between the fragments of frame %0d, was not delivered",
                            next.id, next.pair, next.index, next.seq, next_delay[n], f.id));
    end
    $display("ure_tb: %0d faults between fragments, %0d of the next frames delivered", cut_ids.size(), delivered);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, next_ids.size());
    expect_delta(CNT_FRAMES_ABORTED, cut_ids.size());
    expect_delta(CNT_LEG_FAULTS, cut_ids.size());
    expect_quiet_counters('{CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C, twelve 26-byte frames S0 to S11 of one stream back to back on each leg. Leg A never brings S5,
  // so its S6 leaves S5 unmarked one below R. In A's S7 one bit of the sequence's high byte is flipped, a
  // jump of 256 to 16,384 with a bad FCS. Leg B brings every frame 55 to 70 cycles behind A's S4, so its S5
  // is decided after A's S7 has ended with abort, and must be delivered as the hole that it fills. The last
  // round flips no bit.
  localparam int MARK_ROUNDS = 3;
  localparam int MARK_FRAMES = 12;
  localparam int MARK_HOLE = 5;
  localparam int MARK_JUMP = 7;

  task automatic test_jump_abort_marks();
    int holes[$];
    int hole_leg[$];
    int hole_jump[$];
    int flipped;
    int delivered;
    int control;
    int control_delivered;
    int tolerated;
    flipped = 0;
    control = 0;
    standard_config(8'hFF);
    counter_snapshot();

    for (int round = 0; round < MARK_ROUNDS; round++) begin
      env.align_ports(0, 15, 200);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int leg_a;
        int lag;
        int bit_index;
        int seq;
        bit flip;
        int ids[$];
        gem_piece_t pieces[$];
        gem_piece_t lossy[$];
        lossy.delete();
        k = round * 8 + pair;
        leg_a = k % 2;
        lag = 55 + (5 * k) % 16;
        bit_index = k % 7;
        flip = round < MARK_ROUNDS - 1;
        seq = env.rand_range(0, 65535) & ~(1 << (8 + bit_index));
        env.make_frames(pair, 80 + round, MARK_FRAMES, 26, 1'b0, (seq - MARK_JUMP) & 16'hFFFF, ids);
        env.pieces_of(ids, 0, MARK_FRAMES - 1, pieces);
        foreach (pieces[n]) begin
          if (n == MARK_HOLE) continue;
          lossy.push_back(pieces[n]);
          if (n == MARK_JUMP && flip) begin
            lossy[lossy.size() - 1].corrupt_at = 16;
            lossy[lossy.size() - 1].corrupt_mask = 8'(1 << bit_index);
          end
        end
        void'(env.push_burst(2 * pair + leg_a, lossy));
        env.push_idle(2 * pair + 1 - leg_a, lag);
        void'(env.push_burst(2 * pair + 1 - leg_a, pieces));

        // the hole fills in after S6
        env.frames[ids[MARK_HOLE]].unordered = 1'b1;
        holes.push_back(ids[MARK_HOLE]);
        hole_leg.push_back(1 - leg_a);
        hole_jump.push_back(flip ? 1 << (8 + bit_index) : 0);
        if (flip) flipped++;
        else control++;
      end
    end
    finish_traffic();

    // Without a jump, B's S5 can come while A's S8 is open, and the scoreboard then lists it under
    // the limit of one open frame per stream. Such a loss is left to the scoreboard in every round.
    delivered = 0;
    control_delivered = 0;
    tolerated = env.open_frame_lost.size() + env.guard_lost.size();
    foreach (holes[n]) begin
      tb_frame f;
      f = env.frames[holes[n]];
      if (hole_jump[n] == 0) begin
        if (f.delivered == 1) control_delivered++;
        continue;
      end
      if (f.delivered == 1) delivered++;
      if (env.open_frame_lost.exists(f.id) || env.guard_lost.exists(f.id)) continue;
      trial_check(f.delivered == 1, "hole below R lost after an aborted jump",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), leg %0d's copy of a hole one below R decided after the other leg's jump of %0d ended with abort, was not delivered",
                            f.id, f.pair, f.index, f.seq, hole_leg[n], hole_jump[n]));
    end
    $display("ure_tb: %0d holes behind an aborted jump, %0d delivered; %0d of %0d holes without a jump delivered; %0d frames lost under an open frame",
             flipped, delivered, control_delivered, control, tolerated);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, holes.size() * MARK_FRAMES - tolerated);
    expect_delta(CNT_FRAMES_ABORTED, flipped);
    expect_delta(CNT_FCS_ERRORS, flipped);
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});
  endtask

  // Each pair's nine sets of kept marks, one jump with a hole a round. Leg A of every pair
  // carries S0 to S7 of a fresh stream without S5, and its S7 has a bit of its sequence's high
  // byte flipped, a jump with a bad FCS that takes the set under the pair's pointer. Leg B brings
  // S0 to S7 whole, 55 to 70 cycles behind in the first round and one frame more in each later
  // one, so that its S5, a hole one below R, is decided after the jump has ended with abort and
  // must be delivered (recovery chapter, History entry). Nine rounds after a line reset take every
  // set of every pair, and the two pairs of an engine use other indexes, so that a set loaded
  // from the wrong pair names another stream.
  localparam int KEPT_ROUNDS = 9;
  localparam int KEPT_FRAMES = 8;

  task automatic kept_sets();
    int holes[$];
    int tolerated;
    int delivered;
    int first;
    standard_config(8'hFF);
    counter_snapshot();
    first = env.frames.size();
    env.align_ports(0, 15, 40);
    for (int pair = 0; pair < 8; pair++) env.push_idle(2 * pair + 1 - pair % 2, 55 + (5 * pair) % 16);
    for (int round = 0; round < KEPT_ROUNDS; round++) begin
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int leg_a;
        int bit_index;
        int seq;
        int ids[$];
        gem_piece_t pieces[$];
        gem_piece_t lossy[$];
        lossy.delete();
        k = round * 8 + pair;
        leg_a = pair % 2;
        bit_index = k % 7;
        seq = env.rand_range(0, 65535) & ~(1 << (8 + bit_index));
        env.make_frames(pair, 100 + 16 * pair + round, KEPT_FRAMES, 26, 1'b0, (seq - MARK_JUMP) & 16'hFFFF, ids);
        env.pieces_of(ids, 0, KEPT_FRAMES - 1, pieces);
        foreach (pieces[n]) begin
          if (n == MARK_HOLE) continue;
          lossy.push_back(pieces[n]);
          if (n == MARK_JUMP) begin
            lossy[lossy.size() - 1].corrupt_at = 16;
            lossy[lossy.size() - 1].corrupt_mask = 8'(1 << bit_index);
          end
        end
        void'(env.push_burst(2 * pair + leg_a, lossy));
        void'(env.push_burst(2 * pair + 1 - leg_a, pieces));
        env.frames[ids[MARK_HOLE]].unordered = 1'b1;
        holes.push_back(ids[MARK_HOLE]);
      end
    end
    finish_traffic();

    delivered = 0;
    tolerated = 0;
    for (int id = first; id < env.frames.size(); id++) begin
      if (env.open_frame_lost.exists(id) || env.guard_lost.exists(id)) tolerated++;
    end
    foreach (holes[n]) begin
      tb_frame f;
      f = env.frames[holes[n]];
      if (f.delivered == 1) delivered++;
      if (env.open_frame_lost.exists(f.id) || env.guard_lost.exists(f.id)) continue;
      trial_check(f.delivered == 1, "hole below R lost after an aborted jump",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), round %0d's hole one below R, decided after the other leg's jump ended with abort, was not delivered",
                            f.id, f.pair, f.index, f.seq, n / 8));
    end
    $display("ure_tb: kept sets, %0d of %0d holes behind an aborted jump delivered, %0d frames lost under an open frame",
             delivered, holes.size(), tolerated);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, env.frames.size() - first - tolerated);
    expect_delta(CNT_FRAMES_ABORTED, holes.size());
    expect_delta(CNT_FCS_ERRORS, holes.size());
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});
  endtask

  // Type-C. Leg A of a pair carries seven whole frames of stream X and then the first GEM frame of X7 with one
  // bit of its sequence's high byte flipped, a jump that stays open until the age limit. Stream Y of the pair
  // then runs the case of jump_abort_marks: A never brings Y5, and Y7 is a jump with a bad FCS, while leg B
  // brings Y0 to Y11 whole 55 to 70 cycles after A's Y0. B's Y5 must be delivered. The last round sends X
  // after Y, so that Y's jump is the only one open.
  localparam int SECOND_JUMP_ROUNDS = 3;
  localparam int SECOND_JUMP_WHOLE = 7;

  task automatic test_second_jump_abort();
    int holes[$];
    int hole_leg[$];
    int hole_jump[$];
    bit hole_behind[$];
    int open_ids[$];
    int open_ports[$];
    int behind;
    int delivered;
    int control;
    int control_delivered;
    int tolerated;
    int aborts;
    int stream;
    behind = 0;
    control = 0;
    env.cfg_age_tick = 24'd512;
    env.cfg_age_limit = 12'hF0F;
    standard_config(8'hFF);
    counter_snapshot();

    for (int round = 0; round < SECOND_JUMP_ROUNDS; round++) begin
      bit x_first;
      x_first = round < SECOND_JUMP_ROUNDS - 1;
      env.align_ports(0, 15, 200);
      for (int pair = 0; pair < 8; pair++) begin
        int k;
        int leg_a;
        int port_a;
        int port_b;
        int lag;
        int x_bit;
        int y_bit;
        int x_seq;
        int y_seq;
        int jump;
        int x_ids[$];
        int y_ids[$];
        gem_piece_t x_pieces[$];
        gem_piece_t y_pieces[$];
        gem_piece_t lossy[$];
        gem_piece_t head;
        lossy.delete();
        k = round * 8 + pair;
        leg_a = (pair + round) % 2;
        port_a = 2 * pair + leg_a;
        port_b = 2 * pair + 1 - leg_a;
        lag = 55 + (5 * k) % 16;
        x_bit = (k + 3) % 7;
        y_bit = k % 7;

        // stream X, whole frames and then the open jump
        x_seq = env.rand_range(0, 65535) & ~(1 << (8 + x_bit));
        env.make_frames(pair, 100 + round, SECOND_JUMP_WHOLE, 26, 1'b0, (x_seq - SECOND_JUMP_WHOLE) & 16'hFFFF, x_ids);
        env.pieces_of(x_ids, 0, SECOND_JUMP_WHOLE - 1, x_pieces);
        jump = env.new_frame(pair, 100 + round, 120, 1'b1, 1'b0, x_seq);
        head = piece(jump, 0, 40, 1'b0);
        head.corrupt_at = 16;
        head.corrupt_mask = 8'(1 << x_bit);
        x_pieces.push_back(head);
        open_ids.push_back(jump);
        open_ports.push_back(port_a);

        // stream Y, with a hole on leg A and a jump with a bad FCS
        y_seq = env.rand_range(0, 65535) & ~(1 << (8 + y_bit));
        env.make_frames(pair, 110 + round, MARK_FRAMES, 26, 1'b0, (y_seq - MARK_JUMP) & 16'hFFFF, y_ids);
        env.pieces_of(y_ids, 0, MARK_FRAMES - 1, y_pieces);
        foreach (y_pieces[n]) begin
          if (n == MARK_HOLE) continue;
          lossy.push_back(y_pieces[n]);
          if (n == MARK_JUMP) begin
            lossy[lossy.size() - 1].corrupt_at = 16;
            lossy[lossy.size() - 1].corrupt_mask = 8'(1 << y_bit);
          end
        end

        if (x_first) begin
          void'(env.push_burst(port_a, x_pieces));
          env.align_ports(2 * pair, 2 * pair + 1, 100);
        end
        void'(env.push_burst(port_a, lossy));
        env.push_idle(port_b, lag);
        void'(env.push_burst(port_b, y_pieces));
        if (!x_first) begin
          env.align_ports(2 * pair, 2 * pair + 1, 100);
          void'(env.push_burst(port_a, x_pieces));
        end

        env.frames[y_ids[MARK_HOLE]].unordered = 1'b1;
        holes.push_back(y_ids[MARK_HOLE]);
        hole_leg.push_back(1 - leg_a);
        hole_jump.push_back(1 << (8 + y_bit));
        hole_behind.push_back(x_first);
        if (x_first) behind++;
        else control++;
      end

      // every jump of X ends at the age limit before the next round
      while (!env.queues_empty()) @(posedge clk_line);
      wait_cycles(18 * int'(env.cfg_age_tick));
    end
    finish_traffic();

    // X's jump ends once, with abort
    foreach (open_ids[n]) begin
      tb_frame f;
      f = env.frames[open_ids[n]];
      stream = port_stream(open_ports[n], f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "open jump not ended by exactly one abort",
                  $sformatf("frame %0d (pair %0d index %0d), a jump left open on stream %03h, ended %0d frames with abort, expected 1",
                            f.id, f.pair, f.index, stream, aborts));
    end

    // B's Y5 as in jump_abort_marks, with the same allowance for losses the scoreboard lists
    delivered = 0;
    control_delivered = 0;
    tolerated = env.open_frame_lost.size() + env.guard_lost.size();
    foreach (holes[n]) begin
      tb_frame f;
      f = env.frames[holes[n]];
      if (f.delivered == 1) begin
        if (hole_behind[n]) delivered++;
        else control_delivered++;
      end
      if (env.open_frame_lost.exists(f.id) || env.guard_lost.exists(f.id)) continue;
      trial_check(f.delivered == 1, "hole below R lost after an aborted jump with another jump open in the pair",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), leg %0d's copy of a hole one below R decided after the other leg's jump of %0d ended with abort, was not delivered (%s)",
                            f.id, f.pair, f.index, f.seq, hole_leg[n], hole_jump[n],
                            hole_behind[n] ? "another jump open in the pair" : "no other jump open"));
    end
    $display("ure_tb: %0d of %0d holes delivered behind an aborted jump with another jump open in the pair; %0d of %0d delivered with no other jump open; %0d frames lost under an open frame",
             delivered, behind, control_delivered, control, tolerated);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, holes.size() * (MARK_FRAMES + SECOND_JUMP_WHOLE) - tolerated);
    expect_delta(CNT_FRAMES_ABORTED, 2 * holes.size());
    expect_delta(CNT_FCS_ERRORS, holes.size());
    expect_delta(CNT_AGE_EXPIRED, open_ids.size());
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS});
  endtask

  // Type-B pairs with leg 0 active and no switching. Leg 0 opens twelve 100-byte frames on consecutive
  // indexes, each with a first GEM frame of 40 bytes in a burst of its own, and then carries whole frames of
  // another stream, 4 idle cycles apart. The twelve frames end with abort at the age limit, or in the closing
  // pass of a LOS sent between the two, while a whole frame flows on the same port.
  localparam int BURST_OPEN_FRAMES = 12;

  function automatic void abort_burst_traffic(int pair, int index_base, int flow_cycles, int fault_cycles,
                                              ref int open_ids[$], ref int flow_ids[$]);
    int port;
    int start;
    int seq;
    port = 2 * pair;
    for (int n = 0; n < BURST_OPEN_FRAMES; n++) begin
      int id;
      id = env.new_frame(pair, index_base + n, 100, 1'b1, 1'b0, env.rand_range(0, 65535));
      void'(env.push_burst(port, '{piece(id, 0, 40, 1'b0)}));
      env.push_idle(port, 5);
      open_ids.push_back(id);
    end
    if (fault_cycles > 0) begin
      env.push_fault(port, fault_cycles, 1'b0);
      env.push_idle(port, 20);
    end
    start = env.port_queue[port].size();
    seq = env.rand_range(0, 65535);
    while (env.port_queue[port].size() - start < flow_cycles) begin
      int id;
      id = env.new_frame(pair, index_base + BURST_OPEN_FRAMES, env.rand_range(64, 200), 1'b1, 1'b0, seq);
      seq = (seq + 1) & 16'hFFFF;
      void'(env.push_burst(port, '{env.whole(id)}));
      env.push_idle(port, 4);
      flow_ids.push_back(id);
    end
  endfunction

  function automatic string burst_ports(int last_pair);
    if (last_pair == 0) return "port 0";
    return "leg 0 of every pair";
  endfunction

  // one abort for each open frame, and the flowing frames delivered
  task automatic judge_abort_burst(input string part, input int open_ids[$], input int flow_ids[$],
                                   input int cut_base, input bit one_port);
    int aborts;
    int stream;
    int lost;
    int cut;
    int cut_now;
    bit flow_seen[int];
    lost = 0;
    cut = 0;
    foreach (open_ids[n]) begin
      tb_frame f;
      f = env.frames[open_ids[n]];
      stream = port_stream(2 * f.pair, f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "open frame not ended by exactly one abort",
                  $sformatf("frame %0d (pair %0d index %0d), left open on stream %03h, ended %0d frames with abort, expected 1 (%s)",
                            f.id, f.pair, f.index, stream, aborts, part));
    end
    foreach (flow_ids[n]) begin
      tb_frame f;
      f = env.frames[flow_ids[n]];
      stream = port_stream(2 * f.pair, f.index);
      if (!flow_seen.exists(stream)) begin
        flow_seen[stream] = 1'b1;
        if (env.aborts_by_stream.exists(stream)) cut += env.aborts_by_stream[stream];
      end
      if (f.delivered != 1) lost++;
    end
    counter_delta(CNT_FIFO_FULL_ABORTS, cut_now);

    // Eight pairs ask for up to four aborts a cycle, and an abort that a packer cannot keep is counted,
    // so there the count is bounded by the open frames. One port's aborts and frames stay below one word
    // a cycle and must count nothing.
    if (one_port) begin
      trial_check(cut_now == cut_base, "FIFO_FULL_ABORTS counted with one port's traffic",
                  $sformatf("FIFO_FULL_ABORTS went up by %0d with traffic on port 0 alone (%s)", cut_now - cut_base, part));
    end else begin
      trial_check(cut_now - cut_base <= open_ids.size(), "FIFO_FULL_ABORTS above the open frames",
                  $sformatf("FIFO_FULL_ABORTS went up by %0d with %0d frames left open (%s)", cut_now - cut_base,
                            open_ids.size(), part));
    end
    $display("ure_tb: %s: %0d frames left open, %0d of %0d good frames lost, %0d ended with abort east, FIFO_FULL_ABORTS up by %0d",
             part, open_ids.size(), lost, flow_ids.size(), cut, cut_now - cut_base);
  endtask

  localparam int AGE_BURST_ROUNDS = 6;
  localparam int AGE_BURST_ONE_PORT = 4;

  task automatic test_age_abort_burst();
    int ticks[AGE_BURST_ROUNDS] = '{512, 640, 768, 576, 704, 544};
    int all_open[$];
    int all_flow[$];
    int cut_base;
    env.cfg_active_leg = 8'h00;
    env.cfg_age_tick = 24'd512;
    env.cfg_age_limit = 12'hF03;
    standard_config(8'h00);
    counter_snapshot();

    for (int round = 0; round < AGE_BURST_ROUNDS; round++) begin
      int open_ids[$];
      int flow_ids[$];
      int last_pair;
      int tick;
      tick = ticks[round];
      env.cfg_age_tick = 24'(tick);
      reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
      counter_delta(CNT_FIFO_FULL_ABORTS, cut_base);
      env.align_ports(0, 15, env.rand_range(20, tick));

      // pair 0 alone first, then leg 0 of every pair; six ticks of whole frames outlast the age limit
      last_pair = round < AGE_BURST_ONE_PORT ? 0 : 7;
      for (int pair = 0; pair <= last_pair; pair++) begin
        abort_burst_traffic(pair, 16 * round, 6 * tick, 0, open_ids, flow_ids);
      end
      drain();
      judge_abort_burst($sformatf("round %0d, tick %0d, %s", round, tick, burst_ports(last_pair)), open_ids, flow_ids,
                        cut_base, last_pair == 0);
      all_open = {all_open, open_ids};
      all_flow = {all_flow, flow_ids};
    end
    finish_traffic();
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, all_flow.size());
    expect_delta(CNT_FRAMES_ABORTED, all_open.size());
    expect_delta(CNT_AGE_EXPIRED, all_open.size());
    expect_quiet_counters('{CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // The pass visits a pair's entries two cycles apart from where it joins the walker, so the open frames sit
  // at index 64 and above to be reached after the whole frames have started.
  localparam int CLOSING_BURST_ROUNDS = 6;
  localparam int CLOSING_BURST_ONE_PORT = 4;

  task automatic test_closing_abort_burst();
    int all_open[$];
    int all_flow[$];
    int faults;
    int cut_base;
    faults = 0;
    env.cfg_active_leg = 8'h00;
    standard_config(8'h00);
    counter_snapshot();

    for (int round = 0; round < CLOSING_BURST_ROUNDS; round++) begin
      int open_ids[$];
      int flow_ids[$];
      int last_pair;
      counter_delta(CNT_FIFO_FULL_ABORTS, cut_base);
      env.align_ports(0, 15, 100);
      last_pair = round < CLOSING_BURST_ONE_PORT ? 0 : 7;
      for (int pair = 0; pair <= last_pair; pair++) begin
        abort_burst_traffic(pair, 64 + 16 * round, 1500, 3 + round % 3, open_ids, flow_ids);
        faults++;
      end
      drain();
      judge_abort_burst($sformatf("round %0d, %s", round, burst_ports(last_pair)), open_ids, flow_ids, cut_base,
                        last_pair == 0);
      all_open = {all_open, open_ids};
      all_flow = {all_flow, flow_ids};
    end
    finish_traffic();
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, all_flow.size());
    expect_delta(CNT_FRAMES_ABORTED, all_open.size());
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Both leg-0 ports of a partition leave A and B open between fragments and fault in the same cycle, so
  // that the next frames of A start on two entries of one engine a few cycles apart, each ahead of the
  // closing pass.
  localparam int SECOND_CLOSE_CASES = 6;
  localparam int SECOND_CLOSE_SPACING = 600;
  // cases far enough apart that each closing round ends before the next case's faults
  localparam int SECOND_CLOSE_SPACED = 900;

  task automatic test_second_closing_abort(input int spacing = SECOND_CLOSE_SPACING);
    int open_ids[$];
    int next_ids[$];
    int next_delay[$];
    int next_lag[$];
    bit next_second[$];
    bit used[int];
    int delivered[2];
    int lost[8][2];
    string by_gap;
    int faults;
    int stream;
    int aborts;
    faults = 0;
    env.cfg_active_leg = 8'h00;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF04;
    standard_config(8'h00);
    counter_snapshot();
    env.align_ports(0, 15, 20);

    for (int part = 0; part < 4; part++) begin
      int ports[2];
      int start;
      ports = '{4 * part, 4 * part + 2};
      start = env.port_queue[ports[0]].size() + env.rand_range(0, 300);
      for (int n = 0; n < SECOND_CLOSE_CASES; n++) begin
        int gap[2];
        int fault_at;
        int delay;
        int lag;
        int lead;
        gap = '{env.rand_range(5, 24), env.rand_range(5, 24)};
        fault_at = start + n * spacing + (gap[0] > gap[1] ? gap[0] : gap[1]) + 95;
        delay = env.rand_range(80, 180);
        lag = env.rand_range(0, 7);
        lead = env.rand_range(0, 1);

        for (int k = 0; k < 2; k++) begin
          int port;
          int pair;
          int open[2];
          int next[2];
          port = ports[k];
          pair = port / 2;

          // streams A and B
          for (int s = 0; s < 2; s++) begin
            int index;
            int seq;
            bit vlan;
            index = env.rand_range(0, 255);
            while (used.exists(pair * 256 + index)) index = env.rand_range(0, 255);
            used[pair * 256 + index] = 1'b1;
            seq = env.rand_range(0, 65535);
            vlan = env.rand_range(0, 1);
            open[s] = env.new_frame(pair, index, 120, 1'b1, vlan, seq);
            next[s] = env.new_frame(pair, index, 80, 1'b1, vlan, (seq + 1) & 16'hFFFF);
          end

          // two heads, the fault in the same cycle on both ports, then the next frames
          env.push_idle(port, fault_at - 95 - gap[k] - env.port_queue[port].size());
          void'(env.push_burst(port, '{piece(open[0], 0, 40, 1'b0)}));
          env.push_idle(port, gap[k]);
          void'(env.push_burst(port, '{piece(open[1], 0, 40, 1'b0)}));
          env.push_idle(port, 5);
          env.push_fault(port, env.rand_range(3, 60), env.rand_range(0, 1));
          faults++;
          env.push_idle(port, fault_at + delay + (k == lead ? 0 : lag) - env.port_queue[port].size());
          void'(env.push_burst(port, '{env.whole(next[0]), env.whole(next[1])}));

          for (int s = 0; s < 2; s++) begin
            open_ids.push_back(open[s]);
            next_ids.push_back(next[s]);
            next_delay.push_back(delay);
            next_lag.push_back(lag);
            next_second.push_back(k != lead);
          end
        end
      end
    end
    finish_traffic();

    // one abort for each open frame, and every next frame delivered
    delivered = '{0, 0};
    foreach (lost[gap, k]) lost[gap][k] = 0;
    foreach (open_ids[n]) begin
      tb_frame f;
      tb_frame next;
      string name;
      string place;
      f = env.frames[open_ids[n]];
      next = env.frames[next_ids[n]];
      name = n % 2 == 0 ? "A" : "B";
      stream = port_stream(2 * f.pair, f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "frame left open before a fault on both ports not ended by one abort",
                  $sformatf("stream %s (%03h) ended %0d frames with abort after frame %0d was left open at a fault, expected 1",
                            name, stream, aborts, f.id));
      if (next.delivered == 1) delivered[n % 2]++;
      else if (n % 2 == 0) lost[next_lag[n]][next_second[n]]++;
      place = next_second[n] ? "after" : "before";
      trial_check(next.delivered == 1, {"next frame of stream ", name, " after a fault on two ports of a partition not delivered"},
                  $sformatf("frame %0d (pair %0d index %0d seq %0d) of stream %s, whole on leg 0 %0d cycles after the fault and %0d %s the other port's, was not delivered",
                            next.id, next.pair, next.index, next.seq, name,
                            next_delay[n] + (next_second[n] ? next_lag[n] : 0), next_lag[n], place));
    end
    by_gap = "";
    for (int gap = 0; gap < 8; gap++) by_gap = {by_gap, $sformatf(" %0d:%0d/%0d", gap, lost[gap][0], lost[gap][1])};
    $display("ure_tb: %0d cases, next frames delivered: A %0d of %0d, B %0d of %0d",
             open_ids.size() / 4, delivered[0], next_ids.size() / 2, delivered[1], next_ids.size() / 2);
    $display("ure_tb: next frames of A lost by the ports' gap in cycles (gap:first port/second port):%s", by_gap);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, next_ids.size());
    expect_delta(CNT_FRAMES_ABORTED, open_ids.size());
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_quiet_counters('{CNT_TRUNCATED, CNT_AGE_EXPIRED, CNT_FCS_ERRORS, CNT_DUPLICATES, CNT_ROGUE,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Type-C, streams X, Z and Y on three indexes of each pair. On even pairs the heads of X7 (leg A) and Z7
  // (leg B) open jumps shortly before Y7's jump on leg A, so that both sets of kept marks are taken when Y7
  // opens. Odd pairs send the heads after Y's frames.
  localparam int THIRD_JUMP_WHOLE = 7;
  localparam int THIRD_JUMP_HEAD = 24;

  function automatic void idle_until(int port, int cycle);
    env.push_idle(port, cycle - env.port_queue[port].size());
  endfunction

  function automatic gem_piece_t jump_head(int id, int bit_index);
    gem_piece_t head;
    head = piece(id, 0, THIRD_JUMP_HEAD, 1'b0);
    head.corrupt_at = 16;
    head.corrupt_mask = 8'(1 << bit_index);
    return head;
  endfunction

  task automatic test_third_jump_abort();
    int holes[$];
    int hole_jump[$];
    int open_ids[$];
    int open_ports[$];
    int delivered[2];
    int tolerated;
    int stream;
    int aborts;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF0F;
    standard_config(8'hFF);
    counter_snapshot();
    env.align_ports(0, 15, 200);

    for (int pair = 0; pair < 8; pair++) begin
      int leg_a;
      int port_a;
      int port_b;
      int base;
      int lag;
      int bits[3];
      int seq[3];
      int x_ids[$];
      int z_ids[$];
      int y_ids[$];
      int x_jump;
      int z_jump;
      bit early;
      gem_piece_t x_pieces[$];
      gem_piece_t z_pieces[$];
      gem_piece_t y_first[$];
      gem_piece_t y_lossy[$];
      gem_piece_t y_rest[$];
      early = pair % 2 == 0;
      leg_a = (pair / 2) % 2;
      port_a = 2 * pair + leg_a;
      port_b = 2 * pair + 1 - leg_a;
      base = env.port_queue[port_a].size();
      lag = 55 + (5 * pair) % 16;
      bits = '{(pair + 3) % 7, (pair + 5) % 7, pair % 7};

      // X on leg A and Z on leg B, seven whole frames and then the head of a jump
      for (int s = 0; s < 3; s++) seq[s] = env.rand_range(0, 65535) & ~(1 << (8 + bits[s]));
      env.make_frames(pair, 120, THIRD_JUMP_WHOLE, 26, 1'b0, (seq[0] - THIRD_JUMP_WHOLE) & 16'hFFFF, x_ids);
      env.make_frames(pair, 121, THIRD_JUMP_WHOLE, 26, 1'b0, (seq[1] - THIRD_JUMP_WHOLE) & 16'hFFFF, z_ids);
      env.pieces_of(x_ids, 0, THIRD_JUMP_WHOLE - 1, x_pieces);
      env.pieces_of(z_ids, 0, THIRD_JUMP_WHOLE - 1, z_pieces);
      x_jump = env.new_frame(pair, 120, 120, 1'b1, 1'b0, seq[0]);
      z_jump = env.new_frame(pair, 121, 120, 1'b1, 1'b0, seq[1]);
      open_ids.push_back(x_jump);
      open_ports.push_back(port_a);
      open_ids.push_back(z_jump);
      open_ports.push_back(port_b);

      // Y, with Y5 lost on leg A and Y7 a jump with a bad FCS there
      env.make_frames(pair, 122, MARK_FRAMES, 26, 1'b0, (seq[2] - MARK_JUMP) & 16'hFFFF, y_ids);
      env.pieces_of(y_ids, 0, MARK_HOLE - 1, y_first);
      env.pieces_of(y_ids, MARK_HOLE + 1, MARK_FRAMES - 1, y_lossy);
      env.pieces_of(y_ids, MARK_HOLE, MARK_FRAMES - 1, y_rest);
      y_lossy[MARK_JUMP - MARK_HOLE - 1].corrupt_at = 16;
      y_lossy[MARK_JUMP - MARK_HOLE - 1].corrupt_mask = 8'(1 << bits[2]);

      // leg A: X0-X6, Y0-Y4, X7's head 35 cycles before Y6, then Y6-Y11
      void'(env.push_burst(port_a, x_pieces));
      idle_until(port_a, base + 220);
      void'(env.push_burst(port_a, y_first));
      if (early) begin
        idle_until(port_a, base + 405);
        void'(env.push_burst(port_a, '{jump_head(x_jump, bits[0])}));
      end
      idle_until(port_a, base + 440);
      void'(env.push_burst(port_a, y_lossy));

      // leg B: Z0-Z6, Y0-Y4 and Y5-Y11 lag cycles behind A, Z7's head 60 cycles before Y5
      void'(env.push_burst(port_b, z_pieces));
      idle_until(port_b, base + 220 + lag);
      void'(env.push_burst(port_b, y_first));
      if (early) begin
        idle_until(port_b, base + 380 + lag);
        void'(env.push_burst(port_b, '{jump_head(z_jump, bits[1])}));
      end
      idle_until(port_b, base + 440 + lag);
      void'(env.push_burst(port_b, y_rest));

      if (!early) begin
        idle_until(port_a, base + 800);
        void'(env.push_burst(port_a, '{jump_head(x_jump, bits[0])}));
        idle_until(port_b, base + 800);
        void'(env.push_burst(port_b, '{jump_head(z_jump, bits[1])}));
      end

      // B's Y5 fills the hole after Y6
      env.frames[y_ids[MARK_HOLE]].unordered = 1'b1;
      holes.push_back(y_ids[MARK_HOLE]);
      hole_jump.push_back(1 << (8 + bits[2]));
    end

    // the heads of X7 and Z7 end at the age limit
    while (!env.queues_empty()) @(posedge clk_line);
    wait_cycles(18 * int'(env.cfg_age_tick));
    finish_traffic();

    foreach (open_ids[n]) begin
      tb_frame f;
      f = env.frames[open_ids[n]];
      stream = port_stream(open_ports[n], f.index);
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      trial_check(aborts == 1, "open jump not ended by exactly one abort",
                  $sformatf("frame %0d (pair %0d index %0d), a jump left open on stream %03h, ended %0d frames with abort, expected 1",
                            f.id, f.pair, f.index, stream, aborts));
    end

    // B's Y5 on every pair
    delivered = '{0, 0};
    tolerated = env.open_frame_lost.size() + env.guard_lost.size();
    foreach (holes[n]) begin
      tb_frame f;
      bit early;
      f = env.frames[holes[n]];
      early = f.pair % 2 == 0;
      if (f.delivered == 1) delivered[early]++;
      trial_check(f.delivered == 1, "hole below R lost after a third jump of the pair was aborted",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), leg B's copy of a hole one below R decided after leg A's jump of %0d ended with abort, was not delivered (%s)",
                            f.id, f.pair, f.index, f.seq, hole_jump[n],
                            early ? "jumps of X and Z open in the pair" : "no other jump open"));
    end
    $display("ure_tb: B's Y5 delivered on %0d of %0d pairs with the jumps of X and Z open, on %0d of %0d pairs without; %0d frames lost under an open frame",
             delivered[1], holes.size() / 2, delivered[0], holes.size() / 2, tolerated);
    trial_summary();
    expect_delta(CNT_FRAMES_DELIVERED, holes.size() * (MARK_FRAMES + 2 * THIRD_JUMP_WHOLE) - tolerated);
    expect_delta(CNT_FRAMES_ABORTED, 3 * holes.size());
    expect_delta(CNT_FCS_ERRORS, holes.size());
    expect_delta(CNT_AGE_EXPIRED, open_ids.size());
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS});
  endtask

  // Type-C, stream Y and streams X1 to Xn of each pair, n = 9 on even pairs and 6 on odd ones. Leg A loses Y5
  // and sends the head of Y7 with a flipped sequence bit, a jump with a hole that ends with abort 500 cycles
  // later. Meanwhile leg B sends Y5's 12-byte head, which goes east undecided, and a flipped frame of each Xi,
  // n more jumps with holes. Y5's sequence comes after Y7's abort and must be new.
  localparam int NINTH_JUMP_LENGTH = 120;
  localparam int NINTH_HOLE_HEAD = 12;

  task automatic test_ninth_jump_abort();
    int holes[$];
    int jumps[$];
    int ports[$];
    int delivered[2];
    int pairs[2];
    int x_total;
    int tolerated;
    env.cfg_age_tick = 24'd2048;
    env.cfg_age_limit = 12'hF0F;
    standard_config(8'hFF);
    counter_snapshot();
    env.align_ports(0, 15, 200);
    x_total = 0;

    for (int pair = 0; pair < 8; pair++) begin
      int count;
      int leg_a;
      int port_a;
      int port_b;
      int base;
      int lag;
      int y_bit;
      int y_seq;
      int y_ids[$];
      gem_piece_t x_whole[$];
      gem_piece_t x_jumps[$];
      gem_piece_t y_first[$];
      gem_piece_t y_tail[$];
      gem_piece_t pieces[$];
      count = pair % 2 == 0 ? 9 : 6;
      leg_a = (pair / 2) % 2;
      port_a = 2 * pair + leg_a;
      port_b = 2 * pair + 1 - leg_a;
      base = env.port_queue[port_a].size();
      lag = 55 + (5 * pair) % 16;
      y_bit = pair % 7;

      // X1 to Xn, two whole frames and a flipped third each
      for (int x = 0; x < count; x++) begin
        int bit_index;
        int seq;
        int ids[$];
        bit_index = (pair + x + 1) % 7;
        seq = env.rand_range(0, 65535) & ~(1 << (8 + bit_index));
        env.make_frames(pair, 141 + x, 3, 26, 1'b0, (seq - 2) & 16'hFFFF, ids);
        x_whole.push_back(env.whole(ids[0]));
        x_whole.push_back(env.whole(ids[1]));
        x_jumps.push_back(env.whole(ids[2]));
        x_jumps[x].corrupt_at = 16;
        x_jumps[x].corrupt_mask = 8'(1 << bit_index);
      end
      x_total += count;

      // Y0 to Y11, with Y7 the 120-byte jump
      y_seq = env.rand_range(0, 65535) & ~(1 << (8 + y_bit));
      for (int n = 0; n < MARK_FRAMES; n++) begin
        y_ids.push_back(env.new_frame(pair, 140, n == MARK_JUMP ? NINTH_JUMP_LENGTH : 26, 1'b1, 1'b0,
                                      (y_seq - MARK_JUMP + n) & 16'hFFFF));
      end
      env.pieces_of(y_ids, 0, MARK_HOLE - 1, y_first);
      env.pieces_of(y_ids, MARK_JUMP + 1, MARK_FRAMES - 1, y_tail);

      // leg B: the whole frames of X first
      void'(env.push_burst(port_b, x_whole));

      // leg A: Y0-Y4, Y6 and Y7's head, Y7's rest 500 cycles after Y6, then Y8-Y11
      idle_until(port_a, base + 600);
      void'(env.push_burst(port_a, y_first));
      idle_until(port_a, base + 800);
      void'(env.push_burst(port_a, '{env.whole(y_ids[MARK_HOLE + 1]), jump_head(y_ids[MARK_JUMP], y_bit)}));
      idle_until(port_a, base + 1300);
      pieces = '{piece(y_ids[MARK_JUMP], THIRD_JUMP_HEAD, NINTH_JUMP_LENGTH - THIRD_JUMP_HEAD, 1'b1)};
      foreach (y_tail[n]) pieces.push_back(y_tail[n]);
      void'(env.push_burst(port_a, pieces));

      // leg B: Y0-Y4 lag cycles behind, Y5's head, the X jumps, then Y5's rest 251 cycles after Y7's rest starts
      idle_until(port_b, base + 600 + lag);
      void'(env.push_burst(port_b, y_first));
      idle_until(port_b, base + 800 + lag);
      void'(env.push_burst(port_b, '{piece(y_ids[MARK_HOLE], 0, NINTH_HOLE_HEAD, 1'b0)}));
      env.push_idle(port_b, 20);
      void'(env.push_burst(port_b, x_jumps));
      idle_until(port_b, base + 1300 + 251);
      pieces = '{piece(y_ids[MARK_HOLE], NINTH_HOLE_HEAD, 26 - NINTH_HOLE_HEAD, 1'b1)};
      for (int n = MARK_HOLE + 1; n < MARK_FRAMES; n++) pieces.push_back(env.whole(y_ids[n]));
      void'(env.push_burst(port_b, pieces));

      // Y5 and Y7 come from B after A's Y8-Y11
      env.frames[y_ids[MARK_HOLE]].unordered = 1'b1;
      env.frames[y_ids[MARK_JUMP]].unordered = 1'b1;
      holes.push_back(y_ids[MARK_HOLE]);
      jumps.push_back(count);
      ports.push_back(port_b);
    end
    finish_traffic();

    // B's Y5 on every pair
    delivered = '{0, 0};
    pairs = '{0, 0};
    tolerated = env.open_frame_lost.size() + env.guard_lost.size();
    foreach (holes[n]) begin
      tb_frame f;
      bit nine;
      f = env.frames[holes[n]];
      nine = jumps[n] == 9;
      pairs[nine]++;
      if (f.delivered == 1) delivered[nine]++;
      $display("ure_tb: pair %0d, leg B port %0d, %0d X jumps: B's Y5 (frame %0d, seq %0d) %s", f.pair, ports[n], jumps[n],
               f.id, f.seq, east_outcome(f, port_stream(ports[n], f.index)));
      env.check(f.delivered == 1,
                $sformatf("frame %0d (pair %0d index %0d seq %0d), leg B's copy of a hole one below R whose sequence came after leg A's jump ended with abort, was not delivered (%0d more jumps opened in the pair while that jump was open)",
                          f.id, f.pair, f.index, f.seq, jumps[n]));
    end
    $display("ure_tb: B's Y5 delivered on %0d of %0d pairs with nine X jumps, on %0d of %0d pairs with six; %0d frames lost under an open frame",
             delivered[1], pairs[1], delivered[0], pairs[0], tolerated);
    expect_delta(CNT_FRAMES_DELIVERED, holes.size() * MARK_FRAMES + 2 * x_total - tolerated);
    expect_delta(CNT_FRAMES_ABORTED, holes.size() + x_total);
    expect_delta(CNT_FCS_ERRORS, holes.size() + x_total);
    expect_quiet_counters('{CNT_ROGUE, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_FIFO_FULL_ABORTS, CNT_AGE_EXPIRED});
  endtask

  // GEM frames cut after their header and before their first payload byte, on every pair in Type-B with the
  // active leg alone, which has no holds, so that nothing but the cut may hold back the stream's next frame
  localparam int CUT_AT_BURST_END = 0;
  localparam int CUT_AT_BURST_START = 1;
  localparam int CUT_BY_FAULT = 2;
  localparam int HEADER_CUT_ROUNDS = 12;

  task automatic test_cut_after_header();
    int only_mode;
    int port;
    int key;
    int stream;
    int seen;
    int seq[int];
    int cut_aborts[int];
    int next_ids[$];
    int next_mode[$];
    int cases[3];
    int delivered[3];
    int faults;
    string names[3] = '{"a burst end", "a burst start", "a fault"};
    only_mode = -1;
    if ($value$plusargs("cut_mode=%d", only_mode)) begin
    end
    foreach (cases[m]) begin
      cases[m] = 0;
      delivered[m] = 0;
    end
    faults = 0;
    env.cfg_active_leg = 8'hAA;
    standard_config(8'h00);
    counter_snapshot();

    for (int pair = 0; pair < 8; pair++) begin
      port = 2 * pair + env.cfg_active_leg[pair];
      env.push_idle(port, env.rand_range(0, 40));
      for (int round = 0; round < HEADER_CUT_ROUNDS; round++) begin
        gem_piece_t pieces[$];
        int mode;
        int index;
        int length;
        int idle_headers;
        int cut_id;
        int next_id;
        mode = only_mode >= 0 ? only_mode : (round + pair) % 3;
        index = 40 + round % 4;
        key = pair * 256 + index;
        if (!seq.exists(key)) seq[key] = env.rand_range(0, 65535);
        length = env.rand_range(100, 140);
        cut_id = env.new_frame(pair, index, length, 1'b1, env.rand_range(0, 1), seq[key]);
        next_id = env.new_frame(pair, index, env.rand_range(64, 120), 1'b1, env.rand_range(0, 1), (seq[key] + 1) & 16'hFFFF);
        seq[key] = (seq[key] + 2) & 16'hFFFF;
        stream = (pair << 9) | (env.cfg_active_leg[pair] << 8) | index;
        cut_aborts[stream] = cut_aborts.exists(stream) ? cut_aborts[stream] + 1 : 1;

        void'(env.push_burst(port, '{piece(cut_id, 0, 40, 1'b0)}));
        env.push_idle(port, 10);

        // idle headers ahead of the cut one move its last byte through the lanes
        idle_headers = env.rand_range(0, 3);
        for (int n = 0; n < idle_headers; n++) pieces.push_back(idle_piece());
        pieces.push_back(piece(cut_id, 40, 30, 1'b0));
        void'(env.push_burst(port, pieces, 5 * idle_headers + 5, mode == CUT_AT_BURST_END));
        case (mode)
          CUT_AT_BURST_END: begin
            env.push_idle(port, env.rand_range(1, 12));
            void'(env.push_burst(port, '{piece(cut_id, 70, length - 70, 1'b1)}));
          end
          CUT_AT_BURST_START: begin
            env.push_idle(port, env.rand_range(0, 3));
            void'(env.push_burst(port, '{piece(cut_id, 70, length - 70, 1'b1)}));
          end
          default: begin
            env.push_idle(port, env.rand_range(0, 3));
            env.push_fault(port, env.rand_range(1, 6), env.rand_range(0, 1));
            env.push_idle(port, env.rand_range(2, 5));
            faults++;
          end
        endcase
        cases[mode]++;

        env.push_idle(port, env.rand_range(2, 8));
        void'(env.push_burst(port, '{env.whole(next_id)}));
        next_ids.push_back(next_id);
        next_mode.push_back(mode);
        env.push_idle(port, env.rand_range(5, 30));
      end
    end
    finish_traffic();

    // the next frame of every cut one delivered, and each cut frame ended with one abort
    foreach (next_ids[n]) begin
      tb_frame f;
      f = env.frames[next_ids[n]];
      if (f.delivered == 1) delivered[next_mode[n]]++;
      else env.fail($sformatf("frame %0d (pair %0d index %0d seq %0d) after a cut after the header by %s was not delivered",
                              f.id, f.pair, f.index, f.seq, names[next_mode[n]]));
    end
    foreach (cut_aborts[s]) begin
      seen = env.aborts_by_stream.exists(s) ? env.aborts_by_stream[s] : 0;
      env.check(seen == cut_aborts[s], $sformatf("stream %03h ended %0d frames with abort, expected %0d for its cut frames", s, seen, cut_aborts[s]));
    end
    for (int m = 0; m < 3; m++) begin
      if (only_mode >= 0 && m != only_mode) continue;
      $display("ure_tb: %0d cuts after the header by %s, %0d of %0d next frames delivered", cases[m], names[m], delivered[m], cases[m]);
      env.check(cases[m] > 0, $sformatf("no cut after the header by %s was reached", names[m]));
    end
    expect_delta(CNT_TRUNCATED, cases[0] + cases[1] + cases[2]);
    expect_delta(CNT_LEG_FAULTS, faults);
    expect_delta(CNT_FRAMES_DELIVERED, cases[0] + cases[1] + cases[2]);
    expect_delta(CNT_FRAMES_ABORTED, cases[0] + cases[1] + cases[2]);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_AGE_EXPIRED, CNT_DUPLICATES, CNT_ROGUE, CNT_FIFO_FULL_ABORTS,
                            CNT_INGRESS_OVERFLOW});
  endtask

  // Type-B pairs with automatic switching whose active leg 0 has a LOS or LOF that rose while its port
  // was disabled: from power-up, through both resets, and across a disable of the port
  localparam int DISABLED_FAULT_CYCLES = 40000;
  localparam int DISABLED_FRAMES = 8;

  // leg 0 of every pair in loss of signal from power-up until the run ends it
  initial begin
    string name;
    #1;
    if ($value$plusargs("test=%s", name) && name == "fault_while_disabled") begin
      for (int pair = 0; pair < 8; pair++) env.push_fault(2 * pair, DISABLED_FAULT_CYCLES, 1'b0);
    end
  end

  task automatic switch_to_leg1(input string part, input int index_base, input int least_switches, input int most_switches);
    logic [31:0] value;
    int ids[$];
    int delivered[8];
    int switches;
    wait_cycles(2000);

    // frames made from here on may be carried by leg 1 alone
    env.cfg_active_leg = 8'hFF;
    for (int pair = 0; pair < 8; pair++) begin
      for (int n = 0; n < DISABLED_FRAMES; n++) begin
        int id;
        id = env.new_frame(pair, index_base + n, env.rand_range(64, 200), 1'b1, n[0], env.rand_range(0, 65535));
        void'(env.push_burst(2 * pair + 1, '{env.whole(id)}));
        env.push_idle(2 * pair + 1, env.rand_range(20, 60));
        ids.push_back(id);
      end
    end
    for (int pair = 0; pair < 8; pair++) while (env.port_queue[2 * pair + 1].size() > 0) @(posedge clk_line);
    wait_cycles(400);

    reg_read(REG_ACTIVE_LEG, value);
    env.check(value[7:0] === 8'hFF, $sformatf("%s: ACTIVE_LEG reads %02h with leg 0 of every pair in LOS or LOF and leg 1 clear, expected ff",
                                              part, value[7:0]));
    counter_delta(CNT_TYPEB_SWITCHES, switches);
    env.check(switches >= least_switches && switches <= most_switches,
              $sformatf("%s: TYPEB_SWITCHES went up by %0d, expected %0d to %0d", part, switches, least_switches, most_switches));
    foreach (delivered[pair]) delivered[pair] = 0;
    foreach (ids[n]) if (env.frames[ids[n]].delivered > 0) delivered[env.frames[ids[n]].pair]++;
    $display("ure_tb: %s: ACTIVE_LEG %02h, %0d switches, leg 1 frames delivered by pair %0d %0d %0d %0d %0d %0d %0d %0d of %0d each",
             part, value[7:0], switches, delivered[0], delivered[1], delivered[2], delivered[3], delivered[4], delivered[5],
             delivered[6], delivered[7], DISABLED_FRAMES);
    env.check_all_delivered();

    // end the faults
    for (int pair = 0; pair < 8; pair++) env.port_queue[2 * pair].delete();
    finish_traffic();
  endtask

  task automatic program_switching();
    env.cfg_port_enable = 16'hFFFF;
    env.cfg_pair_mode = 16'hFF00;
    env.cfg_active_leg = 8'h00;
    for (int port = 0; port < 16; port++) env.cfg_window_base[port] = 12'(12'h100 + 16 * port);
    counter_snapshot();
    program_config();
  endtask

  task automatic test_fault_while_disabled();
    // a pair in fault from power-up switches once switching is on, and again if ACTIVE_LEG is then
    // written back to 0 while the fault lasts
    program_switching();
    switch_to_leg1("LOS from power-up", 20, 8, 16);

    // leg 0 ports disabled, the fault rises 50 cycles later and the ports are enabled 50 cycles after that
    restart_line("the fault across a port disable");
    program_switching();
    reg_write(REG_PORT_ENABLE, 32'h0000_AAAA);
    env.cfg_port_enable = 16'hAAAA;
    for (int pair = 0; pair < 8; pair++) begin
      env.push_idle(2 * pair, 50);
      env.push_fault(2 * pair, DISABLED_FAULT_CYCLES, pair[0]);
    end
    wait_cycles(100);
    reg_write(REG_PORT_ENABLE, 32'h0000_FFFF);
    env.cfg_port_enable = 16'hFFFF;
    switch_to_leg1("LOS or LOF across a disable", 40, 8, 8);
  endtask

  // An ONU restarts its numbering at 0 on both legs, each copy in two GEM frames split at a random byte, so
  // that about a quarter of the first fragments end before the R-TAG sequence
  localparam int RESTART_SPLIT_MAX = 60;

  task automatic test_restart_fragmented();
    int ids[$];
    int restart_ids[8][$];
    gem_piece_t pieces[$];
    int timeout;
    int index;
    int lag;
    int seq;
    int id;
    int judged;
    int delivered;
    int early_ends;
    int rogue;
    longint threshold;
    env.cfg_age_tick = 24'd1024;
    standard_config(8'hFF);
    counter_snapshot();
    judged = 0;
    delivered = 0;
    early_ends = 0;
    for (int round = 0; round < 3; round++) begin
      timeout = 2 + round;
      index = 50 + round;
      env.cfg_age_limit = {timeout[3:0], 8'h0F};
      reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});

      // the stream up to 20,000
      for (int pair = 0; pair < 8; pair++) begin
        lag = env.rand_range(20, 60);
        env.make_frames(pair, index, 4, 80, 1'b0, 19997, ids);
        env.pieces_of(ids, 0, 3, pieces);
        void'(env.push_burst(2 * pair, pieces));
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair + 1, pieces));
      end
      env.align_ports(0, 15, 60);

      // the restart, each copy split on its own
      for (int pair = 0; pair < 8; pair++) begin
        lag = env.rand_range(20, 60);
        env.push_idle(2 * pair + 1, lag);
        restart_ids[pair].delete();
        seq = 0;
        while (env.port_queue[2 * pair].size() < 12000 + 200) begin
          int length;
          int gap;
          length = env.rand_range(64, 103);
          id = env.new_frame(pair, index, length, 1'b1, 1'b0, seq);
          restart_ids[pair].push_back(id);
          gap = env.rand_range(150, 250);
          for (int leg = 0; leg < 2; leg++) begin
            int split;
            split = env.rand_range(4, RESTART_SPLIT_MAX);
            if (split <= env.frames[id].seq_offset()) early_ends++;
            void'(env.push_burst(2 * pair + leg, '{piece(id, 0, split, 1'b0), piece(id, split, length - split, 1'b1)}));
            env.push_idle(2 * pair + leg, gap);
          end
          seq++;
        end
      end
      drain();

      // frames before the timeout, two ticks and 1,500 cycles may be lost
      for (int pair = 0; pair < 8; pair++) begin
        threshold = env.frames[restart_ids[pair][0]].first_cycle[0] + (timeout + 2) * 1024 + 1500;
        foreach (restart_ids[pair][n]) begin
          tb_frame f;
          f = env.frames[restart_ids[pair][n]];
          if (f.first_cycle[0] < threshold) begin
            f.relaxed = 1'b1;
          end else begin
            judged++;
            if (f.delivered > 0) delivered++;
          end
        end
      end
    end
    counter_delta(CNT_ROGUE, rogue);
    $display("ure_tb: %0d first fragments ended before the sequence, %0d of %0d frames after the timeout and two ticks delivered, ROGUE went up by %0d",
             early_ends, delivered, judged, rogue);
    env.check(delivered == judged, $sformatf("%0d of %0d restarted frames sent after the timeout and two ticks delivered, expected all",
                                             delivered, judged));
    finish_traffic();
    env.check(judged > 0 && rogue > 0 && early_ends > 0,
              "no restarted frame was rogue, none came after the timeout or no first fragment ended before the sequence");
  endtask

  // A fabric reset alone while the line domain runs, with the address phase of a write of IRQ_ENABLE or a
  // read of ID taken at an edge of the reset by a master on the shared bus. Either the transfer waits and
  // is carried out after the reset, or it ends with ERROR and no effect.
  task automatic test_fabric_reset_transfer();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] written;
    bit error;
    bit write;
    int waits;
    int length;
    int start;
    int trials;
    int outcomes[3];
    real offset;
    string access;
    bus_shared = 1'b1;
    foreach (outcomes[i]) outcomes[i] = 0;
    bus_write(REG_PAIR_MODE, 32'h0000_A55A);

    // every edge of resets of 4 to 8 edges, a write and a read at each
    trials = 0;
    for (int trial = 0; trial < 120; trial++) begin
      length = 4 + trial / 24;
      start = (trial % 24) / 2;
      write = trial % 2;
      if (start >= length) continue;
      trials++;
      offset = release_offset(trial);
      current = 32'd0;
      written = 32'd0;
      if (write) begin
        bus_read(REG_IRQ_ENABLE, current);
        written = (current ^ (32'(trial) * 32'h0B + 32'h15)) & 32'h1F;
        if (written == (current & 32'h1F)) written = ~current & 32'h1F;
      end
      repeat (env.rand_range(2, 6)) @(posedge clk_fabric);

      fork
        begin
          @(posedge clk_fabric);
          #1.3;
          rst_fabric_n = 1'b0;
          repeat (length) @(posedge clk_fabric);
          #(offset);
          rst_fabric_n = 1'b1;
        end
        begin
          @(posedge clk_fabric);
          #1.5;
          repeat (start) @(posedge clk_fabric);
          if (start > 0) #1;
          bus_access(write, write ? REG_IRQ_ENABLE : REG_ID, written, value, error, waits);
        end
      join
      access = write ? $sformatf("write of %02h to IRQ_ENABLE", written) : "read of ID";
      repeat (4) @(posedge clk_fabric);
      #1;

      if (error) begin
        outcomes[1]++;
        if (write) begin
          bus_read(REG_IRQ_ENABLE, value);
          trial_check((value & 32'h1F) === (current & 32'h1F), "ERROR write took effect",
                      $sformatf("%s with its address phase at edge %0d of a %0d-edge fabric reset ended with ERROR, but IRQ_ENABLE reads %02h, not the old %02h",
                                access, start + 1, length, value & 32'h1F, current & 32'h1F));
        end
      end else if (write) begin
        bus_read(REG_IRQ_ENABLE, value);
        if ((value & 32'h1F) === written) outcomes[0]++;
        else outcomes[2]++;
        trial_check((value & 32'h1F) === written, "OKAY write lost",
                    $sformatf("%s with its address phase at edge %0d of a %0d-edge fabric reset ended with OKAY after %0d wait states, but IRQ_ENABLE reads %02h",
                              access, start + 1, length, waits, value & 32'h1F));
      end else begin
        if (value === ID_VALUE) outcomes[0]++;
        else outcomes[2]++;
        trial_check(value === ID_VALUE, "OKAY read of ID wrong",
                    $sformatf("%s with its address phase at edge %0d of a %0d-edge fabric reset ended with OKAY after %0d wait states and returned %08h, expected %08h",
                              access, start + 1, length, waits, value, ID_VALUE));
      end
    end
    bus_read(REG_PAIR_MODE, value);
    env.check((value & 32'hFFFF) === 32'hA55A, $sformatf("PAIR_MODE reads %04h after the fabric resets, written a55a", value & 32'hFFFF));
    $display("ure_tb: %0d transfers started in a fabric reset: %0d carried out after it, %0d ended with ERROR, %0d ended with OKAY and no effect",
             trials, outcomes[0], outcomes[1], outcomes[2]);
    env.check(trials == 60, $sformatf("%0d transfers started in a fabric reset, expected 60", trials));
    trial_summary();
  endtask

  // Frames left open on the first pair of every engine, while the engine's other pair has a short LOS or
  // LOF on leg 0 about once a tick, so that closing rounds hold up the ageing passes
  localparam int CLOSING_ROUNDS = 10;
  localparam int CLOSING_OPEN_FRAMES = 12;

  task automatic test_age_closing_rounds();
    int ticks[CLOSING_ROUNDS] = '{512, 640, 768, 600, 700, 530, 760, 690, 580, 730};
    int limits[CLOSING_ROUNDS] = '{4, 3, 5, 4, 3, 4, 5, 4, 3, 5};
    int open_ids[$];
    int tick;
    int limit;
    int faults;
    int aborts;
    int stream;
    int leg;
    longint ended;
    longint span;
    real shortest;
    env.cfg_age_tick = 24'd512;
    standard_config(8'hFF);
    counter_snapshot();
    faults = env.leg_fault_edges;
    shortest = 100.0;
    for (int round = 0; round < CLOSING_ROUNDS; round++) begin
      int round_open[$];
      tick = ticks[round];
      limit = limits[round];
      env.cfg_age_tick = 24'(tick);
      env.cfg_age_limit = {4'hF, 4'h0, limit[3:0]};
      reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
      reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});
      env.align_ports(0, 15, 20);

      for (int engine = 0; engine < 4; engine++) begin
        int open_pair;
        int fault_port;
        open_pair = 2 * engine;
        fault_port = 2 * (open_pair + 1);

        // open frames at random phases of the tick, alternating legs
        for (int n = 0; n < CLOSING_OPEN_FRAMES; n++) begin
          int port;
          int id;
          port = 2 * open_pair + n % 2;
          env.push_idle(port, env.rand_range(tick / 8, tick / 2));
          id = env.new_frame(open_pair, CLOSING_OPEN_FRAMES * round + n, 300, 1'b1, n[1], env.rand_range(0, 65535));
          env.frames[id].relaxed = 1'b1;
          void'(env.push_burst(port, '{piece(id, 0, env.rand_range(40, 60), 1'b0)}));
          open_ids.push_back(id);
          round_open.push_back(id);
        end

        // faults over the frames' whole age
        while (env.port_queue[fault_port].size() < (limit + 4) * tick) begin
          env.push_idle(fault_port, env.rand_range(tick * 3 / 4, tick * 5 / 4));
          env.push_fault(fault_port, env.rand_range(3, 6), env.rand_range(0, 1));
        end
      end
      while (!env.queues_empty()) @(posedge clk_line);
      wait_cycles((limit + 2) * tick + 1000);
      drain();

      foreach (round_open[n]) begin
        tb_frame f;
        f = env.frames[round_open[n]];
        leg = f.first_cycle[0] >= 0 ? 0 : 1;
        stream = (f.pair << 9) | (leg << 8) | f.index;
        aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
        trial_check(aborts == 1, "open frame not ended by exactly one abort",
                    $sformatf("frame %0d, open on stream %03h since its sequence at cycle %0d, ended %0d frames with abort (tick %0d, limit %0d)",
                              f.id, stream, f.seq_cycle[leg], aborts, tick, limit));
        if (aborts != 1) continue;
        ended = env.last_abort_cycle[stream];
        span = ended - f.seq_cycle[leg];
        if (real'(span) / tick < shortest) shortest = real'(span) / tick;
        trial_check(span >= longint'(limit) * tick, "frame ended before AGE_LIMIT ticks beside closing rounds",
                    $sformatf("frame %0d on stream %03h ended with abort at cycle %0d, %0d cycles (%0.2f ticks of %0d) after its sequence, below the limit of %0d ticks",
                              f.id, stream, ended, span, real'(span) / tick, tick, limit));
      end
    end
    finish_traffic();
    expect_delta(CNT_AGE_EXPIRED, open_ids.size());
    expect_delta(CNT_LEG_FAULTS, env.leg_fault_edges - faults);
    $display("ure_tb: %0d frames left open beside %0d faults of the other pair, the earliest abort %0.2f ticks after its sequence",
             open_ids.size(), env.leg_fault_edges - faults, shortest);
    trial_summary();
  endtask

  // The window move of the integration notes: with frames left open on the active leg of every Type-B pair,
  // the port is disabled, its open frames end at the disable or at the age limit, WINDOW_BASE moves and the
  // port is enabled again. Two whole frames then follow on every index that had an open frame.
  localparam int WINDOW_MOVES = 3;
  localparam int WINDOW_FIRST_INDEX = 10;
  localparam int WINDOW_INDEXES = 6;

  task automatic test_window_move();
    int port;
    int key;
    int id;
    int stream;
    int seen;
    int expired;
    int expired_before;
    int fcs_errors;
    int seq[int];
    int open_count;
    int after_ids[$];
    bit after_first[$];
    int delivered[2];
    int sent[2];
    logic [15:0] active_ports;
    env.cfg_active_leg = 8'hAA;
    // five ticks, so that the first open frame of a pair outlives the 1,600 cycles that its pair takes to open the rest
    env.cfg_age_tick = 24'd512;
    env.cfg_age_limit = 12'hF05;
    standard_config(8'h00);
    counter_snapshot();
    active_ports = '0;
    for (int pair = 0; pair < 8; pair++) active_ports[2 * pair + env.cfg_active_leg[pair]] = 1'b1;
    foreach (delivered[n]) begin
      delivered[n] = 0;
      sent[n] = 0;
    end
    open_count = 0;

    // a delivered frame first, so that every stream's history is valid
    for (int pair = 0; pair < 8; pair++) begin
      port = 2 * pair + env.cfg_active_leg[pair];
      for (int index = WINDOW_FIRST_INDEX; index < WINDOW_FIRST_INDEX + WINDOW_INDEXES; index++) begin
        key = pair * 256 + index;
        seq[key] = env.rand_range(0, 65535);
        id = env.new_frame(pair, index, 100, 1'b1, env.rand_range(0, 1), seq[key]);
        seq[key] = (seq[key] + 1) & 16'hFFFF;
        void'(env.push_burst(port, '{env.whole(id)}));
        env.push_idle(port, env.rand_range(2, 6));
      end
    end
    drain(100);

    for (int round = 0; round < WINDOW_MOVES; round++) begin
      // first GEM frames of frames that never end
      for (int pair = 0; pair < 8; pair++) begin
        port = 2 * pair + env.cfg_active_leg[pair];
        for (int index = WINDOW_FIRST_INDEX; index < WINDOW_FIRST_INDEX + WINDOW_INDEXES; index++) begin
          key = pair * 256 + index;
          id = env.new_frame(pair, index, 100, 1'b1, env.rand_range(0, 1), seq[key]);
          seq[key] = (seq[key] + 1) & 16'hFFFF;
          void'(env.push_burst(port, '{piece(id, 0, env.rand_range(24, 60), 1'b0)}));
          // spaced so that the packer has sent each head before the next one comes
          env.push_idle(port, env.rand_range(120, 200));
        end
      end
      while (!env.queues_empty()) @(posedge clk_line);
      wait_cycles(100);

      // disable with the frames open east, wait out the age limit
      for (int pair = 0; pair < 8; pair++) begin
        for (int index = WINDOW_FIRST_INDEX; index < WINDOW_FIRST_INDEX + WINDOW_INDEXES; index++) begin
          stream = (pair << 9) | (env.cfg_active_leg[pair] << 8) | index;
          if (env.east_open.exists(stream)) open_count++;
          else env.fail($sformatf("round %0d: stream %03h has no frame open east before its port is disabled", round, stream));
        end
      end
      counter_delta(CNT_AGE_EXPIRED, expired_before);
      env.cfg_port_enable = env.cfg_port_enable & ~active_ports;
      reg_write(REG_PORT_ENABLE, {16'd0, env.cfg_port_enable});
      wait_cycles(int'(env.cfg_age_tick) * (env.cfg_age_limit[3:0] + 2) + 1024);
      counter_delta(CNT_AGE_EXPIRED, expired);
      $display("ure_tb: window move %0d: AGE_EXPIRED went up by %0d with the ports disabled", round, expired - expired_before);
      for (int pair = 0; pair < 8; pair++) begin
        for (int index = WINDOW_FIRST_INDEX; index < WINDOW_FIRST_INDEX + WINDOW_INDEXES; index++) begin
          stream = (pair << 9) | (env.cfg_active_leg[pair] << 8) | index;
          seen = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
          env.check(seen == round + 1, $sformatf("round %0d: stream %03h ended %0d frames with abort before the window move, expected %0d",
                                                 round, stream, seen, round + 1));
        end
      end

      // move the window, enable again, two whole frames on each index
      for (int pair = 0; pair < 8; pair++) begin
        port = 2 * pair + env.cfg_active_leg[pair];
        env.cfg_window_base[port] = 12'(12'h800 + 256 * round + 16 * port + env.rand_range(0, 15));
        reg_write(REG_WINDOW_BASE + 12'(4 * port), {20'd0, env.cfg_window_base[port]});
      end
      env.cfg_port_enable = env.cfg_port_enable | active_ports;
      reg_write(REG_PORT_ENABLE, {16'd0, env.cfg_port_enable});
      for (int pair = 0; pair < 8; pair++) begin
        port = 2 * pair + env.cfg_active_leg[pair];
        for (int index = WINDOW_FIRST_INDEX; index < WINDOW_FIRST_INDEX + WINDOW_INDEXES; index++) begin
          key = pair * 256 + index;
          for (int n = 0; n < 2; n++) begin
            id = env.new_frame(pair, index, env.rand_range(64, 160), 1'b1, env.rand_range(0, 1), seq[key]);
            seq[key] = (seq[key] + 1) & 16'hFFFF;
            void'(env.push_burst(port, '{env.whole(id)}));
            env.push_idle(port, env.rand_range(2, 6));
            after_ids.push_back(id);
            after_first.push_back(n == 0);
          end
        end
      end
      drain(200);
    end
    finish_traffic();

    foreach (after_ids[n]) begin
      tb_frame f;
      string which;
      f = env.frames[after_ids[n]];
      which = after_first[n] ? "first" : "second";
      sent[after_first[n] ? 0 : 1]++;
      if (f.delivered == 1) delivered[after_first[n] ? 0 : 1]++;
      else env.fail($sformatf("frame %0d (pair %0d index %0d seq %0d), the %s after the window move on its index, was not delivered",
                              f.id, f.pair, f.index, f.seq, which));
    end
    counter_delta(CNT_FCS_ERRORS, fcs_errors);
    $display("ure_tb: %0d frames open east when their port was disabled, %0d of %0d first and %0d of %0d second frames after the move delivered, FCS_ERRORS %0d",
             open_count, delivered[0], sent[0], delivered[1], sent[1], fcs_errors);
    env.check(open_count > 0, "no frame was open when its port was disabled");
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_DUPLICATES, CNT_ROGUE, CNT_WINDOW_MISS,
                            CNT_FIFO_FULL_ABORTS, CNT_INGRESS_OVERFLOW});
  endtask

  // Overload of the packers and engines. Each run counts how often its case came and fails when it did not.
  // Frames may be cut under overload, so they are relaxed, and the cuts are bounded by FIFO_FULL_ABORTS.
  localparam int OPEN_FRAMES_PER_PORT = 70;
  localparam int OPEN_HEAD = 30;
  localparam int OPEN_EAST_LIMIT = 1024;

  bit open_east_watch;
  int open_east_peak;
  int open_east_at[longint];

  always @(posedge clk_line) begin
    if (open_east_watch) begin
      open_east_at[env.line_cycle] = env.east_open.size();
      if (env.east_open.size() > open_east_peak) open_east_peak = env.east_open.size();
    end
  end

  // frames of one leg in gem frames of min_piece to max_piece bytes, each taken from one of up to
  // width frames in progress at random, and a new frame started when one ends
  function automatic void interleave(int ids[$], int width, int min_piece, int max_piece, ref gem_piece_t pieces[$]);
    int active[$];
    int offset[int];
    int pending[$];
    pending = ids;
    while (active.size() > 0 || pending.size() > 0) begin
      int pick;
      int id;
      int length;
      while (active.size() < width && pending.size() > 0) begin
        active.push_back(pending.pop_front());
        offset[active[$]] = 0;
      end
      pick = env.rand_range(0, active.size() - 1);
      id = active[pick];
      length = env.rand_range(min_piece, max_piece);
      if (length > env.frames[id].length() - offset[id]) length = env.frames[id].length() - offset[id];
      pieces.push_back(piece(id, offset[id], length, offset[id] + length == env.frames[id].length()));
      offset[id] += length;
      if (offset[id] == env.frames[id].length()) active.delete(pick);
    end
  endfunction

  // frames that were cut or dropped whole so far, as the east side and FIFO_FULL_ABORTS see them
  task automatic overload_progress(input string name, input int round);
    int value;
    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    $display("ure_tb: %s round %0d at line cycle %0d: %0d frames delivered, %0d ended with abort east, FIFO_FULL_ABORTS %0d",
             name, round, env.line_cycle, env.delivered_count, env.aborted_count, value);
  endtask

  // Every port opens 70 frames with a 30-byte first fragment, 1,120 in all, so that the last ones find
  // 1,024 frames open east and must be dropped whole. Their rest comes once every port has opened its own,
  // and then one whole frame on each port, which must be delivered. +head_gap=N puts 0 to N idle cycles
  // between the first fragments, which otherwise follow each other in one burst, and +frame_length=N
  // sets the frames' length.
  task automatic test_overload_open_frames();
    int ids[16][OPEN_FRAMES_PER_PORT];
    int after[$];
    int first;
    int value;
    int reached;
    int delivered;
    int aborted;
    int dropped;
    int head_gap;
    int frame_length;
    head_gap = 0;
    frame_length = 64;
    if ($value$plusargs("head_gap=%d", head_gap)) begin
    end
    if ($value$plusargs("frame_length=%d", frame_length)) begin
    end
    standard_config(8'hFF);
    counter_snapshot();
    first = env.frames.size();
    open_east_peak = 0;
    open_east_at.delete();

    // first fragments, leg 0 on indexes 0 to 69 and leg 1 on 128 to 197
    env.align_ports(0, 15, 40);
    open_east_watch = 1'b1;
    for (int port = 0; port < 16; port++) begin
      gem_piece_t heads[$];
      heads.delete();
      for (int k = 0; k < OPEN_FRAMES_PER_PORT; k++) begin
        ids[port][k] = env.new_frame(port / 2, 128 * (port % 2) + k, frame_length, 1'b1, env.rand_range(0, 1),
                                     env.rand_range(0, 65535));
        env.frames[ids[port][k]].relaxed = 1'b1;
        if (head_gap > 0) begin
          void'(env.push_burst(port, '{piece(ids[port][k], 0, OPEN_HEAD, 1'b0)}));
          env.push_idle(port, env.rand_range(0, head_gap));
        end else begin
          heads.push_back(piece(ids[port][k], 0, OPEN_HEAD, 1'b0));
        end
      end
      if (head_gap == 0) void'(env.push_burst(port, heads));
    end
    env.align_ports(0, 15, 400);

    // the rest of every frame
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < OPEN_FRAMES_PER_PORT; k++) begin
        void'(env.push_burst(port, '{piece(ids[port][k], OPEN_HEAD, frame_length - OPEN_HEAD, 1'b1)}));
        env.push_idle(port, env.rand_range(0, 4));
      end
    end
    drain();
    open_east_watch = 1'b0;

    // one more frame on each port, with nothing open
    for (int port = 0; port < 16; port++) begin
      after.push_back(env.new_frame(port / 2, 128 * (port % 2) + 100, 64, 1'b1, 1'b0, env.rand_range(0, 65535)));
      void'(env.push_burst(port, '{env.whole(after[$])}));
    end
    finish_traffic();

    // outcome of each frame, and the frames whose sequence came while the limit was reached
    reached = 0;
    delivered = 0;
    aborted = 0;
    dropped = 0;
    for (int port = 0; port < 16; port++) begin
      for (int k = 0; k < OPEN_FRAMES_PER_PORT; k++) begin
        tb_frame f;
        longint cycle;
        f = env.frames[ids[port][k]];
        cycle = f.seq_cycle[port % 2];
        if (open_east_at.exists(cycle) && open_east_at[cycle] >= OPEN_EAST_LIMIT) reached++;
        if (f.delivered > 0) delivered++;
        else if (env.last_aborted.exists(port_stream(port, f.index))) aborted++;
        else dropped++;
      end
    end
    $display("ure_tb: %0d frames opened, at most %0d open east, %0d sequences came with %0d or more open east",
             16 * OPEN_FRAMES_PER_PORT, open_east_peak, reached, OPEN_EAST_LIMIT);
    $display("ure_tb: %0d delivered, %0d ended with abort east, %0d never seen east", delivered, aborted, dropped);
    env.check(reached > 0, $sformatf("no sequence came with %0d frames open east, so the case was not reached", OPEN_EAST_LIMIT));
    env.check(open_east_peak <= OPEN_EAST_LIMIT, $sformatf("%0d frames were open east at once, more than %0d",
                                                           open_east_peak, OPEN_EAST_LIMIT));
    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    check_cut_count(first, value);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW, CNT_AGE_EXPIRED});
  endtask

  // Rounds of 12 frames of 40 to 99 bytes on random indexes of every pair, on both legs, in short gem frames
  // taken in turn from width frames of the leg. A run in steps drains after each round. A continuous run
  // queues every round at once, on indexes that the round before did not use, and stalls pbm_ready in every
  // other round, from 100 to 600 cycles after its start and at least 100 cycles after the last stall, while
  // the framers go on. +rounds=N and +continuous=0 or 1 change the run.
  localparam int OVERLOAD_FRAMES = 12;

  task automatic overload_rounds(input string name, input int rounds, input int width, input int min_piece,
                                 input int max_piece, input bit continuous);
    int key;
    int first;
    int value;
    int stalls;
    int seq[int];
    bit previous[8][int];
    longint round_start[$];
    longint stall_end;
    if ($value$plusargs("rounds=%d", rounds)) begin
    end
    if ($value$plusargs("continuous=%d", continuous)) begin
    end
    first = env.frames.size();
    stalls = 0;
    env.align_ports(0, 15, 40);
    for (int round = 0; round < rounds; round++) begin
      if (!continuous) env.align_ports(0, 15, 40);
      round_start.push_back(env.line_cycle + 1 + env.port_queue[0].size());
      for (int pair = 0; pair < 8; pair++) begin
        gem_piece_t pieces[$];
        int ids[$];
        bit taken[int];
        int lag;
        pieces.delete();
        ids.delete();
        taken.delete();
        while (ids.size() < OVERLOAD_FRAMES) begin
          int index;
          index = env.rand_range(0, 255);
          if (taken.exists(index) || previous[pair].exists(index)) continue;
          taken[index] = 1'b1;
          key = pair * 256 + index;
          if (!seq.exists(key)) seq[key] = env.rand_range(0, 65535);
          ids.push_back(env.new_frame(pair, index, env.rand_range(40, 99), 1'b1, env.rand_range(0, 1), seq[key]));
          seq[key] = (seq[key] + 1) & 16'hFFFF;
          env.frames[ids[$]].relaxed = 1'b1;
        end
        previous[pair] = taken;
        interleave(ids, width, min_piece, max_piece, pieces);
        lag = env.rand_range(0, 40);
        void'(env.push_burst(2 * pair, pieces));
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair + 1, pieces));
      end
      if (continuous) begin
        for (int port = 0; port < 16; port++) env.push_idle(port, env.rand_range(0, 8));
      end else begin
        drain(200);
        overload_progress(name, round);
      end
    end

    // stalls in every other round while the framers go on
    stall_end = 0;
    if (continuous) begin
      for (int round = 0; round < rounds; round += 2) begin
        int stall_delay;
        int stall_length;
        longint stall_start;
        stall_delay = env.rand_range(100, 600);
        stall_length = env.rand_range(100, 3100);
        stall_start = round_start[round] + stall_delay;
        if (stall_start < stall_end + 100) stall_start = stall_end + 100;
        while (env.line_cycle < stall_start) @(posedge clk_line);
        ready_hold_low = 1'b1;
        wait_cycles(stall_length);
        ready_hold_low = 1'b0;
        stall_end = env.line_cycle;
        stalls++;
        $display("ure_tb: %s stall %0d: pbm_ready low for %0d cycles from line cycle %0d, %0d port bytes still queued",
                 name, stalls, stall_length, stall_start, env.port_queue[0].size());
        overload_progress(name, round);
      end
    end
    finish_traffic();

    counter_delta(CNT_FIFO_FULL_ABORTS, value);
    $display("ure_tb: %s: %0d rounds, %0d frames, %0d stalls, %0d frames cut or dropped at a full packer or FIFO",
             name, rounds, env.frames.size() - first, stalls, value);
    env.check(value > 0, "no frame was cut or dropped under the overload, so the case was not reached");
    check_cut_count(first, value, 1'b1);
    expect_quiet_counters('{CNT_FCS_ERRORS, CNT_TRUNCATED, CNT_LEG_FAULTS, CNT_INGRESS_OVERFLOW, CNT_AGE_EXPIRED});
  endtask

  task automatic test_overload_interleaved();
    standard_config(8'hFF);
    counter_snapshot();
    overload_rounds("overload_interleaved", 6, OVERLOAD_FRAMES, 1, 8, 1'b0);
  endtask

  task automatic test_overload_stalls();
    standard_config(8'hFF);
    counter_snapshot();
    overload_rounds("overload_stalls", 16, 3, 4, 43, 1'b1);
  endtask

  // stimulus and expected east frames made by the reference model
  localparam int REPLAY_CYCLES = 16384;
  localparam int REPLAY_WORDS = 65536;

  logic [43:0]  replay_config [0:63];
  logic [127:0] replay_stimulus [0:REPLAY_CYCLES - 1];
  logic [31:0]  replay_expect [0:REPLAY_WORDS - 1];
  logic [31:0]  replay_counters [0:16];

  task automatic test_replay();
    string case_name;
    int word;
    int stream;
    int count;
    int expected_frames;
    east_frame record;
    bit abort;
    bit same;
    int value;
    line_item_t item;
    if (!$value$plusargs("case=%s", case_name)) case_name = "replay";
    foreach (replay_config[i]) replay_config[i] = {12'hFFF, 32'd0};
    foreach (replay_expect[i]) replay_expect[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", case_name, ".config.hex"}, replay_config);
    $readmemh({"tests/cases/", case_name, ".stimulus.hex"}, replay_stimulus);
    $readmemh({"tests/cases/", case_name, ".expect.hex"}, replay_expect);
    $readmemh({"tests/cases/", case_name, ".counters.hex"}, replay_counters);
    env.replay_mode = 1'b1;
    if (replay_config[0][43:32] === 12'hFFF) env.fail("replay case has no configuration");

    foreach (replay_config[i]) begin
      if (replay_config[i][43:32] === 12'hFFF) break;
      reg_write(replay_config[i][43:32], replay_config[i][31:0]);
      if (replay_config[i][43:32] == REG_PORT_ENABLE) env.cfg_port_enable = replay_config[i][15:0];
    end
    env.line_blocked = 1'b0;
    counter_snapshot();

    count = 0;
    for (int cycle = 0; cycle < REPLAY_CYCLES; cycle++) begin
      if (replay_stimulus[cycle] === {128{1'b1}} || $isunknown(replay_stimulus[cycle])) break;
      for (int port = 0; port < 8; port++) begin
        logic [15:0] lane;
        lane = replay_stimulus[cycle][16*port +: 16];
        item.valid = lane[8];
        item.burst_start = lane[9];
        item.burst_end = lane[10];
        item.los = lane[11];
        item.lof = lane[12];
        item.data = lane[7:0];
        item.frame = -1;
        item.offset = -1;
        env.port_queue[port].push_back(item);
      end
      count++;
    end
    env.check(count > 0, "replay stimulus is empty");
    drain();

    // compare each stream's frames in order
    word = 0;
    expected_frames = 0;
    while (word < REPLAY_WORDS && replay_expect[word] !== 32'hFFFF_FFFF) begin
      if (replay_expect[word][31:28] !== 4'hA) begin
        env.fail($sformatf("replay expectation malformed at word %0d", word));
        break;
      end
      stream = replay_expect[word][11:0];
      abort = replay_expect[word][24];
      count = replay_expect[word + 1];
      word += 2;
      expected_frames++;
      if (!env.replay_seen.exists(stream) || env.replay_seen[stream].size() == 0) begin
        env.fail($sformatf("stream %03h: expected a %s frame of %0d bytes, none came", stream, abort ? "aborted" : "delivered", count));
      end else begin
        record = env.replay_seen[stream].pop_front();
        env.check(record.abort == abort, $sformatf("stream %03h: frame ended with abort %0d, the model says %0d", stream,
                                               record.abort, abort));
        if (!abort && !record.abort) begin
          same = record.bytes.size() == count;
          for (int i = 0; same && i < count; i++) begin
            if (record.bytes[i] !== replay_expect[word + i / 4][8 * (i % 4) +: 8]) same = 1'b0;
          end
          env.check(same, $sformatf("stream %03h: delivered %0d bytes that differ from the model's %0d", stream,
                                record.bytes.size(), count));
        end
      end
      if (!abort) word += (count + 3) / 4;
    end
    foreach (env.replay_seen[s]) begin
      if (env.replay_seen[s].size() > 0) env.fail($sformatf("stream %03h: %0d frames beyond the model's", s, env.replay_seen[s].size()));
    end
    env.check_closed();
    for (int n = 0; n < COUNTERS; n++) begin
      if (replay_counters[16][n]) begin
        counter_delta(n, value);
        env.check(value == int'(replay_counters[n]), $sformatf("%s went up by %0d, the model says %0d", counter_name(n), value,
                                                           replay_counters[n]));
      end
    end
    $display("ure_tb: replay of %s compared %0d expected frames", case_name, expected_frames);
  endtask

  // shared bus master: the address phase is driven at once and held until the bus is ready,
  // and after it the master leaves the bus idle, selecting this slave when idle_select is set
  bit idle_select;

  task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits);
    bit error_first;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < AHB_TIMEOUT);
    #1;
    ahb_hsel = idle_select;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge clk_fabric);
      if (ahb_hready === 1'b1) break;
      error_first = ahb_hresp === 1'b1;
      waits++;
      if (waits > AHB_TIMEOUT) begin
        env.fail($sformatf("AHB access to %03h never completed", address));
        break;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error) env.check(error_first, $sformatf("ERROR response to %03h not preceded by its first cycle", address));
    else env.check(ahb_hresp === 1'b0, $sformatf("unknown response to %03h", address));
    #1;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    int waits;
    bus_access(1'b0, address, 32'd0, value, error, waits);
    env.check(!error, $sformatf("read of %03h got ERROR", address));
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    int waits;
    bus_access(1'b1, address, value, unused, error, waits);
    env.check(!error, $sformatf("write of %08h to %03h got ERROR", value, address));
  endtask

  task automatic bus_wait_line_ready();
    logic [31:0] value;
    bit error;
    int waits;
    for (int polls = 0; polls <= 400; polls++) begin
      bus_access(1'b0, REG_STATUS, 32'd0, value, error, waits);
      if (!error && value[0] === 1'b1) return;
    end
    env.fail("STATUS.line_ready never came up");
  endtask

  // rst_fabric_n, and rst_line_n with it when both is set, asserted just after a rising clk_fabric
  // edge for five edges and released offset ns after the last, away from the clock's edges
  task automatic reset_off_edge(input bit both, input real offset, input bit check_ready);
    @(posedge clk_fabric);
    #1.3;
    rst_fabric_n = 1'b0;
    if (both) begin
      rst_line_n = 1'b0;
      env.line_reset_begin();
    end
    repeat (both ? 12 : 5) begin
      @(posedge clk_fabric);
      if (check_ready) trial_check(ahb_hreadyout === 1'b1, "ahb_hreadyout low in the fabric reset",
                                   "ahb_hreadyout low at a clk_fabric edge during the fabric reset");
    end
    #(offset);
    rst_fabric_n = 1'b1;
    if (both) begin
      rst_line_n = 1'b1;
      env.quiet_until = env.line_cycle + 257;
    end
  endtask

  function automatic real release_offset(int trial);
    return (trial % 2) ? 5.4 + 0.17 * ((trial / 2) % 24) : 0.3 + 0.17 * ((trial / 2) % 24);
  endfunction

  // accesses and idle cycles just after a fabric reset, on the shared bus
  task automatic test_fabric_reset_access();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] written;
    logic [31:0] mask;
    logic [11:0] address;
    bit error;
    bit write;
    int waits;
    int delay;
    int idle_edges;
    int early[3];
    int early_both[2];
    real offset;
    string selection;
    string access;
    bus_shared = 1'b1;
    hready_watch = 1'b1;
    idle_select = 1'b0;
    idle_edges = 0;
    foreach (early[i]) early[i] = 0;
    foreach (early_both[i]) early_both[i] = 0;

    // no transfer, or idle transfers to this slave, across the release
    for (int trial = 0; trial < 48; trial++) begin
      offset = release_offset(trial);
      @(negedge clk_fabric);
      ahb_hsel = trial[2];
      ahb_htrans = 2'b00;
      selection = trial[2] ? "idle transfers" : "not selected";
      reset_off_edge(1'b0, offset, 1'b1);
      for (int edge_count = 1; edge_count <= 4; edge_count++) begin
        @(posedge clk_fabric);
        trial_check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "not ready or not OKAY in an idle cycle after a fabric reset",
                    $sformatf("ahb_hreadyout %b, ahb_hresp %b at fabric edge %0d after the fabric reset (released %0.2f ns after an edge, %s)",
                              ahb_hreadyout, ahb_hresp, edge_count, offset, selection));
        idle_edges++;
      end
      #1;
      ahb_hsel = 1'b0;
    end

    // fabric reset alone, the line side ready throughout
    for (int trial = 0; trial < 96; trial++) begin
      offset = release_offset(trial / 3);
      delay = trial % 3;
      write = (trial / 3) % 2;
      address = !write ? REG_ID : ((trial / 6) % 2) ? REG_ACTIVE_LEG : REG_IRQ_ENABLE;
      mask = (address == REG_IRQ_ENABLE) ? 32'h1F : 32'hFF;
      current = 32'd0;
      written = 32'd0;
      if (write) begin
        bus_read(address, current);
        written = (current ^ (32'(trial) * 32'h25 + 32'h13)) & mask;
        if (written == (current & mask)) written = ~current & mask;
      end
      reset_off_edge(1'b0, offset, 1'b0);
      repeat (delay) @(posedge clk_fabric);
      if (delay > 0) #1;
      bus_access(write, address, written, value, error, waits);
      early[delay]++;
      if (write) begin
        trial_check(!error, $sformatf("ERROR on a write in fabric cycle %0d after a fabric reset", delay + 1),
                    $sformatf("write of %02h to %03h in fabric cycle %0d after a fabric reset (released %0.2f ns after an edge) got ERROR",
                              written, address, delay + 1, offset));
        repeat (4) @(posedge clk_fabric);
        #1;
        bus_read(address, value);
        trial_check((value & mask) === written, $sformatf("write lost in fabric cycle %0d after a fabric reset", delay + 1),
                    $sformatf("write of %02h to %03h in fabric cycle %0d after a fabric reset (released %0.2f ns after an edge, %0d wait states) left %02h",
                              written, address, delay + 1, offset, waits, value & mask));
      end else begin
        access = error ? "ERROR" : "OKAY";
        trial_check(!error && value === ID_VALUE, $sformatf("read of ID wrong in fabric cycle %0d after a fabric reset", delay + 1),
                    $sformatf("read of ID in fabric cycle %0d after a fabric reset (released %0.2f ns after an edge) returned %08h with %s after %0d wait states",
                              delay + 1, offset, value, access, waits));
      end
      repeat (2) @(posedge clk_fabric);
      #1;
    end

    // both resets together: every access ends with ERROR until STATUS.line_ready, and a write has no effect
    for (int trial = 0; trial < 32; trial++) begin
      offset = release_offset(trial / 2);
      delay = trial % 2;
      write = (trial / 2) % 2;
      reset_off_edge(1'b1, offset, 1'b0);
      repeat (delay) @(posedge clk_fabric);
      if (delay > 0) #1;
      address = write ? REG_IRQ_ENABLE : REG_STATUS;
      bus_access(write, address, 32'h1F, value, error, waits);
      early_both[delay]++;
      access = write ? "write of 1f to" : "read of";
      trial_check(error, $sformatf("OKAY before STATUS.line_ready in fabric cycle %0d after both resets", delay + 1),
                  $sformatf("%s %03h in fabric cycle %0d after both resets (released %0.2f ns after an edge) got OKAY before STATUS.line_ready (read %08h, %0d wait states)",
                            access, address, delay + 1, offset, value, waits));
      bus_wait_line_ready();
      bus_read(REG_IRQ_ENABLE, value);
      trial_check(value === 32'd0, "a write before STATUS.line_ready took effect",
                  $sformatf("IRQ_ENABLE reads %08h after both resets and a write before STATUS.line_ready", value));
    end

    $display("ure_tb: %0d idle fabric edges after a fabric reset, accesses in fabric cycles 1 to 3 after a fabric reset alone %0d, %0d, %0d, after both resets %0d, %0d",
             idle_edges, early[0], early[1], early[2], early_both[0], early_both[1]);
    env.check(idle_edges > 0 && early[0] > 0 && early_both[0] > 0, "the run reached no access in the first fabric cycle after a reset");
    hready_watch = 1'b0;
    trial_summary();
  endtask

  // a fabric reset while write A waits and pipelined write B is on the bus; the master is not in
  // that reset and goes on
  localparam logic [31:0] WRITE_A = 32'h0000_000A;
  localparam logic [31:0] WRITE_B = 32'h0000_5500;
  localparam int TRIALS_RESET_WRITE = 1000;
  bit write_a_waiting;

  task automatic pipelined_writes(output bit a_error, output bit b_error);
    int waits;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_IRQ_ENABLE;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'b010;
    @(posedge clk_fabric);
    env.check(ahb_hready === 1'b1, "bus not ready for write A's address phase");
    #1;
    write_a_waiting = 1'b1;
    ahb_hwdata = WRITE_A;
    ahb_haddr = REG_UNTAGGED;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < AHB_TIMEOUT);
    write_a_waiting = 1'b0;
    a_error = ahb_hresp === 1'b1;
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = WRITE_B;
    waits = 0;
    do begin
      @(posedge clk_fabric);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < AHB_TIMEOUT);
    b_error = ahb_hresp === 1'b1;
    if (waits >= AHB_TIMEOUT) env.fail("write B never completed");
    #1;
  endtask

  task automatic test_fabric_reset_write();
    logic [31:0] old_a;
    logic [31:0] old_b;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value;
    bit a_error;
    bit b_error;
    bit in_wait;
    int met;
    int a_taken;
    int b_taken;
    real reset_at;
    string phase;
    bus_shared = 1'b1;
    idle_select = 1'b0;
    write_a_waiting = 1'b0;
    met = 0;
    a_taken = 0;
    b_taken = 0;
    bus_write(REG_PAIR_MODE, 32'h0000_C35A);
    bus_write(REG_AGE_TICK, 32'h0001_2345);
    for (int trial = 0; trial < TRIALS_RESET_WRITE; trial++) begin
      old_a = (trial % 2) ? 32'h15 : 32'h11;
      old_b = (trial % 2) ? 32'h0033 : 32'h0C00;
      bus_write(REG_IRQ_ENABLE, old_a);
      bus_write(REG_UNTAGGED, old_b);

      // a few idle cycles more or less move the line clock's phase against A's request
      repeat (3 + env.rand_range(0, 9)) @(posedge clk_fabric);
      #1;
      reset_at = 8.0 + 0.04 * trial;
      in_wait = 1'b0;
      fork
        pipelined_writes(a_error, b_error);
        begin
          @(posedge clk_fabric);
          #(reset_at);
          rst_fabric_n = 1'b0;
          in_wait = write_a_waiting;
          repeat (5) @(posedge clk_fabric);
          #2.5;
          rst_fabric_n = 1'b1;
        end
      join
      if (in_wait) met++;
      repeat (10) @(posedge clk_fabric);
      #1;
      bus_read(REG_IRQ_ENABLE, value_a);
      bus_read(REG_UNTAGGED, value_b);
      if ((value_a & 32'h1F) === WRITE_A) a_taken++;
      if ((value_b & 32'hFFFF) === WRITE_B) b_taken++;
      phase = in_wait ? "A waiting, B on the bus" : "A done";
      trial_check((value_a & 32'h1F) === old_a || (value_a & 32'h1F) === WRITE_A, "IRQ_ENABLE neither old nor written",
                $sformatf("fabric reset %0.2f ns after write A's address phase (%s): IRQ_ENABLE reads %02h, neither the old %02h nor A's %02h",
                          reset_at, phase, value_a & 32'h1F, old_a, WRITE_A));
      trial_check((value_b & 32'hFFFF) === old_b || (value_b & 32'hFFFF) === WRITE_B, "UNTAGGED neither old nor written",
                $sformatf("fabric reset %0.2f ns after write A's address phase (%s): UNTAGGED reads %04h, neither the old %04h nor B's %04h",
                          reset_at, phase, value_b & 32'hFFFF, old_b, WRITE_B));
    end
    bus_read(REG_PAIR_MODE, value);
    env.check((value & 32'hFFFF) === 32'hC35A, $sformatf("PAIR_MODE reads %04h after the trials, written c35a", value & 32'hFFFF));
    bus_read(REG_AGE_TICK, value);
    env.check((value & 32'hFF_FFFF) === 32'h1_2345, $sformatf("AGE_TICK reads %06h after the trials, written 012345", value & 32'hFF_FFFF));
    $display("ure_tb: %0d fabric resets 8 to 48 ns after write A's address phase, %0d while A waited with write B on the bus; A took effect in %0d trials, B in %0d",
             TRIALS_RESET_WRITE, met, a_taken, b_taken);
    env.check(met > 0, "no fabric reset came while write A waited");
    trial_summary();
  endtask

  // Untagged frames of 1 to 8 bytes in every lane. No such frame has a good FCS, so a passed one
  // either ends east with abort or is dropped whole.
  task automatic test_short_untagged();
    gem_piece_t pieces[$];
    int case_pair[$];
    int case_leg[$];
    int case_index[$];
    int case_length[$];
    int id;
    int index;
    int leg;
    int stream;
    int aborts;
    int met;
    int discarded;
    met = 0;
    discarded = 0;

    // each case can fail the framing check more than once, so the run is let reach its end
    error_limit = 5000;
    for (int round = 0; round < 2; round++) begin
      env.cfg_untagged = (round == 0) ? 16'hFFFF : 16'h00FF;
      if (round == 0) begin
        standard_config(8'hFF);
        counter_snapshot();
      end else begin
        reg_write(REG_UNTAGGED, {16'd0, env.cfg_untagged});
      end
      leg = 1 - round;
      for (int pair = 4 * round; pair < 4 * round + 4; pair++) begin
        for (int length = 1; length <= 8; length++) begin
          for (int align = 0; align < 4; align++) begin
            index = 16 + 64 * round + 4 * (length - 1) + align;
            id = env.new_frame(pair, index, 64, 1'b0, 1'b0, 0);
            pieces.delete();
            for (int n = 0; n < align; n++) pieces.push_back(idle_piece());
            pieces.push_back(piece(id, 0, length, 1'b1));
            void'(env.push_burst(2 * pair + leg, pieces));
            env.push_idle(2 * pair + leg, 12);
            void'(env.push_burst(2 * pair + 1 - leg, pieces));
            env.push_idle(2 * pair + 1 - leg, 12);
            case_pair.push_back(pair);
            case_leg.push_back(leg);
            case_index.push_back(index);
            case_length.push_back(length);
          end
        end
      end
      drain();
    end
    env.check_closed();
    check_counters_match();

    foreach (case_pair[n]) begin
      stream = (case_pair[n] << 9) | (case_leg[n] << 8) | case_index[n];
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      env.check(aborts <= 1, $sformatf("untagged frame of %0d bytes in lane %0d on stream %03h ended %0d frames with abort",
                                       case_length[n], case_index[n] % 4, stream, aborts));
      if (aborts == 1 && case_length[n] <= 4) met++;
      // the other leg's copy may at most leave as a head that ends with abort
      stream ^= 256;
      aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
      env.check(aborts <= 1, $sformatf("untagged frame of %0d bytes on stream %03h, a leg that UNTAGGED does not select, ended %0d frames east",
                                       case_length[n], stream, aborts));
    end
    counter_delta(CNT_UNTAGGED_DISCARDED, discarded);
    $display("ure_tb: %0d untagged frames of 1 to 8 bytes passed, %0d of 1 to 4 bytes ended east with one abort, UNTAGGED_DISCARDED %0d",
             case_pair.size(), met, discarded);
    env.check(met > 0, "case not reached: no untagged frame of 1 to 4 bytes went east");
  endtask

  // active legs of several pairs faulted in the same cycle
  task automatic test_typeb_same_cycle();
    logic [31:0] value;
    logic [7:0] active;
    logic [7:0] chosen;
    int switches_before;
    int switches_after;
    int fault_cycles;
    int both_pairs;
    int total;
    env.cfg_active_leg = 8'h00;
    standard_config(8'h00);
    env.cfg_pair_mode = 16'hFF00;
    reg_write(REG_PAIR_MODE, {16'd0, env.cfg_pair_mode});
    counter_snapshot();
    active = 8'h00;
    both_pairs = 0;
    total = 0;
    for (int round = 0; round < 32; round++) begin
      case (round % 4)
        0: chosen = 8'hFF;
        1: begin
          chosen = 8'h00;
          while (chosen == 8'h00) begin
            for (int engine = 0; engine < 4; engine++) if (env.rand32() % 2) chosen |= 8'(3 << (2 * engine));
          end
        end
        default: begin
          chosen = 8'h00;
          while (chosen == 8'h00) chosen = 8'(env.rand32());
        end
      endcase
      for (int engine = 0; engine < 4; engine++) if (chosen[2 * engine +: 2] == 2'b11) both_pairs++;
      read_counter(CNT_TYPEB_SWITCHES, switches_before);
      env.align_ports(0, 15, 10);
      fault_cycles = env.rand_range(4, 40);
      for (int pair = 0; pair < 8; pair++) begin
        if (chosen[pair]) env.push_fault(2 * pair + active[pair], fault_cycles, round[0]);
      end
      while (!env.queues_empty()) @(posedge clk_line);
      wait_cycles(200);
      reg_read(REG_ACTIVE_LEG, value);
      read_counter(CNT_TYPEB_SWITCHES, switches_after);
      env.check(value[7:0] === (active ^ chosen),
                $sformatf("round %0d: ACTIVE_LEG %02h after faults of the active legs of pairs %02h, expected %02h",
                          round, value[7:0], chosen, active ^ chosen));
      env.check(switches_after - switches_before == $countones(chosen),
                $sformatf("round %0d: TYPEB_SWITCHES went up by %0d for faults of the active legs of pairs %02h in one cycle (ACTIVE_LEG %02h to %02h)",
                          round, switches_after - switches_before, chosen, active, value[7:0]));
      total += $countones(chosen);
      active = value[7:0];
      env.cfg_active_leg = active;
    end
    expect_delta(CNT_TYPEB_SWITCHES, total);
    reg_read(REG_IRQ_STATUS, value);
    env.check(value[IRQ_TYPEB] === 1'b1, "IRQ_STATUS.typeb_switch not set");
    $display("ure_tb: 32 rounds, %0d switches, %0d times both pairs of an engine in the same cycle", total, both_pairs);
    env.check(both_pairs > 0, "no round faulted both pairs of an engine");
  endtask

  // a stream restarted at sequence 0 while both legs keep sending
  task automatic test_restart_timeout();
    int ids[$];
    int restart_first[8];
    int restart_ids[8][$];
    gem_piece_t pieces[$];
    int timeout;
    int index;
    int lag;
    int seq;
    int id;
    int judged;
    int streams;
    int rogue;
    longint threshold;
    env.cfg_age_tick = 24'd1024;
    standard_config(8'hFF);
    counter_snapshot();
    judged = 0;
    streams = 0;
    for (int round = 0; round < 3; round++) begin
      timeout = 2 + round;
      index = 40 + round;
      env.cfg_age_limit = {timeout[3:0], 8'h0F};
      reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});

      // the stream up to 20,000
      for (int pair = 0; pair < 8; pair++) begin
        lag = env.rand_range(20, 60);
        env.make_frames(pair, index, 4, 80, 1'b0, 19997, ids);
        env.pieces_of(ids, 0, 3, pieces);
        void'(env.push_burst(2 * pair, pieces));
        env.push_idle(2 * pair + 1, lag);
        void'(env.push_burst(2 * pair + 1, pieces));
      end
      env.align_ports(0, 15, 60);

      // the restart, one frame a burst
      for (int pair = 0; pair < 8; pair++) begin
        lag = env.rand_range(20, 60);
        env.push_idle(2 * pair + 1, lag);
        restart_ids[pair].delete();
        seq = 0;
        while (env.port_queue[2 * pair].size() < 12000 + 200) begin
          int gap;
          id = env.new_frame(pair, index, env.rand_range(64, 103), 1'b1, 1'b0, seq);
          restart_ids[pair].push_back(id);
          gap = (pair < 4) ? env.rand_range(0, 2) : 30;
          void'(env.push_burst(2 * pair, '{env.whole(id)}));
          env.push_idle(2 * pair, gap);
          void'(env.push_burst(2 * pair + 1, '{env.whole(id)}));
          env.push_idle(2 * pair + 1, gap);
          seq++;
        end
      end
      drain();

      // frames before the threshold may be lost
      for (int pair = 0; pair < 8; pair++) begin
        int late;
        threshold = env.frames[restart_ids[pair][0]].first_cycle[0] + (timeout + 2) * 1024 + 1500;
        late = 0;
        foreach (restart_ids[pair][n]) begin
          tb_frame f;
          f = env.frames[restart_ids[pair][n]];
          if (f.first_cycle[0] < threshold) f.relaxed = 1'b1;
          else late++;
        end
        judged += late;
        if (late > 0) streams++;
      end
      env.check_all_delivered();
    end
    finish_traffic();
    counter_delta(CNT_ROGUE, rogue);
    $display("ure_tb: %0d restarted streams, %0d frames sent after the timeout and two ticks, ROGUE went up by %0d",
             streams, judged, rogue);
    env.check(judged > 0 && rogue > 0, "no restarted frame was rogue or none came after the timeout");
  endtask

  // The age limit and the recovery timeout are lower bounds. The decision comes after the
  // sequence byte reaches the port and the abort leaves east after the scrub ends the frame, so
  // both measured spans are at least the engine's own.
  task automatic test_age_bound();
    int ticks[5] = '{512, 1692, 777, 2047, 1300};
    int limits[5] = '{2, 3, 4, 5, 3};
    int open_ids[$];
    int late_ids[$];
    int first_ids[$];
    int copy_ids[$];
    int tick;
    int limit;
    int pair;
    int leg;
    int index;
    int id;
    int head;
    int length;
    int target;
    int stream;
    int aborts;
    int duplicates;
    longint ended;
    longint span;
    longint shortest;
    real late_low;
    real late_high;
    env.cfg_age_tick = 24'd512;
    standard_config(8'hFF);
    counter_snapshot();
    shortest = 1 << 30;
    late_low = 100.0;
    late_high = 0.0;
    for (int round = 0; round < 5; round++) begin
      int round_open[$];
      tick = ticks[round];
      limit = limits[round];
      env.cfg_age_tick = 24'(tick);
      env.cfg_age_limit = {limit[3:0], 4'h0, limit[3:0]};
      reg_write(REG_AGE_TICK, {8'd0, env.cfg_age_tick});
      reg_write(REG_AGE_LIMIT, {20'd0, env.cfg_age_limit});

      // an open frame and a late one on every port
      env.align_ports(0, 15, 20);
      for (int port = 0; port < 16; port++) begin
        pair = port / 2;
        leg = port % 2;
        index = 100 + 6 * round + 3 * leg;
        env.push_idle(port, env.rand_range(0, tick));
        id = env.new_frame(pair, index, 300, 1'b1, port[0], env.rand_range(0, 65535));
        env.frames[id].relaxed = 1'b1;
        void'(env.push_burst(port, '{piece(id, 0, env.rand_range(40, 60), 1'b0)}));
        open_ids.push_back(id);
        round_open.push_back(id);
        env.push_idle(port, env.rand_range(5, 40));

        length = env.rand_range(100, 200);
        id = env.new_frame(pair, index + 1, length, 1'b1, port[1], env.rand_range(0, 65535));
        env.frames[id].relaxed = 1'b1;
        head = env.rand_range(30, 60);
        target = env.rand_range((limit - 1) * tick + tick / 10, limit * tick - 200);
        void'(env.push_burst(port, '{piece(id, 0, head, 1'b0)}));
        env.push_idle(port, target - 4 - length + env.frames[id].seq_offset());
        void'(env.push_burst(port, '{piece(id, head, length - head, 1'b1)}));
        late_ids.push_back(id);
      end
      while (!env.queues_empty()) @(posedge clk_line);
      wait_cycles((limit + 2) * tick + 1000);
      drain();
      foreach (round_open[n]) begin
        tb_frame f;
        f = env.frames[round_open[n]];
        leg = f.first_cycle[0] >= 0 ? 0 : 1;
        stream = (f.pair << 9) | (leg << 8) | f.index;
        aborts = env.aborts_by_stream.exists(stream) ? env.aborts_by_stream[stream] : 0;
        trial_check(aborts == 1, "open frame not ended by exactly one abort",
                    $sformatf("frame %0d, open on stream %03h since its sequence at cycle %0d, ended %0d frames with abort (tick %0d, limit %0d)",
                              f.id, stream, f.seq_cycle[leg], aborts, tick, limit));
        if (aborts == 1) begin
          ended = env.last_abort_cycle[stream];
          span = ended - f.seq_cycle[leg];
          if (span < shortest) shortest = span;
          trial_check(span >= longint'(limit) * tick, "frame ended by the age limit before AGE_LIMIT ticks",
                      $sformatf("frame %0d on stream %03h ended with abort at cycle %0d, %0d cycles (%0.2f ticks of %0d) after its sequence, below the limit of %0d ticks",
                                f.id, stream, ended, span, real'(span) / tick, tick, limit));
        end
      end

      // a whole frame, then its duplicate shortly before the recovery timeout
      env.align_ports(0, 15, 20);
      for (int port = 0; port < 16; port++) begin
        int first;
        pair = port / 2;
        leg = port % 2;
        index = 100 + 6 * round + 3 * leg + 2;
        env.push_idle(port, env.rand_range(0, tick));
        length = env.rand_range(64, 120);
        first = env.new_frame(pair, index, length, 1'b1, port[0], env.rand_range(0, 65535));
        void'(env.push_burst(port, '{env.whole(first)}));
        id = env.new_frame(pair, index, env.rand_range(64, 120), 1'b1, port[1], env.frames[first].seq);
        env.frames[id].relaxed = 1'b1;
        target = env.rand_range((limit - 1) * tick + tick / 10, limit * tick - 200);
        env.push_idle(port, target - 6 - env.frames[id].seq_offset());
        void'(env.push_burst(port, '{env.whole(id)}));
        first_ids.push_back(first);
        copy_ids.push_back(id);
      end
      drain();
    end
    finish_traffic();

    // late frames and duplicates
    foreach (late_ids[n]) begin
      tb_frame f;
      real ticks_taken;
      f = env.frames[late_ids[n]];
      leg = f.first_cycle[0] >= 0 ? 0 : 1;
      ticks_taken = real'(f.last_cycle[leg] - f.seq_cycle[leg]) / real'(ticks[n / 16]);
      if (ticks_taken < late_low) late_low = ticks_taken;
      if (ticks_taken > late_high) late_high = ticks_taken;
      trial_check(f.delivered == 1, "frame completed within AGE_LIMIT ticks not delivered",
                  $sformatf("frame %0d (pair %0d index %0d), its last byte %0.2f ticks of %0d after its sequence with a limit of %0d, was not delivered: %s",
                            f.id, f.pair, f.index, ticks_taken, ticks[n / 16], limits[n / 16], east_outcome(f, port_stream(2 * f.pair + leg, f.index))));
    end
    foreach (copy_ids[n]) begin
      tb_frame f;
      tb_frame first;
      real ticks_taken;
      f = env.frames[copy_ids[n]];
      first = env.frames[first_ids[n]];
      leg = f.first_cycle[0] >= 0 ? 0 : 1;
      ticks_taken = real'(f.seq_cycle[leg] - first.last_cycle[leg]) / real'(ticks[n / 16]);
      trial_check(f.delivered == 0, "duplicate taken as new before the recovery timeout",
                  $sformatf("frame %0d (pair %0d index %0d seq %0d), a duplicate whose sequence came %0.2f ticks of %0d after its original ended, with a timeout of %0d, was delivered",
                            f.id, f.pair, f.index, f.seq, ticks_taken, ticks[n / 16], limits[n / 16]));
    end
    expect_delta(CNT_AGE_EXPIRED, open_ids.size());
    expect_delta(CNT_DUPLICATES, copy_ids.size());
    $display("ure_tb: %0d frames left open, the earliest abort %0d cycles after its sequence; %0d frames completed %0.2f to %0.2f ticks after their sequence, %0d duplicates",
             open_ids.size(), shortest, late_ids.size(), late_low, late_high, copy_ids.size());
    env.check(open_ids.size() > 0 && late_ids.size() > 0, "no frame reached the age limit");
    trial_summary();
  endtask

  // run
  longint watchdog_cycles;
  int error_limit = 200;

  initial begin
    int errors_before;
    env.error_count = 0;
    env.check_count = 0;
    env.prng_state = 64'h1234_5678_9ABC_DEF1;
    env.seed = 1;
    if ($value$plusargs("seed=%d", env.seed)) begin
    end
    env.prng_state ^= {32'd0, env.seed} * 64'h9E37_79B9_7F4A_7C15;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    env.plant = "";
    env.plant_count = 0;
    if ($value$plusargs("plant=%s", env.plant)) $display("ure_tb: planted fault %s", env.plant);
    env.print_limit = 60;
    if ($value$plusargs("print_limit=%d", env.print_limit)) begin
    end
    leg_offset_cycles = 70;
    if ($value$plusargs("offset=%d", leg_offset_cycles)) begin
    end
    env.line_cycle = 0;
    env.window_start = -1;
    env.window_end = -1;
    env.line_blocked = 1'b1;
    env.leg_fault_edges = 0;
    env.monitor_on = 1'b0;
    env.replay_mode = 1'b0;
    env.held_valid = 1'b0;
    env.word_present_cycle = 0;
    env.quiet_until = 0;
    env.delivered_count = 0;
    env.aborted_count = 0;
    env.east_words = 0;
    env.last_east_cycle = 0;
    env.max_latency = 0;
    foreach (env.max_latency_pair[pair]) env.max_latency_pair[pair] = 0;
    ready_random = 1'b0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    foreach (env.port_fault[p]) env.port_fault[p] = 1'b0;
    foreach (env.burst_residues[p, r]) env.burst_residues[p][r] = 0;
    foreach (counter_base[n]) counter_base[n] = 0;
    env.config_defaults();
    env.traffic_defaults();

    // inputs at rest, both resets from time zero; the resets are driven high
    // first so that their falling edge clears a random start state before the
    // first clock edge
    rst_line_n = 1'b1;
    rst_fabric_n = 1'b1;
    #0.5;
    rst_line_n = 1'b0;
    rst_fabric_n = 1'b0;
    framer_data = '0;
    framer_valid = '0;
    framer_burst_start = '0;
    framer_burst_end = '0;
    framer_los = '0;
    framer_lof = '0;
    pbm_ready = 1'b1;
    bus_shared = 1'b0;
    other_ready = 1'b1;
    slave_data_phase = 1'b0;
    hready_watch = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $display("ure_tb: test %s, seed %0d, line period %0.3f ns", test_name, env.seed, line_period_ns);
    repeat (24) @(negedge clk_line);
    rst_line_n = 1'b1;
    rst_fabric_n = 1'b1;
    env.quiet_until = env.line_cycle + 257;
    env.monitor_on = 1'b1;
    wait_line_ready();

    case (test_name)
      "workload", "latency", "faults", "typeb", "heads", "errors", "backpressure", "age",
      "registers", "resets", "recovery", "source_move", "move_cut", "third_cut", "lost_abort",
      "move_cut_twice", "late_fault", "cut_decision", "seq_jump", "mode_write", "held_head",
      "replay", "fabric_reset_access", "fabric_reset_write", "short_untagged", "typeb_same_cycle",
      "restart_timeout", "age_bound", "cut_after_header",
      "fault_while_disabled", "restart_fragmented", "fabric_reset_transfer", "age_closing_rounds",
      "window_move", "overload_open_frames",
      "overload_interleaved", "overload_stalls", "stream_ends":
        run_started = 1'b1;
      "typec_source_fault", "fault_between_fragments", "jump_abort_marks":
        run_started = 1'b1;
      "second_closing_abort", "second_closing_abort_spaced", "third_jump_abort", "typec_both_fault",
      "typec_fragment_fault", "ninth_jump_abort":
        run_started = 1'b1;
      "second_jump_abort", "age_abort_burst", "closing_abort_burst",
      "typec_short_fault", "fault_earlier_fragment", "fault_after_scrub":
        run_started = 1'b1;
      "typec_pairs_both_fault", "typec_joined_fault_word", "typec_joined_ahead":
        run_started = 1'b1;
      default: env.fail($sformatf("no test named %s", test_name));
    endcase
    if (run_started) wait (run_finished);

    env.report_open_frames();
    $display("ure_tb: %0d line cycles, %0d frames sent, %0d delivered, %0d aborted, %0d east words, %0d checks",
             env.line_cycle, env.frames.size(), env.delivered_count, env.aborted_count, env.east_words, env.check_count);
    if (env.error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", env.error_count);
    $finish;
  end

  // Each run starts in a process of its own. The simulator inlines every task of a module into its
  // caller, and one process calling all runs became a C++ function that took over 20 minutes to compile.
  initial begin wait (run_started); if (test_name == "workload") begin test_workload(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "latency") begin test_latency(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "faults") begin test_faults(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typeb") begin test_typeb(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "heads") begin test_heads(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "errors") begin test_errors(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "backpressure") begin test_backpressure(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "age") begin test_age(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "registers") begin test_registers(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "resets") begin test_resets(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "recovery") begin test_recovery(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "source_move") begin test_source_move(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "stream_ends") begin stream_ends(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "move_cut") begin test_move_cut(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "third_cut") begin test_third_cut(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "lost_abort") begin test_lost_abort(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "move_cut_twice") begin test_move_cut_twice(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "late_fault") begin test_late_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "cut_decision") begin test_cut_decision(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "seq_jump") begin test_seq_jump(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "mode_write") begin test_mode_write(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "held_head") begin test_held_head(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "replay") begin test_replay(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fabric_reset_access") begin test_fabric_reset_access(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fabric_reset_write") begin test_fabric_reset_write(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "short_untagged") begin test_short_untagged(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typeb_same_cycle") begin test_typeb_same_cycle(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "restart_timeout") begin test_restart_timeout(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "age_bound") begin test_age_bound(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "cut_after_header") begin test_cut_after_header(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fault_while_disabled") begin test_fault_while_disabled(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "restart_fragmented") begin test_restart_fragmented(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fabric_reset_transfer") begin test_fabric_reset_transfer(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "age_closing_rounds") begin test_age_closing_rounds(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "window_move") begin test_window_move(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "overload_open_frames") begin test_overload_open_frames(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "overload_interleaved") begin test_overload_interleaved(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "overload_stalls") begin test_overload_stalls(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_source_fault") begin test_typec_source_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fault_between_fragments") begin test_fault_between_fragments(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "jump_abort_marks") begin test_jump_abort_marks(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "second_jump_abort") begin test_second_jump_abort(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "age_abort_burst") begin test_age_abort_burst(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "closing_abort_burst") begin test_closing_abort_burst(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "second_closing_abort") begin test_second_closing_abort(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "second_closing_abort_spaced") begin test_second_closing_abort(SECOND_CLOSE_SPACED); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "third_jump_abort") begin test_third_jump_abort(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "ninth_jump_abort") begin test_ninth_jump_abort(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_short_fault") begin test_typec_short_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_both_fault") begin test_typec_both_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_fragment_fault") begin test_typec_fragment_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fault_earlier_fragment") begin test_fault_earlier_fragment(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "fault_after_scrub") begin test_fault_after_scrub(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_pairs_both_fault") begin test_typec_pairs_both_fault(); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_joined_fault_word") begin test_typec_joined(0); run_finished = 1'b1; end end
  initial begin wait (run_started); if (test_name == "typec_joined_ahead") begin test_typec_joined(1); run_finished = 1'b1; end end

  // watchdog, in line cycles
  initial begin
    watchdog_cycles = 600000;
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    forever begin
      @(posedge clk_line);
      if (env.line_cycle > watchdog_cycles || env.error_count > error_limit) begin
        $display("ERROR watchdog: stopped at line cycle %0d with %0d errors", env.line_cycle, env.error_count);
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

endmodule
