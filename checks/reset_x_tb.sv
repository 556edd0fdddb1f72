`timescale 1ns / 1ps

module reset_x_tb;

  localparam real LINE_HALF = 3.215;
  localparam real FABRIC_HALF = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  logic         clk_line = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_line_n = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic [127:0] framer_data = '0;
  logic [15:0]  framer_valid = '0;
  logic [15:0]  framer_burst_start = '0;
  logic [15:0]  framer_burst_end = '0;
  logic [15:0]  framer_los = '0;
  logic [15:0]  framer_lof = '0;
  logic         pbm_valid;
  logic         pbm_ready = 1'b1;
  logic [127:0] pbm_data;
  logic [15:0]  pbm_byte_enable;
  logic [11:0]  pbm_stream;
  logic         pbm_start;
  logic         pbm_end;
  logic         pbm_abort;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  always #(LINE_HALF) clk_line = ~clk_line;
  always #(FABRIC_HALF) clk_fabric = ~clk_fabric;

  ure_top dut (.*);

  // partition handshakes, probed where the partitions meet the top
  logic [3:0] frag_valid;
  assign frag_valid = {dut.u_partition_3.frag_valid, dut.u_partition_2.frag_valid,
                       dut.u_partition_1.frag_valid, dut.u_partition_0.frag_valid};

  bit watching = 1'b0;
  int line_checks = 0;
  int fabric_checks = 0;
  int unknown_line = 0;
  int unknown_fabric = 0;

  // control outputs of the line domain, sampled away from the rising edge
  always @(negedge clk_line) begin
    if (watching) begin
      line_checks++;
      if ($isunknown({pbm_valid, pbm_start, pbm_end, pbm_abort, pbm_byte_enable, frag_valid})) begin
        unknown_line++;
        if (unknown_line <= 10) begin
          $error("%0.2f ns: unknown line control output: pbm_valid=%b pbm_start=%b pbm_end=%b pbm_abort=%b pbm_byte_enable=%b frag_valid=%b",
                 $realtime, pbm_valid, pbm_start, pbm_end, pbm_abort, pbm_byte_enable, frag_valid);
        end
      end
    end
  end

  // control outputs of the fabric domain
  always @(negedge clk_fabric) begin
    if (watching) begin
      fabric_checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
        unknown_fabric++;
        if (unknown_fabric <= 10) begin
          $error("%0.2f ns: unknown fabric control output: ahb_hreadyout=%b ahb_hresp=%b irq=%b",
                 $realtime, ahb_hreadyout, ahb_hresp, irq);
        end
      end
    end
  end

  // both resets for the longer minimum length, then past the SRAM sweep
  initial begin
    repeat (RESET_CYCLES) @(posedge clk_line);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_line);
    rst_line_n = 1'b1;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk_line);
    watching = 1'b0;

    $display("reset_x: %0d line and %0d fabric samples after reset, %0d and %0d with an unknown control output",
             line_checks, fabric_checks, unknown_line, unknown_fabric);
    if (unknown_line + unknown_fabric > 0) begin
      $error("reset_x: FAIL");
    end else if (line_checks == 0 || fabric_checks == 0) begin
      $error("reset_x: FAIL, no sample taken");
    end else begin
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
