// ure_top's ports with a valid flag that no reset clears, so that the
// reset simulation must find pbm_valid unknown
module reset_x_partition_stub (
  input  logic clk_line,
  input  logic rst_line_n,
  output logic frag_valid
);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      frag_valid <= 1'b0;
    end else begin
      frag_valid <= 1'b0;
    end
  end

endmodule

module ure_top (
  input  logic         clk_line,
  input  logic         clk_fabric,
  input  logic         rst_line_n,
  input  logic         rst_fabric_n,
  input  logic [127:0] framer_data,
  input  logic [15:0]  framer_valid,
  input  logic [15:0]  framer_burst_start,
  input  logic [15:0]  framer_burst_end,
  input  logic [15:0]  framer_los,
  input  logic [15:0]  framer_lof,
  output logic         pbm_valid,
  input  logic         pbm_ready,
  output logic [127:0] pbm_data,
  output logic [15:0]  pbm_byte_enable,
  output logic [11:0]  pbm_stream,
  output logic         pbm_start,
  output logic         pbm_end,
  output logic         pbm_abort,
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
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  reset_x_partition_stub u_partition_0 (.clk_line(clk_line), .rst_line_n(rst_line_n), .frag_valid());
  reset_x_partition_stub u_partition_1 (.clk_line(clk_line), .rst_line_n(rst_line_n), .frag_valid());
  reset_x_partition_stub u_partition_2 (.clk_line(clk_line), .rst_line_n(rst_line_n), .frag_valid());
  reset_x_partition_stub u_partition_3 (.clk_line(clk_line), .rst_line_n(rst_line_n), .frag_valid());

  // the fault: held, never reset, so it keeps its unknown start value
  always_ff @(posedge clk_line) begin
    pbm_valid <= pbm_valid | (framer_valid[0] & pbm_ready);
  end

  assign pbm_data = '0;
  assign pbm_byte_enable = '0;
  assign pbm_stream = '0;
  assign pbm_start = 1'b0;
  assign pbm_end = 1'b0;
  assign pbm_abort = 1'b0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign irq = 1'b0;
  assign scan_out = '0;

endmodule
