module ure_part_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [ure_pkg::DESC_WIDTH-1:0] in_desc,

  output logic        frag_valid,
  input  logic        frag_ready,
  output logic [31:0] frag_data,
  output logic [ure_pkg::DESC_WIDTH-1:0] frag_desc,

  output logic        lost
);

  // The pipeline never stalls, so the spare entry only covers the cycle in
  // which frag_ready falls. The top lowers it only in reset and in its
  // sweep, while no port takes bytes.
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [ure_pkg::DESC_WIDTH-1:0] spare_desc;
  logic        advance;

  assign advance = ~frag_valid | frag_ready;
  assign lost = in_valid & ~advance & spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frag_valid <= 1'b0;
      frag_data <= '0;
      frag_desc <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
      spare_desc <= '0;
    end else if (advance) begin
      if (spare_valid) begin
        frag_valid <= 1'b1;
        frag_data <= spare_data;
        frag_desc <= spare_desc;
        spare_valid <= in_valid;
        spare_data <= in_data;
        spare_desc <= in_desc;
      end else begin
        frag_valid <= in_valid;
        frag_data <= in_data;
        frag_desc <= in_desc;
      end
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
      spare_data <= in_data;
      spare_desc <= in_desc;
    end
  end

endmodule
