module ure_engine_recovery #(
  parameter int PARTITION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // fragments from the partition
  input  logic        frag_valid,
  output logic        frag_ready,
  input  logic [31:0] frag_data,
  input  logic [ure_pkg::DESC_WIDTH-1:0] frag_desc,

  // configuration of the two pairs, bit 0 for pair 2*PARTITION
  input  logic [1:0]  cfg_type_c,
  input  logic [1:0]  cfg_auto_switch,
  input  logic [1:0]  cfg_active_leg,
  input  logic [1:0]  cfg_untagged_pass,
  input  logic [1:0]  cfg_untagged_leg,
  input  logic        age_tick,
  input  logic [3:0]  cfg_age_limit,
  input  logic [3:0]  cfg_recovery_timeout,
  output logic [1:0]  active_leg,
  output logic [1:0]  active_leg_write,

  // fault levels of the four ports, registered
  input  logic [3:0]  port_fault,

  // history clear request from the register file
  input  logic        clear_valid,
  input  logic        clear_pair,
  input  logic [7:0]  clear_index,
  output logic        clear_done,

  // history sweep after reset
  output logic        sweep_busy,

  // words to the four port packers
  output logic        pack_valid,
  output logic [1:0]  pack_port,
  output logic [31:0] pack_data,
  output logic [3:0]  pack_lanes,
  output logic [11:0] pack_stream,
  output logic        pack_start,
  output logic        pack_end,
  output logic        pack_abort,
  output logic        pack_flush,
  output logic        pack_head,
  output logic        pack_commit,
  output logic        pack_drop,

  // a frame cut by the output path, already ended east with an abort
  input  logic        cut_valid,
  input  logic [11:0] cut_stream,

  // counter events
  output logic        event_duplicate,
  output logic        event_rogue,
  output logic        event_oversize,
  output logic        event_age_expired,
  output logic        event_untagged_discarded,
  output logic        event_switch,
  output logic        event_leg_fault
);

endmodule
