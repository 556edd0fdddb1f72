module ure_partition #(
  parameter int INGRESS_DEPTH = 12
) (
  input  logic        clk_line,
  input  logic        rst_line_n,

  // framers
  input  logic [31:0] framer_data,
  input  logic [3:0]  framer_valid,
  input  logic [3:0]  framer_burst_start,
  input  logic [3:0]  framer_burst_end,
  input  logic [3:0]  framer_los,
  input  logic [3:0]  framer_lof,

  // fragments to the top
  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [31:0] frag_data,
  output logic [ure_pkg::DESC_WIDTH-1:0] frag_desc,

  // configuration
  input  logic [3:0]  cfg_port_enable,
  input  logic [47:0] cfg_window_base,

  // status and counter events
  output logic        sweep_busy,
  output logic [3:0]  event_hec_corrected,
  output logic [3:0]  event_hec_uncorrectable,
  output logic [3:0]  event_window_miss,
  output logic [3:0]  event_fcs_error,
  output logic [3:0]  event_truncated,
  output logic [3:0]  event_overflow,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int ENTRY_WIDTH = 43;

  // configuration, registered at the boundary
  logic [3:0]  port_enable;
  logic [47:0] window_base;

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      port_enable <= '0;
      window_base <= '0;
    end else begin
      port_enable <= cfg_port_enable;
      window_base <= cfg_window_base;
    end
  end

  logic ingress_open;
  logic sweeping;

  assign ingress_open = ~sweeping;

  // ingress: input registers, packer and skid fifo per port
  logic [3:0]             fifo_nonempty;
  logic [3:0]             fifo_pop;
  logic [ENTRY_WIDTH-1:0] fifo_data [4];
  logic [3:0]             overflow;

  for (genvar port = 0; port < 4; port++) begin : ports
    logic        byte_valid;
    logic [7:0]  byte_data;
    logic        byte_start;
    logic        byte_end;
    logic        fault;
    logic        fifo_full;
    logic        push;
    logic [31:0] push_data;
    logic [1:0]  push_last_lane;
    logic [3:0]  push_start;
    logic [3:0]  push_end;
    logic        push_fault;

    ure_part_ingress u_ingress (
      .clk                (clk_line),
      .rst_n              (rst_line_n),
      .framer_data        (framer_data[8 * port +: 8]),
      .framer_valid       (framer_valid[port]),
      .framer_burst_start (framer_burst_start[port]),
      .framer_burst_end   (framer_burst_end[port]),
      .framer_los         (framer_los[port]),
      .framer_lof         (framer_lof[port]),
      .port_enable        (port_enable[port]),
      .ingress_open       (ingress_open),
      .byte_valid         (byte_valid),
      .byte_data          (byte_data),
      .byte_start         (byte_start),
      .byte_end           (byte_end),
      .fault              (fault)
    );

    ure_part_packer u_packer (
      .clk            (clk_line),
      .rst_n          (rst_line_n),
      .test_mode      (test_mode),
      .byte_valid     (byte_valid),
      .byte_data      (byte_data),
      .byte_start     (byte_start),
      .byte_end       (byte_end),
      .fault          (fault),
      .fifo_full      (fifo_full),
      .push           (push),
      .push_data      (push_data),
      .push_last_lane (push_last_lane),
      .push_start     (push_start),
      .push_end       (push_end),
      .push_fault     (push_fault),
      .overflow       (overflow[port])
    );

    ure_part_skid_fifo #(
      .DEPTH (INGRESS_DEPTH),
      .WIDTH (ENTRY_WIDTH)
    ) u_fifo (
      .clk       (clk_line),
      .rst_n     (rst_line_n),
      .test_mode (test_mode),
      .push      (push),
      .push_data ({push_fault, push_end, push_start, push_last_lane, push_data}),
      .pop       (fifo_pop[port]),
      .pop_data  (fifo_data[port]),
      .nonempty  (fifo_nonempty[port]),
      .full      (fifo_full)
    );
  end

  // The select and header stages run on a clock that stops while the output
  // buffer lacks room for the words behind them, so their state stands still
  // as a whole. The header's last word is then handed on only once.
  logic       advance;
  logic       select_clk;
  logic       header_fresh;
  logic [3:0] select_pop;

  ure_clock_gate u_select_gate (
    .clk       (clk_line),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      header_fresh <= 1'b0;
    end else begin
      header_fresh <= advance;
    end
  end

  assign fifo_pop = select_pop & {4{advance}};

  // select
  logic                   select_valid;
  logic [1:0]             select_port;
  logic [ENTRY_WIDTH-1:0] select_entry;

  ure_part_arbiter #(
    .WIDTH (ENTRY_WIDTH)
  ) u_arbiter (
    .clk        (select_clk),
    .rst_n      (rst_line_n),
    .nonempty   (fifo_nonempty),
    .fifo_data  (fifo_data),
    .pop        (select_pop),
    .word_valid (select_valid),
    .word_port  (select_port),
    .word_data  (select_entry)
  );

  // header
  logic        header_out_valid;
  logic        header_valid;
  logic [1:0]  header_port;
  logic [31:0] header_data;
  logic [1:0]  header_first_lane;
  logic [1:0]  header_last_lane;
  logic        header_payload;
  logic        header_frag_first;
  logic        header_frag_last;
  logic        header_cut;
  logic        header_fault;
  logic [11:0] header_port_id;
  logic        header_frame_last;
  logic [3:0]  hec_corrected;
  logic [3:0]  hec_uncorrectable;
  logic [3:0]  truncated;

  ure_part_header u_header (
    .clk                     (select_clk),
    .rst_n                   (rst_line_n),
    .in_valid                (select_valid),
    .in_port                 (select_port),
    .in_data                 (select_entry[31:0]),
    .in_last_lane            (select_entry[33:32]),
    .in_start                (select_entry[37:34]),
    .in_end                  (select_entry[41:38]),
    .in_fault                (select_entry[42]),
    .out_valid               (header_out_valid),
    .out_port                (header_port),
    .out_data                (header_data),
    .out_first_lane          (header_first_lane),
    .out_last_lane           (header_last_lane),
    .out_payload             (header_payload),
    .out_frag_first          (header_frag_first),
    .out_frag_last           (header_frag_last),
    .out_cut                 (header_cut),
    .out_fault               (header_fault),
    .out_port_id             (header_port_id),
    .out_frame_last          (header_frame_last),
    .event_hec_corrected     (hec_corrected),
    .event_hec_uncorrectable (hec_uncorrectable),
    .event_truncated         (truncated)
  );

  assign header_valid = header_out_valid & header_fresh;

  // context
  logic [7:0]  context_index;
  logic        context_window_hit;
  logic [57:0] context_own_state;
  logic        context_own_open;
  logic        context_hold;
  logic [31:0] context_partner_crc;
  logic [13:0] context_partner_count;
  logic        context_partner_valid;
  logic [57:0] running_state [4];
  logic        post_valid;
  logic [1:0]  post_port;
  logic [7:0]  post_index;
  logic        fault_valid;
  logic [1:0]  fault_port;

  ure_part_context u_context (
    .clk                 (clk_line),
    .rst_n               (rst_line_n),
    .scan_en             (scan_en),
    .word_valid          (header_valid),
    .word_port           (header_port),
    .word_frag_first     (header_frag_first),
    .word_fault          (header_fault),
    .word_port_id        (header_port_id),
    .window_base         (window_base),
    .check_index         (context_index),
    .check_window_hit    (context_window_hit),
    .check_own_state     (context_own_state),
    .check_own_open      (context_own_open),
    .check_hold          (context_hold),
    .check_partner_crc   (context_partner_crc),
    .check_partner_count (context_partner_count),
    .check_partner_valid (context_partner_valid),
    .running_state       (running_state),
    .post_valid          (post_valid),
    .post_port           (post_port),
    .post_index          (post_index),
    .fault_valid         (fault_valid),
    .fault_port          (fault_port),
    .sweep_busy          (sweeping)
  );

  // check
  logic        check_valid;
  logic [31:0] check_data;
  logic [ure_pkg::DESC_WIDTH-1:0] check_desc;
  logic [3:0]  window_miss;
  logic [3:0]  fcs_error;

  ure_part_check u_check (
    .clk                   (clk_line),
    .rst_n                 (rst_line_n),
    .word_valid            (header_valid),
    .word_port             (header_port),
    .word_data             (header_data),
    .word_first_lane       (header_first_lane),
    .word_last_lane        (header_last_lane),
    .word_payload          (header_payload),
    .word_frag_first       (header_frag_first),
    .word_frag_last        (header_frag_last),
    .word_cut              (header_cut),
    .word_fault            (header_fault),
    .word_frame_last       (header_frame_last),
    .port_enable           (port_enable),
    .context_index         (context_index),
    .context_window_hit    (context_window_hit),
    .context_own_state     (context_own_state),
    .context_own_open      (context_own_open),
    .context_hold          (context_hold),
    .context_partner_crc   (context_partner_crc),
    .context_partner_count (context_partner_count),
    .context_partner_valid (context_partner_valid),
    .running_state         (running_state),
    .post_valid            (post_valid),
    .post_port             (post_port),
    .post_index            (post_index),
    .fault_valid           (fault_valid),
    .fault_port            (fault_port),
    .out_valid             (check_valid),
    .out_data              (check_data),
    .out_desc              (check_desc),
    .event_window_miss     (window_miss),
    .event_fcs_error       (fcs_error)
  );

  // output
  ure_part_output u_output (
    .clk        (clk_line),
    .rst_n      (rst_line_n),
    .test_mode  (test_mode),
    .issued     (header_valid),
    .advance    (advance),
    .in_valid   (check_valid),
    .in_data    (check_data),
    .in_desc    (check_desc),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data),
    .frag_desc  (frag_desc)
  );

  // status and events, registered at the boundary
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      sweep_busy <= 1'b1;
      event_window_miss <= '0;
      event_fcs_error <= '0;
      event_overflow <= '0;
    end else begin
      sweep_busy <= sweeping;
      event_window_miss <= window_miss;
      event_fcs_error <= fcs_error;
      event_overflow <= overflow;
    end
  end

  assign event_hec_corrected = hec_corrected & {4{header_fresh}};
  assign event_hec_uncorrectable = hec_uncorrectable & {4{header_fresh}};
  assign event_truncated = truncated & {4{header_fresh}};

  // scan chains are stitched by the flow, which takes scan_in then
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
