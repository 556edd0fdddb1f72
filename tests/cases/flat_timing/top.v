// Four partitions feed one top flop, whose clock runs through a long and
// heavy wire in top.spef, so that it arrives late
module ure_top (clk_line, data_in, frag_any);
  input clk_line;
  input data_in;
  output frag_any;
  wire clock_late;
  wire valid_0;
  wire valid_1;
  wire valid_2;
  wire valid_3;
  wire any_valid;
  wire high;

  ure_partition \g_partition[0].u_partition  (.clk_line(clk_line), .data_in(data_in), .frag_valid(valid_0));
  ure_partition \g_partition[1].u_partition  (.clk_line(clk_line), .data_in(data_in), .frag_valid(valid_1));
  ure_partition \g_partition[2].u_partition  (.clk_line(clk_line), .data_in(data_in), .frag_valid(valid_2));
  ure_partition \g_partition[3].u_partition  (.clk_line(clk_line), .data_in(data_in), .frag_valid(valid_3));
  sg13g2_buf_1 clock_buffer (.A(clk_line), .X(clock_late));
  sg13g2_or4_1 any_gate (.A(valid_0), .B(valid_1), .C(valid_2), .D(valid_3), .X(any_valid));
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_dfrbpq_1 any_reg (.CLK(clock_late), .D(any_valid), .RESET_B(high), .Q(frag_any));
endmodule
