module ure_part_crc32 (
  input  logic [31:0] crc_in,
  input  logic [15:0] data,
  input  logic [1:0]  bytes,
  output logic [31:0] crc_out
);

  // Ethernet CRC-32, reflected, one byte at a time from data[7:0]
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? ((next >> 1) ^ POLYNOMIAL) : (next >> 1);
    end
    return next;
  endfunction

  logic [31:0] after_one;
  logic [31:0] after_two;

  assign after_one = crc_byte(crc_in, data[7:0]);
  assign after_two = crc_byte(after_one, data[15:8]);

  always_comb begin
    case (bytes)
      2'd0:    crc_out = crc_in;
      2'd1:    crc_out = after_one;
      default: crc_out = after_two;
    endcase
  end

endmodule
