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

endmodule
