module ure_part_ingress (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] framer_data,
  input  logic       framer_valid,
  input  logic       framer_burst_start,
  input  logic       framer_burst_end,
  input  logic       framer_los,
  input  logic       framer_lof,

  input  logic       port_enable,
  input  logic       ingress_open,

  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       byte_start,
  output logic       byte_end,
  output logic       fault
);

  logic       valid_q;
  logic       start_q;
  logic       end_q;
  logic       los_q;
  logic       lof_q;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= '0;
      valid_q <= 1'b0;
      start_q <= 1'b0;
      end_q <= 1'b0;
      los_q <= 1'b0;
      lof_q <= 1'b0;
    end else begin
      byte_data <= framer_data;
      valid_q <= framer_valid;
      start_q <= framer_burst_start;
      end_q <= framer_burst_end;
      los_q <= framer_los;
      lof_q <= framer_lof;
    end
  end

  // A byte presented during a fault is discarded. A disabled port acts as
  // one, so that its contexts end.
  assign fault = (los_q | lof_q | ~port_enable) & ingress_open;
  assign byte_valid = valid_q & port_enable & ingress_open & ~(los_q | lof_q);
  assign byte_start = start_q;
  assign byte_end = end_q;

endmodule
