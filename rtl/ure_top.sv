module ure_top (
  input  logic         clk_line,
  input  logic         clk_fabric,
  input  logic         rst_line_n,
  input  logic         rst_fabric_n,

  // west: framers, port p in bits 8p+7:8p
  input  logic [127:0] framer_data,
  input  logic [15:0]  framer_valid,
  input  logic [15:0]  framer_burst_start,
  input  logic [15:0]  framer_burst_end,
  input  logic [15:0]  framer_los,
  input  logic [15:0]  framer_lof,

  // east: packet buffer manager
  output logic         pbm_valid,
  input  logic         pbm_ready,
  output logic [127:0] pbm_data,
  output logic [15:0]  pbm_byte_enable,
  output logic [11:0]  pbm_stream,
  output logic         pbm_start,
  output logic         pbm_end,
  output logic         pbm_abort,

  // north: AHB-Lite on clk_fabric
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  import ure_pkg::*;

  // line reset tree and fabric reset synchronizer
  logic [3:0] partition_rst_n;
  logic [3:0] engine_rst_n;
  logic [7:0] pair_rst_n;
  logic [3:0] boundary_rst_n;
  logic       output_rst_n;
  logic       regs_rst_n;
  logic       fabric_rst_n;

  ure_top_reset u_line_reset (
    .clk             (clk_line),
    .rst_in_n        (rst_line_n),
    .test_mode       (test_mode),
    .partition_rst_n (partition_rst_n),
    .engine_rst_n    (engine_rst_n),
    .pair_rst_n      (pair_rst_n),
    .boundary_rst_n  (boundary_rst_n),
    .output_rst_n    (output_rst_n),
    .regs_rst_n      (regs_rst_n)
  );

  ure_reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .rst_in_n  (rst_fabric_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n)
  );

  // configuration and status
  logic [15:0]  cfg_port_enable;
  logic [7:0]   cfg_type_c;
  logic [7:0]   cfg_auto_switch;
  logic [7:0]   cfg_active_leg;
  logic [7:0]   cfg_untagged_pass;
  logic [7:0]   cfg_untagged_leg;
  logic [3:0]   cfg_age_limit;
  logic [3:0]   cfg_recovery_timeout;
  logic [191:0] cfg_window_base;
  logic [23:0]  cfg_age_tick;
  logic         age_tick;
  logic         age_tick_restart;

  // port faults and enables, registered with the partition boundary below
  logic [15:0] port_fault;
  logic [15:0] fault_rise;
  logic [15:0] port_enable;

  // partitions, with a register on the top side of every signal
  logic [3:0]   part_frag_valid;
  logic [3:0]   part_frag_ready;
  logic [31:0]  part_frag_data [4];
  logic [DESC_WIDTH-1:0] part_frag_desc [4];
  logic [3:0]   part_sweep_busy;
  logic [15:0]  part_hec_corrected;
  logic [15:0]  part_hec_uncorrectable;
  logic [15:0]  part_window_miss;
  logic [15:0]  part_fcs_error;
  logic [15:0]  part_truncated;
  logic [15:0]  part_overflow;

  logic [3:0]   frag_valid;
  logic [31:0]  frag_data [4];
  logic [DESC_WIDTH-1:0] frag_desc [4];
  logic [3:0]   engine_ready;
  logic [3:0]   sweep_busy;
  logic [15:0]  event_hec_corrected;
  logic [15:0]  event_hec_uncorrectable;
  logic [15:0]  event_window_miss;
  logic [15:0]  event_fcs_error;
  logic [15:0]  event_truncated;
  logic [15:0]  event_overflow;

  ure_partition u_partition_0 (
    .clk_line                (clk_line),
    .rst_line_n              (partition_rst_n[0]),
    .framer_data             (framer_data[31:0]),
    .framer_valid            (framer_valid[3:0]),
    .framer_burst_start      (framer_burst_start[3:0]),
    .framer_burst_end        (framer_burst_end[3:0]),
    .framer_los              (framer_los[3:0]),
    .framer_lof              (framer_lof[3:0]),
    .frag_valid              (part_frag_valid[0]),
    .frag_ready              (part_frag_ready[0]),
    .frag_data               (part_frag_data[0]),
    .frag_desc               (part_frag_desc[0]),
    .cfg_port_enable         (cfg_port_enable[3:0]),
    .cfg_window_base         (cfg_window_base[47:0]),
    .sweep_busy              (part_sweep_busy[0]),
    .event_hec_corrected     (part_hec_corrected[3:0]),
    .event_hec_uncorrectable (part_hec_uncorrectable[3:0]),
    .event_window_miss       (part_window_miss[3:0]),
    .event_fcs_error         (part_fcs_error[3:0]),
    .event_truncated         (part_truncated[3:0]),
    .event_overflow          (part_overflow[3:0]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[3:0]),
    .scan_out                (scan_out[3:0])
  );

  ure_partition u_partition_1 (
    .clk_line                (clk_line),
    .rst_line_n              (partition_rst_n[1]),
    .framer_data             (framer_data[63:32]),
    .framer_valid            (framer_valid[7:4]),
    .framer_burst_start      (framer_burst_start[7:4]),
    .framer_burst_end        (framer_burst_end[7:4]),
    .framer_los              (framer_los[7:4]),
    .framer_lof              (framer_lof[7:4]),
    .frag_valid              (part_frag_valid[1]),
    .frag_ready              (part_frag_ready[1]),
    .frag_data               (part_frag_data[1]),
    .frag_desc               (part_frag_desc[1]),
    .cfg_port_enable         (cfg_port_enable[7:4]),
    .cfg_window_base         (cfg_window_base[95:48]),
    .sweep_busy              (part_sweep_busy[1]),
    .event_hec_corrected     (part_hec_corrected[7:4]),
    .event_hec_uncorrectable (part_hec_uncorrectable[7:4]),
    .event_window_miss       (part_window_miss[7:4]),
    .event_fcs_error         (part_fcs_error[7:4]),
    .event_truncated         (part_truncated[7:4]),
    .event_overflow          (part_overflow[7:4]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[7:4]),
    .scan_out                (scan_out[7:4])
  );

  ure_partition u_partition_2 (
    .clk_line                (clk_line),
    .rst_line_n              (partition_rst_n[2]),
    .framer_data             (framer_data[95:64]),
    .framer_valid            (framer_valid[11:8]),
    .framer_burst_start      (framer_burst_start[11:8]),
    .framer_burst_end        (framer_burst_end[11:8]),
    .framer_los              (framer_los[11:8]),
    .framer_lof              (framer_lof[11:8]),
    .frag_valid              (part_frag_valid[2]),
    .frag_ready              (part_frag_ready[2]),
    .frag_data               (part_frag_data[2]),
    .frag_desc               (part_frag_desc[2]),
    .cfg_port_enable         (cfg_port_enable[11:8]),
    .cfg_window_base         (cfg_window_base[143:96]),
    .sweep_busy              (part_sweep_busy[2]),
    .event_hec_corrected     (part_hec_corrected[11:8]),
    .event_hec_uncorrectable (part_hec_uncorrectable[11:8]),
    .event_window_miss       (part_window_miss[11:8]),
    .event_fcs_error         (part_fcs_error[11:8]),
    .event_truncated         (part_truncated[11:8]),
    .event_overflow          (part_overflow[11:8]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[11:8]),
    .scan_out                (scan_out[11:8])
  );

  ure_partition u_partition_3 (
    .clk_line                (clk_line),
    .rst_line_n              (partition_rst_n[3]),
    .framer_data             (framer_data[127:96]),
    .framer_valid            (framer_valid[15:12]),
    .framer_burst_start      (framer_burst_start[15:12]),
    .framer_burst_end        (framer_burst_end[15:12]),
    .framer_los              (framer_los[15:12]),
    .framer_lof              (framer_lof[15:12]),
    .frag_valid              (part_frag_valid[3]),
    .frag_ready              (part_frag_ready[3]),
    .frag_data               (part_frag_data[3]),
    .frag_desc               (part_frag_desc[3]),
    .cfg_port_enable         (cfg_port_enable[15:12]),
    .cfg_window_base         (cfg_window_base[191:144]),
    .sweep_busy              (part_sweep_busy[3]),
    .event_hec_corrected     (part_hec_corrected[15:12]),
    .event_hec_uncorrectable (part_hec_uncorrectable[15:12]),
    .event_window_miss       (part_window_miss[15:12]),
    .event_fcs_error         (part_fcs_error[15:12]),
    .event_truncated         (part_truncated[15:12]),
    .event_overflow          (part_overflow[15:12]),
    .scan_en                 (scan_en),
    .test_mode               (test_mode),
    .scan_in                 (scan_in[15:12]),
    .scan_out                (scan_out[15:12])
  );

  // top side of the partition boundary; a word counts as taken when the
  // partition saw ready
  for (genvar p = 0; p < 4; p++) begin : g_boundary
    logic       valid;
    logic       ready;
    logic       busy;
    logic [3:0] fault;
    logic [3:0] rise;
    logic [3:0] enable;
    logic [3:0] hec_corrected;
    logic [3:0] hec_uncorrectable;
    logic [3:0] window_miss;
    logic [3:0] fcs_error;
    logic [3:0] truncated;
    logic [3:0] overflow;
    logic [3:0] fault_now;

    assign fault_now = framer_los[4*p +: 4] | framer_lof[4*p +: 4];

    always_ff @(posedge clk_line or negedge boundary_rst_n[p]) begin
      if (!boundary_rst_n[p]) begin
        valid <= 1'b0;
        ready <= 1'b0;
        busy <= 1'b1;
        fault <= 4'd0;
        rise <= 4'd0;
        enable <= 4'd0;
        hec_corrected <= 4'd0;
        hec_uncorrectable <= 4'd0;
        window_miss <= 4'd0;
        fcs_error <= 4'd0;
        truncated <= 4'd0;
        overflow <= 4'd0;
      end else begin
        valid <= part_frag_valid[p] && ready;
        ready <= engine_ready[p];
        busy <= part_sweep_busy[p];
        fault <= fault_now;
        rise <= fault_now & ~fault;
        enable <= cfg_port_enable[4*p +: 4];
        hec_corrected <= part_hec_corrected[4*p +: 4];
        hec_uncorrectable <= part_hec_uncorrectable[4*p +: 4];
        window_miss <= part_window_miss[4*p +: 4];
        fcs_error <= part_fcs_error[4*p +: 4];
        truncated <= part_truncated[4*p +: 4];
        overflow <= part_overflow[4*p +: 4];
      end
    end

    assign frag_valid[p] = valid;
    assign part_frag_ready[p] = ready;
    assign sweep_busy[p] = busy;
    assign port_fault[4*p +: 4] = fault;
    assign fault_rise[4*p +: 4] = rise;
    assign port_enable[4*p +: 4] = enable;
    assign event_hec_corrected[4*p +: 4] = hec_corrected;
    assign event_hec_uncorrectable[4*p +: 4] = hec_uncorrectable;
    assign event_window_miss[4*p +: 4] = window_miss;
    assign event_fcs_error[4*p +: 4] = fcs_error;
    assign event_truncated[4*p +: 4] = truncated;
    assign event_overflow[4*p +: 4] = overflow;

    // data, qualified by frag_valid
    always_ff @(posedge clk_line) begin
      frag_data[p] <= part_frag_data[p];
      frag_desc[p] <= part_frag_desc[p];
    end
  end

  assign scan_out[23:16] = 8'd0;

  // recovery engines
  logic [3:0]   engine_sweep_busy;
  logic [7:0]   active_leg_value;
  logic [7:0]   active_leg_write;
  logic [3:0]   clear_valid;
  logic [3:0]   clear_pair;
  logic [31:0]  clear_index;
  logic [3:0]   clear_done;
  logic [3:0]   cut_valid;
  logic [11:0]  cut_stream [4];
  logic [3:0]   cut_owed;
  logic [15:0]  kept_free;
  logic [15:0]  queue_empty;
  logic [3:0]   cut_ready;

  logic [3:0]   pack_valid;
  logic [1:0]   pack_port [4];
  logic [31:0]  pack_data [4];
  logic [3:0]   pack_lanes [4];
  logic [11:0]  pack_stream [4];
  logic [3:0]   pack_start;
  logic [3:0]   pack_end;
  logic [3:0]   pack_abort;
  logic [3:0]   pack_flush;
  logic [3:0]   pack_head;
  logic [3:0]   pack_commit;
  logic [3:0]   pack_drop;
  logic [3:0]   pack_owed;

  logic [3:0]   event_duplicate;
  logic [3:0]   event_rogue;
  logic [3:0]   event_oversize;
  logic [3:0]   event_age_expired;
  logic [3:0]   event_untagged_discarded;
  logic [3:0]   event_engine_leg_fault;

  ure_engine_recovery #(
    .PARTITION (0)
  ) u_engine_0 (
    .clk                      (clk_line),
    .rst_n                    (engine_rst_n[0]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .frag_valid               (frag_valid[0]),
    .frag_ready               (engine_ready[0]),
    .frag_data                (frag_data[0]),
    .frag_desc                (frag_desc[0]),
    .cfg_type_c               (cfg_type_c[1:0]),
    .cfg_auto_switch          (cfg_auto_switch[1:0]),
    .cfg_active_leg           (cfg_active_leg[1:0]),
    .cfg_untagged_pass        (cfg_untagged_pass[1:0]),
    .cfg_untagged_leg         (cfg_untagged_leg[1:0]),
    .age_tick                 (age_tick),
    .age_tick_restart         (age_tick_restart),
    .cfg_age_tick             (cfg_age_tick),
    .cfg_age_limit            (cfg_age_limit),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .active_leg               (active_leg_value[1:0]),
    .active_leg_write         (active_leg_write[1:0]),
    .port_fault               (port_fault[3:0]),
    .port_enable              (port_enable[3:0]),
    .port_overflow            (event_overflow[3:0]),
    .clear_valid              (clear_valid[0]),
    .clear_pair               (clear_pair[0]),
    .clear_index              (clear_index[7:0]),
    .clear_done               (clear_done[0]),
    .sweep_busy               (engine_sweep_busy[0]),
    .pack_valid               (pack_valid[0]),
    .pack_port                (pack_port[0]),
    .pack_data                (pack_data[0]),
    .pack_lanes               (pack_lanes[0]),
    .pack_stream              (pack_stream[0]),
    .pack_start               (pack_start[0]),
    .pack_end                 (pack_end[0]),
    .pack_abort               (pack_abort[0]),
    .pack_flush               (pack_flush[0]),
    .pack_head                (pack_head[0]),
    .pack_commit              (pack_commit[0]),
    .pack_drop                (pack_drop[0]),
    .pack_owed                (pack_owed[0]),
    .abort_room               (kept_free[3:0]),
    .queue_empty              (queue_empty[3:0]),
    .cut_valid                (cut_valid[0]),
    .cut_stream               (cut_stream[0]),
    .cut_owed                 (cut_owed[0]),
    .cut_ready                (cut_ready[0]),
    .event_duplicate          (event_duplicate[0]),
    .event_rogue              (event_rogue[0]),
    .event_oversize           (event_oversize[0]),
    .event_age_expired        (event_age_expired[0]),
    .event_untagged_discarded (event_untagged_discarded[0]),
    .event_leg_fault          (event_engine_leg_fault[0])
  );

  ure_engine_recovery #(
    .PARTITION (1)
  ) u_engine_1 (
    .clk                      (clk_line),
    .rst_n                    (engine_rst_n[1]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .frag_valid               (frag_valid[1]),
    .frag_ready               (engine_ready[1]),
    .frag_data                (frag_data[1]),
    .frag_desc                (frag_desc[1]),
    .cfg_type_c               (cfg_type_c[3:2]),
    .cfg_auto_switch          (cfg_auto_switch[3:2]),
    .cfg_active_leg           (cfg_active_leg[3:2]),
    .cfg_untagged_pass        (cfg_untagged_pass[3:2]),
    .cfg_untagged_leg         (cfg_untagged_leg[3:2]),
    .age_tick                 (age_tick),
    .age_tick_restart         (age_tick_restart),
    .cfg_age_tick             (cfg_age_tick),
    .cfg_age_limit            (cfg_age_limit),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .active_leg               (active_leg_value[3:2]),
    .active_leg_write         (active_leg_write[3:2]),
    .port_fault               (port_fault[7:4]),
    .port_enable              (port_enable[7:4]),
    .port_overflow            (event_overflow[7:4]),
    .clear_valid              (clear_valid[1]),
    .clear_pair               (clear_pair[1]),
    .clear_index              (clear_index[15:8]),
    .clear_done               (clear_done[1]),
    .sweep_busy               (engine_sweep_busy[1]),
    .pack_valid               (pack_valid[1]),
    .pack_port                (pack_port[1]),
    .pack_data                (pack_data[1]),
    .pack_lanes               (pack_lanes[1]),
    .pack_stream              (pack_stream[1]),
    .pack_start               (pack_start[1]),
    .pack_end                 (pack_end[1]),
    .pack_abort               (pack_abort[1]),
    .pack_flush               (pack_flush[1]),
    .pack_head                (pack_head[1]),
    .pack_commit              (pack_commit[1]),
    .pack_drop                (pack_drop[1]),
    .pack_owed                (pack_owed[1]),
    .abort_room               (kept_free[7:4]),
    .queue_empty              (queue_empty[7:4]),
    .cut_valid                (cut_valid[1]),
    .cut_stream               (cut_stream[1]),
    .cut_owed                 (cut_owed[1]),
    .cut_ready                (cut_ready[1]),
    .event_duplicate          (event_duplicate[1]),
    .event_rogue              (event_rogue[1]),
    .event_oversize           (event_oversize[1]),
    .event_age_expired        (event_age_expired[1]),
    .event_untagged_discarded (event_untagged_discarded[1]),
    .event_leg_fault          (event_engine_leg_fault[1])
  );

  ure_engine_recovery #(
    .PARTITION (2)
  ) u_engine_2 (
    .clk                      (clk_line),
    .rst_n                    (engine_rst_n[2]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .frag_valid               (frag_valid[2]),
    .frag_ready               (engine_ready[2]),
    .frag_data                (frag_data[2]),
    .frag_desc                (frag_desc[2]),
    .cfg_type_c               (cfg_type_c[5:4]),
    .cfg_auto_switch          (cfg_auto_switch[5:4]),
    .cfg_active_leg           (cfg_active_leg[5:4]),
    .cfg_untagged_pass        (cfg_untagged_pass[5:4]),
    .cfg_untagged_leg         (cfg_untagged_leg[5:4]),
    .age_tick                 (age_tick),
    .age_tick_restart         (age_tick_restart),
    .cfg_age_tick             (cfg_age_tick),
    .cfg_age_limit            (cfg_age_limit),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .active_leg               (active_leg_value[5:4]),
    .active_leg_write         (active_leg_write[5:4]),
    .port_fault               (port_fault[11:8]),
    .port_enable              (port_enable[11:8]),
    .port_overflow            (event_overflow[11:8]),
    .clear_valid              (clear_valid[2]),
    .clear_pair               (clear_pair[2]),
    .clear_index              (clear_index[23:16]),
    .clear_done               (clear_done[2]),
    .sweep_busy               (engine_sweep_busy[2]),
    .pack_valid               (pack_valid[2]),
    .pack_port                (pack_port[2]),
    .pack_data                (pack_data[2]),
    .pack_lanes               (pack_lanes[2]),
    .pack_stream              (pack_stream[2]),
    .pack_start               (pack_start[2]),
    .pack_end                 (pack_end[2]),
    .pack_abort               (pack_abort[2]),
    .pack_flush               (pack_flush[2]),
    .pack_head                (pack_head[2]),
    .pack_commit              (pack_commit[2]),
    .pack_drop                (pack_drop[2]),
    .pack_owed                (pack_owed[2]),
    .abort_room               (kept_free[11:8]),
    .queue_empty              (queue_empty[11:8]),
    .cut_valid                (cut_valid[2]),
    .cut_stream               (cut_stream[2]),
    .cut_owed                 (cut_owed[2]),
    .cut_ready                (cut_ready[2]),
    .event_duplicate          (event_duplicate[2]),
    .event_rogue              (event_rogue[2]),
    .event_oversize           (event_oversize[2]),
    .event_age_expired        (event_age_expired[2]),
    .event_untagged_discarded (event_untagged_discarded[2]),
    .event_leg_fault          (event_engine_leg_fault[2])
  );

  ure_engine_recovery #(
    .PARTITION (3)
  ) u_engine_3 (
    .clk                      (clk_line),
    .rst_n                    (engine_rst_n[3]),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .frag_valid               (frag_valid[3]),
    .frag_ready               (engine_ready[3]),
    .frag_data                (frag_data[3]),
    .frag_desc                (frag_desc[3]),
    .cfg_type_c               (cfg_type_c[7:6]),
    .cfg_auto_switch          (cfg_auto_switch[7:6]),
    .cfg_active_leg           (cfg_active_leg[7:6]),
    .cfg_untagged_pass        (cfg_untagged_pass[7:6]),
    .cfg_untagged_leg         (cfg_untagged_leg[7:6]),
    .age_tick                 (age_tick),
    .age_tick_restart         (age_tick_restart),
    .cfg_age_tick             (cfg_age_tick),
    .cfg_age_limit            (cfg_age_limit),
    .cfg_recovery_timeout     (cfg_recovery_timeout),
    .active_leg               (active_leg_value[7:6]),
    .active_leg_write         (active_leg_write[7:6]),
    .port_fault               (port_fault[15:12]),
    .port_enable              (port_enable[15:12]),
    .port_overflow            (event_overflow[15:12]),
    .clear_valid              (clear_valid[3]),
    .clear_pair               (clear_pair[3]),
    .clear_index              (clear_index[31:24]),
    .clear_done               (clear_done[3]),
    .sweep_busy               (engine_sweep_busy[3]),
    .pack_valid               (pack_valid[3]),
    .pack_port                (pack_port[3]),
    .pack_data                (pack_data[3]),
    .pack_lanes               (pack_lanes[3]),
    .pack_stream              (pack_stream[3]),
    .pack_start               (pack_start[3]),
    .pack_end                 (pack_end[3]),
    .pack_abort               (pack_abort[3]),
    .pack_flush               (pack_flush[3]),
    .pack_head                (pack_head[3]),
    .pack_commit              (pack_commit[3]),
    .pack_drop                (pack_drop[3]),
    .pack_owed                (pack_owed[3]),
    .abort_room               (kept_free[15:12]),
    .queue_empty              (queue_empty[15:12]),
    .cut_valid                (cut_valid[3]),
    .cut_stream               (cut_stream[3]),
    .cut_owed                 (cut_owed[3]),
    .cut_ready                (cut_ready[3]),
    .event_duplicate          (event_duplicate[3]),
    .event_rogue              (event_rogue[3]),
    .event_oversize           (event_oversize[3]),
    .event_age_expired        (event_age_expired[3]),
    .event_untagged_discarded (event_untagged_discarded[3]),
    .event_leg_fault          (event_engine_leg_fault[3])
  );

  // port packers, two per pair
  logic [15:0]       request;
  logic [15:0]       urgent;
  logic [15:0]       purging;
  logic [15:0]       critical;
  logic [15:0]       take;
  logic [15:0]       kept_request;
  logic [15:0]       kept_purging;
  logic [16*9-1:0]   kept_stream;
  logic [15:0]       take_kept;
  logic [16*128-1:0] word_data;
  logic [16*5-1:0]   word_count;
  logic [16*9-1:0]   word_stream;
  logic [15:0]       word_start;
  logic [15:0]       word_end;
  logic [15:0]       word_abort;

  logic              fifo_cut_valid;
  logic [3:0]        fifo_cut_port;
  logic [8:0]        fifo_cut_stream;

  logic [7:0]        notify_fifo_valid;
  logic [8:0]        notify_fifo_stream [8];
  logic [7:0]        notify_queue_valid;
  logic [8:0]        notify_queue_stream [8];
  logic [7:0]        notify_queue_owed;
  logic [7:0]        event_queue_cut;
  logic [3:0]        hold_grants;

  for (genvar k = 0; k < 8; k++) begin : g_pair
    localparam int ENGINE = k / 2;

    ure_top_pair u_pair (
      .clk                 (clk_line),
      .rst_n               (pair_rst_n[k]),
      .test_mode           (test_mode),
      .word_valid          (pack_valid[ENGINE] && (pack_port[ENGINE][1] == 1'(k % 2))),
      .word_leg            (pack_port[ENGINE][0]),
      .word_data           (pack_data[ENGINE]),
      .word_lanes          (pack_lanes[ENGINE]),
      .word_stream         (pack_stream[ENGINE][8:0]),
      .word_start          (pack_start[ENGINE]),
      .word_end            (pack_end[ENGINE]),
      .word_abort          (pack_abort[ENGINE]),
      .word_flush          (pack_flush[ENGINE]),
      .word_head           (pack_head[ENGINE]),
      .word_commit         (pack_commit[ENGINE]),
      .word_drop           (pack_drop[ENGINE]),
      .word_owed           (pack_owed[ENGINE]),
      .request             (request[2*k +: 2]),
      .purging             (purging[2*k +: 2]),
      .urgent              (urgent[2*k +: 2]),
      .critical            (critical[2*k +: 2]),
      .take                (take[2*k +: 2]),
      .kept_request        (kept_request[2*k +: 2]),
      .kept_purging        (kept_purging[2*k +: 2]),
      .kept_stream         (kept_stream[18*k +: 18]),
      .take_kept           (take_kept[2*k +: 2]),
      .kept_free           (kept_free[2*k +: 2]),
      .queue_empty         (queue_empty[2*k +: 2]),
      .out_data            (word_data[256*k +: 256]),
      .out_count           (word_count[10*k +: 10]),
      .out_stream          (word_stream[18*k +: 18]),
      .out_start           (word_start[2*k +: 2]),
      .out_end             (word_end[2*k +: 2]),
      .out_abort           (word_abort[2*k +: 2]),
      .fifo_cut_valid      (fifo_cut_valid && (fifo_cut_port[3:1] == 3'(k))),
      .fifo_cut_stream     (fifo_cut_stream),
      .notify_fifo_valid   (notify_fifo_valid[k]),
      .notify_fifo_stream  (notify_fifo_stream[k]),
      .notify_queue_valid  (notify_queue_valid[k]),
      .notify_queue_stream (notify_queue_stream[k]),
      .notify_queue_owed   (notify_queue_owed[k]),
      .event_queue_cut     (event_queue_cut[k])
    );
  end

  // cut frames back to their engine
  for (genvar e = 0; e < 4; e++) begin : g_cut
    ure_top_cut_queue #(
      .ENGINE (e)
    ) u_cut_queue (
      .clk           (clk_line),
      .rst_n         (boundary_rst_n[e]),
      .cut_in_valid  ({notify_queue_valid[2*e+1], notify_queue_valid[2*e],
                       notify_fifo_valid[2*e+1], notify_fifo_valid[2*e]}),
      .cut_in_stream ({notify_queue_stream[2*e+1], notify_queue_stream[2*e],
                       notify_fifo_stream[2*e+1], notify_fifo_stream[2*e]}),
      .cut_in_owed   (notify_queue_owed[2*e +: 2]),
      .cut_valid     (cut_valid[e]),
      .cut_stream    (cut_stream[e]),
      .cut_owed      (cut_owed[e]),
      .cut_ready     (cut_ready[e]),
      .hold_grants   (hold_grants[e])
    );
  end

  // output arbiter, FIFO and east register
  logic event_delivered;
  logic event_aborted;
  logic event_fifo_full_abort;

  ure_top_output u_output (
    .clk                   (clk_line),
    .rst_n                 (output_rst_n),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .request               (request),
    .urgent                (urgent),
    .critical              (critical),
    .hold_grants           (hold_grants),
    .word_data             (word_data),
    .word_count            (word_count),
    .word_stream           (word_stream),
    .word_start            (word_start),
    .word_end              (word_end),
    .word_abort            (word_abort),
    .purging               (purging),
    .take                  (take),
    .kept_request          (kept_request),
    .kept_purging          (kept_purging),
    .kept_stream           (kept_stream),
    .take_kept             (take_kept),
    .cut_valid             (fifo_cut_valid),
    .cut_port              (fifo_cut_port),
    .cut_stream            (fifo_cut_stream),
    .pbm_valid             (pbm_valid),
    .pbm_ready             (pbm_ready),
    .pbm_data              (pbm_data),
    .pbm_byte_enable       (pbm_byte_enable),
    .pbm_stream            (pbm_stream),
    .pbm_start             (pbm_start),
    .pbm_end               (pbm_end),
    .pbm_abort             (pbm_abort),
    .event_delivered       (event_delivered),
    .event_aborted         (event_aborted),
    .event_fifo_full_abort (event_fifo_full_abort)
  );

  // registers on the fabric side and in the line domain
  logic        request_level;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        line_ready;
  logic        irq_line;

  ure_top_ahb u_ahb (
    .clk             (clk_fabric),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .request         (request_level),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .line_ready      (line_ready)
  );

  ure_sync u_irq_sync (
    .clk      (clk_fabric),
    .rst_n    (fabric_rst_n),
    .async_in (irq_line),
    .sync_out (irq)
  );

  ure_top_regs u_regs (
    .clk                      (clk_line),
    .rst_n                    (regs_rst_n),
    .request                  (request_level),
    .request_address          (request_address),
    .request_write            (request_write),
    .request_data             (request_data),
    .acknowledge              (acknowledge),
    .response_data            (response_data),
    .response_error           (response_error),
    .line_ready               (line_ready),
    .irq_line                 (irq_line),
    .sweep_busy               ((|sweep_busy) || (|engine_sweep_busy)),
    .port_enable              (cfg_port_enable),
    .pair_type_c              (cfg_type_c),
    .pair_auto_switch         (cfg_auto_switch),
    .active_leg               (cfg_active_leg),
    .untagged_pass            (cfg_untagged_pass),
    .untagged_leg             (cfg_untagged_leg),
    .age_limit                (cfg_age_limit),
    .recovery_timeout         (cfg_recovery_timeout),
    .window_base              (cfg_window_base),
    .age_tick_cycles          (cfg_age_tick),
    .age_tick                 (age_tick),
    .tick_restart             (age_tick_restart),
    .active_leg_write         (active_leg_write),
    .active_leg_value         (active_leg_value),
    .clear_valid              (clear_valid),
    .clear_pair               (clear_pair),
    .clear_index              (clear_index),
    .clear_done               (clear_done),
    .event_delivered          (event_delivered),
    .event_aborted            (event_aborted),
    .event_duplicate          (event_duplicate),
    .event_rogue              (event_rogue),
    .event_fcs_error          (event_fcs_error),
    .event_hec_corrected      (event_hec_corrected),
    .event_hec_uncorrectable  (event_hec_uncorrectable),
    .event_window_miss        (event_window_miss),
    .event_truncated          (event_truncated),
    .event_oversize           (event_oversize),
    .event_age_expired        (event_age_expired),
    .event_untagged_discarded (event_untagged_discarded),
    .event_fifo_full_abort    ({event_queue_cut, event_fifo_full_abort}),
    .event_leg_fault          (fault_rise),
    .event_overflow           (event_overflow)
  );

endmodule
