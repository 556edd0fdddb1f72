// The top's SRAMs of the clock figures case: a single-port history SRAM and
// a two-port output SRAM, beside the four partitions
module ure_top (clk_line, scan_en);
  input clk_line;
  input scan_en;
  wire clknet_leaf_0_clk_line;
  wire clknet_leaf_1_clk_line;

  sg13g2_buf_16 clkbuf_leaf_0_clk_line (.A(clk_line), .X(clknet_leaf_0_clk_line));
  sg13g2_buf_16 clkbuf_leaf_1_clk_line (.A(clk_line), .X(clknet_leaf_1_clk_line));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_engine_0.u_history_0.u_macro  (.A_CLK(clknet_leaf_0_clk_line),
    .A_MEN(scan_en));
  RM_IHPSG13_2P_256x32_c2_bm_bist \u_output.g_macro[0].u_sram.u_macro  (.A_CLK(clknet_leaf_1_clk_line),
    .A_MEN(scan_en),
    .B_CLK(clknet_leaf_1_clk_line),
    .B_MEN(scan_en));
  ure_partition u_partition_0 (.clk_line(clknet_leaf_0_clk_line));
  ure_partition u_partition_1 (.clk_line(clknet_leaf_0_clk_line));
  ure_partition u_partition_2 (.clk_line(clknet_leaf_1_clk_line));
  ure_partition u_partition_3 (.clk_line(clknet_leaf_1_clk_line));
endmodule
