module ure_partition (clk_line, data_in, frag_valid);
  input clk_line;
  input data_in;
  output frag_valid;
  wire high;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 valid_reg (.CLK(clk_line), .D(data_in), .RESET_B(high), .Q(frag_valid));
endmodule
