module ure_partition #(
  parameter int INGRESS_DEPTH = 32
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

endmodule
