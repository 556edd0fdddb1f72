// The partition's SRAM of the clock figures case
module ure_partition (clk_line);
  input clk_line;
  wire clknet_leaf_0_clk_line;

  sg13g2_buf_16 clkbuf_leaf_0_clk_line (.A(clk_line), .X(clknet_leaf_0_clk_line));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_context.memories[0].u_sram.u_macro  (.A_CLK(clknet_leaf_0_clk_line),
    .A_MEN(clk_line));
endmodule
