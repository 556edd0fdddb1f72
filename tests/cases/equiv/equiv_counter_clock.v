// synthesized from equiv_counter.sv, then the clock of count[0] taken through two
// xors with enable that cancel, so that the netlist is equal in function but its
// clock can glitch, which the equivalence check must refuse
module equiv_counter(clk_line, rst_line_n, enable, scan_en, count, wrap, scan_out);
  input clk_line;
  input rst_line_n;
  input enable;
  input scan_en;
  output [3:0] count;
  output wrap;
  output scan_out;
  wire clock_once;
  wire clock_twice;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  sg13g2_dfrbpq_1 \count[0]$_DFF_PN0_  (
    .Q(count[0]),
    .CLK(clock_twice),
    .D(_04_),
    .RESET_B(rst_line_n)
  );
  sg13g2_dfrbpq_1 \count[1]$_DFF_PN0_  (
    .Q(count[1]),
    .CLK(clk_line),
    .D(_05_),
    .RESET_B(rst_line_n)
  );
  sg13g2_dfrbpq_1 \count[2]$_DFF_PN0_  (
    .Q(count[2]),
    .CLK(clk_line),
    .D(_06_),
    .RESET_B(rst_line_n)
  );
  sg13g2_dfrbpq_1 \count[3]$_DFF_PN0_  (
    .Q(count[3]),
    .CLK(clk_line),
    .D(_07_),
    .RESET_B(rst_line_n)
  );
  sg13g2_nand2_1 _09_ (
    .Y(_01_),
    .A(count[0]),
    .B(enable)
  );
  sg13g2_nor2b_1 _10_ (
    .Y(_02_),
    .A(_01_),
    .B_N(count[1])
  );
  sg13g2_nand2_1 _11_ (
    .Y(_03_),
    .A(_02_),
    .B(count[2])
  );
  sg13g2_nor2b_1 _12_ (
    .Y(wrap),
    .A(_03_),
    .B_N(count[3])
  );
  sg13g2_xor2_1 _13_ (
    .X(_04_),
    .A(count[0]),
    .B(enable)
  );
  sg13g2_xnor2_1 _14_ (
    .Y(_05_),
    .A(count[1]),
    .B(_01_)
  );
  sg13g2_xor2_1 _15_ (
    .X(_06_),
    .A(count[2]),
    .B(_02_)
  );
  sg13g2_xnor2_1 _16_ (
    .Y(_07_),
    .A(count[3]),
    .B(_03_)
  );
  sg13g2_tielo _17_ (
    .L_LO(_08_)
  );
  sg13g2_buf_1 _18_ (
    .X(scan_out),
    .A(_08_)
  );
  sg13g2_xor2_1 clock_xor_1 (.X(clock_once), .A(clk_line), .B(enable));
  sg13g2_xor2_1 clock_xor_2 (.X(clock_twice), .A(clock_once), .B(enable));
endmodule
