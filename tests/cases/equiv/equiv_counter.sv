module equiv_counter (
  input  logic       clk_line,
  input  logic       rst_line_n,
  input  logic       enable,
  input  logic       scan_en,
  output logic [3:0] count,
  output logic       wrap,
  output logic       scan_out
);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      count <= 4'd0;
    end else if (enable) begin
      count <= count + 4'd1;
    end
  end

  assign wrap = enable && count == 4'd15;
  assign scan_out = 1'b0;

  logic scan_unused;
  assign scan_unused = scan_en;

endmodule
