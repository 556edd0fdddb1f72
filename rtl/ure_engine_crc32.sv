module ure_engine_crc32 (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  input  logic [3:0]  lanes,
  output logic [31:0] crc_out
);

  // reflected Ethernet CRC-32, lanes taken from lane 0 upwards
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  logic [31:0] after_0;
  logic [31:0] after_1;
  logic [31:0] after_2;
  logic [31:0] after_3;

  assign after_0 = lanes[0] ? crc_byte(crc_in, data[7:0]) : crc_in;
  assign after_1 = lanes[1] ? crc_byte(after_0, data[15:8]) : after_0;
  assign after_2 = lanes[2] ? crc_byte(after_1, data[23:16]) : after_1;
  assign after_3 = lanes[3] ? crc_byte(after_2, data[31:24]) : after_2;
  assign crc_out = after_3;

endmodule
