// two chains of three scan flops; chain 1 is broken at its second flop,
// whose scan input is tied low instead of taking the first flop's Q
module scan_case (clk_line, rst_line_n, scan_en, test_mode, scan_in, scan_out);
  input clk_line;
  input rst_line_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, b0, b1, low;

  sg13g2_sdfrbpq_1 chain0_0 (.CLK(clk_line), .RESET_B(rst_line_n), .D(a1), .SCD(scan_in[0]), .SCE(scan_en), .Q(a0));
  sg13g2_sdfrbpq_1 chain0_1 (.CLK(clk_line), .RESET_B(rst_line_n), .D(a0), .SCD(a0), .SCE(scan_en), .Q(a1));
  sg13g2_sdfrbpq_1 chain0_2 (.CLK(clk_line), .RESET_B(rst_line_n), .D(a1), .SCD(a1), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_tielo tie (.L_LO(low));
  sg13g2_sdfrbpq_1 chain1_0 (.CLK(clk_line), .RESET_B(rst_line_n), .D(b1), .SCD(scan_in[1]), .SCE(scan_en), .Q(b0));
  sg13g2_sdfrbpq_1 chain1_1 (.CLK(clk_line), .RESET_B(rst_line_n), .D(b0), .SCD(low), .SCE(scan_en), .Q(b1));
  sg13g2_sdfrbpq_1 chain1_2 (.CLK(clk_line), .RESET_B(rst_line_n), .D(b1), .SCD(b1), .SCE(scan_en), .Q(scan_out[1]));
endmodule
